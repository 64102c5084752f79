# Potteryl-VTD sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 200000                        # ceiling: twice the planned 100,000 cells

[limits]
ir_drop_pct = 3                       # static drop per rail

[routing]
top_layer = "Metal5"                  # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"        # TopMetal2 belongs to the chip

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45                      # 155 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0                      # APB3, 40 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                      # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.2]

# Port budgets by interface and mode
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 2.6]                 # RF interface block is adjacent

[[timing.port]]
name = "turn_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 3.2]                 # telemetry framer is across the die
output_ns = [0.0, 3.2]
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 11.0]                # 11 ns of the 25 ns period
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Outline, fixed at RTL freeze: 2,472.48 x 1,557.36 um (under 7 mm2 with the SRAMs)
[[goal]]
figure = "die_area_um2"
max = 3850542                         # never grows after RTL freeze

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

# Filter throughput, 16,000 cycles at 12 channels, growing with the cube of the channel count
[[goal]]
figure = "filter_cycles_at_12_channels"
value = "bench_filter_cycles * 1728 / (bench_channels * bench_channels * bench_channels)"
max = 16000
