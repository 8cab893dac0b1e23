# Synthesis of the patched RTL of release 1.1
#
# The top's script, with one setting more: gatesyn counts the load of a
# signal that feeds four or more data pins of registers, and buffers it as
# time asks (pin_trees). Without it, the patched RTL's synthesis times one
# full adder output that feeds 70 registers of the request FIFO at 2 ns by
# fan-out alone, finds the clock out of reach (FLOW-042) and maps the whole
# netlist for 2.7 ns, so that the new counters come as ripple chains of 13
# gates. Release 1.0's synthesis is left as it was.
#
# The ECO copies only the changed logic from this netlist and places it
# beside logic that is already routed and repaired, with no placement-driven
# restructuring after it. So the late data delays are derated by 30% here:
# at 1.0 the counters' incrementers came as ripple chains of 21 gates that
# missed setup by 265 ps after the ECO layout. The unchanged logic is taken
# from the routed top whatever this netlist holds.
set_layout_estimate -figures {pin_trees 4}
# The derate needs the design read, so it is set where the top's script
# starts the build
rename synthesize synthesize_as_read
proc synthesize {args} {
  set_timing_derate -late -data 1.3
  synthesize_as_read {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
