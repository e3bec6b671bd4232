place-3 and place-4: the register block and the channels
========================================================

place-3 met setup on every clock, but the floorplan check found two faults.
The register block (``u_regs``, about 700 cells) was spread from x = 2 to
243 um, with its mean at 189 um, instead of lying against the west edge under
the AXI4-Lite pins. The channels between paired SRAMs were 13.9 um wide after
the 1 um halo, under the 14 um at which rows still get taps.

The register block was fenced into the strip west of the link SRAMs, and
the run narrowed the margin kept free for it from 20 to 10 um, which widened every
channel.

==================  ============  ============
Figure              place-3       place-4
==================  ============  ============
register block x    2 to 243 um   2.3 to 10 um
channel rows        13.9 um       14.8 um
clk_core WNS        +51.6 ps      +23.5 ps
clk_htx WNS         +155.3 ps     +58.4 ps
utilization         62.0%         63.0%
==================  ============  ============

The slack lost on clk_core and clk_htx is still positive. Its worst paths
(``u_rx_buffer`` credit adjustment, ``u_tx_fifo`` read pointer into
``u_tx_link.held_count``) are within the RTL's own pipeline and do not cross
the fence.
