.. ===========================================================================
.. checks_05.rst    Own checks on the 52% outline
.. ===========================================================================

=====================================
Own checks on the 52% outline, run 05
=====================================

1 Run
=====

``make checks CHECKS_JOBS=6`` ran on the layouts of routing runs
``iwq_part_route_06`` and ``helvite_iwq_route_09`` (run 14's build), in a
checkout of commit ``b8cde23`` that shares the build folder. Every check
passed except flat timing, which missed hold at the fast corner::

    PASS  partition utilization 51.8% (target 52.0 within 0.5 points, fill and decaps left out)
    PASS  SLVT share 2.47% of the block's cells, each level at most 28%
    PASS  hold buffers 2.56% of the block's cell area, each level under 8%
    PASS  IR drop 2.2654% over both levels, shares 1.0% and 2.0% of 3%
    PASS  integration: both crossings bounded at 1176.5 ps without hold
    FAIL  flat timing: func_fast hold -10.2 ps; shift_fast hold -7.4 ps

2 Figures
=========

The figures of this run are compared with those of run 04 on the earlier
outline in the table below.

======================================  ====================  ====================
Figure                                  Run 04                Run 05
======================================  ====================  ====================
Partition utilization                   51.3%                 51.8%
Flat setup, func SS / FF                +57.6 / +276.2 ps     +70.7 / +284.5 ps
Flat hold, func SS / FF                 n/a / +4.5 ps         +15.5 / -10.2 ps
Flat hold, shift SS / FF                n/a / +6.3 ps         +16.0 / -7.4 ps
Flat hold across a partition's pins     +9.1 ps or more       +7.8 ps or more
SLVT share of the block's cells         2.88%                 2.47%
Hold buffers, share of cell area        3.00%                 2.56%
IR drop, partition / top / block        0.80 / 1.32 / 2.12%   0.80 / 1.46 / 2.27%
Top registers, insertion SS (skew)      504.6 ps (43.0)       494.0 ps (22.0)
Partition registers, insertion SS       n/a                   241.2 ps (71.5)
Scan shift, chains                      36                    36
Snoop latency inside the partition      4 cycles              4 cycles
======================================  ====================  ====================

3 Flat hold
===========

About 30 ends miss, all of them fabric inputs into the east stops'
registers (``u_stop_2`` and ``u_stop_3``, such as ``gnt_tag_q``,
``srsp_credit_q`` and ``req_credit_q``). The worst path is::

    Startpoint: fab2_gnt_tag[2] (input port clocked by core_clk)
    Endpoint: u_stop_2.gnt_tag_q[2]$_DFF_P_
      253.35 ^ u_part_4/u_commit.cmt_data_q[354]$_DFF_P_/CLK
       0.00 v input external delay
     315.52   data arrival time     325.71 required     -10.19 slack (VIOLATED)

The SDC counts the port budgets from the register nearest the mean clock
arrival. In the top's own sign-off the partitions are timing views, so that
register is one of the top's (mean 293.5 ps at FF), and these ends keep
their hold (worst of the top +12.2 ps, run ``helvite_iwq_signoff_06``). In
the flat run the 40,584 partition registers, clocked at about 136 ps inside
their partitions, take the mean to a partition register at 253.4 ps, and the
inputs arrive about 40 ps earlier. The east stops, farthest from the clock
port on the tree, are clocked latest (about 320 ps at FF) and miss.

A build of the top whose flow held every fabric input 25 ps past its hold
budget (routing run 15, SDC change only in the flow's mode) came out at
setup -26.2 ps in the flow's report with 770 um2 more cell area, because
timing repair after global routing rebuilt far more than the padding asked,
and was discarded. The layout of run 14 stands for A0, and flat hold at the
fast corner stays open for A0 with the figures above. The B0 ECO repairs
hold at the top to the flat slack (Helvite-IWQ specification, section 10).
