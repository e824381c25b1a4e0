# Space-diversity equalizer (sdeq) after the saturation-count ECO: the same limits from the block specification
kind = "block"
kit = "asap7"

# planned size, corrected at the first synthesis: about 100,000 synthesized
# cells at four feedforward taps (the first estimate was 50,000 placed cells)
cells = 100000

[limits]
# static IR drop per rail, with 3 mW per SRAM macro
ir_drop_pct = 3

# core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# APB clock, 200 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# sample ports, beside the ADC interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# equalized output to the demapper
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB3 control port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# one symbol per core cycle, sustained
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "throughput_msym_s"
value = "bench_symbols_per_cycle * 1000.0 / period_ns"
min = 900.0

# outline fixed at RTL freeze: 3:2 die of 197.154 x 131.490 um from 54%
# utilization of the measured cell and SRAM area
[[goal]]
figure = "die_area_um2"
min = 25898.0
max = 25950.0
