# Mistigris-NBR

Mistigris-NBR is the digital core of the bridge die in a high-capacity SSD
package. It sits between the drive controller's serial link, delivered by the
SerDes PCS as 128-bit words at 1.0 GHz each way, and eight flash PHY ports of
32 bits at 600 MHz, each serving two NAND dies. Inside it are the link layer
(deframer with CRC-32 and sequence check, framer with a replay buffer of four
SRAMs), a receive buffer of two SRAMs with per-port credits, a dispatch stage
on the 1.4 GHz core clock, eight port engines with two staging SRAMs each, and
an AXI4-Lite register block. It is one flat level, `nbr`, on ASAP7: 86,343
synthesized cells and 22 SRAMs.

![Routed layout](doc/layout.png)

The die is 559.8 x 143.4 um (core 555.5 x 139.1 um, 62.0% utilized at the
floorplan as the plan defines it). The six link SRAMs stand at the west end,
the port engines' SRAM pairs east of them in port order, the host pins on the
western third of the south edge and the die ports along the north edge.

The block is signed off and released. The current release is 1.2: release
1.1's routed layout with ECO 1, a functional change that makes a counter read
across a link reset return only the count before the clear, 0 or the count
since (interface, Registers, Global registers; plan of the change in
`doc/eco.rst`). `make signoff` from a clean checkout of commit a57162a,
with the build folder empty, rebuilt release 1.1's database byte for byte,
gave SIGNOFF PASS for it (run signoff-7) and for the ECO's configuration
(run signoff-eco1-1), and every one of the project's own checks passed on
both layouts. The release run of the ECO's configuration on that build (run
release-3) passed the release bars. Release 1.1 (commit 826b9fc, runs
signoff-6 and release-2) and 1.0 (7ee19c1) are listed under Releases below.
The RTL of `rtl/` is frozen at release 1.1; the ECO lives in `eco/` as
patches and a layout edit.

## Targets and results

Figures are those of release 1.2, from the clean-checkout run of the ECO's
configuration, signoff-eco1-1, and its own checks (own-checks-eco1-1, record
eco1-1 in `runs/`), and from the sizing run sizing-1. Release 1.1's figures
(signoff-6, record closure-2) differ only where a row says so. Setup is at SS
with 5% OCV and uncertainty, hold at each corner, both in the func and shift
modes, with extracted parasitics.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.4 GHz (714 ps) | met, setup slack +59.3 ps at SS (func; 1.1: +59.7) | signoff-eco1-1, slack |
| Hold, SS / TT / FF, both modes | not negative | +13.5 / +13.2 / +8.1 ps (FF in func and shift) | signoff-eco1-1, slack |
| Host link budgets | 400 ps in and out | met | signoff-eco1-1, slack and sdc |
| Die-port budgets | 750 ps in and out | met | signoff-eco1-1, slack and sdc |
| AXI4-Lite budgets | 785 ps in and out | met | signoff-eco1-1, slack and sdc |
| Hold buffers and delay cells | at most 6% of cell area | 1.89% (4,968 cells, 341 um2; the ECO added none) | own-checks-eco1-1, hold account |
| Insertion delay | at most 380 ps | 348.6 ps (clk_htx, SS) | own-checks-eco1-1, clock trees |
| Skew within each tree | at most 60 ps | 44.0 ps (clk_core, SS) | own-checks-eco1-1, clock trees |
| Skew clk_core to clk_ctl | at most 60 ps | 44.0 ps (SS) | own-checks-eco1-1, clock trees |
| SRAM clock advance | at most 20 ps | 18.0 ps (SS) | own-checks-eco1-1, clock trees |
| SLVT share | at most 28% of cells | 3.48% | own-checks-eco1-1, SLVT share |
| Static IR drop | at most 3% per rail | 1.04% VDD, 1.09% VSS (estimate: typical SRAM view, 4 mW an SRAM) | signoff-eco1-1, ir |
| ACK turnaround | at most 16 ns | 8.86 ns | signoff-eco1-1, bench |
| Link words with 7+ ports busy, RX and TX | 100% | 100%, 100% | signoff-eco1-1, bench |
| Words per port cycle when ready | 100% | 100% | signoff-eco1-1, bench |
| Size | about 85,000 cells | 86,343 synthesized (QUEUE_ENTRIES = 4); the patched RTL 86,518 | sizing-1, signoff-eco1-1 |
| Die area | 80,260 to 80,262 um2 | 80,261 um2 (559.818 x 143.370 um, frozen) | signoff-eco1-1, goals |
| Utilization at the floorplan | 62% | 62.00% | floorplan report |
| DRC, LVS, routing | clean | 0 markers outside stock rules, 0 router violations | signoff-eco1-1 |
| Coverage | 90% of lines and branches | 99.70% and 99.04% (patched RTL) | signoff-eco1-1, coverage |
| Mutants | 85% and 70% | 93.3% (28 of 30) and 100% (20 of 20) (patched RTL) | signoff-eco1-1, mutants |
| ECO 1 held to release 1.1 | pins, pin order, outline, placement and clock tree unchanged | 0 changes in each | signoff-eco1-1, frozen |
| ECO 1 bounds, set from the patch | at most 96 cells added, 0 removed, 200 nets rerouted | 85 added, 0 removed, 170 rerouted | signoff-eco1-1, goals |

Timing paths that touch the SRAMs rest on their typical-only view, and power
and IR drop on the 4 mW per SRAM that the specification gives, so those
figures are estimates.

Two skew figures are reported. The 60 ps limit is held to the project's
per-tree figure, over every register and SRAM clock pin of one functional
clock, and to clk_core with clk_ctl. The sign-off command's `clock_skew` is a
recorded figure without a bar, the widest spread of any one clock in any mode
and corner, which is the shift mode's test clock over all five trees at SS
(plan, Clock trees and cells).

## What is closed and what is open

Closed: the specification and its review table (rows R1 to R13, S1 to S6,
M1 to M3, B1 and F1 to F5), the Murphi models of the link and the port
engine, the full RTL, the twelve-run testbench with its reference model, the
constraints of both modes, the flow from synthesis to GDS on the frozen
outline with scan, clock trees, routing and the hold ECO rounds, the hand-off
views and their load test, the project's own checks, and the sign-off from a
clean checkout with the release bars (releases 1.0 and 1.1), and ECO 1 on
release 1.1's layout with its plan, review rows E1 to E7, bench, sign-off and
release bars (release 1.2).

Open:

- Two mutants survive (15 and 31 of the whole draw). Neither can be seen at
  the pins under the specification's clocks; the argument is in run
  mutants-4.
- The DRC deck runs on 168 of the die's 840 windows, as the sign-off command
  draws them. With 13 further draws (`make drc-draws`, run drc-draws-1) it
  has run on 539 windows of release 1.1's layout, all clean. 301 were never
  drawn: 184 lie mostly under SRAMs, and 111 hold standard-cell rows (mostly
  the sparse strip south of the port engines' SRAMs and the die's west and
  east edges).
- The SRAMs have typical timing views only; their paths and power are
  estimates.
- The equivalence proof runs with scan held off and without glitch or
  crossing checks, and 128 of 95,413 compare points of the sign-off's rtl
  check rest on random cycles (the CRC state).
- IR drop is fed over the block's M7 supply pins. The pitch of the die's M8
  straps is not stated, so the feed points where they cross are not modelled.
- A die port sustains one read request per cycle only while the PHY returns
  each word within six cycles (interface, Die ports).
- In release 1.0 the project's own timing read hold about 5 ps higher than
  the sign-off command, because the router's extraction gave 9.6% more
  capacitance than the sign-off's (run hold-gap-1). From 9dcdb5a on, every
  extraction runs in OpenROAD as the sign-off's does, and on release 1.1 the
  own hold account reads +8.1 ps at FF in both modes where sign-off reads
  +8.06 ps. On the layout of 7ee19c1 the own account read 0.2 ps less than
  sign-off at FF in shift with the same SPEF (+2.2 against +2.4 ps); that
  difference is not traced.
- The GDS carries the date of writing in its cell headers, so two builds of
  the same commit are equal in every other byte but not byte for byte.
- The Liberty views carry no OCV derate on their clock-to-output arcs, so the
  chip must derate them or time the block flat (integration notes, Loading
  the views). There is no shift-mode timing view.
- An RTL assertion (`a_ack_gray_step`) fires at 1 ns in a Verilator build with
  random initial values, before reset, so the bench does not run in that mode.
- ECO 1: the windows in which a link reset pin's edge may be taken by either
  of two clk_ctl edges rest on the layout and on the project's own check
  (`make check-reset-windows`). The sign-off does not time through the reset
  synchronizer's clear and set arcs, and the constraints' bounds on the reset
  pins (714 to 1,666 ps) alone would allow a slip of two edges.
- ECO 1: the bench's counter check has not run with real delays on a
  netlist. Some rises that it places 0.2 to 0.45 ns after a clk_ctl edge lie
  inside the rise windows of rst_core_n, rst_hrx_n and rst_htx_n, where a
  netlist with delays could take R1 one edge early. Its R13 rule assumes
  that the clk_hrx side leaves reset exactly 12 clk_hrx edges after the rise,
  where the interface promises at least eight cycles.
- ECO 1: no bench case reads a nonzero counter across a rst_ctl_n pulse,
  which the interface says leaves the counters unchanged. The early hold
  mutant reads the reset synchronizer across the hierarchy, so it runs in
  simulation only. On release 1.1 the crossing-skew test stops at the bench's
  limit of 20 errors, after three of the four pins.
- ECO 1 moved the worst setup path at SS to one from the register block
  (59.3 ps, 0.3 ps less than release 1.1's worst); the change was not traced.

## Releases

| Release | Commit | Sign-off from a clean checkout | Release run | Hold at FF | Notes |
|---|---|---|---|---|---|
| 1.2 | 09900a0 (sources of a57162a) | signoff-7 (1.1 rebuilt) and signoff-eco1-1 (ECO 1), SIGNOFF PASS | release-3 (ECO 1), SIGNOFF PASS | +8.1 ps | ECO 1: counter reads across a link reset |
| 1.1 | 826b9fc (sources of 9dcdb5a) | signoff-6, SIGNOFF PASS | release-2, SIGNOFF PASS | +8.1 ps | extraction as the sign-off's; views rebuilt |
| 1.0 | 7ee19c1 | signoff-5, SIGNOFF PASS | release-1, SIGNOFF PASS | +2.4 ps | first release |

The chip should take release 1.2. Against 1.1 it changes what a counter read
around a link reset returns and nothing else at the pins or in the registers.
Its layout is release 1.1's with 85 cells added (80 AND gates and 5 buffers),
none moved or removed, and 170 nets rerouted. The chip must reload the
netlist, the SPEF, the GDS, the Liberty views (which move by at most 0.3 ps)
and the stand-alone func SDC (its clk_ctl reference register changed). The
LEF, pin order, black box, shift SDC and scan chains are unchanged (run
views-load-3). Release 1.1's views stay in `views/`; software for a chip with
release 1.1 keeps its counter rule.

The views that the chip receives:

| View | Where | Built by |
|---|---|---|
| LEF abstract, Liberty at SS, TT and FF, stand-alone SDC of the func and shift modes, black-box Verilog, pin order, clock arrivals | `views/eco1/` (release 1.2) and `views/` (release 1.1), committed; the sign-off's rebuilt checks hold them equal to a fresh build | `make eco1-views-copy`; `make views`, then `make views-copy` |
| GDS, final netlist, SPEF (one for all corners) | `build/eco1/views/` (1.2), `build/nbr/views/` (1.1) | `make eco1-views`, `make views` |

To rebuild them, check out the release commit, point `build` at an empty
folder and run `make signoff`. From a clean checkout of a57162a it took
1 h 39 min (5,950 s) here (run signoff-7 and signoff-eco1-1: 15 cores, 47 GB, eight
threads, nothing else running), of which each whole sign-off took about
35 minutes (2,190 s for release 1.1, 2,004 s for ECO 1) and the flows, views and own checks the rest. The time follows the
cores' speed and load: a clean-checkout run of af22e47, which had one
sign-off where there are now two, took 1 h 46 min on another 15-core
machine, with the sign-off's routing check alone about 28 min. `make views`
alone takes a few minutes once `make finish` has run. The flow repeats
exactly at its pinned thread counts: the DEF, netlist, SPEF and text views
equal the ones that the release runs judged byte for byte, and the GDS
differs only in the dates in its cell headers. `doc/integration.rst` says
how to load the views, with the pin order, clocks, resets, scan chains and
the hold-fix account.

## Building

The tools the project needs are on the build machine: the sign-off command
`signoff` (the project's sign-off), a synthesis tool, a place-and-route tool that takes OpenROAD's
commands, a four-state simulator and an equivalence checker (which tool runs
each step, and their versions, are in `tools/README.rst`), and the open tools
Verilator, Yosys, OpenROAD, KLayout and rumur.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan (macros, pins, taps, power grid, scan flops), placement with scan chains |
| `make finish` | clock trees, routing, the ECO rounds, fill, GDS and the layout picture |
| `make bench` | every testbench run in Verilator and in the simulator |
| `make early` | the sign-off's constraint and tap checks on the placed design |
| `make check-floorplan` | the floorplan and scan rules on the placed design, and their failing case |
| `make equiv` | the equivalence proof of the last netlist against the RTL |
| `make own-checks` | clock trees, hold-fix account and its table by class and corner, SLVT share, scan shift, four-state reset check, the clock-pair report and the reset windows |
| `make views` | the hand-off views in `build/nbr/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, both modes' stand-alone SDC, black box, GDS, pin order and clock arrivals |
| `make views-copy`, `make views-doc` | the text views into the committed `views/`, and their tables into the integration notes |
| `make views-load` | the views loaded in a test die and timed against the block's own timing |
| `make signoff` | the whole flow from a clean build, the views, `signoff run signoff/nbr.toml` and the own checks, the check that release 1.1 rebuilt exactly, then ECO 1's build, views, `signoff run signoff/nbr_eco1.toml` and own checks |
| `make eco1` | ECO 1: the patched copy of the sources and its synthesis, the layout edit on release 1.1's database, fill, GDS and picture, in `build/eco1` |
| `make eco1-views`, `make eco1-views-copy`, `make eco1-views-doc` | ECO 1's views, their text copies in `views/eco1`, and their tables in the integration notes |
| `make eco1-own-checks`, `make eco1-equiv` | the own checks on the ECO layout, and its equivalence to the patched RTL |
| `make eco1-bench`, `make eco1-crossing`, `make eco1-hold-mutants` | the patched bench, the crossing-skew test on both RTLs, and the two hold mutants |
| `make check-reset-windows` | the link reset pins' windows against clk_ctl, held to the interface (also in the own checks) |
| `make release-rebuild` | release 1.1's final DEF and netlist against the ones that signoff-6 judged |
| `make model` | the Murphi models of the link and the port engine (outside CI) |

Every stage stores a database in `build/nbr` and is redone only when the
content of its inputs changes. The flow repeats exactly at its pinned thread
counts, so a clean build rebuilds the committed views. The test command for
CI is `bash .ci/run`. The tools are named, and their own options kept, in
`tools/` only.

## Documents

- `doc/plan.rst`: the specification, with its pipelines, crossings, resets,
  floorplan, clocking and the sizes and margins derived.
- `doc/interface.rst`: pins, flit format, link protocol, credits, die-port
  operations, registers and resets.
- `doc/integration.rst`: what the chip provides and receives.
- `doc/design_review.rst`: faults found in the plan, and what covers each.
- `doc/eco.rst`: ECO 1, the change on release 1.1's layout that makes up
  release 1.2.
- `runs/README.rst`: the table of runs and the record of each run that
  decided something.

## RTL freeze

The RTL is frozen as of commit 66a2827, the last change to `rtl/`, with
`QUEUE_ENTRIES` at 4. The outline is frozen with it, set by the flow and held
by the floorplan rule check and the sign-off's die-area goal:

| Figure | Value |
|---|---|
| Die | 559.818 x 143.370 um (80,261 um2) |
| Core | 555.498 x 139.050 um (77,242 um2) |
| Utilization at the floorplan | 62.00%: standard cells 16,694 um2, taps 299 um2 and SRAMs 30,899 um2 of the scan-inserted netlist, over the core area |
| Utilization of the final layout | 63.75% (after the clock trees, repair and hold buffers; layout of 9dcdb5a, run signoff-6) |

From here on an RTL change needs a reason from a report, a review or a
failing test. ECO 1 is such a change: it is kept as patches in `eco/`,
applied to a copy of the sources and made on release 1.1's layout, so that
`rtl/` and the flow still build release 1.1 exactly.
