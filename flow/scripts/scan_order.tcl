# Reads a database (ODB) and checks that its scan chains, traced from the ports, follow the chain list
# (CHAIN_LIST) that the reorder wrote. Run after global routing, whose repairs put buffers on shift paths.
read_db $::env(ODB)
source flow/scripts/scan_trace.tcl
scan_order_check [ord::get_db_block] $::env(SCAN_CHAINS) $::env(CHAIN_LIST)
