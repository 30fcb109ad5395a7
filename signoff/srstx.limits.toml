# SRSTX limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.889

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_meas"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan capture at the shift rate on both clocks
[[timing.clock]]
name = "*"
modes = ["capture"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# At-speed capture, launch on capture: both pulses at the functional rate
[[timing.clock]]
name = "clk_core"
modes = ["atspeed"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_meas"
modes = ["atspeed"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.027]

# Functional ports: IFFT buffer and IFFT ready bind everything not named below
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "ta_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.815]

# Scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Capture ports, scan enable and resets among them
[[timing.port]]
name = "*"
modes = ["capture"]
optional = true
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# At-speed capture ports: the functional budgets
[[timing.port]]
name = "*"
modes = ["atspeed"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["atspeed"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "ta_*"
modes = ["atspeed"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "meas_*"
modes = ["atspeed"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.815]

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 0.9

# Throughput: a 272-RB comb-2 symbol in 204 cycles (bench figure symbol_cycles)
[[goal]]
figure = "bench_symbol_cycles"
max = 204

# Latency: first output beat within 36 cycles of the symbol-start (bench figure latency_cycles)
[[goal]]
figure = "bench_max_latency_cycles"
max = 36

# Outline fixed at RTL freeze: 3:2 rectangle at 53% starting utilization (207.36 x 138.24 um)
[[goal]]
figure = "die_area_um2"
min = 28665.0
max = 28666.0
