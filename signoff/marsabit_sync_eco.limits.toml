# Marsabit-SYNC limits for the functional ECO on the released layout, the same as the design's

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.2
fakeregfile_64x64 = 0.8

# clocks in full and half rate
[[timing.clock]]
name = "clk_fast"
modes = ["full", "half"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_slow"
modes = ["full", "half"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "core_clk"
modes = ["full"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["half"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "clk_fe"
modes = ["full", "half"]
period_ns = 1.5625
uncertainty_ns = [0.008, 0.047]

[[timing.clock]]
name = "pclk"
modes = ["full", "half"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# clock in scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# front-end stream, west
[[timing.port]]
name = "fe_*"
modes = ["full", "half"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# report and offset ports, east, launched from clk_fast
[[timing.port]]
name = "rpt_*"
modes = ["full", "half"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ofs_*"
modes = ["full", "half"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["full", "half"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB, south
[[timing.port]]
name = "apb_*"
modes = ["full", "half"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan data, south, shift only
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock pins
[[timing.port]]
name = "clk_*"
modes = ["full", "half"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["full", "half"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

# throughput and latency from the bench's workload run
[[goal]]
figure = "bench_pairs_per_us"
min = 639

[[goal]]
figure = "bench_offset_latency_cycles"
max = 27

[[goal]]
figure = "bench_report_latency_ns"
max = 4000

# outline at RTL freeze: 192.24 um square, from 53% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 36957
