Mistigris-NBR ECO 1: counter reads across a link reset
======================================================

Release 1.1 lets a counter read return a value that the counter never held.
A link reset clears the five error counters on clk_hrx, and the clear moves
several bits of each Gray count at once. The clk_ctl copy behind the
two-flop synchronizer can then take some bits from the old count and some
from 0, and a read whose address is taken in the 10 clk_ctl cycles after a
link reset pin falls can return that mixture (design review row F2). Software
cannot always see when a link reset pin falls, so the chip wants the
restriction gone. ECO 1 removes it with a change of the clk_ctl copies only,
made on release 1.1's routed database and released as 1.2.

Nothing else changes at the pins, in the registers or on the link.

Read outcomes
-------------

A counter read returns one of three values: the count before the clear (a
value that the counter held before the clear, with the usual latency of at
most 8 clk_ctl cycles), 0, or the errors counted since the clear (likewise a
value that the counter held after the clear). Which one depends on the
clk_ctl edge at which the read's address is taken (arvalid and arready high).
F1 is the clk_ctl edge that takes the fall of the first link reset pin to
fall, and R1 the edge that takes the rise of the last one to rise.

=====================  ==========================================
Address taken at       Read returns
=====================  ==========================================
F2 or earlier          the count before the clear
F3 to R12              0
R13 or later           the errors counted since the clear
=====================  ==========================================

Which clk_ctl edge takes a pin edge depends on the pin's delay into the
clk_ctl reset synchronizer against the clock's latency. The interface
(Registers, Global registers) gives, for each pin, the window of pin times
around a clk_ctl edge at the pins inside which either of two edges can take
it. A fall goes through the stage flops' clears and the hold flop's set to the
first plain flop (up to 908 ps for rst_nand_n at SS), and a rise reaches the
stage flop's clear pin directly, so the windows differ by pin and by edge.
Each is at most 550 ps wide, well inside the 1,428 ps period, so the ambiguity
is one edge. These rows replace the software rule of release 1.1.

Design
------

The five counter copies in ``nbr_regs`` (``counter_value``, 80 flops) are
loaded with 0 while ``link_reset`` is high. ``link_reset`` is the link reset
already synchronized into clk_ctl for the session number: the output of the
plain flop ``u_reset_link_ctl.reset_pipe[1]``, which rises two clk_ctl edges
after the first link pin falls (F2) and falls twelve edges after the last one
rises (R12). It is an ordinary clk_ctl signal, so the new paths are timed as
data between clk_ctl flops. No asynchronously asserted reset reaches the
read data. Only the register copies change. The synchronizer flops, the
counters on clk_hrx and the read channel are untouched.

Why the mixture never reaches a read:

* The copy loaded at edge k comes from the first synchronizer flop's sample
  at edge k-2. ``link_reset`` rises after F2, so every copy from F3 on is 0,
  and samples from F1 on never reach a read. Only the sample at F0, the last
  edge before the one that takes the fall, must still be the old count.
* The count moves when the clk_hrx synchronizer has taken the fall and two
  more clk_hrx edges have passed (2,000 ps), plus the clock-to-output and
  crossing delays. The sample at F0 comes before the fall reaches the clk_ctl
  synchronizer's first plain flop. The margin is therefore two clk_hrx
  periods, less the difference between the two synchronizers' delays from
  the pin and between the clock latencies. The two share the pin's buffers,
  and the layout gives at least 1,620 ps of margin at SS for every pin.
  ``make check-reset-windows`` reads it at SS, TT and FF and fails under
  1,000 ps.
* At the end of the reset the clk_hrx counters hold 0, or count in single
  Gray steps after the clk_hrx release. The sample at R11, which reaches the
  copy at R13, comes at least ten clk_ctl periods (14.3 ns) after R1, and so
  after the fall, long after the clear (at most about 5 ns after the fall),
  so it is a count that the counter held.
* All of this needs clk_hrx and clk_ctl to run from the fall to the release,
  as the integration notes (Resets) already require. A stopped clk_hrx would
  clear the counters only when it runs again, after R13.

Patch
-----

The frozen design's RTL, bench and scripts stay as they are, so ``make``
still builds release 1.1's database exactly. The change lives in ``eco/``:

* ``eco/rtl.patch`` changes ``nbr_regs.sv`` (the load of ``counter_value``).
* ``eco/bench.patch`` changes the bench's counter check to the table above,
  read for read, and replaces the old window rule.

make applies both to a copy of the sources in ``build/eco1/src`` and
synthesizes the copy. The resynthesized netlist is the reference for the
equivalence proof and for ``files.synth``.

No tool computes a functional patch, so it is derived from the RTL change.
The new next state of each of the 80 copies is its old next state AND NOT
``link_reset``. The layout patch keeps each copy's old fan-in cone, puts a
two-input AND gate between the cone and the flop's D pin, and feeds the
gate's other input from the flop's inverted output (``QN`` of
``reset_pipe[1]``, which is NOT ``link_reset``) through a small buffer tree.
Nothing is removed. Whether this is the patched RTL is settled by proof: the
ECO netlist against the resynthesized netlist (sign-off's equivalence check)
and against the patched RTL (sign-off's rtl check and the project's own
equivalence run).

Layout
------

The ECO is a scripted stage on release 1.1's routed database
(``build/nbr/final.odb``), in ``build/eco1``:

1. Fill is removed. Every existing cell is set LOCKED.
2. The AND gates are placed beside their flops and the buffers between the
   reset flop and the copies. detailed_placement moves only the new cells
   into free sites.
3. The wires of the touched nets (each old D net, each new net and the
   ``QN`` net) are destroyed, and only those nets are routed again
   (incremental global route, then detailed route).
4. The layout is extracted in OpenROAD, as sign-off extracts it, and setup
   and hold are read at SS, TT and FF. The own hold account reads both
   modes. A hold repair, if an end missed, would be a round of its own with
   the same rules.
5. Fill, GDS, extraction and the layout picture, as in the main flow.

Bounds, derived from the patch before the run:

==================  =======  ============================================
Figure              Bound    Derivation
==================  =======  ============================================
cells_added         96       80 AND gates, at most 16 buffers
cells_removed       0        nothing is removed (fill aside)
nets_rerouted       200      80 old D nets, 80 new D nets, the QN net and
                             at most 16 buffer nets (177), and 23 more for
                             nets that the router opens beside them, a
                             round allowance (the first run opened 4)
==================  =======  ============================================

No hold cells are expected. The new paths run from QN of the reset flop
through two buffers and the AND gate, about 40 ps at FF against the 8 ps hold
uncertainty and 13 ps of skew in the clk_ctl tree, and the old cones only
gain the AND gate's delay. A miss of a bound goes on the ECO's pending list
with its figure, and the bound stays.

Sign-off
--------

``signoff/nbr_eco1.toml`` is a variant of ``nbr`` and includes the locked
limits unchanged. Its design file names the patched sources, ``files.synth``
the resynthesized netlist, and its ``[frozen]`` table starts from release
1.1's final DEF and keeps the pins, the pin order, the outline, the placement
and the clock tree. It needs no ``except``: the sign-off does not count the
fill that the edit takes out and puts back as removed cells. The bounds above
are goals of that configuration.

``make signoff`` from a clean checkout builds release 1.1, runs the sign-off
and the own checks on it, then builds the ECO and runs its sign-off and the
own checks on the ECO layout (hold account, clock trees, IR through the
sign-off, scan shift through all 16 chains, the four-state reset check on the
patched RTL, and the link reset windows).
The ECO's hold cells count in the 6% budget with the rest.

Tests
-----

* The resets_link run of the patched bench checks every counter read across
  pulses of each link reset pin alone, in mid traffic, against the table.
  Reads are timed for the edges around the fall (F1 to F4) and the release
  (R1, R11 to R14), errors are counted right after the clk_hrx release so
  that R13 differs from R12, and short pulses put R1 at F3 to F5. It must
  fail on release 1.1's RTL.
* ``make eco1-crossing`` runs that bench with a crossing model that gives each
  changed Gray bit its own delay of up to 0.95 ns, so that a clear can be
  sampled mixed. It must fail on release 1.1's RTL with a value that the
  counter never held, and pass on the patched RTL. It reaches inside the
  design, so it stays out of the sign-off's bench, which also runs on
  netlists.
* ``make eco1-hold-mutants`` moves the hold one clk_ctl cycle early and one
  late, and the bench must fail on each.
* ``make check-reset-windows`` holds each pin's window to the interface.
* Coverage and mutants run on the patched RTL in the ECO's sign-off.

Hand-off
--------

The views are rebuilt from the ECO layout (``make eco1-views``) and
committed in ``views/eco1``. LEF and pin order must not change, and ``make
signoff`` compares them with release 1.1's. The chip reloads the netlist, the
SPEF, the Liberty views, the stand-alone func SDC and the GDS.
Release 1.1 stays the chip's release until the ECO's release run passes.
