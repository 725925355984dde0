# Organza-PSL clocks at their ports (times in ps, loads in fF)

create_clock -name core_clk -period 904.224 [get_ports core_clk]
create_clock -name link_clk -period 1280 [get_ports link_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
