# Metal-only ECO: final database

source flow/common.tcl

# Read the released layout with the patch's nets spliced in
read_def $::env(INPUT)

# Keep the spares that the patch left unused, and their tie nets, from repair
set block [ord::get_db_block]
set used [split [string trim [read [open $::env(USED_SPARES)]]] \n]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::spare_prefix* $name] && [lsearch -exact $used $name] < 0} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match $::spare_prefix*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco final: $kept spare cells kept, [llength $used] used"

set base [file rootname $::env(OUTPUT)]
write_def $base.def
write_verilog $base.v
write_spares $base.spares
write_db $::env(OUTPUT)
