Mistigris-NBR 1.6 GHz grade
===========================

The 1.6 GHz grade is release 1.5's block closed with the bridge PLL at
1.6 GHz. The function is release 1.5's, with the three functional changes
(the counter copies held across a link reset, the sticky link-lost bit of
LINK_STATUS, and ECO 3's host ack taken only while the link is up and AXI4-Lite
readies on the synchronous reset). The outline (559.818 x 143.370 um), pins,
pin order, 22 SRAMs, power grid and routing layers are the 1.4 GHz grade's.
The layout is new, from the RTL, so every mask is new. In the grade the
link-lost register is an ordinary register, swapped for a scan flop and
stitched into a chain like every other. The grade is released as 2.1, and
the 1.4 GHz releases stay as they are.

Clocks
------

=========  =========  ======================  ========================
Clock      Period     Setup uncertainty       1.4 GHz grade
=========  =========  ======================  ========================
clk_core   625 ps     19 ps (3%, rounded up)  714 ps, 22 ps
clk_ctl    1,250 ps   38 ps                   1,428 ps, 43 ps
clk_hrx    1,000 ps   30 ps                   unchanged
clk_htx    1,000 ps   30 ps                   unchanged
clk_nand   1,666 ps   50 ps                   unchanged
test       10 ns      300 ps                  unchanged
=========  =========  ======================  ========================

clk_ctl is still clk_core divided by two outside the block, with rising
edges aligned at the pins. Hold uncertainty is 8 ps on every clock. Port
budgets, drivers, loads, derates, IR drop, the bench goals and the
specification's own limits (hold cells, SLVT share, insertion, skew, SRAM
advance) are the 1.4 GHz grade's.

The grade's constraints are ``constraints/nbr_1g6_func.sdc`` for sign-off and
``constraints/nbr_1g6_flow.sdc`` for the flow. The shift mode's constraints
are shared with the 1.4 GHz grade, since the test clock does not change.

Release 1.4 at the new clocks
-----------------------------

Before the first layout we timed release 1.4's routed layout with the
grade's sign-off constraints at SS, with the 5% derates and extracted wires
(run g16-plan-1). Each endpoint is counted once, in the class of its worst
path, except that the paths between clk_core and clk_ctl are read on their
own against the clock-pair window (below).

==================  ======  =========  =========  ===========================================================
Class               Bar     Endpoints  Worst      Worst path
==================  ======  =========  =========  ===========================================================
clk_core datapath   0       43         -35.6 ps   ``u_rx_buffer.in_use[1]`` to ``u_rx_buffer.below_limit[0]``
SRAM reads          0       0          met
SRAM writes         0       0          met
dispatch hops       0       1          -3.2 ps    ``u_dispatch.g_west[2].u_merge.owner_busy`` to a port's
                                                  readback clock gate enable
CRC                 0       0          met
ctl to core         40 ps   8          -27.9 ps   ``u_regs.limit[0][1]`` to ``u_rx_buffer.below_limit[0]``
core to ctl         9 ps    0          met
AXI4-Lite ports     0       31         -29.8 ps   ``s_axi_wvalid`` to ``u_regs.write_data[23]``
other ports         0       0          met
crossing bounds     0       0          met
==================  ======  =========  =========  ===========================================================

The 1.4 GHz layout misses by 36 ps inside clk_core and by 68 ps on the
clock-pair bar. The pair figure is release 1.4's own slack moved by the
period and the uncertainty, exactly. The clk_core figure is 9 ps worse than
the 27 ps that the period change predicts from the sign-off's +59.6 ps,
because the project's timer reads that path at +50.4 ps at 714 ps where the
sign-off reads its worst path at +59.6 ps. The difference is only on paths
within one clock, which suggests a different removal of common clock path
pessimism, and it is not traced. The causes and the planned fixes:

* clk_core datapath. 41 of the 43 endpoints are in the receive buffer's
  read side: the per-port credit comparison ``below_limit`` (7), the class
  heads ``head`` and ``head_class`` (26) and the read slot and class (8).
  Each compares a port's occupancy with its CREDIT_LIMIT or picks the next
  class in eight to nine levels of RVT logic, which the 1.4 GHz layout had
  no reason to speed up. The other two are port queue registers. The fix is
  the flow's own, synthesis and repair at 625 ps with LVT and SLVT cells
  allowed, within the SLVT limit. A registered compare would be the RTL
  change if the placed timing still showed the class failing.
* SRAM reads and writes. None fail. The read budget is 625 - 19 ps
  uncertainty - about 240 ps access (218 ps typical plus the 10% derate of
  a typical-only view) - about 15 ps setup, which leaves about 350 ps for
  the wire to the register next to the macro, with up to 20 ps more from
  the SRAM's clock advance.
* Dispatch hops. One clock gate enable misses by 3 ps, and the same
  repair covers it.
* CRC. Met, with the CRC's registered halves of release 1.0.
* ctl to core. The same ``below_limit`` comparison, with CREDIT_LIMIT
  read from ``u_regs`` in clk_ctl. The compare sits in the crossing itself
  (``u_regs.limit`` feeds ``in_use < limit`` with no clk_core register
  between), so these paths carry eight cells. A ctl-to-core path has one
  clk_core period, 625 - 19 - 40 = 566 ps with the window's late allowance.
  The flow's constraints carry the window as inter-clock uncertainty, so
  synthesis and every repair round close these paths against 59 ps of
  uncertainty in all rather than 19. The fix at the cause, a clk_core copy
  of each CREDIT_LIMIT beside the receive buffer, costs 64 flops and a
  core cycle on a limit change, and is held back unless the layout misses
  the bar.
* core to ctl. Met. These paths also have one clk_core period, and the
  window's 9 ps early allowance is carried the same way (47 ps).
* AXI4-Lite ports. The budget inside the block is 1,250 - 785 - 38 =
  427 ps each way, against 600 ps before. The worst path is
  ``s_axi_wvalid`` fanning out to the 32 write data enables through a
  buffer and inverter pair of 37 loads each, and two hold cells. Repair at the new budget rebuilds the fanout, and the hold
  cells were placed for the 1.4 GHz budget, so a new layout does not keep
  them.
* Crossing bounds. Met. The bounds follow the periods (next section).

At FF, the same layout reads 41.1 ps of core-to-ctl hold and 8.5 ps of
ctl-to-core hold. Hold does not depend on the period, so release 1.4 itself
allows only 8 ps early, not the 9 ps stated since release 1.1 (its
integration notes now say so). The flow's constraints carry both hold allowances (17 ps
and 48 ps of hold uncertainty between the pair).

Crossing bounds
---------------

The bound of each asynchronous pair is the lesser of the source period and
2 x T_read - 60 ps, as in the plan (Clocking, Crossings). Only the pairs
with clk_core or clk_ctl change:

==============  ===========  ===================  ========  ==============
From, to        T_source     2 x T_read - 60 ps   Bound     1.4 GHz grade
==============  ===========  ===================  ========  ==============
hrx to core     1,000 ps     1,190 ps             1,000 ps  1,000 ps
core to hrx     625 ps       1,940 ps             625 ps    714 ps
core to htx     625 ps       1,940 ps             625 ps    714 ps
core to nand    625 ps       3,272 ps             625 ps    714 ps
nand to core    1,666 ps     1,190 ps             1,190 ps  1,368 ps
htx to core     1,000 ps     1,190 ps             1,000 ps  1,000 ps
ctl to hrx      1,250 ps     1,940 ps             1,250 ps  1,428 ps
ctl to htx      1,250 ps     1,940 ps             1,250 ps  1,428 ps
==============  ===========  ===================  ========  ==============

The reset pins of clk_core and clk_ctl, and the scan ports in functional
mode, are bounded by one period of their clock (625 and 1,250 ps).

Clock pair window
-----------------

Release 1.4 lets the chip deliver clk_ctl up to 40 ps after and 9 ps before
clk_core at the pins (integration notes, clk_core and clk_ctl). The grade
keeps that window, so a chip built to it needs no change. At every corner:

=====================  ===========  ==========================================
Paths                  Check        Bar
=====================  ===========  ==========================================
clk_ctl to clk_core    setup        40 ps, clk_ctl launching 40 ps late
clk_core to clk_ctl    hold         40 ps, clk_ctl capturing 40 ps late
clk_ctl to clk_core    hold         9 ps, clk_ctl launching 9 ps early
clk_core to clk_ctl    setup        9 ps, clk_ctl capturing 9 ps early
=====================  ===========  ==========================================

The flow closes the four against these bars as uncertainty between the two
clocks: 59, 48, 17 and 47 ps in all, each the bar plus the capture clock's
own uncertainty (19 + 40, 8 + 40, 8 + 9 and 38 + 9). The sign-off constraints keep the specification's uncertainty, and the
project's clock-pair check holds the sign-off layout to the bars.

Link reset windows
------------------

The rule of the link reset pins against clk_ctl is the interface's
(Registers, Global registers): a pin edge before its window is taken by the
rising clk_ctl edge E, one after it by the edge after E, and one inside it by
either. The windows come from the layout's reset tree, so the grade states
its own. They are in ps from E at the pins, and hold at every corner while
the clocks run as the integration notes require.

==========  ==============  ==============
Pin         Fall window ps  Rise window ps
==========  ==============  ==============
rst_core_n  -250 to 80      40 to 220
rst_hrx_n   -90 to 150      110 to 350
rst_htx_n   -230 to 90      40 to 240
rst_nand_n  -470 to -20     -160 to 90
==========  ==============  ==============

These are the windows measured on the grade's routed layout of release 2.1
(the build of run signoff-g16-3), each widened to the next 10 ps. The
rst_nand_n windows lie up to 180 ps later than the 1.4 GHz grade's and the
others move by up to 90 ps, so a chip that times these pins must take the
grade's windows. They are measured again on every new layout: the project's
reset-window check fails when a measured window leaves the stated one, or
when a stated window is not narrower than the 1,250 ps clk_ctl period. On
that layout the counters' clear comes at least 1,649.6 ps after the last
clk_ctl sample that a read can return (limit 1,000 ps).

Area
----

The outline is the package's and stays. The 1.4 GHz grade started at 62%
utilization, which was a starting point and not a bound on the grade. The
grade meets the period by synthesis and repair at the new clocks (cell
choice and threshold swaps) and reports its utilization and where the area
went, in the figures below.

Layout
------

.. image:: layout_1g6.png
   :alt: Routed layout of the 1.6 GHz grade

The grade's layout is the 1.4 GHz grade's flow at the new clocks, with the
same floorplan, power grid, scan order, tree settings and ECO rounds (runs
g16-1 and signoff-g16-3). Synthesis and placement repair meet the period
with the RTL, so the grade needs no RTL change of its own. On release 2.1's
layout placed timing at SS with scan flops, clock gates, the derates and the
uncertainty ended at +27.5 ps after repair, and the routed layout at
+69.0 ps in the flow's own timer. The scan stitching looks through up to two
inverters or buffers for a synchronizer's first stage (``scan_sync_through``
in the grade's settings), since a chain of the first layout with ECO 3 ended
on one behind the inverter after a QN-only flop (run signoff-g16-2).

Figures
-------

Release 1.5 (run signoff-eco3-1 and its own checks, own-checks-eco3-1)
against the grade's release 2.1 (run signoff-g16-3 and its own checks,
own-checks-g16-2). Slack is the sign-off's, with 5% derates, uncertainty and
extracted wires.

==================================  =======================  =======================
Figure                              Release 1.5, 1.4 GHz     Release 2.1, 1.6 GHz
==================================  =======================  =======================
Setup, func, SS / TT / FF           +59.5 / +254.2 / +280.4  +69.7 / +193.9 / +235.8
Setup, shift, SS / TT / FF          +4,202.6 / +4,310.0 /    +4,300.1 / +4,386.5 /
                                    +4,370.9                 +4,433.5
Hold, func, SS / TT / FF            +13.7 / +13.3 / +8.1     +20.8 / +14.8 / +8.0
Hold, shift, SS / TT / FF           +13.7 / +13.3 / +8.0     +20.8 / +14.8 / +8.0
Worst setup path, clk_core (1)      +50.4, ``u_rx_buffer``   +69.0, port 1 readback
                                    credit compare           state to bank address
Worst setup path, clk_ctl (1)       +132.7, dispatch done    +78.7, ``s_axi_arvalid``
                                    to TIMING register       to ``read_word``
Worst setup path, clk_hrx (1)       +93.9, CRC state         +104.1, CRC state
Worst setup path, clk_htx (1)       +91.1, CRC state         +99.9, TX FIFO pointer
                                                             to ``held_count``
Worst setup path, clk_nand (1)      +392.8, PHY state        +369.9, PHY state
Clock pair, late / early allowed    41.1 / 8.5 ps            49.5 / 17.2 ps
(window stated)                     (40 / 8 ps)              (40 / 9 ps)
Synthesized cells                   86,494                   86,760
Placed cells                        103,850 (1,989 spares)   100,604
Standard-cell area                  18,281 um2               17,986 um2
Utilization                         64.06%                   63.67%
Hold cells, share of cell area      4,968, 1.86%             3,909, 1.45%
SLVT share of cells                 3.41%                    5.15%
Leakage (TT)                        2.937 mW                 2.968 mW
Power at the workload (TT)          209.9 mW                 222.0 mW
Static IR drop, worst rail          1.09%                    1.13%
Insertion, worst tree (SS)          348.6 ps (clk_htx)       356.8 ps (clk_htx)
Skew, worst tree (SS)               44.0 ps (clk_core)       38.5 ps (clk_core)
SRAM clock advance                  18.0 ps                  18.8 ps
Wire length                         1,004,072 um             1,000,607 um
DRC markers outside stock rules     0                        0
ACK turnaround                      8.86 ns                  8.93 ns
Whole sign-off run                  3,045 s                  2,677 s
==================================  =======================  =======================

(1) The project's timer session at SS (scripts/worst_by_clock.tcl), which
reads clk_core paths differently from the sign-off (review row GR4).

Where the area went, stage by stage, for the 1.4 GHz grade's flow on
release 1.1's RTL (``build/nbr``) and for the grade's layout of release 2.1:

============================  ==============  ==============
Stage (cell area, um2)        1.4 GHz flow    Grade
============================  ==============  ==============
Synthesis                     14,463          14,499
Scan flops swapped            16,691          16,727
Placement, taps and repair    17,703          17,727
Clock trees                   18,117          18,077
Routing repair                18,156          18,136
ECO rounds (hold)             18,345          18,285
============================  ==============  ==============

The grade's logic is 36 um2 larger after synthesis, the three functional
changes and the scanned link-lost flop. It ends 60 um2 (0.3%) below the
1.4 GHz flow's, because its ECO rounds put in fewer hold cells (3,909
against 4,968). The period was met by threshold choice, not by size: in
the final layout the SLVT share is 5.2% of cells against release 1.5's
3.4%. The 5.8% more power at the workload is the faster clock, mostly in
the SRAMs' and registers' internal power. Utilization is 63.67% against
release 1.5's 64.06%, which includes 227 um2 of spare cells.

Sign-off and release
--------------------

``make signoff`` on a working build of the sources of a32c0b8 gave SIGNOFF
PASS with 29 checks (run signoff-g16-3), and every own check passed on the
same build once the grade's reset windows were stated for the new layout
(own-checks-g16-2). The release bars then passed on the same build with the
run's records committed (run release-7: SIGNOFF PASS, 30 checks, record
21 of 21), so b316e78 is release 2.1. CI runs the grade's function checks, bench
faults, ECO 3's cases at the grade's clocks, flow through detailed routing,
equivalence, floorplan rules and early sign-off.
