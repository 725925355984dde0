# At-speed capture: test_mode = 1, scan_en = 0

source constraints/clocks.sdc

# Mode pins
# Test mode puts scan_clk on the hclk tree through its mux and bypasses the
# reset synchronizers; core and link take their two functional pulses
# through the clock controllers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en low for the whole capture.
set_case_analysis 0 [get_ports scan_en]

# Scan legs of the clock controllers
# With scan_en low the scan clock gates stay closed, so scan_clk reaches the
# core and link trees in shift only.
set_disable_timing -from CLK -to GCLK [get_cells {u_core_occ.u_scan_gate.u_icg u_link_occ.u_scan_gate.u_icg}]

source constraints/margins.sdc

set core_tree core_clk
set link_tree link_clk
set ahb_tree scan_clk
set test_tree scan_clk
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/scan.sdc
