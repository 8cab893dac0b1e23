# Slice global placement

source flow/common.tcl

read_db $::env(INPUT)
read_constraints
set_layers

# Buffer the ports
buffer_ports

# Place for timing and routing
# The routability mode spreads the cells at the SRAMs' pin edges and at the
# passages, where the global router found the gcells short of tracks.
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

run_hook global_place
save_stage
