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
From ``core_rst_n``         Two core periods        Through the synchronizer's clear to ``rp{p}_ready``
                                                    and the fabric valids and credits, which leaves
                                                    1,823 ps for ``rp{p}_ready`` and 1,713 ps for
                                                    ``fab*`` after their output budgets in func
From ``presetn``            One ``pclk`` period     Through the synchronizer's clear to ``pready``
``pclk`` to ``core_clk``    Period of the faster    Request toggle and the words it qualifies
and back                    clock                   (1176.5 ps in func, 10 ns in shift)
==========================  ======================  =====================================================

In func and in the flow the chains' ports take the 530 ps of the root ports
beside them. ``scan_en`` and ``test_mode`` are held in both sign-off modes. In
the flow their paths are bounded by the 6 ns that shift's 4 ns outside delay
leaves of its 10 ns period, because the tester changes them only between
shift cycles. ``test_mode`` is timed on ``pclk``, because it reaches ``pready``
through the APB reset bypass. Scan chains must not pass between the two
clocks, since the crossing exceptions remove hold there.

5 Power grid and bumps
======================

5.1 Load
--------

The block draws 614 mW at the workload's activity, 591 mW of it in the eight
partitions (73.9 mW each, from their own runs). At 0.7 V each partition
takes 105.5 mA on each rail. The drop limit of 3% a rail is shared as 1.0%
inside each partition and 2.0% (14 mV) in the top. The drop analysis draws
a partition's current from the middle of each of its 15 M6 supply pins of a
rail, so each rail's load lies on a line down the partition's middle, at
x = 82.62 + 174.96 k um. The grid and the bumps are laid out around those
lines.

5.2 Grid
--------

The top's grid is listed in the table below. Pitches are those of one rail.

=======  ========  ========  =================================================
Layer    Width     Pitch     Where
=======  ========  ========  =================================================
M1, M2   0.018 um  0.54 um   Rails of the cell rows
M5       0.120 um  10.8 um   Spine, channels and edge strips, rails to M6
M6       0.288 um  10.8 um   Spine and channels, and one pair in each edge strip
M7       0.544 um  1.232 um  Over the partitions, a VSS strap on each middle
M7       0.544 um  21.6 um   Spine, channels and edge strips
M8       1.7 um    5.4 um    Whole die, at the partitions' pin pitch
M9       2.0 um    6.0 um    Whole die, VSS at x = 1.0 + 6 k, VDD at 4.0 + 6 k
=======  ========  ========  =================================================

M8 and M9 straps are at most 2.0 um wide, and straps of this length need
1.0 um between them, so each rail can cover a third of either layer. Taken
together, the M8 and M9 straps of a rail conduct like a sheet of about
0.401 x 3 = 1.2 ohm a square.

Over the partitions, 0.544 um M7 straps 0.072 um apart cover 88% of M7, so
no top net crosses a partition. The VSS strap on a partition's middle takes
the middle of every VSS pin straight into a via of 28 cuts (0.29 ohm), and
VDD straps stand 0.616 um either side of it. M8 follows the 5.4 um pitch of
the partitions' pin pairs. Its VDD strap covers the VDD pins of both rows,
so that M7 runs straight up from them, and its VSS strap lies 0.6 um from the
VSS pins, which is why VSS and not VDD has the middle M7 strap.

With a source on every M9 strap every 5.4 um, the floorplan's grid drops
0.74% on VDD and 0.78% on VSS. This is the part of the drop that lies below
M9.

5.3 Bumps
---------

The pads are 16 um squares in a checkerboard of the two rails, 21.87 um
apart along each row and 45 um between rows, which leaves 5.87 um between
neighbouring pads. The column pitch is an eighth of the partitions' column
pitch of 174.96 um, so that a column lies on every partition's middle, and
the rails alternate along rows and columns, so that both rails have a pad on
that line about 22.5 um above and below the middle of each partition. The array is
given in the table below, with the pads of row j and column i on VDD where
i + j is even.

======  =================================  ============================  ======
Rail    Columns (x, um)                    Rows (y, um)                  Pads
======  =================================  ============================  ======
Both    17.01 + 21.87 i, i = 0 to 30       22.5 + 45 j, j = 0 to 5       186
======  =================================  ============================  ======

Each pad of a rail serves 2 x 21.87 x 45 = 1,968 um2, so a partition's
105.5 mA on a rail enters through about 7.1 pads, 14.8 mA each. Spread over
the 1.2 ohm sheet from a pad of 8 um radius to the 25 um radius of its share,
it drops 14.8 mA x 1.2 / (2 pi) x ln(25 / 8) = 3.2 mV, or 0.46%. Below M9 the
grid adds 0.74% to 0.78% (section 5.2), so each rail should drop about 1.2%
to 1.3%, against the top's 2.0%.

The floorplan's grid of the earlier 695.088 um die was analysed with three
pad arrays, as the table below shows. The array of section 5.3 keeps the 192
pads of the earlier array to within six and takes 0.2% to 0.4% off its
drop. Twice as many pads take off another 0.3%, which is not needed.

=================================================  ==========  =======  =======
Array                                              Pads, rail  VDD      VSS
=================================================  ==========  =======  =======
Earlier, each rail on 43.2 um columns and rows     96          1.52%    1.74%
Checkerboard, 22.032 x 45 um                       93          1.28%    1.32%
Checkerboard, 22.032 x 22.5 um                     186         1.03%    0.96%
=================================================  ==========  =======  =======

Each pad feeds every M9 strap of its rail that lies whole under it, two or
three, at three points 6 um apart, and the sign-off configuration lists these
points as the sources of each rail. A change to the M9 strap pitch or offset,
or to the partitions' columns, moves them, so the list is generated from this
plan and the partition's outline by ``flow/helvite_iwq/bumps.py``, and
continuous integration fails when the list and the outline disagree. On the
165.24 x 84.78 um partition the plan gives 1,296 points (1,305 on the earlier
166.32 x 85.32 um partition, which the script repeats exactly).
