include = ["signoff/lapidary_fxap.limits.toml", "signoff/block.toml"]

# Layout folder; -D layout=... judges a layout built in another folder
[vars]
layout = "build/flow"

# Layout of the final stage
[files]
synth = "$layout/synth/lapidary_fxap.v"
def = "$layout/final/lapidary_fxap.def"
gds = "$layout/final/lapidary_fxap.gds"

# Setup margin kept for later changes to the routed block: 2% of the clk period beyond the
# setup uncertainty, in every mode at the slow corner
[[goal]]
figure = "setup_slack_ns"
min = 0.155
