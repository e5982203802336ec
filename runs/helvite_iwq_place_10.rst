.. ===========================================================================
.. helvite_iwq_place_10.rst    First placement with the partition's own views
.. ===========================================================================

==============================
helvite_iwq placement, run 10
==============================

1 Inputs
========

The partition's own abstract and slow Liberty view had been written by its
placement flow, so this run reads them and no generated view: the partition
is 166.320 x 85.320 um with 1,516 signal pins on M5 and its supply straps on
M6. The top's netlist is the new synthesis after the reset synchronizer's
bypass change (15,386 cells, 6,268 registers). The constraints are
``constraints/helvite_iwq.sdc``. The make include removed the flow's old
synthesis database, so every stage ran afresh.

2 Floorplan
===========

The same scripts gave the numbers below from the new LEF.

==========================  ===========================================
Item                        Value
==========================  ===========================================
Die                         695.088 x 265.680 um
Column pitch, channel       176.256 um, 9.936 um
Spine                       95.040 um
Keep-out                    219.196 to 244.196 um in x, 120.340 to 145.340 um in y
Pins, north and south       2,601 and 2,600 on M5
Pins, west                  1,670 (1,715 slots on M4 and M6)
Pins, east                  1,576
==========================  ===========================================

The floorplan check passed every item.

3 Result
========

Worst slack -189.6 ps, TNS -2,639 ps, 53 endpoints failing after the flow's
repair. Hold +0.3 ps with ideal clocks.

Two groups fail. The first is run 07's reset-gated outputs, now also over
partition 3 (-73.0 ps, ``u_reset_ctrl.u_core_sync.stage2_q`` at (23.2,
114.3) um to ``rp3_ready`` at (611.6, 265.2) um, 18 cells). The second is
new: the snoop arbiter reads each stop's snoop input register, which the
edge strip held at the die edge::

    -189.6  u_stop_1.snp_valid_q (19.3, 104.9)
            -> u_snoop_arb.bcast_addr_q[24] (405.6, 104.6), 30 cells

Of its 1,289 ps, 570 ps are eleven repeaters over the 390 um to the
arbiter, 150 ps the round-robin choice, 165 ps the select's fanout to the
46 address multiplexers, and 230 ps the multiplexer and the wire on to the
register. The same grant also returns snoop credits at the other edge
(-97.2 ps to ``u_stop_2.u_snp_return.credit`` at x 675.8). The snoop input
itself met with 452 ps to spare.

Global route: 2 tracks of overflow on 2 gcell edges at the keep-out's west
side (tightest 94%). The cut through the keep-out carries 857 nets below it
(38%, M4 46%) and 405 above (18%).

4 Fix
=====

Run 11 frees the stops' snoop input registers from the edge strips, so that
the placer can trade the input's spare time for the arbitration path.
