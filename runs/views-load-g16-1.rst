views-load-g16-1: the 1.6 GHz grade's views loaded in a test die
================================================================

The grade's views were built from the grade's first layout (``make
g16-views-copy``, sources of f6cdacf, final DEF sha256 59ebef38...) and
loaded as the chip will (``make g16-views-load``), four threads a session.
The LEF, black box and pin order are byte for byte the same as release
1.1's (and so 1.2's to 1.4's for the black box and pin order). The Liberty
views, the SDC of both modes and the arrival tables are the grade's own.

All 983 signal pins lay on the edge, layer and position of the pin order at
each corner, the test top linted clean with the black box, and all 72 items
passed. Worst slack of each interface, in ps, in the block's own session and
through the model:

=========  ======  ============  ============  ============  ============
Interface  Corner  Setup block   Setup model   Hold block    Hold model
=========  ======  ============  ============  ============  ============
host_in    SS      272.0         272.1         67.3          67.3
host_out   SS      212.7         217.1         105.4         99.6
die_in     SS      539.4         539.4         40.5          40.5
die_out    SS      574.0         577.7         96.4          102.9
axi_in     SS      41.0          40.9          44.9          44.9
axi_out    SS      160.6         155.7         129.0         118.8
host_in    TT      375.5         375.5         40.2          40.2
host_out   TT      336.1         337.3         65.7          60.9
die_in     TT      648.6         648.7         26.1          26.1
die_out    TT      671.9         676.4         55.7          60.2
axi_in     TT      166.4         166.4         31.7          31.7
axi_out    TT      232.7         228.8         89.5          85.8
host_in    FF      428.5         428.5         23.4          23.4
host_out   FF      405.4         402.5         42.0          37.9
die_in     FF      709.1         709.1         17.4          17.5
die_out    FF      725.2         731.2         31.9          35.3
axi_in     FF      231.8         231.8         20.9          20.9
axi_out    FF      272.8         269.2         62.4          59.2
=========  ======  ============  ============  ============  ============

The AXI4-Lite inputs keep the least setup (41.0 ps at SS), as the
grade's budget of 427 ps inside the block leaves. The models carry no OCV
derate on clock-to-output, as in every release, so the output rows of the
derated comparison read up to 32 ps worse than the model, and the chip must
derate them or time the block flat.
