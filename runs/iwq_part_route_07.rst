.. ===========================================================================
.. iwq_part_route_07.rst    Partition of revision D0, transition limit by stage
.. ===========================================================================

==========================================================
iwq_part layout of revision D0, transition limit by stage
==========================================================

1 Cause
=======

Revision D0 lays the partition out again from the repaired RTL, with the
constraints that state B0's limits alone (10 ps of hold uncertainty, 110 ps
of transition) and the spare groups placed after global placement. The
first run (commit ``0c15326`` with the repaired RTL of ``250ea0c``) routed
cleanly, but the own utilization check read 53.4% against the target of
52% within 0.5 points:

.. code-block:: text

   part_cells_area_um2 4027.4
   part_utilization_pct 53.4
   FAIL  partition utilization 53.4% (target 52.0 within 0.5 points, fill and decaps left out)

The A0 flow had repaired transitions to 160 ps until the clock tree and
held only the outputs to 110 ps after it (run iwq_part_route_06, 3,899.9
um2 of standard cells). Two trial runs separated the causes: the released
RTL with the D0 flow read 53.6%, so the RTL repair is not the cause, and
the repaired RTL without the slew margin read 54.1%. The cells that
timing repair adds (named ``rebuffer`` and ``split``) took 424.5 um2, most
of the difference.

2 Change
========

In the flow's mode, before the tree is built, the partition's SDC sets the
transition limit to 160 ps. The tree's hook sources the SDC again with
``clock_tree_built`` set, which gives 110 ps for the repairs after the
tree, after global routing and for every sign-off mode. The hand-off SDC
(``6_final.sdc``) holds ``set_max_transition 110.0000 [current_design]``.

3 Result
========

The runs are compared in the table below, each ``make iwq_part-handoff``
with 4 or 8 threads. Areas are of standard cells without taps, from the
final DEF.

=======================================  ==========  ==========  ==========  ==========
Figure                                   110 ps      110 ps,     110 ps,     160 ps to
                                         throughout  released    no slew     the tree
                                                     RTL         margin
=======================================  ==========  ==========  ==========  ==========
Standard cell area, um2                  4,027.4     4,049.5     n/a         3,903.9
Timing repair's cells, um2               424.5       437.3       n/a         235.6
Hold buffers, um2                        52.4        94.9        n/a         148.0
Utilization, own check                   53.4%       53.6%       54.1%       52.4%
Setup slack, flow's report, ps           +85.8       +184.1      n/a         +66.0
Worst transition, flow's report, ps      n/a         n/a         n/a         97.9
=======================================  ==========  ==========  ==========  ==========

The last column is the D0 partition, built again by ``make handoff`` at
commit ``96b5503``: 52.4% passes the own check, 0.1 point inside its
bound. The repaired RTL's new full-address compare on the snoop path takes
the setup slack from +184.1 to +66.0 ps, which stays positive.

4 Not checked here
==================

The trial runs' sign-off was not run; their figures are the flow's and the
own utilization check's. Sign-off of the D0 partition is in its own record.
