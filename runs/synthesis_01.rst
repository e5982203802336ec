.. ===========================================================================
.. synthesis_01.rst    First cell counts of both levels, and DEPTH
.. ===========================================================================

================================
Synthesis counts, run 01
================================

1 Runs
======

Both levels were synthesized with the project's synthesis script at the
slow corner against their own SDC, registers kept by name and polarity, with
the partition as a black box at the top. The partition was run at both ends
of the allowed queue depth. Cells include the ten register files and the
clock gates.

========================  ===========  ==========  ===========  ===================
Level                     DEPTH        Cells       Registers    Plan
========================  ===========  ==========  ===========  ===================
``iwq_part``              128          20,898      5,073        26,000
``iwq_part``              96           17,654      4,561        26,000
``helvite_iwq`` own       128          15,541      6,276        16,000
========================  ===========  ==========  ===========  ===================

The partition figures come from ``build/iwq_part/synth`` (DEPTH 128, the
flow's own synthesis for placement run iwq_part_place_02) and a copy of the
script with ``DEPTH`` set to 96. The top figure comes from the synthesis of
top placement run 12, after the stops' reset synchronizers were added.

2 Decision
==========

Both depths fall short of the plan's 26,000 cells, so ``DEPTH`` stays at 128,
the end of the range nearest the estimate, and the planned partition size is
corrected in the specification (section 1). Nothing was padded or cut. The
whole block comes to 8 x 20,898 + 15,541 = 182,725 cells at synthesis, against
the estimate of about 224,000 as placed; clock tree, repair and hold buffers
add to it in layout (run iwq_part_route_03: 32,783 partition instances with
taps and fillers).

The top's own logic, at 15,541 cells, is inside its 16,000-cell estimate with
four-entry request buffers (finding R13) and without commit buffers (finding
R11), so the scheduled-commit design holds the top's size.
