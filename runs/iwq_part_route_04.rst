.. ===========================================================================
.. iwq_part_route_04.rst    Partition rebuilt with the hold-buffer fix
.. ===========================================================================

===============================================
iwq_part layout with fewer hold buffers, run 04
===============================================

1 Cause
=======

The entry state encoding and the snoop take vector of ``iwq_snoop_match``
changed (a pending entry is no longer taken by a snoop), so the partition
was rebuilt from synthesis. The new netlist has 20,392 cells and the same
5,073 registers.

The layout of run ``iwq_part_route_03`` carried 4,140 hold buffers, 8.80% of
its standard cell area, against the target of under 8% after B0. Run
``iwq_part_hold_01`` traced them to the ingress registers, which the tree
clocked after the mean arrival that the input budgets count from, and to
shift paths between gated leaves. Its three changes to the clock hooks
were taken into this run.

2 Changes to the flow
=====================

The flow changes below were made for this run.

=================================  ==========================================
File                               Change
=================================  ==========================================
``clock_tree_pre.tcl``             The 694 registers that take an input
                                   through buffers alone are built 35 ps
                                   ahead of the tree (``INPUT_REGISTER_LEAD``)
                                   as skew, as in run ``iwq_part_hold_01``.
``clock_tree_post.tcl``            Scan chains are stitched again by clock
                                   arrival after the tree, as in that run.
                                   The trace also passes clock inverters.
``clock_tree_post.tcl``            Hold delay cells (``HB*xp67``) are freed
                                   for the hold repair alone and barred again
                                   after it, rather than for the whole step.
``config.mk``                      ``INPUT_REGISTER_LEAD = 35`` and the tree
                                   option that builds the latency as skew.
``floorplan.tcl``                  The core is held at 162.0 x 81.0 um.
=================================  ==========================================

The patch of run ``iwq_part_hold_01`` freed the delay cells before the slew
repair and the setup repair too. Their weak drive has no place there, so
the bar now stands again as soon as hold is repaired. Cells that hold repair
resizes keep their new size, so 123 of the input port buffers
(``inputN``) are delay cells too (8.5 um2), which the hold-buffer count
leaves out.

The first attempt stopped in the tree step with chain 3 broken at
``u_snoop_match.snoop_addr_q[0]``. Placement repair had rebuffered that
flop's fanout, and the next scan input hung behind a ``CKINVDCx20`` from
synthesis, which the chain trace did not pass. The trace now passes
``CKINV`` cells, and so does the search for input registers.

The second attempt placed a core of 161.46 x 80.73 um, because the outline
was sized from the synthesized area, which fell with the new netlist. The
top places this outline eight times, so that layout was discarded and the
outline is now fixed. The estimate is still printed beside it (161.46 x
80.73 um, 51.4% routed).

3 Runs
======

The partition was built stage by stage with ``NUM_CORES=8`` up to
``make iwq_part-handoff``, then ``iwq_part-check``, ``iwq_part-gate`` and
``iwq_part-equivalence`` were run. The chain from the floorplan to the
hand-off took about 3 minutes. The stages ended as follows.

==================  ======================================================
Stage               Result
==================  ======================================================
Placement           Setup +158.9 ps on ideal clocks
Clock tree          Latency 215.9 to 260.0 ps, 679 hold buffers
Global route        Overflow 0, setup +97.7 ps, 907 hold buffers
Detailed route      0 violations
Final               Setup +108.4 ps (the flow's report, all corners at once)
==================  ======================================================

The tree step printed::

    Input registers ahead of the tree: 694
      chain 0   1268 flops   86 leaves     2910 um before,    2797 um after
      chain 1   1268 flops  121 leaves     3963 um before,    4464 um after
      chain 2   1268 flops  125 leaves     2388 um before,    3696 um after
      chain 3   1269 flops  122 leaves     2826 um before,    4215 um after
    Scan chains stitched by arrival: 12087 um before, 15173 um after

The floorplan check passed every item, with 4 chains of 1,268 to 1,269
flops from ``scan_in[k]`` to ``scan_out[k]`` and no flop off a chain. The
partition holds no synchronizer, so no chain can end on a first stage. The
placement gate passed. The equivalence checker proved the placed netlist
equal to the RTL with ``scan_en`` at 0, and the same proof on a netlist
written from ``6_final.odb`` (taps and fill left out) passed too. The scan
shift simulation passed on the final netlist::

    iwq_part_chains_failed 0
    PASS  iwq_part scan shift: 4 chains, every bit out after the chain's length

The die (166.32 x 85.32 um), the core, the rows, the 10 register files and
the 1,518 pins are the same as in run ``iwq_part_route_03``, and the new
abstract LEF is the same file byte for byte as the one that the top is
placed with.

4 Figures
=========

The table compares run 03 with this run. Slack and transition come from
sign-off (run 02 of sign-off for route 03, the subset below for route 04),
hold buffers, SLVT and utilization from ``checks/targets.py`` on the final
netlist and DEF, and the output transition from a session of the slow
corner alone.

=======================================  ==============  ==============
Figure                                   Route 03        Route 04
=======================================  ==============  ==============
Setup WNS, func SS                       +155.7 ps       +121.7 ps
Setup TNS                                0               0
Hold WNS, FF                             +11.5 ps        +8.6 ps
Hold WNS inside the partition, FF        +11.5 ps        +13.3 ps
Hold WNS, SS                             +33.9 ps        +30.0 ps
Hold buffers                             4,140           1,607
Hold buffer area                         362.2 um2       110.8 um2
Share of standard cell area              8.80%           2.88%
Share over the block                     8.06%           3.13%
Standard cell area                       4,115.5 um2     3,846.8 um2
Utilization (fill left out)              53.4%           51.3%
SLVT cells                               70 (0.23%)      61 (0.22%)
Largest transition, SS                   101.7 ps        116.5 ps
Largest output transition, SS            87.4 ps         90.3 ps
Nets over 110 ps, SS                     0               15
Port register skew, SS                   28.6 ps         34.0 ps
Register clock latency, mean SS          210.7 ps        249.0 ps
Register clock latency, mean FF          120.3 ps        142.0 ps
Global route overflow                    0               0
Router markers                           0               0
=======================================  ==============  ==============

The block share counts eight partitions and the top's own netlist as it
stands (4.32%). The 1,607 buffers are 528 ``HB1xp67``, 125 ``HB2xp67``,
908 ``BUFx2`` and 46 ``BUFx4``. Traced to their first load that is not a
buffer, 1,007 are on the ingress registers, 197 on the commit output
registers (``cmt_data_q``, ``cmt_be_q``, ``cmt_hdr_q``), 83 on scan inputs,
41 on register file pins, 38 on snoop registers, 4 on grant registers and
237 ahead of logic gates.

Sign-off was run as ``signoff run signoff/iwq_part.toml --only
slack,electrical,placement,routing,clocks,structure --out
build/signoff/hp_judge -j 4``::

    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  routing      6 of 6 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 280 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  clocks       10 of 10 items passed, 651 s
    figures: ... cell_area_um2=3846.8 ... setup_slack_ns=0.12169 hold_slack_ns=0.008583

The worst setup path runs from ``u_commit.head_q[6]`` to
``u_replay.search_index_q[2]``. The worst hold path at FF starts at the
port ``cfg_port_en`` (8.6 ps) and is the only endpoint under 11 ps. Inside
the partition the worst is 13.3 ps, on the scan input of
``u_commit.g_window[3].slot_be_q[58]``, which leaves the 4 to 6 ps that
flat timing loses and B0's extra 5 ps. Port registers lie at most 34.0 ps
from the mean at SS, against 58.8 ps allowed.

5 Timing views
==============

Each corner's view is written in a session of its own with that corner's
libraries alone, from the final SDC without its driving cells. The table
gives the clock-to-output of ``cmt_valid`` at the smallest load and input
slew, early and late, and the extremes over all 809 outputs.

==========================  =================  =================
Figure                      Slow view          Fast view
==========================  =================  =================
``cmt_valid``, route 03     338.9 / 360.6 ps   184.2 / 194.4 ps
``cmt_valid``, route 04     407.4 / 435.7 ps   219.8 / 232.8 ps
Earliest output, route 04   340.9 ps           180.2 ps
Latest output, route 04     455.2 ps           243.2 ps
==========================  =================  =================

The tree is built later than before, except at the input registers, so
the views give 26 to 75 ps more clock-to-output. The grant, snoop and
``cmt_go`` inputs need few hold buffers with the clock lead, and their hold
requirement at the pin rose (``gnt_valid`` 130.3 to 182.6 ps in the slow
view, 81.9 to 116.8 ps in the fast one). Against the mean register latency
the inputs still meet their budget, whose minimum is 0.

6 Open and unchecked
====================

* The top was built against the views of run 03. Its setup from partition
  outputs and its hold into partition inputs must be timed again on these
  views, and flat timing across the top was not run.
* Only the six checks above were run at sign-off. DRC, LVS, IR drop, the
  RTL and netlist proofs of sign-off, crossings, the SDC checks, power and
  the simulations were not, and no ``--record`` run was made.
* The chains are 26% longer. At the slow corner 15 nets (88 pins) read over
  B0's limit of 110 ps in the flow's own session, the worst 123.7 ps on the
  scan input of ``u_snoop_match.g_entry[39].gen_q``. Run 03 had none, so B0
  must buffer them.
* The ingress registers still take 1,007 hold buffers. Behind their clock
  gate the clock lead brings them only part of the way ahead of the mean.
* Hold at global route still uses buffers alone (907), 197 of them on the
  commit output registers, whose register files are clocked about 110 ps
  before the registers' mean at SS.
* The tree options for the skew bound and for latency as skew exist only
  in the present router's tree builder.
* The floorplan check's scan trace stops at clock inverters. It passed on
  this run's placement but would fail on one like the second attempt's.
