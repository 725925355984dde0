# Functional mode: test_mode = 0, scan_en = 0

source constraints/clocks.sdc

# Mode pins
# test_mode is strapped low in operation, so both clock controllers and the
# hclk mux pass their functional clock and the reset synchronizers are used.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in operation.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only the chain heads' SI pins, which scan_en = 0 leaves
# unused, and is held low by the system in operation.
set_case_analysis 0 [get_ports scan_in*]

source constraints/margins.sdc

set core_tree core_clk
set link_tree link_clk
set ahb_tree hclk
set test_tree scan_clk
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/scan.sdc
