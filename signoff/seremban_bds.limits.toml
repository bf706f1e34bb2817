# Seremban-BDS: the specification's limits for the flat macro seremban_bds
kind = "block"
kit = "asap7"

# planned size about 50,000 placed cells; ceiling twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.8

# clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets: functional mode, by interface
[[timing.port]]
name = ["dm_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["rb_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["res0_*", "res1_*"]
modes = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# port budgets: scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and abort latency, from the testbench's FIGURE lines;
# both are the worst over every run that prints them
[[goal]]
figure = "bench_max_al16_read_cycles"
max = 27

[[goal]]
figure = "bench_max_abort_cycles"
max = 5

# outline fixed at RTL freeze: 245.376 x 153.360 um, 1.6:1, 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 37630
max = 37631

# power on the workload's activity, from release 1.3 on: the whole block, and
# its logic without the SRAMs (clock tree, registers and combinational cells)
[[goal]]
figure = "power_mw"
max = 28.0

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 12.5
