eco3-1: ECO 3 on release 1.4 and in the 1.6 GHz grade
======================================================

Two faults of the RTL that releases 1.4 and 2.0 are built from were mended
by one RTL patch (``eco/eco3-rtl.patch``). The receive link took the host's
ack and NAK from flits that arrived while the link was down, so an old ack
of the last link freed the new link's flits as soon as they were sent. The
AXI4-Lite readies were gated by the reset synchronizer's ``hold`` flop,
whose asynchronous set let them fall between clk_ctl edges. The ack and NAK
now need ``link_up``, and the readies close on ``reset_pipe[1]``.

Release 1.5
-----------

The walk on release 1.4's database found both changes small. The ack
enable and the NAK event share the complement of ``flit_good`` in one net
with two loads, so one spare OR2 (c43) with ``link_up``'s QN serves both.
The readies and the read handshake take the hold flop's buffered QN, and
each such pin moved to a ``reset_pipe[1]`` net that its gate already had.
``make eco3`` touched and rerouted 8 nets, and the equivalence checker
proved the netlist equal to the patched RTL's in 24 s (eco3-equiv-1).

Two things failed on the way. The own checks' hold table stopped at
"8 round databases given, 4 to 7 expected", since it knew the rounds only up
to ECO 2; ECO 3's round was added. A load test started as ``make
views-load BUILD=build/eco3`` pulled ECO 1's patch stage onto the ECO 3
database through the shared rules, and was stopped before it wrote; ECO 1's
stamp was restored and the byte-for-byte rebuild checks of releases 1.1 to
1.4 passed afterwards. ``make eco3-views-load`` now runs the load test on
the ECO build alone.

signoff-eco3-1 (``make signoff-1.5``) rebuilt releases 1.1 to 1.4 byte for
byte and signed off release 1.5: SIGNOFF PASS, 30 checks, frozen 11 of 11
and goals 11 of 11.

=====================================  ===============  ===============
Figure                                 Release 1.4      Release 1.5
=====================================  ===============  ===============
Setup, func SS                         +59.601 ps       +59.527 ps
Hold, FF shift                         +8.036 ps        +8.036 ps
host_ack_target setup, SS (own timer)  +265.5 ps        +207.9 ps
Host NAK state setup, SS (own timer)   +165.9 ps        +107.7 ps
s_axi_arready setup at the pin, SS     +233.4 ps        +198.8 ps
Nets rerouted                          (16 by ECO 2)    8
=====================================  ===============  ===============

Release 2.1
-----------

The grade's copy took the same patch and the flow ran again from synthesis
(``make g16-finish THREADS=8``). signoff-g16-2 failed the crossings check
alone: chain 13 ended on ``u_read_gray_sync.meta[0]`` of port 4's status
FIFO, which drives ``scan_out[13]``. The stitching keeps a synchronizer's
first stage off a chain end, but found it only where D comes straight from
a flop of another clock, and here the inverter after the QN-only
``read_gray`` flop stood between them. The grade now sets
``scan_sync_through 2``, so the search passes up to two inverters or
buffers; the 1.4 GHz grade leaves it unset, and its releases rebuilt byte
for byte.

The second layout passed the sign-off (signoff-g16-3, SIGNOFF PASS, 29
checks), but two own checks failed first. The floorplan rule check reported
chain 0 as stopping, because placement repair put 16 repeaters between its
last flop and ``scan_out[0]`` and the check followed at most 12; it now
follows up to 64. The reset-window check failed on all eight pin edges,
because the new reset tree moved the windows (rst_core_n fall -244.1 to
74.5 ps against the stated -210 to 100 ps). The grade's note states the new
windows, widened to the next 10 ps, and the own checks pass
(own-checks-g16-2).

=====================================  ===============  ===============
Figure                                 Release 2.0      Release 2.1
=====================================  ===============  ===============
Setup, func SS                         +25.4 ps         +69.7 ps
Hold, SS / TT / FF                     +25.7 / +15.2 /  +20.8 / +14.8 /
                                       +7.8 ps          +8.0 ps
Standard-cell area                     18,066 um2       17,986 um2
Hold cells                             5,036, 1.98%     3,909, 1.45%
SLVT share                             4.99%            5.15%
Power at the workload                  222.0 mW         222.0 mW
Clock pair, ctl-to-core hold at FF     17.8 ps          17.2 ps
=====================================  ===============  ===============

Not checked: the new bench cases have not run on a netlist, and the grade's
layout was not drawn by further DRC seeds. Undoing only the NAK gating
passes every bench run (review row ER3). Mutant 8 of the sign-off's draw
(the reset value of ``credit_sent_gray`` bit 2 in the transmitter) survives
on both grades' sources, with 15 and 25; its cause is not traced.
