.. ===========================================================================
.. integration.rst    Notes for placing Helvite-IWQ in the chip
.. ===========================================================================

==============================
Helvite-IWQ integration notes
==============================

1 Block
=======

Helvite-IWQ orders the posted writes of eight x16 root ports into four stops of
the coherent fabric. It is delivered as one hard block, ``helvite_iwq``, which
contains eight copies of the hardened partition ``iwq_part`` around a flat top,
for ASAP7 at 850 MHz.

The outline is planned at 702 x 263 um, two rows of four partitions with a
95 um spine between them (Helvite-IWQ specification, section 6.2). This is
derived from cell estimates and is recomputed from the measured areas at RTL
freeze. The die edges are used as listed in the table below. The exact pin
order is given in Helvite-IWQ specification, section 6.3.

=====  ======================================================  ==========  ======
Edge   Ports                                                   Layers      Pins
=====  ======================================================  ==========  ======
North  Root ports 0 to 3, their scan chains, ``core_clk``      M5, M7      2,601
South  Root ports 4 to 7, their scan chains                    M5, M7      2,600
West   Fabric stops 0 and 1, APB3, ``core_rst_n``, top scan    M4, M6      1,670
East   Fabric stops 2 and 3                                    M4, M6      1,576
=====  ======================================================  ==========  ======

Each root port's pins lie directly over its partition's ingress pins. The root
port's own logic should face that stretch of the north or south edge.

2 Deliverables
==============

Both revisions are delivered. A0 is the design as closed. B0 is A0 after the
hold and slew ECO for the B0 stepping, with the same RTL, clock tree, macros,
pins and outline (Helvite-IWQ specification, section 10). The deliverables of
each revision are listed in the table below.

==============================  =====================================  ==========================================
Item                            A0                                     B0
==============================  =====================================  ==========================================
Routed databases                Partition and top                      Partition and top, after the ECO
GDS                             Block with partitions merged           Block with partitions merged
Netlists                        Partition and top, final               Partition and top, proved equal to A0
Constraints                     ``func`` and ``shift`` modes           Same, with B0 hold and slew limits
Sign-off configurations         ``iwq_part``, ``helvite_iwq``          ``iwq_part_b0``, ``helvite_iwq_b0``
Views                           LEF, Liberty, SPEF, SDC                LEF, Liberty, SPEF, SDC
ECO counts                                                             Cells added, resized and moved, each level
==============================  =====================================  ==========================================

There is one Liberty view for each sign-off corner (SS, TT and FF). The ECO may
add, resize or move at most 3% of the instances of a level.

3 Clocks and resets
===================

The integrator provides the signals listed in the table below.

===============  ===========================================================================
Signal           Requirement
===============  ===========================================================================
``core_clk``     850 MHz in the functional mode and 100 MHz in scan shift. It enters on the
                 north edge between partitions 1 and 2 and feeds a tree rooted at the
                 spine's center
``pclk``         100 MHz, asynchronous to ``core_clk``. 100 MHz in scan shift
``core_rst_n``   Asserted asynchronously, released at any time. The root ports and the fabric
                 stops must be reset by the same signal
``presetn``      Asserted asynchronously. Resets only the APB bridge
``scan_en``      0 in the functional mode, 1 in scan shift
``test_mode``    0 in the functional mode, 1 in scan shift
===============  ===========================================================================

The minimum width of ``core_rst_n``, the first edge at which the block counts a
credit and the first cycle in which it returns one are given in Helvite-IWQ
interface, section 7.1. The fabric and the root ports must return no credit
earlier than that section allows.

The fabric's home must keep the rules of Helvite-IWQ interface, section 5.5,
or lines can commit without ownership. It returns commit credits whatever
snoops it holds, and sends no snoop of a line until the grant credit that
answers its last grant of that line has arrived. A commit leaves the port the
owner of its line. A snoop answered ahead completes on the port's next commit
of that line that is delivered at or after the decision edge, four cycles
before the response, which may be before the response arrives.

The port budgets that the chip must meet at the block's pins are given in
Helvite-IWQ specification, section 8.1. Each port is registered inside the
block, apart from the reset gating of Helvite-IWQ interface, section 7.1.

4 Power
=======

The block has one supply, VDD and VSS. It is fed from a bump array on M9, whose
points are listed in the top's sign-off configuration: 16 um pads of the two
rails in a checkerboard, 22.032 um apart along each row and 45 um between
rows, with a column on every partition's middle (Helvite-IWQ timing budgets,
section 5). The top's mesh is on M8 and M9 and reaches each partition's M6
supply pins through M7 straps every 1.232 um over the partitions.

The static IR-drop limit is 3% a rail inside the block, measured from the bump
points. It is divided as 1.0% inside each partition and 2.0% in the top, because
the two drops add. The drop ahead of the bumps belongs to the chip. Each of the
80 macros is counted at 2 mW. The block's power at the workload's activity is
not yet measured.

5 Keep-out and routing layers
=============================

A keep-out of 25 x 25 um is reserved for the I/O die's process and thermal
monitor. In the routed block (run helvite_iwq_route_08) it spans 219.196 to
244.196 um in x and 122.500 to 147.500 um in y from the block's south-west
corner, one third of the width in from the west edge and in the middle of the
spine. The block places no cell there and no wire on M1 to M7, and its final
DEF keeps the routing obstructions on those layers. Only the M8 and M9 power
grid crosses it.

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the
block's power mesh.

6 Rebuilding
============

The repository builds from its own checkout and the installed tools, with the
make targets below. ``make signoff`` has been run whole from a fresh clone
(record rebuild_02, 83 minutes on 13 cores); the B0 ECO is not yet part of
it.

==================  ======================================================================
Target              Result
==================  ======================================================================
``make``            Every level to GDS, and the hand-off views
``make signoff``    Every level rebuilt from a clean checkout to GDS, the B0 ECO included,
                    then sign-off and the project's own checks
``make model``      The protocol models, outside continuous integration
==================  ======================================================================

7 Status
========

Both levels are routed, and ``make`` writes their hand-off views into
``build/iwq_part/final`` and ``build/helvite_iwq/final``: the DEF, database,
GDS, final netlist, SPEF and SDC, the LEF abstract, and slow, typical and
fast Liberty views, each written in a session of its own with that corner's
libraries alone. The block's views leave out the four exceptions between
``pclk`` and ``core_clk``, so they may be tighter than the block on those
crossings. Both levels pass their whole sign-off runs for A0 (runs
iwq_part_signoff_04 and helvite_iwq_signoff_05, SIGNOFF PASS). The B0 ECO
has not started, so B0 is not signed off; its open items stand in the
sign-off pending list with their figures. The block die of this revision is
695.088 x 270.000 um, with port buffers in 2.16 um strips along the north and
south edges.
