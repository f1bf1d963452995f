include = ["signoff/lapidary_fxap.limits.toml", "signoff/block.toml"]

# Layout folder; -D layout=... judges a layout built in another folder
[vars]
layout = "build/flow"

# Layout of the final stage
[files]
synth = "$layout/synth/lapidary_fxap.v"
def = "$layout/final/lapidary_fxap.def"
gds = "$layout/final/lapidary_fxap.gds"
