# Kolda-IPR, AV1 intra prediction and reconstruction block
# Limits from the block requirements. Implementation paths stay in signoff/kolda_ipr.toml.

kind = "block"
kit = "asap7"

# planned size is 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# core clock, scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# residual port from the inverse transform, west edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.619]
output_ns = [0.0, 0.619]

# descriptor port from the parser, west edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# sample output to the loop filter, east edge
[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.5 }

# sustained 8K60 workload, samples per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.9

# stress stream of the specification, a heavy stream of the same class: 16x16 blocks split into 8x8, each
# reading the last sample of the one before, CfL on every chroma block
[[goal]]
figure = "bench_stress_samples_per_cycle"
min = 2.9

# neighbor loop: 10 cycles to the next prediction plus the reconstruction stage
[[goal]]
figure = "bench_loop_gap_cycles"
max = 11

# first CfL chroma sample after the last luma sample of its block
[[goal]]
figure = "bench_cfl_gap_cycles"
max = 11

# outline fixed at RTL freeze: 1.5:1 at 52% starting utilization,
# die 235.872 x 158.760 um
[[goal]]
figure = "die_area_um2"
max = 37448
