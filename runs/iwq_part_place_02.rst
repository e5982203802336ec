.. ===========================================================================
.. iwq_part_place_02.rst    Placement with port buffers in the outline
.. ===========================================================================

==================================
iwq_part placement, run 02
==================================

1 Run
=====

Run 01's flow was run again from a clean build folder with the two fixes of
its record: port buffers in the outline, and the barred cells set again for
the timing repair. Placement, views, picture, equivalence proof and floorplan
check took 106 s together at 4 threads, from synthesis on. The netlist was the
same as in run 01.

2 Outline
=========

The outline script reported the areas below. The core is 162.000 x 81.000 um
(2:1) inside a margin of 2.16 um.

====================  =========  ==============================
Item                  um2        Note
====================  =========  ==============================
Standard cells        2,938.0    synthesized
Scan twins            369.8      5,073 flops
Port buffers          132.6      1,516 ports
Tree and repair       496.2      15% of cells and scan twins
Taps                  68.8       estimate
Macros                2,809.0    10 register files
====================  =========  ==============================

The predicted utilization is 48.1% after placement and 51.9% routed.

3 Result
========

The figures after each step are given below, with run 01's for comparison.

======================  ==================  ==================
Figure                  Run 01              Run 02
======================  ==================  ==================
Core                    160.434 x 80.190    162.000 x 81.000
Setup WNS, placement    +135.7 ps           +93.6 ps
Setup WNS, repaired     +193.1 ps           +100.3 ps
TNS                     0                   0
Hold WNS (fast)         +2.1 ps             +2.2 ps
Hold buffers            44                  48
Standard cell area      3,729.9 um2         3,766.3 um2
Utilization             50.8%               50.1%
SLVT cells              not counted         0.3%
======================  ==================  ==================

The worst setup paths after timing repair (slow corner, ideal clocks) are
listed below.

==================================  ==================================  =======
Start                               End                                 Slack
==================================  ==================================  =======
``u_commit.record_index_q[2]``      ``u_commit.reserved_q[3]``          +100.3
(several)                           ``u_commit.reserved_q[2]``          +117.4
(several)                           ``u_replay.search_index_q[1]``      +123.0
(several)                           ``u_replay.search_index_q[2]``      +127.7
==================================  ==================================  =======

The worst path has 21 cells after the launching flop, three of them full
adders, and arrives at 1,001 ps against a required time of 1,102 ps. Without
the ``*xp*`` cells the repair closed less than in run 01, which is still about
100 ps inside the clock.

Scan: four chains of 1,268, 1,268, 1,268 and 1,269 flops, every flop of the
partition. ``scan_en`` reaches the 5,073 scan flops and the clock gates' test
enables through 415 buffers.

A global route of the placed database (M2 to M6, no clock tree) converged
with no overflow at 22% usage. Its tightest spot, 101% of what detailed
routing can fill, was at (79.8, 63.8) um, the north mouth of the centre
channel. No soft blockage was added.

The equivalence checker proved the placed netlist equal to the RTL (exit 0,
scan_en held at 0, scan outputs removed).

The floorplan check passed on the placed DEF: utilization 50.1% (52% within 3
points), ingress and scan pins on the north edge and fabric pins on the south
edge, all on M5, no wire above M6, the macros in one row 0.1 um from the
core's middle in facing pairs, four balanced chains and every flop on a
chain. To see it fail, ``g_data[2].u_data.u_macro`` was turned from N to S in
a copy of the DEF's COMPONENTS section and the check run on that copy with
``CHECK_DEF``. It reported ``FAIL macro pairs face their channels, back to
back {g_data\[2\].u_data.u_macro R180}`` and exited with status 1.

4 Open points
=============

* The clock tree, hold repair at real latencies and routing are not run
  here; the 15% growth allowance is not yet measured.
* Sign-off's early run could not read the design description that its
  configuration names, so the tap rule and the SDC were not judged by it.
