include = "signoff/organza_psl.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/organza_psl.v"
def = "build/be/10_eco.def"
gds = "build/be/10_eco.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
