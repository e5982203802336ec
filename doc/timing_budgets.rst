.. ===========================================================================
.. timing_budgets.rst    Port budgets of the partition, top bounds, bumps
.. ===========================================================================

==========================
Helvite-IWQ timing budgets
==========================

1 Delay model
=============

The partition's port budgets are the time that the top spends outside the
partition's pins, counted from the mean clock arrival at the registers. The top
level's own port budgets are those of the Helvite-IWQ specification, section
8, and are not repeated here.

A wire across the top costs 0.5 ps/um with repeaters. The cell figures in the
table below are from the SS RVT Liberty at light load, without derate.

=============================  ========  ==============================================
Figure                         Value     Cell
=============================  ========  ==============================================
Clock to output                70 ps     ``DFFHQNx1`` (65 ps) and a light load
Setup at a register            30 ps     ``DFFHQNx1`` (28.5 ps)
Setup at a clock gate enable   59 ps     ``ICGx1``
AND gate                       36 ps     ``AND2x2``
AND-OR gate                    49 ps     ``AO22x1``
=============================  ========  ==============================================

The outside part of each budget, wire and cells, is raised by the 5% late
derate and rounded up to 10 ps. The budgets assume that the top's clock tree
meets the partitions' clock pins at the latency of its own registers.

2 Floorplan distances
=====================

The distances come from the planned floorplan (Helvite-IWQ specification,
section 6):
a die of about 702 x 263 um, partitions of 168 x 84 um in two rows with
channels of at most 10 um, and a 95 um spine between the rows. Column centers
lie at x = 84, 262, 440 and 618 um. About 860 pins face the spine on every
second M5 track, a field of about 84 um centered on the partition's long edge.

The paths between the partition's pins and the top's registers are listed in
the table below. Manhattan lengths are taken to the far end of the pin field.

=================================  ======  ======================================================
Path                               Length  Route
=================================  ======  ======================================================
Pin field to pair arbiter          90 um   Half the spine (47.5) and half the field (42)
Pin field to spine center          360 um  267 along the spine, 42 of field, 47.5 across
Pin field to a stop register       370 um  Column 1 or 2 to a register 30 um inside the die edge
                                           (232), 42 of field, up to 95 across the spine
Pin field to west end of spine     680 um  Partition 3 or 7 to the register block at x = 30
West edge port to pin field        710 um  ``scan_en``, from the middle of the west edge
Ingress pin to top port            10 um   The port stands over the pin
Ingress pin to nearest channel     170 um  84 out along the die edge and 84 back to the port
=================================  ======  ======================================================

The rp{p}_ready gate cannot sit over the partition, so it stands in the nearest
channel or the spine.

3 Partition port budgets
========================

The budgets of ``iwq_part`` are listed in the table below, for the func mode
and the flow. Every minimum delay is 0. Outputs name the top's capture point,
inputs its launch point.

====================================================  ========================================  ======  ============================================  ======
Ports                                                 Top end                                   Wire    Top cells                                     Budget
====================================================  ========================================  ======  ============================================  ======
``rp_valid``, ``rp_hdr``, ``rp_data``, ``rp_be``      Top port, 530 ps outside                  5 ps                                                  540 ps
``rp_ready``                                          Reset gate, then the top port (530 ps)    85 ps   AND 36                                        660 ps
``scan_in``, ``scan_out``                             Top port, 530 ps outside in func          5 ps                                                  540 ps
``scan_en``                                           West edge port, no outside delay in func  355 ps                                                380 ps
``core_rst_n``                                        Reset tree stage 2 beside the partition   5 ps    Clock to output 70                            80 ps
``cfg_port_en``                                       ``CTRL`` register                         340 ps  Clock to output 70                            440 ps
``sts_*``                                             Read multiplexer and held read word       340 ps  Multiplexer 225, enable 45, setup 30          680 ps
``req_valid``, ``req_addr``, ``req_tag``              Request buffer count and entry gates      45 ps   Add 120, reset AND 36, setup 30               250 ps
``req_credit``                                        Credit return register                    45 ps   Clock to output 70                            130 ps
``gnt_valid``, ``gnt_tag``                            Grant registers of the pair arbiter       45 ps   Clock to output 70                            130 ps
``cmt_avail``                                         Launch credit counter                     45 ps   Add and subtract 150, reset AND 36, setup 30  280 ps
``cmt_go``                                            Go register                               45 ps   Clock to output 70                            130 ps
``cmt_valid``, ``cmt_hdr``, ``cmt_data``, ``cmt_be``  Pair multiplexer, stop output register    185 ps  AND-OR 49, reset AND 36, setup 30             320 ps
``snp_valid``, ``snp_addr``                           Broadcast register                        180 ps  Clock to output 70                            270 ps
``srsp_valid``, ``srsp_hit``, ``srsp_ahead``          Merge register                            180 ps  AND 36, setup 30                              260 ps
====================================================  ========================================  ======  ============================================  ======

In the shift mode the top's ports take 4 ns outside, and the partition budgets
that end at a top port change as shown in the table below. The others are
physical and keep their func values.

=========================  =======
Ports                      Budget
=========================  =======
``rp_*`` inputs            4010 ps
``rp_ready``               4130 ps
``scan_in``, ``scan_out``  4010 ps
``scan_en``                4380 ps
=========================  =======

The tightest budget leaves the partition 1141 - 680 = 461 ps for ``sts_*``,
which come from registers beside their pins.

4 Top-level bounds
==================

The maximum delays that stand in for asynchronous timing at the top are listed
in the table below. Each comes with a false path for hold on the same paths.

==========================  ======================  =====================================================
Paths                       Bound                   Reason
==========================  ======================  =====================================================
From ``core_rst_n``         One core period         Through the synchronizer's clear to ``rp{p}_ready``
                                                    and the fabric valids and credits, which leaves
                                                    646 ps for ``rp{p}_ready`` and 536 ps for ``fab*``
                                                    after their output budgets in func
From ``presetn``            One ``pclk`` period     Through the synchronizer's clear to ``pready``
``pclk`` to ``core_clk``    Period of the faster    Request toggle and the words it qualifies
and back                    clock                   (1176.5 ps in func, 10 ns in shift)
==========================  ======================  =====================================================

In func and in the flow the chains' ports take the 530 ps of the root ports
beside them. ``scan_en`` and ``test_mode`` are held in both sign-off modes and
take no outside delay in the flow, which is stricter than the 4 ns of 10 ns in
shift. ``test_mode`` is timed on ``pclk``, because it reaches ``pready``
through the APB reset bypass. Scan chains must not pass between the two
clocks, since the crossing exceptions remove hold there.

5 Power bumps
=============

The top is fed from bumps on its M9 straps. The top's grid script places
straps 1.6 um wide, a VSS and VDD pair every 21.6 um from an offset of 5 um,
so that the routed block (run helvite_iwq_route_04) has a VSS strap along
x = 5.0 + 21.6 k and a VDD strap along x = 8.2 + 21.6 k. Each rail has a bump
on every other strap, 43.2 um apart along both axes. The bump array is given
in the table below.

======  =================================  =================================  ======
Rail    Columns (x, um)                    Rows (y, um)                       Bumps
======  =================================  =================================  ======
VDD     8.2 + 43.2 i, i = 0 to 15          22.0 + 43.2 j, j = 0 to 5          96
VSS     26.6 + 43.2 i, i = 0 to 15         22.0 + 43.2 j, j = 0 to 5          96
======  =================================  =================================  ======

A 16 um pad feeds its strap at three points 6 um apart, which the sign-off
configuration lists as the sources of each rail. A change to the M9 strap
pitch or offset moves these points.
