# Top clock tree

source flow/common.tcl

read_db $::env(INPUT)
read_constraints
set_layers

# Estimate the tree's wires on M5
# The platform's clock wire value is an average of the lower layers, about
# 2.7 times M5's resistance, and would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# Read the slices' insertion delay from their slow view
# The view states the delay from the slice's clock pin to its registers as
# its max_clock_tree_path arc. The tree builder reads that arc itself, and
# the balance below is judged with it.
set view [open $::env(SLICE_SLOW_VIEW)]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)} $text -> insertion]} {
  error "clock tree: the slice's slow view has no max_clock_tree_path arc"
}
puts [format "clock tree: slice insertion delay %.1f ps by its slow view" $insertion]

# Compare each slice's registers with the spine's
# A slice's registers are clocked at its pin's arrival plus the view's
# insertion delay. The spine's figure is the mean over its rising-edge
# registers, clock gates and slices left out.
proc report_balance {stage insertion} {
  set corner [lindex $::env(CORNERS) 0]
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice_* $name] || [string match *u_icg* $name]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  puts [format "%s: %s mean clock arrival at %d spine registers %.1f ps" $stage $corner $count $mean]
  foreach slice {u_slice_w1 u_slice_w0 u_slice_e0 u_slice_e1} {
    set pin_arrival [get_property [get_pins $slice/clk] arrival_max_rise]
    puts [format "%s: %s clock pin %.1f ps, its registers %.1f ps, %+.1f ps from the spine's mean" \
      $stage $slice $pin_arrival [expr {$pin_arrival + $insertion}] [expr {$pin_arrival + $insertion - $mean}]]
  }
}

# Build one balanced tree for the spine's registers and the slices
set ::tree_options {}
run_hook clock_tree
clock_tree_synthesis {*}$::tree_options

# Reorder the scan chains by clock leaf
source flow/scan/reorder.tcl
reorder_scan_chains

# Read the constraints again against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_balance "clock tree" $insertion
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
report_balance "clock tree repaired" $insertion
report_corners "clock tree repaired"

run_hook cts
save_stage
