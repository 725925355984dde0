# Modes of revision 3, with its exception on the path from hresetn to hreadyout
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/revision3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "eco/revision3.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "eco/revision3.sdc"]
