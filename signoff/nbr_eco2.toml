# Release 1.4: ECO 2 on release 1.3's routed layout, LINK_STATUS bit 1 (link
# lost) made from spare cells in metal and vias alone.
include = ["signoff/nbr.limits.toml", "signoff/nbr.common.toml"]
name = "nbr-eco2"
design = "build/eco2/design.json"      # release 1.2's sources with ECO 2's patches

[files]
synth = "build/eco2/synth.v"           # the patched RTL, synthesized
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# RELEASE 1.3 HELD
# Six spares of cluster c20 and one of c46 are reconnected; no cell is added,
# removed or moved. The check holds every layer that it names. It counts a
# V1 via as a change on M1 as well, because the via's lower enclosure is M1,
# and every spare pin is reached by a V1 whose enclosure lies on the cell's
# own M1 pin. So M1 is held by base_layers and by the mask list's XOR, which
# finds no M1 shape changed, and the layers named here are those above the
# router's: V7 to M9. V1 and M2 to M7 are the editable layers.
[frozen]
start = "build/spares/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_c20_dff_1"]
reason = "a metal-only change: spares of clusters c20 and c46 are reconnected in V1 and M2 to M7, and every cell, its place and the fill stay as in release 1.3; spare_c20_dff_1, the link-lost flop, is the one new sink of the clk_ctl leaf clknet_leaf_11_clk_ctl, where it rested on its cluster's low tie"

# PLANNED BOUNDS
# The walk touches 16 nets: the seven new ones, the tie nets of c20 and the
# tie net of c46 that the OR2 leaves, the five signal nets that gain or lose
# a pin and the clk_ctl leaf that gains the flop. Every other net is held as
# special wiring while these are routed, so no margin is allowed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# HAND-OFF VIEWS
# Release 1.4's own: the Liberty views, the func arrival table and the func
# SDC, whose clk_ctl reference register moved with the leaf that gained the
# flop, and the spare view without the spares that ECO 2 used.
[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/eco2/views/*.lib"

[[rebuilt]]
committed = "views/eco2/arrivals_func.rst"
built = "build/eco2/views/arrivals_func.rst"

[[rebuilt]]
committed = "views/eco2/nbr_func.sdc"
built = "build/eco2/views/nbr_func.sdc"

[[rebuilt]]
committed = "views/eco2/spare_cells.csv"
built = "build/eco2/views/spare_cells.csv"

# Release 1.3's, unchanged.
[[rebuilt]]
committed = "views/spares/*.lef"
built = "build/eco2/views/*.lef"

[[rebuilt]]
committed = "views/eco1/nbr_shift.sdc"
built = "build/eco2/views/nbr_shift.sdc"

[[rebuilt]]
committed = "views/eco1/arrivals_shift.rst"
built = "build/eco2/views/arrivals_shift.rst"

[[rebuilt]]
committed = "views/eco1/pin_order.rst"
built = "build/eco2/views/pin_order.rst"

[[rebuilt]]
committed = "views/eco1/*.txt"
built = "build/eco2/views/*.txt"

[[rebuilt]]
committed = "views/eco1/nbr_black_box.v"
built = "build/eco2/views/nbr_black_box.v"

# RELEASE 1.3'S PLAN TABLES
[[rebuilt]]
committed = "spares/ties.txt"
built = "build/spares/ties.txt"

[[rebuilt]]
committed = "spares/clusters.txt"
built = "build/spares/clusters.txt"
