kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                    # per rail, each SRAM at 3 mW

[routing]
top_layer = "M7"                   # M1 to M7 for signal
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666                  # 600 MHz, core divided by two
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.010, 0.025]

# PORT BUDGETS
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "fwd_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_pass1_packets_per_kcycle"
min = 496                          # 595 Mpps at 1.2 GHz

[[goal]]
figure = "bench_pass2_packets_per_kcycle"
min = 496

[[goal]]
figure = "bench_pass1_latency_cycles"
max = 9

[[goal]]
figure = "bench_pass2_latency_cycles"
max = 7

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 74750                        # bounding box 2 W^2, W 193.32 um: 52% over the L at RTL freeze
