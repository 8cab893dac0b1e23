# Scan chains of a final database

read_db $::env(INPUT)
source flow/scan/reorder.tcl
write_scan_chains $::env(OUTPUT)
