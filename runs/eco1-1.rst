eco1-1: ECO 1 on release 1.1, counter reads across a link reset
================================================================

Cause
-----

In release 1.1 a link reset clears the five error counters on clk_hrx, and
the clear moves several bits of each Gray count at once. The clk_ctl copy
behind the two-flop synchronizer could take a mixture of old and new bits,
and the interface asked software not to use a counter read in the 10 clk_ctl
cycles after a link reset pin falls (design review row F2). ECO 1 removes
that rule. The plan, the review of the plan (rows E1 to E7) and the read
table are in the ECO's plan and in the interface (Registers, Global
registers).

Patch
-----

* RTL (``eco/rtl.patch``): ``counter_value`` in ``nbr_regs`` loads 0 while
  ``link_reset`` is high. ``link_reset`` is the plain clk_ctl flop
  ``u_reset_link_ctl.reset_pipe[1]``, so the new paths are ordinary clk_ctl
  paths and no asynchronous reset reaches the read data.
* Layout (``eco/layout.tcl`` in ``flow/eco_patch.tcl``): each of the 80 copies
  keeps its old fan-in cone and gets an AND2x2 in front of its D pin. The
  other input is QN of the reset flop (NOT ``link_reset``), through one
  BUFx4f beside the flop and four beside the copies, 20 copies each. Every
  old cell was LOCKED around the placement of the new ones, and only the
  nets whose pins changed were rerouted.
* Bench (``eco/bench.patch``): the resets_link run's counter check follows
  the new table read for read (nine pulses on each link pin alone, reads
  timed at F1 to F5, R1 and R11 to R14, errors counted right after the
  clk_hrx release). A crossing-skew model and two hold mutants run outside
  the sign-off's bench.

The resynthesized netlist of the patched copy has 86,518 cells against
release 1.1's 86,343. It is not placed: it is the reference of the sign-off's equivalence check, which passed with no
undecided point. ``make eco1-equiv`` proved the ECO's final netlist equal to
the patched RTL (scan held off) in 20 s, and the wrong netlist of its bad
case came out different.

Figures
-------

=====================  ======  =========================  ============
Figure                 Bound   ECO 1                      Source
=====================  ======  =========================  ============
Cells added            96      85 (80 AND2x2, 5 BUFx4f)   frozen
Cells removed          0       0                          frozen
Cells moved, resized   none    0, 0                       frozen
Nets rerouted          200     170 (166 touched, 4 more   frozen
                               that the router opened)
Hold cells added       none    0                          hold account
=====================  ======  =========================  ============

The placer moved 79 of the new cells by up to 9.5 um (12 rows) to free sites.
The router took about 3 s for the touched nets, the whole stage about 100 s.

Runs
----

=================  =======  ===============================================  ==========================
Run                Commit   What ran                                         Verdict
=================  =======  ===============================================  ==========================
signoff-7          a57162a  clean checkout: flow, release 1.1 rebuilt,       PASS, 29 checks, 2,190 s
                            views, whole sign-off of nbr
own-checks-5       a57162a  own checks on release 1.1's layout               all pass
signoff-eco1-1     a57162a  ECO build and views, whole sign-off of nbr-eco1  PASS, 30 checks, 2,004 s
own-checks-eco1-1  a57162a  own checks on the ECO layout                     all pass
release-3          09900a0  ``--release`` of nbr-eco1 on the same build      PASS, 31 checks, 1,990 s
=================  =======  ===============================================  ==========================

The whole ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone
with an empty build folder took 5,950 s (1 h 39 min) on 15 cores and 47 GB
with nothing else running. The rebuilt release 1.1 equals the database that
signoff-6 judged (``make release-rebuild``: final DEF and netlist), and the
ECO's final DEF and resynthesized netlist equal those of the working build
that gave the figures below, byte for byte. Commit 09900a0 adds only the
records of signoff-7 and signoff-eco1-1 to a57162a.

Slack before and after, sign-off, ps:

=============  =============  ======  =====
Item           Release 1.1    ECO 1   Moved
=============  =============  ======  =====
setup func SS  59.7           59.3    -0.3
setup func TT  254.1          254.1   0.0
setup func FF  280.4          280.4   0.0
hold func SS   13.5           13.5    0.0
hold func TT   13.2           13.2    0.0
hold func FF   8.1            8.1     0.0
hold shift SS  13.5           13.5    0.0
hold shift TT  13.2           13.2    0.0
hold shift FF  8.1            8.1     0.0
=============  =============  ======  =====

The shift mode's setup slack (4,205 ps and more) did not move. On the paths
into the 80 copies the worst setup slack at SS went from 390.1 to 395.8 ps
and the worst hold slack at FF from 31.6 to 45.8 ps. The paths from the reset
flop have 1,002.3 ps of setup slack at SS and 104.7 ps of hold slack at FF,
so no hold repair was needed. The worst setup path at SS is now
``u_regs.limit[0][1]`` to ``u_rx_buffer.below_limit[0]`` (clk_ctl to
clk_core), which starts in the register block where the new cells stand;
release 1.1's worst path lay elsewhere and did not move. The change is
traced below.

The own checks on the ECO layout all passed: hold account (4,968 cells,
1.89%, with an ECO row of 0), clock trees (insertion at most 348.6 ps, skew
44.0 ps, SRAM advance 18.0 ps), SLVT 3.48%, scan shift through all 16
chains, the four-state reset check on the patched RTL, the clock pairs, and
the link reset windows (clear margin at least 1,623.9 ps at SS).

Worst setup path at SS
~~~~~~~~~~~~~~~~~~~~~~

At SS in functional mode, the worst setup slack of the block went from
+59.67 ps in release 1.1 to +59.35 ps after ECO 1. The 0.32 ps shown by the
two sign-off runs is the change in the worst slack only. The worst path changed
as well. In release 1.1 it was the clk_core path from
``u_rx_buffer.in_port[2]$_DFF_P_`` to ``u_rx_buffer.head_class[7][1]$_DFFE_PP_``,
and in ECO 1 that path has exactly the same slack (+59.67 ps, arrival
935.37 ps, required 995.04 ps). It was passed by the clk_ctl to clk_core
path from ``u_regs.limit[0][1]$_DFFE_PP_`` to
``u_rx_buffer.below_limit[0]$_DFF_P_``, which lost 1.03 ps. In release 1.1
it was second, at +60.38 ps.

.. code-block:: text

   release 1.1  u_regs.limit[0][1]$_DFFE_PP_ -> u_rx_buffer.below_limit[0]$_DFF_P_/D
                  907.6514   data arrival time    968.0273   data required time    60.3759   slack (MET)
   ECO 1          908.6870   data arrival time    968.0320   data required time    59.3450   slack (MET)

=========================== =========== =========== ==========
Limit path at SS (ps)       Release 1.1 ECO 1       Change
=========================== =========== =========== ==========
Launch clock at CLK         351.74      352.28      +0.53
Data path, CLK to D         555.91      556.41      +0.50
Arrival                     907.65      908.69      +1.04
Required                    968.03      968.03      +0.005
Slack                       +60.38      +59.35      -1.03
=========================== =========== =========== ==========

Only four stages moved by more than 0.05 ps. The logic from ``_112727_`` to
the D pin and the capture clock of ``u_rx_buffer.below_limit[0]`` are the same
to within 0.005 ps, and no net of the path gained a pin.

=============================== ============== ========== ================
Stage                           Load (fF)      Delay (ps) Cause
=============================== ============== ========== ================
``clkbuf_2_0__f_clk_ctl/Y``     15.38 to 15.88 +0.33      coupling
``clkbuf_leaf_9_clk_ctl/Y``     19.61 to 19.61 +0.16      input slew +0.7 ps
``u_regs.limit[0][1]`` CLK->QN  5.09 to 5.13   +0.32      coupling
``_096372_/Y`` (INVx1)          3.80 to 3.80   +0.14      input slew +0.5 ps
=============================== ============== ========== ================

Delays include the wire delay into the next pin. ``clkbuf_0_clk_ctl`` adds
0.04 ps (0.07 fF more ground capacitance on ``clknet_0_clk_ctl``) and
``_112726_`` adds 0.04 ps through its input slew.

Cause
^^^^^

The ECO 1 net ``eco1_link_running_3`` (output of
``eco1_link_running_buffer_3``, BUFx4f, to the B pins of 20
``eco1_counter_hold_*`` gates) is routed on M5 on the track next to the
clk_ctl branch ``clknet_2_0__f_clk_ctl``. The two wires run side by side for
6.9 um (x 11.388 and 11.484 um against 11.436 um, y 28.5 to 35.4 um). That
branch has no clock_trunk rule, so the default spacing applies. The rerouted
net ``_039161_`` (``_094835_`` to ``eco1_counter_hold_79``) now takes the
track on the other side for 5.0 um. The branch itself was not rerouted (its
resistance is the same, 1448.9 ohm).

.. code-block:: text

   clknet_2_0__f_clk_ctl  total 4.3284 -> 4.8352 fF  (ground 3.3051 -> 3.0067)
       coupling to eco1_link_running_3  0.0000 -> 0.6991 fF
       coupling to _039161_             0.0000 -> 0.1804 fF
   _000056_ (limit[0][1] QN)  total 1.7990 -> 1.8387 fF
       coupling to eco1_link_running_3  0.0000 -> 0.0719 fF

The timer takes coupling capacitance as grounded, so the branch driver sees
0.51 fF more load. Every clk_ctl register below ``clkbuf_2_0__f_clk_ctl`` is
clocked 0.53 ps later. The capture clock comes from the clk_core port, so no
common path gives this back, and the late launch counts in full on clk_ctl to
clk_core paths. The same net also runs 0.68 um on M4 next to ``_000056_``,
the QN net of ``u_regs.limit[0][1]``, which adds 0.04 fF and 0.50 ps of data
delay. Most of the 1.03 ps comes from ``eco1_link_running_3``. ``_039161_``
gives about a fifth of the new coupling on the branch, or roughly 0.1 ps.

No fix is needed, since the path keeps 59.3 ps against the SS target. If the
branch should stay as it was, ``eco1_link_running_3`` can be kept one track
away from ``clknet_2_0__f_clk_ctl`` on M5.

What was run
^^^^^^^^^^^^

OpenROAD (OpenSTA, 2 threads per run) ran on each sign-off's own
``layout/final.odb`` and ``parasitics/SS.spef``. That SPEF was extracted by the
sign-off with OpenRCX and ``rcx_patterns.rules``. The liberty files were the
sign-off's SS list for func mode, which includes its own SEQ views and
``fakeram_256x128.lib``. The loading order was the sign-off's. The session read the
SPEF, ran ``constraints/nbr_func.sdc`` with ``SIGNOFF_CORNER SS`` and
``SIGNOFF_MODE func``, set propagated clocks and on-chip variation, and then
read the SPEF again. The SDC has the same checksum as the one listed for
release 1.1. The runs reproduce both sign-off figures, +59.666 ps and
+59.345 ps.

The trace used scratch scripts that are not kept in the project: the two
timing sessions, a stage-by-stage delay comparison, a comparison of the SPEF
capacitances of the path's nets and a search of the DEF for wires running
beside them.

Not checked:

* Crosstalk delay is not modelled, so the coupling counts only as load.
* No what-if run was made with ``eco1_link_running_3`` moved. The split
  between the two aggressor nets is estimated from their coupling.
* TT, FF and hold were not traced. Hold WNS at SS is the same in both runs,
  +13.48 ps.

Tests
-----

Excerpts are in ``eco1-tests-1.txt`` (a fresh clone of the ECO's commit).

* On release 1.1's RTL the patched resets_link run fails for each pin alone,
  in mid traffic: the reads at F3 and F4 of the long pulses and at R1 of the
  short pulses with R1 at F3 and F4 return the old count (9) where 0 is due,
  15 failures in all.
* ``make eco1-crossing``: with each changed Gray bit delayed by up to
  0.95 ns, release 1.1 returned values that the counter never held (for
  example FRAMING_ERRORS 15 or 6 where the count was 9) in both simulators,
  and the patched RTL passed.
* ``make eco1-hold-mutants``: the hold one cycle late failed at F3, R1 and
  R13 (16 reads), and one cycle early at F2 (4 reads).
* Coverage and mutants on the patched RTL: 99.70% of lines, 99.04% of
  branches, 28 of 30 and 20 of 20 mutants. The two survivors are 15 and 31,
  the same as release 1.1's (run mutants-4).

What failed on the way
----------------------

* The first layout edit gave a buffer instance the name of a net. Sign-off
  writes the layout as Verilog, where the two clash, and the frozen check
  stopped. The buffers are now named ``eco1_link_running_buffer_*``.
* The hold table took exactly four rounds. It now takes the ECO's stage
  database as a fifth.
* The first bench could not see the mixture (the synchronizer has no delay
  in simulation) and hit the edges around the reset only by chance (review
  row E3). The timed reads, the errors after the release and the skew model
  came from that.
* The plan first counted F1 and R1 from clk_ctl edges at the pins. The
  delays into the synchronizer move them by up to 650 ps (review row E1), so
  the interface now states each pin's window and an own check holds it.

Not checked: the bench with real delays on the netlist. The sign-off's
gate-level runs use the same bench, and some rises that the bench places
0.2 to 0.45 ns after a clk_ctl edge fall inside the rise windows of three
pins, where a netlist with delays could take R1 one edge early.
