spares-1: spare cells on release 1.2 (release 1.3)
==================================================

Plan
----

Release 1.2 carries no spare cells, so once the chip's base layers are
fixed a late fix would need a base-layer respin. The plan (Mistigris-NBR
spare cells, Plan) walks six kinds of change against release 1.2's routed
netlist, naming the nets that each cuts and the spares that it uses: a new
sticky status bit (a link-lost bit in LINK_STATUS), a register field's reset
value, extra terms in a port engine's, the framer's and the deframer's
control logic, a polarity and an enable fix on a die port, and a one-cycle
delay on a control signal in each of the five clock domains. The cluster
mix follows from that walk: two INVx1, two NAND2x1, two NOR2x1, three AND2x2,
one each of OR2x2, XOR2x1, AO22x1, OA21x2 and BUFx2, two AO21x1, two SDFHx1
and a TIEHIx1 and TIELOx1 pair, all RVT, with a DFFASRHQNx1 in the nine
clusters beside the reset synchronizers. 99 clusters on a grid over the
standard-cell area, none under an SRAM and denser over the register block,
the port engines' command and status logic and the framer and deframer
control, give 1,989 spare cells (227.1 um2). Every input is tied at its
state of least leakage to its own cluster's tie cells, outputs stay open,
flop clocks are tied low off the clock trees, and no spare is scanned. The
bound that the own check holds: every register within 30 um of a spare of
each kind. The review's rows are SC1 to SC6 in the design review.

What failed on the way
----------------------

Each of these was met on a working build of the spare edit, before the
clean-checkout run:

1. The first trial placed the spares and routed the tie nets with the
   incremental global and detailed route of ECO 1's step. The router
   rerouted 242 nets of release 1.2, eight of them clock nets at cluster
   centres (clknet_leaf_122_clk_nand at c62), and the change report counted
   only the 198 nets whose pins changed (review row SC2).
2. On that layout tie wires ran on the track next to clock wires in 181
   places over 96 clock nets, also on M4 to M6, and the clk_htx spread moved
   from 19.3 to 19.4 ps (row SC1). Spares now take no site under a clock
   wire on M1 to M3, with a track each side, and the tie nets are routed in
   a scratch copy where every clock net is special wiring that the router
   keeps.
3. Keeping the tie wires a track off every clock wire as well (clock wires
   widened by a track in the scratch copy) made the router move 43,665 nets
   and end with 123,639 violations. It is not done; tie and moved signal
   wires may still run beside a clock wire.
4. Holding every net as special wiring left 28 to 43 spare pins without an
   access point (DRT-0073). Giving way only to nets with a wire over a spare
   pin freed 1,503 nets. Signal nets therefore stay with the router, which
   moved 244 of them; the splice step compares every net's wiring with
   release 1.2's and fails on a changed clock net.
5. The plan's first figures (farthest spare 4.9 um from its cluster's
   centre, tie nets a few micrometres, no clock change) did not match the
   trial layout (row SC5); the plan now takes its figures from the layout's
   reports.
6. The first sign-off on the working build (spares-trial-1, output folder
   build/signoff-spares-try) passed 28 checks and failed grid and ir: the
   spares' and the new fillers' supply pins were on no net, because a DEF
   does not carry the database's global connection rules. The read-back
   stage now sets the floorplan's two rules again before global_connect.
   record failed as well: the figures file held no row of the nbr-spares
   configuration yet, and the clean-checkout run writes them (--record).
7. After that fix, grid, ir, power and frozen passed on the working build
   (spares-grid-1, --only grid,ir,power,frozen, folder
   build/signoff-spares-grid).

The working build's folders were lost when its machine was restarted; the
figures below come from the clean-checkout run.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
1f0e129 with an empty build folder (run signoff-spares-1, excerpt
``signoff-spares-1.txt``) took 6,174 s (1 h 43 min) on 15 cores and 47 GB.
For its first 20 minutes a second build of the spare layout and its own
checks ran beside it, four threads, in another clone (the test of the
make-dependency fix below). The flows, rebuild checks and views took 34
minutes, the sign-off, which ran alone, 3,499 s (58 minutes), and the own
checks 11 minutes. In that run:

* ``make release-rebuild`` and ``make eco1-rebuild``: release 1.1's and
  release 1.2's final DEF and netlist equal, byte for byte, those that
  signoff-6 and signoff-eco1-1 judged.
* ``make spares-views-same``: the SDC of both modes, the black box, the pin
  order and the shift arrival table equal release 1.2's; the LEF has release
  1.2's lines in another order; the Liberty views and the func arrival table
  moved (run views-load-4 gives by how much).
* ``signoff run signoff/nbr_spares.toml --record``: SIGNOFF PASS, 30 checks,
  none pending. frozen: 0 changes in ports, netlist, logic, clock tree,
  placement, pins, pin order and outline, with the spares excepted; the
  goals: 1,989 cells added (goal exactly 1,989), 0 removed (goal 0), 442 nets
  rerouted (goal at most 500: 198 tie nets and 244 moved signal nets).
  Equivalence against release 1.2's netlist passed with no undecided point.
* ``make spares-own-checks`` (``own-checks-spares-1.txt``): the clock trees
  at three corners, the hold account with its sixth round ``spares`` (0
  cells), the SLVT share, the scan shift through all 16 chains with the 198
  spare flops off them by plan, the four-state reset check, the clock pairs,
  the reset windows and the spare check all passed, and each bad case,
  including the spare check's 15, failed as it must.

The first clean-checkout run, of cfd1c47, stopped after 29 minutes: the
spare layout's final stage copies release 1.2's netlist, which no earlier
step of ``make signoff`` had built on an empty build folder (the working
build had it). 1f0e129 makes that stage wait for the netlist and the
sign-off for the rebuilt plan tables (``build/spares/ties.txt`` and
``clusters.txt``), which the rebuilt check reads.

The release run, ``signoff run signoff/nbr_spares.toml --release`` on the
same build with the checkout moved to 50d8294 (only records added), is
release-4 (``release-4.txt``): SIGNOFF PASS, 31 checks, record 19 of 19,
with the figures of signoff-spares-1. It ran while release 1.2's drc, power
and ir ran on the same build for the figures below
(signoff-eco1-parts-1, ``signoff run signoff/nbr_eco1.toml --only
drc,power,ir``).

Figures, before and after
-------------------------

Slack, sign-off, ps (release 1.2 from signoff-eco1-1, release 1.3 from
signoff-spares-1):

=============  ===========  ===========  =====
Item           Release 1.2  Release 1.3  Moved
=============  ===========  ===========  =====
setup func SS  59.345       59.345       0.000
setup func TT  254.1        254.16       0.0
setup func FF  280.4        280.43       0.0
hold func SS   13.48        13.666       +0.19
hold func TT   13.2         13.284       +0.1
hold func FF   8.057        8.056        0.00
hold shift FF  8.057 or     8.035        -0.02
               more
=============  ===========  ===========  =====

Release 1.2's figures with two decimals are those of its record (eco1-1);
the hold at SS is the one that record traced (+13.48 ps).

The move of hold at SS was traced in the own checks' timer session
(``scripts/path_trace.tcl``, OpenROAD's extraction, no derates) on the two
final databases of this run's build, ``build/eco1`` and ``build/spares``.
The worst hold path at SS is the same in both, the scan hop from
``g_port[2].u_port.u_queue.issue_pointer[0]`` QN to SI of
``g_entry[1].tag[6]``, at +13.399 ps in release 1.2 and +13.583 ps in 1.3.
No clock stage moved by more than 0.001 ps. The data net ``_009775_`` gained
0.028 fF (``scripts/spef_coupling.py``):

.. code-block:: text

   _009775_: total 1.6771 -> 1.7047 fF, ground 0.5297 -> 0.5216 fF
     coupling to _009911_: 0.0000 -> 0.0650 fF
     coupling to _073327_: 0.1008 -> 0.0726 fF
     coupling to net11710: 0.2895 -> 0.2886 fF

``_009911_`` is one of the 244 signal nets that the router moved to reach a
spare's pin (``build/spares/reports/splice.txt``), and now runs beside the
scan hop. The timer takes coupling as load to ground, so the QN delay grew
by 0.144 ps and its slew by 0.2 ps, and the slower slew lowered SI's hold
time by 0.035 ps: 0.18 ps more hold slack. The moves at TT (+0.1 ps) and at
FF in the shift mode (-0.02 ps) were not traced; the moved nets and the tie
wires are the only change in wiring, so they are the likely cause, but that
is not shown.

Setup at SS is the same to the last digit that the sign-off prints
(0.059345 ns), on the same worst path (``u_regs.limit[0][1]`` to
``u_rx_buffer.below_limit[0]``, traced in eco1-1).

The other figures before and after are in the plan (Mistigris-NBR spare
cells, Figures, before and after). Release 1.2's leakage, power, IR drop
and DRC markers there come from signoff-eco1-parts-1 on this run's build,
with the same seed of windows as signoff-spares-1. Stock-rule markers (not
judged) per rule, release 1.2 to 1.3, where they moved: LIG.LISD.S.7 192 to
526, V0.S.1 234 to 320, LIG.S.4-5 13,384 to 13,437, M1.S.2 13,307 to
13,357, GATE.S.1 341 to 352 (the spare cells' own layers, next to fillers
and cells), V2.M3.AUX.2 11,162 to 11,210, and within 4 in the via and metal
rules above M3 (the moved wires).

Open
----

* 244 signal nets of release 1.2 were moved to reach the spares' pins, where
  the plan wanted only the tie nets routed; clock nets were held.
* Tie and moved signal wires can run beside a clock wire, which moved some
  clock arrivals by 0.1 ps; each tree's insertion and spread are release
  1.2's.
* The Liberty views moved, so the chip reloads them (run views-load-4).
* A spare SDFHx1 rests with SE high; a change that uses one moves SE too,
  and a spare flop that a change uses is not scanned unless it is spliced
  into a chain.
* The metal-only rules (base layers up to M1) are written down but held by
  no check yet.
* The sign-off's DRC drew 168 of the 840 windows on release 1.3's layout;
  the further draws of release 1.1 were not repeated on it.
