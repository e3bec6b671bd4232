# Release 1.5: ECO 3 on release 1.4's routed layout. The host's ack and NAK
# are taken only while the link is up, and the AXI4-Lite readies close on the
# synchronous clk_ctl reset. Made from one spare cell and pin moves in metal
# and vias alone.
include = ["signoff/nbr.limits.toml", "signoff/nbr.common.toml"]
name = "nbr-eco3"
design = "build/eco3/design.json"      # release 1.4's sources with ECO 3's patches

[files]
synth = "build/eco3/synth.v"           # the patched RTL, synthesized
def = "build/eco3/final.def"
gds = "build/eco3/final.gds"

# RELEASE 1.4 HELD
# The OR2 of cluster c43 is connected, and four input pins move to other
# nets; no cell is added, removed or moved. As for ECO 2, M1 is held by
# base_layers and by the mask list's XOR, because every V1 to a cell pin
# counts as a change on M1, and the layers named here are those above the
# router's: V7 to M9. V1 and M2 to M7 are the editable layers.
[frozen]
start = "build/eco2/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare_c43_or2_0 is connected and four pins of the ready gates move to the synchronous reset's nets in V1 and M2 to M7, and every cell, its place, the fill and the clock tree stay as in release 1.4"

# PLANNED BOUNDS
# The edit touches 8 nets: the new one, the spare's tie net, the two nets
# that feed the OR2 and the four that the moved pins leave or join. Every
# other net is held as special wiring while these are routed, so no margin
# is allowed.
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
max = 8

# HAND-OFF VIEWS
# Release 1.5's own: the Liberty views, the func arrival table and SDC, and
# the spare view without the spares that ECO 2 and ECO 3 used.
[[rebuilt]]
committed = "views/eco3/*.lib"
built = "build/eco3/views/*.lib"

[[rebuilt]]
committed = "views/eco3/arrivals_func.rst"
built = "build/eco3/views/arrivals_func.rst"

[[rebuilt]]
committed = "views/eco3/nbr_func.sdc"
built = "build/eco3/views/nbr_func.sdc"

[[rebuilt]]
committed = "views/eco3/spare_cells.csv"
built = "build/eco3/views/spare_cells.csv"

# Release 1.4's, unchanged.
[[rebuilt]]
committed = "views/spares/*.lef"
built = "build/eco3/views/*.lef"

[[rebuilt]]
committed = "views/eco1/nbr_shift.sdc"
built = "build/eco3/views/nbr_shift.sdc"

[[rebuilt]]
committed = "views/eco1/arrivals_shift.rst"
built = "build/eco3/views/arrivals_shift.rst"

[[rebuilt]]
committed = "views/eco1/pin_order.rst"
built = "build/eco3/views/pin_order.rst"

[[rebuilt]]
committed = "views/eco1/*.txt"
built = "build/eco3/views/*.txt"

[[rebuilt]]
committed = "views/eco1/nbr_black_box.v"
built = "build/eco3/views/nbr_black_box.v"

# RELEASE 1.3'S PLAN TABLES
[[rebuilt]]
committed = "spares/ties.txt"
built = "build/spares/ties.txt"

[[rebuilt]]
committed = "spares/clusters.txt"
built = "build/spares/clusters.txt"
