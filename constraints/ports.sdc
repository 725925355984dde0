# Port budgets; the mode sets core_tree, link_tree, ahb_tree and test_tree to
# the clock that reaches each group of registers

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Link RX and TX
# The PHY times these pins against the link clock at the block's pin, so
# they count from the clock port and not from the registers' mean arrival.
# In shift the ports are idle and count from scan_clk like the others.
if {$link_tree eq "link_clk"} {
  set outside [list -clock link_clk]
} else {
  set outside [at_mean_arrival $link_tree]
}
set rx_ports [get_ports rx_data*]
set tx_ports [get_ports tx_data*]
set_input_delay {*}$outside -max 832 $rx_ports
set_input_delay {*}$outside -min 832 $rx_ports
set_output_delay {*}$outside -max 832 $tx_ports
set_output_delay {*}$outside -min 832 $tx_ports

# Combiner
set outside [at_mean_arrival $core_tree]
set cmb_inputs [get_ports {cmb_valid cmb_tag* cmb_sum*}]
set_input_delay {*}$outside -max 407 $cmb_inputs
set_input_delay {*}$outside -min 407 $cmb_inputs
set_output_delay {*}$outside -max 407 [get_ports cmb_ready]
set_output_delay {*}$outside -min 407 [get_ports cmb_ready]

# AHB-Lite
set outside [at_mean_arrival $ahb_tree]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$outside -max 2000 $ahb_inputs
set_input_delay {*}$outside -min 2000 $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 2000 $ahb_outputs

# Test
set outside [at_mean_arrival $test_tree]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 4000 $test_inputs
set_input_delay {*}$outside -min 4000 $test_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 4000 [get_ports scan_out*]
