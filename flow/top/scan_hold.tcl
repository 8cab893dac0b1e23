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
# constant, with 10% in hand for the routed wires
# The spine's enable tree reached 334 ps against 320 at sign-off in a first
# build at this outline. A margin on every net added 800 hold buffers, so
# every cell and net off the enable's tree is held while the tree is repaired.
set block [ord::get_db_block]
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend tree_cells $inst
      lappend tree_nets [[$inst findITerm Y] getNet]
    }
  }
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![$object isDoNotTouch] && [lsearch -exact $tree_cells $object] < 0 && [lsearch -exact $tree_nets $object] < 0} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
repair_design -slew_margin 10
foreach object $held {
  $object setDoNotTouch 0
}
puts "scan shift: enable tree of [llength $tree_cells] buffers repaired alone"

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "scan shift repaired"

run_hook scan_hold
save_stage
