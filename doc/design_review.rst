Mistigris-NBR design review
===========================

Before design work, the plan was reviewed by reviewers who had only the
requirements and the plan and who worked concrete cases through it. Rows R1
to R13 are the findings on the first plan, and rows S1 to S6 those on its
revision. Rows F1 to F5 are the findings of the review of the first signed-off
layout. Rows E1 to E7 are the findings on the plan of ECO 1 (counter reads
across a link reset), read against the requirements before the patch was
written by a reviewer with no part in the change. Rows SC1 to SC6 are the
findings on the plan of the spare cells (release 1.3), read against the plan
and a trial layout by a reviewer with no part in it, before the layout edit
was final. Rows EC1 to EC6 are the findings on the plan of ECO 2 (the
link-lost bit made from spares, release 1.4), read against the plan, the
interface and a trial layout by a reviewer with no part in the change,
before the layout that is signed off was made. Rows G1 to G4 are the
findings on the plan of the 1.6 GHz grade (release 2.0), and rows GR1 to
GR12 those of the review of the grade's plan and its bench derivations, read
by a reviewer with no part in them after the first layout and before the
sign-off run. Rows ER1 to ER4 are the findings on ECO 3 (the host's ack and
NAK taken only while the link is up, and the readies on the synchronous
reset), read against the requirements, the interface, the plan and the
edited layout by a reviewer with no part in the change, before the sign-off
runs of releases 1.5 and 2.1.

These budgets were recomputed and held: the outline and utilization
(544 x 136 um at 62%), the pin counts on every edge, the dispatch hops and
SRAM paths at 1.4 GHz, the three port budgets, the clock insertion estimate,
the throughput table and the cell count against the sign-off machine.

The bench runs named below pass in Verilator and in the simulator, and the
Murphi runs pass under make model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan acknowledged flits on clk_hrx but also said that no flit is
       acknowledged before the core has taken it. Keeping that rule puts the
       core pipeline in the ACK path, 16 to 18 ns against the 16 ns bound, and
       protects nothing, because a core reset clears the receive buffer too.
     - serious
     - A flit is acknowledged once it is accepted in sequence and written into
       the hrx-to-core FIFO. A link reset drops what the FIFO and the buffer
       hold, and INIT tells the host that its open commands are aborted. The
       ACK path is 12 ns by estimate, alignment stage included.
     - ack run, ack_turnaround_ns over random clock phases.
       resets_link run.
   * - R2
     - Commands had no credit. Port 5's dies are programming and the host
       queues reads: the port's 12 entries fill, then its share of the
       buffer, and its next command blocks the single in-order FIFO, so every
       port stops until a die finishes.
     - serious
     - Credits per port in receive-buffer flits, set by the credit limits,
       which together fit the buffer. The buffer keeps one list per port and
       releases a flit only when its port has a free queue entry or chunk, so
       a full port holds only its own share.
     - credits run, one port held busy by long program times while the others
       stream. Murphi port model.
   * - R3
     - Gray counts could move several steps at once. A FIFO pointer advanced
       by four words when a flit committed (Gray 0000 to 0110, which can be
       sampled as 0100, that is 7), and credits were released four at once
       after reset.
     - serious
     - FIFOs hold one flit an entry. A credit count rises at most one step per
       clk_core cycle, one port at a time. The RTL asserts one step per source
       cycle at every Gray-coded source.
     - Those assertions, in every bench run. credits run, a limit raised by a
       register write in mid-traffic.
   * - R4
     - TIMING crossed to clk_nand with a load toggle and no acknowledgment.
       Two writes 1.43 ns apart tear the value or lose one load.
     - minor
     - An acknowledgment toggle comes back, and the next update of that port
       waits for it, holding the AXI write response.
     - timing run, back-to-back TIMING writes to one port checked at the PHY.
   * - R5
     - Each reset reached only its own domain. With the hrx-to-core FIFO at
       write pointer 13 and read pointer 11, a core reset pulse clears the read
       pointer, and the core reads 13 stale entries after release.
     - serious
     - Every link reset pin is synchronized into all four link domains, which
       reset together (see S6).
     - resets_link and resets_nand runs, each pin pulsed for one cycle in
       mid-traffic with a transfer in the first cycle after release.
   * - R6
     - Credits were sent as counts of freed chunks. After a core reset frees
       all four of port 3's chunks, nothing is freed again, so port 3 never
       gets program data.
     - serious
     - Credits are cumulative counts of receive-buffer flits. At every link
       initialization C[p] restarts from 0 and rises to the limit, INIT
       carries it, and the host takes it as its new start.
     - resets_link run followed by program data to every port.
       Murphi link model with the link reset.
   * - R7
     - A clk_nand reset cleared the held TIMING values and no load followed,
       so the next command ran on reset timing.
     - serious
     - A port loads its TIMING value again before it accepts a command after
       any link reset.
     - resets_nand run with non-default TIMING, t_adl and t_wb checked at the
       PHY.
   * - R8
     - Scan ports cut by a false path in func count as asynchronous inputs
       with no bound, so the sign-off constrained and exceptions checks fail.
     - serious
     - scan_en is held at 0 by case analysis in func. scan_in and scan_out are
       bounded by set_max_delay -ignore_clock_latency and cut for hold, each
       with its reason. The flow's own SDC leaves scan_en free.
     - Sign-off early check (sdc, constrained and exceptions) in both modes,
       which passes on the placed design and runs in CI. The same checks of
       the whole sign-off (run signoff-2).
   * - R9
     - Setup uncertainty of 21.4 and 42.8 ps is below 3% of 714 and 1428 ps.
     - minor
     - 21.5 and 42.9 ps in the limits, 22 and 43 ps in the SDC.
     - Sign-off sdc check, which passes in the early run.
   * - R10
     - SRAM orientation was given two ways (MY and R0, then an MX flip), and
       the floorplan check can hold only one.
     - minor
     - The west SRAM of a pair is R180 and the east one MX, so the pin edges
       face the channel with control and clock pins at the south end.
     - CI floorplan check of macro orientation.
   * - R11
     - A clk_core trunk balanced at SS from its west pin leaves the near
       sinks 25 ps early at FF, and a 40 ps SRAM clock advance on top gives 70
       to 78 ps of spread against 60 ps.
     - serious
     - The trunk runs to the middle of the strip and branches as a balanced
       binary tree. The SRAM advance is at most 20 ps, and the rest of the
       SRAM hold takes about two buffers an input (near 3% of cell area).
       Skew is measured at SS, TT and FF over all sinks.
     - Clock-tree script at three corners and hold-fix account, both met on
       the final layout (run own-checks-1).
   * - R12
     - Channels between paired SRAMs are about 16 um, about 12 um of rows
       after the default halo. The stock tap insertion leaves rows under 14 um
       beside a macro without taps, so every channel cell fails the 30 um tap
       rule.
     - serious
     - Channel rows at least 14 um wide after the halo, or taps placed by
       script.
     - Sign-off early check (tap rule) in CI, CI floorplan check.
   * - R13
     - Default vias between M6 and M7 straps put cuts 34 nm apart against the
       deck's 45 nm, which shows only at sign-off.
     - minor
     - The cut pitch is set on that connection, macro grids included.
     - Sign-off drc check (run signoff-2).
   * - S1
     - A link-side or core reset left port operations running on lost or
       duplicated program data. Flits acknowledged but still in the
       hrx-to-core FIFO vanish on a rst_hrx_n pulse, the host goes on with
       restarted sequence numbers, and the unreset port stores the next flit
       in place of the lost one. A flit whose ACK was lost is resent under a
       new number and stored twice. After rst_core_n alone the clk_nand
       sequencer waits forever or takes the next program's words.
     - serious
     - rst_core_n, rst_hrx_n, rst_htx_n and rst_nand_n form one link group. A
       pulse on any of them resets every link domain, aborts every port
       operation on both clocks, and drops every buffered flit and partial
       chunk. The link initializes again, INIT tells the host that every
       command without a STATUS is aborted, and the host sends no sequenced
       flit until the link is up.
     - resets_link and resets_nand runs. Murphi link model with the
       link reset.
   * - S2
     - Link initialization granted the full credit while the receive buffer
       still held flits. Port 3 stalls with 16 flits, rst_hrx_n pulses, INIT
       sends the absolute limit 16 and the host sends 16 more: 32 flits in a
       share of 16, and the old flits return their credits as well.
     - serious
     - The receive buffer is in the link group, so every link reset empties
       it and clears its pending credit steps. C[p] restarts from 0, and the
       absolute counts that INIT carries match an empty buffer.
     - buffer run, a link reset with port 3's share full. credits run.
   * - S3
     - A clk_nand reset returned credits twice and left late program data
       with no owner. Credits of flits that had already left the buffer came
       back again, the remaining DATA flits took a chunk that no command
       drained, and four aborts used up the program bank.
     - serious
     - A clk_nand reset is a link reset, so no partial abort returns credits
       or chunks. Counts and chunks restart from reset. DATA flits that arrive
       while the link is down are dropped, and a DATA flit with no PROGRAM
       waiting is dropped and counted in DATA_ERRORS without taking a chunk.
     - resets_nand run. Murphi port model.
   * - S4
     - Commands and program data in one ordered list per port could
       deadlock. With 12 entries and a credit limit of 16, the host sends 13
       PROGRAM commands and then the first one's data, and command 13 blocks
       the data. Sending the data first deadlocks as well.
     - serious
     - The host sends each PROGRAM's 32 DATA flits before its next COMMAND to
       that port. A PROGRAM leaves the buffer only with a chunk, and its data
       then leaves as it arrives, so the oldest program always drains. A
       COMMAND that arrives while a PROGRAM waits for data completes it with
       PROTOCOL and frees its chunk, and a stray DATA flit is dropped and
       counted in DATA_ERRORS, so a host that breaks the rule sees errors and
       never a stall.
     - protocol run. Murphi port model, also with a host that
       breaks the rule.
   * - S5
     - A lost ACK or credit flit on an idle link was never recovered.
       Sequenced payload-less flits need ACKs of their own forever, and
       unsequenced ones leave a NAK with nothing to replay and no timer to
       resend the credits.
     - serious
     - CONTROL and INIT flits are unsequenced, and every header carries the
       cumulative ack and credit counts, so any later good flit repairs a lost
       one. The bridge sends CONTROL when the ack or a count changes and after
       512 idle clk_htx cycles, repeats a NAK every 1024 cycles without
       progress, and replays every held flit when its 2048-cycle timer runs
       out. A host flit whose loss no later flit reveals is recovered by the
       host's own replay timer.
     - link_errors run, lost CONTROL flits and ACKs recovered.
       Murphi link model over lossy channels.
   * - S6
     - Resets from other domains asserted asynchronously into running
       synchronous logic. A reset copy that asserts at an arbitrary time
       reaches many D inputs at once, with metastability and partial updates.
     - serious
     - Each domain catches its pins asynchronously in its reset synchronizer
       only, and passes the reset through two plain flops before any logic
       uses it. Every domain of the link group is reset together and holds its
       reset for at least eight of its own cycles after release, so both sides
       of each crossing are in reset together before either leaves it, and
       pointers and toggles restart from zero on both sides.
     - resets_link, resets_nand and resets_ctl runs, one-cycle pulses in
       mid-traffic with an access in the first cycle after release.
       Sign-off crossings check (run signoff-2).
   * - M1
     - Found by the Murphi link model. The bridge sent two INITs, the host
       answered the first and the link came up. A link reset followed while
       the host's answer to the second INIT was still on the wire. That answer
       brought up the new link, and the host counted sequence numbers from the
       old one.
     - serious
     - INIT carries a session number, a count of link resets kept in the
       register group, and the bridge comes up only on an answer that echoes
       it. The link units send and accept no INIT until the new number has
       crossed.
     - Murphi link model (the run without the session number must fail).
       sessions run, a stale host INIT across a rst_core_n pulse with the
       bridge's first new INIT lost.
   * - M2
     - Found by the Murphi link model. Port 0 is lowered while it still holds
       credit and port 1 is raised. Port 1's new credit arrives before port 0
       drains, and the host fills more than the buffer holds. The check on the
       sum of the limits cannot see it.
     - serious
     - A credit count rises only while the sum over ports of credit in use
       is below 128, and the RTL asserts that the sum never exceeds it.
     - Murphi link model (the run without the gate must fail). credits run
       with limit writes in mid-traffic. buffer run, a write of 0 then 16 to
       one port while its flits are in the buffer, and a lower on one port
       followed by a raise on another.
   * - M3
     - Found by the Murphi port model. With three or more queue entries, an
       aborted PROGRAM's chunk and a finished PROGRAM's chunk were freed in
       the same cycle on one pulse, and one chunk token was lost until the
       next link reset.
     - serious
     - The port engine sends the two frees in separate cycles.
     - Murphi port model (the run that frees both at once must fail). chunks
       run, PROGRAM A and its data, PROGRAM B and a READ before B's data,
       swept in timing, then four PROGRAMs to show every chunk still free.
   * - B1
     - Found by the bench run resets_ctl. After a one-cycle rst_ctl_n pulse
       the AXI readies stayed high until the register logic had entered
       reset, so a write and a read were taken at the edge at which that
       logic was already in reset and were lost half-done.
     - serious
     - The readies are gated by the synchronized clk_ctl reset, so they fall
       at the edge at which it arrives (F2), every AXI4-Lite output changes
       only at a clk_ctl edge and no transfer is taken while the register
       logic is in reset. A transfer taken at F1 or F2 is in progress, and
       the interface specification (Resets) states that it may be lost
       without a response. The pin's own level is not used, because it would
       reach the outputs between clock edges.
     - resets_ctl run; ctl_phases test.
   * - F1
     - The nand-to-core crossing was bounded by the source period, 1,666 ps,
       for the FIFO entries too. ``rdata`` is read combinationally once the
       second synchronizer flop shows the new pointer, so an entry is
       captured two core periods (1,428 ps less setup) after the first
       synchronizer flop can catch the pointer. An entry path of 1.5 ns met
       the constraints and would fail in silicon.
     - serious
     - Each pair is bounded by the lesser of the source period and two reader
       periods less the 60 ps skew limit (plan, Crossings). Only nand to core
       changes, to 1,368 ps.
     - Sign-off slack of the clean-checkout run signoff-5 (a max-delay path
       of the slack check), and the own checks' clock-pair report on the
       same build: 1,080.3 ps of slack at SS (run closure-1).
   * - F2
     - A link reset clears the error counters, whose Gray codes then change
       several bits at once, so a read around the reset could return a value
       that is neither the old count nor 0, and the interface did not say
       what.
     - minor
     - The interface states the window (10 clk_ctl cycles after the pin
       falls), the values that a read in it can return, and how software
       recognizes a value to keep (a LINK_STATUS of 1 read right after).
     - resets_link run, every counter read in mid-count across rst_hrx_n and
       rst_core_n pulses, up to the first clk_ctl edge after the release.
       Seen failing with a patch that breaks the clear. ECO 1 (release 1.2)
       removes the window itself (rows E1 to E7).
   * - F3
     - Four surviving mutants (15, 31, 91, 105) were said to be invisible at
       the pins, with no trace written.
     - serious
     - 91 and 105 are visible and now caught. 15 and 31 are argued step by
       step as not visible under the specification's clocks. The design is
       unchanged.
     - link_errors run (replay timer against a due CONTROL), resets_link run
       (every link pin pulsed alike). Run mutants-4.
   * - F4
     - 17,309 hold cells, 5.60% of cell area against 6%, with no account of
       what they mend.
     - serious
     - The router's hold repair padded ends that already met the margin. It
       now mends only ends under the margin (0 ps on estimates, 5 ps on
       extracted wires), the SRAM clock chains are trimmed by resizing
       instead of whole stages, and port hold is timed 10 ps harder in the
       flow only. 3,397 cells, 1.32% (hold-1); 4,347 cells, 1.66% in the
       signed-off layout, whose extraction takes the platform's via
       resistances and whose extracted rounds aim at 8 ps (signoff-5).
     - Hold-fix account by class, round and corner (make own-checks).
       Run hold-1.
   * - F5
     - The run table had no row for signoff-2 or own-checks-1, and the
       sign-off's clock_skew (71.5 ps in signoff-1) and the project's per-tree
       skew (41.4 ps) were both reported without saying what each counts.
     - minor
     - Rows added. The plan (Clock trees and cells) says which sinks each
       figure takes, and that the 60 ps limit is held to the per-tree figure.
     - The run table.
   * - E1
     - The plan counted F1 and R1 from clk_ctl edges at the pins and allowed a
       slip only for a pin edge within a setup time before an edge. The real
       window follows the delay from each pin into the clk_ctl synchronizer
       against the clock's latency, and goes both ways. A fall of rst_nand_n
       400 ps before an edge reaches the first plain flop 907 ps later at SS
       and is taken one edge late, so a read at that F3 returned the old
       count. A rise of rst_core_n 150 ps after an edge is still taken by it.
     - serious
     - F1 and R1 are now the edges that take the pin edges, so the read table
       is exact. The interface states, for each pin, the window of pin times
       around a clk_ctl edge inside which either edge can take it, from the
       layout at SS, TT and FF, each well under one period. The sign-off
       does not time through the synchronizer's clear and set arcs, so an
       SDC bound would not hold the fall path; an own check holds it.
     - make check-reset-windows on both layouts (fails on windows 20 ps
       narrower than the stated ones).
   * - E2
     - The safety argument compared pin times. What matters is whether a
       mixed sample can be taken at the clk_ctl edge before the one that
       takes the fall, which depends on the difference between the delays
       into the clk_hrx and the clk_ctl synchronizers. The argument also
       needs clk_hrx to run during the reset.
     - minor
     - The plan derives the margin from those delays (two clk_hrx periods
       less the difference and the latencies). The layout gives at least
       1,620 ps at SS, and the interface conditions the windows on the clocks
       running as the integration notes require.
     - make check-reset-windows reports the margin for each pin and fails
       under 1,000 ps.
   * - E3
     - The bench could not see the fault that the ECO removes. The
       synchronizer has no delay in simulation, so release 1.1 never read a
       mixed value there, and reads hit F2, F3, R12 and R13 only by chance.
       With no errors after the release, R12 and R13 both read 0 and a slip
       at the release stays unseen.
     - serious
     - The resets_link run times reads at the edges around the fall and the
       release, and counts errors right after the clk_hrx release so that
       R13 differs from R12. A crossing-skew test, outside the sign-off's
       bench because it reaches inside the design, gives each changed Gray
       bit its own delay so that a clear can be sampled mixed.
     - resets_link run (fails on release 1.1 for each pin). make
       eco1-crossing (fails on release 1.1 with a value never held, passes
       on the ECO). make eco1-hold-mutants (holds one cycle early or late
       must fail).
   * - E4
     - The plan let a hold repair raise the cell bound after the run, and the
       allowance for nets that the router opens was not derived.
     - minor
     - No hold cells are expected: the new paths at FF run through QN, two
       buffers and an AND gate, well above the 8 ps uncertainty and 13 ps of
       clk_ctl skew. The bounds stay as set before the first run (96 cells,
       0 removed, 200 nets) and a miss goes on the pending list. The trial
       run gave 85, 0 and 170.
     - The sign-off's frozen figures against the goals of the ECO's
       configuration, and the hold account.
   * - E5
     - The layout steps read timing before extraction, with the router's
       extraction, which read hold about 5 ps high (run hold-gap-1).
     - minor
     - The ECO stage reads setup and hold on OpenROAD's extraction, as the
       flow's rounds do.
     - Own hold account on the ECO layout, and the sign-off's slack check.
   * - E6
     - The integration notes, row F2 and the README still gave the old rule,
       and the interface said that rst_ctl_n returns every register to its
       reset value, though the counters are not cleared by it.
     - minor
     - Those documents now give the ECO's rule, and the interface says that
       rst_ctl_n leaves the counters unchanged.
     - The documents only. No bench case yet reads a nonzero counter across
       a rst_ctl_n pulse (listed as open in the README).
   * - E7
     - The patched bench ran only in make signoff, so a change that breaks
       the patch would go unseen until a full run.
     - minor
     - CI runs the sign-off's lock, design and bench checks on the ECO's
       configuration.
     - CI log.
   * - SC1
     - On the trial layout the tie nets ran on the track next to clock wires
       in 181 places over 96 clock nets, also on the clock layers M4 to M6
       (spare_c51_lo beside the clk_htx trunk on M5 for 1.87 um), and the
       clocks moved: the clk_htx spread from 19.3 to 19.4 ps. The plan said
       that no tie net meets a clock and that no clock moves.
     - serious
     - Spares take no site under a clock wire on M1 to M3 (with a track each
       side), and the tie nets are routed in a copy where every clock net is
       special wiring, so that no clock wire moves. Keeping the tie nets a
       track off every clock wire as well was tried (clock wires widened by a
       track in that copy): the router then moved 43,665 nets and ended with
       123,639 violations, so it is not done. Tie and moved signal wires may
       still run beside a clock wire; the clock arrivals that this moves are
       stated in the record, and the timing views are rebuilt and compared
       with release 1.2's.
     - The splice report (old clock nets changed: 0), the sign-off's frozen
       clock_tree, the flow's clock report against release 1.2's, and the
       views' comparison (make spares-views-same). Run spares-1.
   * - SC2
     - The trial's router moved 242 nets of release 1.2, eight of them clock
       nets at cluster centres (clknet_leaf_122_clk_nand at c62), and the
       change report counted only the 198 nets whose pins changed. The bound
       of 210 rerouted nets did not allow for it.
     - serious
     - Clock nets are held (SC1). A signal net may still be moved to open a
       way to a spare's pin: holding every net left 28 to 43 spare pins
       without access, and giving way to every net with a wire over a spare
       pin freed 1,503 nets. The splice step compares every net's wiring
       with release 1.2's, lists the moved ones and fails on a changed clock
       net. The bound is set from the trial: 198 tie nets and 244 moved
       signal nets, at most 500.
     - The splice report, and the sign-off's nets_rerouted figure against
       its goal. Run spares-1.
   * - SC3
     - A spare SDFHx1 is tied with SE high, its state of least leakage, so a
       change that joins only D and CLK gets a flop that loads SI. The walk
       listed only D and CLK.
     - minor
     - SE stays at the state of least leakage, as the plan's tie rule says
       (tying it low would cost 1.4 pW a flop). The scan rule in the plan
       and each flop in the walk now include the SE edit.
     - The plan (Scan, Changes served). No test: the rule is for the later
       change.
   * - SC4
     - Each tie cell drives 20 to 25 inputs on one tree up to 11.7 um across,
       so freeing an input cuts a branch of a wide net.
     - minor
     - Kept. A metal-only change frees an input by cutting the branch at its
       pin (the V1 and the M2 stub), which leaves the rest of the tie tree as
       it was; the tie cells have no load limit in the Liberty, and a tie net
       is a constant.
     - None beyond the spare check's tie rules.
   * - SC5
     - Figures in the plan (farthest spare 4.9 um from its centre, tie nets a
       few micrometres, no clock change) did not match the trial layout.
     - minor
     - The plan's figures are taken from the final layout's reports.
     - The record spares-1.
   * - SC6
     - Not worked in the review's time: whether the sign-off's frozen
       placement counts the removed and added fillers; whether a spare can
       land in an SRAM halo; pin access between abutted spares; how far the
       spare flops are from the clock leaves.
     - minor
     - Fillers: the sign-off's frozen check on the final layout answers it.
       Halos: no row stands in an SRAM's halo, and spares take only row
       sites. Pin access: every tie pin was routed with no violation. Clock
       leaves: the walk gives the leaf and the wire for each delay.
     - The sign-off's frozen and routing checks. Run spares-1.
   * - EC1
     - The plan said the scan view stays, and the spare plan that the patterns
       need no change. A capture with read_word at 1 and read_decode high took
       0 into s_axi_rdata[1] in release 1.3 and takes the unscanned link_lost
       flop's value in 1.4, which the old patterns never modelled.
     - serious
     - The chains and scan view stay, but the pattern set is regenerated or
       simulated again with the link_lost flop as a non-scan cell. The plan
       (Scan) and the integration notes say so, and list what goes untested.
     - None in the project: the chip's pattern tool.
   * - EC2
     - The first plan put the read term's OR in an AO21 of c20. Bit 1 of the
       read value then ran 23 um to c20 and 51 um back on M5 to M7, and the
       worst setup path into s_axi_rdata[1] (from a clk_core error pipe flop)
       fell from +216.4 to +107.9 ps at SS in the own timer session, and with
       it the worst clk_ctl setup slack from +133.2 to +107.8 ps. The plan's
       timing section did not name that path.
     - minor
     - The OR moves to spare_c46_or2_0, 11 um from _144686_, and the read
       term is made in c20 by a spare AND2, so only the non-critical term
       runs the long wire. The touched nets rise from 14 to 16 (a new net and
       c46's tie net), and the bound with them, before the signed-off run.
       The path now reads +169.0 ps: the OR2 itself costs the rest.
     - Run eco2-1 (paths before and after); sign-off slack.
   * - EC3
     - On the trial layout the clock leaf, which runs on M2 and M3 in release
       1.3, was routed again on M2 to M7 with 38 more vias, because the
       router's clock layers are M4 to M7. The clk_ctl spread at SS rose from
       19.1 to 20.0 ps and the FF hold slack fell from 7.9 to 7.3 ps (an
       input port path, through the mean clock arrival). The splice report
       said no clock net changed while it listed the leaf.
     - minor
     - A new sink needs new wire on its leaf, and the router routes a net
       whole, so the leaf is routed again; its layers are now M2 to M7 so it
       can keep release 1.3's form. The splice report counts a changed clock
       net even when the list allows it. The arrivals at every sink of the
       leaf, before and after, are in the record.
     - make eco2-paths; run eco2-1; the sign-off's clocks and slack checks.
   * - EC4
     - The plan said that the link is down after rst_ctl_n, so the bit is set
       again at once. The link reset group does not include rst_ctl_n, and a
       clk_ctl reset alone leaves the link up, so the first read returns 0.
       The interface had it right.
     - minor
     - The plan takes the interface's rule.
     - Bench run link_lost (rst_ctl_n with the link up and down).
   * - EC5
     - The plan cited a Tests section that it did not have.
     - minor
     - Added, with the bench cases and the mutants.
     - The plan.
   * - EC6
     - The register table gave LINK_STATUS a reset value of 0, while bit 0
       follows the link and bit 1 is set again after the reset while the
       link is down.
     - minor
     - The table says "see text".
     - The interface.
   * - G1
     - With the bench at 1 ps precision, the 312.5 ps half period of
       clk_core rounds, so clk_core runs at 626 ps and clk_ctl at 1,252 ps.
       ECO 1's timed reads and ECO 2's edge count from the first clk_ctl edge
       drift, and every counter and LINK_STATUS run would fail on a correct
       design.
     - serious
     - The grade's design file gives the bench 100 fs precision, and every
       run measures and checks the clk_core and clk_ctl periods that it
       makes, in both simulators.
     - make g16-bench (periods printed in every run); fault
       g16_precision_1ps_bad fails in both simulators.
   * - G2
     - The bench's reset tests align pulses on the 7 : 6 repeat of clk_ctl
       and clk_nand every 9.996 ns with a 2 ps match, and ECO 1's pin phases
       place edges 22 ps before a clk_ctl edge at 1,250 ps.
     - serious
     - Every period, ratio and phase of the bench and its ECO patches is
       derived again in one patch of the grade (Mistigris-NBR 1.6 GHz grade:
       testbench): the exact 833 : 625 repeat matched within 0.5 ps, new
       pin phases with a clearance check on every pulse, the stray-word
       reads at R15 and R16, ECO 2's aimed reads.
     - Nine faults, one per changed check, each failing in both simulators
       (make g16-bench-faults, 18 of 18).
   * - G3
     - Closed at 625 ps to about 0 slack, the released window of clk_ctl
       against clk_core (40 ps late, 9 ps early) would shrink to nothing.
     - serious
     - The flow closes the four pair paths against the window as
       inter-clock uncertainty (59, 47, 17 and 48 ps). The project's
       clock-pair check holds every corner to the window.
     - make g16-own-checks (clock pairs); the impossible window of
       tests/cases/clock_pair_window_bad.rst fails all 12 rows.
   * - G4
     - The floorplan check holds utilization to 62% within 1%, which leaves
       about 770 um2 for the grade's upsizing on the fixed outline.
     - serious
     - The grade's floorplan check holds the outline, pins and every other
       rule and reports utilization without the 62% target. The grade
       reports utilization and area growth by cause.
     - make g16-check-floorplan; the grade's figures (Mistigris-NBR 1.6 GHz
       grade, Figures).
   * - GR1
     - The plan said that values cross between clk_ctl and clk_core in
       adjacent registers. The worst ctl-to-core path, ``u_regs.limit`` to
       ``u_rx_buffer.below_limit``, carries the 8-bit compare inside the
       crossing (-27.9 ps against the 40 ps bar on release 1.4's layout).
     - serious
     - The plan states it. The grade's flow closes the class against the
       window's uncertainty, and the grade's layout meets the bar with
       48.6 ps to spare (88.6 ps at SS), so the clk_core copy of
       CREDIT_LIMIT stays the fallback.
     - make g16-own-checks (clock pairs, 12 rows), run own-checks-g16-1.
   * - GR2
     - Release 1.4's own layout reads 8.5 ps of ctl-to-core hold at FF,
       against the 9 ps early allowance that its integration notes state.
     - serious
     - Release 1.4's notes now allow 8 ps early. The grade allows 9 ps and
       reads 17.8 ps. The 1.0 ps drop from release 1.3 is not traced.
     - own-checks-eco2-1; signoff-1.4-1.
   * - GR3
     - The plan put nearly all 43 failing clk_core endpoints on the
       ``below_limit`` compare, which has eight bits.
     - minor
     - The class is given by register group from the report (41 in the
       receive buffer's read side).
     - run g16-plan-1.
   * - GR4
     - The plan's timer reads release 1.4's worst clk_core path at
       +50.4 ps at 714 ps, where the sign-off reads +59.6 ps, on paths within
       one clock only.
     - minor
     - Stated in the plan as untraced. The grade's figures are the
       sign-off's.
     - None; open.
   * - GR5
     - The LINK_STATUS reference's 0.5 ps tie allowance equals the grade's
       smallest clk_hrx to clk_ctl step, so one synchronized edge per drop
       goes unjudged for four start offsets in 1,000.
     - minor
     - Listed in the bench's gaps. No false failure results.
     - None; open.
   * - GR6
     - A short rst_nand_n pulse can be placed at 1.650 ns, below one
       clk_nand cycle.
     - minor
     - Listed in the bench's gaps. The placement should redraw below the
       pin's period.
     - None; open.
   * - GR7
     - The bench note gave R15 as an interface value of the grade.
     - minor
     - R15 is the bench's placement; the interface's read table stands.
     - The bench note.
   * - GR8
     - The bench note said that no case was dropped, while the F2-sample
       watched round, the R13 and R14 reads and the aimed reads' clearance
       are lost or narrowed.
     - minor
     - Stated as gaps in the bench note.
     - None; open.
   * - GR9
     - Figures in the grade's documents had no run record.
     - minor
     - Each figure names its run, and the records are in ``runs/``.
     - runs/README.rst.
   * - GR10
     - The area section promised figures that it did not give.
     - minor
     - The figures table gives utilization and cell area by cause.
     - run signoff-g16-1.
   * - GR11
     - The grade's four-state reset check still ran clk_core at 714 ps.
     - minor
     - The check takes clk_core's period from the design file (312.5 ps
       half period at 100 fs).
     - make g16-own-checks (reset).
   * - GR12
     - Wording: the pair uncertainties read as added to the clock's own,
       and ``s_axi_wvalid`` was called the write strobe.
     - minor
     - Reworded.
     - The plan.
   * - ER1
     - Row B1 gave as its failing case a transfer taken in the cycles before
       the synchronous reset and lost, which the design with ECO 3 still
       shows at F1 and F2.
     - minor
     - B1 restated: the case is a transfer taken while the register logic is
       already in reset; a loss at F1 or F2 is allowed by the interface.
     - ctl_phases test.
   * - ER2
     - The ECO 3 note pointed to grade notes that did not mention release
       2.1, and the document index left it out.
     - minor
     - The grade's notes and the index name ECO 3 and release 2.1.
     - The documents.
   * - ER3
     - Undoing only the NAK gating leaves every pin unchanged: while the link
       is down the bridge holds no flit, so a stale NAK is dropped, and it
       cannot cross after the new link holds flits beyond its ack.
     - minor
     - The gate stays, so that no NAK of the last link is left behind. The
       gap is listed in the ECO 3 note; no test can show it.
     - None; open.
   * - ER4
     - "The flow timer unchanged" hid a 58 ps setup loss at SS on the ack
       and NAK paths through the new OR2, and moves of up to 35 ps on the
       readies.
     - minor
     - The ECO 3 note gives the touched paths before and after.
     - run eco3-paths-1.
