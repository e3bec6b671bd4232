# Mistigris-NBR

Mistigris-NBR is the digital core of the bridge die in a high-capacity SSD
package. It sits between the drive controller's serial link, delivered by the
SerDes PCS as 128-bit words at 1.0 GHz each way, and eight flash PHY ports of
32 bits at 600 MHz, each serving two NAND dies. Inside it are the link layer
(deframer with CRC-32 and sequence check, framer with a replay buffer of four
SRAMs), a receive buffer of two SRAMs with per-port credits, a dispatch stage
on the 1.4 GHz core clock, eight port engines with two staging SRAMs each, and
an AXI4-Lite register block. It is one flat level, `nbr`, on ASAP7: about
86,000 cells and 22 SRAMs.

![Routed layout](doc/layout.png)

The layout is 572.7 x 146.3 um. The six link SRAMs stand at the west end,
the port engines' SRAM pairs east of them in port order, the host pins on the
western third of the south edge and the die ports along the north edge.

**The block is not signed off.** The open items are listed below and in
`signoff/pending`.

## Targets and results

FIGURES_TABLE

## What is closed and what is open

STATUS_TEXT

## Building

The tools the project needs are on the build machine: the sign-off command
`signoff`, a synthesis tool, a place-and-route tool that takes OpenROAD's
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
