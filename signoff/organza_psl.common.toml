# Sign-off settings of both levels: ports, macros, scan, structure and crossings

# Every input is driven by BUFx2 and every output sees 5 fF (the
# specification's port table)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift the functional ports keep their budgets against scan_clk, so that
# no path is left untimed while the trees run on the scan clock
[[timing.port]]
name = ["rx_data*", "tx_data*"]
modes = ["shift"]
input_ns = [0.832, 0.832]
output_ns = [0.832, 0.832]

[[timing.port]]
name = ["cmb_*"]
modes = ["shift"]
input_ns = [0.407, 0.407]
output_ns = [0.407, 0.407]

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]

# SRAM macros: the kit's abstracts and typical-only timing, our own models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout scripts after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, put in by the scan stitching"

[[allow]]
what = "latch"
names = ["u_core_occ.scan_open", "u_link_occ.scan_open"]
reason = "each clock controller keeps a copy of scan_en in a latch open while scan_clk is low, as its scan-leg clock gate does, to know when the scan leg has closed"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the registers never answer with an error, so the AHB-Lite response is always OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "hsize", "htrans[0]",
         "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
         "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
         "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a word access with no wait states and no protection; no register has writable bits above bit 15"
