# Top's timing model in place of the top

# Read the cells of this corner, for the port drivers, and the model
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(MODEL_LIB)

# Link the wrapper, whose one instance is the model's cell
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
read_sdc $::env(SDC_FILE)
puts [format "model timing: %s wns %.1f ps, hold %.1f ps" $::env(CORNER) [worst_slack -max] [worst_slack -min]]

# Write every port's setup and hold slack
set file [open $::env(OUTPUT) w]
puts $file "port,direction,setup_slack_ps,hold_slack_ps"
foreach object [get_ports *] {
  puts $file [join [list [get_full_name $object] [get_property $object direction] \
    [format %.3f [get_property $object slack_max]] [format %.3f [get_property $object slack_min]]] ,]
}
close $file
puts "model timing: wrote $::env(OUTPUT)"
