# Top global placement

source flow/common.tcl

read_db $::env(INPUT)
read_constraints
set_layers

set block [ord::get_db_block]

# Hold the synthesized cells in the spine region
set spine [$block findRegion spine]
set spine_cells [odb::dbGroup_create $spine spine_cells]
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
  $spine_cells addInst $inst
  incr members
}
puts "global place: $members cells held in the spine region"

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Move every clock gate to the centre of the registers that it gates
# Placement pulls a gate toward its enable logic, up to 60 um from its
# registers in run top-route-8, and the tree then clocked the gates some
# 165 ps before the registers. From the centre the tree below a gate is
# shortest. Detailed placement legalizes the gates and repairs their enables.
set gates 0
set moved 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} continue
  set box [$inst getBBox]
  set x [expr {round($x_sum / $count - [$box getDX] / 2.0)}]
  set y [expr {round($y_sum / $count - [$box getDY] / 2.0)}]
  set moved [expr {$moved + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  $inst setLocation $x $y
  incr gates
}
if {$gates} {
  puts [format "global place: %d clock gates moved to their registers' centre, %.1f um on average" \
    $gates [micron [expr {$moved / $gates}]]]
}

run_hook global_place
save_stage
