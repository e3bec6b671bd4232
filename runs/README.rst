Runs
====

Each row is one run of the flow or of a trial that decided something. WNS and
TNS are setup at the slow corner (SS, 5% derates, uncertainty in) on the worst
clock, in ps, with ideal clocks until the tree is built. Hold is the worst hold
slack once it is measured. Overflow is the global router's, DRC the detailed
router's count. Area is standard-cell area with taps, in um2, without the
30,899 um2 of SRAM. The excerpts are the ``.txt`` files of the same name, and
the records (``.rst``) say what each decisive run taught us.

.. csv-table::
   :header: Run, Stage, RTL, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Area (um2), Record

   synth-1, synthesis, before 335164f, , , , , , "19,775", synth-1.rst
   place-1, placement, before 335164f, "-3,557 (htx)", "-186,327", , , , , place-1.rst
   place-2, placement, before 335164f, -226 (hrx), -226, , , , "19,041", place-2.rst
   place-3, placement, before 335164f, +51.6 (core), 0, , , , , place-3.rst
   synth-2, synthesis, 335164f, , , , , , "16,316",
   place-4, placement, 335164f, +23.5 (core), 0, , , , "19,945", place-3.rst
   sizing-1, synthesis, "335164f, 4 to 16 entries", , , , , , , sizing-1.rst

Empty cells were not measured in that run.

The early sign-off (constraints and taps, both modes) passed on the placed
designs of place-1 and place-4 (``early-1.txt``, ``early-2.txt``), and the
floorplan rule check passed on place-4 and failed as it should on its bad
settings (``check-floorplan-1.txt``).
