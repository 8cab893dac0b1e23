# Chamonix-EOT top level, release 1.2.1 metal-only ECO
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

# The patched synthesis, its new register named after its spare flop
[files]
synth = "$eco_layout/synth_named.v"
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
# The start is the released 1.2 top. The change is made in the metal layers
# alone: the base layers (every cell and filler in its place), ports, pins,
# pin order and outline stay, and so does the clock tree but for the spare
# flop that takes the freeze bit. M8, M9 and the vias that land on them are
# held whole.
[frozen]
start = "$top_build/11_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_c26_s0_SDFHx1_0"]
reason = "the spare flop that holds bit 5 of control is a new sink of the clock leaf of control[4:0]"

# Goals from the patch, set before the first sign-off run: ten spare cells
# are rewired and no cell is added, removed, moved or resized; 34 nets change
# their pins (ten new nets, seven whose endpoints move to the patch, the
# sources that gain a spare input, the clock leaf and scan enable that gain
# the spare flop, and seven spare sets' tie nets) and are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

# The freeze bit's register is kept in a spare flop under the spare's name,
# since a renamed cell counts as one removed and one added. The RTL check
# pairs registers by name, so what it feeds rests on the random runs there;
# equiv proves it against the synthesis with the register under the spare's
# name.
[[retimed]]
registers = ["u_spine.u_config.frozen"]
reason = "bit 5 of control stands in spare flop spare_c26_s0_SDFHx1_0 under the spare's name in the metal-only ECO"
