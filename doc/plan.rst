Mistigris-NBR plan
==================

Mistigris-NBR is the digital core of the bridge die in a high-capacity SSD
package. It sits between the drive controller's serial link, which the SerDes
PCS delivers on the south edge, and eight flash PHY ports on the north edge,
each serving two NAND dies. Host flits arrive as 128-bit words at 1.0 GHz, are
checked by the deframer and held in a receive buffer, and are dispatched at
1.4 GHz to eight port engines. Each engine stages program data in SRAM and
feeds its PHY one 32-bit word per 600 MHz cycle. Read data and status take the
reverse path to the transmit framer. Registers on a 700 MHz AXI4-Lite slave
set port timing and credit limits.

What the block shows at its pins and in its registers is fixed in the
Mistigris-NBR interface. This plan gives the inside: units, pipelines, clocks,
resets, floorplan and the budgets behind them.

The block is built as one flat level, ``nbr`` (top module ``nbr``), of about
85,000 cells and 22 SRAMs (fakeram_256x128) in ASAP7. It stays flat because
the eight engines hang off one dispatch bus and two clock trunks that span the
whole strip, and a flat run of this size fits the sign-off machine. The RTL
keeps one ``nbr_port`` module per engine, so an engine could be hardened later.

Units
-----

==================  ===================  ==================  ====================================================
Unit                Module               Clock               Contents
==================  ===================  ==================  ====================================================
Deframer            ``nbr_rx_link``      clk_hrx             input registers, flit alignment, CRC-32 and
                                                             sequence check, the host's ack, nak and credits
Transmit framer     ``nbr_tx_link``      clk_htx             flit assembly, ack, nak and credit merge, CRC-32,
                                                             replay buffer (4 SRAMs), output registers
Receive buffer      ``nbr_rx_buffer``    clk_core            2 SRAMs, per-port flit lists, release rule,
                                                             credit counts
Dispatch            ``nbr_dispatch``     clk_core            east-going flit bus, west-going return bus with
                                                             round-robin arbitration, one register stage per
                                                             port pair each way
Port engine (x8)    ``nbr_port``         clk_core, clk_nand  command and status queue in flops, chunk
                                                             allocator, 2 staging SRAMs, crossings, gearbox,
                                                             PHY sequencer
Registers           ``nbr_regs``         clk_ctl             AXI4-Lite slave, credit limits, TIMING, error
                                                             counters
==================  ===================  ==================  ====================================================

Every macro, clock gate and synchronizer sits behind a wrapper, so layout
scripts and checks find them by one name:

* ``nbr_sram_256x128`` holds one fakeram_256x128 (instance ``u_ram``). Its
  inputs come from registers placed next to the macro, and its read data is
  valid only in the cycle after a read and is registered before any logic.
* ``nbr_clock_gate`` holds one ICGx1_ASAP7_75t_R. Its test enable is scan_en.
* ``nbr_sync`` is two plain flops a bit, without reset, for Gray counts,
  toggles and levels.
* ``nbr_reset_sync`` makes a domain's reset from its pins (see Resets).
* ``nbr_async_fifo`` is a dual-clock FIFO with Gray pointers through
  ``nbr_sync`` and entries in flops.

The sizing parameter ``QUEUE_ENTRIES`` and the flit constants live in
``nbr_pkg``.

Unit boundaries
~~~~~~~~~~~~~~~

The units meet at these boundaries. Every flit crosses a clock in a FIFO that
holds one flit an entry, so a pointer moves one step per flit.

=====================================  ====================================================  ==========================
From, to                               Carried                                               Form
=====================================  ====================================================  ==========================
deframer to receive buffer             accepted COMMAND and DATA flits as {w0, w1, w2},      ``nbr_async_fifo``,
                                       384 bits                                              4 entries
receive buffer to ports                a flit as two beats (w1, then w2) with port, kind,    dispatch east bus
                                       tag, index and last
ports to receive buffer                one-cycle pulses when a queue entry or a program      beside the return bus
                                       chunk is freed
ports to framer                        DATA and STATUS flits: kind, port, tag, index, w1,    return bus, then
                                       w2 (273 bits)                                         ``nbr_async_fifo``, 4
                                                                                             entries
receive buffer to framer               the eight credit counts C[p]                          8-bit Gray counts
deframer to framer                     our ack, ack resend and NAK requests, the host's ack  Gray counts, toggles,
                                       and NAK, link up                                      a level
registers to receive buffer, ports     credit limits, TIMING value with its load request,    synchronous, clk_ctl to
                                       and the load done back                                clk_core
deframer to registers                  the five error counters, link up                      Gray counts, a level
ports to registers                     DATA_ERRORS counts                                    synchronous
=====================================  ====================================================  ==========================

Throughput
----------

A flit carries 32 bytes of payload in four words, so the link moves 64 Gb/s
of page data each way out of its 128 Gb/s. The core side is sized so that the
link is the limit whenever seven or more ports are busy.

===================  ===============================================  =============================================
Path                 Rate                                             Against
===================  ===============================================  =============================================
Host link, each way  one word per 1.0 GHz cycle, 128 Gb/s             the requirement
clk_core datapath    one word per 1.4 GHz cycle, 179 Gb/s             40% above the link
Receive buffer       three writes and three reads a flit, 1.5 G       two single-port banks at 1.4 GHz give
                     accesses per second at the full link rate        2.8 G accesses per second
Dispatch             two beats a flit, 0.5 G beats per second at      one beat per clk_core cycle, 1.4 G per second
                     the full link rate
One die port         32 bits at 600 MHz, 19.2 Gb/s each way           seven ports give 134 Gb/s, above the link
Staging bank         program data: writes in bursts of one beat per   1.4 G accesses per second
                     clk_core cycle, reads 0.15 G per second
===================  ===============================================  =============================================

Dispatch has no back-pressure, so a port writes every beat it takes into its
program bank at once, and a read for the clk_nand side waits for a free cycle.
The program-data FIFO covers the wait. The read bank is written at 0.15 G
words per second and read in bursts toward the return bus, which has a ready
signal, so either side can wait there.

With seven or more ports busy, the link must carry a flit word in every cycle
it can, with no idle word caused by the core, and every port must move one
word per clk_nand cycle whenever it has a word to move. The workload run of
the testbench measures both (see Sign-off).

Pipelines
---------

Deframer
~~~~~~~~

The deframer has four clk_hrx cycles per flit and works on one word a cycle.

1. The input register takes hrx_data and hrx_valid at the pins.
2. Outside a flit, a valid word whose bits [127:112] hold the marker starts a
   flit, and a word count runs from 0 to 3. Each word steps the running CRC-32
   (a 128-bit XOR tree of about seven levels, with nothing else in that
   cycle). The header fields of w0 are held, and the seq is compared with the
   expected one while w1 and w2 arrive.
3. After w3, the last CRC step over w3[127:32] is registered, then compared
   with w3[31:0] together with the sequence and type decision. This takes two
   cycles.
4. An accepted flit is written as {w0, w1, w2} into the hrx-to-core FIFO, the
   ack count steps by one and its Gray code is registered for the framer.

The core side takes an entry in a few clk_core cycles, against one flit every
four clk_hrx cycles, so the FIFO never fills in operation. A flit that finds
it full is not accepted and not acknowledged, so the host's replay brings it
again.

The host's ack can jump by many flits at once. The deframer therefore steps a
local copy toward it by one per cycle and sends that copy's Gray code, so the
count that crosses to clk_htx never moves two steps at once.

Transmit framer
~~~~~~~~~~~~~~~

The framer picks the next flit by the priority order of the interface
specification (Host link, Transmitting) at the end of the flit in progress.

1. For a new flit, the entry at the head of the core-to-htx FIFO is taken. For
   a replay, the four replay macros are read at row seq mod 256 and their
   output is registered.
2. w0 is formed from the marker, type, seq, port, tag and index of the source
   and the current ack, nak and credit counts. The CRC register starts on it.
3. The output register drives htx_data and htx_valid. w1 and w2 follow in the
   next two cycles. w3 carries only the CRC, and its last step over the zero
   bits w3[127:32] fits in the same cycle, so the CRC adds no stage.

Each new sequenced flit is written into the replay macros at row seq mod 256
as its words go out. A replayed flit keeps its seq, port, tag, index and
payload and gets the current ack, nak and credits with a new CRC.

Acknowledgment path
~~~~~~~~~~~~~~~~~~~

The ACK turnaround is bounded at 16 ns, from the last received word at the RX
pins to the last word, at the TX pins, of the first flit whose ack covers it,
with the transmitter idle. The bench measures it from the clk_hrx edge that
samples the last word to the clk_htx edge that launches the last word of the
flit.

The link layer stays on the link clocks so that this path crosses one
clock boundary (hrx to htx) and never enters the core. A flit is acknowledged when
the deframer has accepted it in sequence and written it into the hrx-to-core
FIFO.

=========================================================================  =====  ====
Step                                                                       Clock  ns
=========================================================================  =====  ====
Input register captures the last word                                      hrx    1
Alignment, CRC-32 compare, sequence check                                  hrx    2
Ack count steps, its Gray code registered                                  hrx    1
Crossing: path of at most 1 ns, up to a cycle of phase, the second flop    htx    3
Framer sees the new ack, selects a CONTROL flit, forms w0                  htx    1
Output register launches w0                                                htx    1
w1, w2 and w3                                                              htx    3
Total (bound 16)                                                                  12
=========================================================================  =====  ====

An idle framer sends nothing (htx_valid low), so a flit that carries the ack
can start in any cycle. The estimate leaves 4 ns. No stage may be added to
this path without a new estimate.

Measured worst case over random phases of clk_hrx and clk_htx: 8.86 ns in
the ack run (run signoff-2), so the RTL is about 3 ns inside the estimate.

Receive buffer and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive buffer takes each entry from the hrx-to-core FIFO into a free slot
and appends the slot to its port's list once its last word is written. w0 and
w1 go into the two banks together and w2 follows. The port, the kind and
whether a COMMAND is a PROGRAM are kept per slot in flops, so the release rule
reads no SRAM. A flit beyond its port's credit, which a host that keeps to the
rules never sends, is dropped at the buffer's input.

A round-robin arbiter picks, flit by flit, a port whose oldest flit may leave
(see Credits). The slot's w0 is read first for the tag and index, then w1
and w2, which lie in different banks, together. They are registered and sent
as two beats. The slot returns to the free
list and the port's credit count is due one step. Each bank takes writes and
reads on alternate clk_core cycles, so the two never meet. The buffer takes
and releases at most one flit every four clk_core cycles, 350 M flits per
second against the link's 250 M.

Dispatch carries the beats east with one register stage per port pair, so
ports 0 and 1 see a beat after one stage and ports 6 and 7 after four. Every
port sees every beat and takes those with its own port number. The return bus
runs west with the same stages, arbitrates round robin between ports by whole
flits, and writes one 273-bit entry a flit into the core-to-htx FIFO. The
pulses that free queue entries and chunks travel west beside it.

Port engine
~~~~~~~~~~~

On the core side, a port engine stores each COMMAND in a queue entry
(opcode, tag, die, row, chunk, state) and gives a PROGRAM one of the four
chunks of its program bank. A DATA flit is checked against the tag of the
PROGRAM waiting for data and the next index, in a registered compare, and is
written to the program bank at word chunk x 64 + 2 x index + beat. Commands
run in order, one at a time:

* The operation goes to clk_nand through a command FIFO.
* A PROGRAM's chunk is read from the program bank, registered and pushed into
  the program-data FIFO. The chunk is freed when its last word has been
  pushed.
* A READ waits for a free chunk of the read bank before it starts on the PHY.
  Its words come back through the read-data FIFO into that chunk, and the
  engine returns 32 DATA flits (w1 from word 2 x index, w2 from word
  2 x index + 1) and then the STATUS flit.
* Completion codes come back through a status FIFO. A queue entry is freed
  when its STATUS flit has been handed to the return bus.

On the clk_nand side, the PHY sequencer issues the words of each operation as
the interface specification gives them (Die ports, Operations). A gearbox
splits each 128-bit word into four 32-bit words, bits [31:0] first, and
another gathers read words into 128 bits. Every die-port output is driven by a
flop next to its pin, and every die-port input is taken by a flop next to its
pin.

Registers
~~~~~~~~~

The AXI4-Lite slave handles one write and one read at a time. A CREDIT_LIMIT
write checks the sum of the eight limits, and may take two cycles for it. A
TIMING write holds its value and raises a load request. The port's core side
toggles a load into clk_nand, the clk_nand side takes the value and toggles an
acknowledgment back, and the core side then raises load done. Only then does
the slave send the write response and drop the request, so two writes to one
port never tear or overtake each other.

Flits
-----

A flit is four 128-bit words: header w0, 32 bytes of payload in w1 and w2,
and the CRC in w3. The field table is in the interface specification (Host
link, Flit format). Two choices in it serve the pipeline. The ack, nak and
credit fields all sit in w0, so the framer takes their current values when it
forms the first word and runs the CRC over the words as they go out. w3
carries nothing but the CRC, so the last CRC step fits in the cycle of the
last word, and the receive side drops w3 once it is checked.

Sequence numbers are 10 bits. The replay buffer holds at most 256 flits,
well inside the 512 numbers that keep "behind" and "ahead" unambiguous.

Credits
-------

Flow control is per port, in flits of receive-buffer space. Each port has a
credit limit (CREDIT_LIMIT), the number of buffer flits the host may fill for
that port, and the eight limits together are at most the buffer's 128 flits.
A host that keeps to its credits therefore never finds the buffer full.

The buffer keeps each port's flits in arrival order and releases the oldest
one to the port only when the port can take it:

* A COMMAND needs a free queue entry, and a PROGRAM also a free chunk of the
  program bank.
* A DATA flit needs nothing more, because its PROGRAM reserved the chunk.

The buffer keeps these as tokens per port (``QUEUE_ENTRIES`` queue tokens and
four chunk tokens after reset). It takes a token when it releases a flit, and
the port returns it with a pulse. A port that is slow to drain fills only its
own share of the buffer, so while the limits are unchanged since the link
initialization it never stalls another port.

Credits go back as flits leave the buffer, so they return in frame order. The
bridge sends cumulative 8-bit counts C[p] in every header, and the host
compares them with its own count of flits sent. A lost header costs nothing,
because the next good one carries the whole count.

The buffer keeps, for each port, the credit in use U[p] (credits sent and
not yet returned by a flit leaving the buffer) and a running total of U over
all ports. In each clk_core cycle one port at most, chosen round robin among
those below their limit, gets C[p] and U[p] raised by one, and only while the
total is below 128. A flit that leaves lowers its port's U[p]. The same rule
gives the ramp from 0 after a link reset, the return of each freed place and
every limit change, so the Gray count that crosses to clk_htx never moves two
steps at once.

The total matters when limits change. The Murphi link model found that a
pending adjustment per port, as first planned, overfills the buffer: lower
port 0 while it still holds credit, raise port 1, and port 1's new credit
arrives before port 0 drains. The register check on the sum of the limits
cannot see that, because credit already sent cannot be taken back. With the
total in the rule the sum of U[p] never exceeds 128, which the RTL asserts.
Credit that the host holds and has not spent stays in the total until its
flits have left the buffer or a link reset clears it, so a raised limit
gives nothing while the total is at 128. If the host holds 128 credits for a
port whose limit is then lowered to 0, every other port waits for credit
until the host's flits to that port have left the buffer or a link reset
clears the credit.

At each link initialization C[p] starts from 0 and the host starts its own
count from 0 on INIT, so the counts are absolute from that point. The link
reset has emptied the buffer, so no flit from before the reset can return a
credit after it.

Order of a port's flits
~~~~~~~~~~~~~~~~~~~~~~~

Commands and program data share one ordered list per port, so their order
matters. The host sends each PROGRAM's 32 DATA flits before its next COMMAND
to that port. Under that rule the oldest PROGRAM always drains, because it
leaves the buffer only with its chunk reserved and its DATA flits then leave
as they arrive. A host that breaks the rule gets errors, never a stall. A COMMAND that
arrives while a PROGRAM waits for data completes that PROGRAM with PROTOCOL
and frees its chunk, and a DATA flit with the wrong tag or index is dropped
and counted in DATA_ERRORS (interface specification, Commands, data and
status).

A port allocates chunks only for flits that the deframer accepted in
sequence. A replayed flit that the bridge already has is dropped as a
duplicate before it reaches the buffer, so it never takes a chunk twice.

Memories
--------

All 22 SRAMs are fakeram_256x128 (256 words of 128 bits) behind
``nbr_sram_256x128``.

================  ============================================  =====  ========================================  ==========================================
Unit              Instances                                     Count  Holds                                     Address
================  ============================================  =====  ========================================  ==========================================
Receive buffer    ``u_rx_buffer/u_bank[0..1]``                  2      128 slots of one flit (w0, w1, w2)        word 4 x slot + word, bank = bit 0,
                                                                                                                 row = bits [8:1]
Replay buffer     ``u_tx_link/u_replay[0..3]``                  4      up to 256 flits sent and not yet          macro k holds word k, row = seq mod 256
                                                                       acknowledged
Program bank      ``g_port[N].u_port/u_program_bank``           8      four 1 KB chunks of program data          chunk x 64 + 2 x index + beat
Read bank         ``g_port[N].u_port/u_read_bank``              8      four 1 KB chunks of read data             chunk x 64 + word
================  ============================================  =====  ========================================  ==========================================

Eighteen macros are on clk_core and the four replay macros are on clk_htx.
Each SRAM's inputs come from registers next to the macro, and its read data
is registered before use. Each SRAM clock pin is taken from its tree at most
20 ps ahead of the registers that drive it (see Sizes and margins).

Clocks
------

=========  ======================================  =======  =========  ========================================================
Clock      Pin                                     Period   Setup      Sinks
                                                            uncert.
=========  ======================================  =======  =========  ========================================================
clk_core   west edge                               714 ps   21.5 ps    receive buffer, dispatch, port engines' core side,
                                                                       18 SRAMs
clk_ctl    west edge                               1428 ps  42.9 ps    ``nbr_regs``
clk_hrx    south edge, host RX group               1000 ps  30 ps      ``nbr_rx_link``
clk_htx    south edge, host TX group               1000 ps  30 ps      ``nbr_tx_link``, 4 replay SRAMs
clk_nand   north edge, between die ports 3 and 4   1666 ps  50 ps      port engines' PHY side
=========  ======================================  =======  =========  ========================================================

Setup uncertainty is 3% of the period, and hold uncertainty is 8 ps on every
clock. The SDC is in ps, rounds the periods down (714, 1428, 1666) and the
setup uncertainty up (22, 43, 30, 30, 50).

clk_ctl is clk_core divided by two outside the block, with rising edges
aligned. Both are defined on their own pins with aligned waveforms and timed
as synchronous. Register values move between them in adjacent registers, and
travel to the ports in clk_core stages beside the dispatch bus. Every other
pair of clocks is asynchronous.

Crossings
~~~~~~~~~

==========================  ==============================  ==============================================  ========
From, to                    What crosses                    Scheme                                          Bound
==========================  ==============================  ==============================================  ========
hrx to core                 accepted flits                  ``nbr_async_fifo``, 4 entries of 384 bits       1000 ps
core to htx                 outgoing DATA and STATUS flits  ``nbr_async_fifo``, 4 entries of 273 bits       714 ps
core to htx                 credit counts C[p]              eight 8-bit Gray counts, one step per           714 ps
                                                            clk_core cycle
hrx to htx                  our ack                         10-bit Gray count, one step per accepted flit   1000 ps
hrx to htx                  ack resend, our NAK request     toggles                                         1000 ps
hrx to htx                  the host's ack                  10-bit Gray count stepped one per cycle         1000 ps
                                                            toward the received value
hrx to htx                  the host's NAK                  toggle, with its seq held until the next one    1000 ps
hrx to htx and ctl          link up                         level                                           1000 ps
hrx to ctl                  error counters                  five 16-bit Gray counts, at most one step per   1000 ps
                                                            clk_hrx cycle except the clear by a link reset
ctl to hrx and htx          session number, settle flag     10-bit Gray count, one step per link reset,     1428 ps
                                                            and a level
core to nand, each port     operations, program data        ``nbr_async_fifo``                              714 ps
nand to core, each port     completion codes, read data     ``nbr_async_fifo``                              1368 ps
core to nand and back       TIMING value of each port       value held, load toggle forward,                714 ps,
                                                            acknowledgment toggle back                      1368 ps
ctl and core                register values, load request   synchronous, adjacent registers                 timed
                            and done, DATA_ERRORS
reset pins                  rst_*_n into their domains      ``nbr_reset_sync`` (see Resets)                 1 period
==========================  ==============================  ==============================================  ========

Every path between asynchronous clocks is bounded by ``set_max_delay
-ignore_clock_latency`` and cut for hold with ``set_false_path -hold``. The
bound keeps the bits of one Gray count from arriving a source cycle apart, so
the destination never sees two steps at once. It is the source clock's period,
unless the reader's margin for a FIFO entry is shorter.

A FIFO entry is written on the source edge that moves the Gray write pointer
past it. ``rdata`` is read combinationally once the second synchronizer flop
shows the new pointer, so the entry is captured two reader periods after the
first synchronizer flop can catch the pointer. When the pointer wire is short,
that flop catches it on the first reader edge after the write, and the entry
must settle by

   t_entry <= 2 x T_read - t_skew - t_setup

where t_skew is the reader tree's skew limit (60 ps) and t_setup is counted by
the timer at the capturing flop. The bound of each pair is the lesser of the
source period and 2 x T_read - 60 ps:

==============  ===========  ===================  ========
From, to        T_source     2 x T_read - 60 ps   Bound
==============  ===========  ===================  ========
hrx to core     1000 ps      1368 ps              1000 ps
core to htx     714 ps       1940 ps              714 ps
core to nand    714 ps       3272 ps              714 ps
nand to core    1666 ps      1368 ps              1368 ps
==============  ===========  ===================  ========

Only nand to core is set by the reader, so its bound covers the Gray pointers
and the load acknowledgments on that pair too. The reset pins are asynchronous
inputs and are bounded by one period of the clock that catches them.

The RTL asserts at every Gray-coded source that its count moves at most one
step per source cycle, so every bench run checks it.

Resets
------

There is one active-low reset pin per clock domain. Each may be asserted at
any time, for as little as one cycle. Inside a domain resets are synchronous,
because ASAP7's scan flops have no reset pin, and they clear control state
only.

Each domain makes its reset in one ``nbr_reset_sync``:

* Each of its pins is caught by two flops with asynchronous assertion and
  synchronous release.
* A stretch counter holds the reset for eight of the domain's own cycles
  after the last pin is released, and is set at once when any pin asserts.
* The result passes two plain flops before any logic sees it.

The logic therefore sees a reset that asserts and releases on its own clock
edges. The asynchronous part drives only the synchronizer's own flops, never
the D inputs of running logic or an output. The AXI4-Lite readies are gated
by the synchronized clk_ctl reset, so they fall at the clk_ctl edge at which
the register logic enters reset, one to two cycles after rst_ctl_n falls, and
rise at the first clk_ctl edge after the reset ends. A transfer taken at or
before the edge at which they fall is in progress and may be lost without a
response (interface specification, Resets).

Reset groups
~~~~~~~~~~~~

The bridge has two reset groups, as the interface specification states
(Resets). The link group is rst_core_n, rst_hrx_n, rst_htx_n and rst_nand_n.
Each of the four link domains synchronizes all four pins, so a pulse on any
of them resets the deframer, the framer and its replay buffer, the receive
buffer, dispatch and all eight port engines on both clocks. The link goes
down and initializes again, every flit in the buffer and the crossings is
dropped, every command in the engines is aborted, and INIT tells the host
that every command without a STATUS is aborted. The registers keep their
values. The register group is rst_ctl_n alone, which resets the registers
only. The session number is kept there, so while the link is down the
framer sends no INIT from shortly after rst_ctl_n falls until the number has
settled after its release.

The first plan gave each domain its own outcome. A reset of clk_core,
clk_hrx or clk_htx took the link down, and a reset of clk_nand alone aborted
the PHY operations and returned their chunks and credits with the link up.
Concrete cases broke that plan in several ways (Mistigris-NBR design review,
S1 to S3):

* Flits acknowledged but still in the hrx-to-core FIFO were lost on a
  rst_hrx_n pulse, while the unreset port stored the next flit in place of the
  lost one, and a flit whose ACK was lost came back under a new number and was
  stored twice.
* After rst_core_n alone, the clk_nand sequencer waited forever or took the
  next program's words.
* A new INIT granted the full credit while the buffer still held flits of the
  stalled port, whose credits then came back as well.
* A clk_nand reset returned credits of flits that had already left the
  buffer, and left late program data with no command to drain its chunk.

The four link domains are now reset together, which removes all of these,
because no state that refers to another domain's state survives on either
side. A link
reset costs the host a re-issue of its open commands, which it must do after
any of these resets anyway.

Timing of a link reset
~~~~~~~~~~~~~~~~~~~~~~

A pin's assertion reaches a domain's logic through the two plain flops, so
the logic is in reset within three of its own cycles (5.0 ns for clk_nand).
Its release comes at the earliest twelve of its own cycles after the last pin
is released (two to synchronize, eight held, two plain flops), which is 8.6 ns
for clk_core, the fastest domain. Every domain of the group is therefore in
reset before the first one leaves it, and both sides of every crossing are in
reset together. Pointers and toggles restart from zero on both sides. The side
that leaves reset first sees an empty crossing, and no FIFO accepts a write or
shows a read while its own side is in reset.

The die ports drive idle within four clk_nand cycles of a pin's assertion:
three for the reset to reach the port, one for the output registers. Before a
port accepts a command after a link reset, it loads its TIMING value again
from the registers.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In shift, a 100 MHz test clock is muxed
onto all five clock pins outside the block, scan_en is 1 and the reset pins
are held inactive. In shift every port is held to 2.0 ns in and out of the
10 ns period.

There are 16 scan chains on scan_in[15:0] and scan_out[15:0] with scan_en,
all declared in the RTL, where scan_out is tied to 0. Flops are swapped for
scan flops after the floorplan and stitched by location after the first
global placement. Each chain follows one stretch of the placement and stays
within one region where it can, so it changes domain few times. A lockup
latch (DLLx1) is placed wherever a chain changes clock domain, and no chain
ends on a synchronizer's first stage. The reset synchronizers' flops with
asynchronous assertion have no scan version and stay off the chains. Every
clock gate's test enable is scan_en.

In func, scan_en is held at 0 by case analysis, and scan_in and scan_out are
bounded with ``set_max_delay -ignore_clock_latency`` and cut for hold, each
with its reason in the SDC. Cutting the scan ports with a plain false path
would leave them as asynchronous inputs with no bound, which the sign-off
constrained and exceptions checks reject (Mistigris-NBR design review, R8). The flow's own SDC for repair leaves
scan_en free, so that hold repair sees the shift paths through the clock
gates.

Floorplan
---------

Outline
~~~~~~~

The outline is about 4:1, between the SerDes PHY on the south and the flash
I/O strip on the north. Utilization is the area of standard cells, taps and
macros over the core area, on the floorplan of the scan-inserted netlist, as
the sign-off placement check counts it (utilisation_pct). It starts at 62%.

===========================================  ====================
Item                                         Area
===========================================  ====================
Standard cells (85,000, estimate)            about 15,000 um2
SRAMs, 22 x 16.72 x 84 um                    30,898 um2
Sum at 62%                                   about 74,000 um2
Core at 4:1                                  544 x 136 um
===========================================  ====================

The outline was derived once, from the scan-inserted netlist of the frozen
RTL, and is frozen with it because the die is sized to the package:

===========================================  ====================
Item                                         Area or size
===========================================  ====================
Standard cells after the scan swap           16,694 um2
Tap cells (10,248)                           299 um2
SRAMs                                        30,899 um2
Sum at 62%                                   77,242 um2
Core at about 4:1, on the row and site grid  555.498 x 139.050 um (515 rows)
Die, 2.16 um margin on every side            559.818 x 143.370 um (80,261 um2)
===========================================  ====================

The flow sets these figures and no longer derives them, so a later netlist
change moves the utilization and never the die. The floorplan rule check
holds the placed design to the outline and the core.

Regions
~~~~~~~

The width is divided into eleven slots of about 49.5 um. The SRAMs stand upright in
every slot, their north ends about 12 um below the north edge, so they span
y = 40 to 124 um. This leaves a north band of 12 um and a south band of 40 um.

* West region, the three western slots (x below about 150 um): ``nbr_regs``
  against the west edge, the deframer and the framer in the south band under
  the host pins, the replay pairs in the two western slots, and the receive
  buffer pair in the third, next to dispatch.
* Port slots, the eight eastern slots: ports 0 to 7 from west to east, each
  under its own pins. The die-port registers, the clk_nand trunk and the
  PHY-side logic use the north band. The core-side logic and the SRAM
  registers use the channel and the south band.
* South band: the dispatch and return buses run east-west with their
  register stage per port pair, with the clk_core trunk above them.

Each slot holds one pair of SRAMs with their pin edges facing each other
across a channel of about 16 um. In its own orientation (R0) the kit macro
has its pins on the west edge, with the address, write enable, chip enable
and clock pins at the north end and read data in the south half. The west
SRAM of a pair is placed R180 and the east one MX, so both pin edges face the
channel and the control and clock pins sit at the south end, next to the
core-side logic and the clk_core trunk.

Channel rows must be at least 14 um wide after the macro halo, or get taps
placed by script, so that every cell lies within 30 um of a tap. The kit's
stock tap insertion leaves rows under 14 um beside a macro without taps, and
the default halo of 2 um would leave 12 um.

Pins
~~~~

=====================  ==================================================  =====  =========  =======
Edge                   Pins, in order                                      Count  Length     Pitch
=====================  ==================================================  =====  =========  =======
West                   clk_core, clk_ctl, rst_core_n, rst_ctl_n, s_axi_*   118    136 um     1.15 um
South, western third   hrx_*, clk_hrx, rst_hrx_n, then htx_*, clk_htx,     262    181 um     0.69 um
                       rst_htx_n
North                  dp0_* to dp7_* west to east, each over its slot,    570    396 um     0.70 um
                       with clk_nand and rst_nand_n between dp3_* and
                       dp4_*
East                   scan_en, scan_in[*], scan_out[*]                    33     136 um     4.1 um
=====================  ==================================================  =====  =========  =======

Each die port has 71 pins over its 49.5 um slot. clk_nand sits at the middle
of the die-port row, which is the centre of its sinks. The pin order of each
die port is the order of the interface specification's die-port table.

Routing uses M1 to M7, for signals and supplies. Nothing of the block is
above M7.

Clock trees
~~~~~~~~~~~

The clk_core trunk runs from its west pin to the middle of the strip and
branches from there as a balanced binary tree, so every tap sees the same wire
and buffers at every corner. clk_nand branches the same way from its pin
between die ports 3 and 4. Trunks run on M6 (east-west) with double width and
spacing, tapped down on M5 and M7. clk_ctl is padded at its root to
clk_core's insertion. All five trees are built to one insertion target, near
300 ps at SS, so that shift mode, where one test clock drives all five pins,
sees them as one balanced tree.

Power grid
~~~~~~~~~~

* M1 rails along the rows.
* M5 straps (vertical), which also reach the SRAMs' M4 supply pins.
* M6 straps (horizontal) and M7 straps (vertical). The block's supply pins
  are on M7.
* The vias between M6 and M7 straps use a cut pitch that keeps 45 nm between
  cuts (the kit's V6.S rules), in the macro grids too. The default vias there
  would place cuts 34 nm apart.

Static IR drop is at most 3% per rail, at the workload's power, with 4 mW
per SRAM (88 mW for the 22). The grid is fed where the die's M8 straps cross
the block's M7 straps. The M8 pitch belongs to the chip and is not yet given
(see the integration notes). Until it is, the supply pins run along each M7
strap, which makes the IR figure optimistic.

In a hierarchy the IR limit is shared out between the levels, because their
drops add. The 3% here is the block's, from its M7 pins to every cell and
macro. The chip's drop down to those pins is the chip's own share, and if an
engine were hardened later, the 3% would be split between ``nbr`` and
``nbr_port``.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Each
interface's period is shared between the world outside, the uncertainty and
the block, as in "Master Input Capture and Round-Trip Delay", section "The
Inequality". The stages of a path from launch to capture add up, and their sum
must fit the window between the two edges.

=============  =======  ============================  ===========  ==========
Interface      Period   Outside the block             Uncertainty  Block
=============  =======  ============================  ===========  ==========
Host link      1000 ps  400 ps (PCS adjacent)         30 ps        570 ps
Die ports      1666 ps  750 ps (PHY retiming, wires)  50 ps        866 ps
AXI4-Lite      1428 ps  785 ps (fabric across die)    43 ps        600 ps
Scan (shift)   10 ns    2.0 ns                        300 ps       7.7 ns
=============  =======  ============================  ===========  ==========

The PHY retimes every word on its own side, so each die-port direction is one
trip inside one clk_nand period. Each die port's input and output registers
sit in the north band within 20 um of their pins, so the block's path is a
clock-to-output or a setup time and a short wire, and most of the 866 ps is
spare. Any capture moved to a later edge, and any multicycle path, gets a
hold check at FF in the same change, because the later edge takes from hold
what it gives to setup (same reference, "What a Delayed Sampling Point
Buys").

Inputs are driven by BUFx4_ASAP7_75t_R, clocks included. Outputs carry 5 fF,
and 10 fF on s_axi_* because that bus crosses the die.

Hold budget
~~~~~~~~~~~

Hold buffers and delay cells may take at most 6% of the cell area, because
the outline cannot grow. With the estimate of 15,000 um2 that is about
900 um2.

About half of it is planned for the SRAM inputs. The kit's SRAM wants 50 ps of hold
at every corner. The SRAM clock advance of at most 20 ps meets part of it, and
the rest takes about two buffers an input. The 22 SRAMs have 138 inputs each,
3,036 in all, so about 6,100 buffers. At the size of a BUFx2 (0.073 um2) they take
about 440 um2, near 3% of the cell area.

The other half covers what is left after three design measures:

* the SRAM clock advance,
* five trees built to one insertion target, so shift mode sees one balanced
  tree,
* a lockup latch at every change of domain in a chain.

Hold is repaired at SS, TT and FF in both modes with a small margin. The
hold-fix account (buffer area added and final hold slack, per corner and
mode) is made by script from the routed database.

The account is made by script from the final routed database, with extracted
parasitics, in one timer session for each corner and mode (SS, TT and FF, func
and shift). A hold cell is any cell that hold repair named ``hold<N>`` and any
delay cell (HB*) wherever it stands, port buffers resized by repair included.
The SRAM clock delay stages are counted on their own line and not as hold
cells.

Each hold cell is followed forward through its chain of hold cells to the real
sinks, and backward to the real driver, where a buffer behind an input port
counts as the port. The first rule that fits gives its path class:

* SRAM inputs: a sink is an SRAM pin.
* Scan stitch hops: a sink is the SI pin of a scan flop, the D pin of a lockup
  latch or a scan_out port, or the driver is a scan_in port.
* Die-port, host and AXI inputs: the driver is an input port, or a sink is an
  output port.
* Paths between domains timed only in shift: func times no hold path through
  the cell, or the least hold slack through the cell in shift is more than
  0.5 ps below the least in func at the same corner.
* Other functional paths: the rest.

The shift-only test rests on the two modes sharing the trees, the derates and
the 8 ps hold uncertainty. A path that both modes time therefore has one slack,
and a lower slack in shift comes from a path that func cuts for hold. Because
the test compares slacks, a cell near the limit can pass it at one corner and
fail it at another, so such a cell takes its class from its binding corner.

The binding corner and mode of a cell are those at which the hold slack
through it is least in the final database. Equal slacks go to the faster
corner and to func. Note that this is a proxy read with the cell in place. The
repair works on all three corners at once and keeps no record of the
violation that inserted a cell, so the account names the corner that needs the
cell most, not the one that the repair saw. The round of a cell is the first
stage database after which it stands as a hold cell in every later one (cts,
route, eco or eco_shift). The first three rounds use the functional
constraints with scan_en free, and eco_shift uses the shift constraints.

The table gives hold cells and their area by round and binding corner, by path
class, and by binding corner and mode beside the final hold WNS and TNS of
each corner and mode, and the share of standard-cell area against the 6%
limit. It is not written when an input is missing, when a line cannot be
read, or when the cells of any breakdown do not add up to the hold cells of
the database.

Clock trees and cells
~~~~~~~~~~~~~~~~~~~~~

* Insertion delay at most 380 ps, built to about 300 ps at SS.
* Skew at most 60 ps within each tree and between clk_core and clk_ctl, at
  SS, TT and FF, over every sink, SRAM clock pins included. The SRAM advance
  of up to 20 ps is part of it, so the rest of the tree must stay within
  40 ps.
* SLVT at most 28% of cells.

Two skew figures are reported, and they count different sinks:

* The project's clock-tree script takes every register and SRAM clock pin of
  one functional clock, at SS, TT and FF in sessions of their own, with
  extracted wires and without derates. It also takes clk_core and clk_ctl
  together. The 60 ps limit is held to this figure, because the limit is
  stated per tree and for the one synchronous pair.
* The sign-off command's ``clock_skew`` is a recorded figure with no bar. It
  is the widest spread of sink arrivals of any one clock in any mode and
  corner. In shift mode one test clock drives all five trees, so it spans
  five trees that are balanced only to a common insertion target, and that
  spread is the one it reports (clk_test at SS). Hold between the trees in
  shift mode is what that spread costs, and the shift mode's hold checks
  cover it.

Queue size
~~~~~~~~~~

``QUEUE_ENTRIES`` in ``nbr_pkg`` moves the size most. It is planned at 12,
and 4 to 16 are accepted after trial synthesis. Each entry holds about 55
bits (opcode, tag, die, row, chunk, state) in every port, so one step of the
parameter adds about 440 flops and their selection logic. The sign-off
machine takes about 110,000 synthesized cells in one level, and if trial
synthesis gives more, the parameter may go below its range.

Trial synthesis of the whole RTL at the slow corner (sizing runs, recorded in
the runs table as ``sizing-1``) gave these counts. Logic cells leave out
buffers and tie cells.

=============  ===========  ============  ==========  ===========================
Entries        Cells        Logic cells   Registers   Clock estimate (714 ps)
=============  ===========  ============  ==========  ===========================
4              87,183       87,082        30,598      met, 1 ps to spare
8              91,863       91,736        32,662      met, 11 ps to spare
12             96,076       95,941        34,726      met, 9 ps to spare
16             101,979      101,854       36,742      met, 0 ps to spare
=============  ===========  ============  ==========  ===========================

One entry costs about 1,150 cells over the eight ports.
``QUEUE_ENTRIES`` is set to 4, the value nearest the planned 85,000 cells. Even
there the block is 2.6% over the plan, because the port engines' crossings
and staging registers hold more flops than the plan assumed (about 30,600
registers in all). The planned size is corrected to about 87,000 cells, and
nothing is padded or cut to meet it. Four entries still cover the four
program chunks of a port, so the queue never limits a port whose host keeps
each PROGRAM's data behind its command.

Model checking
--------------

The link protocol and the port engine's queue and credit order are
model-checked in Murphi before their RTL is relied on. ``make model`` runs the
models with rumur, outside CI, and fails on an error or on a model that runs
past five minutes.

* The link model holds the messages: both ends, sequence numbers modulo a
  small number, ACK and NAK, replay and its timer, CONTROL resends,
  cumulative credits for one or two ports, INIT and a link reset at any time,
  over channels that lose or corrupt flits. A message that a state does not
  expect is an error.
* The port model follows the receive buffer and one port cycle by cycle, with
  its tables: per-port lists, the release rule, a queue of two entries and two
  chunks, a PROGRAM and its data, in-order completion, token and credit
  return, the abort rules and the link reset. It also runs with a host that
  breaks the order rule, to show that this ends in an error and not a stall.

Both check ownership, data, order and deadlock. The sizes, state counts and
what each model leaves out are in the models' own notes (model/murphi). The
runs found three faults in the first version of the interface specification,
and each is now fixed there and in the RTL:

* A stale host INIT brought up the next link. The bridge sent two INITs, the
  host answered the first, the link came up, and a link reset followed while
  the host's answer to the second INIT was still on the wire. That answer
  brought up the new link, and the host went on counting sequence numbers from
  the old one. INIT now carries a session number, a count of link resets kept
  in the register group, and the bridge comes up only on an answer that echoes
  it. The RTL holds back INIT and ignores host INITs until the new number has
  crossed into clk_hrx and clk_htx.
* A limit write overfilled the receive buffer (see Credits). Credits now rise
  only while the sum of the credit in use is below 128.
* An abort lost a chunk token when the aborted PROGRAM's chunk and another
  chunk were freed in the same cycle on one pulse. The port engine sends the
  two frees in separate cycles.

The models also fixed these readings of the interface: one CONTROL flit alone
carries a NAK, the 512-cycle idle CONTROL is needed for progress after a lost
CONTROL, a stray DATA flit always leaves the buffer and is dropped by its
port, and a PROGRAM reaches the flash only once all its data has arrived.

Each counterexample is a bench run: the sessions run puts a host INIT on the
wire across a rst_core_n pulse with the bridge's first new INIT lost, the
buffer run writes CREDIT_LIMIT 0 then 16 to one port while its flits are in
the buffer and lowers one port before raising another, and the chunks run
sends PROGRAM A with its data, PROGRAM B and a READ before B's data, swept in
timing.

Sign-off
--------

Level ``nbr`` is configured in the sign-off configuration of the same name,
which includes the locked limits. The project's own scripts measure what the
sign-off command does not: utilization and the floorplan rules, clock skew and
insertion, the SLVT share, the hold-buffer share, a scan shift simulation
through every chain, and a four-state simulation in which no control output
is unknown after reset. Setup and hold are met in both modes, func and shift.

==========================================  ===========================  ======================  =================
Target                                      Limit                        Checked by              Result
==========================================  ===========================  ======================  =================
Setup at SS, 0.63 V, 100 C, 5% OCV          no negative slack            sign-off timing         +59.3 ps
Hold at SS, TT and FF                       no negative slack            sign-off timing         +8.1 ps (FF)
Host link in and out                        400 ps                       sign-off timing         met
Die ports in and out                        750 ps                       sign-off timing         met
AXI4-Lite in and out                        785 ps                       sign-off timing         met
Hold buffers and delay cells                at most 6% of cell area      hold-fix account        1.89%
Insertion delay                             at most 380 ps               clock-tree script       348.6 ps
Skew, each tree and clk_core to clk_ctl     at most 60 ps                clock-tree script       44.0 ps
SLVT share                                  at most 28% of cells         project script          3.48%
Static IR drop                              at most 3% per rail          sign-off ir             1.09%
Utilization                                 62% at the start             floorplan check         62.00%
ACK turnaround (ack_turnaround_ns)          at most 16 ns                ack run                 8.86 ns
Link RX busy (link_rx_busy_pct)             at least 100                 workload run            100
Link TX busy (link_tx_busy_pct)             at least 100                 workload run            100
Port words (port_word_pct)                  at least 100                 workload run            100
==========================================  ===========================  ======================  =================

The results are from the clean-checkout sign-off run signoff-eco1-1 and its
own checks (own-checks-eco1-1), on the layout of release 1.2, which is release
1.1's (commit 9dcdb5a) with ECO 1. Release 1.1 read the same but for setup
(+59.7 ps). The IR figure and the SRAM paths rest on the SRAM's typical-only
view and 4 mW each, so they are estimates.

The workload run's figures are these:

* link_rx_busy_pct: RX words carrying a flit, over the window in which seven
  or more ports are busy.
* link_tx_busy_pct: TX words carrying a flit, over the window in which seven
  or more ports hold read data.
* port_word_pct: the least, over busy ports, of words moved per clk_nand cycle
  in which a word was ready.
* ack_turnaround_ns (ack run): the longest turnaround measured without
  contention.
