Mistigris-NBR 1.6 GHz grade: testbench
======================================

The 1.6 GHz grade runs the released testbench, with the changes of ECO 1 to
ECO 3, at clk_core 625 ps and clk_ctl 1,250 ps. clk_hrx and clk_htx stay at
1.0 ns and clk_nand at 1.666 ns. The bench files are locked as released, so
the grade's changes are one patch, ``grade/bench.patch``, which make applies
to the grade's copy of the sources after the ECO patches. It changes
periods, ratios, phases and the time resolution, and it adds the checks that
hold the bench to them. It widens no tolerance and skips no run. Where a
placement of ECO 1 cannot be made at 1.25 ns, its case moves to the nearest
edge that can take it, as described below.

We derived again every period, ratio and phase that the bench assumes, in
the released files and in the ECO patches alike. Each change carries its
derivation in a short comment in the patched code. This note collects them.

Clocks and time resolution
--------------------------

The copy's design file gives the bench its clocks and time scale:

==========  ===========  ===========  ==============================================
Key         1.4 GHz      Grade        Reason
==========  ===========  ===========  ==============================================
clk_core    0.714 ns     0.625 ns     1.6 GHz, period_ns and target_ns
clk_ctl     1.428 ns     1.25 ns      clk_core divided by two, rising edges aligned
timescale   1ns/1ps      1ns/100fs    the half period of clk_core is 312.5 ps
==========  ===========  ===========  ==============================================

The bench makes clk_core with two delays of half a period. At 1 ps precision
312.5 ps rounds, and both simulators then make clk_core at 626 ps and clk_ctl
at 1,252 ps. That is inside the sign-off's 1%, but the bench counts clk_ctl
edges from the first one: ECO 2's LINK_STATUS reference is half a cycle off
after about 310 edges, and ECO 1's reads timed for a clk_ctl edge miss it by
more than 1 ps. At 100 fs every edge falls on its exact time, because 312.5 ps
is 3,125 steps.

Every run now measures the clk_core and clk_ctl periods that it makes, edge
to edge, prints them, and fails when one differs from the intended period
(the ``+period_ns`` plusarg, and twice that for clk_ctl) by more than
0.01 ps. The run's summary carries them as ``FIGURE clk_core_period_ps`` and
``FIGURE clk_ctl_period_ps``. The sign-off's bench check builds the bench in
Verilator with the design file's time scale, and the project's runs pass the
same time scale to both simulators (``tests/run_bench.sh`` reads it from the
design file). The 1.4 GHz grade's design file gives 1ns/1ps, so its runs are
the same as before.

Ratios against the other clocks
-------------------------------

========================  ================================  ==========================================
Pair                      1.4 GHz                           Grade
========================  ================================  ==========================================
clk_ctl against clk_hrx   7 cycles against 10, 4 ps short,  4 cycles are exactly 5 (5.0 ns), so the
                          so the phase slides through the   phase never moves: clk_hrx keeps four
                          run in steps of about 143 ps      phases against clk_ctl, 250 ps apart
clk_ctl against clk_nand  7 cycles are exactly 6            833 cycles are exactly 625 (1,041.25 ns).
                          (9.996 ns), six phases 238 ps     Every third clk_nand edge comes back
                          apart                             2 ps early (4 cycles against 3, 5.000 ns
                                                            against 4.998 ns), and the 625 phases
                                                            lie 2 ps apart
========================  ================================  ==========================================

In the grade the clk_ctl edges fall on half picoseconds (312.5 ps plus a
multiple of 1,250 ps), and the clk_hrx and clk_nand edges, which start at a
whole picosecond, stay on whole picoseconds. No clk_hrx or clk_nand edge
therefore meets a clk_ctl edge in one time slot, and a placement window
whose ends are whole picoseconds from a clk_ctl edge is never met exactly.

Which four phases clk_hrx keeps depends on the start offset that each run
draws. We replayed the bench's arithmetic for every placement against
clk_hrx below at all 1,000 start offsets in whole picoseconds: each finds an
edge, and a clear ahead of F2's sample never does.

Counter reads across a link reset
---------------------------------

The read table of the interface (Registers, Global registers) counts
clk_ctl edges, and the synchronizer depths set its rows: the link reset
reaches the register copies after F2, and the copies load the counters again
at R13. So the table stays as it is in the grade:

=====================  ==========================================
Address taken at       Read returns
=====================  ==========================================
F2 or earlier          the count before the clear
F3 to R12              0
R13 or later           the errors counted since the clear
=====================  ==========================================

What moves is where the bench can see the last row. The bench sends three
stray words as the clk_hrx side leaves reset, at H12, the twelfth clk_hrx
edge after the pin rises. They step the Gray code of FRAMING_ERRORS from H16
on, and a step is readable two clk_ctl edges after the edge that samples it.
The rise is placed 0.1 to 0.3 ns before H1, and H1 0.3 to 0.55 ns after
R0, the last clk_ctl edge before R1.

=====================================  ==========================  ==========================
Figure                                 1.4 GHz                     Grade
=====================================  ==========================  ==========================
H16 after R1                           13.87 to 14.12 ns           14.05 to 14.3 ns
H16 against the R edges                at least 0.15 ns before     0.3 to 0.55 ns after R12,
                                       R11                         0.7 ns or more before R13
Edge that samples the first step       R11                         R13
First read that must hold a stray      R13                         R15
word (``FIRST_STRAY_READ``)
The same with ECO 1's crossing delay   R14                         R16
(up to 0.95 ns)
Timed FRAMING_ERRORS reads after R1    R11, R12, R13, R14          R11, R12, R15, R16
=====================================  ==========================  ==========================

The timed reads keep their roles: R11 and R12 are the last edges that must
read 0, and the other two are the first edges at which the stray words must
show. At 1.25 ns no read can show the boundary between R12 and R13 with a
count: H16 comes more than 15 ns after the rise, and the rise less than
1.25 ns before R1, so the first step always comes after R12. The copies'
release at R13 is therefore seen only as 0, which both rows allow. The fall
side still fixes the table: a hold of the copies one edge early fails at F2
and one edge late at F3.

The counters reach the register within 8 clk_ctl cycles of the event, as
the interface states, and the bench bounds each read from below by the count
8 cycles earlier (``COUNT_LATENCY``). For the stray words, the longest such
path runs 4 ns on clk_hrx from the word driven to its Gray step, then up to
3 clk_ctl cycles to the read's address edge: 7.75 ns, 6.2 cycles, in the
grade (8.28 ns, 5.8 cycles, at 1.4 GHz). The bound of 8 cycles stays, with
1.8 cycles of margin.

Pulse placement
---------------

Pin edges placed by ECO 1's counter rounds keep 0.2 ns clear of clk_ctl
edges and 0.1 ns clear of the clk_core edge between them:

============================  ===========================  ============================
Placement                     1.4 GHz                      Grade
============================  ===========================  ============================
Pin edge after a clk_ctl      0.2 to 0.6 ns, 0.828 to      0.2 to 0.525 ns, 0.725 to
edge (``pin_phase``)          1.228 ns                     1.05 ns
Rise against clk_hrx          0.2 to 0.45 ns after R0,     unchanged, 0.175 ns or more
                              H1 0.3 to 0.55 ns after R0   before the clk_core edge
Fall for a clear on F(w)'s    clear 0.25 to 0.7 ns before  unchanged, fall inside the
sample (watched rounds)       F2 or F3                     windows above, F3 only
Clear sampled at (other       F2 or F3 (copies at F4, F5)  F2, F3 or F4 (copies at F4
rounds)                                                    to F6)
F0 candidates searched        7                            7 (4 suffice)
============================  ===========================  ============================

With 1.4 GHz's phases the grade would place edges 22 ps before a clk_ctl
edge and 25 ps from the clk_core edge. The patch adds a check that both
edges of every counter pulse keep the clearance, so a placement written for
another period fails instead of passing quietly.

The draw of a time inside a window rounded the window's width to the
nearest picosecond. In the grade a window end taken from a clk_ctl edge lies
on a half picosecond, and the check above caught a rise drawn 0.5 ps inside
the clearance. The grade rounds the width down.

The clk_hrx clear comes at the third clk_hrx edge after the fall, 2.05 to
2.95 ns after it in the watched rounds. F2 comes at most 2.3 ns after a fall
that keeps 0.2 ns clear of F0, so the clear can be put 0.25 ns or more ahead
of F2's sample only for a fall exactly 0.2 ns after F0 with H1 50 ps later,
which the whole-picosecond phases never give. Both watched rounds of each
pin therefore put the clear on F3's sample and read the copy loaded from it
at F5. ECO 1's rounds on F2's sample have no counterpart in the grade.

Aligned pulses and the four reset pins
--------------------------------------

The released test of the four link pins starts a 12 ns pulse on a clk_nand
edge at one fixed phase against clk_ctl, and wants the TIMING write answered
at the same time after each pin's release, within 1 ps. The phase must then
repeat exactly. At 1.4 GHz it repeats every 9.996 ns, and the match allowed
2 ps for rounding. In the grade the phases of clk_nand edges lie 2 ps apart
and every third edge comes back exactly 2 ps off, so a 2 ps match is decided
by rounding, and a match that takes the near return starts the pulses 2 ps
apart, which the 1 ps check rejects. The grade matches within 0.5 ps, which
only the exact repeat meets, so each pulse waits up to 1,041.25 ns for its
phase. The first phase is taken 0.2 ns clear of both clk_ctl edges (0.2 to
1.05 ns). The 1 ps agreement stays: all four writes were answered 27.670 ns
after the release in Verilator and 28.542 ns in the simulator, whose seeds
draw different clock phases.

ECO 2's LINK_STATUS tests
-------------------------

The reference model counts clk_ctl edges from the first one, at
312.5 ps plus a multiple of 1,250 ps, which 100 fs holds exactly. Its tie
allowance of 0.5 ps against clk_ctl edges and its hold of 16 clk_ctl edges
after rst_ctl_n stay. The allowance equals the grade's smallest step between
a clk_hrx and a clk_ctl edge (0.5 ps), so for four start offsets in 1,000 one
synchronized edge of a drop is left unjudged (see Gaps).

The reads aimed at the first cycles of a drop need H2 after F0 and H3 before
F1, so that the link's fall is taken at F1 whichever of the two edges drops
it. At 1.4 GHz H2 was placed 0.1 to 0.33 ns after F0, which leaves H3 at
least 98 ps before F1. At 1.25 ns H2 and H3 have 0.25 ns between them to
share: the grade takes the one clk_ctl edge in four whose H2 lies in
(F0, F0 + 0.25 ns). With 1.4 GHz's window H3 could come after F1.

ECO 3's tests
-------------

ECO 3's two tests (Mistigris-NBR ECO 3, Tests) take their pulse lengths,
phases and flit timing from the bench's periods, so they run at the grade's
clocks unchanged: ``stale_ack`` places its pin rises 0.4 ns after a clk_hrx
edge and ``ctl_phases`` its falls at fractions of the clk_ctl period. ``make
eco3-bench-grade`` runs both on the grade's copy and on the copy without
ECO 3's RTL patch, in both simulators; they pass on the first and fail on
the second with the same errors as at 1.4 GHz (16 and 13, run
eco3-tests-1). The grade's bench patch changes no line of theirs.

Bounds in clk_core and clk_ctl cycles
-------------------------------------

================================  ==========  ===================================================
Bound                             Value       Grade
================================  ==========  ===================================================
Read lead (``READ_LEAD``)         8 cycles    unchanged, an AXI read's own cycles
Count latency                     8 cycles    unchanged, 6.2 cycles needed (above)
Register reset seen at the AXI    4 and 8     unchanged, the register block's own cycles
pins (master)                     edges
rst_ctl_n hold in the model       16 edges    unchanged
rst_ctl_n pulse inside a link     6 ns        4.8 clk_ctl cycles (4.2 at 1.4 GHz), still a
reset                                         whole reset and release
TIMING answer after a link pulse  8 clk_nand  unchanged, clk_nand periods
Drop missed or always seen        1 and 2     1.25 and 2.5 ns, from the synchronizer's two
                                  periods     stages
Counter sample at R11 after R1    10 periods  12.5 ns (14.3 ns), still after the clear, which
                                              comes at most about 5 ns after the fall
================================  ==========  ===================================================

The sign-off's link reset window check takes its clk_ctl period from the
grade's constraints (1,250 ps). The windows and the clear margin belong to
the grade's layout and are in the grade's notes (Mistigris-NBR 1.6 GHz
grade, Resets). The clear margin is set by clk_hrx periods and the two
synchronizers' delays, not by clk_ctl, and every stated window is well under
1,250 ps.

Interface values of the grade
-----------------------------

These values of the interface change in the grade. The rest of the
interface holds as it stands, the read table included.

==============================  ===================  ==================================
Item                            Release 1.4          Grade
==============================  ===================  ==================================
clk_core                        1.4 GHz              1.6 GHz (625 ps)
clk_ctl                         700 MHz              800 MHz (1,250 ps)
Link drop always seen           2.856 ns             2.5 ns (two clk_ctl periods)
==============================  ===================  ==================================

The read table itself is unchanged. In the bench the first counted word
after a link reset reaches its counter after R12, so the bench's first read
that must hold a stray word is R15 (``FIRST_STRAY_READ``). That is the
bench's placement, not an interface value: a rst_nand_n rise early in the
grade's window can be taken one edge sooner, and a read at R13 or later may
then already return a count, as the table allows.

Faults
------

Each changed check was seen to fail on a fault applied on top of the
grade's copy (``tests/cases/g16_*.patch``). ``make g16-bench-faults`` runs
each in both simulators and fails unless each run fails with the error
named for it.

==============================  ===================================================  ==================
Fault                           Change                                               Run
==============================  ===================================================  ==================
g16_precision_1ps_bad           time precision back to 1 ps                          resets_ctl,
                                                                                     link_lost
g16_core_period_bad             clk_core low phase 0.1 ps long                       ack
g16_read_table_early_bad        read table one clk_ctl edge early                    resets_link
g16_read_table_late_bad         read table one clk_ctl edge late                     resets_link
g16_stray_read_early_bad        stray words wanted from R14, reads at R14 and R15    resets_link
g16_pin_phase_bad               pin phases of 1.4 GHz                                resets_link
g16_clear_sample_f2_bad         a round with the clear on F2's sample                resets_link
g16_aligned_near_repeat_bad     aligned pulses matched within 2.5 ps                 resets_link
g16_aimed_read_late_bad         H2 a quarter period late, H3 after F1                resets_ctl,
                                                                                     link_lost
==============================  ===================================================  ==================

Runs
----

All runs below were on the grade's copy of the sources (``make
g16-sources``), with the RTL of release 1.4.

===================================  ==========================================  ==========
Run                                  Result                                      Time
===================================  ==========================================  ==========
``make g16-bench``, Verilator        12 of 12 runs pass, 625.00 and 1,250.00 ps  186 s for
                                     measured in each                            both, with
``make g16-bench``, simulator        12 of 12 runs pass, the same periods        the build
Sign-off, lock, design and bench     SIGNOFF PARTIAL, 3 of 3 checks pass         327 s
(Verilator)                          (bench 19 of 19 items)
``make g16-bench-faults``            18 of 18 fault runs fail as they must       1,285 s
ECO 1 crossing under skew            the grade's RTL passes, the RTL without     835 s for
                                     ECO 1 returns values the counter never      these four
                                     held (7 and 8 reads), in both simulators
ECO 1 hold mutants                   both caught (8 and 4 counter reads)
ECO 2 new run on the release RTL     passes on the grade's RTL, fails without
                                     ECO 2 (21 and 20 LINK_STATUS errors)
ECO 2 mutants                        6 of 6 caught
ECO 2 new run on the grade's         passes in zero delay                        12 s
synthesized netlist
resets_link and                      40 of 40 pass (seeds 2 to 21), simulator    69 s
resets_ctl,link_lost, other seeds
===================================  ==========================================  ==========

The ECO cases run as ``make g16-bench-eco-cases`` and ``make
g16-eco2-bench-netlist``. The grade's netlist was the synthesis of the
flow run then under way, and no layout netlist of the grade was simulated.
The bench was not run on the grade's layout, nor with delays.

Gaps
----

These are the places where the grade's bench sees less than release 1.4's,
found by the derivation and by a review of it. None is hidden by a widened
tolerance, and each stays open.

* The release side of the read table is not observed. The first counted
  word reaches its counter after R12 whatever the rise's phase, so no read
  tells R12 from R13. A hold of the copies that ended one edge late on the
  release side alone would pass; the hold mutants move both ends and are
  caught at F2 and F3.
* The timed FRAMING_ERRORS reads at R13 and R14 moved to R15 and R16, so
  R13 and R14 are read only by chance.
* ECO 1's watched rounds with the clear on F2's sample cannot be placed
  with 0.25 ns ahead of the sample, so both watched rounds use F3. A clear
  0 to 0.25 ns ahead of F2 can occur, and the bench reaches it only by
  chance.
* Each run sees only four clk_hrx phases against clk_ctl (4 : 5 exactly),
  so breadth comes from seeds. Seeds 2 to 21 of the two reset runs were run
  in the simulator only.
* The aimed LINK_STATUS reads keep as little as 0.5 ps between H2 or H3 and
  a clk_ctl edge for some start phases, which holds in zero delay only.
* The tie allowance of the LINK_STATUS reference (0.5 ps) equals the
  smallest clk_hrx to clk_ctl step, so one synchronized edge per drop is
  left unjudged for clk_hrx start offsets of 52, 302, 552 and 802 ps. It
  causes no false failure. A quarter picosecond would judge it.
* ``counter_round(3, 3, 0, 16)`` can place a rst_nand_n pulse of 1.650 ns,
  below the interface's minimum of one clk_nand cycle (1.666 ns). A replay
  of the placement finds it possible for 864 of 1,000 clk_hrx offsets, in
  0.33% of such rounds. Every run so far passed, and no run checks the
  width against the pin's period.
* The period check takes the intended period from ``+period_ns``, so a run
  of the grade's copy at another period checks against that period.
* At 1 ps precision only the period check failed the LINK_STATUS run in the
  fault run; the rest of the bench tolerated the rounding there.
