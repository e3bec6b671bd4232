closure-2: sign-off of the layout made with sign-off's extraction
==================================================================

Commit 9dcdb5a moved every extraction of the flow, the own checks and the
views to OpenROAD, as the sign-off extracts (run hold-gap-1), so the flow's
hold rounds now read what sign-off reads. The layout changed with it (621
more hold cells), so it was signed off again from a clean checkout.

============  =======  =======================================  ==================================
Run           Commit   What ran                                 Verdict
============  =======  =======================================  ==================================
signoff-6     9dcdb5a  flow, views, whole sign-off, own checks  PASS, own checks pass
release-2     826b9fc  ``--release`` on the build of signoff-6  PASS, 30 checks, record 19 of 19
============  =======  =======================================  ==================================

signoff-6
---------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of 9dcdb5a
with an empty build folder: SIGNOFF PASS, 29 checks passed, and frozen,
antenna, levels, faults and record not applicable (``signoff-6.txt``). The
rebuilt check passed 11 of 11 items. The own checks all passed, each bad case
failing as it must (``own-checks-4.txt``). Flow, views, sign-off and own
checks took about 56 minutes. The clean build's final DEF, netlist, SPEF and
text views equal those of the working build of hold-gap-1 byte for byte; the
GDS differs only in the dates that the stream writer puts in its cell
headers.

=================================  ==================  ==================
Item                               signoff-5 (1.0)     signoff-6
=================================  ==================  ==================
Setup, func, SS                    +59.7 ps            +59.7 ps
Hold, SS / TT (both modes)         +13.5 / +13.1 ps    +13.5 / +13.2 ps
Hold, FF, func / shift             +3.6 / +2.4 ps      +8.1 / +8.1 ps
IR drop, VDD / VSS                 1.04% / 1.09%       1.04% / 1.09%
Standard-cell area                 18,005 um2          18,046 um2
Hold cells (own account)           4,347, 1.66%        4,968, 1.89%
Power (TT workload)                209.9 mW            209.9 mW
Wire length                        1.0015 m            1.0020 m
Insertion, worst (SS)              345.3 ps (clk_htx)  348.6 ps (clk_htx)
Skew clk_core, and with clk_ctl    42.3 ps             44.0 ps
SRAM advance (SS)                  18.8 ps             18.0 ps
SLVT share                         3.50%               3.48%
clk_ctl early / late at the pins   15.5 / 37.9 ps      9.5 / 40.7 ps
nand-to-core bound slack (SS)      1,080.3 ps          1,087.1 ps
=================================  ==================  ==================

The hold slack at FF is now the 8 ps that the flow's rounds aim at, where
release 1.0 kept 2.4 ps; the closing notes of the sign-off command put flat
chip timing of a block 4 to 6 ps worse on hold than the block alone. The
clock-pair report now reads the sign-off's wires too, and allows clk_ctl to
lead clk_core by 9 ps at the pins, not 15 (integration notes, clk_core and
clk_ctl). ``runs/signoff.csv`` holds this run's figures.

release-2
---------

Commit 826b9fc adds the records of signoff-6 to 9dcdb5a, its
``runs/signoff.csv`` among them, and changes no source. The clone of
signoff-6 was brought to it by ``git pull``, and
``signoff run signoff/nbr.toml --release --out build/signoff-release`` ran on
the build that signoff-6 had just passed: SIGNOFF PASS, 30 checks passed
(``release-2.txt``). The record check held all 19 figures within 2% of
``runs/signoff.csv``. Every other check gave the same items as signoff-6 once
the output folder in their texts is set aside, and the same figures but the
bench's simulation time (15.8 against 14.0 s). Nothing is pending. The run
took 39 minutes.

So 826b9fc, with the sources of 9dcdb5a, is signed off from a clean checkout
and passes the release bars: it is release 1.1, and the README names it.

CI rehearsal
------------

``bash .ci/run`` with HOME unset, in a fresh clone of 826b9fc with an empty
build folder, beside release-2: 7 passed, 0 failed, in about 25 minutes (the
flow 1,034 s, up from about 10 minutes before the extraction moved, partly
from the runs beside it).
