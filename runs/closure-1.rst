closure-1: sign-off from a clean checkout
=========================================

Three whole sign-offs ran by ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder, on the frozen outline. Between the
first two, one partial sign-off (``--only ir,slack``) checked the fix on a
layout of the same sources. The third, signoff-5, gave SIGNOFF PASS, and the
release run release-1 followed on its build.

============  =======  =======================================  ==================================
Run           Commit   What ran                                 Verdict
============  =======  =======================================  ==================================
signoff-3     754fbfb  flow, views, whole sign-off, own checks  FAIL: hold in shift at FF, IR drop
signoff-ir-1  b33d0ba  ir and slack on ``build/exp``            both pass
signoff-4     b33d0ba  flow, views, whole sign-off, own checks  FAIL: rebuilt only
signoff-5     7ee19c1  flow, views, whole sign-off, own checks  PASS, own checks pass
release-1     7ee19c1  ``--release`` on the build of signoff-5  PASS, 30 checks, record 19 of 19
============  =======  =======================================  ==================================

The flow repeats exactly at a pinned thread count: the clean build of
signoff-3 gave the same route DEF as the working build of hold-1 (4), byte for
byte, and the same 3,397 hold cells.

signoff-3
---------

27 checks passed and two failed (``signoff-3.txt``)::

   slack hold/shift/FF: -0.002374 ns (at least 0), g_port[3].u_port.u_read_fifo.write_gray[0]$_DFFE_PP_/QN
         to g_port[3].u_port.u_read_fifo.u_write_gray_sync.meta[0]$_DFF_P_/D; 13 of 64433 endpoints miss
   ir drop/VDD: 3.0047 % (at most 3), 21 mV at _101362_ (341.037, 62.37)

**Hold.** The project's own account read +5.4 ps on the same path, one corner
a session like sign-off. The launching clock arrived at the same time in
both, 188 ps, but the capturing clk_core branch 5.8 ps later in sign-off, and
every net's delay was a little longer there. Sign-off's extraction gives each
via cut the platform's resistance (17.2 ohms for V1 to V3, 11.8 for V4 and V5,
8.2 for V6 and V7), while the flow's extraction took the database's, which is
none. The flow now sets the same per-cut resistances before every extraction,
and the own checks and the views do too. The rounds on extracted wires also
aim at 8 ps instead of 5, because the flow's three-corner session still read
FF hold 5.5 ps better than sign-off afterwards (+7.9 against +2.4 ps in
signoff-ir-1).

**IR drop.** The voltage along the worst row fell from 0.6995 V at x = 333 um
to 0.6790 V at its east end, x = 341.2 um, where the row stops at the halo of
an SRAM. The rail's last via to the M5 straps sat at x = 337.15 um, and the
next strap, at 341.47 um, lies past the row's end, so the last 4 um of M1 rail
fed a clock leaf (``clkbuf_leaf_0_clk_core``, 54 uW) from one side only. A
clock buffer draws about a hundred times the power of a logic cell, and the
second worst spot was another clock buffer at a row's start. After the trees
are built, every clock cell is now moved at least 4.5 um in from a row end,
so a rail via stands on each side of it (719 cells moved), and detailed
placement legalizes them.

signoff-ir-1
------------

``signoff run --only ir,slack`` on the layout of b33d0ba in ``build/exp``:

======================  ===========  ============
Item                    signoff-3    signoff-ir-1
======================  ===========  ============
IR drop, VDD            3.0047%      1.0439%
IR drop, VSS            (pass)       1.0946%
Hold, func, FF          (pass)       +3.6 ps
Hold, shift, FF         -2.4 ps      +2.4 ps
Setup, func, SS         +80.7 ps     +59.7 ps
======================  ===========  ============

signoff-4
---------

28 checks passed and only rebuilt failed (``signoff-4.txt``): 7 of the 11
committed text views (the three Liberty files, both stand-alone SDCs and the
two arrival tables) were still those of 754fbfb, since b33d0ba changed the
layout without copying the views again. The views built by this run equal
those of the working build of the same commit byte for byte. They were
committed in b3a12a9, and ``signoff run --only rebuilt`` on this run's build
then passed 11 of 11 items. Every other check passed, hold among them at
every corner and mode (+2.4 ps at FF in shift, +3.6 ps in func) and IR drop
(1.04% and 1.09%), and the own checks all pass (``own-checks-2.txt``): hold
cells 4,347, 1.66% of the cell area.

So the clean-checkout run has not yet given SIGNOFF PASS. The next
``make signoff`` from a clean checkout of b3a12a9 or later is expected to,
since nothing but the committed views differs.

The constraints' new nand-to-core bound of 1,368 ps (finding F1) is met with
1,080.3 ps of slack at SS in this layout (own-checks report of the clock
pairs), and sign-off's slack check covers it as a max-delay path.

signoff-5
---------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
7ee19c1 (the first commit after b3a12a9; it changed records only) with an
empty build folder: SIGNOFF PASS, 29 checks passed, and frozen, antenna,
levels, faults and record not applicable (``signoff-5.txt``). The rebuilt
check passed 11 of 11 items, so the committed views are those of this layout.
The own checks all passed, each bad case failing as it must
(``own-checks-3.txt``). Flow, views, sign-off and own checks took about 43 minutes
together.

Every figure equals signoff-4's: the flow repeats exactly at its pinned
thread counts, and the ``runs/signoff.csv`` that ``--record`` wrote equals
the committed one. Setup +59.7 ps at SS; hold +13.5, +13.1 and +2.4 ps at
SS, TT and FF (shift; +3.6 ps at FF in func); IR drop 1.04% on VDD and 1.09%
on VSS; die area 80,261 um2 against the goal of 80,260 to 80,262; hold cells
4,347, 1.66% of the cell area; the nand-to-core bound met with 1,080.3 ps of
slack at SS.

release-1
---------

``signoff run signoff/nbr.toml --release --out build/signoff-release`` in the
same clone, on the build that signoff-5 had just passed: SIGNOFF PASS, 30
checks passed (``release-1.txt``). With ``--release`` the record check runs
and held all 19 figures within 2% of ``runs/signoff.csv``. Every other check
gave the same items as signoff-5, whose texts differ only in the output
folder they name, and the same figures but the bench's simulation time (10.1
against 13.0 s). Nothing is pending, since
``signoff/`` holds no pending list. The run took 38 minutes.

So commit 7ee19c1 is signed off from a clean checkout and passes the release
bars: it is release 1.0.
