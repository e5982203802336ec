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

Revision D0 is delivered. Both levels are laid out anew from the current RTL,
the partition as routed and the top as routed and then taken through its
closing ECO for the hold ends that only flat timing across the partitions sees
(Helvite-IWQ specification, section 10). D0 has the hold and slew limits of the B0
stepping in its constraints, the gating of the record macros' reads in its RTL
and spare cells placed by the flow (section 9). Its ports are those of the
earlier revisions. The deliverables, in ``build/iwq_part/final`` and
``build/helvite_iwq/final``, are listed in the table below.

==========================  ================================================================
Item                        D0
==========================  ================================================================
Routed databases            Partition as routed, top after its closing ECO
GDS                         Block with partitions merged
Netlists                    Partition and top, final, the top's proved equal to its routed
                            netlist
Constraints                 ``func`` and ``shift`` modes, with 10 ps hold uncertainty and a
                            110 ps transition limit, and the integration SDC (section 7)
Sign-off configurations     ``iwq_part``, ``helvite_iwq``
Views                       LEF, Liberty, SPEF, SDC
ECO counts                  The top's closing ECO
Spare cell pictures         ``build/iwq_part/spares.png``, ``build/helvite_iwq/spares.png``
==========================  ================================================================

There is one Liberty view for each sign-off corner (SS, TT and FF). The closing
ECO may add, resize or move at most 3% of the top's instances.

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
other for good. A snoop sent 2 or more cycles after a grant of its line finds
the granted line already in the port's launch window if it is the oldest line
of its port outside the window, and the window has room and holds no other
line of that address. Where the port's own traffic delays the line's entry by
one cycle (Helvite-IWQ interface, section 6), this takes 3 cycles. A line
behind others, or facing a full window, needs the home to wait for its commit
or for the home's own time-out. A commit leaves the port the owner of
its line. A snoop answered ahead completes on the port's next commit of that
line that is delivered at or after the decision edge, four cycles before the
response, which may be before the response arrives.

The port budgets that the chip must meet at the block's pins are given in
Helvite-IWQ specification, section 8.1. They count from the mean clock
arrival at the top's registers, which ``make top-clock-report`` gives with the
skew at SS and FF from the hand-off database. Each port is registered inside
the block, apart from the reset gating of Helvite-IWQ interface, section 7.1.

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
80 macros is counted at 2 mW. Sign-off gives the block's power at the
workload's activity at TT and the static drop of each level. Its power of a
register file follows the Liberty view, which has no read energy, so the
figure does not depend on how often the macros are read.

5 Keep-out and routing layers
=============================

A keep-out of 25 x 25 um is reserved for the I/O die's process and thermal
monitor. In the block it spans 217.540 to 242.540 um in x and 121.960 to 146.960 um in y from the block's south-west
corner, one third of the width in from the west edge and in the middle of the
spine. The block places no cell there and no wire on M1 to M7, and its final
DEF keeps the routing obstructions on those layers. Only the M8 and M9 power
grid crosses it.

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the
block's power mesh.

6 Rebuilding
============

The repository builds from its own checkout and the installed tools, with the
make targets below.

========================  ==================================================================
Target                    Result
========================  ==================================================================
``make``                  Both levels to GDS, the top's closing ECO included, the hand-off
                          views and the spare cell pictures
``make signoff``          Both levels rebuilt to GDS, then sign-off of both configurations,
                          the own checks and the closing ECO's checks
``make model``            The protocol models, outside continuous integration
``make top-close``        The top's closing ECO, into ``build/helvite_iwq/close/final``,
                          from which the top's hand-off is copied
``make top-close-check``  The closing ECO's timing, its equivalence with the routed top and
                          the macro places
``make checks``           The own checks on the hand-off
``make bench-units``      The unit testbenches
========================  ==================================================================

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

Both levels are laid out on the 52% outline, and ``make`` writes their D0
hand-off views into ``build/iwq_part/final`` and ``build/helvite_iwq/final``:
the DEF, database, GDS, final netlist, SPEF and SDC, the LEF abstract, slow,
typical and fast Liberty views, each written in a session of its own with
that corner's libraries alone, and, for the top, the integration SDC. The
closing ECO writes its counts of added, resized and moved cells to
``build/helvite_iwq/close/eco_counts.txt``, with the spare cells apart.

9 Spare cells
=============

The block carries spare cells for a later change in metal alone. Each group
contains two ``NAND2xp33``, two ``NOR2xp33``, two ``INVx1``, one
``AOI22xp33``, one ``BUFx2`` and one ``SDFHx1`` scan flop, all of the RVT
flavour, with every input on the group's own ``TIELOx1`` cell and every
output open. The flop's clock is tied low, and it is on no scan chain. Every
spare cell but the flop has ``dont_touch`` set, and every one has a name of
the form ``spare_REGION_GROUP_CELL``, so a metal-only change finds them by
name. The flow places the groups after global placement, by level and region
as listed in the table below (Helvite-IWQ specification, section 10.4). The
own check ``make checks-spares`` lists the place of each group's flop in the
hand-off.

===========  ============  ======  ====================================================
Level        Region        Groups  Place
===========  ============  ======  ====================================================
iwq_part     ingress       4       Across the ingress band
iwq_part     record_hdr    2       Outside the header record macro, over its height
iwq_part     record_be     2       Outside the byte enable record macro, over its height
iwq_part     entry         4       Across the entry array
iwq_part     staging       4       Among the commit engine's stage, record and output
                                   registers
helvite_iwq  stop0 to 3    4 each  Beside each stop
helvite_iwq  pair0 to 3    3 each  Beside each pair arbiter
helvite_iwq  snoop_arb     1       Beside the snoop arbiter
helvite_iwq  snoop_merge   1       Beside the snoop merge
helvite_iwq  apb           2       In the APB block
===========  ============  ======  ====================================================

The block holds 1,600 spare cells: 128 groups in the eight partitions and
32 in the top, 160 of each cell kind but the inverters and two-input gates,
of which it holds 320 each. The equivalence proof leaves them out, since
they drive nothing.

The pictures below mark each spare cell in red and frame each group, on
the partition and on the block with its eight partitions. ``make`` draws
them from the hand-off GDS and DEF as ``build/iwq_part/spares.png`` and
``build/helvite_iwq/spares.png``, with KLayout's Python module. The copies
here were drawn from revision D0's layouts in record release_03. They show the cells' outlines, the M5 and M6 wires and the register
files' outlines, and leave out the tie cells.

.. image:: images/iwq_part_spares.png
   :width: 640
   :alt: Partition with its 16 spare groups marked

.. image:: images/helvite_iwq_spares.png
   :width: 640
   :alt: Block with the spare groups of the top and partitions marked
