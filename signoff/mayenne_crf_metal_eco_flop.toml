include = "signoff/mayenne_crf_metal_eco.toml"

# A spare flop that the change clocks joins the tree as a new sink, which
# the clock tree's frozen item reports. The stage takes this file for a
# change file that connects a spare flop's clock pin.
[frozen]
except = ["spare_*"]
reason = "a spare flop that the change clocks is a new sink of the tree; spare cells are the only cells that a change may take into use"
