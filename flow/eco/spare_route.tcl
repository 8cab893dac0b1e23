# Metal-only ECO: routing of the patch's nets

source flow/common.tcl

# The layout comes as DEF with every net but the patch's held as a special
# net, which the router routes around and never moves
read_def $::env(INPUT)

# Route the patch's nets on the lowest layers that reach
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -droute_end_iter 64 -verbose 1

# The held nets' converted shapes break rules among themselves, so only
# violations that name a patch net count; the splice step reads the report.
puts "eco route: [detailed_route_num_drvs] violations in all, held nets included"
write_def $::env(OUTPUT)
