Mistigris-NBR interface
=======================

This is what the bridge core shows at its pins and in its registers. A host
model, a flash PHY model and an AXI4-Lite master built from this page should
be able to check the block without reading the RTL. The internal pipeline is in
the Mistigris-NBR plan.

All ports are synchronous to the clock named in their table. Every bus is
little-endian in bit numbering (bit 0 is the least significant). Sizes are
given for ``QUEUE_ENTRIES`` = 4, the value in ``nbr_pkg``.

Clocks and resets
-----------------

=============  =====  ===========  =============================================
Port           Dir    Frequency    Notes
=============  =====  ===========  =============================================
clk_core       in     1.4 GHz      receive buffer, dispatch, port engines' core side
clk_ctl        in     700 MHz      clk_core divided by two, rising edges aligned
clk_hrx        in     1.0 GHz      PCS recovered clock, host receive
clk_htx        in     1.0 GHz      PCS transmit clock, host transmit
clk_nand       in     600 MHz      flash PHY clock, all eight die ports
rst_core_n     in     async        active low, clk_core domain
rst_ctl_n      in     async        active low, clk_ctl domain
rst_hrx_n      in     async        active low, clk_hrx domain
rst_htx_n      in     async        active low, clk_htx domain
rst_nand_n     in     async        active low, clk_nand domain
=============  =====  ===========  =============================================

Each reset pin may be asserted at any time, for as little as one cycle of its
own clock. Its effect is described under `Resets`_.

Host link
---------

=============  =====  =======  ======  =========================================
Port           Dir    Width    Clock   Meaning
=============  =====  =======  ======  =========================================
hrx_data       in     128      hrx     received word
hrx_valid      in     1        hrx     hrx_data holds a word in this cycle
htx_data       out    128      htx     transmitted word
htx_valid      out    1        htx     htx_data holds a word in this cycle
=============  =====  =======  ======  =========================================

There is no back pressure in either direction. The bridge takes every word
that the PCS delivers, and the PCS takes every word that the bridge sends.
htx_data is zero when htx_valid is low.

Flit format
~~~~~~~~~~~

A flit is four words, w0 to w3, sent in four consecutive cycles with the valid
signal high. Valid may be low only between flits. Word w0 is the header, w1 and
w2 carry 32 bytes of payload, and w3 carries the CRC.

=========  ============  =======================================================
Word       Bits          Field
=========  ============  =======================================================
w0         [127:112]     start marker, 16'h5AC3
w0         [111:108]     type (table below)
w0         [107:98]      seq: sequence number of a sequenced flit; session number of an INIT; else 0
w0         [97:95]       port: die port 0 to 7 of a COMMAND, DATA or STATUS flit
w0         [94]          nak: the sender asks for a replay from ack + 1
w0         [93:84]       ack: seq of the last flit received in order
w0         [83:77]       reserved, 0
w0         [76:72]       index: place of a DATA flit in its 1 KB page, 0 to 31
w0         [71:64]       tag: the command tag that a DATA flit belongs to
w0         [63:0]        credits: eight 8-bit counts, port p in [8p+7:8p] (from the bridge); 0 from the host
w1         [127:0]       payload, bytes 0 to 15
w2         [127:0]       payload, bytes 16 to 31
w3         [127:32]      reserved, 0
w3         [31:0]        CRC-32
=========  ============  =======================================================

======  ==========  ===========  ==============================================
Type    Name        Sequenced    Sent by
======  ==========  ===========  ==============================================
4'h0    CONTROL     no           both: carries ack, nak and credits only
4'h1    INIT        no           both: link initialization
4'h2    COMMAND     yes          host: one command in w1
4'h3    DATA        yes          host: program data; bridge: read data
4'h4    STATUS      yes          bridge: completion of one command in w1
======  ==========  ===========  ==============================================

Other type codes are invalid. Reserved fields are sent as 0 and not checked.

The CRC-32 uses the polynomial 32'h04C11DB7 with an initial value of all
ones, no bit reflection, and a final inversion. It is computed over the 480
bits w0[127:0], w1[127:0], w2[127:0], w3[127:32], taken most significant bit
first. A flit whose w0[127:112] is not the marker is not a flit (see
`Alignment`_).

Sequence numbers are 10 bits and wrap. Sequenced flits of each direction are
numbered from 0 after each link initialization. The ack field of every flit
carries the seq of the last sequenced flit that the sender has received in
order, or 10'h3FF before it has received any.

Alignment
~~~~~~~~~

Outside a flit, the receiver starts a flit at a valid word whose bits
[127:112] equal the marker. A valid word outside a flit without the marker is
dropped and counted in FRAMING_ERRORS. A flit whose valid drops before w3 is
dropped whole and counted in FRAMING_ERRORS, and the receiver looks for a
marker again from the next valid word.

Link initialization
~~~~~~~~~~~~~~~~~~~

The link is down after every link reset (see `Resets`_).

1. While the link is down, the bridge sends an INIT flit as soon as its
   transmitter is out of reset and holds the new session number, and another
   one every 64 clk_htx cycles. The first comes about 25 ns after the later
   of the last link reset pin's release and rst_ctl_n's release. The session
   number is kept in the register group, so no INIT begins from about 10 ns
   after rst_ctl_n is asserted until then. INIT carries ack = 10'h3FF, the
   current credit counts, and in its seq field the session number (below).
2. The host answers every INIT that it receives with an INIT of its own,
   which carries the same session number in its seq field. On
   each INIT that it receives, the host resets its link state: its next seq
   and expected seq become 0, it takes the credit counts of the INIT as its
   starting counts, and it treats every command that it had sent before as
   aborted, unless its STATUS arrived before the INIT.
3. On the first good INIT from the host whose seq field equals the bridge's
   session number, the bridge's link is up. The bridge stops sending INIT and
   sends a CONTROL flit at once. A host INIT with another number is dropped
   and counted in PROTOCOL_ERRORS.
4. The host sends no sequenced flit until it has received a flit other than
   INIT after its own INIT. That proves that the bridge is up.

The session number is a 10-bit count of link resets, kept in the register
group and cleared by rst_ctl_n. It rises by one when each link reset ends, so
an answer to an INIT sent before a link reset cannot bring up the link after
it. Without the number, a host answer still on the wire when the bridge is
reset would bring up the new link while the host counts sequence numbers from
the old one.

An INIT that the bridge receives while the link is up is dropped and counted
in PROTOCOL_ERRORS. COMMAND, DATA and STATUS flits and flits of an invalid
type received while the link is down are dropped and counted in
PROTOCOL_ERRORS. A CONTROL flit received while the link is down is dropped.
Flits received while the link is down leave no ack, NAK, command, credit or
replay behind, and no count other than those in CRC_ERRORS, FRAMING_ERRORS
and PROTOCOL_ERRORS. The bridge sends no sequenced flit while the link is
down.

Receiving
~~~~~~~~~

Each flit with a good CRC received while the link is up updates the bridge's
view of the host's ack and nak, whatever its type and sequence. Then:

====================================  ===========================================
Flit (good CRC, link up)              Bridge's action
====================================  ===========================================
COMMAND or DATA, seq = expected       accepted: expected + 1, ack = seq
COMMAND or DATA, seq behind expected  dropped, counted in DUPLICATE_FLITS; the current ack is sent again
COMMAND or DATA, seq ahead            dropped, counted in SEQUENCE_ERRORS; NAK
CONTROL                               ack and nak taken, nothing else
STATUS or an invalid type             dropped, counted in PROTOCOL_ERRORS
====================================  ===========================================

"Behind" means within the 512 numbers below the expected seq, and "ahead"
means within the 511 numbers above it. A flit with a bad CRC is dropped,
counted in CRC_ERRORS and answered by a NAK. Its fields are not used. While
the link is down a bad CRC is counted and not answered.

The bridge sends a NAK (a CONTROL flit with nak = 1 and ack = the last seq
accepted; no other flit carries nak = 1) once for each error, unless one has been sent and no flit has been accepted
since. Without progress, the NAK is sent again every 1024 clk_htx cycles.

The bridge acknowledges a flit when it has accepted it in sequence. An
accepted flit is never lost, except through a link reset or when the host has
broken its credits (see `Credits`_). A flit that arrives in sequence while the
crossing to clk_core has no free entry is dropped without an ack or a NAK, and
the host's replay timer sends it again. This does not happen while the host
keeps to its credits, because the core side drains the crossing faster than the
link fills it.

The host must run a replay timer of its own, because a lost host flit that no
later flit reveals is recovered only by that timer.

Transmitting
~~~~~~~~~~~~

The bridge sends flits in this order of priority, each whole:

1. INIT, while the link is down;
2. a replay, after a NAK from the host or when the replay timer runs out;
3. a CONTROL flit with nak = 1, when one is due;
4. a new DATA or STATUS flit from the port engines;
5. a CONTROL flit, when the ack or a credit count to send has changed since
   the last flit sent, when a duplicate has arrived since then, or when 512
   clk_htx cycles have passed without a flit.

Every flit carries the current ack and credit counts in its header, so a host
can take them from any flit with a good CRC.

The bridge keeps every sequenced flit that it has sent until the host's ack
covers it. It holds at most 256 such flits. When 256 are held, it sends no new
sequenced flit until an ack frees one. A NAK from the host (nak = 1 with ack =
a) makes the bridge send again every held flit from a + 1 on, in order, after
the flit in progress.

The replay timer counts clk_htx cycles in which flits are held, is at 0
while none are, and restarts when a replay starts. The bridge frees held
flits one per cycle as the host's ack arrives, and each step restarts the
timer, so an ack that frees n flits restarts it up to n cycles, plus a few
cycles of crossing, after it arrives. When the timer runs out after 2048
cycles, the bridge sends every held flit again, oldest first. A replayed flit
has its original seq, port, tag, index and payload, and the current ack, nak
and credits, with a new CRC.

Credits
~~~~~~~

Flow control is per port, in flits of receive-buffer space. The bridge keeps,
for each port p, a cumulative 8-bit count C[p] and sends it in every header.
The host keeps S[p], the number of COMMAND and DATA flits for port p that it
has sent for the first time since the link initialization (replays do not
count). The host may send a new flit to port p only while
(C[p] - S[p]) mod 256 is greater than 0.

The bridge keeps, for each port, the credit in use: U[p] = C[p] minus the
flits of port p that have left the receive buffer since the link
initialization. U[p] counts the flits that the host may still send plus those
it has sent that are still in the buffer or on their way to it.

* At link initialization C[p] and U[p] start at 0.
* In each clk_core cycle, at most one port's C[p] rises by one, chosen round
  robin among the ports whose U[p] is below their credit limit, and only while
  the sum of U[p] over all ports is below 128. So C[p] climbs to the limit one
  step per cycle after initialization, and the INIT flits may carry partial
  counts. The host takes later counts as they come.
* A flit of port p that leaves the receive buffer for its port engine lowers
  U[p] by one, so C[p] rises again.
* A write to CREDIT_LIMIT takes effect through the same rule. A raised limit
  lets C[p] rise further while the sum of U[p] is below 128. A lowered limit
  stops C[p] until enough of the port's flits have left the buffer. Credits
  already sent are never taken back. They count in the sum of U[p] until the
  host has spent them on flits to that port and those flits have left the
  buffer, or until a link reset clears them, so a raised limit gives no
  credit while the sum stays at 128.
* The receive buffer holds 128 flits and the sum of U[p] never exceeds 128,
  so a host that keeps to its credits never finds the buffer full, even while
  limits change. A flit that finds no free place, from a host that broke its
  credits, is dropped after it was acknowledged, and no counter records it.

The sum rule matters only while limits change. Without it, lowering one
port's limit while it still holds credit and raising another's would let the
host fill more than 128 places.

Port engines take flits from the receive buffer in arrival order per port. A
COMMAND leaves the buffer when its port has a free queue entry and, for a
PROGRAM, a free 1 KB chunk in its program bank. A DATA flit leaves when its
port can store it. A port that is slow to drain holds only its own share of
the buffer, so while the limits are unchanged since the link initialization
it never stalls another port.

Commands, data and status
~~~~~~~~~~~~~~~~~~~~~~~~~

w1 of a COMMAND flit:

===========  =============================================================
Bits         Field
===========  =============================================================
[127:120]    opcode: 8'h01 PROGRAM, 8'h02 READ, 8'h03 ERASE
[119:112]    tag, chosen by the host and returned in STATUS and read DATA
[111]        die: 0 or 1 on this port
[110:96]     reserved, 0
[95:64]      row address, sent to the flash as it is
[63:0]       reserved, 0
===========  =============================================================

w1 of a STATUS flit has the same opcode, tag, die and row fields, and the
completion code in [103:96]:

=======  ==========  ============================================================
Code     Name        Meaning
=======  ==========  ============================================================
8'h00    OK          the operation finished on the flash
8'h01    TIMEOUT     ready/busy did not return to ready within the busy timeout
8'h02    PROTOCOL    the command was invalid or its program data was incomplete
=======  ==========  ============================================================

A page is 1 KB, so a PROGRAM is followed by 32 DATA flits for the same port,
with the PROGRAM's tag and the indices 0 to 31 in order. The host sends all 32
before its next COMMAND to that port; flits of other ports may come between
them. A READ returns 32 DATA flits with its tag and indices 0 to 31, then its
STATUS. An ERASE returns its STATUS only.

Each port runs its commands in the order received, one at a time, and returns
their STATUS flits in that order. A PROGRAM starts on its die port only once all 32
of its DATA flits are in the bridge, so an aborted PROGRAM never reaches the
flash. A READ returns its DATA flits once the whole page has arrived from the
flash. Flits of different ports are interleaved
whole, in no fixed order.

Errors in the order of a port's flits:

* A DATA flit whose tag is not that of the PROGRAM that is still waiting for
  data, or whose index is not the next one, is dropped and counted in the
  port's DATA_ERRORS.
* A COMMAND that arrives while a PROGRAM still waits for data completes that
  PROGRAM with PROTOCOL. Its chunk is freed, and nothing reaches the flash.
  The new COMMAND is then taken as usual.
* A COMMAND with an unknown opcode completes with PROTOCOL, in order, without
  reaching the flash.

Byte b of a page is carried in DATA flit b / 32, at byte b mod 32 of its
payload. Payload byte k of a flit (w1 bytes 0 to 15, w2 bytes 16 to 31) is
bits [8(k mod 16)+7 : 8(k mod 16)] of its word.

Die ports
---------

Eight identical ports, N = 0 to 7, all on clk_nand.

=================  =====  =======  ===========================================
Port               Dir    Width    Meaning
=================  =====  =======  ===========================================
dpN_out_type       out    2        2'b00 idle, 2'b01 command, 2'b10 address, 2'b11 data
dpN_out_data       out    32       command code in [7:0], row address, or data; 0 when idle
dpN_die            out    1        die selected for the current operation
dpN_read           out    1        asks the PHY for one read word
dpN_in_data        in     32       read word
dpN_in_valid       in     1        dpN_in_data holds a read word
dpN_rb_n           in     2        ready/busy of die 0 and die 1, low while busy
=================  =====  =======  ===========================================

Each output changes only on the rising edge of clk_nand. A command word
carries its code in [7:0] and 0 in [31:8]. During read requests dpN_out_type
is idle and dpN_out_data is 0. dpN_die is held from the first word of an
operation until the first word of the next, and a link reset sets it to 0.

Operations
~~~~~~~~~~

Words of one operation go out in consecutive cycles except where a gap is
stated. t_adl, t_wb and the busy timeout are the port's TIMING fields, taken
when the operation sends its first word (see Port registers).

==========  =====================================================================
Operation   Words at the port
==========  =====================================================================
PROGRAM     command 8'h80, address (row), t_adl idle cycles, 256 data words,
            command 8'h10; then t_wb idle cycles and a wait for ready
READ        command 8'h00, address (row), command 8'h30; then t_wb idle cycles
            and a wait for ready; then 256 read requests
ERASE       command 8'h60, address (row), command 8'hD0; then t_wb idle cycles
            and a wait for ready
==========  =====================================================================

Data words of a page go out in byte order: word j holds page bytes 4j to 4j+3,
byte 4j in bits [7:0]. The port sends a data word in every cycle of the 256
unless the data has not yet reached the port; the sustained rate is one word
per clk_nand cycle.

The wait for ready ends in the first cycle in which dpN_rb_n of the selected
die is 1, after the t_wb cycles. If busy_timeout is not 0, the operation ends
with TIMEOUT if dpN_rb_n of the selected die is 0 in every one of the first
busy_timeout x 256 cycles of the wait, and the wait ends with the last of
them. A READ that times out sends no read requests and returns no DATA
flits, only its STATUS.

Read requests: dpN_read is high for one cycle for each word wanted. The PHY
returns the words in order on dpN_in_data with dpN_in_valid high, any number
of cycles later (at least one). The port raises dpN_read only while it has
room for the word, so the PHY never has to wait. It has room for 12 words, so it
sustains one read request per cycle while the PHY returns each word within
six cycles of its request. With a longer return latency L the rate falls to
about 12 / (6 + L) words per cycle. A word that arrives with no
request outstanding is dropped. Read word j holds page bytes 4j to 4j+3, as
for program data.

A PROGRAM or an ERASE ends with its wait for ready. A READ ends when its
256th read word has arrived, or at the end of its wait if it timed out. The
next operation of a port starts at least one idle cycle after the last one
ends.

Registers
---------

AXI4-Lite slave on clk_ctl, 16-bit address, 32-bit data.

================  =====  =====  ===============================================
Port              Dir    Width  Meaning
================  =====  =====  ===============================================
s_axi_awaddr      in     16     write address
s_axi_awvalid     in     1
s_axi_awready     out    1
s_axi_wdata       in     32
s_axi_wstrb       in     4      byte enables
s_axi_wvalid      in     1
s_axi_wready      out    1
s_axi_bresp       out    2      2'b00 OKAY, 2'b10 SLVERR
s_axi_bvalid      out    1
s_axi_bready      in     1
s_axi_araddr      in     16     read address
s_axi_arvalid     in     1
s_axi_arready     out    1
s_axi_rdata       out    32
s_axi_rresp       out    2      2'b00 OKAY, 2'b10 SLVERR
s_axi_rvalid      out    1
s_axi_rready      in     1
================  =====  =====  ===============================================

The slave handles one write and one read at a time. A write is taken when both
its address and its data have arrived, in either order; awready and wready
stay low from then until its response has been accepted. A read is taken from
arvalid, and arready stays low until its data has been accepted. Address bits
[1:0] are ignored. wstrb applies per byte to RW fields. Every AXI4-Lite output
changes only at a rising edge of clk_ctl.

A read and a write that are taken in the same cycle do not meet: the read
returns the value from before the write. A write's effect is visible to every
read taken after its response has been sent.

A read of an address not in the map, or a write to it or to a read-only
register, returns SLVERR and changes nothing; such a read returns 0. Bits
that a table does not name read as 0, and writes to them are ignored.

Global registers
~~~~~~~~~~~~~~~~

=======  =================  ====  ================  ============================================
Offset   Name               Type  Reset             Contents
=======  =================  ====  ================  ============================================
0x0000   ID                 RO    32'h4E425231      block identifier
0x0004   LINK_STATUS        RO    see text          [0] link up, [1] link lost (from release 1.4)
0x0010   CRC_ERRORS         RO    0                 [15:0] flits with a bad CRC
0x0014   SEQUENCE_ERRORS    RO    0                 [15:0] flits ahead of the expected seq
0x0018   DUPLICATE_FLITS    RO    0                 [15:0] flits behind the expected seq
0x001C   FRAMING_ERRORS     RO    0                 [15:0] words dropped outside a flit, and broken flits
0x0020   PROTOCOL_ERRORS    RO    0                 [15:0] flits of the wrong type or state
=======  =================  ====  ================  ============================================

LINK_STATUS[0] is the link's state, as synchronized into clk_ctl through two
stages, at the time the read is taken.

LINK_STATUS[1], link lost, tells software that the link has been down at
some time since its last read of LINK_STATUS, even if it came up again
between two reads. It is present from release 1.4; releases 1.3 and earlier
read 0 in this bit, which was reserved, so software that must serve both
learns the release from the chip and not from this bit. The bit follows
link_up as synchronized into clk_ctl (the value that bit 0 reads):

* It is set at every clk_ctl edge that ends a cycle in which the
  synchronized link_up is low.
* It is cleared by a read of LINK_STATUS, at the clk_ctl edge after the one
  that takes the read's address (arvalid and arready high). That is the edge
  at which the read's data is taken, and the read returns the bit from before
  its own clear.
* A set and a clear at the same edge leave the bit set: set wins.
* rst_ctl_n clears it. While the link is down after the reset it is set
  again, so the first read of LINK_STATUS after rst_ctl_n returns 1 in bit 1
  unless the link was up at every clk_ctl edge since the reset ended.
* A link reset (any of rst_core_n, rst_hrx_n, rst_htx_n, rst_nand_n) takes
  the link down, so it sets the bit with no read; the bit stays set after the
  link is up again, until a read.

So a drop and recovery between two reads reads 1 in bit 1 at the first read
and 0 at the second (with bit 0 at 1 in both); a drop held across several
reads reads 1 at each of them; a read whose data is taken at the edge that ends
the first cycle of the drop returns the bit from before, and the next read
returns 1. A drop of link_up of one clk_ctl period or less may be missed by the
synchronizer; one of two periods or more is always seen.

The counters wrap at 16 bits, are cleared by a link reset, and reach the
register within 8 clk_ctl cycles of the event. rst_ctl_n leaves them
unchanged. Each counter crosses into clk_ctl as a Gray code that moves one
step at a time, except for the clear, and the register copies read 0 while a
link reset holds them. Around a link reset a counter read therefore returns
the count before the clear, 0, or the errors counted since the clear (each a
value that the counter held, at the latency above). Which one depends on the
clk_ctl edge at which the read's address is taken (arvalid and arready high):

=====================  ==========================================
Address taken at       Read returns
=====================  ==========================================
F2 or earlier          the count before the clear
F3 to R12              0
R13 or later           the errors counted since the clear
=====================  ==========================================

F1 is the clk_ctl edge that takes the fall of the first link reset pin to
fall, and R1 the edge that takes the rise of the last one to rise, counting
rising edges of clk_ctl. The windows below bound these edges for each pin, in
ps from a rising edge E of clk_ctl at the pins (a negative time is before E).
A pin edge before its window is taken by E, one after it by the edge after E,
and one inside it by either. The windows hold at every corner while the
clocks run as the integration notes require.

==========  ==============  ==============
Pin         Fall window ps  Rise window ps
==========  ==============  ==============
rst_core_n  -170 to 110     80 to 310
rst_hrx_n   -110 to 140     110 to 350
rst_htx_n   -200 to 100     60 to 280
rst_nand_n  -650 to -100    -330 to 20
==========  ==============  ==============

Port registers
~~~~~~~~~~~~~~

Port N uses offsets 0x0100 + 0x10 N to 0x0108 + 0x10 N. Offset +0xC is not
in the map.

=======  ================  ====  ==============  ==========================================
Offset   Name              Type  Reset           Contents
=======  ================  ====  ==============  ==========================================
+0x0     CREDIT_LIMIT      RW    16              [7:0] receive-buffer flits the host may fill for this port
+0x4     TIMING            RW    32'h0100_0804   [7:0] t_adl, [15:8] t_wb, [31:16] busy_timeout (units of 256 cycles, 0 = none)
+0x8     DATA_ERRORS       RO    0               [15:0] DATA flits dropped by this port
=======  ================  ====  ==============  ==========================================

CREDIT_LIMIT: a write that would make the sum of the eight limits exceed 128,
or one limit exceed 128, returns SLVERR and changes nothing. A change reaches
the credit counts as described under `Credits`_.

TIMING: the write response is sent only once the port's clk_nand side holds
the new value, so a port never runs with part of one write and part of
another, and two writes to one port reach it in order. An operation takes the
value that its port holds when it sends its first word, so every operation
whose first word follows a TIMING write's response uses the new value. While
the port is in reset, the response waits until the reset ends and the value
has been loaded.

DATA_ERRORS wraps at 16 bits, reaches the register within 8 clk_ctl cycles
of the drop, is cleared by a link reset and kept by rst_ctl_n. Around a link
reset a read returns the count before the clear, 0, or the count since.

Resets
------

Each reset pin is synchronized into every clock domain of its group, with
asynchronous assertion and synchronous release followed by two plain flops, and
each domain holds its reset at least eight of its own cycles after the release.
The bridge has two reset groups.

**Link group** (rst_core_n, rst_hrx_n, rst_htx_n, rst_nand_n). A pulse on any
of these four pins resets the whole link and data path: the deframer, the
framer and its replay buffer, the receive buffer, dispatch and the eight port
engines on both clocks. The outcome:

* The link goes down and initializes again as described above. The credit
  counts start again from the limits in the registers.
* Every flit in the receive buffer and the crossings is dropped, and every
  command in the port engines is aborted. The host learns this from the INIT
  flit, which tells it that every command without a STATUS is aborted.
* An operation running on a die port stops at once. The port drives idle
  (type 00, data 0, dpN_read 0, dpN_die 0) within six clk_nand cycles of the
  reset pin's assertion.
  The flash may be left mid-operation; the host must reset or re-issue it.
* Before a port accepts a command after the reset, its TIMING value is loaded
  again from the registers.
* Words on hrx_data and dpN_in_data are dropped while their domain is in
  reset. htx_valid is low while the framer is in reset.
* The registers keep their values. The error counters are cleared.

Taking down the link on a clk_nand reset and on a clk_core reset is
deliberate: both leave commands in the port engines whose data or credits
would otherwise be lost or counted twice.

**Register group** (rst_ctl_n). A reset of clk_ctl alone returns every
register to its reset value. Counting rising clk_ctl edges from F1, the edge
that takes the fall of rst_ctl_n, and from R1, the edge that takes its rise,
the register logic is in reset from F2 to R12. awready, wready and arready
fall at F2 and rise again at R13, so the first transfer after the reset can
be taken at R14. A transfer taken at F2 or earlier whose response has not
been accepted by then is in progress and may be lost without a response.

After the reset the register block sends every port its TIMING reset value,
as if written, and the credit limits return to 16, which reaches the credit
counts as a limit change. The reset value is in use for every operation
whose first word goes out later than 14 clk_ctl cycles plus 5 clk_core
cycles plus 4 clk_nand cycles after the release of rst_ctl_n (30.3 ns with
the 1.4 GHz clocks, 27.3 ns in the 1.6 GHz grade), until a TIMING write
replaces it. A TIMING write taken right after the reset waits for the port
to hold that value first.

Scan
----

==============  =====  =====  ===============================================
Port            Dir    Width  Meaning
==============  =====  =====  ===============================================
scan_en         in     1      shift enable; held at 0 in functional mode
scan_in         in     16     chain inputs
scan_out        out    16     chain outputs; 0 in the RTL, chains are stitched in layout
==============  =====  =====  ===============================================
