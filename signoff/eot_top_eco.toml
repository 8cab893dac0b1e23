# Chamonix-EOT top level, release 1.1 functional ECO
include = ["signoff/eot_top.limits.toml", "signoff/eot_top_bumps.toml"]
design = "$eco_source/design.json"

# The patched sources and their synthesis, the ECO's layout, the slice's
# views and the slice's sign-off run
[vars]
eco_source = "build/eco/src"
eco_build = "build/eco"
eco_layout = "build/eco/top"
top_build = "build/eot_top"
slice_views = "build/eot_slice/views"
slice_report = "build/signoff/eot_slice/report.json"

[files]
synth = "$eco_build/synth/eot_top.v"
def = "$eco_layout/11_final.def"
gds = "$eco_layout/eot_top.gds"

[[mode]]
name = "func"
sdc = ["sdc/eot_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/eot_top_shift.sdc"]

# The kit's models OR a write into the old word; these replace it.
[[macro]]
name = "fakeram_256x128"
model = ["$eco_source/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["$eco_source/sim/fakeram_256x64.v"]

[[macro]]
name = "eot_slice"
lef = "$slice_views/eot_slice.lef"
gds = "$slice_views/eot_slice.gds"
lib = { slow = "$slice_views/eot_slice_slow.lib", fast = "$slice_views/eot_slice_fast.lib", typical = "$slice_views/eot_slice_typical.lib" }
report = "$slice_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops are swapped for scan flops after the floorplan and stitched, with the slices' chains, after global placement"

# ECO start and goals
# The start is the released 1.0 top. Ports, pins, pin order and outline stay,
# so the abstract is the 1.0 one, and the clock tree keeps its cells, places
# and sinks; the new counters' registers are new sinks of existing leaves.
# Kinds not kept: netlist and logic, which the patch changes by design;
# placement, which counts the 253 released cells that the patch removes as
# its logic replaces them (every other released cell is locked while the new
# cells are placed, and the goal on cells_moved below holds them); and
# base_layers, since the new cells take sites in the rows and the fill
# around them is placed again.
[frozen]
start = "$top_build/11_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_spine.u_config.retried*", "u_spine.u_config.full_waits*"]
reason = "the 64 registers of the counters retried and full_waits are new sinks of existing clock leaves"

# Goals from the change's size, set before the first sign-off run: the patch
# adds 844 cells (64 registers) and rewires 164 endpoints, and the repair
# resizes some 60 cells in place or a few sites away. About 1,660 nets touch
# a new, removed or rewired cell or a scan or clock pin of a new register,
# and the repair routes some 260 again.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_moved"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 2200
