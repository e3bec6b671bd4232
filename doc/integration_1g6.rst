Mistigris-NBR integration notes, 1.6 GHz grade
==============================================

The 1.6 GHz grade (release 2.0) is handed over as the same hard block,
``nbr``, as the 1.4 GHz grade, with the same outline (559.818 x 143.370 um),
pins, pin order, LEF abstract and black box. The chip places either grade in
the same slot. The function is release 1.4's (Mistigris-NBR ECO 2), and the
link-lost register of LINK_STATUS is scanned. What differs is the clocking,
the timing views, the reset windows and the scan chains' contents. What
these notes do not cover is as in the Mistigris-NBR integration notes.

The figures are from the grade's layout of the clean-checkout sign-off run
signoff-g16-1 and its own checks (own-checks-g16-1), and from the views of
the same build (views-load-g16-1).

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
clk_core    337.5     273.2     242.9
clk_ctl     322.0     247.3     206.5
clk_hrx     315.4     244.5     206.0
clk_htx     331.6     257.9     218.7
clk_nand    318.7     246.9     209.6
==========  ========  ========  ========

The skew within each tree is at most 42.2 ps at SS (clk_core) and 47.3 ps at
FF across clk_core and clk_ctl together (limit 60 ps), and each SRAM is
clocked at most 19.0 ps ahead of the registers that drive it (limit 20 ps).

clk_core and clk_ctl
~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.4's window for clk_ctl against clk_core at the
pins, so a chip built for the 1.4 GHz grade needs no change here:

* clk_ctl may arrive up to 40 ps after clk_core.
* clk_ctl may arrive up to 9 ps before clk_core.

The grade was closed against that window. Its worst slacks between the two
clocks, with the sign-off constraints and extracted wires, are:

=====================  ===========  ==========  ===========  ===========
Paths                  Check        Corner      Slack        Needed
=====================  ===========  ==========  ===========  ===========
clk_ctl to clk_core    setup        SS          88.6 ps      40 ps
clk_core to clk_ctl    hold         FF          49.4 ps      40 ps
clk_ctl to clk_core    hold         FF          17.8 ps      9 ps
clk_core to clk_ctl    setup        SS          170.9 ps     9 ps
=====================  ===========  ==========  ===========  ===========

The project's clock-pair check holds every corner to the window.

Interface timing
----------------

The port budgets are the 1.4 GHz grade's (host link 400 ps, die ports
750 ps, AXI4-Lite 785 ps, in and out), now inside a 1,250 ps clk_ctl period
for the AXI4-Lite slave. The link reset pins' windows against clk_ctl come
from the grade's own reset tree and differ from release 1.4's by up to
170 ps (rst_nand_n). Mistigris-NBR 1.6 GHz grade (Link reset windows) states
them, and a chip that times a counter read across a link reset must use
those. The counter read table in clk_ctl edges (interface, Registers, Global
registers) is unchanged, because the synchronizer depths set it.

Scan
----

There are 16 chains of 1,910 or 1,911 scan flops, 30,567 in all, one more
than release 1.4's because the link-lost register (``u_regs.link_lost``) is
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
the testbench, at TT, the grade draws 222.0 mW (release 1.4: 209.9 mW), of
which the sign-off's power check puts 179.3 mW in the SRAMs (release 1.4:
169.6 mW), and 2.97 mW is leakage. The static IR drop is at most 1.37% of the
supply (9.6 mV) on the worst rail, fed over the block's M7 supply pins, with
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
g16-views-load``, run views-load-g16-1) places the block in a test die with
the abstract and each corner's model and passed all 72 items.

Clock arrivals at the port registers, from the functional arrival table:

==========  ========  ========  ========  ================
Clock       SS (ps)   TT (ps)   FF (ps)   Reference offset
==========  ========  ========  ========  ================
clk_core       305.8     242.0     209.8  no port budget
clk_ctl        313.9     240.0     199.8  0.0 ps
clk_hrx        307.8     238.4     200.3  0.0 ps
clk_htx        320.6     248.7     209.9  0.1 ps
clk_nand       295.7     229.5     194.2  0.2 ps
==========  ========  ========  ========  ================

Figures that the chip needs from the block:

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Block area (die)                            559.818 x 143.370 um
Clock insertion delay per clock pin         at most 337.5 ps at SS
Hold cells                                  5,036, 1.98% of cell area (limit 6%)
Power at the workload (TT)                  222.0 mW (estimate)
Static IR drop (limit 3% per rail)          1.37% (estimate)
Scan chains                                 16, of 1,910 or 1,911 flops, 5 lockup latches
==========================================  ==========================================
