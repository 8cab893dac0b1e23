# Slice clock tree

source flow/common.tcl

read_db $::env(INPUT)
read_constraints
set_layers

# Estimate the tree's wires on M5
# The platform's clock wire value is an average of the lower layers, about
# 2.7 times M5's resistance, and would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would drive all five macros from one leaf at the edge of
# the cell rows, over up to 60 um of wire, with a slew of over 250 ps at
# their pins. Each gets a buffer of its own below instead.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins held off the tree"

# Build a balanced tree, with the bounds on skew and slew that the hook gives
set ::tree_options {}
run_hook clock_tree
clock_tree_synthesis {*}$::tree_options

# Drive each SRAM clock pin from the root by a buffer of its own
# The data SRAMs' buffers stand midway across the data channel, where both
# supply nets have a strap within 4 um, and the key SRAM's at the edge of the
# cell rows. The macros' clocks then arrive ahead of the registers' by about
# the depth of the register tree, which reads from the macros gain and writes
# into them pay.
set root [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set data_pin_x {}
foreach iterm $sram_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
    lappend data_pin_x [lindex [$iterm getAvgXY] 1]
  }
}
set channel_x [expr {round(([tcl::mathfunc::min {*}$data_pin_x] + [tcl::mathfunc::max {*}$data_pin_x]) / 2)}]
foreach iterm $sram_pins {
  set macro [$iterm getInst]
  regsub -all {[^A-Za-z0-9]+} [$macro getName] _ base
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_${base}]
  set net [odb::dbNet_create $block clknet_${base}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
    set x $channel_x
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# Reorder the scan chains by clock leaf
source flow/scan/reorder.tcl
reorder_scan_chains

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_corners "clock tree"

# Repair slew and load on the tree's new nets, then setup and hold at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "clock tree repaired"

run_hook cts
save_stage
