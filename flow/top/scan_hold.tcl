# Top hold repair in scan shift

source flow/common.tcl

# Read the shift constraints, in which scan_en is free
# The functional constraints hold scan_en low, so the chains' hold paths
# and the enable's own paths are repaired in this session of their own.
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners "scan shift"

# Repair the scan enable's slew, which the functional constraints hold
# constant, with 10% in hand for the routed wires: the spine's enable tree
# reached 334 ps against 320 at sign-off in a first build at this outline
repair_design -slew_margin 10

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "scan shift repaired"

run_hook scan_hold
save_stage
