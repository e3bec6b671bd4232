# Mistigris-NBR

Mistigris-NBR is the digital core of the bridge die in a high-capacity SSD
package. It sits between the drive controller's serial link, delivered by the
SerDes PCS as 128-bit words at 1.0 GHz each way, and eight flash PHY ports of
32 bits at 600 MHz, each serving two NAND dies. Inside it are the link layer
(deframer with CRC-32 and sequence check, framer with a replay buffer of four
SRAMs), a receive buffer of two SRAMs with per-port credits, a dispatch stage
on the 1.4 GHz core clock, eight port engines with two staging SRAMs each, and
an AXI4-Lite register block. It is one flat level, `nbr`, on ASAP7: 86,391
synthesized cells and 22 SRAMs.

![Routed layout](doc/layout.png)

The die is 559.8 x 143.4 um (core 555.5 x 139.1 um, 62.0% utilized at the
floorplan as the plan defines it). The six link SRAMs stand at the west end,
the port engines' SRAM pairs east of them in port order, the host pins on the
western third of the south edge and the die ports along the north edge.

The block is signed off: the sign-off command `signoff` gave SIGNOFF PASS on
the routed GDS in run signoff-2 (28 checks passed, none pending), and the
project's own checks pass (run own-checks-1). The RTL is frozen.

## Targets and results

Figures come from runs signoff-2 and own-checks-1 (layout of commit
d9d90c6, run from commit 57f95b4), and from the sizing run sizing-1. Setup is at
SS with 5% OCV and uncertainty, hold at each corner, both in the func and
shift modes, with extracted parasitics.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.4 GHz (714 ps) | met, setup slack +25.5 ps at SS (func); shift +4.3 ns | signoff-2, slack |
| Hold, SS / TT / FF, both modes | not negative | +34.9 / +24.3 / +14.3 ps | signoff-2, slack |
| Host link budgets | 400 ps in and out | met | signoff-2, slack and sdc |
| Die-port budgets | 750 ps in and out | met | signoff-2, slack and sdc |
| AXI4-Lite budgets | 785 ps in and out | met | signoff-2, slack and sdc |
| Hold buffers and delay cells | at most 6% of cell area | 5.60% (17,309 cells, 1,058 um2) | own-checks-1, hold account |
| Insertion delay | at most 380 ps | 360.8 ps (clk_htx, SS) | own-checks-1, clock trees |
| Skew within each tree | at most 60 ps | 41.4 ps (clk_core, SS) | own-checks-1, clock trees |
| Skew clk_core to clk_ctl | at most 60 ps | 44.6 ps (SS) | own-checks-1, clock trees |
| SRAM clock advance | at most 20 ps | 19.1 ps (SS) | own-checks-1, clock trees |
| SLVT share | at most 28% of cells | 3.45% | own-checks-1, SLVT share |
| Static IR drop | at most 3% per rail | 2.28% (estimate: typical SRAM view, 4 mW an SRAM) | signoff-2, ir |
| ACK turnaround | at most 16 ns | 8.86 ns | signoff-2, bench |
| Link words with 7+ ports busy, RX and TX | 100% | 100%, 100% | signoff-2, bench |
| Words per port cycle when ready | 100% | 100% | signoff-2, bench |
| Size | about 85,000 cells | 86,391 synthesized (QUEUE_ENTRIES = 4) | sizing-1, signoff-2 |
| Utilization at the floorplan | 62% | 62.00% (64.8% after tree, repair and hold) | floorplan report, signoff-2 |
| DRC, LVS, routing | clean | 0 markers outside stock rules, 0 router violations | signoff-2 |
| Coverage | 90% of lines and branches | 99.7% and 98.9% | signoff-2, coverage |
| Mutants | 85% and 70% | 93.3% (28 of 30) and 90% (18 of 20) | signoff-2, mutants |

Timing paths that touch the SRAMs rest on their typical-only view, and power
and IR drop on the 4 mW per SRAM that the specification gives, so those
figures are estimates.

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the
link and the port engine, the full RTL, the twelve-run testbench with its
reference model, the constraints of both modes, the flow from synthesis to
GDS with scan, clock trees, routing and the hold ECO rounds, the whole
sign-off and the project's own checks.

Open, and listed in the documents rather than in `signoff/pending` because
no check fails on them:

- Four mutants survive (15 and 31 of all, 91 and 105 of control logic). Each
  was traced, and none changes what the pins show within the specification's
  clocks (run signoff-mutants-3).
- The DRC deck runs on 168 of the die's 840 windows, as the sign-off command
  draws them, so most of the die has not been checked by it.
- The SRAMs have typical timing views only; their paths and power are
  estimates.
- The equivalence proof runs with scan held off and without glitch or
  crossing checks, and 128 of 95,414 compare points of the sign-off's rtl
  check rest on random cycles (the CRC state).
- IR drop is fed over the block's M7 supply pins. The pitch of the die's M8
  straps is not stated, so the feed points where they cross are not modelled.
- A die port sustains one read request per cycle only while the PHY returns
  each word within six cycles (interface, Die ports).
- The hold-buffer share (5.6%) leaves little room under the 6% limit.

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
| `make own-checks` | clock trees, hold-fix account, SLVT share, scan shift and four-state reset checks |
| `make views` | the hand-off views in `build/nbr/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, both modes' SDC, GDS and the pin order |
| `make signoff` | the whole flow from a clean build, `signoff run signoff/nbr.toml`, and the own checks |
| `make model` | the Murphi models of the link and the port engine (outside CI) |

Every stage stores a database in `build/nbr` and is redone only when the
content of its inputs changes. The test command for CI is `bash .ci/run`.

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
`QUEUE_ENTRIES` at 4. The frozen outline is:

| Figure | Value |
|---|---|
| Die | 559.818 x 143.370 um (80,261 um2) |
| Core | 555.498 x 139.050 um (77,242 um2) |
| Utilization at the floorplan | 62.00%: standard cells 16,694 um2, taps 299 um2 and SRAMs 30,899 um2 of the scan-inserted netlist, over the core area |
| Utilization of the final layout | 64.83% (after the clock trees, repair and hold buffers) |

From here on an RTL change needs a reason from a report, a review or a
failing test.
