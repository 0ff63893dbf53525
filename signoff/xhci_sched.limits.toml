# xhci_sched: the specification's limits for the flat block, base revision at 7.8 ns.
# The ECO level includes this file unchanged and adds its own period and change targets.

kind = "block"
kit = "ihp-sg13g2"

# Planned about 31,000 cells; the ceiling is twice that, because synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on the link/core crossings and the asynchronous resets: one core period.
max_delay_ns = 7.8

# Clocks in functional mode: setup uncertainty 3% of the period, hold 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.8
uncertainty_ns = [0.05, 0.234]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Scan shift at 25 MHz on both clock ports.
[[timing.clock]]
name = ["core_clk", "link_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, as a share of the period of the port's clock in each mode.
[[timing.port]]
name = ["hdr*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["burst_*", "cpl_*", "db_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Eight context banks and four burst trackers.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# 8 x 70,849.89 + 4 x 50,489.13 um2 of SRAM.
[[goal]]
figure = "macro_area_um2"
min = 768700

# Throughput on the workload run: one event absorbed and one burst issued per core cycle.
[[goal]]
figure = "bench_event_rate_pct"
min = 99

[[goal]]
figure = "bench_burst_rate_pct"
min = 99

# ERDY to burst command without contention.
[[goal]]
figure = "bench_max_erdy_latency_cycles"
max = 10

# Outline fixed at RTL freeze: die 2,207.04 x 1,655.64 um, 4:3 at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 3654000
max = 3654130
