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
