Mistigris-NBR ECO 3: stale host ack and early readies, in metal alone
=====================================================================

ECO 3 mends two faults of the RTL that releases 1.4 and 2.0 are built from.
On the 1.4 GHz grade it is made from one spare cell of release 1.4 and four
moved pins, in V1 and M2 to M7, so no cell is added, removed or moved. The
result is release 1.5. The 1.6 GHz grade takes the same RTL patch in a new
layout, release 2.1 (see the 1.6 GHz grade's notes).

Faults
------

Stale host ack
  The receive link took the host's ack and NAK from every flit with a good
  CRC, also while the link was down. A host keeps sending until the new
  INIT reaches it, so flits of the last link that arrive after the clk_hrx
  side has left reset set the bridge's view of the host's ack to the old
  link's value. The count that the transmitter follows then climbs to that
  value, the new link's flits are freed as soon as they are sent, and a NAK
  with ack 3FF finds nothing held. A bridge flit lost early in the new link
  is never sent again, and the host's receive side stalls until the next
  link reset. The fault needs any of the four link reset pins and traffic
  from the host across the reset.

Early readies
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` were gated by
  ``hold | reset_pipe[1]`` of the clk_ctl reset synchronizer. ``hold`` is
  set through the synchronizer's asynchronous clear, so the readies fell at
  the moment rst_ctl_n fell, between clk_ctl edges. The same gated readies
  form the AXI handshakes inside the block, so a fall close to an edge could
  update some of the handshake flops and not others.

Design
------

The RTL patch (``eco/eco3-rtl.patch``, applied after ECO 1's and ECO 2's
patches to a copy of the sources) changes three lines of logic:

.. code-block:: systemverilog

   if (flit_good & link_up) host_ack_target <= flit_ack;     // nbr_rx_link
   assign host_nak_event = flit_good & link_up & flit_nak;    // nbr_rx_link
   assign s_axi_awready = awready_q & ~reset;                 // nbr_regs, and wready, arready

``link_up`` is the receive link's own flop in clk_hrx, so the first change
adds no crossing. It is low from the reset until the host's INIT reply, and
every flit that the host sends after that reply carries the new link's ack.
``reset`` is ``reset_pipe[1]``, the clk_ctl flop that resets the register
block, so the readies fall at the clk_ctl edge at which the block enters
reset and every AXI4-Lite output changes only on a clk_ctl edge. The
synchronizer's ``reset_early`` output is gone. A transfer taken in the
cycles between the pin's fall and that edge is in progress, and the
interface allows it to be lost without a response.

Netlist change
~~~~~~~~~~~~~~

We walked the change on release 1.4's final database. The ten
``host_ack_target`` flops load through AO21 and OAI21 gates whose hold term
is ``_084930_ = ~reset_hrx & ~flit_good``, made by the AND2 ``_140341_``
from the NAND2 output ``_079683_ = ~flit_good``. The NAK event is
``~_084906_``, the OR2 ``remap12711`` of ``_079683_`` and ``flit_nak``'s QN.
Those two gates are the only loads of ``_079683_``. The ready gates take
``net10364``, the buffered QN of the hold flop, which also drives the
synchronizer's own counter and pipe.

=================  ===============================  =========================================
Net                Carries in release 1.4           Release 1.5
=================  ===============================  =========================================
_079683_           ~flit_good                       drives only the new OR2
_030095_           ~link_up (QN)                    gains the new OR2
eco3_ack_hold      (new)                            ~(flit_good & link_up), to _140341_/B and
                                                    remap12711/A
net10364           ~hold, to the synchronizer and   the synchronizer's two loads alone
                   four handshake gates
net6971            ~reset_pipe[1], buffered         gains _112284_/A (awready)
_000598_           ~reset_pipe[1], QN               gains _112285_/A (wready)
net6979            ~reset_pipe[1], buffered         gains _113131_/A (arready) and
                                                    remap12463/C (read handshake)
spare_c43_hi       c43's high tie                   loses the OR2's inputs
=================  ===============================  =========================================

Each moved ready pin joins a net that its gate already takes on another
input, so the change adds no timing path: an AND3 with two inputs on the
same net is an AND2. The new OR2 is ``spare_c43_or2_0`` at (111.8, 19.7) um,
10 um from the gates that it feeds. Its path from ``link_up`` and
``flit_good`` to the ack flops stays inside clk_hrx.

Layout edit
~~~~~~~~~~~

``eco/eco3-layout.tcl`` holds the nine pin connections. ``make eco3`` runs
it on release 1.4's final database with ECO 2's edit and routing scripts:
every cell is locked, the nets whose pins changed lose their wires, and
only those are routed, with every other net held as special wiring. Then
the parasitics, fill, GDS and picture follow, as for ECO 2. The edit
touched 8 nets, which the router completed with no net left unrouted and no
net outside the list changed; release 1.4's fill stays with no site added.
The flow's timer gives the same worst slack as release 1.4 at every corner
(setup +50.4 ps at SS, hold +7.3 ps at FF).

Timing
~~~~~~

The worst slack of the layout does not move, but the paths through the edit
do (run eco3-paths-1, ``make eco3-paths``, the own checks' timer session in
func, no derates):

=====================================  ==================  ==================
Endpoint, worst path                   Release 1.4         Release 1.5
=====================================  ==================  ==================
host_ack_target, setup SS              +265.5 ps           +207.9 ps
Host NAK state, setup SS               +165.9 ps           +107.7 ps
host_ack_target, hold FF               +40.4 ps            +40.4 ps
s_axi_awready at the pin, setup SS     +165.9 ps           +139.5 ps
s_axi_wready at the pin, setup SS      +218.8 ps           +231.9 ps
s_axi_arready at the pin, setup SS     +233.4 ps           +198.8 ps
Readies at the pin, hold FF            +88.7 ps            +88.4 ps
clk_ctl reset synchronizer, hold FF    +21.4 ps            +21.4 ps
Whole layout, setup SS / hold FF       +50.4 / +8.1 ps     +50.4 / +8.1 ps
=====================================  ==================  ==================

The ack and NAK paths lose 58 ps at SS to the OR2 and its 20 um of wire,
10 um south of the gates that it feeds; they stay inside clk_hrx with more
than 100 ps left. The readies now launch from ``reset_pipe[1]`` through the
buffered copies of its QN, which moves their clock-to-output arcs in the
Liberty views by up to +33 ps (``s_axi_arready`` at SS).

Scan
~~~~

No flop is added or moved and the chains are release 1.4's. The spare OR2
is combinational. Two touched nets are scan links (``link_up``'s QN to the
SI of ``u_rx_link.check``, and ``reset_pipe[1]``'s QN to the next SI); they
only gained a load. The capture logic of the ack enable, the NAK event and
the readies changed, so the chip's scan patterns must be simulated again or
regenerated.

Bounds
~~~~~~

=================  =======  ============================================================
Figure             Bound    Reason
=================  =======  ============================================================
cells_added        0        a change in metal
cells_removed      0
cells_moved        0
cells_resized      0
nets_rerouted      8        the nets of the walk; every other net is held while routing
=================  =======  ============================================================

Sign-off
--------

``signoff/nbr_eco3.toml`` includes the locked limits unchanged. Its [frozen]
table starts from release 1.4's final DEF and keeps the base layers,
placement, ports, pins, pin order, outline and clock tree, with no
exception. Equivalence is to the patched RTL's own netlist (``make
eco3-synth``); the link-lost flop keeps ECO 2's name pairing. ``make
signoff-1.5`` checks that releases 1.1 to 1.4 rebuild byte for byte, then
runs the views, the whole sign-off, the own checks, the mask list and the
new bench cases on release 1.4's RTL and on the patch.

Tests
-----

The bench patch (``eco/eco3-bench.patch``) adds two tests to existing runs,
since the bench holds twelve runs:

``stale_ack`` (after ``link_errors``)
  Eight rounds, two for each link reset pin. In the old link the bridge
  sends a PROGRAM and a READ on ports 0 to 3 and the host's ack reaches
  a = 168 (244 in the first round). The pin is pulsed for 1.7, 2.4, 3.1 or
  3.7 ns while the host streams, and the host goes on sending good-CRC
  flits with ack a, every third a CONTROL with nak = 1, until the new INIT
  reaches it. The bench counts the flits that arrive whole while the link is
  down and fails if none does, if none is a NAK or if PROTOCOL_ERRORS does
  not equal the stale DATA flits; every round placed 5. In the new link the
  host drops the bridge's first flit (DATA seq 0 of a READ). In one round of
  each pair the host's NAK, with ack 3FF, must bring seq 0 again within
  200 ns; in the other the host sends no NAK and the replay timer must start
  from seq 0. The READ's data is checked against the PHY and the model.

``ctl_phases`` (after ``protocol``)
  rst_ctl_n falls at nine phases between 0.04 and 0.96 of a clk_ctl period
  after an edge, with the slave idle and the three readies high. Every
  AXI4-Lite output is compared 10 ps before and 10 ps after the fall, the
  readies must be low from the second clk_ctl edge after the fall until the
  reset ends, and a write, a read-back and an ID read must then work. Four
  more pulses of 1 to 3 cycles come in mid-traffic, with an access queued to
  start in the first cycle after the reset. A monitor fails the run on any
  AXI4-Lite output that changes away from a rising clk_ctl edge.

Because a transfer taken before the reset reaches the register logic may
now be answered, the bench's check of a response with no request in flight
is left out for the first three clk_ctl edges after a fall of rst_ctl_n.

``make eco3-bench-release`` runs both tests on the patched copy and on the
copy with ECO 3's RTL patch taken out, in Verilator and in the simulator,
and ``make eco3-bench-grade`` does the same on the 1.6 GHz grade's copy. On
release 1.4's RTL ``stale_ack`` fails with 16 errors and ``ctl_phases`` with
13 at both grades, in both simulators, for example::

  ERROR at 17207.333 ns: seq 0 not sent again within 200 ns of the host's NAK
  ERROR at 22485.288 ns: replay timer resent from seq 20, not seq 0, with the host's ack at 3FF (rst_core_n)
  ERROR at 8795.476 ns: AXI outputs changed at a rst_ctl_n fall 0.057 ns after a clk_ctl edge: s_axi_awready 1 to 0 s_axi_wready 1 to 0 s_axi_arready 1 to 0

On the patch both pass. ``make eco3-mutants`` undoes each half of the mend
on the patched copy: the ack gating (8 errors) and the ready gating (9
errors) are caught.

The tests leave these gaps:

* Undoing only the NAK gating is not caught. While the link is down the
  bridge holds no flit, so a stale NAK finds nothing to resend and is
  dropped; it could act only if it crossed after the new link had sent a
  flit beyond the stale ack, which the bench does not place.
* The guards that make ``stale_ack`` non-vacuous (stale flits and a NAK
  arrived, the PROTOCOL_ERRORS count, the NAK's ack of 3FF, seq 0 first)
  have not been seen to fail.
* The placement of the stale flits rests on the bench's rule that the
  clk_hrx side leaves reset at the 12th edge after the pin's rise, which is
  exact only in zero-delay simulation. The tests have not run on a netlist.

``make signoff-1.5`` (run signoff-eco3-1, on a working build of the
committed sources) rebuilt releases 1.1 to 1.4 byte for byte and gave
SIGNOFF PASS for release 1.5 with 30 checks: 0 changes in each frozen item,
0 cells added, removed, moved or resized, 8 nets rerouted against 8, and
every register and output proved equal to the patched RTL's netlist. The
record of the change, with what failed on the way, is eco3-1.

Figures, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~

From signoff-eco2-1 (release 1.4) and signoff-eco3-1 (release 1.5):

===================================  =================  =================
Figure                               Release 1.4        Release 1.5
===================================  =================  =================
Setup, func SS                       +59.601 ps         +59.527 ps
Hold, func SS / TT / FF              +13.7 / +13.3 /    +13.7 / +13.3 /
                                     +8.1 ps            +8.1 ps
Hold, shift FF                       +8.036 ps          +8.036 ps
Synthesized cells of the RTL         86,398             86,494
Placed cells                         103,850            103,850
Wire length                          1,004,119 um       1,004,072 um
Leakage                              2.93688 mW         2.93688 mW
Power at the workload                209.91 mW          209.91 mW
IR drop, VDD / VSS                   1.0441 / 1.0949%   1.0441 / 1.0949%
DRC outside stock rules              0                  0
===================================  =================  =================

No cell changed, so the hold cells, leakage and IR drop did not move. The
setup move of -0.07 ps at SS is on the worst path (``u_rx_buffer``), which
the edit does not touch, and is not traced.
