# Mistigris-NBR

Mistigris-NBR is the digital core of the bridge die in a high-capacity SSD
package. It sits between the drive controller's serial link, delivered by the
SerDes PCS as 128-bit words at 1.0 GHz each way, and eight flash PHY ports of
32 bits at 600 MHz, each serving two NAND dies. Inside it are the link layer
(deframer with CRC-32 and sequence check, framer with a replay buffer of four
SRAMs), a receive buffer of two SRAMs with per-port credits, a dispatch stage
on the core clock (1.4 GHz, or 1.6 GHz in the faster grade), eight port engines with two staging SRAMs each, and
an AXI4-Lite register block. It is one flat level, `nbr`, on ASAP7: 86,343
synthesized cells and 22 SRAMs.

![Routed layout of the 1.4 GHz grade](doc/layout.png)

The die is 559.8 x 143.4 um (core 555.5 x 139.1 um, 62.0% utilized at the
floorplan as the plan defines it). The six link SRAMs stand at the west end,
the port engines' SRAM pairs east of them in port order, the host pins on the
western third of the south edge and the die ports along the north edge.

The block comes in two grades. The 1.6 GHz grade, release 2.1, is the
current one: release 1.5's function closed with clk_core at 625 ps and
clk_ctl at 1,250 ps on the same outline, pins and pin order, a new layout
from the RTL with every mask new (`doc/grade_1g6.rst`). `make signoff`
signs it off (run signoff-g16-3, SIGNOFF PASS), and the release bars
passed on the same build (run release-7), so b316e78 is release 2.1. The
1.4 GHz grade,
releases 1.0 to 1.5, stays buildable and signed off as released:
`make signoff-1.5` rebuilds releases 1.1 to 1.4 byte for byte and signs off
release 1.5 (run signoff-eco3-1); the release bars have not yet run on
release 1.5.

Release 1.5 is release 1.4's routed layout with ECO 3, which mends two
faults of the RTL in both grades: the host's ack and NAK are taken only from
flits received while the link is up, so a bridge flit lost early in a new
link is sent again, and the AXI4-Lite readies close on the synchronous
clk_ctl reset, so every AXI4-Lite output changes only on a clk_ctl edge. On
release 1.4's layout it is one spare OR2 and four moved pins, in V1 and M2
to M7 alone (`doc/eco3.rst`); the 1.6 GHz grade takes the same RTL patch in
its new layout. Release 1.4 is release 1.3's routed layout with ECO 2, which
makes bit 1 of LINK_STATUS a sticky link-lost bit from seven spare cells, in
V1 and M2 to M7 alone, with no cell added, removed or moved
(`doc/eco2.rst`). Release 1.3 is release 1.2's routed layout with 1,989
spare cells in 99 clusters, tied off and ready for a later change in metal
and vias alone, and nothing else changed in function, cells or clock trees
(`doc/spares.rst`). Release 1.2 is release 1.1's layout with ECO 1, a
functional change that makes a counter read across a link reset return only
the count before the clear, 0 or the count since (`doc/eco.rst`). The runs
are listed under Releases below. The RTL of `rtl/` is frozen at release 1.1;
ECO 1 to ECO 3 live in `eco/` as patches and layout edits, the spare cells
in `spares/` as tables and a layout edit, and the 1.6 GHz grade in `grade/`
(the sources copy with the three ECOs' patches and the grade's bench
patch), `constraints/nbr_1g6_*.sdc`, `flow/nbr_1g6/` and
`signoff/nbr_1g6.toml`.

## The 1.6 GHz grade (release 2.1)

![Routed layout of the 1.6 GHz grade](doc/layout_1g6.png)

The layout of the run signoff-g16-3 (`make g16-layout-image`): the
floorplan is the 1.4 GHz grade's, every cell placed and routed anew.

Figures are from the run signoff-g16-3 and its own checks (own-checks-g16-2),
on the working build of the sources of a32c0b8. Setup is at SS with 5% OCV
and uncertainty, hold at each corner, in both modes, with extracted
parasitics.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.6 GHz (625 ps), clk_ctl 1,250 ps | met, setup slack +69.7 ps at SS (func) | signoff-g16-3, slack |
| Hold, SS / TT / FF, both modes | not negative | +20.8 / +14.8 / +8.0 ps (the same in both modes) | signoff-g16-3, slack |
| Port budgets: host link, die ports, AXI4-Lite | 400, 750, 785 ps in and out | met | signoff-g16-3, slack and sdc |
| clk_ctl against clk_core at the pins | 40 ps late, 9 ps early | met: ctl-to-core setup 124.8 ps at SS, core-to-ctl hold 49.5 ps and ctl-to-core hold 17.2 ps at FF | own-checks-g16-2, clock pairs |
| Hold buffers and delay cells | at most 6% of cell area | 1.45% (3,909 cells, 260.1 um2) | own-checks-g16-2, hold account |
| Insertion delay | at most 380 ps | 356.8 ps (clk_htx, SS) | own-checks-g16-2, clock trees |
| Skew within each tree, and clk_core with clk_ctl | at most 60 ps | 38.5 ps (clk_core, SS); 38.5 ps together at SS | own-checks-g16-2, clock trees |
| SRAM clock advance | at most 20 ps | 18.8 ps (SS) | own-checks-g16-2, clock trees |
| SLVT share | at most 28% of cells | 5.15% | own-checks-g16-2, SLVT share |
| Static IR drop | at most 3% per rail | 1.13% (estimate: typical SRAM view, 4 mW an SRAM) | signoff-g16-3, ir |
| ACK turnaround | at most 16 ns | 8.93 ns | signoff-g16-3, bench |
| Link words with 7+ ports busy, RX and TX; port words | 100% | 100%, 100%; 100% | signoff-g16-3, bench |
| Die area | 80,260 to 80,262 um2 | 80,261 um2 (the 1.4 GHz grade's outline) | signoff-g16-3, goals |
| Utilization | reported, not bound | 63.67% (release 1.5: 64.06%) | signoff-g16-3, placement |
| DRC, LVS, routing | clean | 0 markers outside stock rules, 0 router violations | signoff-g16-3 |
| Coverage, mutants | 90%; 85% and 70% | 99.71% lines, 98.88% branches; 90.0% and 100% | signoff-g16-3 |
| Leakage and power at the workload | none | 2.968 mW leakage, 222.0 mW in all | signoff-g16-3, power |

The grade's flow is the 1.4 GHz grade's at the new constraints, with the
clock-pair window carried as inter-clock uncertainty in the flow's
constraints; it meets the period by faster thresholds (SLVT 3.4% to 5.2% of
cells), not by size. The first layout with ECO 3 failed only the sign-off's
crossings check, because a scan chain ended on a synchronizer's first stage
behind an inverter (run signoff-g16-2); the grade's scan stitching now looks
through inverters and buffers. The figures against release 1.5, the plan by
class, and the crossing bounds are in `doc/grade_1g6.rst`; the bench's new
periods and phases are derived in `doc/grade_1g6_bench.rst`; what the chip
must know is in `doc/integration_1g6.rst`.

## Targets and results of the 1.4 GHz grade

Figures are those of release 1.5, from the run of the ECO 3 configuration,
signoff-eco3-1, and its own checks (own-checks-eco3-1, record eco3-1 in
`runs/`), and from the sizing run sizing-1. Release 1.4's figures
(signoff-eco2-1, record eco2-1) differ only where a row says so. Setup is at
SS with 5% OCV and uncertainty, hold at each corner, both in the func and
shift modes, with extracted parasitics.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.4 GHz (714 ps) | met, setup slack +59.5 ps at SS (func; 1.4: +59.6) | signoff-eco3-1, slack |
| Hold, SS / TT / FF, both modes | not negative | +13.7 / +13.3 / +8.0 ps (FF in shift; as 1.4) | signoff-eco3-1, slack |
| Host link budgets | 400 ps in and out | met | signoff-eco3-1, slack and sdc |
| Die-port budgets | 750 ps in and out | met | signoff-eco3-1, slack and sdc |
| AXI4-Lite budgets | 785 ps in and out | met | signoff-eco3-1, slack and sdc |
| Hold buffers and delay cells | at most 6% of cell area | 1.86% with the spares in the cell area, 1.89% without (4,968 cells, 341 um2; none added since 1.1) | own-checks-eco3-1, hold account |
| Insertion delay | at most 380 ps | 348.6 ps (clk_htx, SS) | own-checks-eco3-1, clock trees |
| Skew within each tree | at most 60 ps | 44.0 ps (clk_core, SS); clk_ctl 19.0 ps | own-checks-eco3-1, clock trees |
| Skew clk_core to clk_ctl | at most 60 ps | 44.0 ps (SS) | own-checks-eco3-1, clock trees |
| SRAM clock advance | at most 20 ps | 18.0 ps (SS) | own-checks-eco3-1, clock trees |
| SLVT share | at most 28% of cells | 3.41% (the spares are RVT) | own-checks-eco3-1, SLVT share |
| Static IR drop | at most 3% per rail | 1.04% VDD, 1.09% VSS, as 1.4 (estimate: typical SRAM view, 4 mW an SRAM) | signoff-eco3-1, ir |
| ACK turnaround | at most 16 ns | 8.86 ns | signoff-eco3-1, bench |
| Link words with 7+ ports busy, RX and TX | 100% | 100%, 100% | signoff-eco3-1, bench |
| Words per port cycle when ready | 100% | 100% | signoff-eco3-1, bench |
| Size | about 85,000 cells | 86,343 synthesized (QUEUE_ENTRIES = 4); release 1.5's RTL 86,494 | sizing-1, signoff-eco3-1 |
| Die area | 80,260 to 80,262 um2 | 80,261 um2 (559.818 x 143.370 um, frozen) | signoff-eco3-1, goals |
| Utilization at the floorplan | 62% | 62.00% | floorplan report |
| Utilization of the final layout | none | 64.06% (63.76% without the spares) | signoff-eco3-1, placement |
| DRC, LVS, routing | clean | 0 markers outside stock rules, 0 router violations | signoff-eco3-1 |
| Coverage | 90% of lines and branches | 99.71% and 99.04% (release 1.5's RTL) | signoff-eco3-1, coverage |
| Mutants | 85% and 70% | 90.0% (27 of 30) and 100% (20 of 20) | signoff-eco3-1, mutants |
| Release 1.4 held by ECO 3 | base layers, placement, ports, pins, pin order, outline and clock tree unchanged; V7 to M9 unchanged | 0 changes in each | signoff-eco3-1, frozen |
| ECO 3 bounds, set before the run | 0 cells added, removed, moved or resized, at most 8 nets rerouted | 0, 0, 0, 0 and 8 | signoff-eco3-1, goals |
| ECO 3 masks | V1 and M2 to M7 only | V1 and M2 to M7 (12 layers) | make eco3-mask-list on the build of signoff-eco3-1 |
| Spare distance bound | every register within 30 um of a spare of each kind | at most 28.8 um (OR2) with the eight spares of ECO 2 and ECO 3 used; reset flop 17.5 um | own-checks-eco3-1, spare report |
| Leakage and power at the workload | none | 2.9369 mW leakage, 209.91 mW in all, as 1.4 | signoff-eco3-1, power |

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
release bars (release 1.2), and the spare cells on release 1.2's layout with
their plan, review rows SC1 to SC6, own check, sign-off and release bars
(release 1.3), and the 1.6 GHz grade with its plan, review rows G1 to G4
and GR1 to GR12, bench patch and its nine faults, layout, views and load
test, own checks and the sign-off from a clean checkout (release 2.0), and
ECO 3 with its bench cases and mutants, review rows ER1 to ER4, the
metal-only edit on release 1.4's layout and its sign-off (release 1.5), and
the grade's new layout with it and its sign-off (release 2.1).

Open in the 1.6 GHz grade:

- The bench sees less at the new ratios than release 1.4's bench does, and
  each gap is listed in `doc/grade_1g6_bench.rst` (Gaps): the release side
  of the counter read table cannot be observed, the R13 and R14 reads and
  ECO 1's F2-sample watched rounds happen only by chance, each run sees
  four clk_hrx phases against clk_ctl, the aimed LINK_STATUS reads keep as
  little as 0.5 ps from a clk_ctl edge for some phases, the LINK_STATUS
  reference's 0.5 ps tie allowance leaves one edge per drop unjudged for
  four start offsets in 1,000 (review row GR5), and a short rst_nand_n
  pulse can be placed 16 ps shorter than one clk_nand cycle (row GR6).
- ECO 2's new bench cases have still run on netlists in zero delay only.
- Mutants 8, 15 and 25 survive on the sources of releases 1.5 and 2.1 (27 of
  30 against a bar of 26). Mutant 8, the reset value of bit 2 of the
  transmitter's `credit_sent_gray`, is new in the draw of these sources,
  and why no run sees it is not traced.
- The project's timer reads paths within one clock 4 to 9 ps differently
  from the sign-off (review row GR4); the grade's figures are the
  sign-off's, and the cause is not traced.
- On release 2.1's layout the DRC deck has run only on the sign-off's own
  draw of 168 of the 840 windows, all clean (signoff-g16-3). The ten
  further draws of release 2.0's layout (run g16-drc-1) do not carry over to
  the new layout, and `make g16-drc-draws` has not run on it.
- The link reset pins' windows against clk_ctl moved with the new layout
  (rst_nand_n by up to 180 ps against the 1.4 GHz grade's), and the chip's scan patterns must be
  generated for the grade's chains.
- The ctl-to-core paths carry the CREDIT_LIMIT compare inside the crossing.
  The grade meets the window with 84.8 ps to spare (ctl-to-core setup
  124.8 ps at SS against 40 ps), so the clk_core copy of the limits (review
  row GR1) was not made.

Open in both grades, from ECO 3:

- Undoing only the NAK half of ECO 3 passes every bench run: a stale NAK
  finds no flit held and is dropped (review row ER3). The gate stays.
- The guards that make the stale-ack test non-vacuous (stale flits and a
  NAK arrived, the PROTOCOL_ERRORS count, the NAK's ack, seq 0 first) have
  not been seen to fail, and the test's placement of stale flits rests on
  the clk_hrx side leaving reset at the 12th edge, exact only in zero-delay
  simulation. The new cases have not run on a netlist.
- The bench's check of an AXI4-Lite response with no request in flight is
  left out for three clk_ctl edges after each fall of rst_ctl_n, since a
  transfer taken at F1 or F2 may now be answered.
- A host INIT reply that arrives while rst_ctl_n holds the register group in
  reset is dropped and counted in PROTOCOL_ERRORS, because the session
  number is not ready; the bridge sends no INIT then, and the interface does
  not state this case.

Open in the 1.4 GHz grade:

- Release 1.5: the capture logic of the ack enable, the NAK event and the
  readies changed, so the chip's scan patterns must be simulated again or
  regenerated. The readies' clock-to-output arcs moved by up to +33.0 ps
  (`s_axi_arready` at SS) and the ack and NAK paths lost 58 ps of setup
  at SS to the spare OR2, all inside their budgets (run eco3-paths-1).
- Release 1.5: the DRC deck has run on the sign-off's own draw of 168
  windows; the windows that ECO 3's wiring passes through have not been
  checked for coverage, and `make eco2-drc-draws` has not run on it.

- Release 1.4 allows clk_ctl 8 ps early, not the 9 ps stated since release
  1.1: its layout reads 8.5 ps of ctl-to-core hold at FF (review row GR2);
  the 1.0 ps drop from release 1.3 is not traced.

- Mutants survive in the whole draw: 15 and 31 (argued in run mutants-4),
  and on release 1.4's sources also 25, which neither release 1.3's bench
  nor 1.4's kills and which no pin sequence can show; release 1.3's
  sign-off had proved it equivalent and redrawn it, and on 1.4 that proof
  ran out of its time (record eco2-1). The draw is at 27 of 30 against a
  bar of 26.
- The DRC deck runs on 168 of the die's 840 windows, as the sign-off command
  draws them. With 13 further draws (`make drc-draws`, run drc-draws-1) it
  has run on 539 windows of release 1.1's layout, all clean. 301 were never
  drawn: 184 lie mostly under SRAMs, and 111 hold standard-cell rows (mostly
  the sparse strip south of the port engines' SRAMs and the die's west and
  east edges). On release 1.4's layout the sign-off's own draw and five
  further draws (seeds 1, 3, 5, 12 and 13; `make eco2-drc-draws`, runs
  eco2-drc-1 and eco2-drc-2) ran clean on 438 of the 840 windows, all 20
  windows that ECO 2's wiring passes through among them; 402 windows of
  release 1.4's layout, 184 of them mostly under SRAMs, have not had the
  deck.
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
- Release 1.3: to reach the spares' pins the router moved 244 signal nets of
  release 1.2 (nets_rerouted 442 with the 198 tie nets, bound 500), where
  the plan wanted only the tie nets routed. Clock nets were held and none
  changed. Holding every net left 28 to 43 spare pins without access (record
  spares-1).
- Release 1.3: tie wires and the moved signal wires can run beside a clock
  wire. Some clock arrivals moved by 0.1 ps (each tree's insertion and
  spread are release 1.2's). Keeping them a track off every clock wire was
  tried and moved 43,665 nets, so it is not done.
- Release 1.3: the Liberty views moved (at most 2.9 ps on a table, 0.4 ps on
  any interface's worst slack, run views-load-4), so the chip reloads them;
  the LEF holds release 1.2's lines in another order.
- Release 1.3: the hold moves at TT (+0.1 ps) and at FF in the shift mode
  (-0.02 ps) are not traced; the move at SS (+0.18 ps) is (record spares-1).
- Release 1.4: the link-lost flop (`spare_c20_dff_1`) is not scanned, and
  the flop with the AND2, NOR2 and OA21 before it and the INV and AND2
  after it are untested by a full-scan pattern set. The chains and scan
  view are release 1.3's, but the chip's patterns must be simulated again
  with the flop as a non-scan cell (review row EC1).
- Release 1.4: the clock leaf that gained the flop was routed again whole
  (a new sink needs wire on its leaf). Its 33 old sinks arrive 0.9 to 3.2 ps
  later at SS, and the leaf's spread went from 1.8 to 3.6 ps (record eco2-1).
- Release 1.4: the sign-off's frozen check holds V7 to M9 by its layer
  list, but not M1, because it counts each new V1 as an M1 change. M1 is
  held by the check's base layers and by the mask list, whose XOR finds no
  M1 shape changed.
- Release 1.4: the new bench cases have run on netlists in zero delay only.
  The simulator reads SDF, but the bench drives and samples on the clock
  edge, which a netlist with clock insertion takes a cycle early. The
  priority mutant is caught only when a set and a clear meet by chance in
  the back-to-back reads (2 to 5 times a run over seeds 1 to 12).

## Releases

| Release | Commit | Sign-off from a clean checkout | Release run | Hold at FF | Notes |
|---|---|---|---|---|---|
| 2.1 (1.6 GHz grade) | b316e78 (sources of a32c0b8) | signoff-g16-3 (working build), SIGNOFF PASS | release-7, SIGNOFF PASS, record 21 of 21 | +8.0 ps | ECO 3 in a new layout; replaces 2.0 |
| 1.5 | sources of b23e015, records in b316e78 | signoff-eco3-1 (working build; 1.1 to 1.4 rebuilt exactly), SIGNOFF PASS | not run: the release bars of release 1.5 have not run yet | +8.0 ps | ECO 3: host ack only while the link is up, AXI readies on the synchronous reset; metal only |
| 2.0 (1.6 GHz grade) | e1853e1 (sources of da5772f) | signoff-g16-1, SIGNOFF PASS | release-6, SIGNOFF PASS | +7.8 ps | release 1.4's function at 1.6 GHz, new layout, link-lost flop scanned |
| 1.4 | 8d2ada2 (sources of 5c40ee0) | signoff-eco2-1 (1.1, 1.2 and 1.3 rebuilt exactly), SIGNOFF PASS | release-5, SIGNOFF PASS | +8.0 ps | ECO 2: LINK_STATUS link-lost bit, metal only |
| 1.3 | 50d8294 (sources of 1f0e129) | signoff-spares-1 (1.1 and 1.2 rebuilt exactly), SIGNOFF PASS | release-4, SIGNOFF PASS | +8.0 ps | spare cells for metal-only changes |
| 1.2 | 09900a0 (sources of a57162a) | signoff-7 (1.1 rebuilt) and signoff-eco1-1 (ECO 1), SIGNOFF PASS | release-3 (ECO 1), SIGNOFF PASS | +8.1 ps | ECO 1: counter reads across a link reset |
| 1.1 | 826b9fc (sources of 9dcdb5a) | signoff-6, SIGNOFF PASS | release-2, SIGNOFF PASS | +8.1 ps | extraction as the sign-off's; views rebuilt |
| 1.0 | 7ee19c1 | signoff-5, SIGNOFF PASS | release-1, SIGNOFF PASS | +2.4 ps | first release |

A chip built for the 1.6 GHz clock takes release 2.1, which has release
1.5's function, the outline, pins, pin order, LEF and black box of every
release, and its own Liberty views, SDC, arrival tables, netlist, DEF, SPEF
and GDS (`views/nbr_1g6` and `build/g16/views`, `make g16-views-copy`). Its
link reset windows and scan chains are its own, and the link-lost register
is scanned (`doc/integration_1g6.rst`). Release 2.0 has the two faults that
ECO 3 mends. To rebuild release 2.1, check out its commit, point `build` at
an empty folder and run `make signoff`; the whole sign-off took 45 minutes
here (run signoff-g16-3).

For the 1.4 GHz clock the chip should take release 1.5 once its release
bars pass; its sign-off passed (run signoff-eco3-1), and release 1.4 has the
two faults that ECO 3 mends. Against 1.4 it
takes the host's ack and NAK only from flits received while the link is up
and closes the AXI4-Lite readies on the synchronous clk_ctl reset, made from
one spare OR2 and four moved pins in V1 and M2 to M7 alone: the masks of
those 12 layers change and no other (`make eco3-mask-list`). The chip
reloads the netlist, DEF, SPEF and GDS, the Liberty views (the readies'
clock-to-output arcs move by up to +33.0 ps), the func SDC, whose clk_ctl
reference register moved, and the spare view, from `views/eco3` and
`build/eco3/views`; the LEF, pin order, black box, shift SDC and arrival
tables are release 1.4's, and the scan patterns must be simulated again
(`doc/integration.rst`). Release 1.4 against 1.3 adds the link-lost bit in
LINK_STATUS (bit 1; releases 1.3 and earlier read 0 there), made from
seven spare cells in V1 and M2 to M7 alone. The masks of ECO 2's 12 layers
change and no other (`make mask-list`). The chip reloads the netlist, DEF,
SPEF and GDS, the Liberty views (clk_ctl's minimum period at SS rises from
1,098.0 to 1,130.3 ps; arcs move by at most 2.8 ps), the func SDC and func
arrival table, whose clk_ctl reference register moved, and the spare view,
from `views/eco2` and `build/eco2/views`. The LEF is release 1.3's byte for
byte; the shift SDC, pin order, black box, shift arrivals and scan chains
are release 1.2's. The link-lost flop is not scanned, so the chip's scan
patterns must be simulated again with it as a non-scan cell. Release 1.3
against 1.2 adds 1,989 spare cells in
99 clusters, tied off and driving nothing, for a later change in metal and
vias alone; the function, the registers, the cells of release 1.2 and their
places and the clock trees are unchanged, 8,293 fillers under the spares
went and 754 came back around them, and 442 nets were routed (198 new tie
nets, 244 signal nets moved to reach the spares' pins). The chip must reload
the netlist, the DEF and GDS, the SPEF, the Liberty views (which move by at
most 2.9 ps on a table and 0.4 ps on any interface's worst slack) and the
func arrival table, from `views/spares` and `build/spares/views`. The LEF
holds release 1.2's lines in another order; the SDC, pin order, black box,
shift arrivals and scan chains are release 1.2's (runs views-load-4 and
signoff-spares-1). The spare view `views/spares/spare_cells.csv` lists every
spare for the chip's ECO team, and the integration notes say how a
metal-only change uses them. Against 1.1, release 1.2 changed what a counter
read around a link reset returns (ECO 1); software for a chip with release
1.1 keeps its counter rule.

The views that the chip receives:

| View | Where | Built by |
|---|---|---|
| LEF abstract, Liberty at SS, TT and FF, stand-alone SDC of the func and shift modes, black-box Verilog, pin order, clock arrivals | release 2.1: `views/nbr_1g6/`; release 1.5: `views/eco3/` (Liberty, func SDC, func arrivals, spare view) with the LEF from `views/spares/` and the rest from `views/eco1/`; release 1.4: `views/eco2/` (Liberty, func SDC, func arrivals, spare view) with the LEF from `views/spares/` and the rest from `views/eco1/`; release 1.3: `views/spares/` (LEF, Liberty, func arrivals, spare view) with the rest from `views/eco1/`; `views/eco1/` (release 1.2) and `views/` (release 1.1); committed, and the sign-off's rebuilt checks hold them equal to a fresh build | `make g16-views-copy`; `make eco3-views-copy`; `make eco2-views-copy`; `make spares-views`, `make spare-view-copy`; `make eco1-views-copy`; `make views`, then `make views-copy` |
| GDS, final netlist, SPEF (one for all corners) | `build/g16/views/` (2.1), `build/eco3/views/` (1.5), `build/eco2/views/` (1.4), `build/spares/views/` (1.3), `build/eco1/views/` (1.2), `build/nbr/views/` (1.1) | `make g16-views`, `make eco3-views`, `make eco2-views`, `make spares-views`, `make eco1-views`, `make views` |

To rebuild releases 1.0 to 1.5, check out the release commit, point
`build` at an empty folder and run `make signoff` (from 37076af on, `make
signoff-1.4`, and for release 1.5 `make signoff-1.5`, whose whole sign-off
took 51 minutes here, run signoff-eco3-1). From a clean checkout of 5c40ee0 it took
2 h 51 min (10,261 s) here (run signoff-eco2-1: 15 cores, 47 GB, eight
threads), with the CI rehearsal and three DRC draws running beside it for
most of that time; the one whole sign-off took 84 minutes (5,057 s) of it.
The clean run of 1f0e129 (release 1.3, signoff-spares-1), with less
running beside it, took 1 h 43 min, of which the flows took 34 minutes, the
whole sign-off 58 and the own checks 11. The time follows the cores' speed and load: the clean run
of a57162a, which signed off releases 1.1 and 1.2 in two whole sign-offs,
took 1 h 39 min, and one of af22e47 took 1 h 46 min on another 15-core
machine. `make signoff-1.1` and `make signoff-1.2` each add one whole
sign-off and the own checks of that layout. `make views`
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
| `make signoff` | the 1.6 GHz grade from a clean build: its flow, views, `signoff run signoff/nbr_1g6.toml`, its own checks and floorplan rules |
| `make g16-STAGE` | the flow's target STAGE (`place`, `finish`, `views`, `equiv`, `early`, `flow-ci` and the rest) on the 1.6 GHz grade, in `build/g16` |
| `make g16-own-checks`, `make g16-check-floorplan` | the grade's own checks (the clock-pair window, the grade's reset windows at 1,250 ps, the scan shift with the link-lost flop followed, the reset check on the grade's sources) and its floorplan rules with utilization reported only, each with its failing cases |
| `make g16-views-copy`, `make g16-views-load` | the grade's views and their text copies in `views/nbr_1g6`, and their load test |
| `make g16-bench`, `make g16-bench-faults`, `make g16-bench-eco-cases` | the grade's bench in both simulators, its nine faults, and ECO 1's and ECO 2's own cases at the grade's periods |
| `make g16-drc-draws`, `make g16-drc-windows` | further draws of the sign-off's DRC on the grade's layout, and the windows that they cover |
| `make signoff-1.5` | the 1.4 GHz grade from a clean build: the whole flow, ECO 1, the spare cells, ECO 2 and ECO 3, the checks that releases 1.1 to 1.4 rebuilt byte for byte, release 1.5's views and their comparison with 1.4's, `signoff run signoff/nbr_eco3.toml`, the own checks on the ECO 3 layout with the spare check, the mask list and ECO 3's bench cases on both RTLs |
| `make eco3` | ECO 3: the patched copy of the sources and its synthesis, the metal-only edit on release 1.4's database, fill, GDS and picture, in `build/eco3` |
| `make eco3-views`, `make eco3-views-same`, `make eco3-views-copy`, `make eco3-spare-view`, `make eco3-views-load` | release 1.5's views, their comparison with 1.4's, their text copies in `views/eco3`, the spare view without the used spares, and the load test |
| `make eco3-own-checks`, `make eco3-equiv`, `make eco3-paths`, `make eco3-mask-list`, `make eco2-rebuild` | the own checks and spare check on the ECO 3 layout, its equivalence to the patched RTL, the touched paths on releases 1.4 and 1.5, the mask list against release 1.4, and release 1.4's final DEF and netlist against the released ones |
| `make eco3-bench`, `make eco3-bench-release`, `make eco3-bench-grade`, `make eco3-mutants` | the patched bench, ECO 3's cases on release 1.4's RTL (must fail) and on the patch, the same at the 1.6 GHz grade's clocks, and the two mutants of the mend |
| `make signoff-1.4` | the 1.4 GHz grade from a clean build: the whole flow, ECO 1, the spare cells and ECO 2, the checks that releases 1.1, 1.2 and 1.3 rebuilt byte for byte, release 1.4's views and their comparison with 1.3's, `signoff run signoff/nbr_eco2.toml`, the own checks on the ECO 2 layout, the spare check with the used spares and the mask list |
| `make eco2` | ECO 2: the patched copy of the sources and its synthesis, the metal-only edit on release 1.3's database, fill, GDS and picture, in `build/eco2` |
| `make eco2-views`, `make eco2-views-same`, `make eco2-views-copy`, `make eco2-spare-view` | release 1.4's views, their comparison with 1.3's, their text copies in `views/eco2`, and the spare view without the used spares |
| `make eco2-own-checks`, `make eco2-equiv`, `make eco2-paths` | the own checks and the spare check on the ECO 2 layout, its equivalence to the patched RTL (the checker's copy of the netlist names the link-lost register's spare flop as synthesis names the register; see `tools/`), and the new paths and the clock leaf on releases 1.3 and 1.4 |
| `make eco2-drc-draws`, `make eco2-drc-windows` | further draws of the sign-off's DRC on release 1.4's layout (seeds 1, 3, 5, 12 and 13), and the windows, spare clusters and touched windows that they and the sign-off's own draw cover |
| `make eco2-bench`, `make eco2-bench-release`, `make eco2-mutants`, `make eco2-bench-netlist` | the patched bench, the new run on release 1.3's RTL (must fail) and on the patch, the six mutants of the new logic, and the new run on a netlist in zero delay |
| `make mask-list`, `make mask-list-good`, `make mask-list-bad` | the layers whose shapes differ between release 1.3's GDS and 1.4's, and the list's passing and failing cases |
| `make signoff-1.3`, `make spares-rebuild` | release 1.3's sign-off, and its final DEF against the one that release 1.3's views were built from |
| `make spares` | the spare cells: sites, placement on release 1.2's database, tie routing, read-back, fill, GDS and picture, in `build/spares` |
| `make spares-views`, `make spares-views-same`, `make spare-view`, `make spare-view-copy` | release 1.3's views, their comparison with release 1.2's, and the spare-cell view |
| `make spares-own-checks`, `make spare-report`, `make spare-report-bad` | the own checks on the spare layout, the spare check and its 15 failing cases |
| `make spares-equiv`, `make spares-density`, `make spares-image`, `make spares-tables` | the spare layout's equivalence to release 1.2's RTL, placement density against release 1.2, the spare map, and the plan tables rebuilt |
| `make spares-views-doc`, `make spares-drc-draws` | the integration notes' generated tables from release 1.3's views, and further draws of the sign-off's DRC on release 1.3's layout with the windows and spare clusters that they cover |
| `make signoff-1.1`, `make signoff-1.2`, `make eco1-rebuild` | the sign-offs of releases 1.1 and 1.2, and release 1.2's final DEF and netlist against the ones that signoff-eco1-1 judged |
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
CI is `bash .ci/run`. It covers both grades, the 1.6 GHz grade with its function checks, bench faults, flow through detailed routing, routed-design checks, equivalence, floorplan rules and early sign-off, and ECO 3's bench cases, mutants, layout edit, equivalence, spare check and mask list, in 28 steps. A rehearsal with ECO 3's steps on a clean clone of bbc0283 with an empty HOME had passed its first 21 steps, ECO 3's among them, when this was written (run ci-eco3-1, beside the release run); its later steps ran only one by one on the working build. Before ECO 3 it passed all 23 steps in 79 minutes (run ci-g16-1). The tools are named, and their own options kept, in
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
- `doc/spares.rst`: the spare cells on release 1.2's layout that make up
  release 1.3, with the changes they serve and how a metal-only change uses
  them.
- `doc/eco2.rst`: ECO 2, the link-lost bit made from spare cells in metal
  alone on release 1.3's layout, which makes up release 1.4.
- `doc/eco3.rst`: ECO 3, the host's ack taken only while the link is up and
  the AXI4-Lite readies on the synchronous reset, in metal on release 1.4's
  layout (release 1.5) and in the 1.6 GHz grade's new layout (release 2.1).
- `doc/grade_1g6.rst`, `doc/grade_1g6_bench.rst`, `doc/integration_1g6.rst`:
  the 1.6 GHz grade (release 2.1), its bench derivations and its
  integration notes.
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
