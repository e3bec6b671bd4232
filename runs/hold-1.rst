hold-1: hold cells at their cause
=================================

The layout that signoff-2 passed had 17,309 hold cells, 1,058 um2 or 5.60% of
the cell area, against the limit of 6%. The hold-fix account by class
(``make own-checks``, hold classes) on that database gave:

====================================  ======  ========  =======
Path class                            Cells   Area um2  Share %
====================================  ======  ========  =======
SRAM inputs                            2,712     170.2     0.90
Die-port, host and AXI inputs          1,062      71.5     0.38
Scan stitch hops                       8,784     514.3     2.72
Between domains, timed only in shift   4,291     273.0     1.45
Other functional paths                   460      29.1     0.15
====================================  ======  ========  =======

Almost all of it was margin, not misses. The scan cells sat on hops whose
hold slack at FF was 20 to 35 ps with the cell in place, against a cell delay
of about 17 ps. Each round's log showed why: the round on global routes found
one end under 0 ps (-0.033) and put in 3,139 buffers, and the ECO round put in
2,142 for one end. The router's hold repair also pads every end that meets
the margin narrowly, for the wires still to come, and the four rounds each
added their padding on top of the last.

Attempts
--------

All four are flows from synthesis to GDS in ``build/exp`` with eight threads,
from the sources of commits e19e44e to 0bc06ae. Cells and area are the hold
account's (one corner a session) for attempts 2 to 4, and the sum of the
rounds' own reports for attempt 1, whose database was overwritten.

1. Margin 0 ps in the rounds on estimated wires (tree, global route), where a
   cell put in cannot come out again, and 5 ps in the two ECO rounds on
   extracted wires, in place of 10 ps everywhere. The tree aims the SRAM
   clocks 15 ps ahead of their registers at SS and FF, where the input hold of
   the SRAM is least, in place of 10 ps at SS only, and the ECO trims an SRAM
   that the routed wires push past 20 ps by resizing the last buffer of its
   clock chain, in place of a whole stage of 25 to 40 ps that overshot to
   -13 ps. The rounds still padded: 2,029, 3,139, 2,142 and 5,494 cells.
   The ECO also routed every net again, because the SRAM loop overwrote the
   snapshot of the cells. Fixed before attempt 2.
2. Hold repair mends only the ends under the margin (the router's own option,
   set by the hook in ``tools/``). The rounds put in 783, 23, 543 and 558
   cells. The flow's final session read +5.1 ps at FF in both modes, but the
   account, one corner a session as sign-off times, read -0.5 ps at FF in
   shift on three die-port inputs (``dp3_in_data[22]`` and two more). The port
   budgets count from a reference register near the mean clock arrival. A
   session of three corners picks one register for all three, and that one
   arrived 5.6 ps later at FF than the one that a session of FF alone picks,
   so the flow saw that much more hold at the ports.
3. The flow's own constraints time port hold 10 ps harder (min input delay
   -10 ps, min output delay -10 ps). Hold met at every corner and mode, but the
   clock-tree check read an SRAM advance of 22.9 ps at SS (limit 20). Three
   SRAMs fed by a single long-wire buffer had no resize inside the window
   among 11 cells: BUFx4 in SLVT gave 24.2 ps and in LVT 10.2 ps with 83 ps
   of slew.
4. The trim tries 30 buffers (ten sizes in SLVT, LVT and RVT), one chain
   buffer at a time. BUFx8 in RVT, for one, lands at 14.8 ps with 61 ps of
   slew. Every own check passes.

=======  =======  ========  =======  ==========  ===========  ===========  ============
Attempt  Cells    Area um2  Share %  Hold FF     Setup SS     SRAM adv.    Own checks
=======  =======  ========  =======  ==========  ===========  ===========  ============
before   17,309   1,058.1   5.60     +14.4       +17.7        19.1         pass
1        12,804   769.2     4.08     +7.9 (a)    +24.1        not run      not run
2         2,325   159.1     0.89     -0.5 shift  +61.7        19.0         hold fails
3         3,403   237.6     1.32     +5.1        +70.9        22.9         advance fails
4         3,397   237.3     1.32     +5.1        +70.9        18.4         pass
=======  =======  ========  =======  ==========  ===========  ===========  ============

(a) The flow's own three-corner figure; the account was not run on it.

Hold is the least slack over SS, TT and FF and both modes, setup the flow's
final figure at SS, in ps.

After attempt 4
---------------

====================================  =====  ========  =======
Path class                            Cells  Area um2  Share %
====================================  =====  ========  =======
SRAM inputs                             996      67.4     0.38
Die-port, host and AXI inputs           689      56.7     0.32
Scan stitch hops                        637      44.6     0.25
Between domains, timed only in shift  1,057      67.0     0.37
Other functional paths                   18       1.5     0.01
====================================  =====  ========  =======

Every cell binds at FF. The largest class is now the paths that cross between
domains and are timed for hold only in shift mode, where one test clock drives
all five trees: FIFO entries read across a crossing, mostly the die ports'
read FIFOs into ``u_readback``. They are left in, since the capture cycle of a
scan test runs on the same test clock. The clean-checkout sign-off of run
closure-1 repeats these figures on its own build.

Not done: the scan chains were not restitched by clock leaf after the tree,
which the review proposed, since scan hops now take 0.25% of the area.
