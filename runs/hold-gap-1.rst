hold-gap-1: why the own timing read hold about 5 ps better than sign-off
=========================================================================

Since signoff-3, the project's own timing sessions (the flow's rounds on
extracted wires, the own checks, the views) read hold at FF about 5 ps higher
than the sign-off command on the same layout: +8.1 against +3.6 ps in func,
+7.6 against +2.4 ps in shift (own-checks-3 and signoff-5, commit 7ee19c1).
Setting the platform's via resistances before extraction (b33d0ba) had not
closed it.

What was run, on the build of signoff-5 (commit 7ee19c1):

1. The SPEF that the own checks extract (the router's built-in extraction,
   ``build/nbr/checks/final.spef``) and the one that sign-off extracts
   (``build/signoff-full/parasitics/FF.spef``; SS, TT and FF are one file,
   since the kit has one set of RC rules) were summed net by net.
2. The hold account of the own checks (``scripts/hold_account.tcl``, FF, func
   and shift) was run again with ``CHECK_SPEF`` pointing at sign-off's SPEF,
   everything else as in ``make check-hold``.
3. OpenROAD, with the same via resistances, one process corner and the
   platform's RC rules (``scripts/extract.tcl``), extracted ``final.def`` and
   its SPEF was compared with sign-off's, line by line.

==========================================  ===================  ===================
Figure                                      router's extraction  sign-off's
==========================================  ===================  ===================
Nets (``*D_NET``)                           104,383              104,379
Net capacitance, sum of ``*D_NET`` totals   172.3 pF             157.2 pF
Ground capacitors                           1,277,874            1,103,810
Coupling capacitor lines                    1,788,914            3,621,604
Resistors                                   1,173,491            999,431
Own hold account, FF, func (WNS)            +8.1 ps              +3.6 ps
Own hold account, FF, shift (WNS)           +7.6 ps              +2.2 ps
Sign-off's slack check, FF, func / shift    (not run on it)      +3.6 / +2.4 ps
==========================================  ===================  ===================

The router's extraction gives 9.6% more net capacitance than sign-off's on the
same layout, so every data path is a little slower and hold reads better.
With sign-off's SPEF, the own hold account reads what sign-off reads in func
(+3.6 ps) and 0.2 ps less in shift (+2.2 against +2.4 ps; not traced). The
SPEF written by OpenROAD from ``final.def`` in step 3 equals sign-off's in
every line but the date.

So the cause is the extraction, not the timer or the constraints. From this
run on, every extraction of a routed layout (the flow's rounds, the own checks
and the views' SPEF) is made by ``scripts/extract.tcl`` in OpenROAD, called
from the router's sessions through ``flow/extract.tcl``, which the tools'
notes list as the step where an open tool stands in.

Commands of step 2, from the root of the clean checkout of signoff-5::

   CHECK_MODE=func CHECK_CORNER=ff CHECK_DB=build/nbr/final.odb \
     CHECK_SPEF=build/signoff-full/parasitics/FF.spef CHECK_REPORT=ff-func.txt \
     <router, 2 threads> scripts/hold_account.tcl

and the same with ``CHECK_MODE=shift``.

The flow with OpenROAD's extraction
-----------------------------------

``make finish BUILD=build/exp`` with the extraction moved (eight threads, the
rest of the flow unchanged, the rounds still aiming at 8 ps of hold), then
``make own-checks BUILD=build/exp``:

==============================  =====================  =====================
Figure                          layout of 7ee19c1      flow with OpenROAD's
                                                       extraction
==============================  =====================  =====================
Setup at SS, flow's final       +42.3 ps               +50.5 ps
Hold at FF, own account         +8.1 / +7.6 ps         +8.1 / +8.1 ps
(func / shift)                  (router's SPEF)        (sign-off's SPEF)
Hold cells                      4,347 (1.66%)          4,968 (1.89%)
Cells added, eco / eco_shift    1,407 / 1,006          1,811 / 1,224
Skew clk_core, SS               42.3 ps                44.0 ps
SRAM advance, SS                18.8 ps                18.0 ps
SLVT share                      3.50%                  3.48%
==============================  =====================  =====================

The own checks all passed there. Since the flow's rounds now read what
sign-off reads, the 8 ps that they aim at is the hold margin that the block
keeps at FF, where the layout of 7ee19c1 kept 2.4 ps. The price is 621 more
hold cells, 0.23% of the cell area. The sign-off figures of this layout are
those of the clean-checkout run that follows it (see the run table).
