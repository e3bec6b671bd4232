views-load-2: views from sign-off's extraction, built twice and loaded
=======================================================================

The views were rebuilt after the extraction moved to OpenROAD (run
hold-gap-1), from the layout that the flow then made (``build/exp``, sources
of the commit that brought that change). What ran, four threads a session:

* ``make finish BUILD=build/exp`` (the whole flow, eight threads), then
  ``make views BUILD=build/exp`` and, on a copy of its ``final.odb``,
  ``final.def`` and ``final.gds`` in ``build/views2``,
  ``make views BUILD=build/views2 -o build/views2/final.gds``.
* ``make views-load BUILD=build/exp``.

Two builds
----------

Both builds gave byte-equal LEF, Liberty at SS, TT and FF, both stand-alone
SDCs, black box, pin order, arrival tables, netlist, GDS and SPEF. The SPEF
equals the one that the sign-off command extracts on the same layout in every
line but ``*DATE``, which ``scripts/extract.tcl`` leaves empty (shown on the
layout of 7ee19c1 in hold-gap-1). The LEF, black box and pin order equal those
of release 1.0; the Liberty views, both SDCs and the arrival tables do not,
since the clock arrivals and the hold buffers moved with the extraction.

Load test
---------

All 983 signal pins lay on the edge, layer and position of the pin order at
each corner, and the test top linted clean with the black box. Worst slack
of each interface, in ps, in the block's own session (routed database and
SPEF, constraints without drivers) and through the model:

=========  ======  ============  ============  ============  ============
Interface  Corner  Setup block   Setup model   Hold block    Hold model
=========  ======  ============  ============  ============  ============
host_in    SS      294.9         294.9         59.2          59.2
host_out   SS      195.3         192.5         109.4         101.0
die_in     SS      511.6         511.6         53.8          53.7
die_out    SS      552.7         561.0         92.6          97.2
axi_in     SS      162.3         162.3         58.6          58.6
axi_out    SS      171.8         174.1         136.5         131.1
host_in    TT      388.3         388.4         32.1          32.2
host_out   TT      325.9         322.0         69.7          63.1
die_in     TT      634.7         634.6         33.6          33.6
die_out    TT      660.7         666.1         55.2          57.3
axi_in     TT      310.3         310.2         30.3          30.4
axi_out    TT      313.6         314.0         89.9          85.8
host_in    FF      436.9         436.9         15.4          15.4
host_out   FF      399.6         395.4         46.0          40.2
die_in     FF      698.8         698.8         21.2          21.2
die_out    FF      721.6         725.5         31.5          33.1
axi_in     FF      387.4         387.4         13.2          13.2
axi_out    FF      394.5         394.0         63.3          59.8
=========  ======  ============  ============  ============  ============

Every interface meets its budget through the model, and all 72 items of
``make views-load`` pass. Inputs agree within 0.1 ps. Outputs read from 8.4 ps
less to 8.3 ps more slack through the model, since its clock-to-output arcs and
clock tree paths carry no derate (as in views-load-1). With the constraints'
5% cell derates put on the model, outputs read 11.7 to 37.2 ps less slack than
the block's own and never more. Clock tree latencies through the model equal
the block's without derates within 0.1 ps at every clock and corner; clk_core
and clk_ctl together span 54.9 ps at SS, 43.8 at TT and 41.8 at FF from the
earliest early to the latest late sink (limit 60 ps).
