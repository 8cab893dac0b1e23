# Scan chains of a final database

read_db $::env(INPUT)
source flow/scan/reorder.tcl

# Read the spares that an ECO has taken, if any
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set used [split [string trim [read [open $::env(USED_SPARES)]]] \n]
}

# Find the flops on each chain
set block [ord::get_db_block]
set chained [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  foreach element [scan_trace $chain] {
    lassign $element kind term
    if {$kind eq "flop"} {
      dict incr chained [[$term getInst] getName]
    }
  }
}

# Check that every scan flop but the spares left is on one chain
# A spare flop that an ECO takes counts as logic, so it must be on a chain.
set off {}
set stray {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set count [expr {[dict exists $chained $name] ? [dict get $chained $name] : 0}]
  if {[string match spare_* $name] && [lsearch -exact $used $name] < 0} {
    incr spares
    if {$count} {
      lappend stray $name
    }
  } elseif {$count != 1} {
    lappend off $name
  }
}
puts "scan chains: [dict size $chained] flops on the chains, $spares spare flops left off"
set faults {}
if {[llength $off]} {
  lappend faults "[llength $off] flops not on exactly one chain, such as [lrange $off 0 2]"
}
if {[llength $stray]} {
  lappend faults "[llength $stray] spare flops left on a chain, such as [lrange $stray 0 2]"
}
if {[llength $faults]} {
  error "scan chains: [join $faults {; }]"
}

write_scan_chains $::env(OUTPUT)
