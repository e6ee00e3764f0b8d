include = "signoff/kolda_ipr.limits.toml"
# releases 1.3 and 1.4: the RTL with the patches of releases 1.2 and 1.3, as make rtl_1_3 writes it
design = "$build/rtl_1_3/design.json"

# build root of the layout, as the Makefile's BUILD (signoff run -D build=FOLDER)
[vars]
build = "build"

# The sign-off tools read the layout as DEF, since the router's database format is its own.
[files]
synth = "$build/synth_1_3/kolda_ipr.v"
def = "$build/functional_eco_1_4/kolda_ipr.def"
gds = "$build/gds/kolda_ipr.gds"

# The functional ECO of release 1.4 starts from the routed layout of release 1.3, which make rebuilds
# from the frozen RTL, release 1.1's layout and the ECOs of releases 1.2 and 1.3.
[frozen]
start = "$build/functional_eco_1_3/kolda_ipr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the patch and its repair route on M1 to M7, and the supply straps on M8 and M9 stay
layers = ["M8", "V8", "M9"]
# The list is the patch's plan, written by
#   grep '^  remove ' build/functional_eco_1_4/patch.rpt | awk '{print $2}'
except = [
    "_120283_", "_120282_", "rebuffer9040", "_113960_", "_113959_", "_113945_", "_131591_", "_114045_",
    "_131590_", "_131589_", "_114044_", "_114043_", "_114042_", "_114040_", "_114041_", "_114038_",
    "_120334_", "_120333_", "_120332_", "_114039_", "_114037_", "_114035_", "_114034_", "_114036_",
    "_114033_", "_120331_", "_120330_", "_120329_", "_120328_", "_120327_", "_120326_", "_120325_",
    "_120324_", "_120323_", "_114032_", "_114031_", "_114029_", "_114028_", "_120322_", "_120320_",
    "_120319_", "_120318_", "_120317_", "_114027_", "_114023_", "_114026_", "_114025_", "_114024_",
    "_120310_", "_120321_", "_120316_", "_120314_", "_120311_", "_120313_", "_120312_", "_120309_",
    "_114021_", "_114020_", "_114019_", "_114010_", "_114018_", "_114017_", "_114016_", "_114015_",
    "_120315_", "_120308_", "_120303_", "_120302_", "_120301_", "_120300_", "_120299_", "_114014_",
    "_114011_", "_114013_", "_114012_", "_114009_", "_114008_", "_114007_", "_120307_", "_120306_",
    "_120295_", "_120290_", "_120305_", "_120304_", "_120298_", "_120297_", "_120296_", "_120294_",
    "_114005_", "_113992_", "_114003_", "_114004_", "_114002_", "_114001_", "_114000_", "_113999_",
    "_113998_", "_113997_", "_113996_", "_120293_", "_120289_", "_120288_", "_113995_", "_113980_",
    "_113994_", "_113993_", "_113991_", "_113990_", "_113989_", "_113988_", "_113987_", "_113986_",
    "_113985_", "_120292_", "_120291_", "_120280_", "_120287_", "_120286_", "_120284_", "_113984_",
    "_113983_", "_113981_", "_113982_", "_113967_", "_113979_", "_113978_", "_113977_", "_113976_",
    "_113975_", "_113974_", "_120285_", "_120281_", "_120279_", "_113957_", "_113972_", "_113971_",
    "_113970_", "_113952_", "_113969_", "_113968_", "_113966_", "_113965_", "_113964_", "_113963_",
    "_113962_", "_113961_", "_113973_", "_113958_", "_113956_", "_113955_", "_113937_", "_113954_",
    "_113953_", "_113951_", "_113950_", "_113949_", "_113948_", "_113947_", "_113946_", "_113943_",
    "_113944_", "_113928_", "_113927_", "_113926_", "_113921_", "_113913_", "_113942_", "_113941_",
    "_113920_", "_113917_", "_113919_", "_113940_", "_113939_", "_113916_", "_091011_", "_113938_",
    "_113936_", "_113930_", "_113929_", "_113918_", "_113935_", "_113934_", "_113925_", "_113907_",
    "_113922_", "_113924_", "_113923_"]
reason = "the 187 gates of the old form of the CfL corner product that feed nothing once the patch gives its 20 registers the synthesized form; the cells that the patch, its buffers and its repair add are no change of the start"

# Targets of the ECO, from its plan before the run: the patch adds 237 gates and 15 buffers (the base
# nets that it reads with under 50 ps of setup slack) and removes 187 gates; the repair may add some
# cells on the patch's own paths. No base cell moves or changes size. The patch routes 397 nets anew
# and removes 225 with the gates that they joined, which sign-off also counts as rerouted, and the
# detailed router may change some neighbours to clear violations beside them. The first goal of 500
# left out the 225 removed nets; a partial sign-off run counted 627 against it.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 272

[[goal]]
figure = "cells_removed"
max = 187

[[goal]]
figure = "nets_rerouted"
max = 700

# Release 1.2's layout netlist in place of the release's, so that the gate-level reset bench meets the
# unknown line spare of release 1.2 again. The fault's copy holds no database, so make is told to
# leave the release stage and the synthesis, which the bench also runs, as they are.
[[fault]]
name = "line_spare_unknown"
build = "cp build/functional_eco/kolda_ipr.v build/functional_eco_1_4/kolda_ipr.v"
needs = ["build/functional_eco/kolda_ipr.v", "build/functional_eco_1_4/kolda_ipr.v", "build/synth_1_3/kolda_ipr.v"]
command = "make -o build/functional_eco_1_4/kolda_ipr.odb -o build/synth_1_3/kolda_ipr.v reset_x"
says = "RESET X MONITOR FAIL"

# The final netlist with the D pins of weighted_corner_q[0] to [5] on nets that nothing drives, as the
# patch script left them before its sweep kept the drivers of the nets that reconnected registers
# read: the gate-level reset bench then meets unknown CfL samples.
[[fault]]
name = "cfl_corner_undriven"
build = "python3 tests/gates/undrive_pins.py --netlist build/functional_eco_1_4/kolda_ipr.v --instances 'u_cfl\\.u_capture\\.weighted_corner_q\\[[0-5]\\].*' --pin D"
needs = ["build/functional_eco_1_4/kolda_ipr.v", "build/synth_1_3/kolda_ipr.v"]
command = "make -o build/functional_eco_1_4/kolda_ipr.odb -o build/synth_1_3/kolda_ipr.v reset_x"
says = "reset x FAIL"

[[mode]]
name = "func"
sdc = ["constraints/kolda_ipr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kolda_ipr_shift.sdc"]

# scan capture, stuck-at and at-speed launch off capture, with scan_en timed
[[mode]]
name = "capture"
sdc = ["constraints/kolda_ipr_capture.sdc"]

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
