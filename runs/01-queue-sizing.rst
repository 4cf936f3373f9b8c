Queue sizing by trial synthesis
===============================

The issue queue depth ``QUEUE_ENTRIES`` was set from the first synthesis of the full RTL (commit
``4ee0d8a``), flat, at the SS corner with LVT cells, before scan replacement. The flow was run
once for each depth with ``make synth QUEUE_ENTRIES=N BUILD=build/flow/trialN``. The cell count
is every instance of the synthesized netlist, macros, buffers and ties included.

===============  ======  =====  ==============  ======================
QUEUE_ENTRIES    cells   flops  logic cells     area with macros (um2)
===============  ======  =====  ==============  ======================
32               50,923  7,312  45,455          11,788
40               52,052  7,698  46,495          12,002
48               54,496  8,082  48,770          12,276
64               57,406  8,850  51,381          12,732
===============  ======  =====  ==============  ======================

Each entry costs about 210 cells, mostly its 46-bit address register and its comparator in the
duplicate check. The count nearest 50,000 within the allowed range is at 32 entries, 923 cells
over, so ``QUEUE_ENTRIES`` is 32. The reference model and the bench cases were regenerated for
32 entries, and all twelve bench runs pass.

The macros take 5,150 um2 of each area figure, so the standard cells take about 6,640 um2 at 32
entries before scan, against the plan's estimate of 6,700 um2 after scan. The outline follows
the measured area, as the floorplan stage derives it at 52% utilization.
