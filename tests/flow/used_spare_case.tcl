# Spare flop on and off a scan chain, for the used spare fault tests

read_db $::env(USED_SPARE_INPUT)
set block [ord::get_db_block]
set out $::env(USED_SPARE_OUT)

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "used spare case: no cell $name"
  }
  return $inst
}

set flop [find $::env(USED_SPARE_FLOP)]
set after [find $::env(USED_SPARE_AFTER)]
set tie [$block findNet $::env(USED_SPARE_TIE)]
if {$tie eq "NULL"} {
  error "used spare case: no net $::env(USED_SPARE_TIE)"
}

# Free the spares and their tie for the edit, as an ECO does
$flop setDoNotTouch 0
$tie setDoNotTouch 0

# Stitch the spare flop in before AFTER, with a spare inverter behind it
# The inverter also drives the flop's D, so that each used spare loads a net.
if {[info exists ::env(USED_SPARE_BEFORE)]} {
  set before [find $::env(USED_SPARE_BEFORE)]
  set inverter [find $::env(USED_SPARE_INVERTER)]
  $inverter setDoNotTouch 0
  foreach inst [list $flop $inverter] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
  }
  set chain [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $chain
  [$flop findITerm CLK] connect [[$before findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  set inverted [odb::dbNet_create $block used_spare_case_n]
  [$flop findITerm QN] connect $inverted
  [$inverter findITerm A] connect $inverted
  set upright [odb::dbNet_create $block used_spare_case]
  [$inverter findITerm Y] connect $upright
  [$after findITerm SI] connect $upright
  [$flop findITerm D] connect $upright
  file mkdir $out/stitched
  write_def $out/stitched/11_final.def
  write_db $out/stitched/11_final.odb
  puts "used spare case: $::env(USED_SPARE_FLOP) and $::env(USED_SPARE_INVERTER) stitched in between $::env(USED_SPARE_BEFORE) and $::env(USED_SPARE_AFTER)"
}

# Take the flop off its chain: its SI tied, AFTER's SI back on the chain
set chain [[$flop findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $tie
[$after findITerm SI] disconnect
[$after findITerm SI] connect $chain
file mkdir $out/off_chain
write_def $out/off_chain/11_final.def
write_db $out/off_chain/11_final.odb
puts "used spare case: $::env(USED_SPARE_FLOP) taken off its chain, $::env(USED_SPARE_AFTER) joined to [$chain getName]"
