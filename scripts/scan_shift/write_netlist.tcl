# Netlist of a placed database, for the scan shift simulation
set_thread_count 4
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
