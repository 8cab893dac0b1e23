# Slice floorplan

source flow/common.tcl

# Read the netlist
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]

# Find the macros by master name
set key_macros {}
set data_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend key_macros $inst }
    fakeram_256x64 { lappend data_macros $inst }
  }
}
if {[llength $key_macros] != 1 || [llength $data_macros] != 4} {
  error "floorplan: expected 1 key and 4 data SRAMs, found [llength $key_macros] and [llength $data_macros]"
}
set key_master [[lindex $key_macros 0] getMaster]
set data_master [[lindex $data_macros 0] getMaster]

# Measure the standard cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}

# Size the core
# Utilization is the standard-cell area over the core less the SRAMs and their
# halos. The macros stand in three columns of one key SRAM or two data SRAMs
# each. The SRAMs cover M1 to M4, so only the passages above and below the
# columns carry wires from west to east.
set halo $::env(MACRO_HALO)
set macro_width [micron [$key_master getWidth]]
set column_height [micron [$key_master getHeight]]
set data_height [micron [$data_master getHeight]]
set core_height $::env(CORE_HEIGHT)
set column_width [expr {$macro_width + 2 * $halo}]
set keepout_area [expr {$column_width * ($column_height + 2 * $halo) + \
  2 * $column_width * (2 * $data_height + $::env(STACK_GAP) + 2 * $halo)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set site_width 0.054

# Count the passages as free core when the sizing is the specification's,
# and leave them to wires otherwise
switch $::env(SIZING) {
  specification {
    set core_width [expr {($keepout_area + $cell_area / $utilization) / $core_height}]
  }
  regions {
    set core_width [expr {3 * $column_width + $cell_area / $utilization / $core_height}]
  }
  default {
    error "floorplan: unknown sizing $::env(SIZING)"
  }
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, SRAMs with halos %.1f um2, %s sizing" $cell_area $keepout_area $::env(SIZING)]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %.1f um2" $core_width $core_height \
  $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "floorplan: starting utilization %.1f%%" \
  [expr {100 * $cell_area / ($core_width * $core_height - $keepout_area)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_FILE)
set_layers

# Find the valid table
# Its flops, the logic that only they and the set addresses feed (the read
# select), and the logic that feeds only them (the write decode). It has few
# nets to the rest of the slice, so it can stand apart from the port logic.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc valid_table_cells {block} {
  set pure_in {}
  set pure_out {}
  set logic {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_flop $inst]} {
      if {[string match u_valid_table.* $name]} {
        dict set pure_in $name 1
        dict set pure_out $name 1
      } elseif {[regexp {^(command_set|compare_set|query_set_reg)} $name]} {
        dict set pure_in $name 1
      }
    } elseif {![[$inst getMaster] isBlock] && [llength [$inst getITerms]] > 2} {
      lappend logic $inst
    }
  }

  # Grow both sets until they stop changing
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $logic {
      set name [$inst getName]
      if {![dict exists $pure_in $name]} {
        set inputs 0
        set pure 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          incr inputs
          set driver [net_driver [$iterm getNet]]
          if {$driver eq "NULL" || ![dict exists $pure_in [$driver getName]]} {
            set pure 0
            break
          }
        }
        if {$pure && $inputs} {
          dict set pure_in $name 1
          set changed 1
        }
      }
      if {![dict exists $pure_out $name]} {
        set sinks 0
        set pure 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          set net [$iterm getNet]
          if {[llength [$net getBTerms]]} {
            set pure 0
          }
          foreach sink [$net getITerms] {
            if {$sink eq $iterm} {
              continue
            }
            incr sinks
            if {![dict exists $pure_out [[$sink getInst] getName]]} {
              set pure 0
            }
          }
        }
        if {$pure && $sinks} {
          dict set pure_out $name 1
          set changed 1
        }
      }
    }
  }

  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_valid_table.* $name] || ![is_flop $inst] && \
        ([dict exists $pure_in $name] || [dict exists $pure_out $name])} {
      lappend members $inst
    }
  }
  return $members
}

proc cell_area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  return $area
}

set valid_cells [valid_table_cells $block]
set valid_area [cell_area_of $valid_cells]
puts [format "floorplan: valid table %d cells, %.1f um2" [llength $valid_cells] $valid_area]

# Place the macro columns
# Each column starts on a site, and its bottom on a multiple of 0.048 um, so
# that the macros' M4 pins land on tracks. The stacked data SRAMs stand
# apart, because wires to the pins at the ends of their pin edges break M4
# spacing to the other macro's obstruction when the two abut.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set column_bottom [snap [expr {$margin + ($core_height - $column_height) / 2}] 0.048]
set upper_y [expr {$column_bottom + $data_height + $::env(STACK_GAP)}]
set west_x [snap [expr {$margin + $halo}] $site_width]

# Size the channel for the valid table, and in the split arrangement also for
# the cells at the key SRAM's pins, at the utilization that the rows outside
# the macro columns then have
set key_cells {}
foreach iterm [[lindex $key_macros 0] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
    continue
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![[$inst getMaster] isBlock] && [lsearch -exact $valid_cells $inst] < 0} {
      lappend key_cells $inst
    }
  }
}
set key_area [cell_area_of [lsort -unique $key_cells]]
set row_utilization [expr {$cell_area / (($core_width - 3 * $column_width) * $core_height)}]
set channel_area [expr {$::env(ARRANGEMENT) eq "split" ? $valid_area + $key_area : $valid_area}]
set channel [expr {max($::env(DATA_CHANNEL), $channel_area / $row_utilization / $core_height)}]
puts [format "floorplan: rows at %.1f%%, channel %.2f um for %.1f um2 (key SRAM's cells %.1f um2)" \
  [expr {100 * $row_utilization}] $channel $channel_area $key_area]

# Stack: data SRAMs with their pins east, the data channel with the valid
# table, data SRAMs with their pins west, then the key SRAM with its pins
# east toward the port logic.
# Split: data SRAMs with their pins east, a logic channel with the valid
# table and the key logic, the key SRAM with its pins west, then data SRAMs
# with their pins east toward the port logic. The key SRAM and the second
# data column stand back to back.
switch $::env(ARRANGEMENT) {
  stack {
    set middle_x [snap [expr {$west_x + $macro_width + 2 * $halo + $channel}] $site_width]
    set key_x [snap [expr {$middle_x + $macro_width + 2 * $halo}] $site_width]
    set middle_orientation R0
    set key_orientation MY
    set channel_left [expr {$west_x + $macro_width + $halo}]
    set channel_right [expr {$middle_x - $halo}]
    set block_edge [expr {$key_x + $macro_width + $halo}]
  }
  split {
    set key_x [snap [expr {$west_x + $macro_width + 2 * $halo + $channel}] $site_width]
    set middle_x [snap [expr {$key_x + $macro_width + 2 * $halo}] $site_width]
    set middle_orientation MY
    set key_orientation R0
    set channel_left [expr {$west_x + $macro_width + $halo}]
    set channel_right [expr {$key_x - $halo}]
    set block_edge [expr {$middle_x + $macro_width + $halo}]
  }
  default {
    error "floorplan: unknown arrangement $::env(ARRANGEMENT)"
  }
}

set rows {}
foreach inst $data_macros {
  lappend rows [list [$inst getName] $inst]
}
set data_macros [lmap row [lsort -dictionary -index 0 $rows] {lindex $row 1}]
foreach inst $data_macros place [list \
    [list $west_x $column_bottom MY] \
    [list $west_x $upper_y MY] \
    [list $middle_x $column_bottom $middle_orientation] \
    [list $middle_x $upper_y $middle_orientation]] {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
place_macro -macro_name [[lindex $key_macros 0] getName] -location [list $key_x $column_bottom] \
  -orientation $key_orientation -exact

# Keep cells out of a halo round each macro
foreach inst [concat $key_macros $data_macros] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  puts [format "floorplan: %s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] \
    [micron [lindex [$inst getLocation] 0]] [micron [lindex [$inst getLocation] 1]] [$inst getOrient]]
}

# Hold the valid table in the channel
# The region is as wide as the channel and stays between the passages, where
# the channel's wires turn east.
set passage_bottom [expr {$column_bottom - $halo}]
set passage_top [expr {$column_bottom + max($column_height, 2 * $data_height + $::env(STACK_GAP)) + $halo}]
set region_height [expr {min($passage_top - $passage_bottom, \
  $valid_area / $row_utilization / ($channel_right - $channel_left))}]
set region_bottom [expr {($passage_bottom + $passage_top - $region_height) / 2}]
set region [odb::dbRegion_create $block valid_table]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $channel_left] [dbu $region_bottom] [dbu $channel_right] \
  [dbu [expr {$region_bottom + $region_height}]]
set group [odb::dbGroup_create $region valid_table]
foreach inst $valid_cells {
  $group addInst $inst
}
puts [format "floorplan: valid table in the channel from x %.3f to %.3f um, %.1f um high" \
  $channel_left $channel_right $region_height]

# Keep the passages mostly for wires
# Every net between the columns' two sides runs through the passages. With
# the sizing of the specification they hold cells up to a density that
# leaves the wires their tracks; otherwise they hold none. Detailed
# placement makes the blockages soft, so that the rows, rails and taps stay,
# and the SRAMs' clock buffers and repair buffers at their pins may still be
# placed there.
set macro_block_edge [snap $block_edge $site_width]
set passage_density [expr {$::env(SIZING) eq "regions" ? 0 : $::env(PASSAGE_DENSITY)}]
foreach box [list [list $margin $passage_bottom] [list $passage_top [expr {$margin + $core_height}]]] {
  lassign $box bottom top
  set blockage [odb::dbBlockage_create $block [dbu $margin] [dbu $bottom] [dbu $macro_block_edge] [dbu $top]]
  if {$passage_density > 0} {
    $blockage setMaxDensity $passage_density
  } else {
    $blockage setSoft
  }
}
puts [format "floorplan: passages west of x %.3f um at most %g%% full" $macro_block_edge $passage_density]

# Keep the port registers and the response buffer along the port edge, in
# the strip east of the key SRAM's halo. Other cells may go there too.
proc is_register {inst} {
  return [string match DFF* [[$inst getMaster] getName]]
}

proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk"} {
      continue
    }
    # Look through at most two buffers or inverters from each port
    set nets [list $net]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            lappend found $inst
          } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
              if {$other ne $iterm && ([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

if {$::env(PORT_STRIP)} {
  set members [port_registers $block]
  foreach inst [$block getInsts] {
    if {[string match u_response_buffer.* [$inst getName]]} {
      lappend members $inst
    }
  }
  set members [lsort -unique $members]
  set member_area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }

  # Size the strip for its members at the target utilization
  # The placer closes a region to every other cell, so it must leave the rest
  # of the free core to them.
  set core_right [expr {$margin + $core_width}]
  set strip_width [expr {$member_area / $row_utilization / $core_height}]
  set strip_left [snap [expr {max($macro_block_edge, $core_right - $strip_width)}] $site_width]
  set strip [list [dbu $strip_left] [dbu $margin] [dbu $core_right] [dbu [expr {$margin + $core_height}]]]
  set region [odb::dbRegion_create $block port_edge]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  set group [odb::dbGroup_create $region port_edge]
  foreach inst $members {
    $group addInst $inst
  }
  set strip_area [expr {[micron [expr {[lindex $strip 2] - [lindex $strip 0]}]] * [micron [expr {[lindex $strip 3] - [lindex $strip 1]}]]}]
  puts [format "floorplan: %d port registers and response buffer cells, %.0f um2, in a strip of %.0f um2" \
    [llength $members] $member_area $strip_area]
}

# Insert tap and end cells
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Place the ports on the spine-facing east edge, by interface in data-flow
# order from north to south, with a gap of ten tracks between groups
set groups {
  {cmd_valid cmd_op* cmd_set* cmd_key* cmd_index* cmd_status* cmd_result* flush}
  {result_valid result_op* result_index* result_hit}
  {query_set* occupancy*}
  {clk rst_n}
  {rsp_credit rsp_valid rsp_data*}
  {scan_en scan_in* scan_out*}
}
set group_gap 10
set pin_names {}
foreach group $groups {
  set members {}
  foreach pattern $group {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      error "floorplan: no port matches $pattern"
    }
    lappend members {*}$found
  }
  lappend pin_names $members
}
set port_count [llength [concat {*}$pin_names]]
if {$port_count != [llength [get_ports *]]} {
  error "floorplan: the groups hold $port_count of [llength [get_ports *]] ports"
}

set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil(($margin - $track_offset) / $track_pitch))}]
set tracks [expr {int($core_height / $track_pitch)}]
set slots [expr {$port_count + $group_gap * ([llength $pin_names] - 1)}]
set step [expr {$tracks / $slots}]
set track [expr {$tracks - ($tracks - $step * $slots) / 2}]
foreach members $pin_names {
  foreach name $members {
    set y [expr {$track_offset + $track_pitch * ($first_track + $track)}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [expr {$die_width - 0.12}] $y] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    incr track -$step
  }
  incr track -[expr {$group_gap * $step}]
}
puts "floorplan: $port_count ports on the east edge, $step tracks apart"

# Build the power grid
# Each net's straps repeat every 180 M5 tracks. A VDD strap then lands 0.6 um
# inside the cell rows at the macro block's edge, so that no row there draws
# its current through 9 um of rails from the next strap east.
set strap_pitch [expr {ceil($::env(STRAP_PITCH) / 0.096) * 0.096}]
set strap_offset [expr {fmod($macro_block_edge + 0.6 - $margin - $strap_pitch / 2, $strap_pitch)}]

# Add VSS straps inside the channel's west edge and the macro block's edge
# The pattern puts the channel's one VSS strap in its middle and the first
# one east of the macro block 4.9 um inside, so the rows at those edges drew
# their ground current over 5 to 6 um of rails and dropped up to 1.07% of
# VSS (runs slice-route-13 and slice-route-14). A VDD strap stands 0.6 um
# inside the block's edge, so the VSS strap there goes 1.2 um inside.
set extra_vss_offsets [list [expr {$channel_left + 0.6 - $margin}] [expr {$macro_block_edge + 1.2 - $margin}]]
source flow/slice/pdn.tcl

run_hook floorplan
save_stage
