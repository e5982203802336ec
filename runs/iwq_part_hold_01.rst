.. ===========================================================================
.. iwq_part_hold_01.rst    Hold buffers of the partition by endpoint class
.. ===========================================================================

================================
iwq_part hold buffers, run 01
================================

1 Cause
=======

The routed partition of run ``iwq_part_route_03`` carried 4,140 hold
buffers (2,070 ``BUFx4`` and 2,070 ``BUFx2``), 362.2 um2 or 8.80% of its
standard cell area, against the target of under 8% after B0. The tree step's
repair inserted 3,078 of them and the global route step's 1,019.

Each buffer was traced to its endpoints on the final database, and each
endpoint's hold slack was read again at the fast corner with the buffers
removed (placement wires, the flow's SDC, 15 ps margin). The table lists the
endpoints below the margin and the delay that each one needed.

=============================  =========  ==========  =========  ==========
Endpoint class                 Endpoints  Mean need   Max need   Buffers
=============================  =========  ==========  =========  ==========
Ingress registers (``rp_*``)   640        44.8 ps     49.4 ps    2,917
Scan inputs (shift paths)      770        6.8 ps      48.8 ps    1,047
Snoop registers (``snp_*``)    47         18.4 ps     41.5 ps    105
Grant registers (``gnt_*``)    8          18.0 ps     21.0 ps    19
Register file inputs           0          \-          \-         34
Other                          2          5.8 ps      7.8 ps     18
=============================  =========  ==========  =========  ==========

The register file inputs met the margin on placement wires, and got their
34 buffers at global route. The buffers of the other class lie on paths that
the repair shared with the classes above.

Ingress registers. Inputs have a minimum delay of 0 from the registers'
mean clock arrival. The ingress registers sit behind ``u_ingress.u_in_gate``
with three buffer levels below the gate, and were clocked 11 ps after the
mean at the fast corner (33 ps late against the reference register once the
5% derates are applied), while the input buffer gave 13 ps. With 8 ps of
hold time, 5 ps of uncertainty and the 15 ps margin, each input took four or
five buffers::

    149.46 ^ u_ingress.in_data_q[440]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    116.26   input external delay (reference u_snoop_match.g_entry[94].ptag_q[3])
    129.29 v u_ingress.in_data_q[440]$_DFF_P_/D
    -33.36   slack (VIOLATED)

Shift paths. The chains were stitched by placement before the tree, so a
flop often captured from one on another gated leaf. Each snoop entry has its
own clock gate, and neighbours on a chain were up to 47 ps apart::

    112.27 ^ u_snoop_match.g_entry[34].ptag_q[2]$_DFFE_PP_/CLK
    159.39 ^ u_snoop_match.g_entry[82].ptag_q[8]$_DFFE_PP_/CLK
    -19.60   slack (VIOLATED) at g_entry[82].ptag_q[8]/SI

2 Fixes
=======

All three went into one layout run.

* Input registers ahead of the tree (``clock_tree_pre.tcl``,
  ``INPUT_REGISTER_LEAD = 35``, ``-latency_as_skew`` in ``CTS_ARGS``).
  The clock pins of the 694 registers that take an input through buffers
  alone get a latency of -35 ps, and the tree builds it as skew. The ungated
  snoop and grant registers came out 35 ps ahead of the mean at the slow
  corner. The ingress registers came out only 17 ps ahead (13 ps at the fast
  corner), because the depth below their gate does not shrink. The rest of
  the tree was built later instead, so the latency rose from 202 to 234 ps
  to 223 to 269 ps.
* Scan chains stitched again after the tree (``clock_tree_post.tcl``).
  Each chain keeps its flops, its last flop and its two ports. It is ordered
  leaf by leaf from the latest leaf to the earliest, so no flop captures
  from one clocked before it, and leaves within 3 ps of each other are taken
  nearest first. The four chains keep 1,268 to 1,269 flops each. Their
  length rose from 11,934 to 16,275 um.
* Hold delay cells (``clock_tree_post.tcl``). The tree step's repair may
  use ``HB1xp67`` to ``HB4xp67``, which the platform's ``*xp*`` bar
  otherwise excludes. At the fast corner ``HB4xp67`` gives 34 ps in the area
  of a ``BUFx4`` (18 ps). The global route step keeps the flow's bar.

The hold margin stays at 15 ps. Neither the uncertainty, the port budgets
nor the slew limits were changed.

3 Figures
=========

Final database with its extracted SPEF, one corner a session, flow SDC
(``scan_en`` free), A0 uncertainty. Hold buffers are the ``holdN``
instances, counted by ``checks/targets.py hold``.

======================================  ==============  ==============
Figure                                  Route 03        Hold 01
======================================  ==============  ==============
Hold buffers after the tree             3,078           726
Hold buffers at global route            1,019           682
Hold buffers in the final netlist       4,140           1,450
Hold buffer area                        362.2 um2       104.1 um2
Share of standard cell area             8.80%           2.68%
Share over the block (8 partitions)     7.67%           2.32%
Standard cell area                      4,115.5 um2     3,886.6 um2
Setup WNS, slow                         +144.7 ps       +131.0 ps
Hold WNS, fast                          +12.2 ps        +9.4 ps
Worst hold at register file pins, fast  +30.6 ps        +39.2 ps
Worst hold on a scan input, fast        +12.2 ps        +9.4 ps
Utilization (fill left out)             53.4%           51.6%
Global route overflow                   0               0
Router markers                          0               0
======================================  ==============  ==============

The 1,450 buffers are 541 ``HB2xp67``, 161 ``HB1xp67``, 25 ``HB3xp67``,
711 ``BUFx2`` and 12 ``BUFx4``. By endpoint, 714 are on the ingress
registers, 552 on the commit output registers that take the register files'
read data (``cmt_data_q``, ``cmt_be_q``, ``cmt_hdr_q``), 40 on scan inputs,
34 on snoop registers, 33 on register file inputs, 4 on grant registers and
72 on other paths.

The worst scan input, ``u_snoop_match.g_entry[39].ptag_q[8]/SI``, is the
first flop of chain 0, on ``scan_in[0]``. Its leaf is the latest, so it
starts the chain. It has 9.4 ps at the fast corner here and 8.4 ps at
sign-off, so B0's extra 5 ps is kept with 3.4 ps to spare.
Every other scan input has 13.8 ps or more, and the register file inputs
39.2 ps or more. The scan shift simulation (``checks/scan_shift.py``) passed
on the final netlist: 4 chains, every bit out after the chain's length.

Sign-off, ``--only slack,electrical -j 4`` into ``build/signoff/hold_probe``::

    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        36 of 36 items passed, 242 s
    figures: period_ns=1.1765 setup_slack_ns=0.13592 hold_slack_ns=0.008368
    hold/func/FF 0.008368 ns (at least 0), scan_in[0] to u_snoop_match.g_entry[39].ptag_q[8]$_DFFE_PP_/SI

Run 02 of sign-off on route 03 read 155.7 ps of setup slack and 11.5 ps of
hold slack.

4 Open
======

* The commit output registers are new. The macro clock buffers hang on the
  first level of the tree, which is now about 20 ps later than before, so
  the read data reaches ``cmt_data_q`` earlier against its clock. The
  global route step gave them 466 buffers, which its bar kept to ``BUFx2``.
  Hanging the macros one level lower, or freeing the hold cells at global
  route too, would remove most of these.
* Only ``slack`` and ``electrical`` of sign-off were run on this layout
  (``build/signoff/hold_probe``). No whole sign-off run was made, so DRC,
  LVS, IR drop, equivalence, the port-skew and clock-slew items and the
  partition's timing views were not checked at sign-off.
* Flat timing at the top was not run on this layout.
* The comments of both clock hooks were reworded after this run, and the
  flow was not run again on them.

Adoption
========

The layout that was signed off (runs iwq_part_route_03 and
iwq_part_signoff_01) and that the top's routing reads was made before this
run, so the flow on the main line keeps the old clock hooks until the
partition, and then the top, can be rebuilt and signed off again. The run's
changes to the clock hooks and to the partition's settings are kept beside
this record as ``iwq_part_hold_01.patch``, a patch for ``patch -p1`` on the
commit that the run table names.

The patch was later taken into the main line's flow, with the delay cells
freed for the hold repair alone, in run ``iwq_part_route_04``.
