# Scan chain reordering by clock leaf

# Tell buffers and inverters from other cells
proc scan_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Find a cell's signal pins
proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Measure places and distances in database units
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Follow a net through buffers and inverters to the next element of a chain:
# a scan flop's SI, a block's scan_in pin or the scan_out port. The answer
# holds the kind, the element's pin, the input pins passed on the way and the
# count of inverters among them.
proc scan_next {net chain} {
  set found {}
  set stack [list [list $net {} 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net pins inversions
    set stack [lrange $stack 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list port $bterm $pins $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $iterm $pins $inversions]
      } elseif {[$master isBlock] && $pin eq "scan_in\[$chain\]"} {
        lappend found [list block $iterm $pins $inversions]
      } elseif {[scan_repeater $inst]} {
        set output [scan_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [concat $pins [list $iterm]] \
            [expr {$inversions + [scan_inverter $inst]}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan reorder: chain $chain: [llength $found] next elements after net [$net getName]"
  }
  return [lindex $found 0]
}

# List a chain's elements from scan_in to scan_out
proc scan_trace {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set element [scan_next $net $chain]
    lappend elements $element
    lassign $element kind term
    if {$kind eq "port"} {
      return $elements
    }
    if {$kind eq "flop"} {
      set net [[[$term getInst] findITerm QN] getNet]
    } else {
      set net [[[$term getInst] findITerm "scan_out\[$chain\]"] getNet]
    }
    if {$net eq "NULL" || [llength $elements] > [llength [$block getInsts]]} {
      error "scan reorder: chain $chain breaks after [[$term getInst] getName]"
    }
  }
}

# Find the pin where a segment's last flop hands over to the element after it.
# The pin is the first on the way whose further path serves the chain alone,
# with an even count of inverters left behind it, so that the part moved
# along keeps its polarity and no functional load moves with it.
proc scan_exit_pin {element} {
  lassign $element kind term pins
  set path $pins
  if {$kind ne "port"} {
    lappend path $term
  }
  for {set start 0} {$start < [llength $path]} {incr start} {
    set inversions 0
    foreach iterm [lrange $path 0 [expr {$start - 1}]] {
      incr inversions [scan_inverter [$iterm getInst]]
    }
    if {$inversions % 2} continue
    set alone 1
    foreach iterm [lrange $path $start end] {
      if {$kind ne "port" && $iterm eq $term} break
      set net [[scan_output [$iterm getInst]] getNet]
      if {[llength [$net getBTerms]] + [llength [$net getITerms]] != 2} {
        set alone 0
        break
      }
    }
    if {$alone} {
      return [lindex $path $start]
    }
  }
  return NULL
}

# Price a hop between two points of a segment. A hop between flops of
# different leaves costs the penalty on top of its length.
proc scan_cost {a b penalty} {
  set cost [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  if {[lindex $a 2] ne "" && [lindex $b 2] ne "" && [lindex $a 2] ne [lindex $b 2]} {
    incr cost $penalty
  }
  return $cost
}

# Sum the hops of an order from entry to exit
proc scan_length {entry order exit} {
  set length 0
  set point $entry
  foreach member $order {
    incr length [scan_distance $point [lrange $member 1 2]]
    set point [lrange $member 1 2]
  }
  return [expr {$length + [scan_distance $point $exit]}]
}

# Price an order from entry to exit, penalties included
proc scan_price {entry order exit penalty} {
  set price 0
  set point [list {*}$entry {}]
  foreach member $order {
    set next [lrange $member 1 3]
    incr price [scan_cost $point $next $penalty]
    set point $next
  }
  return [expr {$price + [scan_cost $point [list {*}$exit {}] $penalty]}]
}

# Order a segment's flops by nearest neighbour from the entry, where a hop
# to another leaf costs its length plus the penalty. A flop of the current
# leaf within the penalty is taken without looking further.
proc scan_walk {entry members penalty} {
  set count [llength $members]
  set remaining {}
  set leaves [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set point($index) [lrange [lindex $members $index] 1 3]
    lappend remaining $index
    dict lappend leaves [lindex $point($index) 2] $index
  }
  set order {}
  set here [list {*}$entry {}]
  while {[llength $remaining]} {
    set best -1
    set best_cost 0
    set leaf [lindex $here 2]
    if {$leaf ne "" && [dict exists $leaves $leaf]} {
      foreach index [dict get $leaves $leaf] {
        set cost [scan_cost $here $point($index) $penalty]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
    }
    if {$best < 0 || $best_cost > $penalty} {
      foreach index $remaining {
        set cost [scan_cost $here $point($index) $penalty]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
    }
    lappend order $best
    set remaining [lsearch -all -inline -not -exact -integer $remaining $best]
    set leaf [lindex $point($best) 2]
    set rest [lsearch -all -inline -not -exact -integer [dict get $leaves $leaf] $best]
    if {[llength $rest]} {
      dict set leaves $leaf $rest
    } else {
      dict unset leaves $leaf
    }
    set here $point($best)
  }
  return [lmap index $order {lindex $members $index}]
}

# Improve an order by 2-opt moves on its dear hops, those that cost more
# than the penalty. Each move reverses the flops between two hops, so the
# ends stay where they are.
proc scan_untangle {entry order exit penalty} {
  set points [list [list {*}$entry {}]]
  foreach member $order {
    lappend points [lrange $member 1 3]
  }
  lappend points [list {*}$exit {}]
  set last [expr {[llength $points] - 1}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set moves 0
    for {set i 0} {$i < $last} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points $i+1]
      set cost_ab [scan_cost $a $b $penalty]
      if {$cost_ab <= $penalty} continue
      for {set j 0} {$j < $last} {incr j} {
        if {abs($j - $i) < 2} continue
        set low [expr {min($i, $j)}]
        set high [expr {max($i, $j)}]
        set p [lindex $points $low]
        set q [lindex $points $low+1]
        set r [lindex $points $high]
        set s [lindex $points $high+1]
        set gain [expr {[scan_cost $p $q $penalty] + [scan_cost $r $s $penalty] \
          - [scan_cost $p $r $penalty] - [scan_cost $q $s $penalty]}]
        if {$gain > 0} {
          set points [lreplace $points $low+1 $high {*}[lreverse [lrange $points $low+1 $high]]]
          set order [lreplace $order $low $high-1 {*}[lreverse [lrange $order $low $high-1]]]
          incr moves
          set a [lindex $points $i]
          set b [lindex $points $i+1]
          if {[scan_cost $a $b $penalty] <= $penalty} break
        }
      }
    }
    if {!$moves} break
  }
  return $order
}

# Order a segment's flops by nearest neighbour with the leaf penalty, then
# untangle the dear hops
proc scan_order {members entry exit penalty} {
  set order [scan_walk $entry $members $penalty]
  return [scan_untangle $entry $order $exit $penalty]
}

# Count the hops between flops of different leaves
proc scan_crossings {order} {
  set count 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index 3] ne [lindex $order [expr {$index - 1}] 3]} {
      incr count
    }
  }
  return $count
}

# Remove buffers and inverters that drive nothing, and their nets, back
# toward the driver
proc scan_prune {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return $removed
    }
    set inst [$driver getInst]
    if {![scan_repeater $inst] || [$inst isDoNotTouch]} {
      return $removed
    }
    set input [[scan_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Reorder the flops of each chain segment so that most consecutive flops
# share a clock leaf, the driver of their clock net, without long hops, then
# rewire the SI pins. Ports,
# block pins, inverters and every other element that is not a scan flop keep
# their places in the chain, so each segment keeps its ends and its length.
proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  # Price a hop across leaves as 4 um of wire
  # Such a hop needs about one BUFx2 hold buffer at its SI pin (7,191 for
  # 6,981 hops at the top), and the buffer's 0.58 fF input loads the QN net
  # like 3.3 um of wire at 0.17 fF/um. A longer hop within a leaf loads a
  # functional net more than the buffer would.
  set penalty [expr {4 * $unit}]
  set total_before 0
  set total_after 0
  set total_removed 0
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set elements [scan_trace $chain]

    # Split the chain where an element other than a scan flop, or an odd
    # count of inverters, stands between two flops
    set segments {}
    set segment {}
    foreach element $elements {
      lassign $element kind term pins inversions
      if {$kind eq "flop" && [llength $segment] && $inversions % 2 == 0} {
        lappend segment $element
        continue
      }
      if {[llength $segment]} {
        lappend segments [list $segment $element]
      }
      set segment [expr {$kind eq "flop" ? [list $element] : {}}]
    }

    set flop_count 0
    set leaves [dict create]
    set before 0
    set after 0
    set length_before 0
    set length_after 0
    set kept 0
    foreach pair $segments {
      lassign $pair segment exit_element

      # Describe each flop by place and leaf
      set members {}
      foreach element $segment {
        set inst [[lindex $element 1] getInst]
        set clock [[$inst findITerm CLK] getNet]
        set driver [$clock getFirstOutput]
        set leaf [expr {$driver eq "NULL" ? [$clock getName] : [[$driver getInst] getName]}]
        dict set leaves $leaf 1
        lappend members [list $inst {*}[scan_center $inst] $leaf]
      }
      incr flop_count [llength $members]

      # Find the segment's ends
      set entry_net [[lindex $segment 0 1] getNet]
      set source [$entry_net getFirstOutput]
      if {$source ne "NULL"} {
        set entry [scan_center [$source getInst]]
      } elseif {[llength [$entry_net getBTerms]]} {
        set box [[lindex [$entry_net getBTerms] 0] getBBox]
        set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set entry [lrange [lindex $members 0] 1 2]
      }
      set exit_pin [scan_exit_pin $exit_element]
      set exit_port [expr {$exit_pin eq "NULL" && [lindex $exit_element 0] eq "port"}]
      if {$exit_port} {
        set exit_pin [lindex $exit_element 1]
        set box [$exit_pin getBBox]
        set exit_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$exit_pin ne "NULL"} {
        set exit_point [scan_center [$exit_pin getInst]]
      } else {
        set exit_point [lrange [lindex $members end] 1 2]
      }
      set order [scan_order $members $entry $exit_point $penalty]
      incr before [scan_crossings $members]
      incr length_before [scan_length $entry $members $exit_point]

      # Keep a segment whose ends can't be moved, or that no order improves
      set blocked [expr {$exit_pin eq "NULL" || [$entry_net isDoNotTouch]}]
      if {!$blocked && !$exit_port} {
        set blocked [expr {[[$exit_pin getInst] isDoNotTouch] || [[$exit_pin getNet] isDoNotTouch]}]
      }
      if {$blocked || [scan_price $entry $order $exit_point $penalty] >= [scan_price $entry $members $exit_point $penalty]} {
        incr after [scan_crossings $members]
        incr length_after [scan_length $entry $members $exit_point]
        incr kept
        continue
      }
      incr after [scan_crossings $order]
      incr length_after [scan_length $entry $order $exit_point]

      # Take every SI off its net, then join the new order from the entry net
      set old_nets {}
      foreach member $members {
        set iterm [[lindex $member 0] findITerm SI]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
      set previous $entry_net
      foreach member $order {
        [[lindex $member 0] findITerm SI] connect $previous
        set previous [[[lindex $member 0] findITerm QN] getNet]
      }

      # Hand the last flop's output on to the element after the segment
      if {[$exit_pin getNet] ne $previous} {
        lappend old_nets [[$exit_pin getNet] getName]
        $exit_pin disconnect
        $exit_pin connect $previous
      }

      # Remove what the old hops left driving nothing
      foreach name $old_nets {
        incr total_removed [scan_prune $name]
      }
    }

    puts [format "scan reorder: chain %d, %d flops on %d leaves, %d hops across leaves before and %d after, hops %.0f um before and %.0f um after%s" \
      $chain $flop_count [dict size $leaves] $before $after [expr {double($length_before) / $unit}] \
      [expr {double($length_after) / $unit}] [expr {$kept ? ", $kept of [llength $segments] segments kept" : ""}]]
    incr total_before $before
    incr total_after $after
  }
  puts "scan reorder: $chain chains, $total_before hops across leaves before and $total_after after, $total_removed buffers and inverters removed"
}

# Write the chains as the final database has them, in the format of the
# stitching's report: the flops in shift order and, at the top, the slices
# passed, with one inverter named for each hop that inverts
proc write_scan_chains {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  set top 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
      set top 1
      break
    }
  }
  if {$top} {
    puts $file "# chain scan_in scan_out spine_length inverted_at_spine_end, then each element in order"
  } else {
    puts $file "# chain scan_in scan_out length inverted_at_end"
  }
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set lines {}
    set flops 0
    set inverted 0
    foreach element [scan_trace $chain] {
      lassign $element kind term pins inversions
      if {$inversions % 2} {
        set inverter {}
        foreach iterm $pins {
          if {[scan_inverter [$iterm getInst]]} {
            set inverter [[$iterm getInst] getName]
          }
        }
        if {$top} {
          lappend lines "  $inverter"
        }
        incr inverted
      }
      switch $kind {
        flop {
          lappend lines "  [[$term getInst] getName]"
          incr flops
        }
        block {
          lappend lines "  [[$term getInst] getName]"
        }
      }
    }
    if {!$top} {
      set inverted [expr {$inverted % 2}]
    }
    puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops $inverted"
    puts $file [join $lines \n]
    puts "scan chains: chain $chain, $flops flops, $inverted inverting hops"
  }
  close $file
}
