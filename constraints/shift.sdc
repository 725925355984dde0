# Scan shift: test_mode = 1, scan_en = 1

source constraints/clocks.sdc

# Mode pins
# Test mode puts scan_clk on every tree, through the clock controllers and
# the hclk mux, and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Functional legs of the clock controllers
# While scan_en is high each controller holds its functional clock gate
# closed (it opens for two pulses only after scan_en has fallen), so only
# the scan leg reaches the core and link trees.
set_disable_timing -from CLK -to GCLK [get_cells {u_core_occ.u_func_gate.u_icg u_link_occ.u_func_gate.u_icg}]

source constraints/margins.sdc

set core_tree scan_clk
set link_tree scan_clk
set ahb_tree scan_clk
set test_tree scan_clk
source constraints/ports.sdc
source constraints/crossings.sdc
