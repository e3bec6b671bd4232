signoff-1 and drc-1: the layout faults of the first whole sign-off
==================================================================

The first whole sign-off (``signoff-1.txt``) passed timing at every corner in
both modes, lvs, grid, ir and gatesim, and failed drc with 781 markers, the
port-buffer item of electrical, structure and crossings.

* M4.S.2 and M4.W.5 (512 markers) lay on the SRAM pin columns: the GDS carried
  the SRAM's 24 nm LEF pin squares. The SRAM is now streamed as an empty black
  box, and lvs still passes.
* V1.S.3 (269 markers): every marker paired a V1 cut of the power grid with a
  router via on the first M2 track (116) or a scan flop's own V1 (153). In the
  grid's via stacks the M2 ended exactly 5 nm past the outer cuts, and the
  deck counts an end cap only beyond 5 nm. A routing rule could have moved
  only the router's vias, so the grid was mended instead: the rail vias' M2
  now runs 7 nm past the outer cuts.
* rst_hrx_n met logic without a buffer after repair removed it. The ECO puts
  a buffer back on any such input.
* structure and crossings needed the listed exceptions and schemes, which are
  now in the sign-off configuration.

================  ==========  ===========
drc item          signoff-1   drc-1
================  ==========  ===========
rule/M4.S.2       456         0
rule/M4.W.5       56          0
rule/V1.S.3       269         0
================  ==========  ===========

The deck ran on 168 of the die's 840 windows, as the sign-off command draws
them; the rest of the die was not checked.
