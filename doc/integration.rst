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

Both revisions A0 and B0 are delivered, as release 1.0, and revision C0 is
built beside them. A0 is the design as closed:
the partition as routed, and the top as routed and then mended by a closing
ECO of 26 delay buffers and 7 resized cells on hold ends that only flat
timing across the partitions sees (Helvite-IWQ specification, section 10).
B0 is A0 after the hold and slew ECO for the B0 stepping, with the same RTL, clock tree, macros,
pins and outline (Helvite-IWQ specification, section 10). C0 is B0 after a
functional ECO that gates the record macros' reads and places spare cells
(Helvite-IWQ specification, section 10.4). Its ports, pins, clock tree and
timing constraints are those of B0, and its interface is unchanged. The
deliverables of each revision are listed in the table below.

==========================  ===============================  ===============================  ===============================
Item                        A0                               B0                               C0
==========================  ===============================  ===============================  ===============================
Routed databases            Partition and top                Partition and top, after the     Partition and top, after the
                                                             ECO                              ECO
GDS                         Block with partitions merged     Block with partitions merged     Block with partitions merged
Netlists                    Partition and top, final         Partition and top, proved        Partition and top, proved
                                                             equal to A0                      equal to the patched RTL
Constraints                 ``func`` and ``shift`` modes     Same, with B0 hold and slew      Same as B0
                                                             limits
Sign-off configurations     ``iwq_part``, ``helvite_iwq``    ``iwq_part_b0``,                 ``iwq_part_c0``,
                                                             ``helvite_iwq_b0``               ``helvite_iwq_c0``
Views                       LEF, Liberty, SPEF, SDC          LEF, Liberty, SPEF, SDC          LEF, Liberty, SPEF, SDC
ECO counts                  The top's closing ECO            Cells added, resized and         Cells added, resized and
                                                             moved, each level                moved, spare cells apart
==========================  ===============================  ===============================  ===============================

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
``pclk``         100 MHz, asynchronous to ``core_clk``. 100 MHz in scan shift. It may
                 stop between accesses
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
answers its last grant of that line has arrived. It leaves a granted line with
its port long enough to commit, or two ports that write one line can stop each
other for good. A snoop sent 4 or more cycles after a grant of its line finds
the granted line already in the port's launch window if it is at the head of
its queue and the window has room and holds no other line of that address. A
line behind others, or facing a full window, needs the home to wait for its
commit or for the home's own time-out. A commit leaves the port the owner of
its line. A snoop answered ahead completes on the port's next commit of that
line that is delivered at or after the decision edge, four cycles before the
response, which may be before the response arrives.

The port budgets that the chip must meet at the block's pins are given in
Helvite-IWQ specification, section 8.1. They count from the mean clock
arrival at the top's registers, 494.0 ps after the ``core_clk`` pin at SS
and 293.5 ps at FF, with 22.0 ps and 15.0 ps of skew (record release_01).
Each port is registered inside the block, apart from the reset gating of Helvite-IWQ interface, section 7.1.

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
613.9 mW at TT (record release_01, A0 and B0 alike) and 614.1 mW at C0
(record c0_eco_01), and its static drop is 1.46% on VDD and 1.20% on VSS in
the top, 0.80% inside a partition, in every revision. C0 reads the record
macros a third less often, but sign-off's power of a register file follows
its Liberty view, which has no read energy, so the saving does not show in
the figure.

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
make targets below. ``make signoff`` has been run whole from a fresh clone
beside the locked limits, the closing and B0 ECOs included (record
release_01, 189 minutes with 8 threads for the layouts and 12 for
sign-off), and repeated the hand-off files of the working build. For
release 1.1, ``make signoff`` with C0 rebuilt every revision from a fresh
clone (93 minutes with 8 threads), signed off the A0 partition and was
then stopped for time, and ``make c0-signoff`` and ``make c0-checks`` ran
on its build (record release_02); a whole ``make signoff`` with C0 has not
been run.

====================  ======================================================================
Target                Result
====================  ======================================================================
``make``              Every level of the three revisions to GDS, the top's A0 closing ECO
                      included, the hand-off views and the C0 ECO's counts
``make signoff``      Every level rebuilt from a clean checkout to GDS, the B0 and C0 ECOs
                      included, then sign-off of all six configurations and the own checks
``make model``        The protocol models, outside continuous integration
``make b0-handoff``   Both levels' B0 ECO on the A0 hand-off, into ``build/b0/*/final``
``make b0-checks``    The B0 reports, equivalence with A0, macro places, cell counts,
                      flat timing, scan shift, SLVT share and IR split
``make top-close``    The top's A0 closing ECO, into ``build/helvite_iwq/close/final``,
                      from which the top's A0 hand-off is copied
``make b0-signoff``   Both B0 sign-off configurations on the B0 build
``make c0-handoff``   The patched RTL and testbench copies, their synthesis and both levels'
                      C0 ECO on the B0 hand-off, into ``build/c0/*/final``
``make c0-checks``    The C0 reports, equivalence with the patched RTL, macro places, cell
                      and spare counts, flat timing and the own checks on C0
``make c0-signoff``   Both C0 sign-off configurations on the C0 build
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
``build/b0/iwq_part/final`` and ``build/b0/helvite_iwq/final``, and the C0
views into ``build/c0/iwq_part/final`` and ``build/c0/helvite_iwq/final``.

Each revision's sign-off is listed in the table below. A0 and B0 come from
one ``make signoff`` in a fresh clone of commit ``66d9939`` (record
release_01). C0 comes from a fresh clone of commit ``ecadbc7``, whose A0
and B0 files equal release 1.0's byte for byte (record release_02), as it
first did in the working build (record c0_eco_01).

========  =================================================  ================================================
Revision  Sign-off                                           Own checks
========  =================================================  ================================================
A0        SIGNOFF PASS ``iwq_part`` and ``helvite_iwq``,     All pass: scan shift, reset, flat timing (hold
          lock and record judged                             +3.2 ps at FF), utilization, SLVT, hold buffers,
                                                             IR, clocks, snoop latency, integration SDC;
                                                             closing ECO proved equal to the routed top
B0        SIGNOFF PASS ``iwq_part_b0`` and                   All pass: flat timing with B0's 10 ps (hold
          ``helvite_iwq_b0``, lock and record judged         +3.2 ps at FF), ECO counts, hold buffers, scan
                                                             shift, SLVT, IR, macro places; B0 proved equal
                                                             to A0 at both levels
C0        SIGNOFF PASS ``iwq_part_c0`` and                   All pass: flat timing with 10 ps (hold +2.9 ps
          ``helvite_iwq_c0`` with the release bars, lock     at FF), ECO counts, spare groups, hold buffers,
          and record judged                                  scan shift, reset, snoop latency, utilization
                                                             with spares (51.9%), SLVT, IR, macro places,
                                                             the C0 bench check failing on the released
                                                             RTL; C0 proved equal to the patched RTL at both
                                                             levels
========  =================================================  ================================================

The open items of release 1.0 are listed in Helvite-IWQ release notes,
section 5, and those of C0 in sections 6 and 7: none of them is a sign-off
miss.

The ECOs changed the cells in the table below (records helvite_iwq_close_01
and b0_eco_03). The top's B0 counts are against its closed A0 database. The
clock tree, macros, pins and outline are those of the routed A0 layouts.

===========================  =========  =====  =======  =====  =======  ======
ECO and level                Cells      Added  Resized  Moved  Removed  Share
===========================  =========  =====  =======  =====  =======  ======
A0 closing, helvite_iwq      61,084     26     7        0      0        0.05%
B0, iwq_part                 27,193     18     7        0      0        0.09%
B0, helvite_iwq              61,110     14     2        0      0        0.03%
B0, block                    278,654    158    58       0      0        0.08%
C0, iwq_part                 27,211     7      1        0      0        0.03%
C0, helvite_iwq              61,124     0      2        0      0        0.00%
C0, block                    278,812    56     10       0      0        0.02%
===========================  =========  =====  =======  =====  =======  ======

The C0 counts are against the B0 databases and leave out the spare cells
(section 9). The partition's fix is one AOI21 cell of the patch, six
buffers of the slew repair on the new read-enable net and one resized
cell. The top's is two resized cells.

9 Spare cells
=============

Revision C0 carries spare cells for a later change in metal alone. Each
group contains two ``NAND2xp33``, two ``NOR2xp33``, two ``INVx1``, one
``AOI22xp33``, one ``BUFx2`` and one ``SDFHx1`` scan flop, all of the RVT
flavour, with every input on the group's own ``TIELOx1`` cell and every
output open. The flop's clock is tied low, and it is on no scan chain.
Every spare cell has ``dont_touch`` set and a name of the form
``spare_REGION_GROUP_CELL``, so a metal-only change finds them by name.
The groups by level and region are listed in the table below, with the
place of each group's flop in um from the level's origin (``make
c0-spares``, record c0_eco_01).

===========  ============  ======  ====================================================
Level        Region        Groups  Places of the groups' flops (x, y)
===========  ============  ======  ====================================================
iwq_part     ingress       4       (28.9, 78.3), (64.0, 78.6), (101.8, 79.7),
                                   (134.1, 77.0)
iwq_part     record_hdr    2       (13.2, 35.4), (13.2, 51.0), west of the header
                                   record macro
iwq_part     record_be     2       (151.7, 34.3), (151.7, 51.0), east of the byte
                                   enable record macro
iwq_part     entry         4       (38.7, 67.2), (78.8, 38.9), (106.9, 22.4),
                                   (132.9, 59.7)
iwq_part     staging       4       (19.0, 18.1), (62.6, 8.9), (102.5, 8.1),
                                   (138.7, 16.2)
helvite_iwq  stop0         4       (15.8, 126.4), (18.7, 144.7), (31.5, 145.8),
                                   (32.9, 142.8)
helvite_iwq  stop1         4       (99.6, 168.5), (106.9, 164.2), (109.9, 165.0),
                                   (116.6, 167.4)
helvite_iwq  stop2         4       (569.2, 167.7), (578.3, 160.4), (582.1, 157.7),
                                   (594.3, 167.9)
helvite_iwq  stop3         4       (651.6, 118.3), (657.0, 119.3), (660.3, 124.2),
                                   (670.0, 110.4)
helvite_iwq  pair0 to 3    3 each  Beside each pair arbiter, within 10 um of each
                                   other
helvite_iwq  snoop_arb     1       (383.2, 108.5)
helvite_iwq  snoop_merge   1       (372.2, 109.9)
helvite_iwq  apb           2       (250.2, 115.8), (301.0, 115.0)
===========  ============  ======  ====================================================

The block holds 1,600 spare cells: 128 groups in the eight partitions and
32 in the top, 160 of each cell kind but the inverters and two-input gates,
of which it holds 320 each. The equivalence proof leaves them out, since
they drive nothing.

The pictures below mark each spare cell in red and frame each group, on
the C0 partition and on the block with its eight partitions. ``make``
draws them from the C0 hand-off GDS and DEF as
``build/c0/iwq_part/spares.png`` and ``build/c0/helvite_iwq/spares.png``
(``make c0-pictures``, with KLayout's Python module); the copies here come
from the release run of release 1.1 (record release_02). They show the
cells' outlines, the M5 and M6 wires and the register files' outlines, and
leave out the tie cells.

.. image:: images/iwq_part_c0_spares.png
   :width: 640
   :alt: C0 partition with its 16 spare groups marked

.. image:: images/helvite_iwq_c0_spares.png
   :width: 640
   :alt: C0 block with the spare groups of the top and partitions marked

