place-2: a lockup latch between unrelated clocks
================================================

After the CRC fix one endpoint still failed on clk_hrx, by 226 ps. It was the
scan chain itself: the lockup latch ``scan_lockup_0_0`` on clk_ctl opens at
the falling edge (4,998 ps) and fed ``u_rx_link.host_ack_gray[1]/SI`` on
clk_hrx (5,000 ps). The chain order ctl, hrx, htx, core, nand made a chain pass
from clk_ctl to clk_hrx, a pair that the functional constraints neither time
nor bound.

The chain order was changed to ctl, core west of the port slots, hrx, htx, core
east, nand. Every change of domain in a chain now happens between clocks that
are synchronous or bounded as a crossing. In place-3 every clock met setup
(hrx +127 ps) with five lockup latches.
