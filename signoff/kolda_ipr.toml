include = "signoff/kolda_ipr.limits.toml"
design = "design.json"

# Twice the tools' time budgets. The equivalence check's solver works in rounds within a wall-clock
# budget of about ten minutes, and a point still open when it ends is undecided: on release 1.3's
# layout a run beside other jobs left 83 registers open where quiet runs left 7. The layout built from
# its own synthesis is decided in under a minute, so twice the budget leaves room for any load that
# CI and a layout run beside it put on the machine.
patience = 2

# build root of the layout, as the Makefile's BUILD (signoff run -D build=FOLDER), and the layout
# stage that sign-off judges
[vars]
build = "build"
stage = "final"

# The sign-off tools read the layout as DEF, since the router's database format is its own.
[files]
synth = "$build/synth/kolda_ipr.v"
def = "$build/$stage/kolda_ipr.def"
gds = "$build/gds/kolda_ipr.gds"

# The RTL without the line spare drop, as before release 1.3: the plain synthesis, which the reset
# bench also runs, then reads unknown spare valid bits of line words never written since reset, and
# control outputs go unknown. The release database stays as built.
[[fault]]
name = "line_spare_kept"
patch = "tests/faults/line_spare_kept.patch"
needs = ["build/final/kolda_ipr.v", "build/synth/kolda_ipr.v"]
command = "make -o build/final/kolda_ipr.odb reset_x"
says = "RESET X MONITOR FAIL"

# The final netlist with the D pins of weighted_corner_q[0] to [5] on nets that nothing drives: the
# gate-level reset bench then meets unknown CfL samples.
[[fault]]
name = "cfl_corner_undriven"
build = "python3 tests/gates/undrive_pins.py --netlist build/final/kolda_ipr.v --instances 'u_cfl\\.u_capture\\.weighted_corner_q\\[[0-5]\\].*' --pin D"
needs = ["build/final/kolda_ipr.v", "build/synth/kolda_ipr.v"]
command = "make -o build/final/kolda_ipr.odb -o build/synth/kolda_ipr.v reset_x"
says = "reset x FAIL"

[[mode]]
name = "func"
sdc = ["constraints/kolda_ipr_func.sdc"]
vars = { PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/kolda_ipr_shift.sdc"]
vars = { PERIOD_PS = "952" }

# scan capture, stuck-at and at-speed launch off capture, with scan_en timed
[[mode]]
name = "capture"
sdc = ["constraints/kolda_ipr_capture.sdc"]
vars = { PERIOD_PS = "952" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# reserved bits of the descriptor word, which the specification's descriptor port ignores
[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]"]
reason = "bits 2:0 of a block descriptor and 23:0 of a configuration packet are reserved and ignored (specification, Descriptor port)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# port budgets that the specification sets where the limits leave them open
# core clock in scan capture: launch and capture pulses at the functional period
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# scan enable in capture: the top's two periods of the protocol's three
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 1.904]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "ext_*"
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "edge_*"
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# functional ports keep their functional budgets in scan shift and capture
[[timing.port]]
name = "desc_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.619]
output_ns = [0.0, 0.619]

[[timing.port]]
name = "recon_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# Power of the sustained workload, fed at points spread evenly along the block's M9 supply pins, at
# most 21.6 um apart (eight a pin, 19.3 um apart). flow/supply_sources.py prints them from the final DEF.
[power]
workload = "test=workload"
sources.VDD = [["M9", 10.360, 11.805], ["M9", 10.360, 31.112], ["M9", 10.360, 50.419], ["M9", 10.360, 69.726], ["M9", 10.360, 89.034], ["M9", 10.360, 108.341], ["M9", 10.360, 127.648], ["M9", 10.360, 146.955], ["M9", 31.960, 11.805], ["M9", 31.960, 31.112], ["M9", 31.960, 50.419], ["M9", 31.960, 69.726], ["M9", 31.960, 89.034], ["M9", 31.960, 108.341], ["M9", 31.960, 127.648], ["M9", 31.960, 146.955], ["M9", 53.560, 11.805], ["M9", 53.560, 31.112], ["M9", 53.560, 50.419], ["M9", 53.560, 69.726], ["M9", 53.560, 89.034], ["M9", 53.560, 108.341], ["M9", 53.560, 127.648], ["M9", 53.560, 146.955], ["M9", 75.160, 11.805], ["M9", 75.160, 31.112], ["M9", 75.160, 50.419], ["M9", 75.160, 69.726], ["M9", 75.160, 89.034], ["M9", 75.160, 108.341], ["M9", 75.160, 127.648], ["M9", 75.160, 146.955], ["M9", 96.760, 11.805], ["M9", 96.760, 31.112], ["M9", 96.760, 50.419], ["M9", 96.760, 69.726], ["M9", 96.760, 89.034], ["M9", 96.760, 108.341], ["M9", 96.760, 127.648], ["M9", 96.760, 146.955], ["M9", 118.360, 11.805], ["M9", 118.360, 31.112], ["M9", 118.360, 50.419], ["M9", 118.360, 69.726], ["M9", 118.360, 89.034], ["M9", 118.360, 108.341], ["M9", 118.360, 127.648], ["M9", 118.360, 146.955], ["M9", 139.960, 11.805], ["M9", 139.960, 31.112], ["M9", 139.960, 50.419], ["M9", 139.960, 69.726], ["M9", 139.960, 89.034], ["M9", 139.960, 108.341], ["M9", 139.960, 127.648], ["M9", 139.960, 146.955], ["M9", 161.560, 11.805], ["M9", 161.560, 31.112], ["M9", 161.560, 50.419], ["M9", 161.560, 69.726], ["M9", 161.560, 89.034], ["M9", 161.560, 108.341], ["M9", 161.560, 127.648], ["M9", 161.560, 146.955], ["M9", 183.160, 11.805], ["M9", 183.160, 31.112], ["M9", 183.160, 50.419], ["M9", 183.160, 69.726], ["M9", 183.160, 89.034], ["M9", 183.160, 108.341], ["M9", 183.160, 127.648], ["M9", 183.160, 146.955], ["M9", 204.760, 11.805], ["M9", 204.760, 31.112], ["M9", 204.760, 50.419], ["M9", 204.760, 69.726], ["M9", 204.760, 89.034], ["M9", 204.760, 108.341], ["M9", 204.760, 127.648], ["M9", 204.760, 146.955], ["M9", 226.360, 11.805], ["M9", 226.360, 31.112], ["M9", 226.360, 50.419], ["M9", 226.360, 69.726], ["M9", 226.360, 89.034], ["M9", 226.360, 108.341], ["M9", 226.360, 127.648], ["M9", 226.360, 146.955]]
sources.VSS = [["M9", 7.160, 11.805], ["M9", 7.160, 31.112], ["M9", 7.160, 50.419], ["M9", 7.160, 69.726], ["M9", 7.160, 89.034], ["M9", 7.160, 108.341], ["M9", 7.160, 127.648], ["M9", 7.160, 146.955], ["M9", 28.760, 11.805], ["M9", 28.760, 31.112], ["M9", 28.760, 50.419], ["M9", 28.760, 69.726], ["M9", 28.760, 89.034], ["M9", 28.760, 108.341], ["M9", 28.760, 127.648], ["M9", 28.760, 146.955], ["M9", 50.360, 11.805], ["M9", 50.360, 31.112], ["M9", 50.360, 50.419], ["M9", 50.360, 69.726], ["M9", 50.360, 89.034], ["M9", 50.360, 108.341], ["M9", 50.360, 127.648], ["M9", 50.360, 146.955], ["M9", 71.960, 11.805], ["M9", 71.960, 31.112], ["M9", 71.960, 50.419], ["M9", 71.960, 69.726], ["M9", 71.960, 89.034], ["M9", 71.960, 108.341], ["M9", 71.960, 127.648], ["M9", 71.960, 146.955], ["M9", 93.560, 11.805], ["M9", 93.560, 31.112], ["M9", 93.560, 50.419], ["M9", 93.560, 69.726], ["M9", 93.560, 89.034], ["M9", 93.560, 108.341], ["M9", 93.560, 127.648], ["M9", 93.560, 146.955], ["M9", 115.160, 11.805], ["M9", 115.160, 31.112], ["M9", 115.160, 50.419], ["M9", 115.160, 69.726], ["M9", 115.160, 89.034], ["M9", 115.160, 108.341], ["M9", 115.160, 127.648], ["M9", 115.160, 146.955], ["M9", 136.760, 11.805], ["M9", 136.760, 31.112], ["M9", 136.760, 50.419], ["M9", 136.760, 69.726], ["M9", 136.760, 89.034], ["M9", 136.760, 108.341], ["M9", 136.760, 127.648], ["M9", 136.760, 146.955], ["M9", 158.360, 11.805], ["M9", 158.360, 31.112], ["M9", 158.360, 50.419], ["M9", 158.360, 69.726], ["M9", 158.360, 89.034], ["M9", 158.360, 108.341], ["M9", 158.360, 127.648], ["M9", 158.360, 146.955], ["M9", 179.960, 11.805], ["M9", 179.960, 31.112], ["M9", 179.960, 50.419], ["M9", 179.960, 69.726], ["M9", 179.960, 89.034], ["M9", 179.960, 108.341], ["M9", 179.960, 127.648], ["M9", 179.960, 146.955], ["M9", 201.560, 11.805], ["M9", 201.560, 31.112], ["M9", 201.560, 50.419], ["M9", 201.560, 69.726], ["M9", 201.560, 89.034], ["M9", 201.560, 108.341], ["M9", 201.560, 127.648], ["M9", 201.560, 146.955], ["M9", 223.160, 11.805], ["M9", 223.160, 31.112], ["M9", 223.160, 50.419], ["M9", 223.160, 69.726], ["M9", 223.160, 89.034], ["M9", 223.160, 108.341], ["M9", 223.160, 127.648], ["M9", 223.160, 146.955]]
