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

The block is 690.120 x 268.920 um (185,587 um2), two rows of four
165.24 x 84.78 um partitions with 9.720 um channels, a 95.04 um spine between
the rows and 2.16 um port strips along the north and south edges
(Helvite-IWQ specification, sections 6.2 and 11.5). The die edges are used as
listed in the table below. The exact pin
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
Helvite-IWQ specification, section 8.1. They count from the mean clock
arrival at the top's registers, 494.0 ps after the ``core_clk`` pin at SS
and 293.5 ps at FF, with 22.0 ps and 15.0 ps of skew (run checks_05). Each port is registered inside the
block, apart from the reset gating of Helvite-IWQ interface, section 7.1.

4 Power
=======

The block has one supply, VDD and VSS. It is fed from a bump array on M9, whose
points are listed in the top's sign-off configuration: 16 um pads of the two
rails in a checkerboard, 21.87 um apart along each row and 45 um between
rows, with a column on every partition's middle (Helvite-IWQ timing budgets,
section 5). The configuration's 1,296 points are generated from that plan
and the partition's outline. The top's mesh is on M8 and M9 and reaches each partition's M6
supply pins through M7 straps every 1.232 um over the partitions.

The static IR-drop limit is 3% a rail inside the block, measured from the bump
points. It is divided as 1.0% inside each partition and 2.0% in the top, because
the two drops add. The drop ahead of the bumps belongs to the chip. Each of the
80 macros is counted at 2 mW. The block's power at the workload's activity is
613.9 mW at TT (run helvite_iwq_signoff_06), and its static drop is 1.46% on
VDD and 1.20% on VSS in the top, 0.80% inside a partition.

5 Keep-out and routing layers
=============================

A keep-out of 25 x 25 um is reserved for the I/O die's process and thermal
monitor. In the routed block (run helvite_iwq_route_09) it spans 217.540 to
242.540 um in x and 121.960 to 146.960 um in y from the block's south-west
corner, one third of the width in from the west edge and in the middle of the
spine. The block places no cell there and no wire on M1 to M7, and its final
DEF keeps the routing obstructions on those layers. Only the M8 and M9 power
grid crosses it.

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the
block's power mesh.

6 Rebuilding
============

The repository builds from its own checkout and the installed tools, with the
make targets below. ``make signoff`` without the B0 steps has been run
whole from a fresh clone beside the locked limits (record rebuild_03, 88
minutes on 12 cores). The B0 steps joined it afterwards and have not yet run
in it from a fresh clone.

====================  ======================================================================
Target                Result
====================  ======================================================================
``make``              Every level of both revisions to GDS, and the hand-off views
``make signoff``      Every level rebuilt from a clean checkout to GDS, the B0 ECO included,
                      then sign-off of all four configurations and the own checks
``make model``        The protocol models, outside continuous integration
``make b0-handoff``   Both levels' B0 ECO on the A0 hand-off, into ``build/b0/*/final``
``make b0-checks``    The B0 reports, equivalence with A0, macro places, cell counts and
                      flat timing
``make b0-signoff``   Both B0 sign-off configurations on the B0 build
====================  ======================================================================

7 Exceptions for the chip's SDC
===============================

The block's Liberty views cannot carry the SDC's exceptions given with
``-to``, so an integrator would otherwise time two of its inputs against the
other clock as single-cycle paths with hold. The hand-off SDC
``helvite_iwq_integration.sdc``, written beside the views, carries them for
the chip. It is sourced after the chip's clocks, with the variables below
set first.

==================  ===========================================================
Variable            Value
==================  ===========================================================
``iwq_instance``    The block's instance in the chip (``u_iwq``)
``iwq_core_clock``  The chip clock on the block's ``core_clk`` pin
``iwq_apb_clock``   The chip clock on the block's ``pclk`` pin
==================  ===========================================================

The exceptions it gives are listed in the table below. The own check
``make checks-integration`` times the slow view in a one-instance chip with
and without the file, and fails unless both crossings are then bounded at
1176.5 ps without hold.

================  ================  ===========================================
Pin               Crossing          Exception
================  ================  ===========================================
``scan_en``       core_clk to pclk  ``set_max_delay -ignore_clock_latency 1176.5``,
                                    ``set_false_path -hold``
``test_mode``     pclk to core_clk  ``set_max_delay -ignore_clock_latency 1176.5``,
                                    ``set_false_path -hold``
================  ================  ===========================================

The reset bounds of ``core_rst_n`` (two core periods) and ``presetn`` (one
APB period) are given with ``-from`` alone, which the views carry.

8 Status
========

Both levels are routed on the 52% outline, and ``make`` writes their A0
hand-off views into ``build/iwq_part/final`` and ``build/helvite_iwq/final``:
the DEF, database, GDS, final netlist, SPEF and SDC, the LEF abstract, slow,
typical and fast Liberty views, each written in a session of its own with
that corner's libraries alone, and the integration SDC. The B0 views of both
levels, made the same way from the ECO's databases, go into
``build/b0/iwq_part/final`` and ``build/b0/helvite_iwq/final``.

Each revision's sign-off runs and open items are listed in the table below.

========  ==========================================  =================================================
Revision  Sign-off                                    Open
========  ==========================================  =================================================
A0        SIGNOFF PASS, runs iwq_part_signoff_06 and  Flat hold at the fast corner, -10.2 ps on the east
          helvite_iwq_signoff_06, repeated from a     stops' fabric inputs when the port budgets count
          fresh clone (record rebuild_03)             from the mean over every register (run checks_05)
B0        SIGNOFF PASS, runs iwq_part_b0_signoff_01   No ``make signoff`` with the B0 steps from a
          and helvite_iwq_b0_signoff_01, in the       fresh clone, and no scan, SLVT or IR own check
          working checkout                            on the B0 netlists
========  ==========================================  =================================================

The ECO changed the cells in the table below (record b0_eco_02). The clock
tree, macros, pins and outline are those of A0.

=============  =========  =====  =======  =====  =======  ======
Level          Cells      Added  Resized  Moved  Removed  Share
=============  =========  =====  =======  =====  =======  ======
iwq_part       27,193     18     7        0      0        0.09%
helvite_iwq    61,084     46     4        0      0        0.08%
Block          278,628    190    60       0      0        0.09%
=============  =========  =====  =======  =====  =======  ======
