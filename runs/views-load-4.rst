views-load-4: release 1.3's views loaded in a test die
======================================================

The views of release 1.3 were built from the spare build (``make
spares-views``, release 1.2's rules on ``build/spares``) and loaded as the
chip will (``make views-load BUILD=build/spares``), four threads a session,
on a working build of fa6503d.

Against release 1.2's committed views (``make spares-views-same``), the
func and shift SDC, the black box, the pin order and the shift arrival table
are byte-equal. The LEF holds release 1.2's lines in another order: the
read-back database lists the supply pins first. The Liberty views and the
func arrival table moved: ``scripts/lib_compare.py``, which looks each table
of release 1.2's view up in release 1.3's at release 1.2's index points,
gives at most +2.9 ps on a setup constraint (s_axi_awaddr[9] against clk_ctl
at SS), +1.9 ps on a clock-to-output arc (htx_data[34] at SS) and +0.05 fF
on a pin capacitance (s_axi_wdata[7]); at TT and FF the moves are smaller.
These pins' paths run through nets that the router moved to reach the
spares' pins (record spares-1). In the func arrival table one figure moved,
clk_core's TT mean, by 0.1 ps.

All 983 signal pins lay on the edge, layer and position of the pin order at
each corner, the test top linted clean with the black box, and all 72 items
passed. Worst slack of each interface, in ps, in the block's own session and
through the model:

=========  ======  ============  ============  ============  ============
Interface  Corner  Setup block   Setup model   Hold block    Hold model
=========  ======  ============  ============  ============  ============
host_in    SS      294.8         294.8         59.3          59.2
host_out   SS      195.3         192.4         109.4         101.0
die_in     SS      511.6         511.6         53.7          53.7
die_out    SS      552.7         561.0         92.7          97.2
axi_in     SS      161.2         161.3         58.4          58.4
axi_out    SS      166.7         173.2         135.6         130.2
host_in    TT      388.3         388.3         32.2          32.2
host_out   TT      325.8         321.9         69.7          63.1
die_in     TT      634.7         634.6         33.6          33.6
die_out    TT      660.7         666.1         55.3          57.3
axi_in     TT      309.8         309.7         30.1          30.2
axi_out    TT      309.8         313.3         89.5          85.4
host_in    FF      436.8         436.9         15.5          15.4
host_out   FF      399.6         395.4         46.0          40.2
die_in     FF      698.8         698.8         21.2          21.2
die_out    FF      721.6         725.5         31.5          33.1
axi_in     FF      386.9         386.9         13.1          13.1
axi_out    FF      391.6         393.5         62.9          59.4
=========  ======  ============  ============  ============  ============

Against release 1.2 (views-load-3) every figure is within 0.4 ps: axi_out
loses 0.4 ps of setup at SS in the block and through the model, axi_in
0.1 ps, and die_out's hold at SS gains 0.1 ps. The worst arcs of each
interface are not the ones that moved most. clk_core and clk_ctl together
span 54.9 ps at SS, 43.8 at TT and 41.8 at FF through the model (limit
60 ps; release 1.2: 55.0, 43.8 and 41.8).

The views were built once. That two builds of release 1.3 are equal rests on
the clean-checkout run, whose rebuilt check holds the committed views to a
fresh build.
