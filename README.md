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

The block is signed off and released. `make signoff` from a clean checkout
of commit 9dcdb5a, with the build folder empty, gave SIGNOFF PASS (run
signoff-6: 29 checks passed, the die-area goal among them), and every one of
the project's own checks passed on the same build. The release run on that
build (run release-2, on 826b9fc, which adds only the records of signoff-6)
passed the release bars as well: SIGNOFF PASS, 30 checks, with the record of
19 figures held to `runs/signoff.csv`. That is release 1.1 (see Releases
below). Release 1.0, commit 7ee19c1, passed the same two runs (signoff-5,
release-1) but kept only 2.4 ps of hold at FF, because the flow's extraction
read hold about 5 ps high (run hold-gap-1). The RTL is frozen.

## Targets and results

Figures come from the clean-checkout run signoff-6 and its own checks
(commit 9dcdb5a, record closure-2 in `runs/`), and from the sizing run
sizing-1. Release 1.0's figures (signoff-5, commit 7ee19c1) are in record
closure-1; closure-2 sets the two side by side.
Setup is at SS with 5% OCV and uncertainty, hold at each corner, both in the
func and shift modes, with extracted parasitics.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.4 GHz (714 ps) | met, setup slack +59.7 ps at SS (func) | signoff-6, slack |
| Hold, SS / TT / FF, both modes | not negative | +13.5 / +13.2 / +8.1 ps (FF in func and shift) | signoff-6, slack |
| Host link budgets | 400 ps in and out | met | signoff-6, slack and sdc |
| Die-port budgets | 750 ps in and out | met | signoff-6, slack and sdc |
| AXI4-Lite budgets | 785 ps in and out | met | signoff-6, slack and sdc |
| Hold buffers and delay cells | at most 6% of cell area | 1.89% (4,968 cells, 341 um2) | signoff-6 own checks, hold account |
| Insertion delay | at most 380 ps | 348.6 ps (clk_htx, SS) | signoff-6 own checks, clock trees |
| Skew within each tree | at most 60 ps | 44.0 ps (clk_core, SS) | signoff-6 own checks, clock trees |
| Skew clk_core to clk_ctl | at most 60 ps | 44.0 ps (SS) | signoff-6 own checks, clock trees |
| SRAM clock advance | at most 20 ps | 18.0 ps (SS) | signoff-6 own checks, clock trees |
| SLVT share | at most 28% of cells | 3.48% | signoff-6 own checks, SLVT share |
| Static IR drop | at most 3% per rail | 1.04% VDD, 1.09% VSS (estimate: typical SRAM view, 4 mW an SRAM) | signoff-6, ir |
| ACK turnaround | at most 16 ns | 8.86 ns | signoff-6, bench |
| Link words with 7+ ports busy, RX and TX | 100% | 100%, 100% | signoff-6, bench |
| Words per port cycle when ready | 100% | 100% | signoff-6, bench |
| Size | about 85,000 cells | 86,343 synthesized (QUEUE_ENTRIES = 4) | sizing-1, signoff-6 |
| Die area | 80,260 to 80,262 um2 | 80,261 um2 (559.818 x 143.370 um, frozen) | signoff-6, goals |
| Utilization at the floorplan | 62% | 62.00% | floorplan report |
| DRC, LVS, routing | clean | 0 markers outside stock rules, 0 router violations | signoff-6 |
| Coverage | 90% of lines and branches | 99.70% and 99.04% | signoff-6, coverage |
| Mutants | 85% and 70% | 93.3% (28 of 30) and 100% (20 of 20) | signoff-6, mutants |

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
clean checkout with the release bars (releases 1.0 and 1.1).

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

## Releases

| Release | Commit | Sign-off from a clean checkout | Release run | Hold at FF | Notes |
|---|---|---|---|---|---|
| 1.1 | 826b9fc (sources of 9dcdb5a) | signoff-6, SIGNOFF PASS | release-2, SIGNOFF PASS | +8.1 ps | extraction as the sign-off's; views rebuilt |
| 1.0 | 7ee19c1 | signoff-5, SIGNOFF PASS | release-1, SIGNOFF PASS | +2.4 ps | first release |

The chip should take release 1.1. Against 1.0 it changes no RTL, outline,
pin or scan chain. Its layout has 621 more hold cells, the Liberty views,
both stand-alone SDCs and the clock arrivals were rebuilt from it, its SPEF is
the sign-off's own extraction, and clk_ctl may lead clk_core at the pins by
9 ps, not 15 (integration notes, clk_core and clk_ctl). The LEF, black box
and pin order are unchanged (run views-load-2).

The views that the chip receives:

| View | Where | Built by |
|---|---|---|
| LEF abstract, Liberty at SS, TT and FF, stand-alone SDC of the func and shift modes, black-box Verilog, pin order, clock arrivals | `views/`, committed; the sign-off's rebuilt check holds them equal to a fresh build | `make views`, then `make views-copy` |
| GDS, final netlist, SPEF (one for all corners) | `build/nbr/views/` | `make views` |

To rebuild them, check out the release commit, point `build` at an empty
folder and run `make signoff` (about an hour on 8 cores; `make views` alone
once `make finish` has run). The flow repeats exactly at its pinned thread
counts: the DEF, netlist, SPEF and text views equal the ones that the release
runs judged byte for byte, and the GDS differs only in the dates in its cell
headers. `doc/integration.rst` says how to load the views, with the pin
order, clocks, resets, scan chains and the hold-fix account.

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
| `make own-checks` | clock trees, hold-fix account and its table by class and corner, SLVT share, scan shift, four-state reset check and the clock-pair report |
| `make views` | the hand-off views in `build/nbr/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, both modes' stand-alone SDC, black box, GDS, pin order and clock arrivals |
| `make views-copy`, `make views-doc` | the text views into the committed `views/`, and their tables into the integration notes |
| `make views-load` | the views loaded in a test die and timed against the block's own timing |
| `make signoff` | the whole flow from a clean build, the views, `signoff run signoff/nbr.toml`, and the own checks |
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
failing test.
