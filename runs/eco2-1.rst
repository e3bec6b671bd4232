eco2-1: ECO 2 on release 1.3, the link-lost bit in metal (release 1.4)
======================================================================

Plan
----

Software polls LINK_STATUS and cannot see a link that dropped and recovered
between two polls. ECO 2 makes bit 1 a sticky link-lost bit, set in every
clk_ctl cycle in which the synchronized link_up is low and cleared by a
read of LINK_STATUS, which returns the bit from before its own clear
(Mistigris-NBR interface, Global registers). The RTL patch adds one flop to
``nbr_regs``. The plan (Mistigris-NBR ECO 2) walks it on release 1.3's
final DEF: seven spares (an SDFHx1, two AND2, a NOR2, an OA21 and an INV of
cluster c20 and the OR2 of c46), 16 touched nets, the flop's SE moved from
the high tie to the low tie, and CLK onto ``clknet_leaf_11_clk_ctl``. The
flop stays out of scan. The bounds, set from the walk before the run: no
cell added, removed, moved or resized, and at most 16 nets rerouted, since
every other net is held. The review's rows are EC1 to EC6 in the design
review.

What failed on the way
----------------------

Each of these was met on a working build before the clean-checkout run:

1. The first walk put the read term's OR in an AO21 of c20. On that trial
   layout bit 1 of the read value ran 23 um to c20 and 51 um back, and the
   worst setup path into ``s_axi_rdata[1]`` fell from +216.4 to +107.9 ps
   at SS in the own timer session (row EC2). The OR moved to the OR2 of
   c46, 11 um from the AO32 that it feeds, and the read term to a spare
   AND2 of c20. The touched nets rose from 14 to 16, and the bound with
   them, before the next run. The path now reads +169.0 ps.
2. On the same trial the clock leaf, which runs on M2 and M3 in release
   1.3, was routed on M2 to M7, because the router's clock layers are M4 to
   M7 (row EC3). The ECO's routing now gives it M2 to M7, and it keeps
   release 1.3's form on M2 and M3 with a branch to the flop. The splice
   report said that no clock net changed while it listed the leaf; it now
   counts a changed clock net that the list allows.
3. The first sign-off configuration named the editable layers under
   ``layers``. The frozen check holds the layers that it names, so it
   failed with 14 changes on each of V1 to M7. Naming the held layers (M1,
   V7 to M9) then failed on M1 with 16 changes: the check counts each new
   V1 as an M1 change, because a V1 via has an M1 enclosure, which lies on
   the spare's M1 pin. The held layers are now V7 to M9; M1 is held by the
   check's base layers and by the mask list, whose XOR finds no M1 shape
   changed.
4. The first ``make eco2-paths`` read a SPEF of the first trial layout left
   in its folder, and reported the old layout's leaf. The target now
   empties its folder first.
5. The first clean-checkout run was stopped 12 minutes in and started again
   on a later commit, because its ``make signoff`` still ran the twelve
   path sessions (about 45 minutes); they now run only in
   ``make eco2-paths``.

Sign-off
--------

signoff-eco2-1: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
5c40ee0 with an empty build folder. It rebuilt releases 1.1, 1.2 and 1.3
and found their final DEFs (and 1.1's and 1.2's netlists) equal to the ones
that their sign-offs judged, and release 1.4's LEF, shift SDC, pin order,
black box and shift arrivals equal to release 1.3's. The whole sign-off of
``signoff/nbr_eco2.toml`` gave SIGNOFF PASS, 30 checks, in 5,057 s
(``runs/signoff-eco2-1.txt``)::

    PASS  frozen       12 of 12 items passed, 970 s
    PASS  equiv        6 of 6 items passed, 955 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS nbr-eco2: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found 0 changes in base layers, placement, ports, pins,
pin order, outline, clock tree (with the one allowed sink) and V7 to M9.
The goals: 0 cells added, removed, moved and resized, and 16 nets rerouted
against a bound of 16. Equivalence to the patched RTL's netlist proved all
30,634 registers, 458 outputs and 3,058 macro inputs with no undecided
point. The whole ``make signoff`` took 10,261 s (2 h 51 min), with the CI
rehearsal and three DRC draws running beside it for most of that time.

The own checks on the layout (``runs/own-checks-eco2-1.txt``) all passed
but the hold table, which took at most six round databases and was given
seven; ``scripts/hold_table.py`` now knows the eco2 round (f7eace0), and the
table rerun on the same build passed, with 0 hold cells in the eco2 round.
The spare check with the used spares and its 18 failing cases, the mask list
(12 changed layers, all editable) and its failing case passed.

Figures, before and after
-------------------------

Sign-off slack, ps (release 1.3 from signoff-spares-1, release 1.4 from
signoff-eco2-1):

=================  ===========  ===========  =====
Item               Release 1.3  Release 1.4  Moved
=================  ===========  ===========  =====
setup func SS      59.345       59.601       +0.26
setup func TT      254.16       254.16       0.00
setup func FF      280.43       280.43       0.00
hold func SS       13.666       13.666       0.000
hold func TT       13.284       13.285       +0.001
hold func FF       8.056        8.056        0.000
hold shift FF      8.035        8.036        +0.001
=================  ===========  ===========  =====

The worst setup path is the same in both (``u_regs.limit[0][1]`` to
``u_rx_buffer.below_limit[0]``); its move of +0.26 ps is not traced.

The new paths and the changed one, in the own timer session (no derates,
``make eco2-paths``, on the working build whose final DEF equals
signoff-eco2-1's), func mode, ps:

=========================================  =======  =======  =======
Path                                       SS       TT       FF
=========================================  =======  =======  =======
setup into s_axi_rdata[1], release 1.3     216.4    363.8    441.7
setup into s_axi_rdata[1], release 1.4     169.0    333.7    420.6
setup into the link-lost flop's D          722.4    943.1    1061.7
hold into the link-lost flop's D           132.0    83.8     54.4
setup from the link-lost flop              1020.6   1149.0   1219.5
=========================================  =======  =======  =======

The read-data path lost 47 ps at SS to the OR2 of c46 and its wires; it
starts at a clk_core flop and is timed in 714 ps. The Liberty view's
minimum period of clk_ctl rose from 1,098.0 to 1,130.3 ps at SS for the
same reason.

Clocks: the leaf ``clknet_leaf_11_clk_ctl`` went from 33 to 34 sinks. At SS
its arrivals went from 350.7 to 352.5 ps to 351.5 to 355.1 ps; its 33 old
sinks moved 0.9 to 3.2 ps later (TT 0.6 to 2.8, FF 0.4 to 2.7), because the
leaf net was routed again with one more branch. The own check's clk_ctl
skew went from 18.2 to 19.0 ps at SS (16.2 to 16.8 at TT, 15.8 to 16.1 at
FF); insertion and the clk_core to clk_ctl skew did not move. The func
SDC's clk_ctl reference register moved from ``meta[13]`` to ``meta[10]``
of the counter synchronizer, whose arrival lies nearest the new mean.

Other figures:

======================  ===============  ===============  ==============================================
Item                    Release 1.3      Release 1.4      Why
======================  ===============  ===============  ==============================================
Hold cells              4,968, 1.86%     4,968, 1.86%     none added or removed
Leakage (TT)            2.93688 mW       2.93688 mW       no cell changed; used spares' inputs now switch
Power at the workload   209.904 mW       209.907 mW       the new nets and the flop's clock pin
IR drop, VDD / VSS      1.0441 / 1.0949  1.0441 / 1.0949  no cell or strap changed
DRC outside stock       0                0
Stock-rule markers      102,760          102,766          the new wires in the drawn windows (not judged)
Utilization             64.06%           64.06%           no cell changed
======================  ===============  ===============  ==============================================

Tests
-----

The bench record is eco2-tests-1: the new run fails on release 1.3's RTL
with 21 and 20 LINK_STATUS errors (Verilator and the simulator) and passes
on the patch; the six mutants of the new logic are each caught in both; the
whole bench passes in both; the new run passes on two netlists in zero
delay. In the sign-off, the bench passed 19 of 19 items, coverage stayed at
99.70% of lines and 99.04% of branches, and mutants at 90% (27 of 30) and
100% (20 of 20).

Mutant 25 of the whole draw survives on release 1.4's sources. It inverts
the ``RETIRE_CHECK`` match that moves port 6's queue head pointer. A traced
copy shows that its condition (``return_done`` while the retire machine is
in CHECK) never arises after reset: ``return_done`` follows only the status
flit that the readback sends after ``return_start``, which the same edge
that leaves CHECK raises. A monitor printed no such cycle over all twelve
runs of both benches, and the mutant, made by hand, passes both release
1.3's bench and 1.4's. Release 1.3's sign-off proved it equivalent in 3.9 s
and drew another; on 1.4 that proof stopped at its time limit, so it counts
as a survivor. No pin sequence can show it, so it is argued here like 15 and
31 (run mutants-4).

DRC draws
---------

Besides the sign-off's own draw, seeds 1, 3 and 5 of the sign-off's DRC ran
on release 1.4's layout and passed (``runs/eco2-drc-1.txt``). Together they
cover 376 of the 840 windows, 67 of the 99 spare clusters wholly and 10 in
part, and 18 of the 20 windows that ECO 2's 16 nets pass through. The two
left (column 2, rows 10 and 12) lie mostly under the link SRAMs, where the
draws rarely fall; five more seeds covered neither.
After this record, seeds 12 and 13, chosen because their draws hold those
two windows, ran clean too (run eco2-drc-2): all 20 touched windows, 438 of
the 840 windows and 77 of the 99 spare clusters wholly have now had the deck.

CI rehearsal
------------

``.ci/run`` on a fresh clone of 5c40ee0 with an empty HOME, beside the
sign-off run: 16 passed, 1 failed, in 8,696 s. The failure is
``eco2-equivalence``: the equivalence checker gave no verdict on ECO 2's
layout netlist against the patched RTL after 952 s ("no relation between
the registers was found"), listing registers without a partner on both
sides. The sign-off's own equivalence check of the same netlist passed. The spare
cells are not the cause: ``make spares-equiv`` on release 1.3's layout (a
working build equal to signoff-eco2-1's) proved it equivalent to release
1.2's RTL in 38 s, and its failing case failed. The checker's diagnosis
names registers without a partner and asks for the reset; the likely cause
is the link-lost register, which lives in a spare flop of another name
(``spare_c20_dff_1`` for ``u_regs.link_lost``), so that no pairing by name
holds for it. That was not tried further, and CI fails on this step until
it is mended.

After this record, that cause was confirmed and mended (commits 1db059a and
0269935, run eco2-equiv-2): with the netlist as written the checker again
gave no verdict (771 s), its report naming one undecided point,
``s_axi_rdata[1]`` one frame on; in a copy of the netlist in which
``spare_c20_dff_1`` carries the register's name from synthesis
(``u_regs.link_lost$_DFF_P_``), the same job proved it equivalent in 24 s,
with the registers still free in the proof, and the failing netlist of
``make equiv-bad`` still failed. The CI rehearsal of 0269935 on a clean clone
with an empty HOME then passed all 17 steps in 60 minutes (run ci-eco2-2).

Open
----

* The link-lost flop is not scanned; the chip's patterns must be simulated
  again with it as a non-scan cell (row EC1).
* The clock leaf was routed again whole; its old sinks arrive up to 3.2 ps
  later at SS.
* The new bench cases have run on netlists in zero delay only.
* Two of the 20 windows that the change touched had not had the DRC deck
  (drawn after this record, run eco2-drc-2).
* Mutant 25 survives (argued above).
* CI's equivalence step on ECO 2's netlist was inconclusive (mended after
  this record, see above).
* The frozen check holds M1 only through its base layers; the mask list
  shows M1 unchanged.
