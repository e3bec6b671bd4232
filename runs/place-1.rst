place-1: CRC logic in one cycle
===============================

The first placement met clk_core (+23 ps) but missed both link clocks by far.

==========  ==========  ============
Clock       WNS (ps)    TNS (ps)
==========  ==========  ============
clk_hrx     -827        -44,379
clk_htx     -3,557      -186,327
==========  ==========  ============

The worst transmit path ran from ``u_tx_link.field_ack[9]`` to
``u_tx_link.crc_patch[8]`` through about 130 cells, nearly all XOR2 and XNOR2:
the CRC correction for the ack, nak and credit fields was computed in one
cycle by a serial loop that mapped to a chain. The receive side had the same
fault in ``u_rx_link.crc_state``. Because these paths missed by so much,
synthesis also built the rest of both clock groups for area.

The CRC step was rewritten so that each output bit is one balanced XOR tree, and
split the transmit correction over the 75 header bits into two registered
halves. The ACK path kept its stage count. In place-2 both link clocks met
their CRC paths (htx +104 ps).
