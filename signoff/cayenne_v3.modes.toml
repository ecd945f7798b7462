# the three modes of the 160 MHz grade, release 3.0: clk_core at 6.25 ns, clk_cfg at 12.5 ns

[[mode]]
name = "func"
sdc = ["constraints/grade160/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade160/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade160/capture.sdc"]
