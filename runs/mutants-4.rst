Mutants 4: the last four survivors
==================================

After the NAK-replay and all-port timeout checks (signoff-mutants-3), four of
the drawn mutants still survived: 15 and 31 in the whole draw, 91 and 105 in
the control draw. What each one changes at the pins was worked out. Two can be
seen there, and the bench now has a case for each. The other two cannot be
seen under the specified clocks, and the reasons are given below.

Every case was first tried against a hand-made copy of the mutant, in a
scratch copy of the RTL kept for the mutant copies, then confirmed by the
sign-off run in ``signoff-mutants-4.txt``, which had an output folder of its
own.

Caught
------

**91, replay_timeout left out of replay_hold.** replay_timeout is high for
one clk_htx cycle, when the replay timer runs out. In that cycle the other
terms of replay_hold are low unless a NAK replay is already under way. Without
the term, a CONTROL, NAK or new flit that falls due in exactly that cycle
starts ahead of the replay.

The link_errors run now holds one STATUS flit with the host's ack frozen.
Keep-alive CONTROL flits then follow 513 cycles apart, start to start. The
host first measures the delay from a corrupted CONTROL of its own to the
bridge's NAK (11 to 12 ns), then sends a second one so that the NAK starts 513
cycles before the timer runs out, 2048 cycles after the held flit started.
The next keep-alive then falls due in the timer's last cycle, and the host
fails any flit that starts from that cycle on ahead of the replay. The case
checks that the NAK landed where it was placed, so a missed alignment fails
rather than passing unseen.

**105, rst_htx_n's first synchronizer stage into clk_nand stuck at 1.** After
a pulse on rst_htx_n alone, the clk_nand side leaves reset one clk_nand cycle
early (11 cycles after the release instead of 12). No pin moves in that
cycle, but a TIMING write taken during the pulse is answered only once the
port's clk_nand side holds the value again, which follows that release.

The resets_link run now pulses each of the four link pins in turn for 12 ns,
each starting at the same phase of clk_nand against clk_ctl (the two repeat
every 9.996 ns), with a TIMING write taken during the pulse. Since every link
pin passes the same synchronizer into every link domain, the write must be
answered the same time after the release whichever pin carried the pulse.
Against the hand-made copy of the mutant:

::

   TIMING write answered 28.390 ns after rst_core_n rose
   TIMING write answered 28.390 ns after rst_hrx_n rose
   TIMING write answered 26.962 ns after rst_htx_n rose
   TIMING write answered 28.390 ns after rst_nand_n rose
   ERROR at 32504.708 ns: TIMING write answered 26.962 ns after rst_htx_n rose and 28.390 ns after rst_core_n

Not visible at the pins
-----------------------

**15, port 2 read FIFO, bit 0 of the read pointer stuck at 0 on the clk_nand
side.** The write side then sees the read pointer as 0, 0, 3, 3 for 0, 1, 2, 3,
with two outcomes:

* With the pointer at 1 and one entry held, it reports full. This lasts until
  clk_core takes that entry and the pointer passes the synchronizer, and it
  only delays a push.
* With the pointer at 2 and two entries held, it would take a third entry
  over an unread one. That needs clk_core to leave two entries unread.

The second never happens. An entry is four read words, so pushes are at least
four clk_nand cycles (6.7 ns) apart. The read-data writer is armed from the
READ's completion status before its first word can come back. After that,
clk_core holds off a pop only in the two bank-fetch cycles of a returned flit,
so it takes each entry within a few clk_core cycles of its arrival. With a
monitor in a copy of the bench, every port's read FIFO held at most one entry
in all twelve runs, and also in a trial of 24 READs at PHY return latencies of
1, 6 and 12 cycles.

The first outcome is absorbed by the 12 words of room in the read gearbox. In
that trial, port 2 sent its read requests back to back at a latency of 6
cycles and lost 63 and 126 cycles over its three READs at 7 and 8 cycles,
with and without the mutant alike.

**31, port 6 timing_ready stuck at 1.** timing_ready is cleared by the
clk_core reset and set when the first TIMING load after it is acknowledged.
Its only reader holds back the issue of a queued command to the clk_nand side,
so with the mutant the first command after a link reset could run on the
TIMING value held from before the reset. That command would have to reach
the port's queue before the load completes:

1. clk_core leaves reset at the earliest 12 of its cycles (8.6 ns) after the
   last link pin rises, and clk_nand 12 of its cycles (20.0 ns) after it. clk_nand takes the
   value in its first cycle out of reset, and the acknowledgment crosses back
   in two clk_core flops. The monitor saw the load complete 22.7 to 24.2 ns
   after the release, on every port and in every run.
2. Commands arrive only over the host link, which goes down with every link
   reset, and COMMAND flits received while it is down are dropped. The link
   comes up on the host's INIT with the new session number, which the bridge
   holds about 20 ns after the release, and the host sends no COMMAND before
   it has seen a flit other than INIT after its own INIT. The earliest link-up
   seen was 36.8 ns after the release.
3. The COMMAND then passes the deframer, the clock crossing into clk_core,
   the receive buffer and dispatch. The earliest command issued on any port
   was 65.3 ns after the release, 42.1 ns after that port's load.

A reset of clk_ctl alone does not touch timing_ready, and power-up is a link
reset like any other. No pin sequence was found that shows this mutant.

Results
-------

========================  ======================  ======================
Figure                    signoff-mutants-3       signoff-mutants-4
========================  ======================  ======================
Mutants, whole draw       28 of 30                28 of 30
Mutants, control          18 of 20                20 of 20
Survivors                 15, 31, 91, 105         15, 31
Lines                     99.70 % (1345 of 1349)  99.70 % (1345 of 1349)
Branches                  98.87 % (615 of 622)    99.04 % (616 of 622)
RTL simulation, 12 runs   16.0 s                  14.5 s
========================  ======================  ======================

The new cases add 3 us of simulated time to resets_link (30 to 33 us) and 2 us
to link_errors (12 to 14 us). The RTL simulation totals come from different
runs on a shared machine, so they differ mostly by load.

Open points
-----------

* 15 and 31 stay as survivors. Both bars are still met (26 of 30 and 14 of 20
  are needed).
* The copies of the mutants and the monitors are not part of the project. Only
  the sign-off run above judged the real mutants.
