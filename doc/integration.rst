Mistigris-NBR integration notes
===============================

The bridge core is handed over as one hard block, ``nbr``, that fills the
strip between the SerDes PHY on the south and the flash I/O strip on the
north. Its outline is 559.818 x 143.370 um (80,261 um2), with the core
2.16 um inside it on every side. The outline is frozen with the RTL, because
the die is sized to the package, and the flow sets it rather than deriving it.

What the block does at its pins is in the Mistigris-NBR interface. How it is
built, including the pins by edge and the port budgets, is in the
Mistigris-NBR plan. These notes describe release 1.5, which is release 1.4's
layout with ECO 3, the host's ack and NAK taken only while the link is up and
the AXI4-Lite readies on the synchronous clk_ctl reset, made from one spare
cell and four moved pins in metal and vias alone (Mistigris-NBR ECO 3).
Release 1.4 is release 1.3's layout with ECO 2, a link-lost bit in
LINK_STATUS made from spare cells in metal and vias alone (Mistigris-NBR
ECO 2). Release 1.3 is release 1.2's
layout with spare cells for later metal-only changes (Mistigris-NBR spare
cells), and release 1.2 is release 1.1's layout with ECO 1 (Mistigris-NBR
ECO 1). The figures below are from the clean-checkout sign-off runs
signoff-6 (release 1.1), signoff-eco1-1 (release 1.2), signoff-spares-1
(release 1.3), signoff-eco2-1 (release 1.4) and signoff-eco3-1 (release
1.5) and their own checks (records closure-2, eco1-1, spares-1, eco2-1 and
eco3-1), which agree but where a row names one of them.

Pins and sides
--------------

* South edge, western third: the host link, facing the PCS. The RX group
  (hrx_*, clk_hrx, rst_hrx_n) lies west of the TX group (htx_*, clk_htx,
  rst_htx_n).
* North edge: die ports 0 to 7 from west to east, each over its own slot and
  facing the flash PHY's port of the same number, with clk_nand and
  rst_nand_n between ports 3 and 4. Within a port the pins follow the order
  of the interface's die-port table (see PHY pin order below).
* West edge: clk_core, clk_ctl, rst_core_n, rst_ctl_n and the AXI4-Lite
  slave (s_axi_*), toward the die's register fabric.
* East edge: scan_en, scan_in[15:0] and scan_out[15:0].

Pins on the north and south edges are M5 shapes, those on the west and east
edges M4 shapes, each ending at the die edge. The LEF abstract of the hand-off
views gives every shape, and ``pin_order.txt`` among the views lists every
pin with its edge, layer and position. The block uses M1 to M7 and blocks
them over its whole outline, so the chip routes over it on M8 and above.

Clocks
------

==========  =========  =================================================================
Clock       Frequency  Source and relation
==========  =========  =================================================================
clk_core    1.4 GHz    bridge PLL
clk_ctl     700 MHz    clk_core divided by two outside the block, rising edges aligned
clk_hrx     1.0 GHz    PCS recovered clock, asynchronous to all others
clk_htx     1.0 GHz    PCS transmit clock, asynchronous to all others
clk_nand    600 MHz    flash PHY PLL, one clock for all eight ports, asynchronous
==========  =========  =================================================================

Insertion delay from each clock pin to the latest of its sinks, SRAM clock
pins included, with extracted wires and without derates:

==========  ========  ========  ========
Clock       SS (ps)   TT (ps)   FF (ps)
==========  ========  ========  ========
clk_core    345.7     274.6     238.4
clk_ctl     342.6     263.8     220.8
clk_hrx     332.6     256.7     215.5
clk_htx     348.6     271.9     230.4
clk_nand    341.1     270.7     234.6
==========  ========  ========  ========

The limit is 380 ps. Skew within a tree is at most 44.0 ps, and over
clk_core and clk_ctl together 44.0 ps (both at SS, limit 60 ps). Each SRAM is
clocked at most 18.0 ps ahead of the registers that drive it (limit 20 ps).

clk_core and clk_ctl
~~~~~~~~~~~~~~~~~~~~

The block times clk_core and clk_ctl as synchronous from their pins, with
rising edges aligned there, and pads clk_ctl inside to clk_core's insertion.
Any offset between the two pins adds to the paths between the domains. The
worst slack of those paths, both ways and at every corner, sets how far the
chip may let the edges drift apart at the pins:

* clk_ctl may arrive up to 40 ps after clk_core. The hold of paths from
  clk_core into clk_ctl at FF binds (40.7 ps of slack), ahead of the setup of
  paths from clk_ctl into clk_core at SS (58.9 ps).
* clk_ctl may arrive up to 9 ps before clk_core in releases 1.1 to 1.3,
  and up to 8 ps in release 1.4. The hold of paths from clk_ctl into
  clk_core at FF binds: 9.5 ps of slack in releases 1.1 to 1.3, and 8.5 ps
  in release 1.4 (own-checks-eco2-1), whose layout edit moved one clk_ctl
  leaf. The 1.0 ps drop is not traced to a path.

The slacks already count the 8 ps hold uncertainty and the 5% derates of the
constraints. They come from the project's clock-pair report, which reads the
same extracted wires as the sign-off command (run hold-gap-1). Release 1.0
allowed 37 and 15 ps here, from a report that read hold about 5 ps high; the
early limit is now the tighter one, so a chip built to release 1.0's figures
must be checked against these.

Every other pair of clocks is treated as asynchronous and needs no relation.

In scan shift, the chip muxes one 100 MHz test clock onto all five clock
pins, holds scan_en at 1 and keeps every reset pin inactive. The five trees
are built to one insertion target, and their sinks together spread over
about 74 ps at SS, which the shift mode's hold checks cover.

Resets
------

Every reset pin is active low and may be asserted at any time, for as little
as one cycle of its own clock. The block synchronizes the release itself.

* Link group: rst_core_n, rst_hrx_n, rst_htx_n and rst_nand_n. Any one of
  them resets the whole link and data path and re-initializes the link.
* Register group: rst_ctl_n alone, which resets the registers only. The
  session number is kept there, so a link that is down sends no INIT during
  a register reset (Mistigris-NBR interface, Link initialization).

A link reset acts in all four link domains, and each needs its own clock to
take and leave the reset. The chip must keep clk_core, clk_hrx, clk_htx and
clk_nand running while a link reset pin is asserted and for at least twelve
cycles of each after its release. A domain whose clock has stopped (for
example clk_hrx while the PCS has no lock) does not enter reset until its
clock runs again, so the chip must pulse that domain's reset pin once the
clock is back.

From release 1.2 (ECO 1) a counter read around a link reset returns the count
before the clear, 0, or the count since the clear, by the clk_ctl edge at
which its address is taken, and the interface (Registers, Global registers)
states each link pin's window against clk_ctl at every corner. The chip can
drop the software rule of release 1.1, whose counter reads in the ten clk_ctl
cycles after a link reset pin fell could return other values. The outcome
needs clk_hrx and clk_ctl running from the fall to the release, as above.

Scan
----

There are 16 chains of 1,910 or 1,911 scan flops, 30,566 in all, from
scan_in[N] to scan_out[N]. ASAP7's scan flop has only an inverted output, so
a chain of 1,911 flops (2, 5, 7, 10, 13 and 15) delivers its data inverted.
The chains run through the domains in the order clk_ctl, clk_core west,
clk_hrx, clk_htx, clk_core east, clk_nand, and a lockup latch (DLLx1) on the
launching clock stands at each of the five changes of domain, in chains 0, 2,
3, 4 and 11. No chain ends on a synchronizer's first stage. A shift
simulation through every chain passes.

Die-port read rate
------------------

A die port sustains one read request per clk_nand cycle only while the PHY
returns each word within six cycles of its request. With a longer return
latency L the rate falls to about 12 / (6 + L) words per cycle (interface,
Die ports). The port-word figure of 100% was measured with the bench's PHY
returning within that time.

What the chip must provide
--------------------------

* Supplies VDD and VSS on M8 straps that cross the block's M7 supply straps.
  The M8 pitch is not yet agreed. Until it is, the block's supply pins run
  along its M7 straps and its IR figure assumes a feed at every crossing,
  which makes it optimistic.
* An IR-drop share of its own. The block keeps its static drop within 3% of
  the supply from its M7 pins down, and the chip's drop down to those pins
  adds to it.
* M8 and above over the block for its own routing and straps.
* Drivers, loads and the external part of each port budget as the plan
  states them (Sizes and margins, Port budgets).
* clk_core and clk_ctl aligned as above.
* The test clock mux, scan_en and the 16 scan chains' inputs and outputs.

Figures that the chip needs from the block:

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Block area (die)                            559.818 x 143.370 um
Power at the workload (TT)                  209.9 mW (estimate)
Static IR drop (limit 3% per rail)          1.04% VDD, 1.09% VSS (estimate)
Clock insertion delay per clock pin         at most 348.6 ps at SS (see Clocks)
Hold cells                                  4,968, 1.86% of cell area with the spares, 1.89% without (limit 6%)
Scan chains                                 16, of 1,910 or 1,911 flops, 5 lockup latches
==========================================  ==========================================

Estimates
~~~~~~~~~

The SRAM macro has a typical view only. Its timing at SS and FF is the
typical view derated by 10% each way, and its power is the specification's
4 mW each. Every path into or out of an SRAM, the power figure and the IR
drop rest on that, so they are estimates.

PHY pin order
-------------

The die ports stand on the north edge in port order from west to east, with
clk_nand and rst_nand_n between ports 3 and 4. Every pin is an M5 shape of
0.024 x 0.084 um that ends at the die's north edge (y from 143.286 to
143.370 um). Within a port, neighbouring pins stand 0.672 or 0.720 um apart.
In the table, a bus written ``[0:31]`` runs from bit 0 in the
west to bit 31 in the east, and x is the centre of the first and the last pin.

The table is generated from the final DEF by ``scripts/pin_order.py`` in
``make views`` and copied here by ``make views-doc`` (run views-load-2). The
same script holds the LEF to the DEF. ``pin_order.txt`` among the views lists
every pin of the block with its edge, layer and position.

.. generated from views/eco1/pin_order.rst by make spares-views-doc

=====  ========================================================================================================  =====  ==============  ==================
Port   Pins, west to east                                                                                        Layer  Pitch (um)      x range (um)
=====  ========================================================================================================  =====  ==============  ==================
dp0    dp0_die, dp0_in_data[0:31], dp0_in_valid, dp0_out_data[0:31], dp0_out_type[0:1], dp0_rb_n[0:1], dp0_read  M5     0.672 to 0.720  161.292 to 210.156
dp1    dp1_die, dp1_in_data[0:31], dp1_in_valid, dp1_out_data[0:31], dp1_out_type[0:1], dp1_rb_n[0:1], dp1_read  M5     0.672 to 0.720  210.876 to 259.788
dp2    dp2_die, dp2_in_data[0:31], dp2_in_valid, dp2_out_data[0:31], dp2_out_type[0:1], dp2_rb_n[0:1], dp2_read  M5     0.672 to 0.720  260.460 to 309.372
dp3    dp3_die, dp3_in_data[0:31], dp3_in_valid, dp3_out_data[0:31], dp3_out_type[0:1], dp3_rb_n[0:1], dp3_read  M5     0.672 to 0.720  310.044 to 357.948
clock  clk_nand, rst_nand_n                                                                                      M5     0.960           358.812 to 359.772
dp4    dp4_die, dp4_in_data[0:31], dp4_in_valid, dp4_out_data[0:31], dp4_out_type[0:1], dp4_rb_n[0:1], dp4_read  M5     0.672 to 0.720  360.636 to 408.540
dp5    dp5_die, dp5_in_data[0:31], dp5_in_valid, dp5_out_data[0:31], dp5_out_type[0:1], dp5_rb_n[0:1], dp5_read  M5     0.672 to 0.720  409.212 to 458.124
dp6    dp6_die, dp6_in_data[0:31], dp6_in_valid, dp6_out_data[0:31], dp6_out_type[0:1], dp6_rb_n[0:1], dp6_read  M5     0.672 to 0.720  458.844 to 507.708
dp7    dp7_die, dp7_in_data[0:31], dp7_in_valid, dp7_out_data[0:31], dp7_out_type[0:1], dp7_rb_n[0:1], dp7_read  M5     0.672 to 0.720  508.428 to 557.292
=====  ========================================================================================================  =====  ==============  ==================

.. end of generated table

Hand-off views
--------------

``make views`` builds every view from the routed database (``final.odb``,
``final.def`` and ``final.gds`` of the build folder) into ``views/`` of the
build folder. The text views are also committed in ``views/``
(``make views-copy``), and the sign-off's rebuilt check fails whenever they
differ from a fresh build. GDS, SPEF and netlist stay build outputs. Every
committed view names the target and script that wrote it in its first line.

=======================  ===================================  =========  ==========================================
View                     File                                 Committed  Written by
=======================  ===================================  =========  ==========================================
GDS                      ``nbr.gds``                          no         copy of the final GDS
LEF                      ``nbr.lef``                          yes        ``scripts/views_mode.tcl`` (func session)
Liberty, SS, TT and FF   ``nbr_SS.lib`` and so on             yes        ``flow/views.tcl``, one session a corner
Netlist                  ``nbr.v``                            no         ``scripts/views_mode.tcl``, without fill
                                                                         and tap cells
SPEF                     ``nbr.spef``                         no         ``scripts/views_mode.tcl`` (func session)
SDC, func and shift      ``nbr_func.sdc``, ``nbr_shift.sdc``  yes        ``scripts/views_mode.tcl``, one session a
                                                                         mode
Clock arrivals           ``arrivals_func.rst`` and            yes        ``scripts/views_mode.tcl``
                         ``arrivals_shift.rst``
PHY pin order            ``pin_order.txt`` (every pin),       yes        ``scripts/pin_order.py``
                         ``pin_order.rst`` (die ports)
Black box                ``nbr_black_box.v``                  yes        ``scripts/black_box.py``
Hold-fix account         not a view                           no         ``make own-checks`` (hold account)
=======================  ===================================  =========  ==========================================

The abstract blocks M1 to M7 over the whole outline, so the chip routes
over the block on M8 and above only and reaches the pins from the edges. Its pins are exactly those of
the final DEF: ``make views`` compares layer, shape and position of every
pin, and the outline, and fails on any difference (``make views-pins-bad``
shows it failing on an abstract with two die-port pins swapped).

The black box is the module ``nbr`` with its 90 ports in the RTL's order and
nothing inside. It is written from the final netlist, and the script fails if
that netlist's ports differ from the RTL top in name, direction or width.

Port budgets and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget (host link 400 ps, die ports 750 ps, AXI4-Lite 785 ps, scan
ports 2,000 ps in shift) counts from the mean clock arrival at the block's own
registers of that clock, not from the edge at the clock pin. An input may
arrive at its pin up to the budget after that mean arrival, and an output is
valid at its pin the budget ahead of the next mean arrival.

The constraints in ``constraints/`` find that arrival with a procedure of the
sign-off tools, which the chip's tools do not have. The stand-alone copies in
``views/`` have no ``source`` line and no procedure call. They name, for each
clock, the register clock pin nearest the mean arrival at every corner as the
``-reference_pin`` of its port delays, and they set the clocks propagated.
Everything else is the constraints as signed off, drivers and loads included.
For the timing views, ``make views`` takes the drivers out again, since the
model would add the clock pins' driver to every arc.

Mean arrival of each clock's registers, midway between early and late
arrival with the 5% derates, with the constraints' drivers, and the largest
distance of the reference register from it over the three corners (release
1.3, run views-load-4; release 1.2's differs only by 0.1 ps at TT on
clk_core):

.. generated from views/spares/arrivals_func.rst by make spares-views-doc

==========  ========  ========  ========  ================
Clock       SS (ps)   TT (ps)   FF (ps)   Reference offset
==========  ========  ========  ========  ================
clk_core       322.4     254.5     219.4  no port budget
clk_ctl        332.1     254.0     211.1  0.1 ps
clk_hrx        324.2     250.5     210.3  0.0 ps
clk_htx        337.8     262.2     221.4  0.1 ps
clk_nand       317.9     247.9     210.7  0.3 ps
==========  ========  ========  ========  ================

.. end of generated table

In the shift mode:

.. generated from views/eco1/arrivals_shift.rst by make spares-views-doc

==========  ========  ========  ========  ================
Clock       SS (ps)   TT (ps)   FF (ps)   Reference offset
==========  ========  ========  ========  ================
clk_test       322.2     252.6     216.1  0.1 ps
==========  ========  ========  ========  ================

.. end of generated table

Parasitics
~~~~~~~~~~

ASAP7 gives one set of extraction rules, so there is one SPEF for all three
corners. The func session of ``make views`` has OpenROAD extract it from the
final DEF with the same RC rules, via resistances and process corner as the
sign-off command (``scripts/extract.tcl``), and the TT and FF sessions read
that file. It equals the sign-off's SPEF of the same layout in every line but
the date, which it leaves empty. Release 1.0's SPEF came from the router's own
extraction, which gave 9.6% more capacitance (run hold-gap-1). Two builds of
the views on the same database gave identical text views, netlist, GDS and
SPEF (run views-load-2).

Loading the views
~~~~~~~~~~~~~~~~~

``make views-load`` loads the views as the chip will. A top that holds one
``nbr`` is linted with the black box, and the router's timer reads the
abstract and one corner's Liberty a session, places the block in a die 20 um
larger on every side and checks that each of its 983 signal pins lies on the
edge, layer and position of the pin order. It then times each interface
against its budget through the model, with each port delay moved from the
reference register to the edge at the clock pin, and compares the slack with
the block's own timing of the same paths on the routed database with the
SPEF.

* Input setup and hold checks agree with the block's within 0.1 ps at every
  corner. Clock tree latencies agree with the block's taken without
  derates within 0.1 ps. Through the model, the sinks of clk_core and clk_ctl
  together span 54.9 ps at SS, 43.8 at TT and 41.8 at FF (limit 60 ps), from
  the earliest early to the latest late arrival.
* The model's clock tree paths and clock-to-output arcs carry no OCV derate,
  while its setup and hold checks do. As written, it therefore reads output
  slack from 8.4 ps less to 8.3 ps more than the block's own (both at SS).
  The block's own timing also credits the clock path that the launching
  register shares with the reference register, which the model cannot.
* With the 5% cell derates of the constraints applied to the model, as to
  any cell, output slack reads 11.7 to 37.2 ps less than the block's own and
  never more, and the input checks do not change. The chip should time the
  block so, or flat with the netlist and SPEF.

``make views-load`` fails if an interface misses its budget through the
model, if inputs or latencies differ from the block's by more than 1 ps or
outputs by more than 20 ps, or if the derated model reads more slack on any
interface than the block.

The figures are from run views-load-2.

Hold-fix account
----------------

Hold buffers and delay cells are counted on the final database, one timer
session a corner and mode, and each is put in the round that inserted it, the
path class that it mends and the corner where the hold slack through it is
least. Every cell binds at FF. The tables below are the output of
``scripts/hold_table.py`` (``make spares-own-checks``) on the database of
release 1.3, the spare layout of the clean-checkout run signoff-spares-1
(``build/spares/final.odb``), copied unchanged. ECO 1 is the fifth round,
``eco1``, and the spare cells the sixth, ``spares``; neither added a hold
cell. Release 1.4's tables (signoff-eco2-1, ``build/eco2/final.odb``) are
these with a seventh round, ``eco2``, of 0 cells, the same shares and the
same slack (record eco2-1). The shares count the spares in the standard-cell area (18,281.2 um2);
without them it is release 1.2's 18,054.1 um2, and the 4,968 cells take
1.89% of it. Release 1.2's tables (signoff-eco1-1, ``build/eco1/final.odb``)
are the same but for the last round's row, the shares and 0.2 ps of hold
slack at SS.

.. generated by scripts/hold_table.py in make own-checks, copied unchanged

Hold cells of build/spares/final.odb by round. A cell belongs to the round after which it stands in every later stage database, and to the corner where the hold slack through it is least in the final database, over func and shift.

=========  ======================  =====================  ========  ========  ========  =====  ========  =======
Round      Constraints             Parasitics             SS binds  TT binds  FF binds  Cells  Area um2  Share %
=========  ======================  =====================  ========  ========  ========  =====  ========  =======
cts        func, scan_en free      placement estimate            0         0      1675   1675     129.1     0.71
route      func, scan_en free      global-route estimate         0         0       326    326      27.5     0.15
eco        func, scan_en free      extracted                     0         0      1743   1743     102.1     0.56
eco_shift  shift                   extracted                     0         0      1224   1224      82.1     0.45
eco1       ECO 1 edit, no repair   extracted                     0         0         0      0       0.0     0.00
spares     spare cells, no repair  extracted                     0         0         0      0       0.0     0.00
Total                                                            0         0      4968   4968     340.9     1.86
=========  ======================  =====================  ========  ========  ========  =====  ========  =======

Hold cells of build/spares/final.odb by path class.

====================================  ===  =====  ===  =========  ====  ======  ========  ========  ========  =====  ========  =======
Path class                            cts  route  eco  eco_shift  eco1  spares  SS binds  TT binds  FF binds  Cells  Area um2  Share %
====================================  ===  =====  ===  =========  ====  ======  ========  ========  ========  =====  ========  =======
SRAM inputs                           649     15  758         16     0       0         0         0      1438   1438      95.2     0.52
Die-port, host and AXI inputs         456    115  102          0     0       0         0         0       673    673      54.6     0.30
Scan stitch hops                      501    190  867         25     0       0         0         0      1583   1583     104.2     0.57
Between domains, timed only in shift    0      0    0       1183     0       0         0         0      1183   1183      79.7     0.44
Other functional paths                 69      6   16          0     0       0         0         0        91     91       7.2     0.04
====================================  ===  =====  ===  =========  ====  ======  ========  ========  ========  =====  ========  =======

Binding corner and mode of the hold cells of build/spares/final.odb, and the final hold slack.

======  =====  ===========  ========  ===========  ===========
Corner  Mode   Binds cells  Area um2  Hold WNS ps  Hold TNS ps
======  =====  ===========  ========  ===========  ===========
SS      func             0       0.0         13.6          0.0
SS      shift            0       0.0         13.6          0.0
TT      func             0       0.0         13.3          0.0
TT      shift            0       0.0         13.3          0.0
FF      func          3746     258.3          8.1          0.0
FF      shift         1222      82.6          8.0          0.0
======  =====  ===========  ========  ===========  ===========

Hold buffers and delay cells: 4968 cells, 340.9 um2 of 18281.2 um2 standard-cell area, 1.86% against the limit of 6%. SRAM clock delay: 0 stages, 0.0 um2, not counted as hold cells.

66 data cells are timed only in shift at some corners and not at others. They are counted in the class of their binding corner.

5 hold cells are buffers that a later round resized to delay cells. They count in the round that resized them.

.. end of generated tables

Spare cells and metal-only changes
----------------------------------

Release 1.3 carries 1,989 spare cells in 99 clusters (Mistigris-NBR spare
cells): in each, two INVx1, two NAND2x1, two NOR2x1, three AND2x2, one each
of OR2x2, XOR2x1, AO22x1, OA21x2 and BUFx2, two AO21x1, two SDFHx1 flops
and a TIEHIx1 and TIELOx1 pair, all RVT; the nine clusters near the reset
synchronizers hold a DFFASRHQNx1 as well. Every register of the block has a
spare of each kind within 30 um. The view ``views/spares/spare_cells.csv``
(``make spare-view``) lists every spare's name, kind, cluster, cell, place,
orientation and tie nets; the sign-off's rebuilt check holds it to a fresh
build.

A later change that uses the spares:

* Edits V1 and M2 to M7 and their vias only. The base layers are the cells'
  own, up to and including M1: no cell, filler, tap or M1 shape moves, and
  the supply straps stay. A spare's pins are on M1 and are reached by a V1.
* Frees a spare input by cutting its branch of the cluster's tie net at the
  pin (spare_<cluster>_hi or spare_<cluster>_lo); the rest of the tie net
  stays. A spare's outputs are open and take the new load directly.
* For a spare SDFHx1 moves CLK from the low tie net onto a leaf net of its
  clock (an ungated one unless the signal belongs to a gated group), D onto
  the new logic, and SE from the high tie net, where it rests at least
  leakage, either to the low tie net (off scan: the flop is then not
  scanned, and the change says so) or to scan_en with the flop spliced into
  a chain of its own domain, one hop cut and the chain report and patterns
  regenerated (Mistigris-NBR spare cells, Scan). SI stays on the low tie net
  off scan.
* Rechecks hold at FF for a new flop and setup for any path it lengthens.

What release 1.3 changes for the chip: it reloads the netlist, the DEF and
GDS, the SPEF and the Liberty views and func arrival table in
``views/spares``. The Liberty tables move by at most 2.9 ps on a setup
constraint and 1.9 ps on a clock-to-output arc, and no interface's worst
slack through the model moves by more than 0.4 ps (run views-load-4). The
LEF holds release 1.2's lines, with the supply pins listed first, so a chip
that compares text reloads it too. The func and shift SDC, the black box,
the pin order, the shift arrivals and the scan chains are release 1.2's.

LINK_STATUS link-lost bit (release 1.4)
---------------------------------------

From release 1.4, bit 1 of LINK_STATUS (0x0004) is set in every clk_ctl
cycle in which the synchronized link_up is low and cleared by a read of
LINK_STATUS, which returns the bit from before its own clear; a set at the
same edge wins, and rst_ctl_n clears it (Mistigris-NBR interface, Global
registers). Software reads it to learn that the link dropped since its last
read, even if it came up again. Releases 1.3 and earlier read 0 in this
bit, and the ID register is the same in every release, so software that
must serve both takes the release from the chip's own identification.

The change was made in V1 and M2 to M7 only, from seven spares of clusters
c20 and c46. The mask list (``make mask-list``, an XOR of release 1.3's GDS
and 1.4's layer by layer) gives the layers whose shapes differ, and so the
masks that the chip's tapeout renews:

=====  =======  ==================  ==========
Layer  GDS      XOR area (um2)      XOR shapes
=====  =======  ==================  ==========
V1     21/0     0.0415              128
M2     20/0     0.7883              189
V2     25/0     0.0839              259
M3     30/0     1.2576              180
V3     35/0     0.0609              141
M4     40/0     1.5368              132
V4     45/0     0.0841              146
M5     50/0     5.4270              89
V5     55/0     0.0492              64
M6     60/0     3.3516              48
V6     65/0     0.0420              41
M7     70/0     3.5311              18
=====  =======  ==================  ==========

Every other layer, M1 and the layers below it included, is the same as
release 1.3's. The list is a hand-off report from the two GDS files; the
sign-off's frozen check holds the cells, their places, the fill and V7 to
M9 to release 1.3 on its own.

What the chip reloads for release 1.4:

* The netlist, the DEF, the SPEF and the GDS of the changed layers, from
  ``build/eco2/views`` (``make eco2-views``).
* The Liberty views in ``views/eco2``. They moved: ``scripts/lib_compare.py``
  gives at most +2.8 ps on a clock-to-output arc (s_axi_rdata[13] at SS),
  -2.6 ps on a setup constraint (s_axi_wdata[6] at FF) and -0.13 fF on a
  pin capacitance (s_axi_arvalid), and clk_ctl's minimum period rises from
  1,098.0 to 1,130.3 ps at SS (period 1,428 ps), because bit 1 of the read
  data now passes the OR2 of c46.
* The func SDC and func arrival table in ``views/eco2``: the clk_ctl
  reference register that the port budgets count from moved from
  ``u_regs.u_counter_sync.meta[13]`` to ``meta[10]``, and clk_ctl's mean
  arrival by 0.1 ps at SS and TT.
* The spare view ``views/eco2/spare_cells.csv``, without the seven spares
  that ECO 2 used.

What stays: the LEF (release 1.3's, byte for byte), the pin order, the
black box, the shift SDC and shift arrivals, and the 16 scan chains with
their lengths, order and scan view. The scan patterns must be simulated
again, or regenerated, with the link_lost flop (``spare_c20_dff_1``) as a
non-scan cell: a capture that reads LINK_STATUS now takes its value into
``s_axi_rdata[1]`` (Mistigris-NBR ECO 2, Scan).

Spares left, by kind, after ECO 2 (``make spare-report`` with the used
spares; every register still has a spare of each kind within 30 um):

=====  ==========================  =====  ====  ============
Kind   Cell                        Left   Used  Farthest um
=====  ==========================  =====  ====  ============
inv    INVx1_ASAP7_75t_R           197    1     26.1
nand2  NAND2x1_ASAP7_75t_R         198    0     27.2
nor2   NOR2x1_ASAP7_75t_R          197    1     26.5
and2   AND2x2_ASAP7_75t_R          295    2     25.5
or2    OR2x2_ASAP7_75t_R           98     1     28.8
xor2   XOR2x1_ASAP7_75t_R          99     0     26.8
ao22   AO22x1_ASAP7_75t_R          99     0     27.0
ao21   AO21x1_ASAP7_75t_R          198    0     26.5
oa21   OA21x2_ASAP7_75t_R          98     1     28.4
buf    BUFx2_ASAP7_75t_R           99     0     26.7
dff    SDFHx1_ASAP7_75t_R          197    1     27.1
dffr   DFFASRHQNx1_ASAP7_75t_R     9      0     17.5
=====  ==========================  =====  ====  ============

Cluster c20 has used its only OA21 and c46 its only OR2. The next change
that needs one of those kinds near them takes it from a neighbouring
cluster; the distance figures above already count that.

Host ack after a link reset and the AXI readies (release 1.5)
--------------------------------------------------------------

From release 1.5 (Mistigris-NBR ECO 3) two behaviours at the pins change:

* Only host flits received while the link is up set the bridge's view of
  the host's ack and NAK. A host that keeps sending across a link reset
  until the new INIT reaches it, as the interface allows, no longer leaves
  an old ack behind, so a bridge flit lost early in the new link is sent
  again on the host's NAK or by the replay timer. Releases 1.4 and earlier
  can stall the host's receive side until the next link reset in that case;
  a chip that keeps them must stop the host's flits at a link reset.
* The AXI4-Lite readies fall at the clk_ctl edge at which the register
  logic enters reset (F2), not with rst_ctl_n, so every AXI4-Lite output
  changes only on a rising clk_ctl edge. A transfer taken at F1 or F2 is in
  progress and may be lost without a response (interface, Register group).

The change was made in V1 and M2 to M7 only, from the OR2 of cluster c43
and four moved pins. The mask list (``make eco3-mask-list``, an XOR of
release 1.4's GDS and 1.5's) gives the layers that the chip's tapeout
renews:

=====  =======  ==================  ==========
Layer  GDS      XOR area (um2)      XOR shapes
=====  =======  ==================  ==========
V1     21/0     0.0172              53
M2     20/0     0.3480              77
V2     25/0     0.0343              106
M3     30/0     0.7161              79
V3     35/0     0.0341              79
M4     40/0     0.9290              71
V4     45/0     0.0444              77
M5     50/0     3.9444              52
V5     55/0     0.0276              36
M6     60/0     1.7349              23
V6     65/0     0.0143              14
M7     70/0     1.4242              6
=====  =======  ==================  ==========

What the chip reloads for release 1.5:

* The netlist, the DEF, the SPEF and the GDS of the changed layers, from
  ``build/eco3/views`` (``make eco3-views``).
* The Liberty views in ``views/eco3``. ``scripts/lib_compare.py`` against
  release 1.4's gives at most +33.0 ps on a clock-to-output arc
  (``s_axi_arready`` at SS), because the readies now launch from
  ``reset_pipe[1]``, -0.05 fF on a pin capacitance and +3.4 ps on clk_hrx's
  minimum period at FF, from the new OR2 on the ack path. Through the
  model every interface keeps its budget (72 of 72 items, ``make
  eco3-views-load``, run views-load-eco3-1).
* The func SDC in ``views/eco3``: its clk_ctl reference register is
  ``u_regs.u_counter_sync.meta[11]``. The func arrival table is release
  1.4's.
* The spare view ``views/eco3/spare_cells.csv``, without the eight spares
  that ECO 2 and ECO 3 used.

What stays: the LEF, the pin order, the black box, the shift SDC and shift
arrivals, and the 16 scan chains with their lengths and order. The capture
logic of the ack enable, the NAK event and the readies changed, so the scan
patterns must be simulated again or regenerated.

After ECO 3, 97 OR2 spares are left; every register still has a spare of
each kind within 30 um (OR2 at most 28.8 um).

Status
------

These notes describe release 1.5 (sources of b23e015). make signoff-1.5 on
a working build of those sources rebuilt the databases of releases 1.1 to
1.4 byte for byte, passed the whole sign-off of the ECO 3 layout (run
signoff-eco3-1) with SIGNOFF PASS and nothing pending, and the project's own
checks, the spare check with the used spares, the mask list and ECO 3's
bench cases on both RTLs (record eco3-1). The release bars have not run on release 1.5 yet, so it
is signed off but not released; release 1.4 stays the released 1.4 GHz
release until they pass.

What release 1.5 changes for the chip:

* Host flits received while the link is down no longer set the host's ack
  or NAK, and the AXI4-Lite readies fall at the clk_ctl edge at which the
  register logic enters reset (Host ack after a link reset and the AXI
  readies, above). Nothing else changes at the pins.
* Reload the netlist, the DEF, the SPEF and the GDS of V1 and M2 to M7, the
  Liberty views and the func SDC from ``views/eco3`` and
  ``build/eco3/views``, and take the spare view
  ``views/eco3/spare_cells.csv``. Simulate or regenerate the scan patterns.
* The LEF is release 1.3's. The shift SDC, the pin order, the black box, the
  arrival tables and the scan chains are release 1.4's, and so are the clock
  insertion, the hold-cell count and the IR figures above.

Release 1.4 (sources of 5c40ee0, records in 8d2ada2).
A clean checkout of 5c40ee0 rebuilt the databases of releases 1.1, 1.2 and
1.3 byte for byte, passed the whole sign-off of the ECO 2 layout (run
signoff-eco2-1) with SIGNOFF PASS and nothing pending, and the project's
own checks, the spare check with the used spares and the mask list (record
eco2-1; the hold table was rerun on the same build after f7eace0). The
release run on the same build, release-5, gave SIGNOFF PASS with 31 checks
and the record 19 of 19, so 8d2ada2 is release 1.4.

What release 1.4 changes for the chip:

* LINK_STATUS bit 1 is the link-lost bit (LINK_STATUS link-lost bit,
  above). Nothing else changes at the pins.
* Reload the netlist, the DEF, the SPEF and the GDS of V1 and M2 to M7, the
  Liberty views, the func SDC and the func arrival table from
  ``views/eco2`` and ``build/eco2/views``, and take the spare view
  ``views/eco2/spare_cells.csv``.
* The LEF is release 1.3's. The shift SDC, the pin order, the black box,
  the shift arrivals and the scan chains are release 1.2's, and so are the
  clock insertion, the hold-cell count and the IR figures above. Simulate
  the scan patterns again with ``spare_c20_dff_1`` as a non-scan cell.

Release 1.3 (commit 50d8294, sources of
1f0e129). A clean checkout of 1f0e129 rebuilt the databases of releases 1.1
and 1.2 byte for byte, passed the whole sign-off of the spare layout (run
signoff-spares-1) with SIGNOFF PASS and nothing pending, the release bars on
the same build (run release-4), and the project's own checks and the spare
check on the spare layout (record spares-1).

What release 1.3 changes for the chip:

* 1,989 spare cells in 99 clusters, tied off and driving nothing, for a
  later change in metal and vias alone (Spare cells and metal-only changes,
  above). The function, the pins, the registers, release 1.2's cells and
  their places and the clock trees are unchanged.
* Reload the netlist, the DEF and GDS, the SPEF, the Liberty views and the
  func arrival table from ``views/spares`` and ``build/spares/views``, and
  take the spare view ``views/spares/spare_cells.csv``.
* The LEF has release 1.2's lines in another order. The SDC of both modes,
  the pin order, the black box, the shift arrivals and the scan chains are
  release 1.2's, and so are the clock insertion, skew, hold-cell count and
  IR figures above.

Release 1.2 (commit 09900a0, sources of a57162a, runs signoff-7,
signoff-eco1-1 and release-3) changed, against 1.1:

* Counter reads across a link reset return the count before the clear, 0 or
  the count since (see Resets), so the software rule of release 1.1 can go.
* Reload the netlist, the SPEF, the GDS, the Liberty views and the
  stand-alone func SDC from ``views/eco1`` and ``build/eco1/views``. The
  Liberty views move by at most 0.3 ps, and the func SDC names another
  clk_ctl reference register with the new arrivals.
* The LEF, pin order, black box, shift SDC and scan chains are unchanged, and
  so are the clock insertion, skew, hold-cell count and IR figures above.

Release 1.1 (commit 826b9fc, sources of 9dcdb5a, runs signoff-6 and
release-2) has the same pins, LEF and black box; a chip that keeps it keeps
its counter rule. Release 1.0 (commit 7ee19c1, record closure-1) kept only
2.4 ps of hold at FF and allowed clk_ctl to lead clk_core by 15 ps; a chip
that took it should move to 1.5.
