Mistigris-NBR ECO 2: link-lost bit, in metal alone
==================================================

Software polls LINK_STATUS, and bit 0 shows only the link's present state,
so a link that drops and recovers between two polls is never seen. ECO 2
makes bit 1, reserved until now, a sticky link-lost bit. It is the first
change made from release 1.3's spare cells: seven spares of two clusters are
reconnected in V1 and M2 to M7, and no cell is added, removed or moved, so
the base layers of release 1.3 stay as they are. The result is release 1.4.

Nothing else changes at the pins, on the link or in the other registers.

Register change
---------------

The interface (Registers, Global registers) gives the bit's full rule. In
short:

* Bit 1 is set at every clk_ctl edge that ends a cycle in which link_up, as
  synchronized into clk_ctl, is low.
* A read of LINK_STATUS clears it at the edge that takes the read's data,
  and returns the bit from before that clear. A set at the same edge wins.
* rst_ctl_n clears it. A reset of clk_ctl alone leaves the link as it is, so
  the bit stays 0 if the link stays up, and is set again if the link is down
  at any clk_ctl edge after the reset.
* A link reset takes the link down, so it sets the bit with no read needed.

Releases 1.3 and earlier read 0 in bit 1. Software for a chip with an
earlier release cannot learn a drop from this bit, and must know the
release from the chip's own identification, since the ID register is the
same in every release.

Design
------

The RTL patch (``eco/eco2-rtl.patch``, applied after ECO 1's patches to a
copy of the sources) adds one flop in ``nbr_regs``:

.. code-block:: systemverilog

   assign link_status_read = read_decode & (read_word == 14'h0001);
   link_lost <= reset ? 1'b0 : ~link_up_sync | (link_lost & ~link_status_read);

and reads it as bit 1 of word 1. ``read_decode`` is high in the one cycle
in which the read's data is taken into ``s_axi_rdata``, so the read returns
``link_lost`` as it stood before the edge that clears it. ``link_up_sync``
is the output of the two-flop synchronizer that bit 0 already reads, so the
change adds no crossing. ``reset`` is the clk_ctl reset that every register
of the block takes.

Netlist change
~~~~~~~~~~~~~~

We walked the change on release 1.3's final DEF. Every functional flop is an
SDFH scan flop with only a QN output, and synthesis folded the read
multiplexer into complex gates, so the terms come from these nets:

==========================  ==========================================================================
Net                         What it carries in release 1.3
==========================  ==========================================================================
``_029720_``                QN of ``u_regs.u_link_up_sync.q$_DFF_P_``, so NOT link_up_sync (3 loads)
``_040540_``                read_decode, from ``_096223_`` (CKINVDCx20, 30 loads)
``_077839_``                read_word = 1, from AND2 ``_133315_`` (2 loads)
``_089302_``                bit 1 of the read value, from INV ``_144685_`` to pin A1 of AO32 ``_144686_``
``net6974``                 NOT reset, from ``rebuffer6974`` (BUFx4, 42 loads)
``clknet_leaf_11_clk_ctl``  clk_ctl leaf of ``clkbuf_leaf_11_clk_ctl``, 33 sinks
==========================  ==========================================================================

AO32 ``_144686_`` gives the D of ``u_regs.s_axi_rdata[1]$_DFFE_PP_``. It
takes ``_089302_`` on A1 and read_decode with the address check on A2 and
A3, and holds the old data through B1 and B2. For word 1, ``_089302_`` is 0
(bit 1 was reserved), so an OR of the new term into A1 gives the read.

Six spares of cluster c20 (south band, x 10 to 15 um, y 29 to 35 um) make
the flop, its next state and its read term. The cluster lies beside the
register block's read logic, 3 to 6 um from the leaf's nearest sinks and the
reset and read_decode loads. An OR2 of cluster c46 (channel, 11 um from
``_144686_``) puts the term on bit 1 of the read data:

======================  ==========  ================  ===========================================================================
Spare                   Cell        Place (um)        Function and connections
======================  ==========  ================  ===========================================================================
``spare_c20_dff_1``     SDFHx1      (10.64, 31.86)    link_lost flop: CLK on the leaf, D on ``eco2_link_lost_next``, QN on ``eco2_link_lost_n``
``spare_c20_and2_1``    AND2x2      (14.47, 31.86)    clear: ``_040540_`` AND ``_077839_``, to ``eco2_link_status_read``
``spare_c20_nor2_0``    NOR2x1      (13.82, 32.67)    hold: NOR(``eco2_link_lost_n``, clear), to ``eco2_link_lost_hold``
``spare_c20_oa21_0``    OA21x2      (13.12, 30.24)    next: (``_029720_`` OR hold) AND ``net6974``, to ``eco2_link_lost_next``
``spare_c20_inv_0``     INVx1       (13.99, 30.78)    ``eco2_link_lost_n`` to ``eco2_link_lost``
``spare_c20_and2_2``    AND2x2      (15.17, 30.51)    read term: ``eco2_link_lost`` AND ``_077839_``, to ``eco2_link_lost_read``
``spare_c46_or2_0``     OR2x2       (36.45, 59.94)    read data: ``eco2_link_lost_read`` OR ``_089302_``, to ``eco2_read_data_1``
======================  ==========  ================  ===========================================================================

The pins that change, in the order of the edit script
(``eco/eco2-layout.tcl``):

* Cut from ``spare_c20_lo``: the flop's CLK and D, the inputs of both
  AND2s and the OA21's A1, A2 and B. Cut from ``spare_c20_hi``: the flop's
  SE, the NOR2's A and B and the INV's A. Cut from c46's tie net: the OR2's
  A and B.
* The flop's SE joins ``spare_c20_lo``. It rested high, which would make
  the flop load SI. Its SI stays on ``spare_c20_lo``.
* ``_144686_/A1`` is cut from ``_089302_`` and joins ``eco2_read_data_1``.
  ``_089302_`` then runs from its INV to the OR2's B, a wire of about the
  same length as before.
* Joined: ``_029720_``, ``_040540_``, ``_077839_`` (two pins), ``net6974``
  and the clock leaf each gain pins, and six new nets are made. Every spare
  output was open, and every cut input joins a driven net, so no pin is left
  floating and no tie net is shared between two kinds of use.

That makes 16 touched nets: seven new, the two tie nets of c20, one of c46,
five signal nets and the clock leaf. The tie cells stay, and the other
spares of both clusters stay tied as they were.

The clock leaf gains one sink, from 33 to 34, about 0.5 fF of pin load on a
leaf driven by a BUFx8, and the flop lies inside the leaf's span (x 4.2 to 11.4
um, y 28.9 to 32.4 um). A sink cannot be added without new wire on the
leaf, and the router routes a net whole, so the leaf net is routed again
with every other net held. In release 1.3 it runs on M2 and M3 (about
23 um), so the ECO's routing allows it those layers too, rather than the
trunk layers M4 to M7. The arrivals at its sinks before and after are in
the record of the change (eco2-1).

Layers
~~~~~~

The change may edit V1 and M2 to M7 with their vias, the editable layers of
the spare plan (Mistigris-NBR spare cells, Layers). The router's signal
layers are M2 to M7, the clock leaf is given the same layers, and each spare
pin on M1 is reached by a V1, so the walk needs no other layer. M1 and every layer
below it, the fill, the taps and the supply straps stay as in release 1.3.

A V1 via has an M1 enclosure, and it lies on the spare's M1 pin, so the M1
mask does not change. The sign-off's frozen check counts each new V1 as an
M1 change too, so its held layers are those above the router's (V7 to M9),
and M1 is held by the check's base layers and by the mask list, whose XOR
of the two GDS files finds no M1 shape changed (Hand-off).

Scan
~~~~

The link_lost flop stays out of scan. Its SE and SI are on the low tie, so
it takes D in every cycle, in shift as well. Splicing it into a chain
would change that chain's length, its order and the scan view that the
chip's patterns were built from, for one flop. The 16 chains, their lengths
and order and the scan view stay as release 1.3's.

The scan patterns do not stay. In release 1.3 a capture with read_word at 1
and read_decode high took 0 into ``s_axi_rdata[1]``, since ``_089302_`` is
0 for word 1. In release 1.4 it takes the link_lost flop's value, which the
last shift cycle left and the old patterns never modelled. The chip's
pattern set must therefore be regenerated, or at least simulated again,
with the link_lost flop as a non-scan cell.

What goes untested by a full-scan pattern set, which treats the flop as a
non-scan cell: the flop itself and the AND2, NOR2 and OA21 in front of it,
and the INV and the read-term AND2 behind it, whose faults reach
``s_axi_rdata[1]`` only through the flop's state. The OR2's B input and
output are tested as before, through ``_089302_``. The testbench checks the
function (Tests).

Bounds
~~~~~~

These bounds were set from the walk, before the first trial run:

=================  =======  ==================================================================
Figure             Bound    Reason
=================  =======  ==================================================================
cells_added        0        spares only
cells_removed      0        nothing is removed, the fill included
cells_moved        0        every cell is locked during the edit
cells_resized      0        no master changes
nets_rerouted      16       the touched nets; every other net is held, so no margin
=================  =======  ==================================================================

The first plan, with the read term in an AO21 of c20, touched 14 nets;
the review moved the term's OR into c46 (row EC2), which adds a new net and
c46's tie net, so the bound became 16 before the run that is signed off.

The routing runs in a scratch copy of the edited layout in which every
net except the 16 is special wiring, which the router keeps as it stands.
The splice that puts the routed nets back fails on any other net whose
wiring changed. The sign-off's frozen check holds the base layers, the
placement, ports, pins, pin order, outline and clock tree to release 1.3.

Timing
~~~~~~

Three paths are new, all inside clk_ctl (1,428 ps):

* read_decode to the flop's D, through ``_096223_``, the AND2, the NOR2
  and the OA21, and ``_029720_`` to D through the OA21 alone. The second is
  the short one for hold: the synchronizer flop (7.2, 22.7 um) and the
  link_lost flop are both clk_ctl sinks, 13 um apart.
* The flop's QN through the INV, the read-term AND2 and about 40 um of
  wire to the OR2 in c46, then AO32 ``_144686_`` and ``s_axi_rdata[1]``.
* The flop's own loop through the NOR2 and the OA21.

One old path changes: bit 1 of the read value, which passes the OR2 on its
way from ``_089302_`` to ``_144686_``. Its worst start is a clk_core flop
(``u_dispatch`` error pipe), so it is timed in the 714 ps of clk_core to
clk_ctl, and it is the worst setup path into clk_ctl. The first plan put
the OR in c20 and stretched this path by 74 um of wire, which took its slack
at SS from +216.4 to +107.9 ps in the own timer session (row EC2); with the
OR2 in c46 it reads +169.0 ps.

A hold fix, if one were needed, may use only spares that are already
placed, such as ``spare_c20_buf_0`` (BUFx2) of the same cluster.

Layout edit
-----------

``make eco2`` runs the edit on release 1.3's final database
(``build/spares/final.odb``), in ``build/eco2``, stage by stage:

1. Edit (``flow/eco2_patch.tcl`` with ``eco/eco2-layout.tcl``): every cell
   is set LOCKED, the pins of the walk are cut and joined, and the script
   fails if any cell was added, removed, moved or changed its master. The
   nets whose pins changed lose their wires and are listed (16).
2. Routing (``flow/eco2_route.tcl``): in a scratch copy of the edited DEF,
   every other net, clocks included, becomes special wiring with its
   shapes as they stand, and the router routes the 16 nets round them. The
   splice (``scripts/spare_splice.py``) puts their wiring back into the
   edited DEF and fails if any net outside the list changed.
3. Read-back (``flow/spares_load.tcl``): the routed DEF read into a fresh
   database with the supply rules, ``check_placement``, the router's DRC
   check and extraction.
4. Fill, GDS and picture (``flow/spares_finish.tcl``): release 1.3's fill
   stays, and the step fails if the fill step finds an empty site. The GDS
   is streamed as for every release.

The routing of the 16 nets took under a minute, with no violation left,
and 376 um of wire, none of it on M1 (run eco2-1).

Tests
-----

The bench patch (``eco/eco2-bench.patch``, on ECO 1's bench) was written
from the interface text, not from the RTL patch. A package
(``tb/nbr_tb_status_pkg.sv``) replays every LINK_STATUS read of a run
against the interface's rule, edge by edge of clk_ctl, so the final reads of
every run judge bit 1 as well. The test ``link_lost`` runs after
``resets_ctl`` in one run (``+test=resets_ctl,link_lost``), because the
bench holds at most twelve runs. It covers:

* a drop and recovery between two reads (1, then 0 in bit 1);
* a drop held across several reads (1 at each);
* reads whose data are taken at the edge that ends the first cycle of a
  drop and at the edges around it (placed on the clk_ctl edges F1 to F3,
  and failed if the address is not taken at the edge aimed at);
* rst_ctl_n with the link up (bit 1 stays 0) and with the link down;
* a link reset with no read until the link is up again;
* 13 recoveries read back to back, and many reads with the link up
  throughout (bit 1 stays 0).

``make eco2-bench-release`` runs the new run on release 1.3's RTL and on the
patched RTL, in Verilator and in the simulator: it must fail on the first
with LINK_STATUS errors (21 and 20) and pass on the second.
``make eco2-mutants`` applies six mutants of the new logic and fails unless
each is caught (run eco2-tests-1):

=======================================  =============================================  ==========
Mutant                                   Change                                         Errors
=======================================  =============================================  ==========
eco2_link_lost_set_bad                   no set                                         20
eco2_link_lost_clear_bad                 no clear                                       20
eco2_link_lost_clear_any_read_bad        cleared by a read of any register              9
eco2_link_lost_priority_bad              clear wins over set                            4
eco2_link_lost_read_after_clear_bad      read returns the bit after its own clear       19
eco2_link_lost_reset_bad                 rst_ctl_n leaves the bit as it was             1
=======================================  =============================================  ==========

The priority mutant shows only when a set and a read's clear fall at the
same edge, which the bench reaches through the back-to-back reads across
the 13 recoveries; it was caught 2 to 5 times a run over seeds 1 to 12.

The new run also passes on netlists in zero-delay simulation
(``make eco2-bench-netlist``): the patched RTL's synthesized netlist and a
netlist written from the ECO's final DEF. With real delays it does not run
yet: the simulator reads SDF, but the bench drives inputs and samples
outputs on the clock edge itself, which a netlist with 300 ps of clock
insertion takes one cycle early (an AXI write response with no write at
246 ns), so a delayed run needs the bench to drive and sample at the
constraints' port delays. That is listed as open.

Hand-off
--------

The views that changed are in ``views/eco2`` (``make eco2-views-copy``):
the Liberty views at SS, TT and FF, the func SDC and the func arrival table,
and the spare view without the seven spares that ECO 2 used. The LEF is
release 1.3's byte for byte, and the shift SDC, pin order, black box and
shift arrivals are release 1.2's, as in 1.3 (``make eco2-views-same``). The
integration notes (LINK_STATUS link-lost bit) say what the chip reloads and
keeps, give the mask list and the spares left by kind, and carry the
software note for bit 1.

The mask list (``make mask-list``) compares release 1.3's GDS with 1.4's
layer by layer: the 12 layers V1 and M2 to M7 with their vias differ, and
no other layer, M1 included. ``make mask-list-bad`` shows the list failing
on a copy of release 1.3's GDS with one inverter moved by four sites, on
M1 and 13 more layers.

``make spare-report`` with the used spares (``eco/eco2-spares.txt``)
counts the seven as used and holds them: every input off its tie but SE and
SI of the flop, which stay on the low tie, and every output loaded. The
1,982 spares left still give every register a spare of each kind within
30 um; the OR2 and the OA21 were the tightest, at 28.8 and 28.4 um. Three
new failing cases cover a used spare with an input on its tie, one whose
output drives nothing, and a shortfall of the distance bound.

Sign-off
--------

``signoff/nbr_eco2.toml`` includes the locked limits unchanged. Its
[frozen] table starts from release 1.3's final DEF and keeps the base
layers, placement, ports, pins, pin order, outline and clock tree, with
one exception: ``spare_c20_dff_1``, the one new sink of the clk_ctl leaf.
Its goals are the bounds above. Equivalence is to the patched RTL's own
netlist (``make eco2-synth``), and the rtl check runs on the patched
sources.

``make signoff`` from a clean checkout of 5c40ee0 (run signoff-eco2-1)
rebuilt releases 1.1, 1.2 and 1.3 byte for byte and gave SIGNOFF PASS for
release 1.4 with 30 checks: 0 changes in each frozen item, 0 cells added,
removed, moved or resized, 16 nets rerouted against 16, and every register
and output proved equal to the patched RTL's netlist. ``make signoff-1.3``,
``make signoff-1.2`` and ``make signoff-1.1`` keep the earlier sign-offs
runnable. The record of the change, with what failed on the way and the
figures before and after, is eco2-1.

Figures, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~

From signoff-spares-1 (release 1.3) and signoff-eco2-1 (release 1.4), with
the new paths from ``make eco2-paths`` (own timer session, no derates):

===================================  =================  =================
Figure                               Release 1.3        Release 1.4
===================================  =================  =================
Setup, func SS                       +59.345 ps         +59.601 ps
Hold, func SS                        +13.666 ps         +13.666 ps
Hold, func TT                        +13.284 ps         +13.285 ps
Hold, func FF                        +8.056 ps          +8.056 ps
Hold, shift FF                       +8.035 ps          +8.036 ps
Setup into s_axi_rdata[1], SS        +216.4 ps          +169.0 ps
Setup into the link-lost flop, SS    none               +722.4 ps
Hold into the link-lost flop, SS     none               +132.0 ps
Hold into the link-lost flop, TT     none               +83.8 ps
Hold into the link-lost flop, FF     none               +54.4 ps
clk_ctl skew (own check), SS         18.2 ps            19.0 ps
Leaf arrivals, SS                    350.7 to 352.5 ps  351.5 to 355.1 ps
Hold-cell share                      1.86%              1.86%
Leakage                              2.93688 mW         2.93688 mW
IR drop, VDD / VSS                   1.0441 / 1.0949%   1.0441 / 1.0949%
DRC outside stock rules              0                  0
Stock-rule DRC markers (not judged)  102,760            102,766
===================================  =================  =================

The read-data path lost 47 ps at SS to the OR2 of c46 and its wires. The
leaf's old sinks arrive 0.9 to 3.2 ps later at SS, because the leaf was
routed again with a branch to the flop, and the clk_ctl skew grew with
them. The hold cells, leakage and IR drop did not move, since no cell
changed. The setup move of +0.26 ps is on a path that the change does not
touch and is not traced. The stock-rule markers moved with the new wires
in the drawn windows.
