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
the OR in c20 and stretched this path by 74 um of wire, for 25 ps (row EC2).

A hold fix, if one were needed, may use only spares that are already
placed, such as ``spare_c20_buf_0`` (BUFx2) of the same cluster.
