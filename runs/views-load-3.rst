views-load-3: ECO 1's views loaded in a test die
================================================

The views of ECO 1 were built from the ECO layout (``make eco1-views``, the
same rules as release 1.1's on ``build/eco1``) and loaded as the chip will
(``make views-load BUILD=build/eco1``), four threads a session.

Against release 1.1's committed views, the LEF, the pin order, the black box,
the shift-mode SDC and its arrival table are byte-equal. The Liberty views
move by at most 0.3 ps (clk_ctl's mean arrival, 331.8 to 332.1 ps at SS), and
the stand-alone func SDC names another clk_ctl reference register
(``u_regs.u_counter_sync.meta[13]``, within 0.1 ps of the clock's mean) with
the new arrivals.

All 983 signal pins lay on the edge, layer and position of the pin order at
each corner, the test top linted clean with the black box, and all 72 items
passed. Worst slack of each interface, in ps, in the block's own session and
through the model:

=========  ======  ============  ============  ============  ============
Interface  Corner  Setup block   Setup model   Hold block    Hold model
=========  ======  ============  ============  ============  ============
host_in    SS      294.8         294.8         59.3          59.2
host_out   SS      195.3         192.5         109.4         101.0
die_in     SS      511.6         511.6         53.8          53.7
die_out    SS      552.7         561.0         92.6          97.2
axi_in     SS      161.3         161.3         58.4          58.4
axi_out    SS      167.1         173.6         135.6         130.2
host_in    TT      388.3         388.3         32.2          32.2
host_out   TT      325.9         322.0         69.7          63.1
die_in     TT      634.7         634.6         33.6          33.6
die_out    TT      660.7         666.1         55.2          57.3
axi_in     TT      309.8         309.7         30.1          30.1
axi_out    TT      310.0         313.5         89.5          85.4
host_in    FF      436.9         436.9         15.5          15.4
host_out   FF      399.6         395.4         46.0          40.2
die_in     FF      698.8         698.8         21.2          21.2
die_out    FF      721.6         725.5         31.5          33.1
axi_in     FF      386.9         387.0         13.1          13.0
axi_out    FF      391.8         393.7         63.0          59.4
=========  ======  ============  ============  ============  ============

The host and die-port figures are release 1.1's within 0.1 ps. The AXI
interfaces, whose paths run through the register block beside the new cells,
lose up to 4.7 ps of setup slack in the block (axi_out at SS, now 167.1 ps)
and up to 0.9 ps of hold slack. As in views-load-2, outputs read up to 8.4 ps
less and 8.3 ps more slack through the model, whose clock-to-output arcs carry
no derate, and with the 5% cell derates put on the model they read 11.7 to
37.2 ps less than the block's own and never more. clk_core and clk_ctl
together span 55.0 ps at SS, 43.8 at TT and 41.8 at FF through the model
(limit 60 ps).

The views were built once. That two builds of the ECO are equal rests on the
clean-checkout run, whose rebuilt check holds the committed views to a fresh
build.
