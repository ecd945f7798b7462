kind = "block"
kit = "ihp-sg13g2"

# planned about 33,000 placed instances; the ceiling is twice that
cells = 66000

[limits]
ir_drop_pct = 2

[power]
corner = "slow_1p08V_125C"
workload = "test=workload"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# clocks of the 160 MHz grade: setup uncertainty 3% of each period, hold 0.05 ns
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "clk_smp"
modes = ["func", "capture"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_scan"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in ns as at 137 MHz, since the paths outside the block keep their delays
[[timing.port]]
name = "smp_*"
modes = ["func", "capture"]
input_ns = [0.5, 3.7]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "rpt_ready"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# four users reported within 20,000 core cycles of the occasion's last sample
[[goal]]
figure = "bench_users4_cycles"
max = 20000

# outline frozen at RTL freeze: 1.5:1 at 53% starting utilization (1895.545 x 1263.760 um)
[[goal]]
figure = "die_area_um2"
max = 2395520

# release 3.1: release 3.0 with the reference SRAM requests mended, the 160 MHz grade, within the power that release 1.3 drew
[[goal]]
figure = "power_mw"
max = 30.3
