eco-1 and signoff-1: hold in the shift mode
===========================================

The first timing sign-off of the routed layout failed hold in the shift mode
only: FF -33.7 ps on 642 endpoints, from ``u_regs.session_gray`` and
``u_regs.session_busy`` into the ``u_session_sync`` flops of both link units.
In the functional constraints these crossings have a bound and no hold check.
In shift mode one test clock drives all five trees, so every path between
domains is timed for hold, and the flow, which repaired with the functional
constraints, never saw them.

The flow now ends with a second ECO round in the shift mode's constraints.

=====================  ==============  =============
Shift hold WNS         before          after
=====================  ==============  =============
SS                     -21.5 ps        +32.7 ps
TT                     -24.4 ps        +18.9 ps
FF                     -29.1 ps        +10.2 ps
=====================  ==============  =============

The round added 4,576 hold cells (296 um2) and cost 47 ps of clk_core setup
slack at SS, which stays positive (20.3 ps). Hold cells over the whole flow
came to 5.3% of cell area against the 6% limit.
