Mistigris-NBR spare cells: release 1.3
======================================

Release 1.2 carries no spare cells, so a late fix after the chip's base
layers are fixed would need a base-layer respin. Release 1.3 adds clusters of
spare gates and flops to release 1.2's routed layout, with every input tied
and every output open, so that a later change can be made in metal and vias
alone. Nothing else changes: no RTL, constraint, function, cell place,
connection or clock tree.

The next change on the block is to be a metal-only change on release 1.3
with the base layers frozen. The mix and the places below are chosen for it.

Plan
----

Changes served
~~~~~~~~~~~~~~

Each kind of change was walked against the routed netlist of release 1.2, with
the instance and net names of its final DEF. Every functional flop is an
SDFH scan flop with only a QN output, and synchronous resets sit in the logic in front
of D (mostly an AO32 with reset_n on one pin). Synthesis has also folded many
RTL signals into complex gates such as AO331 and OA331, so a change usually
cuts the output or one input pin of such a gate rather than a named signal.

Wire lengths are Manhattan, from the spare to the nearest pin of each net
that the change connects, and the longest one is quoted. The walk was made
on a first, even grid of 85 sites: two south-band rows (y 16 and 30 um) and
one north-band row (y 135.6 um) at a 27.8 um pitch, two sites in each of the
11 channels (y 73 and 101 um) and three on the west strip (x 6.8 um). The
sites that it used became clusters c20, c00, c23, c49, c88 and c31 of the
placed grid (Placement), which lie 1 to 11 um from them, so each wire figure
may be off by that much.

New sticky status bit
^^^^^^^^^^^^^^^^^^^^^

Bit 1 of LINK_STATUS (0x0004) is reserved, and the read decode of that
address already exists. The walk uses it for a link-lost bit. It is set in every
clk_ctl cycle in which the synchronized link_up is low, cleared by a read of
LINK_STATUS and by the clk_ctl reset. Set wins over clear, and a read returns
the value from before its own clear. The event is already in clk_ctl
(``u_regs.u_link_up_sync.q$_DFF_P_``), so no new crossing is needed.

No register of the block is write-one-to-clear today. The write path decodes
only the port registers, and a write to 0x0004 returns SLVERR. A
write-one-to-clear bit would need a new 14-bit compare on write_word and a
change to the bresp logic, about six gates more, so the walk clears the bit on
read.

=========  ============================================================================================  =========
Term       Existing nets                                                                                 Spare
=========  ============================================================================================  =========
set        ``_029720_``, QN of the link_up synchronizer (= ~link_up)                                     OA21 A1
clear      ``_040540_`` (read_decode, ``_096223_``) and ``_077839_`` (read_word = 1, AND2 ``_133315_``)  AND2
hold       spare flop QN and the clear term                                                              NOR2
reset      ``net6974`` (reset_n, ``rebuffer6974``)                                                       OA21 B
flop       CLK on ``clknet_leaf_11_clk_ctl`` (``clkbuf_leaf_11_clk_ctl``, 33 loads), SE to the low tie   SDFHx1
read data  bit from spare INV on the flop QN, AND-OR with ``_077839_`` into ``_089302_``                 INV, AO21
=========  ============================================================================================  =========

The flop D is OA21(set, NOR2(QN, clear), reset_n). The read term goes into
``_089302_``, the bit-1 read value that runs from INV ``_144685_`` to pin A1
of AO32 ``_144686_``, whose output is the D of
``u_regs.s_axi_rdata\[1\]$_DFFE_PP_``. That net is cut at ``_144686_/A1``
and the AO21 output takes the pin. The cone of that D was evaluated to confirm
that ``_077839_`` is exactly read_word = 1, that ``_089302_`` is only masked
by the address error and read_decode, and that it is 0 for word 1.

* Spares: 1 SDFHx1, 1 AND2, 1 NOR2, 1 OA21, 1 INV, 1 AO21.
* Site: south band near (16, 30) um. The longest wire is 22 um, from the AO21
  to the cut point of ``_089302_`` at (31.8, 36.2) um. The others run 2 to
  11 um.
* Needs a spare flop whose clock joins the clk_ctl tree (one load more on a
  leaf net), and one more gate on the read-data path at 700 MHz.

The register block's flops stand in the west strip (x 2 to 10 um), but its
read multiplexer and decodes were placed at x 12 to 35 um, in the south band
and channel 1. A south-band site serves this change better than the west
strip.

Register reset value
^^^^^^^^^^^^^^^^^^^^

The example moves the reset of t_adl from 4 to 5 in every port (TIMING reset
32'h0100_0805), which is bit 0 of ``u_regs.timing_value\[p\]``. Each of
these flops has an AO32 on D that computes (load & reset_n & write_data[0]) |
(Q & ~load), with the load term forced during reset. A2 carries reset_n and
A3 carries write_data[0] (``_041543_``). Bits that reset to 1 (bit 2 of port 0, AO32
``_134195_``) already use OR2(reset, write_data) on both A2 and A3
(``_114392_``, net ``_058443_``). The change copies that form with one spare
OR2 whose inputs are ``net6972`` (reset, ``rebuffer6972``) and ``_041543_``.
Its output goes to A2 and A3 of the eight AO32s below, so 16 pin connections
are cut.

====  ===============================  ==================
Port  AO32 on D of timing_value[p][0]  A2 today (reset_n)
====  ===============================  ==================
0     ``_134193_``                     ``net6976``
1     ``_140909_``                     ``net6975``
2     ``_144648_``                     ``net6975``
3     ``_134205_``                     ``net6976``
4     ``_142502_``                     ``net6975``
5     ``_140788_``                     ``net6975``
6     ``_134223_``                     ``net6976``
7     ``_144149_``                     ``net6973``
====  ===============================  ==================

* Spares: 1 OR2, at the south-band site near (16, 30) um. The longest wire is
  14 um, because the eight AO32s sit within 8 um of each other.
* The clk_nand copy of each port picks up the new value through the existing
  load after reset (load_pending is set by reset), so nothing changes in
  clk_nand.
* Needs only a combinational spare next to the register block and its reset
  nets.

Port engine control terms
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Deframer (u_rx_link, clk_hrx). A flit whose valid drops before w3 is also
NAKed, so nak_needed gains the term link_up & in_flit & ~in_valid. Synthesis
folded nak_needed & ~nak_outstanding, together with the reset, into AO331
``_141865_``. Its output ``_086477_`` drives nak_toggle (AO32 ``_141867_``
and INV ``_141866_``) and nak_outstanding (AO221 ``_142124_``). It was checked
that ``_086477_`` is 1 in reset and 0 whenever check is low.

* Cut ``_086477_`` after ``_141865_/Y``. The spare AO21 takes the three loads.
* New logic: AND2(``net1238`` (in_flit), ``_029777_`` (~in_valid, QN of
  ``u_rx_link.in_valid$_SDFF_PP0_``)), AND2 of that with ``_044590_``
  (link_up), and AO21(that, ``_030622_`` (~nak_outstanding), ``_086477_``).
* Spares: 2 AND2, 1 AO21, at the south-band site near (100, 30) um. The
  longest wire is 14 um.

Framer (u_tx_link, clk_htx). up_announced gains a clear term while
link_up_sync is low, so the CONTROL flit that follows link-up is sent after
every link-up. D of ``u_tx_link.up_announced$_DFFE_PP_`` comes from AO32
``_144501_`` on net ``_089118_``.

* Cut ``_089118_`` at the flop's D pin.
* New logic: AND2(``_089118_``, ``_042933_``), where ``_042933_`` is
  link_up_sync from INVx4 ``_098684_``.
* Spares: 1 AND2, at the channel 2 site near (87, 73) um. The flop is at
  (89.5, 53.2) um in channel 2, and the longest wire is 24 um.

Both need only gates near the engine's own flops. The receive engine's
control flops sit in the south band and the transmit engine's partly in
channel 2.

Polarity and enable fixes
^^^^^^^^^^^^^^^^^^^^^^^^^

Polarity (dp3_read inverted). The pin is driven by QN ``_030627_`` of
``g_port\[3\].u_port.u_phy.read$_DFF_P_``, then INVx1 ``_091590_``, net
``net11227`` and the output buffer ``output11227``. The fix cuts ``net11227`` at
``output11227/A`` and inserts a spare INV. The same fix can be made without a
spare by moving ``output11227/A`` onto ``_030627_`` and leaving
``_091590_`` without a load, at the cost of 14 um more wire on the flop's QN.

Enable (dp3_in_valid taken only while dp3_read is high). The pin goes through
``input10726`` and ``net10726`` to AND2 ``_111672_`` (the reset gate), then
hold buffer ``hold18010`` to D of
``g_port\[3\].u_port.u_phy.in_valid_pin$_DFF_P_``. The fix cuts ``net10726`` at
``input10726/Y`` and inserts AND2(``net10726``, ``net11227``).

* Spares: 1 INV and 1 AND2, at the north-band site near (350, 136) um.
  Wires are 14 um and 23 um.
* Needs spares near the die-port pins. The in_valid path already carries a
  hold buffer, so the spare's delay helps hold, and setup against the 750 ps
  input delay must be rechecked.

One-cycle delays
^^^^^^^^^^^^^^^^

Each delay uses a spare SDFHx1 on an ungated leaf net of the domain, near the
source flop. D takes the signal with its synchronous reset, and the spare's QN
goes through a spare INV. Its SE moves from the cluster's high tie net to the low
one, or to scan_en if the flop joins a chain (Scan); SI stays on the low tie.

========  =====================================================  ================================  ===============================================================  =================  ==================  =====
Domain    Signal (source flop)                                   D of the spare flop               Leaf net (driver, loads)                                         Spares             Site                Wire
========  =====================================================  ================================  ===============================================================  =================  ==================  =====
clk_core  ``g_port\[3\].u_port.u_readback.writer_done$_DFF_P_``  NOR2(``_030533_``, ``net7195``)   ``clknet_leaf_98_clk_core`` (``clkbuf_leaf_98_clk_core``, 22)    SDFHx1, NOR2, INV  south (322, 30)     8 um
clk_ctl   ``u_regs.u_link_up_sync.q$_DFF_P_``                    ``_029720_`` (no reset)           ``clknet_leaf_6_clk_ctl`` (``clkbuf_leaf_6_clk_ctl``, 30)        SDFHx1             south (16, 16)      11 um
clk_hrx   ``u_rx_link.check$_SDFF_PP0_``                         NOR2(``_030096_``, ``_033778_``)  ``clknet_leaf_9_clk_hrx`` (``clkbuf_leaf_9_clk_hrx``, 55)        SDFHx1, NOR2, INV  south (100, 30)     13 um
clk_htx   ``u_tx_link.up_announced$_DFFE_PP_``                   AND2(``_051134_``, ``net12653``)  ``clknet_leaf_21_clk_htx`` (``clkbuf_leaf_21_clk_htx``, 51)      SDFHx1, AND2, INV  channel 2 (87, 73)  24 um
clk_nand  ``g_port\[3\].u_port.u_phy.read$_DFF_P_``              AND2(``net11227``, ``net6902``)   ``clknet_leaf_196_clk_nand`` (``clkbuf_leaf_196_clk_nand``, 26)  SDFHx1, AND2, INV  north (350, 136)    16 um
========  =====================================================  ================================  ===============================================================  =================  ==================  =====

In the NOR2 forms the first input is the source's QN and the second the
domain's reset (``net7195`` from ``rebuffer7195``, ``_033778_`` from
``_089600_``). In the AND2 forms the first input is the signal and the second
reset_n (``net12653`` from ``rebuffer12994``, ``net6902`` from
``rebuffer6902``). The clk_ctl source is a synchronizer without reset, and its
only output is QN. Fed with that QN, the spare's QN is the delayed signal in
its own polarity, so no inverter is needed. The same holds for any source
whose QN is within reach, with OR2(QN, reset) on D where a reset is needed.

* Each change adds one load to a leaf net that carries 22 to 55 loads. Hold
  at FF must be rechecked for the new flop, most of all on clk_nand, whose
  tree spans the die.
* Some leaves are gated (for example ``clknet_leaf_0__033594_`` in
  ``g_port\[3\].u_port.u_queue``). A spare flop goes on an ungated leaf unless
  the signal belongs to the gated group.
* The spare flop keeps SE and SI tied and joins no chain, so it is not
  covered by scan.

Demand and cluster mix
^^^^^^^^^^^^^^^^^^^^^^

One change of each sort, with both engine examples, both fixes and all five
delays, takes 26 cells.

======================  ==========  ===========  =======  =====  ======  =====  ===========
Kind                    Sticky bit  Reset value  Engines  Fixes  Delays  Total  Per cluster
======================  ==========  ===========  =======  =====  ======  =====  ===========
SDFHx1                  1                                        5       6      2
INV                     1                                 1      4       6      2
AND2                    1                        3        1      2       7      3
NOR2                    1                                        2       3      2
OR2                                 1                                    1      1
OA21                    1                                                1      1
AO21                    1                        1                       2      2
NAND2, XOR2, AO22, BUF                                                   0      2, 1, 1, 1
DFFASRHQNx1                                                              0      1 (reset)
======================  ==========  ===========  =======  =====  ======  =====  ===========

The changes land on six sites, and the planned mix covers every one of them,
also where two or three changes share a site:

* south (16, 30): sticky bit and reset value take 1 SDFHx1, 1 AND2, 1 NOR2,
  1 INV and the only OA21, AO21 and OR2.
* south (100, 30): deframer term and clk_hrx delay take both AND2s, the AO21,
  1 SDFHx1, 1 NOR2 and 1 INV.
* channel 2 (87, 73): framer term and clk_htx delay take both AND2s, 1 SDFHx1
  and 1 INV.
* north (350, 136): polarity fix, enable fix and clk_nand delay take both
  INVs, both AND2s and 1 SDFHx1.
* south (322, 30) and south (16, 16): one delay each.

On the first mix (two AND2, one AO21 a cluster) AND2 ran out first, as
three sites used both, followed by the single AO21, OA21 and OR2. A second
change of the same sort in the same area then moves to the next site, 28 um
along the band, close to the distance bound. No walk used NAND2, XOR2, AO22,
BUF or DFFASRHQNx1, and the west-strip sites served none. The mix of the next
section takes these findings:

* AND2 from 2 to 3 and AO21 from 1 to 2, because every added term and status
  bit uses them.
* DFFASRHQNx1 only in the clusters near the reset synchronizers, because only
  a new synchronizer stage needs a flop with asynchronous set or reset.
* The west strip keeps its three clusters, because the register block's own
  flops stand there and the distance bound counts every register. Two more
  clusters go into channel 1 (c97, c98), where the register block's read
  multiplexer and decodes were placed.
* NAND2, NOR2's second copy, XOR2, AO22 and BUF stay: the walk did not use
  them, but a change of another sort (an inverted term, a parity or compare
  bit, a mux, a long wire to drive) does.

Cluster mix
~~~~~~~~~~~

Every cluster holds the cells of scope "all"; the nine clusters within 30 um
of a reset synchronizer's flops (flag "reset") also hold a flop with
asynchronous set and reset. All are RVT, the design's main flavour and the
one that leaks least, and all come in the drive strengths that synthesis used
most for each function (the platform's xp and x1p sizes are on the don't-use
list). The table ``spares/mix.txt`` is the source for the layout edit, the own
check and the view.

===========  ============================  =====  ======  ================================================
Kind         Cell                          Count  Scope   Serves
===========  ============================  =====  ======  ================================================
inv          INVx1_ASAP7_75t_R             2      all     polarity fixes; the QN of a spare flop
nand2        NAND2x1_ASAP7_75t_R           2      all     inverted terms, a gate with its inverter
nor2         NOR2x1_ASAP7_75t_R            2      all     hold and reset terms of a status bit
and2         AND2x2_ASAP7_75t_R            3      all     added terms, enables, synchronous resets
or2          OR2x2_ASAP7_75t_R             1      all     reset values, set terms
xor2         XOR2x1_ASAP7_75t_R            1      all     programmable polarity, parity and compare bits
ao22         AO22x1_ASAP7_75t_R            1      all     a 2:1 mux with an inverter on the select
ao21         AO21x1_ASAP7_75t_R            2      all     read-data terms, a term ORed into a gate output
oa21         OA21x2_ASAP7_75t_R            1      all     set-or-hold with reset of a sticky bit
buf          BUFx2_ASAP7_75t_R             1      all     a long new wire, a fanout split
dff          SDFHx1_ASAP7_75t_R            2      all     status bits and one-cycle delays (the design's flop)
dffr         DFFASRHQNx1_ASAP7_75t_R       1      reset   a new stage of a reset synchronizer
tiehi        TIEHIx1_ASAP7_75t_R           1      all     the cluster's high tie net
tielo        TIELOx1_ASAP7_75t_R           1      all     the cluster's low tie net
===========  ============================  =====  ======  ================================================

A cluster is 20 cells (21 with the reset flop), about 2.3 um2 of cell area.

Count and area
~~~~~~~~~~~~~~

99 clusters give 1,989 spare cells (1,791 gates and flops that a change can
use, 198 tie cells): 2.3% of the 86,518 synthesized cells of release 1.2, in
the range of some hundreds to about two thousand that blocks of this size
carry. The count follows from the grid (Placement), not the other way round:
one cluster within the distance bound of every register, and more where
changes are likeliest.

==========================  ==============  ==============
Figure                      Release 1.2     Release 1.3
==========================  ==============  ==============
Standard-cell area          18,352.9 um2    18,580.0 um2
Spare cell area             0               227.1 um2
Utilization, placement      63.76%          64.06%
==========================  ==============  ==============

Utilization counts standard cells, taps and SRAMs over the core, without fill,
as in the plan's floorplan section; the figures are the flow's own report of
each final database before fill (figures of the spare build's final stage).

Placement
~~~~~~~~~

The clusters stand on a grid over the standard-cell area (the plan's
Floorplan, Regions), and none under an SRAM:

* two rows in the south band (y 12 and 31 um) of 20 clusters each at a
  28 um pitch, and a third row of six (y 21.5 um, x 28 to 168 um) under the
  deframer, framer, replay control and the receive buffer;
* three clusters in each of the 11 channels that the SRAMs' pins face
  (y 62, 87 and 112 um), where the port engines' command, status and
  readback logic stands;
* one row in the north band (y 135.5 um) of 15 clusters at a 37 um pitch,
  for the die-port registers;
* three on the west strip beside the register block's flops (x 6.8 um) and
  two more in channel 1 (y 74.5 and 99.5 um) beside its read multiplexer and
  decodes.

The grid is generated from release 1.2's SRAM places by
``scripts/spare_grid.py`` into ``spares/clusters.txt``. Each cluster's cells then
take the free stretches nearest its centre, the largest cell first
(``scripts/spare_sites.py``): a stretch is free where only filler stands, so
no cell, tap or SRAM halo is touched and every spare lands on a legal site of
a row, away from row ends that hold taps, and out of the SRAMs' halos, where
no row stands (the closest row is 1.03 um from an SRAM edge). A stretch also
closes under any clock wire on M1 to M3, with a track each side, so that no
spare pin lies under a clock wire and the router never has to move one to
reach it. The farthest spare stands 5.6 um from its cluster's centre, and a
cluster's cells span 3.9 to 11.9 um, half-perimeter (median 7.0 um).

The bound: every register (flop or lockup latch) has a spare of each kind
within 30 um, Manhattan, cell centre to cell centre; for the reset flop the
bound counts from each of the 66 reset-synchronizer flops. On the placed
spares the largest distances are 25.5 to 27.9 um for the kinds of scope
"all" (27.9 um for OR2, at a dispatch beat register in the south band
between clusters) and 17.5 um for the reset flop (run spares-1). The own
check ``make spare-report`` holds the bound.

.. figure:: spares.png

   Release 1.3's die from its final DEF: the spare cells of the 99 clusters
   (red), the SRAMs (grey) and the registers (blue, darker where more of them
   share a pixel); ``make spares-image``, reduced by ``make
   spares-doc-images`` from the build of run signoff-spares-1.

Ties
~~~~

Each cluster has its own TIEHIx1 and TIELOx1, and each spare input is on one
of the two tie nets of its own cluster, never on a rail or another cluster's
tie. A tie net carries only its cluster's spare inputs and spans at most its
cluster (11.9 um half-perimeter). Every output of a spare is left open.

Each input takes the value of least leakage in the kit's Liberty at TT,
averaged over the stored bit where the cell is a flop, with two exceptions:
flop clock pins are tied low, and the reset flop's SETN and RESETN are tied
high (inactive). ``scripts/spare_ties.py`` derives the table ``spares/ties.txt``
from the Liberty; it gives, per cell:

=====================  =========================  ==================  ==================
Cell                   Tie state                  Leakage, pW (TT)    Worst state, pW
=====================  =========================  ==================  ==================
INVx1                  A = 1                      49.0                53.3
NAND2x1                A = B = 0                  54.0                109.4
NOR2x1                 A = B = 1                  31.2                107.4
AND2x2                 A = B = 0                  125.1               173.0
OR2x2                  A = B = 1                  122.7               169.3
XOR2x1                 A = B = 1                  201.8               263.4
AO22x1                 all 1                      76.2                122.1
AO21x1                 all 1                      74.4                157.2
OA21x2                 all 0                      141.5               206.2
BUFx2                  A = 0                      133.5               139.3
SDFHx1                 CLK = D = SI = 0, SE = 1   288.2               312.6
DFFASRHQNx1            CLK = 0, D = 1, SETN =     317.4               322.5
                       RESETN = 1
TIEHIx1, TIELOx1       (no input)                 0.9, 1.7
=====================  =========================  ==================  ==================

A cluster leaks about 2.05 nW at TT (2.36 nW with the reset flop), and the
1,989 spares about 0.21 uW, against about 0.32 uW with every input at its
worst state.

Because a clock pin is tied low, no spare flop is a sink of any clock tree,
and no clock tree cell, wire or sink changes. The tie wires, and the signal
wires that the router moves for them, can run beside a clock wire; on the
final layout that moves a few clock arrivals by 0.1 ps and leaves each
tree's insertion and spread as release 1.2's (record spares-1). The spare flops have no clock, so
the timer leaves them unclocked; the own hold account counts their clock pins
apart and fails on any other unclocked register.

Scan
~~~~

No spare is on a scan chain. Their SI and SE are tied and their QN open, so
the 16 chains, their lengths and the scan patterns stay as release 1.2's
(Mistigris-NBR plan, Modes and scan).

A spare SDFHx1 is tied with SE high, its state of least leakage, so it would
load SI, not D. A metal-only change that uses a spare flop must therefore
move SE as well as D and CLK:

* Off scan (the simplest): SE and SI to the cluster's low tie net. The new
  flop is then not scanned; the change lists it as a flop without scan
  coverage. The chains stay, but where the flop's output reaches a scanned
  flop the patterns must be simulated again with it as a non-scan cell
  (Mistigris-NBR design review, row EC1).
* On scan: SE to the block's scan_en net, and the flop spliced into a chain
  of its own clock domain, by cutting one hop (a flop's QN to the next SI),
  taking the first flop's QN to the spare's SI and the spare's QN to the
  next SI. The chain grows by one flop and one inversion (SDFHx1 has QN
  only), so the chain report and the patterns are regenerated, and the
  lockup rules of the plan (Modes and scan) apply where the hop crossed
  domains.

A spare DFFASRHQNx1 has no scan version, as the design's own reset
synchronizer flops.

Names
~~~~~

A spare is named spare_<cluster>_<kind>_<n>, for example spare_c07_and2_2,
with the cluster c00 to c98 and the kind of the mix table; tie nets are
spare_<cluster>_hi and spare_<cluster>_lo. A later [frozen] table can name
them all as spare_*. Fillers put back around the spares are named
FILLER_SPARE_*.

Layers
~~~~~~

On this kit and flow the base layers are the cells' own: fin, active, gate,
the local interconnect (LIG, LISD), V0 and M1. ASAP7's cells are drawn up to
M1 and have their pins on it, and the block's M1 carries the cell rails and
nothing else: the router's signal layers are M2 to M7 (clock M4 to M7), with
the grid's straps on M2 (rail stubs), M5, M6 and M7. A metal-only change may
therefore edit V1 and M2 to M7 with their vias, and reaches a spare by a V1 on
its M1 pin; it keeps every cell, filler, tap and M1 shape, and the supply
straps. The GDS of release 1.3 is the base that the chip freezes.

Layout edit
-----------

``make spares`` runs the edit on release 1.2's final database
(``build/eco1/final.odb``), in ``build/spares``, stage by stage:

1. Sites (``scripts/spare_sites.py``): every spare's master, site and
   orientation, from release 1.2's DEF.
2. Placement (``flow/spares_patch.tcl``): each spare is created on its site,
   the fillers under it are destroyed, its inputs join its cluster's tie
   nets, and ``check_placement`` must pass. No other cell is moved or
   legalised. The layout uses no decap cells, and a filler carries no part
   of the supply grid: the M1 rails are the grid's own followpin stripes, so
   taking a filler out opens no rail and moves no strap.
3. Tie routing (``scripts/spare_hold_nets.py``, ``flow/spares_route.tcl``,
   ``scripts/spare_splice.py``): in a scratch copy of the placed DEF every
   clock net is special wiring, which the router keeps as it stands; the
   router routes the 198 tie nets and may move signal wires to reach the
   spares' pins. The routed nets go back into the placed layout, every net
   is compared with release 1.2's wiring, and a changed clock net fails.
4. Read-back (``flow/spares_load.tcl``): the routed DEF is read into a fresh
   session with the floorplan's supply rules, checked for placement, routing
   rules and antennas, extracted and timed.
5. Finish (``flow/spares_finish.tcl``): the gaps that the spares left are
   filled (FILLER_SPARE_*), the old fill stays, then the final database, the
   GDS and the layout picture; ``make spares-image`` draws the spare map.

Sign-off
--------

``signoff/nbr_spares.toml`` (name nbr-spares) includes the locked limits
unchanged. It judges release 1.2's sources (the RTL with ECO 1's patch) and
takes release 1.2's synthesized netlist as ``files.synth``, so the
equivalence check compares the spare layout with release 1.2's netlist; the
spares drive nothing. Its [frozen] table starts from release 1.2's final DEF
and keeps ports, netlist, logic, clock tree, placement, pins, pin order and
outline, with the spares (spare_*) excepted: they are new cells and, for
the clock tree, new flops with no clock.

Goals set before the run: cells_added 1,989 exactly, cells_removed 0, and
nets_rerouted at most 500: the 198 tie nets, the 244 signal nets that the
router moved in the trial, and room for 58 more.

``make spare-report`` holds the plan: each cluster's mix and names, every
input on its own cluster's tie net, outputs open, no pin on a clock net or
scan chain, each spare within 12 um of its cluster's centre, and the 30 um
bound per kind. ``make spare-report-bad`` shows it failing on 15 broken
copies of the layout: a cluster removed, an input left floating, an output
connected, a flop clock on a clock net, a name off the pattern, a spare moved
40 um, the bound at 1 um, and others.

Figures, before and after
-------------------------

Release 1.2's figures are those of its clean-checkout sign-off (run
signoff-eco1-1, own checks own-checks-eco1-1); release 1.3's those of run
signoff-spares-1 and its own checks (own-checks-spares-1), both from a
clean checkout; the density is ``make spares-density`` on the build of
signoff-spares-1 (run spares-density-1).

=====================================  ======================  ======================
Figure                                 Release 1.2             Release 1.3
=====================================  ======================  ======================
Setup slack, SS, func                  +59.3 ps                +59.3 ps
Hold slack, SS / TT / FF               +13.5, +13.2, +8.1 ps   +13.7, +13.3, +8.0 ps
Hold cells                             4,968 (340.9 um2)       4,968 (340.9 um2)
Hold-cell share, spares counted        1.89%                   1.86%
Hold-cell share, spares not counted    1.89%                   1.89%
Leakage (TT)                           2.93668 mW              2.93688 mW
Total power at the workload (TT)       209.9017 mW             209.9043 mW
Static IR drop, VDD / VSS              1.0441%, 1.0949%        1.0441%, 1.0949%
Utilization, placement                 63.76%                  64.06%
DRC markers outside stock rules        0                       0
DRC stock-rule markers, not judged     102,177                 102,760
Router violations                      0                       0
Placement density, mean of 10 um bins  41.95%                  42.48%
Densest 10 um bin                      93.4%                   93.4%
Clock insertion, skew, SRAM advance    348.6, 44.0, 18.0 ps    348.6, 44.0, 18.0 ps
=====================================  ======================  ======================

Why they moved:

* Setup and hold: no cell of release 1.2 moved, and the spares drive
  nothing, but the tie nets and the 244 signal nets that the router moved
  change the coupling beside some paths and clock wires. Hold at SS rose
  by 0.18 ps on the same worst path because a moved net now runs beside its
  data net (record spares-1); setup at SS did not move.
* Leakage: the 1,989 spares at their tie states add 0.20 uW; the
  plan's estimate at the tie states of least leakage is in Ties.
* IR drop: the spares draw only leakage, so the drop does not move at the
  precision reported. Total power rose 2.7 uW, mostly switching and clock
  power on the moved wires.
* Utilization and density: the spares' 227.1 um2 over the core; the
  densest bin, at (370, 70) um, holds no spare.
* DRC: of the 583 new stock-rule markers, most lie in the cells' own
  layers (LIG, V0, M1, GATE) where spares stand beside fillers and cells,
  and some in via rules on the moved wires (record spares-1); the deck ran
  on the sign-off's draw of 168 windows only, and no marker outside the
  stock rules was found there.
