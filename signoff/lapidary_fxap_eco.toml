include = ["signoff/lapidary_fxap.limits.toml", "signoff/block.toml"]

# Layout folder; -D layout=... judges a layout built in another folder
[vars]
layout = "build/flow"

# Layout of the tie-cell ECO on the final stage's database
[files]
synth = "$layout/synth/lapidary_fxap.v"
def = "$layout/tie_eco/lapidary_fxap.def"
gds = "$layout/tie_eco/lapidary_fxap.gds"

[frozen]
start = "$layout/final/lapidary_fxap.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the ECO only gives each constant output its own tie cell in free filler space beside its pin and routes the changed nets again, so ports, logic, placement, clock tree, pins and the TopMetal1 grid stay as released"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
