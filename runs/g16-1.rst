g16-1: the 1.6 GHz grade's first layout
=======================================

We ran the 1.4 GHz grade's flow unchanged on release 1.4's sources with the
grade's constraints (``make g16-finish THREADS=8``, sources of f6cdacf).
The only settings that change are the constraints: 625 and 1,250 ps, 19 and
38 ps of setup uncertainty, every period bound recomputed, and in the flow's
constraints the clock-pair window as uncertainty between clk_ctl and
clk_core. Synthesis, placement repair and the ECO rounds then chose faster
cells where the paths asked for them, so no RTL change and no second attempt
was needed.

Stage by stage (flow reports, SS setup with the flow's constraints, hold
worst of the three corners; the shift round reports its own mode):

==========  ============  ==========  ===========  ===========  ======  =========
Stage       Setup SS ps   Hold ps     Cells        Area um2     SLVT    Wall s
==========  ============  ==========  ===========  ===========  ======  =========
synthesis                             86,889       14,512.0     1.7%    13
placement   +15.1 (1)     ideal       95,759       17,737.7     3.9%    38
clock tree  +21.0         +0.1 (FF)   98,416       18,115.3     4.7%    180
route       +49.7         -12.7 (FF)  98,610       18,148.1     5.2%    221
eco         +48.8         +6.4 (FF)   100,292      18,247.1     5.1%    327
eco_shift   shift mode    +7.8 (FF)   101,871      18,365.3     5.0%    165
final       +24.4         +7.9 (FF)   101,871      18,365.3     5.0%    121
==========  ============  ==========  ===========  ===========  ======  =========

(1) The last row of placement's repair table; the placed report reads
+46.4 ps for clk_core with ideal clocks.

Global routing left 76 tracks of overflow on 75 gcell edges, none short of
tracks, and detailed routing ended with no violation, as in the 1.4 GHz
grade. A second build at the same thread count gave the same final DEF
(sha256 59ebef38...), and the placement was the same at four threads.

The shift mode's hold round added 1,577 hold cells (118.3 um2), and two of
them on ``s_axi_arvalid`` cost the functional AXI4-Lite input path 44 ps
(clk_ctl WNS +68.4 ps after the eco round, +24.4 ps in the final report).
The worst clk_core path went from +48.8 to +29.5 ps the same way. Both stay
met, so the round is kept as it is.

The sign-off's timing checks on this layout (run g16-slack-1) read:

::

    func  SS  setup     25.4  hold   25.7
    func  TT  setup    156.5  hold   16.3
    func  FF  setup    225.1  hold    7.8
    shift SS  setup   4194.1  hold   25.7
    shift TT  setup   4321.5  hold   15.2
    shift FF  setup   4393.5  hold    7.8

The project's timer reads 4 ps more setup than the sign-off on this layout
and 9 ps less on release 1.4's (runs g16-plan-1 and this one). The flow's
timer credits common clock path pessimism (42.1 ps on the worst recovery
path of the final report), and whether the project's check session does the
same is not traced.
