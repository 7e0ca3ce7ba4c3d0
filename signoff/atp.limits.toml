# Bometa-ATP translation prefetcher, one NIC port: the specification's limits
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 47,000 placed cells
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 2.0 }

# clocks: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = ["ck_core"]
modes = ["full", "reduced", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ck_eco"]
modes = ["full", "reduced", "shift"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = ["ck_hif"]
modes = ["full", "reduced", "shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["ck_cfg"]
modes = ["full", "reduced", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["ck_tst"]
modes = ["full", "reduced", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west: descriptor intake from transport, which abuts
[[timing.port]]
name = ["dsc_*"]
modes = ["full", "reduced"]
input_pct = [0, 45]
output_pct = [0, 40]

# east: DMA write commands, DMA engine abuts
[[timing.port]]
name = ["dma_*"]
modes = ["full", "reduced"]
input_pct = [0, 45]
output_pct = [0, 40]

# north: ATS requests and completions, host interface is far
[[timing.port]]
name = ["ats_*"]
modes = ["full", "reduced"]
input_pct = [0, 55]
output_pct = [0, 55]

# south: register port
[[timing.port]]
name = ["cfg_*"]
modes = ["full", "reduced"]
input_pct = [0, 50]
output_pct = [0, 50]

# test pins in the functional modes
[[timing.port]]
name = ["tst_*"]
modes = ["full", "reduced"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan shift: every timed port against ck_tst
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# loads: abutting neighbours, far host interface, south pins
[[timing.port]]
name = ["dsc_*", "dma_*"]
load_ff = 3

[[timing.port]]
name = ["ats_*"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained hit throughput and port-to-port hit latency, from the testbench
[[goal]]
figure = "bench_hit_throughput_full_pct"
min = 100

[[goal]]
figure = "bench_hit_throughput_reduced_pct"
min = 100

[[goal]]
figure = "bench_hit_latency_full_cycles"
max = 8

[[goal]]
figure = "bench_hit_latency_reduced_cycles"
max = 8

# outline at RTL freeze: the 1.6:1 rectangle that 52% utilization gives the frozen design
# (core 231.0 x 144.5 um inside a 2.16 um margin, die 35,010 um2)
[[goal]]
figure = "die_area_um2"
max = 35100
