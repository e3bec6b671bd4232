Mistigris-NBR documents
=======================

* Mistigris-NBR plan (plan.rst): the specification, with its pipelines,
  crossings, resets, floorplan and clocking, and the sizes and margins derived.
* Mistigris-NBR interface (interface.rst): pins, flit format, link protocol,
  credits, die-port operations, registers and resets, as seen from outside.
* Mistigris-NBR integration notes (integration.rst): what the chip provides and
  what it receives.
* Mistigris-NBR design review (design_review.rst): the faults found in the plan
  and where each is covered.
* Mistigris-NBR ECO 1 (eco.rst): the change that makes counter reads across a
  link reset safe, made on release 1.1's layout and released as 1.2.
* Mistigris-NBR spare cells (spares.rst): the spare gates and flops added to
  release 1.2's layout for later metal-only changes, released as 1.3.
* Mistigris-NBR ECO 2 (eco2.rst): the link-lost bit of LINK_STATUS, made from
  spare cells in metal and vias alone on release 1.3's layout, released as 1.4.
* Mistigris-NBR ECO 3 (eco3.rst): the host's ack and NAK taken only while the
  link is up, and the AXI4-Lite readies closed on the synchronous clk_ctl
  reset, made in metal on release 1.4's layout and released as 1.5, and in the
  1.6 GHz grade's new layout, released as 2.1.
* Mistigris-NBR 1.6 GHz grade (grade_1g6.rst): release 1.5's function closed
  at 1.6 GHz on the same outline, released as 2.1, with its plan, clocks,
  window, reset windows and figures.
* Mistigris-NBR 1.6 GHz grade: testbench (grade_1g6_bench.rst): the periods,
  ratios and phases of the bench derived again for the grade.
* Mistigris-NBR integration notes, 1.6 GHz grade (integration_1g6.rst): what
  differs for the chip.
