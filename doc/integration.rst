Mistigris-NBR integration notes
===============================

The bridge core is handed over as one hard block, ``nbr``, that fills the
strip between the SerDes PHY on the south and the flash I/O strip on the
north. Its outline is about 544 x 136 um (4:1). That figure rests on a cell
estimate, and the first synthesis replaces it. The outline is frozen with the
RTL, because the die is sized to the package.

What the block does at its pins is in the Mistigris-NBR interface. How it is
built, including the pins by edge and the port budgets, is in the
Mistigris-NBR plan.

Pins and sides
--------------

* South edge, western third: the host link, facing the PCS. The RX group
  (hrx_*, clk_hrx, rst_hrx_n) lies west of the TX group (htx_*, clk_htx,
  rst_htx_n).
* North edge: die ports 0 to 7 from west to east, each over its own slot and
  facing the flash PHY's port of the same number, with clk_nand and
  rst_nand_n between ports 3 and 4. Within a port the pins follow the order
  of the interface's die-port table.
* West edge: clk_core, clk_ctl, rst_core_n, rst_ctl_n and the AXI4-Lite
  slave (s_axi_*), toward the die's register fabric.
* East edge: scan_en, scan_in[15:0] and scan_out[15:0].

Pin layers and exact positions come with the LEF of the first floorplan: not
yet available.

Clocks
------

==========  =========  =================================================================
Clock       Frequency  Source and relation
==========  =========  =================================================================
clk_core    1.4 GHz    bridge PLL
clk_ctl     700 MHz    clk_core divided by two outside the block, rising edges aligned
clk_hrx     1.0 GHz    PCS recovered clock, asynchronous to all others
clk_htx     1.0 GHz    PCS transmit clock, asynchronous to all others
clk_nand    600 MHz    flash PHY PLL, one clock for all eight ports, asynchronous
==========  =========  =================================================================

The block times clk_core and clk_ctl as synchronous from their pins, so the
chip must deliver them with rising edges aligned at the pins. Inside, clk_ctl
is padded to clk_core's insertion delay. Every other pair is treated as
asynchronous and needs no relation.

In scan shift, the chip muxes one 100 MHz test clock onto all five clock
pins, holds scan_en at 1 and keeps every reset pin inactive.

Insertion delay per clock, as the chip sees it at each pin, at most over the
sinks of each tree at SS (run own-checks-1): clk_core 334.7 ps, clk_ctl
337.9 ps, clk_hrx 339.2 ps, clk_htx 360.8 ps, clk_nand 317.5 ps.

Resets
------

Every reset pin is active low and may be asserted at any time, for as little
as one cycle of its own clock. The block synchronizes the release itself.

* Link group: rst_core_n, rst_hrx_n, rst_htx_n and rst_nand_n. Any one of
  them resets the whole link and data path and re-initializes the link.
* Register group: rst_ctl_n alone, which resets the registers only.

A link reset acts in all four link domains, and each needs its own clock to
take and leave the reset. The chip must keep clk_core, clk_hrx, clk_htx and
clk_nand running while a link reset pin is asserted and for at least twelve
cycles of each after its release. A domain whose clock has stopped (for
example clk_hrx while the PCS has no lock) does not enter reset until its
clock runs again, so the chip must pulse that domain's reset pin once the
clock is back.

What the chip must provide
--------------------------

* Supplies VDD and VSS on M8 straps that cross the block's M7 supply straps.
  The M8 pitch is not yet agreed. Until it is, the block's supply pins run
  along its M7 straps and its IR figure assumes a feed at every crossing.
* An IR-drop share of its own. The block keeps its static drop within 3% of
  the supply from its M7 pins down, and the chip's drop down to those pins
  adds to it.
* M8 and above over the block for its own routing and straps. The block uses
  M1 to M7 only.
* Drivers, loads and the external part of each port budget as the plan
  states them (Sizes and margins, Port budgets).
* The test clock mux, scan_en and the 16 scan chains' inputs and outputs.

Figures that the chip needs from the block, from runs signoff-2 and
own-checks-1:

==========================================  =================
Figure                                      Value
==========================================  =================
Block area (die)                            559.818 x 143.370 um
Power at the workload (TT)                  210.1 mW, 169.6 mW of it SRAM (estimate)
Static IR drop (limit 3% per rail)          2.28% (estimate)
Clock insertion delay per clock pin         at most 360.8 ps at SS (see Clocks)
Scan chain lengths                          1,910 or 1,911 flops, 16 chains
==========================================  =================

Hand-off views
--------------

The Makefile builds every view from the routed database of the signed-off
run. None has been built yet.

=================================  ===========================================================
View                               Contents
=================================  ===========================================================
GDS                                the block's layout, SRAM macros merged
LEF                                abstract with pins, obstructions and supply pins on M7
Liberty                            timing model of the block at SS, TT and FF
Netlist                            final Verilog netlist, scan chains stitched
SPEF                               parasitics extracted from the final layout
SDC                                constraints for func and for shift
PHY pin order                      die-port pins in order along the north edge
Black-box views                    the block's ports only, for chip-level simulation and lint
Hold-fix account                   hold-buffer area added and final hold slack, per corner
                                   and mode
=================================  ===========================================================

The block is not signed off until one sign-off run passes at level ``nbr``
with hold met at SS, TT and FF inside the hold-buffer budget. Its status is
kept with the results of the runs.
