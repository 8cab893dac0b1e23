# Metal-only ECO: rewiring of spare cells

source flow/common.tcl

read_db $::env(INPUT)
source $::env(PATCH)

set block [ord::get_db_block]

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# Note every cell's master, place and status, to compare after the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Nets whose pins change lose their wires and are routed again
set touched [dict create]
proc eco_touch {net} {
  global touched
  if {$net ne "NULL" && $net ne ""} {
    dict set touched [$net getName] 1
  }
}

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Join the used spares' pins to the patch's nets
# A used spare and its tie net lose the dont_touch flag that kept them from
# repair, since the spare is now logic of the design.
foreach connection $eco_connect {
  lassign $connection name pin net_name
  set iterm [eco_iterm $name $pin]
  set net [eco_net $net_name]
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    $old setDoNotTouch 0
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Move the changed endpoints onto the patch's outputs
foreach rewire $eco_rewire {
  lassign $rewire name pin from to
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from} {
    error "eco: $name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [eco_net $to]
  eco_touch $old
  eco_touch [eco_net $to]
}

# Check that no cell was added, removed, moved or swapped
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: cell $name added"
    incr changed
    continue
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
    puts "eco: cell $name changed"
    incr changed
  }
  dict unset before $name
}
incr changed [dict size $before]
if {$changed} {
  error "eco: $changed cells added, removed, moved or swapped"
}

# Take the wires off the touched nets
set names [lsort [dict keys $touched]]
foreach name $names {
  set net [eco_net $name]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    error "eco: $name is a [$net getSigType] net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
set file [open $::env(NETS) w]
puts $file [join $names \n]
close $file
puts "eco: [llength $eco_connect] spare pins joined, [llength $eco_rewire] pins moved, [llength $names] nets to route"

set base [file rootname $::env(OUTPUT)]
write_def $base.def
write_verilog $base.v
write_db $::env(OUTPUT)
