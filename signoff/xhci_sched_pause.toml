# xhci_sched port pause at 7.5 ns: a functional ECO on the routed database of the 7.5 ns revision (the plan, Late
# change: port pause). The base's limits file can't be included, since its core_clk period and max_delay_ns can't be
# overridden, so its limits, goals and macros stand here with core_clk at 7.5 ns (setup uncertainty 3%, 0.225 ns)
# and max_delay_ns 7.5, as in the 7.5 ns revision's configuration. make eco-limits holds this file to the limits
# file too, with this level's own design file and reference netlist.

kind = "block"
kit = "ihp-sg13g2"
design = "eco/pause_design.json"
patience = 4
cells = 62000

[vars]
variant = "pause"

[files]
# Equivalence is proved against the synthesized netlist of the patched RTL (make pause-synth: the base's synthesis
# script and settings on the copies that eco/pause_design.json names).
synth = "build/flow/results/ihp-sg13g2/xhci_sched/pause_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/xhci_sched/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/xhci_sched/$variant/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/xhci_sched/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
# TopMetal1 and its vias carry the grid alone. The Metal1 rails and Metal5 stripes, which share their layers with
# signals, are compared by make eco-grid.
layers = ["TopMetal1", "TopVia1"]
# The four PORT_PAUSE flops are new sinks of core_clk leaf nets of the register block (eco/pause_patch.tcl).
except = ["u_reg_block.port_pause[0]$_DFFE_PN0P_", "u_reg_block.port_pause[1]$_DFFE_PN0P_", "u_reg_block.port_pause[2]$_DFFE_PN0P_", "u_reg_block.port_pause[3]$_DFFE_PN0P_"]
reason = "the port-pause change adds the PORT_PAUSE register, its decode and read select and the scheduler's mask gates, with the repairs of the paths that they touch, on the 7.5 ns revision's routed database"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on the link/core crossings and the asynchronous resets: one core period.
max_delay_ns = 7.5

# Clocks in functional mode: setup uncertainty 3% of the period, hold 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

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

# Cells added, removed, resized or moved by the change, as a share of the 7.5 ns revision's 78,524 standard cells
# (the plan, Late change: port pause): at most 1%.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 78524"
max = 1

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_intake_fifo.write_gray", "g_port*.u_intake_fifo.write_lap", "g_port*.u_intake_fifo.read_gray", "g_port*.u_intake_fifo.read_side_running"]
reason = "Gray write and read pointers and the read side's running flag, each bit into its own two-flop synchronizer; the write pointer's top Gray bit is its lap flag, held in write_lap alone, and the bits below it in write_gray"

[[crossing]]
scheme = "qualified"
from = ["g_port*.u_intake_fifo.g_entry*.entry_word"]
reason = "FIFO entries, read in the core domain only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, sampled by a reset synchronizer in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "test mode takes both resets straight from their pins, past the synchronizers"

[[allow]]
what = "unread_input"
names = ["hdr*_data[23]", "hdr*_data[24]", "hdr*_data[25]", "hdr*_data[26]", "hdr*_data[27]", "hdr*_data[28]", "hdr*_data[29]", "hdr*_data[30]", "hdr*_data[31]", "hdr*_data[32]", "hdr*_data[33]", "hdr*_data[34]", "hdr*_data[35]", "hdr*_data[36]", "hdr*_data[37]", "hdr*_data[38]", "hdr*_data[39]"]
reason = "a link header's stream field and reserved bit are not used by the scheduler (interface specification, Link headers), so the intake FIFOs keep bits 22 to 0 only"

[[allow]]
what = "unread_input"
names = ["cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "reserved bits of the completion word (interface specification, Completions and host-credit returns)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words and the byte address bits are ignored (interface specification, Register port)"

[[timing.macro_pin]]
name = ["u_context_pipe.g_bank*.u_bank.u_memory/A_DOUT*", "g_tracker*.u_burst_tracker.u_command_ram/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit error for the datasheet's 64 fF, which no load meets, so the SDCs hold these pins to 0.064 pF"

[power]
mode = "func"
# The bench takes the first period_ns it is given, so the workload runs at the ECO's period for power.
workload = "test=workload +period_ns=7.5"
# Each TopMetal1 pin is fed only where a TopMetal2 strap of the chip would cross it, one pair every 75.6 um.
# feed points begin: the base configuration's, since the grid is frozen; make eco-limits compares them
sources.VDD = [
    ["TopMetal1", 28.96, 13.60], ["TopMetal1", 28.96, 89.20], ["TopMetal1", 28.96, 164.80], ["TopMetal1", 28.96, 240.40],
    ["TopMetal1", 28.96, 316.00], ["TopMetal1", 28.96, 391.60], ["TopMetal1", 28.96, 467.20], ["TopMetal1", 28.96, 542.80],
    ["TopMetal1", 28.96, 618.40], ["TopMetal1", 28.96, 694.00], ["TopMetal1", 28.96, 769.60], ["TopMetal1", 28.96, 845.20],
    ["TopMetal1", 28.96, 920.80], ["TopMetal1", 28.96, 996.40], ["TopMetal1", 28.96, 1072.00], ["TopMetal1", 28.96, 1147.60],
    ["TopMetal1", 28.96, 1223.20], ["TopMetal1", 28.96, 1298.80], ["TopMetal1", 28.96, 1374.40], ["TopMetal1", 28.96, 1450.00],
    ["TopMetal1", 28.96, 1525.60], ["TopMetal1", 28.96, 1601.20], ["TopMetal1", 104.56, 13.60], ["TopMetal1", 104.56, 89.20],
    ["TopMetal1", 104.56, 164.80], ["TopMetal1", 104.56, 240.40], ["TopMetal1", 104.56, 316.00], ["TopMetal1", 104.56, 391.60],
    ["TopMetal1", 104.56, 467.20], ["TopMetal1", 104.56, 542.80], ["TopMetal1", 104.56, 618.40], ["TopMetal1", 104.56, 694.00],
    ["TopMetal1", 104.56, 769.60], ["TopMetal1", 104.56, 845.20], ["TopMetal1", 104.56, 920.80], ["TopMetal1", 104.56, 996.40],
    ["TopMetal1", 104.56, 1072.00], ["TopMetal1", 104.56, 1147.60], ["TopMetal1", 104.56, 1223.20], ["TopMetal1", 104.56, 1298.80],
    ["TopMetal1", 104.56, 1374.40], ["TopMetal1", 104.56, 1450.00], ["TopMetal1", 104.56, 1525.60], ["TopMetal1", 104.56, 1601.20],
    ["TopMetal1", 180.16, 13.60], ["TopMetal1", 180.16, 89.20], ["TopMetal1", 180.16, 164.80], ["TopMetal1", 180.16, 240.40],
    ["TopMetal1", 180.16, 316.00], ["TopMetal1", 180.16, 391.60], ["TopMetal1", 180.16, 467.20], ["TopMetal1", 180.16, 542.80],
    ["TopMetal1", 180.16, 618.40], ["TopMetal1", 180.16, 694.00], ["TopMetal1", 180.16, 769.60], ["TopMetal1", 180.16, 845.20],
    ["TopMetal1", 180.16, 920.80], ["TopMetal1", 180.16, 996.40], ["TopMetal1", 180.16, 1072.00], ["TopMetal1", 180.16, 1147.60],
    ["TopMetal1", 180.16, 1223.20], ["TopMetal1", 180.16, 1298.80], ["TopMetal1", 180.16, 1374.40], ["TopMetal1", 180.16, 1450.00],
    ["TopMetal1", 180.16, 1525.60], ["TopMetal1", 180.16, 1601.20], ["TopMetal1", 255.76, 13.60], ["TopMetal1", 255.76, 89.20],
    ["TopMetal1", 255.76, 164.80], ["TopMetal1", 255.76, 240.40], ["TopMetal1", 255.76, 316.00], ["TopMetal1", 255.76, 391.60],
    ["TopMetal1", 255.76, 467.20], ["TopMetal1", 255.76, 542.80], ["TopMetal1", 255.76, 618.40], ["TopMetal1", 255.76, 694.00],
    ["TopMetal1", 255.76, 769.60], ["TopMetal1", 255.76, 845.20], ["TopMetal1", 255.76, 920.80], ["TopMetal1", 255.76, 996.40],
    ["TopMetal1", 255.76, 1072.00], ["TopMetal1", 255.76, 1147.60], ["TopMetal1", 255.76, 1223.20], ["TopMetal1", 255.76, 1298.80],
    ["TopMetal1", 255.76, 1374.40], ["TopMetal1", 255.76, 1450.00], ["TopMetal1", 255.76, 1525.60], ["TopMetal1", 255.76, 1601.20],
    ["TopMetal1", 331.36, 13.60], ["TopMetal1", 331.36, 89.20], ["TopMetal1", 331.36, 164.80], ["TopMetal1", 331.36, 240.40],
    ["TopMetal1", 331.36, 316.00], ["TopMetal1", 331.36, 391.60], ["TopMetal1", 331.36, 467.20], ["TopMetal1", 331.36, 542.80],
    ["TopMetal1", 331.36, 618.40], ["TopMetal1", 331.36, 694.00], ["TopMetal1", 331.36, 769.60], ["TopMetal1", 331.36, 845.20],
    ["TopMetal1", 331.36, 920.80], ["TopMetal1", 331.36, 996.40], ["TopMetal1", 331.36, 1072.00], ["TopMetal1", 331.36, 1147.60],
    ["TopMetal1", 331.36, 1223.20], ["TopMetal1", 331.36, 1298.80], ["TopMetal1", 331.36, 1374.40], ["TopMetal1", 331.36, 1450.00],
    ["TopMetal1", 331.36, 1525.60], ["TopMetal1", 331.36, 1601.20], ["TopMetal1", 406.96, 13.60], ["TopMetal1", 406.96, 89.20],
    ["TopMetal1", 406.96, 164.80], ["TopMetal1", 406.96, 240.40], ["TopMetal1", 406.96, 316.00], ["TopMetal1", 406.96, 391.60],
    ["TopMetal1", 406.96, 467.20], ["TopMetal1", 406.96, 542.80], ["TopMetal1", 406.96, 618.40], ["TopMetal1", 406.96, 694.00],
    ["TopMetal1", 406.96, 769.60], ["TopMetal1", 406.96, 845.20], ["TopMetal1", 406.96, 920.80], ["TopMetal1", 406.96, 996.40],
    ["TopMetal1", 406.96, 1072.00], ["TopMetal1", 406.96, 1147.60], ["TopMetal1", 406.96, 1223.20], ["TopMetal1", 406.96, 1298.80],
    ["TopMetal1", 406.96, 1374.40], ["TopMetal1", 406.96, 1450.00], ["TopMetal1", 406.96, 1525.60], ["TopMetal1", 406.96, 1601.20],
    ["TopMetal1", 482.56, 13.60], ["TopMetal1", 482.56, 89.20], ["TopMetal1", 482.56, 164.80], ["TopMetal1", 482.56, 240.40],
    ["TopMetal1", 482.56, 316.00], ["TopMetal1", 482.56, 391.60], ["TopMetal1", 482.56, 467.20], ["TopMetal1", 482.56, 542.80],
    ["TopMetal1", 482.56, 618.40], ["TopMetal1", 482.56, 694.00], ["TopMetal1", 482.56, 769.60], ["TopMetal1", 482.56, 845.20],
    ["TopMetal1", 482.56, 920.80], ["TopMetal1", 482.56, 996.40], ["TopMetal1", 482.56, 1072.00], ["TopMetal1", 482.56, 1147.60],
    ["TopMetal1", 482.56, 1223.20], ["TopMetal1", 482.56, 1298.80], ["TopMetal1", 482.56, 1374.40], ["TopMetal1", 482.56, 1450.00],
    ["TopMetal1", 482.56, 1525.60], ["TopMetal1", 482.56, 1601.20], ["TopMetal1", 558.16, 13.60], ["TopMetal1", 558.16, 89.20],
    ["TopMetal1", 558.16, 164.80], ["TopMetal1", 558.16, 240.40], ["TopMetal1", 558.16, 316.00], ["TopMetal1", 558.16, 391.60],
    ["TopMetal1", 558.16, 467.20], ["TopMetal1", 558.16, 542.80], ["TopMetal1", 558.16, 618.40], ["TopMetal1", 558.16, 694.00],
    ["TopMetal1", 558.16, 769.60], ["TopMetal1", 558.16, 845.20], ["TopMetal1", 558.16, 920.80], ["TopMetal1", 558.16, 996.40],
    ["TopMetal1", 558.16, 1072.00], ["TopMetal1", 558.16, 1147.60], ["TopMetal1", 558.16, 1223.20], ["TopMetal1", 558.16, 1298.80],
    ["TopMetal1", 558.16, 1374.40], ["TopMetal1", 558.16, 1450.00], ["TopMetal1", 558.16, 1525.60], ["TopMetal1", 558.16, 1601.20],
    ["TopMetal1", 633.76, 13.60], ["TopMetal1", 633.76, 89.20], ["TopMetal1", 633.76, 164.80], ["TopMetal1", 633.76, 240.40],
    ["TopMetal1", 633.76, 316.00], ["TopMetal1", 633.76, 391.60], ["TopMetal1", 633.76, 467.20], ["TopMetal1", 633.76, 542.80],
    ["TopMetal1", 633.76, 618.40], ["TopMetal1", 633.76, 694.00], ["TopMetal1", 633.76, 769.60], ["TopMetal1", 633.76, 845.20],
    ["TopMetal1", 633.76, 920.80], ["TopMetal1", 633.76, 996.40], ["TopMetal1", 633.76, 1072.00], ["TopMetal1", 633.76, 1147.60],
    ["TopMetal1", 633.76, 1223.20], ["TopMetal1", 633.76, 1298.80], ["TopMetal1", 633.76, 1374.40], ["TopMetal1", 633.76, 1450.00],
    ["TopMetal1", 633.76, 1525.60], ["TopMetal1", 633.76, 1601.20], ["TopMetal1", 709.36, 13.60], ["TopMetal1", 709.36, 89.20],
    ["TopMetal1", 709.36, 164.80], ["TopMetal1", 709.36, 240.40], ["TopMetal1", 709.36, 316.00], ["TopMetal1", 709.36, 391.60],
    ["TopMetal1", 709.36, 467.20], ["TopMetal1", 709.36, 542.80], ["TopMetal1", 709.36, 618.40], ["TopMetal1", 709.36, 694.00],
    ["TopMetal1", 709.36, 769.60], ["TopMetal1", 709.36, 845.20], ["TopMetal1", 709.36, 920.80], ["TopMetal1", 709.36, 996.40],
    ["TopMetal1", 709.36, 1072.00], ["TopMetal1", 709.36, 1147.60], ["TopMetal1", 709.36, 1223.20], ["TopMetal1", 709.36, 1298.80],
    ["TopMetal1", 709.36, 1374.40], ["TopMetal1", 709.36, 1450.00], ["TopMetal1", 709.36, 1525.60], ["TopMetal1", 709.36, 1601.20],
    ["TopMetal1", 784.96, 13.60], ["TopMetal1", 784.96, 89.20], ["TopMetal1", 784.96, 164.80], ["TopMetal1", 784.96, 240.40],
    ["TopMetal1", 784.96, 316.00], ["TopMetal1", 784.96, 391.60], ["TopMetal1", 784.96, 467.20], ["TopMetal1", 784.96, 542.80],
    ["TopMetal1", 784.96, 618.40], ["TopMetal1", 784.96, 694.00], ["TopMetal1", 784.96, 769.60], ["TopMetal1", 784.96, 845.20],
    ["TopMetal1", 784.96, 920.80], ["TopMetal1", 784.96, 996.40], ["TopMetal1", 784.96, 1072.00], ["TopMetal1", 784.96, 1147.60],
    ["TopMetal1", 784.96, 1223.20], ["TopMetal1", 784.96, 1298.80], ["TopMetal1", 784.96, 1374.40], ["TopMetal1", 784.96, 1450.00],
    ["TopMetal1", 784.96, 1525.60], ["TopMetal1", 784.96, 1601.20], ["TopMetal1", 860.56, 13.60], ["TopMetal1", 860.56, 89.20],
    ["TopMetal1", 860.56, 164.80], ["TopMetal1", 860.56, 240.40], ["TopMetal1", 860.56, 316.00], ["TopMetal1", 860.56, 391.60],
    ["TopMetal1", 860.56, 467.20], ["TopMetal1", 860.56, 542.80], ["TopMetal1", 860.56, 618.40], ["TopMetal1", 860.56, 694.00],
    ["TopMetal1", 860.56, 769.60], ["TopMetal1", 860.56, 845.20], ["TopMetal1", 860.56, 920.80], ["TopMetal1", 860.56, 996.40],
    ["TopMetal1", 860.56, 1072.00], ["TopMetal1", 860.56, 1147.60], ["TopMetal1", 860.56, 1223.20], ["TopMetal1", 860.56, 1298.80],
    ["TopMetal1", 860.56, 1374.40], ["TopMetal1", 860.56, 1450.00], ["TopMetal1", 860.56, 1525.60], ["TopMetal1", 860.56, 1601.20],
    ["TopMetal1", 936.16, 13.60], ["TopMetal1", 936.16, 89.20], ["TopMetal1", 936.16, 164.80], ["TopMetal1", 936.16, 240.40],
    ["TopMetal1", 936.16, 316.00], ["TopMetal1", 936.16, 391.60], ["TopMetal1", 936.16, 467.20], ["TopMetal1", 936.16, 542.80],
    ["TopMetal1", 936.16, 618.40], ["TopMetal1", 936.16, 694.00], ["TopMetal1", 936.16, 769.60], ["TopMetal1", 936.16, 845.20],
    ["TopMetal1", 936.16, 920.80], ["TopMetal1", 936.16, 996.40], ["TopMetal1", 936.16, 1072.00], ["TopMetal1", 936.16, 1147.60],
    ["TopMetal1", 936.16, 1223.20], ["TopMetal1", 936.16, 1298.80], ["TopMetal1", 936.16, 1374.40], ["TopMetal1", 936.16, 1450.00],
    ["TopMetal1", 936.16, 1525.60], ["TopMetal1", 936.16, 1601.20], ["TopMetal1", 1011.76, 13.60], ["TopMetal1", 1011.76, 89.20],
    ["TopMetal1", 1011.76, 164.80], ["TopMetal1", 1011.76, 240.40], ["TopMetal1", 1011.76, 316.00], ["TopMetal1", 1011.76, 391.60],
    ["TopMetal1", 1011.76, 467.20], ["TopMetal1", 1011.76, 542.80], ["TopMetal1", 1011.76, 618.40], ["TopMetal1", 1011.76, 694.00],
    ["TopMetal1", 1011.76, 769.60], ["TopMetal1", 1011.76, 845.20], ["TopMetal1", 1011.76, 920.80], ["TopMetal1", 1011.76, 996.40],
    ["TopMetal1", 1011.76, 1072.00], ["TopMetal1", 1011.76, 1147.60], ["TopMetal1", 1011.76, 1223.20], ["TopMetal1", 1011.76, 1298.80],
    ["TopMetal1", 1011.76, 1374.40], ["TopMetal1", 1011.76, 1450.00], ["TopMetal1", 1011.76, 1525.60], ["TopMetal1", 1011.76, 1601.20],
    ["TopMetal1", 1087.36, 13.60], ["TopMetal1", 1087.36, 89.20], ["TopMetal1", 1087.36, 164.80], ["TopMetal1", 1087.36, 240.40],
    ["TopMetal1", 1087.36, 316.00], ["TopMetal1", 1087.36, 391.60], ["TopMetal1", 1087.36, 467.20], ["TopMetal1", 1087.36, 542.80],
    ["TopMetal1", 1087.36, 618.40], ["TopMetal1", 1087.36, 694.00], ["TopMetal1", 1087.36, 769.60], ["TopMetal1", 1087.36, 845.20],
    ["TopMetal1", 1087.36, 920.80], ["TopMetal1", 1087.36, 996.40], ["TopMetal1", 1087.36, 1072.00], ["TopMetal1", 1087.36, 1147.60],
    ["TopMetal1", 1087.36, 1223.20], ["TopMetal1", 1087.36, 1298.80], ["TopMetal1", 1087.36, 1374.40], ["TopMetal1", 1087.36, 1450.00],
    ["TopMetal1", 1087.36, 1525.60], ["TopMetal1", 1087.36, 1601.20], ["TopMetal1", 1162.96, 13.60], ["TopMetal1", 1162.96, 89.20],
    ["TopMetal1", 1162.96, 164.80], ["TopMetal1", 1162.96, 240.40], ["TopMetal1", 1162.96, 316.00], ["TopMetal1", 1162.96, 391.60],
    ["TopMetal1", 1162.96, 467.20], ["TopMetal1", 1162.96, 542.80], ["TopMetal1", 1162.96, 618.40], ["TopMetal1", 1162.96, 694.00],
    ["TopMetal1", 1162.96, 769.60], ["TopMetal1", 1162.96, 845.20], ["TopMetal1", 1162.96, 920.80], ["TopMetal1", 1162.96, 996.40],
    ["TopMetal1", 1162.96, 1072.00], ["TopMetal1", 1162.96, 1147.60], ["TopMetal1", 1162.96, 1223.20], ["TopMetal1", 1162.96, 1298.80],
    ["TopMetal1", 1162.96, 1374.40], ["TopMetal1", 1162.96, 1450.00], ["TopMetal1", 1162.96, 1525.60], ["TopMetal1", 1162.96, 1601.20],
    ["TopMetal1", 1238.56, 13.60], ["TopMetal1", 1238.56, 89.20], ["TopMetal1", 1238.56, 164.80], ["TopMetal1", 1238.56, 240.40],
    ["TopMetal1", 1238.56, 316.00], ["TopMetal1", 1238.56, 391.60], ["TopMetal1", 1238.56, 467.20], ["TopMetal1", 1238.56, 542.80],
    ["TopMetal1", 1238.56, 618.40], ["TopMetal1", 1238.56, 694.00], ["TopMetal1", 1238.56, 769.60], ["TopMetal1", 1238.56, 845.20],
    ["TopMetal1", 1238.56, 920.80], ["TopMetal1", 1238.56, 996.40], ["TopMetal1", 1238.56, 1072.00], ["TopMetal1", 1238.56, 1147.60],
    ["TopMetal1", 1238.56, 1223.20], ["TopMetal1", 1238.56, 1298.80], ["TopMetal1", 1238.56, 1374.40], ["TopMetal1", 1238.56, 1450.00],
    ["TopMetal1", 1238.56, 1525.60], ["TopMetal1", 1238.56, 1601.20], ["TopMetal1", 1314.16, 13.60], ["TopMetal1", 1314.16, 89.20],
    ["TopMetal1", 1314.16, 164.80], ["TopMetal1", 1314.16, 240.40], ["TopMetal1", 1314.16, 316.00], ["TopMetal1", 1314.16, 391.60],
    ["TopMetal1", 1314.16, 467.20], ["TopMetal1", 1314.16, 542.80], ["TopMetal1", 1314.16, 618.40], ["TopMetal1", 1314.16, 694.00],
    ["TopMetal1", 1314.16, 769.60], ["TopMetal1", 1314.16, 845.20], ["TopMetal1", 1314.16, 920.80], ["TopMetal1", 1314.16, 996.40],
    ["TopMetal1", 1314.16, 1072.00], ["TopMetal1", 1314.16, 1147.60], ["TopMetal1", 1314.16, 1223.20], ["TopMetal1", 1314.16, 1298.80],
    ["TopMetal1", 1314.16, 1374.40], ["TopMetal1", 1314.16, 1450.00], ["TopMetal1", 1314.16, 1525.60], ["TopMetal1", 1314.16, 1601.20],
    ["TopMetal1", 1389.76, 13.60], ["TopMetal1", 1389.76, 89.20], ["TopMetal1", 1389.76, 164.80], ["TopMetal1", 1389.76, 240.40],
    ["TopMetal1", 1389.76, 316.00], ["TopMetal1", 1389.76, 391.60], ["TopMetal1", 1389.76, 467.20], ["TopMetal1", 1389.76, 542.80],
    ["TopMetal1", 1389.76, 618.40], ["TopMetal1", 1389.76, 694.00], ["TopMetal1", 1389.76, 769.60], ["TopMetal1", 1389.76, 845.20],
    ["TopMetal1", 1389.76, 920.80], ["TopMetal1", 1389.76, 996.40], ["TopMetal1", 1389.76, 1072.00], ["TopMetal1", 1389.76, 1147.60],
    ["TopMetal1", 1389.76, 1223.20], ["TopMetal1", 1389.76, 1298.80], ["TopMetal1", 1389.76, 1374.40], ["TopMetal1", 1389.76, 1450.00],
    ["TopMetal1", 1389.76, 1525.60], ["TopMetal1", 1389.76, 1601.20], ["TopMetal1", 1465.36, 13.60], ["TopMetal1", 1465.36, 89.20],
    ["TopMetal1", 1465.36, 164.80], ["TopMetal1", 1465.36, 240.40], ["TopMetal1", 1465.36, 316.00], ["TopMetal1", 1465.36, 391.60],
    ["TopMetal1", 1465.36, 467.20], ["TopMetal1", 1465.36, 542.80], ["TopMetal1", 1465.36, 618.40], ["TopMetal1", 1465.36, 694.00],
    ["TopMetal1", 1465.36, 769.60], ["TopMetal1", 1465.36, 845.20], ["TopMetal1", 1465.36, 920.80], ["TopMetal1", 1465.36, 996.40],
    ["TopMetal1", 1465.36, 1072.00], ["TopMetal1", 1465.36, 1147.60], ["TopMetal1", 1465.36, 1223.20], ["TopMetal1", 1465.36, 1298.80],
    ["TopMetal1", 1465.36, 1374.40], ["TopMetal1", 1465.36, 1450.00], ["TopMetal1", 1465.36, 1525.60], ["TopMetal1", 1465.36, 1601.20],
    ["TopMetal1", 1540.96, 13.60], ["TopMetal1", 1540.96, 89.20], ["TopMetal1", 1540.96, 164.80], ["TopMetal1", 1540.96, 240.40],
    ["TopMetal1", 1540.96, 316.00], ["TopMetal1", 1540.96, 391.60], ["TopMetal1", 1540.96, 467.20], ["TopMetal1", 1540.96, 542.80],
    ["TopMetal1", 1540.96, 618.40], ["TopMetal1", 1540.96, 694.00], ["TopMetal1", 1540.96, 769.60], ["TopMetal1", 1540.96, 845.20],
    ["TopMetal1", 1540.96, 920.80], ["TopMetal1", 1540.96, 996.40], ["TopMetal1", 1540.96, 1072.00], ["TopMetal1", 1540.96, 1147.60],
    ["TopMetal1", 1540.96, 1223.20], ["TopMetal1", 1540.96, 1298.80], ["TopMetal1", 1540.96, 1374.40], ["TopMetal1", 1540.96, 1450.00],
    ["TopMetal1", 1540.96, 1525.60], ["TopMetal1", 1540.96, 1601.20], ["TopMetal1", 1616.56, 13.60], ["TopMetal1", 1616.56, 89.20],
    ["TopMetal1", 1616.56, 164.80], ["TopMetal1", 1616.56, 240.40], ["TopMetal1", 1616.56, 316.00], ["TopMetal1", 1616.56, 391.60],
    ["TopMetal1", 1616.56, 467.20], ["TopMetal1", 1616.56, 542.80], ["TopMetal1", 1616.56, 618.40], ["TopMetal1", 1616.56, 694.00],
    ["TopMetal1", 1616.56, 769.60], ["TopMetal1", 1616.56, 845.20], ["TopMetal1", 1616.56, 920.80], ["TopMetal1", 1616.56, 996.40],
    ["TopMetal1", 1616.56, 1072.00], ["TopMetal1", 1616.56, 1147.60], ["TopMetal1", 1616.56, 1223.20], ["TopMetal1", 1616.56, 1298.80],
    ["TopMetal1", 1616.56, 1374.40], ["TopMetal1", 1616.56, 1450.00], ["TopMetal1", 1616.56, 1525.60], ["TopMetal1", 1616.56, 1601.20],
    ["TopMetal1", 1692.16, 13.60], ["TopMetal1", 1692.16, 89.20], ["TopMetal1", 1692.16, 164.80], ["TopMetal1", 1692.16, 240.40],
    ["TopMetal1", 1692.16, 316.00], ["TopMetal1", 1692.16, 391.60], ["TopMetal1", 1692.16, 467.20], ["TopMetal1", 1692.16, 542.80],
    ["TopMetal1", 1692.16, 618.40], ["TopMetal1", 1692.16, 694.00], ["TopMetal1", 1692.16, 769.60], ["TopMetal1", 1692.16, 845.20],
    ["TopMetal1", 1692.16, 920.80], ["TopMetal1", 1692.16, 996.40], ["TopMetal1", 1692.16, 1072.00], ["TopMetal1", 1692.16, 1147.60],
    ["TopMetal1", 1692.16, 1223.20], ["TopMetal1", 1692.16, 1298.80], ["TopMetal1", 1692.16, 1374.40], ["TopMetal1", 1692.16, 1450.00],
    ["TopMetal1", 1692.16, 1525.60], ["TopMetal1", 1692.16, 1601.20], ["TopMetal1", 1767.76, 13.60], ["TopMetal1", 1767.76, 89.20],
    ["TopMetal1", 1767.76, 164.80], ["TopMetal1", 1767.76, 240.40], ["TopMetal1", 1767.76, 316.00], ["TopMetal1", 1767.76, 391.60],
    ["TopMetal1", 1767.76, 467.20], ["TopMetal1", 1767.76, 542.80], ["TopMetal1", 1767.76, 618.40], ["TopMetal1", 1767.76, 694.00],
    ["TopMetal1", 1767.76, 769.60], ["TopMetal1", 1767.76, 845.20], ["TopMetal1", 1767.76, 920.80], ["TopMetal1", 1767.76, 996.40],
    ["TopMetal1", 1767.76, 1072.00], ["TopMetal1", 1767.76, 1147.60], ["TopMetal1", 1767.76, 1223.20], ["TopMetal1", 1767.76, 1298.80],
    ["TopMetal1", 1767.76, 1374.40], ["TopMetal1", 1767.76, 1450.00], ["TopMetal1", 1767.76, 1525.60], ["TopMetal1", 1767.76, 1601.20],
    ["TopMetal1", 1843.36, 13.60], ["TopMetal1", 1843.36, 89.20], ["TopMetal1", 1843.36, 164.80], ["TopMetal1", 1843.36, 240.40],
    ["TopMetal1", 1843.36, 316.00], ["TopMetal1", 1843.36, 391.60], ["TopMetal1", 1843.36, 467.20], ["TopMetal1", 1843.36, 542.80],
    ["TopMetal1", 1843.36, 618.40], ["TopMetal1", 1843.36, 694.00], ["TopMetal1", 1843.36, 769.60], ["TopMetal1", 1843.36, 845.20],
    ["TopMetal1", 1843.36, 920.80], ["TopMetal1", 1843.36, 996.40], ["TopMetal1", 1843.36, 1072.00], ["TopMetal1", 1843.36, 1147.60],
    ["TopMetal1", 1843.36, 1223.20], ["TopMetal1", 1843.36, 1298.80], ["TopMetal1", 1843.36, 1374.40], ["TopMetal1", 1843.36, 1450.00],
    ["TopMetal1", 1843.36, 1525.60], ["TopMetal1", 1843.36, 1601.20], ["TopMetal1", 1918.96, 13.60], ["TopMetal1", 1918.96, 89.20],
    ["TopMetal1", 1918.96, 164.80], ["TopMetal1", 1918.96, 240.40], ["TopMetal1", 1918.96, 316.00], ["TopMetal1", 1918.96, 391.60],
    ["TopMetal1", 1918.96, 467.20], ["TopMetal1", 1918.96, 542.80], ["TopMetal1", 1918.96, 618.40], ["TopMetal1", 1918.96, 694.00],
    ["TopMetal1", 1918.96, 769.60], ["TopMetal1", 1918.96, 845.20], ["TopMetal1", 1918.96, 920.80], ["TopMetal1", 1918.96, 996.40],
    ["TopMetal1", 1918.96, 1072.00], ["TopMetal1", 1918.96, 1147.60], ["TopMetal1", 1918.96, 1223.20], ["TopMetal1", 1918.96, 1298.80],
    ["TopMetal1", 1918.96, 1374.40], ["TopMetal1", 1918.96, 1450.00], ["TopMetal1", 1918.96, 1525.60], ["TopMetal1", 1918.96, 1601.20],
    ["TopMetal1", 1994.56, 13.60], ["TopMetal1", 1994.56, 89.20], ["TopMetal1", 1994.56, 164.80], ["TopMetal1", 1994.56, 240.40],
    ["TopMetal1", 1994.56, 316.00], ["TopMetal1", 1994.56, 391.60], ["TopMetal1", 1994.56, 467.20], ["TopMetal1", 1994.56, 542.80],
    ["TopMetal1", 1994.56, 618.40], ["TopMetal1", 1994.56, 694.00], ["TopMetal1", 1994.56, 769.60], ["TopMetal1", 1994.56, 845.20],
    ["TopMetal1", 1994.56, 920.80], ["TopMetal1", 1994.56, 996.40], ["TopMetal1", 1994.56, 1072.00], ["TopMetal1", 1994.56, 1147.60],
    ["TopMetal1", 1994.56, 1223.20], ["TopMetal1", 1994.56, 1298.80], ["TopMetal1", 1994.56, 1374.40], ["TopMetal1", 1994.56, 1450.00],
    ["TopMetal1", 1994.56, 1525.60], ["TopMetal1", 1994.56, 1601.20], ["TopMetal1", 2070.16, 13.60], ["TopMetal1", 2070.16, 89.20],
    ["TopMetal1", 2070.16, 164.80], ["TopMetal1", 2070.16, 240.40], ["TopMetal1", 2070.16, 316.00], ["TopMetal1", 2070.16, 391.60],
    ["TopMetal1", 2070.16, 467.20], ["TopMetal1", 2070.16, 542.80], ["TopMetal1", 2070.16, 618.40], ["TopMetal1", 2070.16, 694.00],
    ["TopMetal1", 2070.16, 769.60], ["TopMetal1", 2070.16, 845.20], ["TopMetal1", 2070.16, 920.80], ["TopMetal1", 2070.16, 996.40],
    ["TopMetal1", 2070.16, 1072.00], ["TopMetal1", 2070.16, 1147.60], ["TopMetal1", 2070.16, 1223.20], ["TopMetal1", 2070.16, 1298.80],
    ["TopMetal1", 2070.16, 1374.40], ["TopMetal1", 2070.16, 1450.00], ["TopMetal1", 2070.16, 1525.60], ["TopMetal1", 2070.16, 1601.20],
    ["TopMetal1", 2145.76, 13.60], ["TopMetal1", 2145.76, 89.20], ["TopMetal1", 2145.76, 164.80], ["TopMetal1", 2145.76, 240.40],
    ["TopMetal1", 2145.76, 316.00], ["TopMetal1", 2145.76, 391.60], ["TopMetal1", 2145.76, 467.20], ["TopMetal1", 2145.76, 542.80],
    ["TopMetal1", 2145.76, 618.40], ["TopMetal1", 2145.76, 694.00], ["TopMetal1", 2145.76, 769.60], ["TopMetal1", 2145.76, 845.20],
    ["TopMetal1", 2145.76, 920.80], ["TopMetal1", 2145.76, 996.40], ["TopMetal1", 2145.76, 1072.00], ["TopMetal1", 2145.76, 1147.60],
    ["TopMetal1", 2145.76, 1223.20], ["TopMetal1", 2145.76, 1298.80], ["TopMetal1", 2145.76, 1374.40], ["TopMetal1", 2145.76, 1450.00],
    ["TopMetal1", 2145.76, 1525.60], ["TopMetal1", 2145.76, 1601.20],
]
sources.VSS = [
    ["TopMetal1", 66.76, 51.40], ["TopMetal1", 66.76, 127.00], ["TopMetal1", 66.76, 202.60], ["TopMetal1", 66.76, 278.20],
    ["TopMetal1", 66.76, 353.80], ["TopMetal1", 66.76, 429.40], ["TopMetal1", 66.76, 505.00], ["TopMetal1", 66.76, 580.60],
    ["TopMetal1", 66.76, 656.20], ["TopMetal1", 66.76, 731.80], ["TopMetal1", 66.76, 807.40], ["TopMetal1", 66.76, 883.00],
    ["TopMetal1", 66.76, 958.60], ["TopMetal1", 66.76, 1034.20], ["TopMetal1", 66.76, 1109.80], ["TopMetal1", 66.76, 1185.40],
    ["TopMetal1", 66.76, 1261.00], ["TopMetal1", 66.76, 1336.60], ["TopMetal1", 66.76, 1412.20], ["TopMetal1", 66.76, 1487.80],
    ["TopMetal1", 66.76, 1563.40], ["TopMetal1", 66.76, 1639.00], ["TopMetal1", 142.36, 51.40], ["TopMetal1", 142.36, 127.00],
    ["TopMetal1", 142.36, 202.60], ["TopMetal1", 142.36, 278.20], ["TopMetal1", 142.36, 353.80], ["TopMetal1", 142.36, 429.40],
    ["TopMetal1", 142.36, 505.00], ["TopMetal1", 142.36, 580.60], ["TopMetal1", 142.36, 656.20], ["TopMetal1", 142.36, 731.80],
    ["TopMetal1", 142.36, 807.40], ["TopMetal1", 142.36, 883.00], ["TopMetal1", 142.36, 958.60], ["TopMetal1", 142.36, 1034.20],
    ["TopMetal1", 142.36, 1109.80], ["TopMetal1", 142.36, 1185.40], ["TopMetal1", 142.36, 1261.00], ["TopMetal1", 142.36, 1336.60],
    ["TopMetal1", 142.36, 1412.20], ["TopMetal1", 142.36, 1487.80], ["TopMetal1", 142.36, 1563.40], ["TopMetal1", 142.36, 1639.00],
    ["TopMetal1", 217.96, 51.40], ["TopMetal1", 217.96, 127.00], ["TopMetal1", 217.96, 202.60], ["TopMetal1", 217.96, 278.20],
    ["TopMetal1", 217.96, 353.80], ["TopMetal1", 217.96, 429.40], ["TopMetal1", 217.96, 505.00], ["TopMetal1", 217.96, 580.60],
    ["TopMetal1", 217.96, 656.20], ["TopMetal1", 217.96, 731.80], ["TopMetal1", 217.96, 807.40], ["TopMetal1", 217.96, 883.00],
    ["TopMetal1", 217.96, 958.60], ["TopMetal1", 217.96, 1034.20], ["TopMetal1", 217.96, 1109.80], ["TopMetal1", 217.96, 1185.40],
    ["TopMetal1", 217.96, 1261.00], ["TopMetal1", 217.96, 1336.60], ["TopMetal1", 217.96, 1412.20], ["TopMetal1", 217.96, 1487.80],
    ["TopMetal1", 217.96, 1563.40], ["TopMetal1", 217.96, 1639.00], ["TopMetal1", 293.56, 51.40], ["TopMetal1", 293.56, 127.00],
    ["TopMetal1", 293.56, 202.60], ["TopMetal1", 293.56, 278.20], ["TopMetal1", 293.56, 353.80], ["TopMetal1", 293.56, 429.40],
    ["TopMetal1", 293.56, 505.00], ["TopMetal1", 293.56, 580.60], ["TopMetal1", 293.56, 656.20], ["TopMetal1", 293.56, 731.80],
    ["TopMetal1", 293.56, 807.40], ["TopMetal1", 293.56, 883.00], ["TopMetal1", 293.56, 958.60], ["TopMetal1", 293.56, 1034.20],
    ["TopMetal1", 293.56, 1109.80], ["TopMetal1", 293.56, 1185.40], ["TopMetal1", 293.56, 1261.00], ["TopMetal1", 293.56, 1336.60],
    ["TopMetal1", 293.56, 1412.20], ["TopMetal1", 293.56, 1487.80], ["TopMetal1", 293.56, 1563.40], ["TopMetal1", 293.56, 1639.00],
    ["TopMetal1", 369.16, 51.40], ["TopMetal1", 369.16, 127.00], ["TopMetal1", 369.16, 202.60], ["TopMetal1", 369.16, 278.20],
    ["TopMetal1", 369.16, 353.80], ["TopMetal1", 369.16, 429.40], ["TopMetal1", 369.16, 505.00], ["TopMetal1", 369.16, 580.60],
    ["TopMetal1", 369.16, 656.20], ["TopMetal1", 369.16, 731.80], ["TopMetal1", 369.16, 807.40], ["TopMetal1", 369.16, 883.00],
    ["TopMetal1", 369.16, 958.60], ["TopMetal1", 369.16, 1034.20], ["TopMetal1", 369.16, 1109.80], ["TopMetal1", 369.16, 1185.40],
    ["TopMetal1", 369.16, 1261.00], ["TopMetal1", 369.16, 1336.60], ["TopMetal1", 369.16, 1412.20], ["TopMetal1", 369.16, 1487.80],
    ["TopMetal1", 369.16, 1563.40], ["TopMetal1", 369.16, 1639.00], ["TopMetal1", 444.76, 51.40], ["TopMetal1", 444.76, 127.00],
    ["TopMetal1", 444.76, 202.60], ["TopMetal1", 444.76, 278.20], ["TopMetal1", 444.76, 353.80], ["TopMetal1", 444.76, 429.40],
    ["TopMetal1", 444.76, 505.00], ["TopMetal1", 444.76, 580.60], ["TopMetal1", 444.76, 656.20], ["TopMetal1", 444.76, 731.80],
    ["TopMetal1", 444.76, 807.40], ["TopMetal1", 444.76, 883.00], ["TopMetal1", 444.76, 958.60], ["TopMetal1", 444.76, 1034.20],
    ["TopMetal1", 444.76, 1109.80], ["TopMetal1", 444.76, 1185.40], ["TopMetal1", 444.76, 1261.00], ["TopMetal1", 444.76, 1336.60],
    ["TopMetal1", 444.76, 1412.20], ["TopMetal1", 444.76, 1487.80], ["TopMetal1", 444.76, 1563.40], ["TopMetal1", 444.76, 1639.00],
    ["TopMetal1", 520.36, 51.40], ["TopMetal1", 520.36, 127.00], ["TopMetal1", 520.36, 202.60], ["TopMetal1", 520.36, 278.20],
    ["TopMetal1", 520.36, 353.80], ["TopMetal1", 520.36, 429.40], ["TopMetal1", 520.36, 505.00], ["TopMetal1", 520.36, 580.60],
    ["TopMetal1", 520.36, 656.20], ["TopMetal1", 520.36, 731.80], ["TopMetal1", 520.36, 807.40], ["TopMetal1", 520.36, 883.00],
    ["TopMetal1", 520.36, 958.60], ["TopMetal1", 520.36, 1034.20], ["TopMetal1", 520.36, 1109.80], ["TopMetal1", 520.36, 1185.40],
    ["TopMetal1", 520.36, 1261.00], ["TopMetal1", 520.36, 1336.60], ["TopMetal1", 520.36, 1412.20], ["TopMetal1", 520.36, 1487.80],
    ["TopMetal1", 520.36, 1563.40], ["TopMetal1", 520.36, 1639.00], ["TopMetal1", 595.96, 51.40], ["TopMetal1", 595.96, 127.00],
    ["TopMetal1", 595.96, 202.60], ["TopMetal1", 595.96, 278.20], ["TopMetal1", 595.96, 353.80], ["TopMetal1", 595.96, 429.40],
    ["TopMetal1", 595.96, 505.00], ["TopMetal1", 595.96, 580.60], ["TopMetal1", 595.96, 656.20], ["TopMetal1", 595.96, 731.80],
    ["TopMetal1", 595.96, 807.40], ["TopMetal1", 595.96, 883.00], ["TopMetal1", 595.96, 958.60], ["TopMetal1", 595.96, 1034.20],
    ["TopMetal1", 595.96, 1109.80], ["TopMetal1", 595.96, 1185.40], ["TopMetal1", 595.96, 1261.00], ["TopMetal1", 595.96, 1336.60],
    ["TopMetal1", 595.96, 1412.20], ["TopMetal1", 595.96, 1487.80], ["TopMetal1", 595.96, 1563.40], ["TopMetal1", 595.96, 1639.00],
    ["TopMetal1", 671.56, 51.40], ["TopMetal1", 671.56, 127.00], ["TopMetal1", 671.56, 202.60], ["TopMetal1", 671.56, 278.20],
    ["TopMetal1", 671.56, 353.80], ["TopMetal1", 671.56, 429.40], ["TopMetal1", 671.56, 505.00], ["TopMetal1", 671.56, 580.60],
    ["TopMetal1", 671.56, 656.20], ["TopMetal1", 671.56, 731.80], ["TopMetal1", 671.56, 807.40], ["TopMetal1", 671.56, 883.00],
    ["TopMetal1", 671.56, 958.60], ["TopMetal1", 671.56, 1034.20], ["TopMetal1", 671.56, 1109.80], ["TopMetal1", 671.56, 1185.40],
    ["TopMetal1", 671.56, 1261.00], ["TopMetal1", 671.56, 1336.60], ["TopMetal1", 671.56, 1412.20], ["TopMetal1", 671.56, 1487.80],
    ["TopMetal1", 671.56, 1563.40], ["TopMetal1", 671.56, 1639.00], ["TopMetal1", 747.16, 51.40], ["TopMetal1", 747.16, 127.00],
    ["TopMetal1", 747.16, 202.60], ["TopMetal1", 747.16, 278.20], ["TopMetal1", 747.16, 353.80], ["TopMetal1", 747.16, 429.40],
    ["TopMetal1", 747.16, 505.00], ["TopMetal1", 747.16, 580.60], ["TopMetal1", 747.16, 656.20], ["TopMetal1", 747.16, 731.80],
    ["TopMetal1", 747.16, 807.40], ["TopMetal1", 747.16, 883.00], ["TopMetal1", 747.16, 958.60], ["TopMetal1", 747.16, 1034.20],
    ["TopMetal1", 747.16, 1109.80], ["TopMetal1", 747.16, 1185.40], ["TopMetal1", 747.16, 1261.00], ["TopMetal1", 747.16, 1336.60],
    ["TopMetal1", 747.16, 1412.20], ["TopMetal1", 747.16, 1487.80], ["TopMetal1", 747.16, 1563.40], ["TopMetal1", 747.16, 1639.00],
    ["TopMetal1", 822.76, 51.40], ["TopMetal1", 822.76, 127.00], ["TopMetal1", 822.76, 202.60], ["TopMetal1", 822.76, 278.20],
    ["TopMetal1", 822.76, 353.80], ["TopMetal1", 822.76, 429.40], ["TopMetal1", 822.76, 505.00], ["TopMetal1", 822.76, 580.60],
    ["TopMetal1", 822.76, 656.20], ["TopMetal1", 822.76, 731.80], ["TopMetal1", 822.76, 807.40], ["TopMetal1", 822.76, 883.00],
    ["TopMetal1", 822.76, 958.60], ["TopMetal1", 822.76, 1034.20], ["TopMetal1", 822.76, 1109.80], ["TopMetal1", 822.76, 1185.40],
    ["TopMetal1", 822.76, 1261.00], ["TopMetal1", 822.76, 1336.60], ["TopMetal1", 822.76, 1412.20], ["TopMetal1", 822.76, 1487.80],
    ["TopMetal1", 822.76, 1563.40], ["TopMetal1", 822.76, 1639.00], ["TopMetal1", 898.36, 51.40], ["TopMetal1", 898.36, 127.00],
    ["TopMetal1", 898.36, 202.60], ["TopMetal1", 898.36, 278.20], ["TopMetal1", 898.36, 353.80], ["TopMetal1", 898.36, 429.40],
    ["TopMetal1", 898.36, 505.00], ["TopMetal1", 898.36, 580.60], ["TopMetal1", 898.36, 656.20], ["TopMetal1", 898.36, 731.80],
    ["TopMetal1", 898.36, 807.40], ["TopMetal1", 898.36, 883.00], ["TopMetal1", 898.36, 958.60], ["TopMetal1", 898.36, 1034.20],
    ["TopMetal1", 898.36, 1109.80], ["TopMetal1", 898.36, 1185.40], ["TopMetal1", 898.36, 1261.00], ["TopMetal1", 898.36, 1336.60],
    ["TopMetal1", 898.36, 1412.20], ["TopMetal1", 898.36, 1487.80], ["TopMetal1", 898.36, 1563.40], ["TopMetal1", 898.36, 1639.00],
    ["TopMetal1", 973.96, 51.40], ["TopMetal1", 973.96, 127.00], ["TopMetal1", 973.96, 202.60], ["TopMetal1", 973.96, 278.20],
    ["TopMetal1", 973.96, 353.80], ["TopMetal1", 973.96, 429.40], ["TopMetal1", 973.96, 505.00], ["TopMetal1", 973.96, 580.60],
    ["TopMetal1", 973.96, 656.20], ["TopMetal1", 973.96, 731.80], ["TopMetal1", 973.96, 807.40], ["TopMetal1", 973.96, 883.00],
    ["TopMetal1", 973.96, 958.60], ["TopMetal1", 973.96, 1034.20], ["TopMetal1", 973.96, 1109.80], ["TopMetal1", 973.96, 1185.40],
    ["TopMetal1", 973.96, 1261.00], ["TopMetal1", 973.96, 1336.60], ["TopMetal1", 973.96, 1412.20], ["TopMetal1", 973.96, 1487.80],
    ["TopMetal1", 973.96, 1563.40], ["TopMetal1", 973.96, 1639.00], ["TopMetal1", 1049.56, 51.40], ["TopMetal1", 1049.56, 127.00],
    ["TopMetal1", 1049.56, 202.60], ["TopMetal1", 1049.56, 278.20], ["TopMetal1", 1049.56, 353.80], ["TopMetal1", 1049.56, 429.40],
    ["TopMetal1", 1049.56, 505.00], ["TopMetal1", 1049.56, 580.60], ["TopMetal1", 1049.56, 656.20], ["TopMetal1", 1049.56, 731.80],
    ["TopMetal1", 1049.56, 807.40], ["TopMetal1", 1049.56, 883.00], ["TopMetal1", 1049.56, 958.60], ["TopMetal1", 1049.56, 1034.20],
    ["TopMetal1", 1049.56, 1109.80], ["TopMetal1", 1049.56, 1185.40], ["TopMetal1", 1049.56, 1261.00], ["TopMetal1", 1049.56, 1336.60],
    ["TopMetal1", 1049.56, 1412.20], ["TopMetal1", 1049.56, 1487.80], ["TopMetal1", 1049.56, 1563.40], ["TopMetal1", 1049.56, 1639.00],
    ["TopMetal1", 1125.16, 51.40], ["TopMetal1", 1125.16, 127.00], ["TopMetal1", 1125.16, 202.60], ["TopMetal1", 1125.16, 278.20],
    ["TopMetal1", 1125.16, 353.80], ["TopMetal1", 1125.16, 429.40], ["TopMetal1", 1125.16, 505.00], ["TopMetal1", 1125.16, 580.60],
    ["TopMetal1", 1125.16, 656.20], ["TopMetal1", 1125.16, 731.80], ["TopMetal1", 1125.16, 807.40], ["TopMetal1", 1125.16, 883.00],
    ["TopMetal1", 1125.16, 958.60], ["TopMetal1", 1125.16, 1034.20], ["TopMetal1", 1125.16, 1109.80], ["TopMetal1", 1125.16, 1185.40],
    ["TopMetal1", 1125.16, 1261.00], ["TopMetal1", 1125.16, 1336.60], ["TopMetal1", 1125.16, 1412.20], ["TopMetal1", 1125.16, 1487.80],
    ["TopMetal1", 1125.16, 1563.40], ["TopMetal1", 1125.16, 1639.00], ["TopMetal1", 1200.76, 51.40], ["TopMetal1", 1200.76, 127.00],
    ["TopMetal1", 1200.76, 202.60], ["TopMetal1", 1200.76, 278.20], ["TopMetal1", 1200.76, 353.80], ["TopMetal1", 1200.76, 429.40],
    ["TopMetal1", 1200.76, 505.00], ["TopMetal1", 1200.76, 580.60], ["TopMetal1", 1200.76, 656.20], ["TopMetal1", 1200.76, 731.80],
    ["TopMetal1", 1200.76, 807.40], ["TopMetal1", 1200.76, 883.00], ["TopMetal1", 1200.76, 958.60], ["TopMetal1", 1200.76, 1034.20],
    ["TopMetal1", 1200.76, 1109.80], ["TopMetal1", 1200.76, 1185.40], ["TopMetal1", 1200.76, 1261.00], ["TopMetal1", 1200.76, 1336.60],
    ["TopMetal1", 1200.76, 1412.20], ["TopMetal1", 1200.76, 1487.80], ["TopMetal1", 1200.76, 1563.40], ["TopMetal1", 1200.76, 1639.00],
    ["TopMetal1", 1276.36, 51.40], ["TopMetal1", 1276.36, 127.00], ["TopMetal1", 1276.36, 202.60], ["TopMetal1", 1276.36, 278.20],
    ["TopMetal1", 1276.36, 353.80], ["TopMetal1", 1276.36, 429.40], ["TopMetal1", 1276.36, 505.00], ["TopMetal1", 1276.36, 580.60],
    ["TopMetal1", 1276.36, 656.20], ["TopMetal1", 1276.36, 731.80], ["TopMetal1", 1276.36, 807.40], ["TopMetal1", 1276.36, 883.00],
    ["TopMetal1", 1276.36, 958.60], ["TopMetal1", 1276.36, 1034.20], ["TopMetal1", 1276.36, 1109.80], ["TopMetal1", 1276.36, 1185.40],
    ["TopMetal1", 1276.36, 1261.00], ["TopMetal1", 1276.36, 1336.60], ["TopMetal1", 1276.36, 1412.20], ["TopMetal1", 1276.36, 1487.80],
    ["TopMetal1", 1276.36, 1563.40], ["TopMetal1", 1276.36, 1639.00], ["TopMetal1", 1351.96, 51.40], ["TopMetal1", 1351.96, 127.00],
    ["TopMetal1", 1351.96, 202.60], ["TopMetal1", 1351.96, 278.20], ["TopMetal1", 1351.96, 353.80], ["TopMetal1", 1351.96, 429.40],
    ["TopMetal1", 1351.96, 505.00], ["TopMetal1", 1351.96, 580.60], ["TopMetal1", 1351.96, 656.20], ["TopMetal1", 1351.96, 731.80],
    ["TopMetal1", 1351.96, 807.40], ["TopMetal1", 1351.96, 883.00], ["TopMetal1", 1351.96, 958.60], ["TopMetal1", 1351.96, 1034.20],
    ["TopMetal1", 1351.96, 1109.80], ["TopMetal1", 1351.96, 1185.40], ["TopMetal1", 1351.96, 1261.00], ["TopMetal1", 1351.96, 1336.60],
    ["TopMetal1", 1351.96, 1412.20], ["TopMetal1", 1351.96, 1487.80], ["TopMetal1", 1351.96, 1563.40], ["TopMetal1", 1351.96, 1639.00],
    ["TopMetal1", 1427.56, 51.40], ["TopMetal1", 1427.56, 127.00], ["TopMetal1", 1427.56, 202.60], ["TopMetal1", 1427.56, 278.20],
    ["TopMetal1", 1427.56, 353.80], ["TopMetal1", 1427.56, 429.40], ["TopMetal1", 1427.56, 505.00], ["TopMetal1", 1427.56, 580.60],
    ["TopMetal1", 1427.56, 656.20], ["TopMetal1", 1427.56, 731.80], ["TopMetal1", 1427.56, 807.40], ["TopMetal1", 1427.56, 883.00],
    ["TopMetal1", 1427.56, 958.60], ["TopMetal1", 1427.56, 1034.20], ["TopMetal1", 1427.56, 1109.80], ["TopMetal1", 1427.56, 1185.40],
    ["TopMetal1", 1427.56, 1261.00], ["TopMetal1", 1427.56, 1336.60], ["TopMetal1", 1427.56, 1412.20], ["TopMetal1", 1427.56, 1487.80],
    ["TopMetal1", 1427.56, 1563.40], ["TopMetal1", 1427.56, 1639.00], ["TopMetal1", 1503.16, 51.40], ["TopMetal1", 1503.16, 127.00],
    ["TopMetal1", 1503.16, 202.60], ["TopMetal1", 1503.16, 278.20], ["TopMetal1", 1503.16, 353.80], ["TopMetal1", 1503.16, 429.40],
    ["TopMetal1", 1503.16, 505.00], ["TopMetal1", 1503.16, 580.60], ["TopMetal1", 1503.16, 656.20], ["TopMetal1", 1503.16, 731.80],
    ["TopMetal1", 1503.16, 807.40], ["TopMetal1", 1503.16, 883.00], ["TopMetal1", 1503.16, 958.60], ["TopMetal1", 1503.16, 1034.20],
    ["TopMetal1", 1503.16, 1109.80], ["TopMetal1", 1503.16, 1185.40], ["TopMetal1", 1503.16, 1261.00], ["TopMetal1", 1503.16, 1336.60],
    ["TopMetal1", 1503.16, 1412.20], ["TopMetal1", 1503.16, 1487.80], ["TopMetal1", 1503.16, 1563.40], ["TopMetal1", 1503.16, 1639.00],
    ["TopMetal1", 1578.76, 51.40], ["TopMetal1", 1578.76, 127.00], ["TopMetal1", 1578.76, 202.60], ["TopMetal1", 1578.76, 278.20],
    ["TopMetal1", 1578.76, 353.80], ["TopMetal1", 1578.76, 429.40], ["TopMetal1", 1578.76, 505.00], ["TopMetal1", 1578.76, 580.60],
    ["TopMetal1", 1578.76, 656.20], ["TopMetal1", 1578.76, 731.80], ["TopMetal1", 1578.76, 807.40], ["TopMetal1", 1578.76, 883.00],
    ["TopMetal1", 1578.76, 958.60], ["TopMetal1", 1578.76, 1034.20], ["TopMetal1", 1578.76, 1109.80], ["TopMetal1", 1578.76, 1185.40],
    ["TopMetal1", 1578.76, 1261.00], ["TopMetal1", 1578.76, 1336.60], ["TopMetal1", 1578.76, 1412.20], ["TopMetal1", 1578.76, 1487.80],
    ["TopMetal1", 1578.76, 1563.40], ["TopMetal1", 1578.76, 1639.00], ["TopMetal1", 1654.36, 51.40], ["TopMetal1", 1654.36, 127.00],
    ["TopMetal1", 1654.36, 202.60], ["TopMetal1", 1654.36, 278.20], ["TopMetal1", 1654.36, 353.80], ["TopMetal1", 1654.36, 429.40],
    ["TopMetal1", 1654.36, 505.00], ["TopMetal1", 1654.36, 580.60], ["TopMetal1", 1654.36, 656.20], ["TopMetal1", 1654.36, 731.80],
    ["TopMetal1", 1654.36, 807.40], ["TopMetal1", 1654.36, 883.00], ["TopMetal1", 1654.36, 958.60], ["TopMetal1", 1654.36, 1034.20],
    ["TopMetal1", 1654.36, 1109.80], ["TopMetal1", 1654.36, 1185.40], ["TopMetal1", 1654.36, 1261.00], ["TopMetal1", 1654.36, 1336.60],
    ["TopMetal1", 1654.36, 1412.20], ["TopMetal1", 1654.36, 1487.80], ["TopMetal1", 1654.36, 1563.40], ["TopMetal1", 1654.36, 1639.00],
    ["TopMetal1", 1729.96, 51.40], ["TopMetal1", 1729.96, 127.00], ["TopMetal1", 1729.96, 202.60], ["TopMetal1", 1729.96, 278.20],
    ["TopMetal1", 1729.96, 353.80], ["TopMetal1", 1729.96, 429.40], ["TopMetal1", 1729.96, 505.00], ["TopMetal1", 1729.96, 580.60],
    ["TopMetal1", 1729.96, 656.20], ["TopMetal1", 1729.96, 731.80], ["TopMetal1", 1729.96, 807.40], ["TopMetal1", 1729.96, 883.00],
    ["TopMetal1", 1729.96, 958.60], ["TopMetal1", 1729.96, 1034.20], ["TopMetal1", 1729.96, 1109.80], ["TopMetal1", 1729.96, 1185.40],
    ["TopMetal1", 1729.96, 1261.00], ["TopMetal1", 1729.96, 1336.60], ["TopMetal1", 1729.96, 1412.20], ["TopMetal1", 1729.96, 1487.80],
    ["TopMetal1", 1729.96, 1563.40], ["TopMetal1", 1729.96, 1639.00], ["TopMetal1", 1805.56, 51.40], ["TopMetal1", 1805.56, 127.00],
    ["TopMetal1", 1805.56, 202.60], ["TopMetal1", 1805.56, 278.20], ["TopMetal1", 1805.56, 353.80], ["TopMetal1", 1805.56, 429.40],
    ["TopMetal1", 1805.56, 505.00], ["TopMetal1", 1805.56, 580.60], ["TopMetal1", 1805.56, 656.20], ["TopMetal1", 1805.56, 731.80],
    ["TopMetal1", 1805.56, 807.40], ["TopMetal1", 1805.56, 883.00], ["TopMetal1", 1805.56, 958.60], ["TopMetal1", 1805.56, 1034.20],
    ["TopMetal1", 1805.56, 1109.80], ["TopMetal1", 1805.56, 1185.40], ["TopMetal1", 1805.56, 1261.00], ["TopMetal1", 1805.56, 1336.60],
    ["TopMetal1", 1805.56, 1412.20], ["TopMetal1", 1805.56, 1487.80], ["TopMetal1", 1805.56, 1563.40], ["TopMetal1", 1805.56, 1639.00],
    ["TopMetal1", 1881.16, 51.40], ["TopMetal1", 1881.16, 127.00], ["TopMetal1", 1881.16, 202.60], ["TopMetal1", 1881.16, 278.20],
    ["TopMetal1", 1881.16, 353.80], ["TopMetal1", 1881.16, 429.40], ["TopMetal1", 1881.16, 505.00], ["TopMetal1", 1881.16, 580.60],
    ["TopMetal1", 1881.16, 656.20], ["TopMetal1", 1881.16, 731.80], ["TopMetal1", 1881.16, 807.40], ["TopMetal1", 1881.16, 883.00],
    ["TopMetal1", 1881.16, 958.60], ["TopMetal1", 1881.16, 1034.20], ["TopMetal1", 1881.16, 1109.80], ["TopMetal1", 1881.16, 1185.40],
    ["TopMetal1", 1881.16, 1261.00], ["TopMetal1", 1881.16, 1336.60], ["TopMetal1", 1881.16, 1412.20], ["TopMetal1", 1881.16, 1487.80],
    ["TopMetal1", 1881.16, 1563.40], ["TopMetal1", 1881.16, 1639.00], ["TopMetal1", 1956.76, 51.40], ["TopMetal1", 1956.76, 127.00],
    ["TopMetal1", 1956.76, 202.60], ["TopMetal1", 1956.76, 278.20], ["TopMetal1", 1956.76, 353.80], ["TopMetal1", 1956.76, 429.40],
    ["TopMetal1", 1956.76, 505.00], ["TopMetal1", 1956.76, 580.60], ["TopMetal1", 1956.76, 656.20], ["TopMetal1", 1956.76, 731.80],
    ["TopMetal1", 1956.76, 807.40], ["TopMetal1", 1956.76, 883.00], ["TopMetal1", 1956.76, 958.60], ["TopMetal1", 1956.76, 1034.20],
    ["TopMetal1", 1956.76, 1109.80], ["TopMetal1", 1956.76, 1185.40], ["TopMetal1", 1956.76, 1261.00], ["TopMetal1", 1956.76, 1336.60],
    ["TopMetal1", 1956.76, 1412.20], ["TopMetal1", 1956.76, 1487.80], ["TopMetal1", 1956.76, 1563.40], ["TopMetal1", 1956.76, 1639.00],
    ["TopMetal1", 2032.36, 51.40], ["TopMetal1", 2032.36, 127.00], ["TopMetal1", 2032.36, 202.60], ["TopMetal1", 2032.36, 278.20],
    ["TopMetal1", 2032.36, 353.80], ["TopMetal1", 2032.36, 429.40], ["TopMetal1", 2032.36, 505.00], ["TopMetal1", 2032.36, 580.60],
    ["TopMetal1", 2032.36, 656.20], ["TopMetal1", 2032.36, 731.80], ["TopMetal1", 2032.36, 807.40], ["TopMetal1", 2032.36, 883.00],
    ["TopMetal1", 2032.36, 958.60], ["TopMetal1", 2032.36, 1034.20], ["TopMetal1", 2032.36, 1109.80], ["TopMetal1", 2032.36, 1185.40],
    ["TopMetal1", 2032.36, 1261.00], ["TopMetal1", 2032.36, 1336.60], ["TopMetal1", 2032.36, 1412.20], ["TopMetal1", 2032.36, 1487.80],
    ["TopMetal1", 2032.36, 1563.40], ["TopMetal1", 2032.36, 1639.00], ["TopMetal1", 2107.96, 51.40], ["TopMetal1", 2107.96, 127.00],
    ["TopMetal1", 2107.96, 202.60], ["TopMetal1", 2107.96, 278.20], ["TopMetal1", 2107.96, 353.80], ["TopMetal1", 2107.96, 429.40],
    ["TopMetal1", 2107.96, 505.00], ["TopMetal1", 2107.96, 580.60], ["TopMetal1", 2107.96, 656.20], ["TopMetal1", 2107.96, 731.80],
    ["TopMetal1", 2107.96, 807.40], ["TopMetal1", 2107.96, 883.00], ["TopMetal1", 2107.96, 958.60], ["TopMetal1", 2107.96, 1034.20],
    ["TopMetal1", 2107.96, 1109.80], ["TopMetal1", 2107.96, 1185.40], ["TopMetal1", 2107.96, 1261.00], ["TopMetal1", 2107.96, 1336.60],
    ["TopMetal1", 2107.96, 1412.20], ["TopMetal1", 2107.96, 1487.80], ["TopMetal1", 2107.96, 1563.40], ["TopMetal1", 2107.96, 1639.00],
    ["TopMetal1", 2183.56, 51.40], ["TopMetal1", 2183.56, 127.00], ["TopMetal1", 2183.56, 202.60], ["TopMetal1", 2183.56, 278.20],
    ["TopMetal1", 2183.56, 353.80], ["TopMetal1", 2183.56, 429.40], ["TopMetal1", 2183.56, 505.00], ["TopMetal1", 2183.56, 580.60],
    ["TopMetal1", 2183.56, 656.20], ["TopMetal1", 2183.56, 731.80], ["TopMetal1", 2183.56, 807.40], ["TopMetal1", 2183.56, 883.00],
    ["TopMetal1", 2183.56, 958.60], ["TopMetal1", 2183.56, 1034.20], ["TopMetal1", 2183.56, 1109.80], ["TopMetal1", 2183.56, 1185.40],
    ["TopMetal1", 2183.56, 1261.00], ["TopMetal1", 2183.56, 1336.60], ["TopMetal1", 2183.56, 1412.20], ["TopMetal1", 2183.56, 1487.80],
    ["TopMetal1", 2183.56, 1563.40], ["TopMetal1", 2183.56, 1639.00],
]
# feed points end
