# ECO 1 on release 1.1: the clk_ctl copies of the error counters are held at 0
# while the synchronized link reset is asserted (the ECO's plan).
include = ["signoff/nbr.limits.toml", "signoff/nbr.common.toml"]
name = "nbr-eco1"
design = "build/eco1/design.json"      # the patched sources, written by make

[files]
synth = "build/eco1/synth.v"           # the patched RTL, synthesized
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# RELEASE 1.1 HELD
[frozen]
start = "build/nbr/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on release 1.1's routed database: new cells take free sites and every other cell, pin and clock tree cell stays"

# PATCH BOUNDS
# 80 AND gates and at most 16 buffers, nothing removed, and the touched nets
# (80 old and 80 new D nets, the reset flop's QN net, the buffer nets) with
# room for 23 that the router opens beside them.
[[goal]]
figure = "cells_added"
max = 96

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/eco1/views/*.sdc"

[[rebuilt]]
committed = "views/eco1/*.rst"
built = "build/eco1/views/*.rst"

[[rebuilt]]
committed = "views/eco1/*.txt"
built = "build/eco1/views/*.txt"

[[rebuilt]]
committed = "views/eco1/nbr_black_box.v"
built = "build/eco1/views/nbr_black_box.v"
