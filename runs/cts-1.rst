cts-1 to cts-4: clock trees to the insertion target
===================================================

The first tree (cts-1) used the builder's own cells and a 37.5 ps slew aim.
clk_core came out 14 levels deep with about 600 ps of insertion at SS, and
padding the other four trees to it put every tree at 630 to 650 ps, against a
limit of 380 ps. The builder balanced every free branch against the gated
ones, where an RVT ICGx1 and two buffer levels sit below each gate.

The runs moved the trees to SLVT buffers with a 70 ps slew aim, swapped the clock
gates to ICGx2 SLVT (a trial at two sizes gave 340 to 372 ps with x2 and 371
to 404 ps with x4), clocked each SRAM through a short chain tuned to 0 to
20 ps ahead of its registers (cts-2 and cts-3), and cut the clk_core trunk
into stages of 140 um instead of about 40 (cts-4).

==============  ===========  ===========
clk_core, SS    cts-1        cts-4
==============  ===========  ===========
insertion       595-610 ps   332-359 ps
skew            15 ps        27 ps
SRAM advance    n/a          0 to 20 ps
==============  ===========  ===========

Routing then made the long SRAM feeds 20 to 60 ps faster than their M5
estimate (route-1: replay SRAMs 71 ps ahead, clk_htx skew 76 ps), so the ECO
stage measures the advance on the extracted design and puts delay stages in
front of those SRAMs. On the final layout every tree is at most 359 ps at SS
with at most 40 ps of skew.
