# Kolda-IPR, AV1 intra prediction and reconstruction block: the 1.2 GHz speed grade
# Limits from the block requirements, with the clock at 1.2 GHz. The port budgets keep their
# share of the period, the macro powers scale with the clock, and every other limit is the
# 1.05 GHz block's. Implementation paths stay in signoff/kolda_ipr_1200.toml.

kind = "block"
kit = "asap7"

# planned size is 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# core clock, functional mode: 1.2 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# core clock, scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# residual port from the inverse transform, west edge: 65% of the period
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

# descriptor port from the parser, west edge: 430 of 952 ps
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# sample output to the loop filter, east edge: 475 of 952 ps
[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW and 1.5 mW at 1.05 GHz, scaled to 1.2 GHz
[power]
macro_mw = { fakeram_256x128 = 3.43, fakeregfile_64x64 = 1.71 }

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

# the 1.05 GHz block's outline and pins: 1.5:1, die 235.872 x 158.760 um
[[goal]]
figure = "die_area_um2"
max = 37448
