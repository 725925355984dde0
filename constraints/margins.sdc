# Uncertainty and on-chip variation, once every clock of the mode exists

# Setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup 27.127 [get_clocks core_clk*]
set_clock_uncertainty -setup 38.4 [get_clocks link_clk*]
set_clock_uncertainty -setup 120 [get_clocks hclk*]
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# 5% on every cell and net, early and late
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical-only estimates, so they get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
