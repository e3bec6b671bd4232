synth-1: first full synthesis
=============================

The first synthesis of the whole RTL gave 113,796 cells (113,608 without
buffers and ties) and 40,496 registers, 34% over the planned 85,000, with
``QUEUE_ENTRIES`` at 12. The register count dominated: the link units then
kept wide staging copies of whole flits, and each port held deep crossing
FIFOs. Both were cut back in the RTL before the next synthesis (synth-2:
96,076 cells and 34,726 registers at 12 entries).

The outline is sized from synthesis, so every later floorplan follows the
counts of its own run rather than the plan's estimate.
