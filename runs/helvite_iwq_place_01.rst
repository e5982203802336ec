.. ===========================================================================
.. helvite_iwq_place_01.rst    Stand-in top with merged registers
.. ===========================================================================

=============================
helvite_iwq placement, run 01
=============================

1 Inputs
========

The top's RTL was not yet in the repository, so this run and the next three
used inputs made in the build folder only: a stand-in netlist of the plan's
top units and register stages (Helvite-IWQ implementation plan, section 5),
a partition LEF and slow Liberty view generated from the planned outline of
168 x 84 um with the pins of the interface's section 9, and a temporary SDC
with the port budgets of the plan's section 8. Every figure below rests on
these and is an estimate.

The stand-in was synthesized without the register policy that the project's
synthesis script sets, and the flow ran through ``place_repair_timing`` at
the slow corner without scan stitching.

2 Result
========

Detailed placement missed setup by 146 ps. The worst path ran from one
register to the ``srsp_hit`` output of a different stop::

    Startpoint: fab3_srsp_hit[1]$_DFF_P_
    Endpoint:   fab2_srsp_hit[1] (output port clocked by core_clk)
    ...           647.90   data arrival time
                 -146.40   slack (VIOLATED)

Synthesis had merged the four stops' equal ``srsp_hit`` and ``srsp_ahead``
registers into one, so a single flop drove outputs on both side edges, 700
um apart. The flow's timing repair then cloned and buffered it back to a
slack of +96 ps.

3 Diagnosis and fix
===================

The merge is an artifact of the synthesis options, not of the floorplan.
The stand-in was synthesized again with registers kept by name and
polarity, as the project's synthesis script does for both levels. Run 02
uses that netlist.

The table below gives the figures before and after the timing repair.

=====================  ==========  =========
Step                   Slack (ps)  TNS (ps)
=====================  ==========  =========
Global placement       -36.6       -62.1
Detailed placement     -146.4      -772.0
Timing repair          +95.8       0
=====================  ==========  =========

Not checked: global routing, hold after a clock tree, the fast corner.
