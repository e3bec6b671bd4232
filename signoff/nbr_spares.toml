# Release 1.3: spare cells on release 1.2's routed layout, for later
# metal-only changes. No RTL, constraint or function changes.
include = ["signoff/nbr.limits.toml", "signoff/nbr.common.toml"]
name = "nbr-spares"
design = "build/eco1/design.json"      # release 1.2's sources: the RTL with ECO 1's patch

[files]
synth = "build/eco1/synth.v"           # release 1.2's netlist; the spares drive nothing
def = "build/spares/final.def"
gds = "build/spares/final.gds"

# RELEASE 1.2 HELD
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spares and their tie nets are added to release 1.2's routed layout in free sites; every other cell, connection, clock tree cell and pin stays, and the spares drive nothing; fill under the spares is replaced"

# PLANNED BOUNDS
# 99 clusters of 20 cells and 9 reset flops. Nets: the 198 tie nets, and the
# signal nets that the router moves to reach the spares' pins (244 in the
# trial run, clock nets held), with room for 58 more.
[[goal]]
figure = "cells_added"
min = 1989
max = 1989

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# PLAN TABLES
[[rebuilt]]
committed = "spares/ties.txt"
built = "build/spares/ties.txt"

[[rebuilt]]
committed = "spares/clusters.txt"
built = "build/spares/clusters.txt"

# HAND-OFF VIEWS
# Release 1.3's own: the LEF (release 1.2's pins and shapes, the supply pins
# listed first), the Liberty views and the func arrival table, which moved
# with the wires that the router opened beside the clock and port paths.
[[rebuilt]]
committed = "views/spares/*.lef"
built = "build/spares/views/*.lef"

[[rebuilt]]
committed = "views/spares/*.lib"
built = "build/spares/views/*.lib"

[[rebuilt]]
committed = "views/spares/arrivals_func.rst"
built = "build/spares/views/arrivals_func.rst"

[[rebuilt]]
committed = "views/spares/spare_cells.csv"
built = "build/spares/views/spare_cells.csv"

# Release 1.2's, unchanged.
[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/spares/views/*.sdc"

[[rebuilt]]
committed = "views/eco1/arrivals_shift.rst"
built = "build/spares/views/arrivals_shift.rst"

[[rebuilt]]
committed = "views/eco1/pin_order.rst"
built = "build/spares/views/pin_order.rst"

[[rebuilt]]
committed = "views/eco1/*.txt"
built = "build/spares/views/*.txt"

[[rebuilt]]
committed = "views/eco1/nbr_black_box.v"
built = "build/spares/views/nbr_black_box.v"
