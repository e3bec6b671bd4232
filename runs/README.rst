Runs
====

Each row is one run of the flow or of a trial that decided something. WNS and
TNS are setup at the slow corner (SS, 5% derates, uncertainty in) on the worst
clock, in ps, with ideal clocks until the tree is built. Hold is the worst hold
slack once it is measured. Overflow is the global router's, DRC the detailed
router's count. Area is standard-cell area with taps, in um2, without the
30,899 um2 of SRAM. The excerpts are the ``.txt`` files of the same name, and
the records (``.rst``) say what each decisive run showed.

.. csv-table::
   :header: Run, Stage, Sources, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Area (um2), Record

   synth-1, synthesis, before 335164f, , , , , , "19,775", synth-1.rst
   place-1, placement, before 335164f, "-3,557 (htx)", "-186,327", , , , , place-1.rst
   place-2, placement, before 335164f, -226 (hrx), -226, , , , "19,041", place-2.rst
   place-3, placement, before 335164f, +51.6 (core), 0, , , , , place-3.rst
   synth-2, synthesis, 335164f, , , , , , "16,316",
   place-4, placement, 335164f, +23.5 (core), 0, , , , "19,945", place-3.rst
   sizing-1, synthesis, "335164f, 4 to 16 entries", , , , , , , sizing-1.rst
   cts-1, clock tree, ca58c54, , , , , , , cts-1.rst
   cts-4, clock tree, 7196adf, +29.8, 0, +10 (FF), , , , cts-1.rst
   route-1, detailed route, 7196adf, +68.7, 0, +6.1 (FF), 57 edges (all with free tracks), 0, "18,465", cts-1.rst
   route-2, detailed route, 7196adf, +67.8, 0, +1.8 (FF), 84 edges (all with free tracks), 0, "18,530",
   eco-1, ECO, 7196adf, +20.3, 0, "+10.2 (FF, shift)", , 0, , eco-1.rst
   finish-1, GDS, 49c92f9, +20.3, 0, +14.8 (FF), , 0, "19,063",
   signoff-1, whole sign-off, 49c92f9, +34.4, 0, +14.5 (FF), , 781 (deck), "18,764", drc-1.rst
   route-3, GDS, d9d90c6, +17.7, 0, "+10.2 (FF, shift)", , 0, "19,177", drc-1.rst
   signoff-layout-1, "drc, lvs, routing, electrical", d9d90c6, , , , , 0 (deck), , drc-1.rst
   signoff-2, "whole sign-off, SIGNOFF PASS", "d9d90c6 (run from 57f95b4)", +25.5, 0, +14.3 (FF), , 0 (deck), "19,177", signoff-2.txt
   own-checks-1, "own checks, all pass", "d9d90c6 (run from 57f95b4)", , , , , , , own-checks-1.txt
   views-load-1, "views built twice, loaded in a test die", d9d90c6, , , , , , , views-load-1.rst
   hold-1 (1), GDS, "e19e44e, margins and SRAM trims", +24.1, 0, +7.9 (FF), , 0, "18,841", hold-1.rst
   hold-1 (2), GDS, "e19e44e, repair of misses only", +61.7, 0, "-0.5 (FF, shift)", , 0, "18,189", hold-1.rst
   hold-1 (3), GDS, "e19e44e, port hold 10 ps harder", +70.9, 0, +5.1 (FF), , 0, "18,251", hold-1.rst
   hold-1 (4), GDS, "0bc06ae", +70.9, 0, +5.1 (FF), , 0, "18,251", hold-1.rst
   signoff-3, "clean checkout, whole sign-off, FAIL (hold, IR)", 754fbfb, +80.7, 0, "-2.4 (FF, shift)", , 0 (deck), "17,952", closure-1.rst
   signoff-ir-1, "ir and slack only, both pass", b33d0ba, +59.7, 0, "+2.4 (FF, shift)", , , , closure-1.rst
   signoff-4, "clean checkout, whole sign-off, FAIL (rebuilt only)", b33d0ba, +59.7, 0, "+2.4 (FF, shift)", , 0 (deck), "18,005", closure-1.rst
   own-checks-2, "own checks, all pass", b33d0ba, , , , , , , own-checks-2.txt
   signoff-5, "clean checkout, whole sign-off, SIGNOFF PASS", 7ee19c1, +59.7, 0, "+2.4 (FF, shift)", , 0 (deck), "18,005", closure-1.rst
   own-checks-3, "own checks, all pass", 7ee19c1, , , , , , , own-checks-3.txt
   release-1, "release bars on the build of signoff-5, SIGNOFF PASS", 7ee19c1, +59.7, 0, "+2.4 (FF, shift)", , 0 (deck), "18,005", closure-1.rst
   hold-gap-1, "own hold account read with sign-off's SPEF", 7ee19c1, , , "+2.2 (FF, shift)", , , , hold-gap-1.rst
   hold-gap-1 (flow), "GDS, extraction by OpenROAD", 9dcdb5a, +50.5, 0, "+7.9 (FF)", , 0, "18,047", hold-gap-1.rst
   views-load-2, "views built twice, loaded in a test die", 9dcdb5a, , , , , , , views-load-2.rst
   signoff-6, "clean checkout, whole sign-off, SIGNOFF PASS", 9dcdb5a, +59.7, 0, "+8.1 (FF)", , 0 (deck), "18,046", closure-2.rst
   own-checks-4, "own checks, all pass", 9dcdb5a, , , , , , , own-checks-4.txt
   drc-draws-1, "sign-off's DRC on 13 further draws, all pass", "9dcdb5a (build of signoff-6)", , , , , 0 (deck), , drc-draws-1.rst
   release-2, "release bars on the build of signoff-6, SIGNOFF PASS", "826b9fc (sources of 9dcdb5a)", +59.7, 0, "+8.1 (FF)", , 0 (deck), "18,046", closure-2.rst
   eco1 (trial), "ECO 1 layout edit and sign-off on a working build, all but record pass", a57162a, +59.3, 0, "+8.1 (FF)", , 0 (deck), "18,054", eco1-1.rst
   views-load-3, "ECO 1 views loaded in a test die", a57162a, , , , , , , views-load-3.rst
   signoff-7, "clean checkout, release 1.1 rebuilt exactly, SIGNOFF PASS", a57162a, +59.7, 0, "+8.1 (FF)", , 0 (deck), "18,046", signoff-7.txt
   own-checks-5, "own checks on release 1.1's layout, all pass", a57162a, , , , , , , own-checks-5.txt
   signoff-eco1-1, "clean checkout, ECO 1, SIGNOFF PASS", a57162a, +59.3, 0, "+8.1 (FF)", , 0 (deck), "18,054", eco1-1.rst
   own-checks-eco1-1, "own checks on the ECO layout, all pass", a57162a, , , , , , , own-checks-eco1-1.txt
   eco1-tests-1, "ECO bench on release 1.1, crossing skew, hold mutants", a57162a, , , , , , , eco1-tests-1.txt
   release-3, "ECO 1 release bars on the build of signoff-eco1-1, SIGNOFF PASS", "09900a0 (sources of a57162a)", +59.3, 0, "+8.1 (FF)", , 0 (deck), "18,054", eco1-1.rst
   spares-trial-1, "spare edit and whole sign-off on a working build, FAIL (grid, ir, record)", "working tree before a6507fc", +59.3, 0, "+8.0 (FF, shift)", , 0 (deck), "18,281", spares-1.rst
   spares-grid-1, "grid, ir, power and frozen after the supply fix, all pass", "working tree before a6507fc", , , , , , , spares-1.rst
   views-load-4, "release 1.3 views loaded in a test die", "fa6503d (working build)", , , , , , , views-load-4.rst
   signoff-spares-stop-1, "clean checkout, make signoff stopped at the spare layout's final stage", cfd1c47, , , , , , , spares-1.rst
   signoff-spares-1, "clean checkout, releases 1.1 and 1.2 rebuilt exactly, release 1.3 SIGNOFF PASS", 1f0e129, +59.3, 0, "+8.0 (FF, shift)", , 0 (deck), "18,281", signoff-spares-1.txt
   own-checks-spares-1, "own checks and spare check on the spare layout, all pass", 1f0e129, , , , , , , own-checks-spares-1.txt
   spares-density-1, "placement density, release 1.2 and 1.3", "1f0e129 (build of signoff-spares-1)", , , , , , , spares-1.rst
   spares-hold-trace-1, "worst hold path at SS on releases 1.2 and 1.3", "1f0e129 (build of signoff-spares-1)", , , "+13.583 (SS, own timer)", , , , spares-1.rst
   signoff-eco1-parts-1, "release 1.2's drc, power and ir on the same build, for the before figures", "1f0e129 (build of signoff-spares-1)", , , , , 0 (deck), , spares-1.rst
   release-4, "release 1.3 bars on the build of signoff-spares-1, SIGNOFF PASS", "50d8294 (sources of 1f0e129)", +59.3, 0, "+8.0 (FF, shift)", , 0 (deck), "18,281", release-4.txt
   eco2-trial-1, "ECO 2 layout edit on a working build, first walk (read term in c20): frozen failed on the layers list, read-data path -108 ps", "working tree before 5ca1036", , , , , 0, "18,281", eco2-1.rst
   eco2-try-2, "ECO 2 layout after review EC2 and EC3, logic, layout, decks and timing on a working build (stopped in routing; frozen failed on M1)", "working tree before d0d7a5b", +59.6, 0, , , 0 (deck), "18,281", eco2-1.rst
   eco2-tests-1, "ECO 2 bench, release 1.3 RTL caught, six mutants caught, netlists in zero delay", "working tree before 25ed7b9", , , , , , , eco2-tests-1.txt
   signoff-eco2-1, "clean checkout, releases 1.1, 1.2 and 1.3 rebuilt exactly, release 1.4 SIGNOFF PASS", 5c40ee0, +59.6, 0, "+8.0 (FF, shift)", , 0 (deck), "18,281", signoff-eco2-1.txt
   own-checks-eco2-1, "own checks, spare check and mask list on the ECO 2 layout, all pass (hold table rerun after f7eace0)", 5c40ee0, , , , , , , own-checks-eco2-1.txt
   eco2-paths-1, "new paths and clock leaf on releases 1.3 and 1.4, own timer", "d0d7a5b (working build, final DEF equal to signoff-eco2-1's)", , , "+54.4 (FF, link-lost flop)", , , , eco2-1.rst
   eco2-drc-1, "DRC seeds 1, 3 and 5 on release 1.4, 18 of 20 touched windows drawn", "d0d7a5b (working build)", , , , , 0 (deck), , eco2-drc-1.txt
   ci-eco2-1, "CI rehearsal on a clean clone with an empty HOME: 16 passed, 1 failed (eco2-equivalence)", 5c40ee0, , , , , , , eco2-1.rst
   release-5, "release 1.4 bars on the build of signoff-eco2-1, SIGNOFF PASS, 31 checks, record 19 of 19", "8d2ada2 (sources of 5c40ee0)", +59.6, 0, "+8.0 (FF, shift)", , 0 (deck), "18,281", release-5.txt
   eco2-equiv-2, "ECO 2 equivalence with the link-lost spare flop named as its register: proved in 24 s; as written, no verdict after 771 s", "0269935 (working build)", , , , , , , ../tools/logs/eco2-equiv-1.txt
   ci-eco2-2, "CI rehearsal on a clean clone with an empty HOME: 17 passed, 0 failed, 60 min", 0269935, , , , , , , ci-eco2-2.txt
   eco2-drc-2, "DRC seeds 12 and 13 on release 1.4, clean; 438 of 840 windows and 20 of 20 touched windows drawn", "0269935 (working build, views equal to release 1.4's)", , , , , 0 (deck), , eco2-drc-2.txt
   ci-eco2-3, "CI rehearsal on a clean clone with an empty HOME: 17 passed, 0 failed, 63 min", 080ef05, , , , , , , ci-eco2-3.txt
   g16-plan-1, "release 1.4's routed layout timed at the 1.6 GHz grade's clocks, by class", "f1c5faf (release 1.4's working build)", -35.6 (core); ctl-to-core -27.9 against a 40 ps bar, , , , , , g16-plan-1.txt
   g16-1, "the 1.6 GHz grade's first layout, synthesis to GDS", f6cdacf, +24.4 (flow), 0, +7.9 (FF), "76 tracks on 75 edges, none short", 0, "18,365", g16-1.rst
   g16-slack-1, "sign-off timing checks on g16-1, all pass", f6cdacf, +25.4, 0, "+7.8 (FF)", , , , g16-slack-1.txt
   views-load-g16-1, "the grade's views loaded in a test die, 72 of 72", f6cdacf, , , , , , , views-load-g16-1.rst
   g16-bench-1, "the grade's bench: 12 of 12 runs in both simulators, sign-off bench 19 of 19, 18 of 18 fault runs caught, ECO cases", a1f9fa7, , , , , , , g16-bench-1.txt
   signoff-1.4-1, "make signoff-1.4 on a clean clone: 1.1 to 1.3 exact, 1.4 passes 30 checks, fails the lock (file added later)", 37076af, +59.6, 0, +8.0 (FF), , 0 (deck), "18,281", signoff-1.4-1.txt
   signoff-g16-1, "make signoff (1.6 GHz grade) on a clean clone, SIGNOFF PASS, 29 checks, --record", da5772f, +25.4, 0, "+7.8 (FF)", , 0 (deck), "18,066 (sign-off's measure)", signoff-g16-1.txt
   own-checks-g16-1, "the grade's own checks and floorplan rules, all pass", da5772f, , , , , , , own-checks-g16-1.txt
   g16-drc-1, "DRC seeds 1 to 10 on the grade's layout, clean; with the sign-off's draw 510 of 840 windows", f6cdacf (working build equal to signoff-g16-1's), , , , , 0 (deck), , g16-drc-1.txt
   ci-g16-1, "CI rehearsal with the 1.6 GHz grade on a clean clone with an empty HOME: 23 passed, 0 failed, 79 min", 07840ec, , , , , , , ci-g16-1.txt
   release-6, "release bars of release 2.0 on the build of signoff-g16-1, SIGNOFF PASS, 30 checks, record 21 of 21", "e1853e1 (sources of da5772f)", +25.4, 0, "+7.8 (FF)", , 0 (deck), , release-6.txt
   signoff-1.4-2, "make signoff-1.4 on a clean clone: 1.1 to 1.3 exact, release 1.4 SIGNOFF PASS, 31 checks, own checks pass", 90de4c7, +59.6, 0, +8.0 (FF), , 0 (deck), "18,281", signoff-1.4-2.txt
   eco3-1, "ECO 3: the change, what failed on the way, and the figures of releases 1.5 and 2.1", "95cd1e3 to a793c2f", , , , , , , eco3-1.rst
   eco3-equiv-1, "ECO 3's netlist equal to the patched RTL in 24 s; bad netlist and bad names fail", "00bff26 (working build)", , , , , , , ../tools/logs/eco3-equiv-1.txt
   eco3-tests-1, "ECO 3's bench cases: release 1.4's RTL fails (16 and 13 errors), the patch passes, both simulators, both grades; 2 mutants caught", "95cd1e3 with 8dcab72's files", , , , , , , eco3-tests-1.txt
   eco3-paths-1, "ECO 3's touched paths on releases 1.4 and 1.5, own timer", "00bff26 (working build)", +50.4, 0, "+8.1 (FF)", , , , eco3-paths-1.txt
   views-load-eco3-1, "release 1.5's views loaded in a test die, 72 of 72", "00bff26 (working build)", , , , , , , views-load-eco3-1.txt
   signoff-g16-2, "the grade's first layout with ECO 3: SIGNOFF FAIL on crossings (a chain ends on a synchronizer's first stage)", "2f79fe4 (working build)", +53.3, 0, "+8.0 (FF)", , 0 (deck), "18,037", signoff-g16-2.txt
   signoff-g16-3, "the grade's layout with ECO 3 and the stitching fix, SIGNOFF PASS, 29 checks, --record", "a32c0b8 (working build)", +69.7, 0, "+8.0 (FF)", "58 edges, all with free tracks", 0 (deck), "17,986 (sign-off's measure)", signoff-g16-3.txt
   own-checks-g16-2, "release 2.1's own checks, all pass (reset windows restated)", "b23e015 (working build of signoff-g16-3)", , , , , , , own-checks-g16-2.txt
   views-load-g16-2, "release 2.1's views loaded in a test die, 72 of 72", "b23e015 (working build)", , , , , , , views-load-g16-2.txt
   g16-bench-faults-2, "the grade's nine faults on the copy with ECO 3, 18 of 18 caught", "a793c2f (working build)", , , , , , , g16-bench-faults-2.txt
   signoff-eco3-1, "make signoff-1.5: 1.1 to 1.4 exact, release 1.5 SIGNOFF PASS, 30 checks, --record", "b23e015 (working build)", +59.5, 0, "+8.0 (FF, shift)", , 0 (deck), "18,281", signoff-eco3-1.txt
   own-checks-eco3-1, "release 1.5's own checks, spare check, mask list and ECO 3's cases on both RTLs, all pass", "b23e015 (working build of signoff-eco3-1)", , , , , , , own-checks-eco3-1.txt
   release-7, "release bars of release 2.1 on the build of signoff-g16-3, SIGNOFF PASS, 30 checks, record 21 of 21", "b316e78 (sources of a32c0b8)", +69.7, 0, "+8.0 (FF)", , 0 (deck), , release-7.txt
   ci-eco3-1, "CI rehearsal with ECO 3's steps on a clean clone with an empty HOME: the first 21 steps passed before the stop; not ended", bbc0283, , , , , , , ci-eco3-1.txt

WNS and hold in the routed rows are from extracted parasitics, at SS for
setup and at the worst corner for hold. The function checks of the sign-off
(lock, design, bench, coverage, mutants) are in ``signoff-function-1.txt`` and
``signoff-mutants-1.txt`` to ``signoff-mutants-4.txt``: mutants went from 24 to
28 of 30, and from 16 to 20 of 20 in control logic, as the bench grew. The two
left (15 and 31) cannot be seen at the pins, as ``mutants-4.rst`` explains.

Empty cells were not measured in that run.

The early sign-off (constraints and taps, both modes) passed on the placed
designs of place-1 and place-4 (``early-1.txt``, ``early-2.txt``), and the
floorplan rule check passed on place-4 and failed as it should on its bad
settings (``check-floorplan-1.txt``).
