Mistigris-NBR integration notes, 1.6 GHz grade
==============================================

The 1.6 GHz grade (release 2.1) is handed over as the same hard block,
``nbr``, as the 1.4 GHz grade, with the same outline (559.818 x 143.370 um),
pins, pin order, LEF abstract and black box. The chip places either grade in
the same slot. The function is release 1.5's (Mistigris-NBR ECO 3), and the
link-lost register of LINK_STATUS is scanned. What differs is the clocking,
the timing views, the reset windows and the scan chains' contents. What
these notes do not cover is as in the Mistigris-NBR integration notes.

The figures are from the grade's layout of the clean-checkout sign-off run
signoff-g16-3 and its own checks (own-checks-g16-2), and from the views of
the same build (views-load-g16-2).

Clocks
------

==========  =========  =================================================================
Clock       Frequency  Source and relation
==========  =========  =================================================================
clk_core    1.6 GHz    bridge PLL
clk_ctl     800 MHz    clk_core divided by two outside the block, rising edges aligned
clk_hrx     1.0 GHz    PCS recovered clock, asynchronous to all others
clk_htx     1.0 GHz    PCS transmit clock, asynchronous to all others
clk_nand    600 MHz    flash PHY PLL, one clock for all eight ports, asynchronous
==========  =========  =================================================================

Insertion delay from each clock pin to the latest of its sinks, SRAM clock
pins included, with extracted wires and without derates:

==========  ========  ========  ========
Clock       SS (ps)   TT (ps)   FF (ps)
==========  ========  ========  ========
clk_core    351.1     277.5     242.8
clk_ctl     338.9     259.9     218.1
clk_hrx     352.4     271.8     228.2
clk_htx     356.8     278.3     235.9
clk_nand    344.2     271.9     235.7
==========  ========  ========  ========

The skew within each tree is at most 38.5 ps at SS (clk_core), as is the
skew across clk_core and clk_ctl together (limit 60 ps), and each SRAM is
clocked at most 18.8 ps ahead of the registers that drive it (limit 20 ps).

clk_core and clk_ctl
~~~~~~~~~~~~~~~~~~~~

The grade keeps the 1.4 GHz grade's window for clk_ctl against clk_core at the
pins, so a chip built for the 1.4 GHz grade needs no change here:

* clk_ctl may arrive up to 40 ps after clk_core.
* clk_ctl may arrive up to 9 ps before clk_core.

The grade was closed against that window. Its worst slacks between the two
clocks, with the sign-off constraints and extracted wires, are:

=====================  ===========  ==========  ===========  ===========
Paths                  Check        Corner      Slack        Needed
=====================  ===========  ==========  ===========  ===========
clk_ctl to clk_core    setup        SS          124.8 ps     40 ps
clk_core to clk_ctl    hold         FF          49.5 ps      40 ps
clk_ctl to clk_core    hold         FF          17.2 ps      9 ps
clk_core to clk_ctl    setup        SS          99.4 ps      9 ps
=====================  ===========  ==========  ===========  ===========

The project's clock-pair check holds every corner to the window.

Interface timing
----------------

The port budgets are the 1.4 GHz grade's (host link 400 ps, die ports
750 ps, AXI4-Lite 785 ps, in and out), now inside a 1,250 ps clk_ctl period
for the AXI4-Lite slave. The link reset pins' windows against clk_ctl come
from the grade's own reset tree and differ from the 1.4 GHz grade's by up
to 180 ps (rst_nand_n). Mistigris-NBR 1.6 GHz grade (Link reset windows) states
them, and a chip that times a counter read across a link reset must use
those. The counter read table in clk_ctl edges (interface, Registers, Global
registers) is unchanged, because the synchronizer depths set it.

Scan
----

There are 16 chains of 1,910 or 1,911 scan flops, 30,567 in all, one more
than the 1.4 GHz grade's because the link-lost register (``u_regs.link_lost``) is
an ordinary scanned flop in the grade. It lies in chain 0, the clk_ctl
chain. The chains run through the domains in the same order as release
1.4's, with a lockup latch (DLLx1) at each of the five changes of domain, in
chains 0, 2, 3, 4 and 11. No chain ends on a synchronizer's first stage. A
shift simulation through every chain passes and follows the link-lost flop
along its chain. The flops in each chain are placed anew, so the chip's test
patterns must be generated for the grade.

Power
-----

The supplies, straps and pins are the 1.4 GHz grade's. At the workload of
the testbench, at TT, the grade draws 222.0 mW (the 1.4 GHz grade: 209.9 mW),
of which the sign-off's power check puts 179.3 mW in the SRAMs (the 1.4 GHz
grade: 169.6 mW), and 2.97 mW is leakage. The static IR drop is at most 1.13% of the
supply (7.9 mV) on the worst rail, fed over the block's M7 supply pins, with
a limit of 3%. The SRAM figures rest on their typical-only view, so the power
and drop are estimates.

Hand-off views
--------------

The grade's views are in ``views/nbr_1g6``, written by ``make
g16-views-copy`` from the sign-off build: the LEF abstract, Liberty at SS, TT
and FF (each written in a session of its own), the SDC of both modes, the
black box, the pin order and the arrival tables. The LEF, black box and pin
order are the same as the 1.4 GHz grade's, byte for byte. The GDS, netlist
and SPEF are build outputs of ``make g16-views``. The load test (``make
g16-views-load``, run views-load-g16-2) places the block in a test die with
the abstract and each corner's model and passed all 72 items.

Clock arrivals at the port registers, from the functional arrival table:

==========  ========  ========  ========  ================
Clock       SS (ps)   TT (ps)   FF (ps)   Reference offset
==========  ========  ========  ========  ================
clk_core       328.0     258.4     222.3  no port budget
clk_ctl        332.1     254.4     212.1  0.5 ps
clk_hrx        343.6     265.5     222.8  0.1 ps
clk_htx        344.9     268.2     226.6  0.1 ps
clk_nand       329.0     259.0     221.7  0.1 ps
==========  ========  ========  ========  ================

Figures that the chip needs from the block:

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Block area (die)                            559.818 x 143.370 um
Clock insertion delay per clock pin         at most 356.8 ps at SS
Hold cells                                  3,909, 1.45% of cell area (limit 6%)
Power at the workload (TT)                  222.0 mW (estimate)
Static IR drop (limit 3% per rail)          1.13% (estimate)
Scan chains                                 16, of 1,910 or 1,911 flops, 5 lockup latches
==========================================  ==========================================

Release 2.1
-----------

Release 2.1 replaces release 2.0. It takes ECO 3's RTL change (Mistigris-NBR
ECO 3): only host flits received while the link is up set the bridge's view
of the host's ack and NAK, and the AXI4-Lite readies fall at the clk_ctl edge
at which the register logic enters reset, so every AXI4-Lite output changes
only on a rising clk_ctl edge. The integration notes of the 1.4 GHz grade
(Host ack after a link reset and the AXI readies) describe both for the chip.

The layout is new, so the chip reloads the Liberty views, both modes' SDC,
the arrival tables, the netlist, DEF, SPEF and GDS, takes the link reset
windows above, and generates its scan patterns again. The LEF, black box
and pin order are release 2.0's, byte for byte.
