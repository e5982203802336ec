.. ===========================================================================
.. iwq_part_place_01.rst    First placement of the partition
.. ===========================================================================

==================================
iwq_part placement, run 01
==================================

1 Run
=====

The partition RTL (``DEPTH`` 128) was synthesized and placed with
``make iwq_part-place`` at 4 threads: synthesis, the outline from the
synthesized area, scan swap, the register file row, pins, taps, power grid,
a first placement and scan stitching, then the flow's global placement,
repair, detailed placement and timing repair. Timing is at the slow corner
with ideal clocks, scan flops, clock gates, 5% derates (10% on the register
files) and 35 ps of setup uncertainty, from the partition's SDC.

Synthesis gave 20,898 cells (5,073 registers, 138 clock gates, 10 macros) and
2,938 um2 of standard cells.

2 Result
========

The figures after each placement step are given below.

======================  ==========  ========  ==========  ==================
Step                    Setup WNS   TNS       Hold WNS    Utilization
======================  ==========  ========  ==========  ==================
Global placement        +135.7 ps   0         -8.4 ps     51.1%
Detailed placement      +127.7 ps   0         -8.5 ps     51.1%
Timing repair           +193.1 ps   0         +2.1 ps     50.8%
======================  ==========  ========  ==========  ==================

The worst setup path after timing repair ran from
``u_commit.head_q[3]`` to ``u_replay.search_index_q[0]`` through 20 cells,
with 193 ps to spare. The worst hold endpoint was
``g_data[5].u_data.u_macro/waddr_in[5]`` at the fast corner (+2.1 ps, with 44
hold buffers). The placer ended at an overflow of 0.099.

3 Diagnosis
===========

The outline script predicted 48.1% utilization after placement and 51.9%
routed, but placement already reached 50.8%. Port buffering put a BUFx3 on
each of the 1,516 signal ports (133 um2), which the estimate left out.

The timing repair reloads the design without the platform's barred cells, so
it sized cells into the ``*xp*`` variants (``AOI21xp33``, ``NAND2xp5`` on the
worst path) that every other step avoids.

4 Fix
=====

* The outline counts a port buffer on each signal port.
* The timing repair step sets the barred cells again before it runs
  (``flow/common/dont_use.tcl`` as ``PRE_REPAIR_TIMING_POST_PLACE_TCL``).

Both went into run 02.
