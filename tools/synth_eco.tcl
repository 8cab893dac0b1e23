# Synthesis of the patched RTL of release 1.1
#
# The top's script, with one setting more: gatesyn counts the load of a
# signal that feeds four or more data pins of registers, and buffers it as
# time asks (pin_trees). Without it, the patched RTL's synthesis times one
# full adder output that feeds 70 registers of the request FIFO at 2 ns by
# fan-out alone, finds the clock out of reach (FLOW-042) and maps the whole
# netlist for 2.7 ns, so that the new counters come as ripple chains of 13
# gates. Release 1.0's synthesis is left as it was.
set_layout_estimate -figures {pin_trees 4}
source [file join [file dirname [info script]] synth.tcl]
