views-load-1: hand-off views and their first load
=================================================

The run rebuilt the hand-off views from the routed database of signoff-2 (layout of
d9d90c6) and loaded them as the chip will. The database was copied to
``build/views-work``, and every session ran with four threads:

* ``make views BUILD=build/views-work -o build/views-work/final.gds``, three
  times, and once more as plain ``make views -o build/nbr/final.gds`` into
  ``build/nbr/views``. ``-o`` keeps make from rebuilding the layout. A whole
  build takes 2 min 10 s.
* ``make views-pins-bad`` and ``make views-load`` on the same folder.
* ``signoff run signoff/nbr.toml --only rebuilt`` once the views were copied
  to ``views/``.

Three SPEFs
-----------

The earlier ``make views`` extracted once in each corner's session, and the
three SPEFs differed. Extraction repeats exactly with the same Liberty loaded,
and four and eight threads gave the same file. What moves it is the Liberty
in the session. The ``*D_NET`` totals are equal, but 124 of 5.8 million lines
differ between SS and TT and 1,016 between SS and FF. Those lines split a
coupling capacitance or a wire resistance at other nodes, for example::

   SS   49 *28337:7 *95041:32 2.61127e-06     51 *28337:7 *95041:31 2.04772e-06
   TT   49 *28337:7 *95041:32 2.60818e-06     51 *28337:7 *95041:31 2.05081e-06

With SS and TT loaded, in either order, the result equals the TT one. With all
three loaded it equals the FF one and the flow's own ``final.spef``. ASAP7 has
one set of RC rules, so the views now have one SPEF. The func session writes
it with all three corners loaded, and the three timing sessions read it.

The stand-alone constraints
---------------------------

Each mode's session reads its constraints with the trees built, takes the
reference pin of every clock from the timer's own ``write_sdc``, and writes a
copy of the constraints. In that copy the reference pins are named outright
and ``source`` is gone. The reference registers lie within 0.1 ps of their
clock's mean arrival at every corner.

Load test
---------

Every one of the 983 signal pins of the placed block lay on the edge, layer and
position of the pin order at all three corners. The test top and the black
box lint clean in Verilator. Worst slack of each interface, in ps, in the
block's own session (routed database and SPEF, constraints without drivers)
and through the model:

=========  ======  ============  ============  ============  ============
Interface  Corner  Setup block   Setup model   Hold block    Hold model
=========  ======  ============  ============  ============  ============
host_in    SS      236.3         236.3         95.6          95.7
host_out   SS      194.7         193.4         105.9         102.1
die_in     SS      511.3         511.3         67.5          67.5
die_out    SS      535.8         548.4         98.0          105.9
axi_in     SS      190.6         190.6         54.3          54.3
axi_out    SS      176.2         182.0         137.8         131.4
host_in    TT      351.2         351.2         56.5          56.6
host_out   TT      323.1         319.6         63.8          60.8
die_in     TT      636.5         636.5         39.9          39.9
die_out    TT      647.3         655.8         59.8          64.8
axi_in     TT      329.1         329.1         28.3          28.3
axi_out    TT      317.4         319.9         90.8          86.1
host_in    FF      410.6         410.6         32.9          32.9
host_out   FF      392.9         391.7         38.3          35.7
die_in     FF      700.3         700.2         22.8          22.8
die_out    FF      708.0         715.7         36.3          40.9
axi_in     FF      400.4         400.3         11.8          11.8
axi_out    FF      396.5         397.7         63.9          59.8
=========  ======  ============  ============  ============  ============

Every interface meets its budget through the model. Inputs agree within
0.1 ps. Outputs do not, because the model's clock-to-output arcs and clock
tree paths carry no derate. The worst die-port output arc reads 593.7 ps in
the model, 622.9 ps in the block with the 5% derates and 593.2 ps without.
The block also credits common clock path (16.6 ps on that path, 35.7 ps on
the worst host output), which the model cannot. With the constraints' 5% cell
derates put on the model, outputs read 8.8 to 35.9 ps less slack than the
block's own and never more. The target holds the model within 1 ps on inputs
and latencies and 20 ps on outputs, and the derated model to no more slack
than the block's. It passes all 72 items::

   SS  die_out          535.8  548.4   12.6       98.0  105.9    7.9
   SS  host_out   derated model -35.9 setup, -27.3 hold against the block
   PASS  SS clk_core and clk_ctl: 56.1 ps from earliest to latest sink through the model, limit 60
   0 failed

Clock tree latencies through the model equal the block's without derates at
every clock and corner (clk_core at SS 264.9 to 315.0 ps in both). Through
the model, clk_core and clk_ctl together span 56.1 ps at SS, where the clock
tree check of own-checks-1 gave 44.6 ps. A trial session on the same
database and SPEF accounts for the difference. The model's span runs from the
earliest early arrival to the latest late one, and the check takes late
arrivals only (47.4 ps without the drivers). The check's BUFx4 drivers on the
clock pins take off another 2.8 ps (44.6 ps, as in own-checks-1).

Before and after
----------------

======================  ==================================  ==========================================
Item                    Before (cbb796f)                    After
======================  ==================================  ==========================================
SPEF                    three, differing in up to 1,016     one, equal to the flow's ``final.spef``
                        lines
SDC of the views        copies of the constraints, which    stand-alone, reference pins named, clocks
                        source the sign-off's procedures    propagated
Black box               none                                ``nbr_black_box.v``, 90 ports
Pin order               pin list only, LEF not compared     die-port table, LEF held to the DEF
Two builds compared     no                                  all text views, netlist and SPEF equal
Views loaded at a top   no                                  pins, budgets and model checked, 3 corners
======================  ==================================  ==========================================

All three builds in ``build/views-work`` and the one in ``build/nbr`` gave
byte-equal LEF, Liberty, both SDCs, pin order, black box, arrival tables,
netlist and SPEF. ``make views-pins-bad`` failed as it should::

   MISMATCH dp3_in_data[0]: M5 (311.424 143.286 311.448 143.370) in the LEF, M5 (310.704 143.286 310.728 143.370) in the DEF
   MISMATCH dp3_in_data[1]: M5 (310.704 143.286 310.728 143.370) in the LEF, M5 (311.424 143.286 311.448 143.370) in the DEF

The rebuilt check passed on the 11 committed views, and it failed on a
copy of ``views/nbr_shift.sdc`` with the shift budget changed.

Not checked
-----------

* Shift mode has no timing view. The model is written in the func mode,
  where scan_en holds the chains off, so the chip cannot time shift through
  it.
* The test top has no wires and its own ports are not placed. Only the
  block's pins were checked against their edges, and no route was tried to
  them.
* Resets, scan ports and the bounds between clocks inside the block are
  not compared between model and block.
* The GDS is the flow's own, copied. It was not compared with the LEF.
