include = "signoff/kolda_ipr.toml"

# Trial of the metal-only ECO stage (make metal_eco) on the spare cells of the final layout, judged
# with -D stage=metal_eco. The trial patch is not released.
[frozen]
start = "$build/final/kolda_ipr.def"
keep = ["base_layers", "pins", "outline"]
# the supply straps on M8 and M9, which the change must not reach
layers = ["M8", "V8", "M9"]
reason = "a metal-only change: the patch reconnects spare cells that the final layout already holds and routes on M1 to M7, so every cell, fill included, keeps its master, place and orientation, and the pins, outline and supply straps stay"

# Targets of the trial: no cell added, removed, resized or moved. The patch touches 18 to 20 nets:
# 5 new ones, the 4 enables that the slot clock gates leave, which now feed the new gates, 5 nets
# that gain a load and the tie nets of the spares that it takes. The router may also move a few
# neighbours.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
