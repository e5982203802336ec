.. ===========================================================================
.. specification.rst    Design, floorplan and clocking of Helvite-IWQ
.. ===========================================================================

==========================
Helvite-IWQ specification
==========================

1 Design
========

Helvite-IWQ is the inbound write ordering unit of the server I/O hub. It takes
posted writes from eight x16 root ports, one 64-byte line per beat, and makes
the writes of each port globally visible in the order in which the port
delivered them. Each root port feeds one partition, which queues up
to 128 lines, asks the coherent fabric for ownership of each line before the
line reaches the head of the queue, and commits owned lines from the head in
arrival order. A line commits only while its port owns it. When a snoop takes
ownership away before the commit, the line is requested again and replayed, so
a stale write never reaches the fabric.

The top level broadcasts fabric snoops to the eight partitions and merges their
responses, arbitrates each column pair of partitions onto one fabric stop,
and holds the APB3 register block. Each port accepts one line a cycle and
commits one owned line a cycle. A fabric stop takes one line a cycle, so when
both ports of a pair are busy each commits half a line a cycle.

The block is built in ASAP7 for 850 MHz at the SS corner (0.63 V, 100 C), as one
hardened partition ``iwq_part`` placed eight times around a flat top. Revision
A0 tapes out as closed, and revision B0 is the same design after a hold and slew
ECO (section 10).

The levels are listed in the table below, with the cell counts of their first
synthesis (run synthesis_01). The plan's estimates were 16,000 cells for the
top's own logic and 26,000 for the partition.

===============  ===============  ======  ==================  ===========================  =============
Level            Module           Copies  Cells (synthesis)   Macros                       Signal layers
===============  ===============  ======  ==================  ===========================  =============
Top              ``helvite_iwq``  1       15,541              8 ``iwq_part``               M1 to M7
Partition        ``iwq_part``     8       20,898              10 ``fakeregfile_128x64``    M1 to M6
Block                                     182,725             80 ``fakeregfile_128x64``
===============  ===============  ======  ==================  ===========================  =============

The sizing parameter is the queue depth ``DEPTH``, which may lie between 96 and
128 entries. The partition gives 20,898 cells at 128 and 17,654 at 96, so both
ends of the range fall short of the 26,000-cell estimate. ``DEPTH`` is 128, the
nearest, and the partition's planned size is corrected to its measured count.
No logic was added or removed to reach a size. The four-entry request buffers
of section 5.3 are included in the top's count.

2 Ports
=======

The pins of ``helvite_iwq`` and ``iwq_part``, and the rules of each channel,
are given in Helvite-IWQ interface, sections 3 to 9. The port groups are
summarized in the table below with the die edge that each uses (section 6.3).

==========================  ====================  =========  ===============================
Group                       Ports                 Pins       Edge
==========================  ====================  =========  ===============================
Root port p (0 to 7)        ``rp{p}_*``           8 x 642    North (0 to 3), south (4 to 7)
Fabric stop s (0 to 3)      ``fab{s}_*``          4 x 788    West (0, 1), east (2, 3)
APB3 with clock and reset   ``pclk``, ``p*``      83         West
Core clock                  ``core_clk``          1          North
Core reset                  ``core_rst_n``        1          West
Scan                        ``scan_*``,           74         Chains 0 to 31 beside their
                            ``test_mode``                    root ports, the rest west
All                                               8,447
==========================  ====================  =========  ===============================

A stop has 722 outputs (request 56, commit 641, snoop response 23, two credits)
and 66 inputs (grant 10, snoop 53, three credits).

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The clocks are listed in the table below. Setup uncertainty is 35 ps on both
clocks. Hold uncertainty is 5 ps for A0 and 10 ps for B0.

============  ====================  ============  ===========================
Clock         ``func`` period       ``shift``     Source
============  ====================  ============  ===========================
``core_clk``  1.1765 ns (850 MHz)   10 ns         Port ``core_clk``
``pclk``      10 ns (100 MHz)       10 ns         Port ``pclk``
============  ====================  ============  ===========================

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0, and the
two clocks are asynchronous to each other. Each crossing between them goes
through the synchronizer wrapper ``iwq_sync`` and is bounded by a maximum delay.
In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz.

3.2 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in ``iwq_reset_ctrl``, which ``test_mode`` bypasses. Two pipeline
stages follow it. The first is in ``iwq_reset_ctrl``. The second is one flop for
each partition and each top unit, placed beside it, so that each last stage
drives only a local net. The functional registers take the second stage's
output as a synchronous reset, and only the synchronizers need flops with an
asynchronous clear. Tree stage 1 takes the synchronizer's output while it can
still fall between edges. A late capture there resets the functional registers
one edge later and does not move the release.

The release is traced in the table below, with edge 0 as defined in Helvite-IWQ
interface, section 7.1.

====  ===============================================================
Edge  Stage that rises
====  ===============================================================
0     Synchronizer, first flop
1     Synchronizer, second flop (the synchronizer's output)
2     Tree stage 1, in ``iwq_reset_ctrl``
3     Tree stage 2, beside each partition and top unit
4     Every functional register takes its first value out of reset
====  ===============================================================

Every register leaves reset at edge 4, which is why the block counts its first
inbound credit at edge 4 and returns its first credit in cycle 4. At assertion
the synchronizer clears at once and the registers are reset from the third edge
after the fall. The outputs that signal a transfer (``rp{p}_ready``, the valids
and the credit outputs) are gated in the top by a synchronizer's output, so
they fall with ``core_rst_n`` rather than three edges later. The root ports'
ready outputs use the synchronizer of ``iwq_reset_ctrl``, and each stop has a
synchronizer of its own beside its pins, because the east stops lie 700 um
from the reset controller. A clock gate opens
while its local reset is asserted, so that gated registers are reset too.
What a core reset does at the pins is given in Helvite-IWQ interface, section
7.1.

3.3 APB bridge and reset
------------------------

The registers are in the core domain behind an APB bridge in ``iwq_apb_regs``.
The APB3 slave runs on ``pclk`` and passes each access to the core domain by a
request and acknowledge handshake through ``iwq_sync``. Address and data are
held steady until the acknowledge returns and need no synchronizers. The
handshake takes about two core cycles one way and three ``pclk`` cycles back. An
access therefore takes about six ``pclk`` cycles (estimate), within the limit of
Helvite-IWQ interface, section 8.1.

``presetn`` is asserted asynchronously and released through a two-flop
synchronizer in the ``pclk`` domain. It resets only the bridge, and root-port
and fabric traffic continue. The slave holds ``pready`` low while its reset is
asserted and decodes a transfer from ``psel`` and ``penable``, so a transfer
that starts in the first ``pclk`` cycle after ``presetn`` rises completes
normally. The slave's registers take the ``presetn`` synchronizer's output as a
synchronous reset. It is still low at the edge after the one that first meets
the fall, so a register that misses the fall is reset one edge later while
``pready`` is already held low.

The bridge sees the core reset through a second two-flop synchronizer in the
``pclk`` domain. Its output falls with ``core_rst_n`` and rises at the second
``pclk`` edge after the release. While it is low, an access is refused in its
first access cycle and a waiting access is answered at the next edge, both
with ``pslverr`` = 1 and ``prdata`` = 0. The fall is asynchronous to ``pclk``,
so only two registers of the slave take it: ``request_q``, which holds the
request low while the core is in reset, and ``pslverr_q``, which gives the
error. The answer and the error are held in separate flags, ``pready`` is
their OR, and ``prdata`` reads 0 while ``pslverr`` is 1. ``busy_q`` holds until
a response is registered, and ``request_q`` is cleared at every edge at which
the slave neither starts nor waits. Whichever value each of the two registers
takes at the edge of the fall, a waiting access ends with an error at that
edge or the next, within three ``pclk`` cycles.

4 Partition
===========

4.1 Units
---------

The partition ``iwq_part`` contains the units listed in the table below, hardest
first. SRAMs, clock gates and synchronizers sit behind the wrappers
``iwq_regfile``, ``iwq_clock_gate`` and ``iwq_sync``.

=====================  =========================================================================
Unit                   Function
=====================  =========================================================================
``iwq_snoop_match``    Entry array in flops (partial tag, state, generation bit). The one-cycle
                       snoop decision: partial compare over all entries, race against the head,
                       next state. Full-address compare with the launch window
``iwq_ingress``        Input registers at the root-port pins, tail allocation, ``rp_ready``, and
                       the writes of the data and record macros
``iwq_own_tracker``    New-request FIFO, request output registers and credit counter, grant
                       input registers
``iwq_replay``         Oldest-lost-entry search, record read for the replay, replay request
``iwq_commit``         Record reads from the head, launch window, ``cmt_avail`` and ``cmt_go``,
                       line read and commit output registers
=====================  =========================================================================

4.2 Entry states
----------------

Each entry has a state, a 12-bit partial tag and a generation bit in flops. The
states are listed in the table below.

==========  ====================================================================
State       Meaning
==========  ====================================================================
FREE        Not allocated
PEND        Request queued or sent, grant owed, ownership held on grant
OWNED       Ownership held, may enter the launch window when at the head
LOST        Ownership given up, no grant owed, waiting for a replay
WINDOW      In the launch window, taken by no partial-tag match
==========  ====================================================================

The transitions are listed in the table below. Where two apply at one edge they
are taken in the order of the table, so a grant and a snoop at one edge leave an
entry LOST. A snoop leaves a PEND entry unchanged, because the entry owns
nothing yet and the home snoops its line only after the grant has been applied
(Helvite-IWQ interface, section 5.5).

==========================================  ==========  ==========  ================================
Event at the edge                           From        To          Note
==========================================  ==========  ==========  ================================
Allocation at the tail                      FREE        PEND        Generation toggles
Grant with matching generation              PEND        OWNED
Snoop partial-tag match                     OWNED       LOST        ``srsp_hit``
Replay chosen                               LOST        PEND        Generation toggles
Record checked at the head, not taken       OWNED       WINDOW      ``cmt_avail``
Data read for the launch                    WINDOW      FREE        Head advances
==========================================  ==========  ==========  ================================

4.3 Ingress
-----------

The input registers capture ``rp_hdr``, ``rp_data`` and ``rp_be`` at every
accepted transfer, behind a clock gate enabled by ``rp_valid`` and ``rp_ready``.
In the next cycle the line is written at the tail index into the eight data
macros (64 bits each) and the two record macros, which hold the header and the
byte enables, and the entry is allocated. The new request (address, index,
generation) is pushed into the new-request FIFO in the same cycle. ``rp_ready``
is registered. Its next value is computed from the count of held lines, including
a transfer at this edge, so that exactly ``DEPTH`` lines can be held, and from
the FIFO's room, counting the entries that the input registers may still push.

4.4 Requests and grants
-----------------------

The request output registers take, in priority order, a replay request and the
head of the new-request FIFO, while the credit counter of the top's request
buffer is above zero. The credit counter starts at zero and counts the
``req_credit`` pulses. Grants are captured in input registers at the pins and
applied at the next edge.

4.5 Snoop decision
------------------

The snoop input registers capture ``snp_valid`` and ``snp_addr``. In the next
cycle the address fans out to all entries. Each entry compares its partial tag
with ``snp_addr[11:0]``, and a match on an OWNED entry, or on a PEND entry
whose grant is applied at this edge, sets its bit of the take vector, which
forms the entries' next states at the decision edge. The same
cycle compares the full address with the launch window for ``srsp_ahead``, and
gives the commit engine the take bit of the entry whose record it is checking,
so that the snoop wins the race against the head. The decision register holds
hit and ahead. The response register and the output registers follow, four
cycles from pin to pin.

4.6 Replay
----------

A search finds the LOST entry nearest the head. It is registered, then the entry
becomes PEND with its generation toggled, and its record is read on the record
macros' read port, which the replay takes ahead of the commit engine. Two cycles
later the address is in the replay request register, which the request output
takes first. One replay is in progress at a time.

4.7 Commit
----------

The commit engine keeps a read pointer, which runs ahead of the head. While the
entry at the read pointer is OWNED, the launch window has room for every read in
flight, and the replay does not hold the record port, the engine reads the
entry's record and advances the pointer. The record arrives two cycles later. If
the entry is still OWNED, no snoop takes it at this edge and the window holds no
line of the same address, the entry becomes WINDOW, its header and byte enables
enter the window, and a ``cmt_avail`` pulse is sent. Otherwise the read in flight
behind it is dropped and the pointer returns to this entry.

Up to revision B0 the record port is read in every cycle in which the port
holds a line (``record_rd_en`` follows ``queue_active``), so most reads are
never used (design review, R18). From revision C0 the record port is read only
when the engine reads an entry or the replay reads a lost line, with the read
enable ``queue_active & (issue | replay_read)``. The record output is used only
under ``record_valid_q``, two cycles after its read, and by the replay one
cycle after its read, so no port, no cycle and no register outside the unread
words changes, and the interface (Helvite-IWQ interface) is the same for every
revision. Where no check fails, each record macro is then read exactly once for
each committed line (section 11.3).

Each ``cmt_go`` launches the oldest line of the window not yet launched. The
eight data macros are read at the entry's index, and the line, with its header
and byte enables from the window, is in the commit output registers three cycles
after ``cmt_go`` at the pins. The entry is then FREE and the head advances. The
window line is removed when the line reaches the stop's output register, one
cycle after it leaves the partition.

4.8 Rules from the protocol models
----------------------------------

The protocol models (Helvite-IWQ protocol models, section 7) and the second
review of the plan (Helvite-IWQ design review, R14 to R17) settled the rules
below, which the RTL follows.

- A snoop decided at the edge at which a line reaches the stop's output
  register still sees the line in the window and answers ahead.
- A grant reaches its entry no later than a snoop that is on the pins in the
  same or a later cycle, so the top never holds a grant back.
- A snoop takes only ownership that is held. An entry waiting for its grant,
  whether its request is still in the FIFO or already sent, keeps the request,
  and the grant gives it ownership. Marking such entries stale, as first
  planned, let two ports that write one line cancel each other's grants
  forever.
- The home sends no snoop of a line while a grant of that line has not been
  answered by its grant credit, so a grant is applied before any snoop that
  is sent after it.
- A commit does not end ownership. A second queued write of the line from the
  same port commits on its own grant unless a snoop has taken the line since.
- The commit engine and the replay search decide from the entry states of the
  cycle before the edge. A read whose entry is taken fails at its check.
- Window room counts every line in the window, launched or not, and every
  record read in flight.
- The uniqueness check leaves out the line that leaves the window at this
  edge, so a second line of the same address may enter at that edge.
- The home returns commit credits whatever snoops it holds, or the block and
  the fabric deadlock.

Progress of one port under steady contention for one line depends on the
home, which must let a granted line stay granted long enough to commit.

4.9 Memories
------------

The ten ``fakeregfile_128x64`` macros are 1R1W, 128 words of 64 bits, 8.36 x
33.6 um, with their pins on one long edge on M4 and no layout view. Read and
write clocks are both on ``core_clk``. The read data is valid 218 ps after the
read clock edge and is captured in a register in the next cycle. Setup and hold
at the macro pins are 50 ps. The write mask is tied to all ones. Data macro k
holds bits 64k + 63 to 64k of the line. Record macro 0 holds the header and
record macro 1 the byte enables.

5 Top
=====

5.1 Units
---------

The top units are listed in the table below.

=====================  ======  =============================================================
Unit                   Copies  Function
=====================  ======  =============================================================
``iwq_stop_if``        4       Input and output registers of one stop at the die edge, its
                               outbound credit counters, its grant and snoop credit returns,
                               and its snoop FIFO of ``SNP_CREDITS`` entries
``iwq_pair_arb``       4       Request buffers of ``REQ_BUFFER`` entries for both ports,
                               round-robin request and commit arbitration, the grant register
                               and grant routing by the member bit, the commit multiplexer
``iwq_snoop_arb``      1       Round robin over the four stops' snoops, broadcast register
``iwq_snoop_merge``    1       Merge register of the eight responses, with the identifier and
                               stop carried alongside the snoop
``iwq_apb_regs``       1       APB3 slave in the ``pclk`` domain, request and acknowledge
                               handshake, core-domain registers
``iwq_reset_ctrl``     1       Reset synchronizers and the pipelined core reset tree
=====================  ======  =============================================================

A grant passes the stop's input register at edge 1 and the pair arbiter's grant
register at edge 2, in step with the broadcast register. A grant and a snoop
that are on the pins in the same cycle therefore reach an entry at the same
edge.

5.2 Commit scheduling
---------------------

Commits are scheduled, never buffered in the top. The pair arbiter counts the
launch credits (``cmt_avail``) of both ports. In a cycle in which the stop holds
a commit credit and a port's count is above zero, it sends ``cmt_go`` to one
port, round robin, and uses one stop credit. The select travels down a shift
register matched to the partition's latency and steers the commit multiplexer
into the stop's output register in cycle g + 4. A line that holds a launch
credit, or has launched and not yet reached that register, cannot be taken back.
It is compared with every snoop by full address and sets ``srsp_ahead`` on a
match.

5.3 Request buffers
-------------------

Each port has a request buffer of four entries (``REQ_BUFFER``) in its pair
arbiter, and the buffer returns one credit for each request that leaves it. The
credit loop of a request that meets no contention is traced in the table below.

====  ===========================================  ================================================
Edge  Register                                     Event
====  ===========================================  ================================================
0     Partition, request output register           Request loaded and one credit spent, on
                                                   ``req_*`` in cycle 0
1     Top, request buffer                          Request written
2     Top, stop's request output register          Request leaves the buffer, and the credit
                                                   register drives ``req_credit`` in cycle 2
3     Partition, credit input register             ``req_credit`` captured beside the pin
4     Partition, request output register           Credit counted and spent on the next request
====  ===========================================  ================================================

A credit therefore carries one request every four cycles, and a port with B
credits sends at most B / 4 requests a cycle. Each accepted line needs one
request. With two entries, as first planned, a busy port sends one request every
two cycles, its new-request FIFO fills, ``rp_ready`` falls, and the port commits
half a line a cycle against the goal of 0.98 in section 11.3. Four entries cover
the loop and let a busy port send one request a cycle. To avoid a fifth cycle in
the loop, the request output register counts the credit held in its input
register at the edge at which it spends it.

The top's flops are mainly the stops' input and output registers (4 x 788), the
request buffers (8 x 4 x 56 = 1,792) and the snoop path. The first synthesis
counted 6,276 registers and 15,541 cells (section 1).

6 Floorplan
===========

6.1 Partition outline
---------------------

The partition's area is derived in the table below from the cell estimate of
section 1 and the macros' size.

=====================================  ============  =================================
Item                                   Area (um2)    Basis
=====================================  ============  =================================
Standard cells                         3,900         26,000 cells x 0.15 um2 (estimate)
Clock tree and repair                  600           15% of the cells (estimate)
Macros                                 2,809         10 x 8.36 x 33.6 um2
Cells and macros                       7,309
Core at 52% utilization                14,056
Outline, 168 x 84 um (2:1)             14,112        51.8% utilized (estimate)
=====================================  ============  =================================

Utilization is counted as standard cells, taps and macros over the core area, on
the routed partition. The outline is recomputed from the measured areas at RTL
freeze, when it joins the locked limits.

The ingress pins lie on the outer long edge and the fabric pins on the long edge
that faces the spine. The ten macros form one row across the middle, standing
8.36 um wide and 33.6 um tall. They are placed in five pairs. In each pair the
west macro is mirrored (MY) and the east one is not (R0), so that their pin
edges face a common channel, and neighbouring pairs stand back to back. The
channel carries the macros' pin wiring and the hold buffers at their pins. The
row leaves 25.2 um above and below it. The ingress band lies between the outer
edge and the macros, and the entry array, snoop decision and commit staging lie
between the macros and the spine edge. M5 and M6 cross the macros, whose
obstructions cover M1 to M4 only.

The spine edge carries 866 pins and the outer edge 650 (642 root-port pins and
the eight scan pins). On M5, two tracks apart, a 168 um edge holds 1,750 pins,
so neither edge is more than half full.

The routed partition of routing run iwq_part_route_06 is shown in the figure
below, with its 160.92 x 80.46 um core (section 11.5), the macro row across
the middle, the placed cells without their filler, and the M5 and M6 straps.
``make`` draws it as ``build/iwq_part/final/iwq_part.png``.

.. image:: images/iwq_part_route.png
   :width: 640
   :alt: Routed iwq_part partition

6.2 Block outline
-----------------

Partitions 0 to 3 form the north row in orientation R0, with their ingress edge
to the north. Partitions 4 to 7 form the south row, mirrored (MX), with their
ingress edge to the south. The channels between neighbouring partitions are
10 um wide, and the spine runs the full width between the rows.

The spine's height is set by the west edge, which carries two stops (1,576
pins) and the APB, core reset and top scan ports (94 pins), 1,670 pins in all.
Placed on M4 and M6 two tracks apart (96 nm and 128 nm), one micron of edge holds
18.2 pins, so the west edge needs at least 92 um. The spine is planned at 95 um.
The top's cells take about 2,900 um2 (estimate) of the spine's 66,000 um2, so
its logic does not constrain the height.

The block is therefore 4 x 168 + 3 x 10 = 702 um wide and 2 x 84 + 95 = 263 um
tall, 184,600 um2.

6.3 Spine, keep-out and pins
----------------------------

The spine's units are placed as listed in the table below, by distance from the
west edge. Column s holds partitions s and s + 4.

==============================================  ================================
Unit                                            Place
==============================================  ================================
``iwq_apb_regs``, ``iwq_reset_ctrl``            West end, beside their pins
``iwq_stop_if`` 0 and 1                         Within 30 um of the west edge
Keep-out                                        Centered at 234 um
``iwq_pair_arb`` s                              Column center: 84, 262, 440, 618 um
``iwq_snoop_arb``, ``iwq_snoop_merge``          Spine center, 351 um
``iwq_stop_if`` 2 and 3                         Within 30 um of the east edge
==============================================  ================================

The keep-out is 25 x 25 um, reserved for the I/O die's process and thermal
monitor. It is centered one third of the width from the west edge and in the
middle of the spine's height, at (234, 131.5) um, and spans 221.5 to 246.5 um
across and 119 to 144 um up from the south edge. It blocks placement and M1 to
M7, and only the M8 and M9 grid crosses it. It lies between stop 1 and its pair
arbiter. The 70 um of spine height beside it (95 - 25 um) carries stop 1's 788
signals, the snoops and responses of stop 0 (76), and the broadcast to column 0
and its responses (53), about 920 wires. The status buses of the six partitions
east of the keep-out (624) also pass it on their way to ``iwq_apb_regs``, for
about 1,540 wires in all. M4 and M6 offer about 2,550 tracks across the 70 um,
of which the cut uses about 60% (estimate).

The block's pins are placed as listed in the table below.

=====  ====================================================================  ==========
Edge   Pins                                                                  Layers
=====  ====================================================================  ==========
North  ``rp0`` to ``rp3``, each over its partition's ingress pins, with      M5, M7
       scan chains 0 to 15 beside them. ``core_clk`` in the channel between
       partitions 1 and 2 (346 to 356 um)
South  ``rp4`` to ``rp7`` and scan chains 16 to 31, as on the north edge     M5, M7
West   ``fab0``, ``fab1``, APB, ``pclk``, ``presetn``, ``core_rst_n``,       M4, M6
       scan chains 32 to 35, ``scan_en``, ``test_mode``
East   ``fab2``, ``fab3``                                                    M4, M6
=====  ====================================================================  ==========

``core_clk`` feeds a tree rooted at the spine's center.

A commit goes from the partition's output register through the pair multiplexer
into the stop's output register in one cycle. The longest runs are from column 1
to stop 1 and from column 2 to stop 2, 262 um from the column center to the die
edge. The stop's output register sits within 30 um of its pins (section 8.1), so
the path runs about 232 um along the spine and up to about 40 um across it,
about 270 um in all (estimate). Stop 1's wires also detour around the keep-out.
The snoop broadcast runs from the spine center to the outer columns, 267 um,
with eight loads for each bit.

7 Power
=======

There is one supply, VDD and VSS. Inside a partition the M1 and M2 rails are
strapped on M5 and M6, and the partition's supply pins are its M6 straps. The M5
straps also reach the macros' M4 supply pins. The top's mesh is on M8 and M9 and
reaches the partitions' M6 pins and the spine's grid through M7. The top is
fed from a bump array on M9, whose points are listed in the sign-off
configuration.

The static IR-drop limit of 3% a rail is divided between the levels as listed in
the table below. The two drops add, because each partition's grid hangs from the
top's mesh. The top takes the larger share because its mesh carries the current
of all eight partitions across the block's 702 um, while a partition's grid
spans only 168 x 84 um.

==========  =====  ===============
Level       Share  At 0.63 V
==========  =====  ===============
Partition   1.0%   6.3 mV
Top         2.0%   12.6 mV
Block       3.0%   18.9 mV
==========  =====  ===============

Each macro is counted at 2 mW, 20 mW a partition and 160 mW for the block. The
logic's power comes from the workload run's activity at sign-off and is not yet
measured.

8 Timing budgets
================

8.1 Port budgets
----------------

The port budgets of the locked limits are listed in the table below, with the
time that each leaves to the first or last stage after the setup uncertainty
(1176.5 ps less the budget and 35 ps). All minimum delays are 0. The inputs are
driven by ``BUFx4_ASAP7_75t_R``, and the outputs drive 10 fF.

==========  =========  ===========  ============  ============  ============
Ports       Mode       Input delay  Left          Output delay  Left
==========  =========  ===========  ============  ============  ============
``rp*``     ``func``   530 ps       611.5 ps      530 ps        611.5 ps
``fab*``    ``func``   590 ps       551.5 ps      640 ps        501.5 ps
APB         ``func``   4 ns         5.965 ns      4 ns          5.965 ns
All ports   ``shift``  4 ns         5.965 ns      4 ns          5.965 ns
==========  =========  ===========  ============  ============  ============

The time left must cover the port buffer, the wire, the register's setup or
clock-to-output time and the derates. Each ingress bit is therefore captured in
a register beside its partition pin, and the partition's outer edge lies within
a few microns of the die edge. The stops' input and output registers sit within
about 30 um of their pins. The root-port budget applies to ``rp{p}_ready`` as
well. The partition's port budgets are derived from the top's placed wire
lengths and are not part of the locked limits.

8.2 Derates and placed timing
-----------------------------

The derate is 5% early and late on cells and nets, and 10% on
``fakeregfile_128x64``, which has only a typical timing view. Figures that rest
on that view are estimates. Placed timing at the slow corner, with scan flops,
clock gates, derates and uncertainty, is held within 5% of the period (a setup
WNS no worse than -59 ps) before routing starts.

8.3 Snoop latency budget
------------------------

A snoop without contention takes eight cycles from top port to top port, and
four of them inside the partition. The cycle of each event is given in
Helvite-IWQ interface, section 6. The table below places each register on the
path.

====  ====================================  ==============================  =========================
Edge  Register                              Place                           Longest wire into it
====  ====================================  ==============================  =========================
1     Stop input register                   Within 30 um of the stop pins   30 um
2     Broadcast register                    Spine center                    About 320 um
3     Partition snoop input register        Beside the partition's pins     267 um, eight loads
4     Decision register                     Entry array                     Fan-out to 128 entries
5     Response register                     Partition
6     Partition output register             Beside the partition's pins
7     Merge register                        Spine center                    267 um
8     Stop output register                  Within 30 um of the stop pins   About 320 um
====  ====================================  ==============================  =========================

The snoop arbiter reserves the stop's response credit before the broadcast, so
nothing stalls a snoop after its decision. There is no spare cycle. Any extra
pipeline stage on this path must be taken from inside the top's stages, and the
partition's four cycles stay as they are.

9 Scan and clock gating
=======================

Every flop is a scan flop except the first stage of each synchronizer and both
stages of each reset synchronizer, which ``test_mode`` bypasses. The ASAP7 scan
flop has no reset and only an inverted output, which makes the chains invert.
The scan shift simulation expects each chain's parity. Each partition has four
chains and the top has four, 36 chains in all, each on its own pair of top
ports (Helvite-IWQ interface, section 3).

``scan_en`` and ``test_mode`` are buffered nets, never captured in a flop. The
flow's constraints leave them free, so that shift paths through gated registers
get hold repair, and only the sign-off modes set them by case analysis.

Clock gates are ICG cells behind ``iwq_clock_gate``, with their test enable on
``scan_en``. They gate each entry's registers, the ingress and staging
registers, and idle arbiters. A gate opens while its local reset is asserted
(section 3.2).

10 ECO revisions
================

10.1 B0
-------

The foundry's correlation for the B0 stepping raises the hold margin and cuts
the slew limit. A0 tapes out without the change, and both revisions are
delivered. The B0 ECO is a script on each routed A0 database, partition and
top. The RTL is unchanged, and the equivalence checker proves the B0 netlist
equal to the A0 netlist. The B0 sign-off configurations ``iwq_part_b0`` and
``helvite_iwq_b0`` include the same locked limits and add the B0 hold
uncertainty (10 ps), the 110 ps transition limit and a ``[frozen]`` table.

What the ECO must leave unchanged is listed in the table below.

===============  ==============================================================
Frozen           Checked by
===============  ==============================================================
Clock tree       ``[frozen]`` entry ``clock_tree``
Pins             ``[frozen]`` entries ``pins`` and ``pin_order``
Outline          ``[frozen]`` entry ``outline``
Macros           The project's macro placement check, against the A0 places,
                 orientations and status
===============  ==============================================================

Macros are held by the project's own check because the sign-off check's
``placement`` entry would also forbid the cells that the ECO moves.

The ECO repairs slew to 101.2 ps, 8% under the limit, because the nets that
it routes anew are extracted only after routing, where the flow's extraction
reads up to 7 ps more than sign-off's. It repairs hold to a slack of 3 ps.
At the top it repairs hold to the slack of flat timing across the
partitions, which counts the port budgets from the mean arrival over every
register of the block. That reads the top's fabric inputs 10 to 20 ps later
than the top's own timing does.

10.2 A0 closing ECO
-------------------

The routed A0 top takes the same script once, with the A0 constraints,
before its hand-off (the A0 closing ECO). Flat timing of the routed top
missed hold at the fast corner by up to 10.2 ps on the east stops' fabric
inputs, which the top's own timing gives 11 to 22 ps, and the closing ECO
repairs those ends to their flat slack with delay buffers, the clock tree
held and every other cell locked (record helvite_iwq_close_01: 26 buffers
added and 7 cells resized). The A0 hand-off, the A0 sign-off and the B0 ECO
all start from its database, and the equivalence checker proves its netlist
equal to the routed one. The partition takes no closing ECO.

10.3 Change budget
------------------

At most 3% of instances may be added, resized or moved, and the ECO reports
each count. The margins that A0 must carry are derived as follows. Each
partition has about 800 timed macro inputs (10 macros, each with 64 data, 14
address and two enable inputs). The budget is 3% of about 26,000 instances,
about 780 (estimate), and the top's is about 510 (estimate). If B0's extra 5 ps
of hold were repaired with one buffer a macro input, the partition's whole
budget would be spent before any other fix. A0 therefore repairs hold at the
macro pins and on shift paths to the B0 uncertainty of 10 ps, and keeps the
broadcast and spine nets under 110 ps, which are the nets that already set setup
in the top.

10.4 C0
-------

C0 is a functional ECO on each level's routed B0 database. It gates the record
macros' reads (section 4.7) and places spare cells, so that a later change can
be made in metal alone. A0 and B0 stay as released. The RTL and testbench are
locked, so the change is a patch in ``eco/`` with its reason, which make applies
to a copy of the RTL, and a second patch adds the one testbench check of
section 11.3 to a copy of the testbench. The constraints are B0's (revision C0
in each SDC: 10 ps hold uncertainty, 110 ps transition).

The partition's ECO synthesizes the patched RTL and simulates its new read
enable's cone beside every net of the B0 netlist on shared random values of
the registers and inputs. Where a cone net equals a B0 net the B0 net is used,
and only the cells between the macro pins and those nets are copied into the
database. For this change that is one AOI21 cell on two existing nets of the
read pointer's ownership select and the activity register's output. The
equivalence checker, not the simulation, is the proof: it proves each level's
C0 netlist equal to the patched RTL. The spare cells are added next, then the
new cells are legalized with every other cell locked, and the B0 ECO's repairs
run with the clock tree held (slew and capacitance to 101.2 ps, then hold).
Global and detailed routing run incrementally, then fill, the final database
and the views. The top then takes the C0 partition's views, whose pins are
unchanged, adds its spare cells and repairs hold to its flat slack.

The new read enable runs from the read pointer through the 128-way ownership
select to the read-enable pins of both record macros, which stand at the two
ends of the macro row. Its net is buffered by the slew repair, and its path
must keep at least 50 ps of setup slack at SS.

Each spare group contains the cells below, with every input on the group's
own ``TIELOx1`` cell, outputs open and ``dont_touch`` set. The flop takes no
clock and joins no scan chain, because the clock tree and the chains are
frozen.

==================  ======  ==================================
Cell                Count   Use
==================  ======  ==================================
``NAND2xp33``       2       Gate
``NOR2xp33``        2       Gate
``INVx1``           2       Inverter
``AOI22xp33``       1       Gate
``BUFx2``           1       Buffer
``SDFHx1``          1       Scan flop, clock tied low
``TIELOx1``         1       Tie cell of the group's inputs
==================  ======  ==================================

The groups are placed by query over the standard-cell area, as listed in the
table below. A group stands at the median place of the registers that match
its region, with the region split along x into one run a group. A stop
keeps some of its registers at the spine's centre, so its groups stand
among the half of its registers that spans the least width. Beside a
record macro the groups stand on the macro's outer side, spread over its
height.

============  ======  =====================================================
Level         Groups  Regions
============  ======  =====================================================
iwq_part      16      Four in the ingress band (``u_ingress``), two beside
                      each record macro, four in the entry array
                      (``u_snoop_match``), four among the commit staging
                      and output registers (``u_commit``)
helvite_iwq   32      Four beside each stop, three beside each pair
                      arbiter, one each beside the snoop arbiter and the
                      snoop merge, two in the APB block
============  ======  =====================================================

Every spare cell's name starts with ``spare_``. Sign-off counts any new
instance with a clock pin as an added clock sink, so each C0 ``[frozen]``
table excepts ``spare_*``, with that reason. The equivalence proof leaves the
spare cells out of the proved copy of the netlist, since they drive nothing.
The ECO's own counts give the spare cells apart from the fix. Sign-off
counts them among the added cells, and the 3% budget holds either way.

11 Verification
===============

11.1 Protocol models
--------------------

The ordering and replay protocol is model-checked in Murphi before its RTL is
written. The message model covers two ports, one fabric stop and the home, for
two lines, and any message that a state does not expect is an error. The
pipeline model follows the partition cycle by cycle, with the entry array, head,
launch window and request FIFO, and only the stalls and bypasses of sections 4
and 5. Both check ownership, data, order and deadlock, and ``make model`` runs
them outside continuous integration. The models have not yet been run. Their
findings, the decisions taken in writing them and what each leaves out are added
to this section when they run, and each counterexample becomes a testbench run.

11.2 Reference model and testbench
----------------------------------

A Python reference model follows this specification and Helvite-IWQ interface.
The self-checking top-level testbench is written from the same documents, not
from the RTL. It plays the root ports and the fabric's home by the rules of
Helvite-IWQ interface, section 5.5. The partition is tested where it stands, by
the top's testbench, at the partition's level as instance ``dut.u_part_0``.

The testbench's runs are listed in the table below. Together they simulate
for about 13 seconds (sign-off's bench check on commit ``d069dbf``).

==================  ==========================================================================
Run                 Content
==================  ==========================================================================
``workload``        Sustained traffic with one port of each pair busy, then both, then snoops
                    that hit deep in the queue. Prints the figures of section 11.3 and fails
                    if a lone busy port commits under 0.98 lines a cycle
``snoop_storm``     Random traffic with frequent snoops, true and false matches
``same_line``       Several lines of one address queued in one port
``full_empty``      ``DEPTH`` lines held, the queue drained, and two false matches on one
                    pending entry at a full queue
``credits``         Credits withheld and returned late on every channel
``core_reset``      Core reset in mid-traffic, the shortest allowed pulse, a credit in the
                    first allowed cycle, entry states and first snoop responses after it
``apb_reset``       APB reset alone in mid-traffic, and a read and a write that start in the
                    first ``pclk`` cycle after ``presetn`` rises
``apb_regs``        Register map, errors, accesses during and just after a core reset, port
                    enables
``review_cases``    The first review's cases (Helvite-IWQ design review, R1 and R2), the
                    delivery-edge sweep, and a grant and a snoop at one edge
``review_cases_2``  The second review's cases (R14 to R17): commits that answer a snoop ahead,
                    two ports writing one line through a coherent home, two writes of one
                    line from one port, and random values in all 64 header bits
``entries``         Every entry of every port: a hit when owned, none when pending, a grant
                    and a snoop at one edge, and stray grants
==================  ==========================================================================

Every run also counts the register files' reads in their behavioural model
and holds them to the traffic. A port that holds no line reads neither its
data nor its record macros. At the end of a run each port has read its data
macros exactly eight times a line delivered since the last core reset, and
its record macros at least twice a line and replay (section 4.7). The
record count is a lower bound, because the RTL reads a record whenever the
port holds a line, not only for an owned entry at the read pointer (1.5
times the minimum on ``workload``, 39 times on ``review_cases``). That is
a power finding against section 4.7, open in the design review (R18).

11.3 Figures and goals
----------------------

The workload run prints the figures listed in the table below, which the locked
goals read. Each throughput is taken over at least 2,000 cycles after the
phase's first commit.

=================================  ==========================================================  ========
Figure                             Measure                                                     Goal
=================================  ==========================================================  ========
``port_lines_per_cycle``           Lines a cycle committed by the slowest busy port, with one  >= 0.98
                                   port of each pair busy
``stop_lines_per_cycle``           Lines a cycle taken by the slowest stop, with both ports    >= 0.98
                                   of every pair busy
``pair_port_lines_per_cycle``      Lines a cycle of the slowest port in that same phase        >= 0.49
``snoop_latency_cycles``           Longest uncontended snoop latency, top port to top port     <= 8
``record_reads_per_line``          Reads of one record macro per committed line, worst port    <= 1.0
                                   and macro, over phases 1 and 2 (C0 testbench only)          at C0
=================================  ==========================================================  ========

Each is printed as a line ``FIGURE name value``, and sign-off reads it with the
prefix ``bench_``.

The C0 copy of the testbench counts record reads exactly over the measured
windows of phases 1 and 2, in which the workload's snoops hit no queued
line, so no record check can fail and no line is read twice. The run first
confirms that its port had no snoop hit and no replay in the window, and
fails otherwise. Phase 1's count starts 64 cycles into the window, because
a port whose first line goes out early is still filling its launch window
at the window's first edge. Elsewhere a failed check reads again, which the
testbench cannot see from the ports, so the released lower bound (two
record reads for each line and replay) and the idle-port check stay in
every run. The protocol models are unchanged by C0: they model the entry
states, ownership, window and replay, not the macro read ports, so they
cover C0's read rule only in that the reads they assume are the issued
record reads and replays that C0 keeps.

11.4 Sign-off
-------------

Sign-off runs four configurations, ``iwq_part`` and ``helvite_iwq`` for A0 and
``iwq_part_b0`` and ``helvite_iwq_b0`` for B0 (section 10), each on its level's
locked limits. The partition is run whole before the top, whose run checks that
the partition passed on the same GDS and RTL.

The project's scripts cover the rest: a scan shift simulation through each
chain, a four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, and the targets that sign-off does not
measure (SLVT at most 28% of cells, hold buffers under 8% of cell area after B0,
partition utilization, channel width, the ECO's 3%, and the placed-timing target
of section 8.2). ``make signoff`` rebuilds every level from a clean checkout to
GDS, the ECOs included, and runs sign-off and these scripts. A miss stands
in the pending list with its figure until such a run passes. The run of
release 1.0 (record release_01) passed all four configurations and every
own check that it ran, and the pending list is empty.

11.5 RTL freeze
---------------

The RTL is frozen from the commit that records this section. From then on an
RTL change needs a reason from a sign-off report, a review finding or a failing
test, named in its commit. Continuous integration adds coverage (90% of lines
and branches at both levels) from the freeze on.

The outlines that give 52% partition utilization from the measured areas are
listed in the table below. The measured area is that of routing run
iwq_part_route_04, the partition after the one RTL change made since the
freeze, whose layout the rebuild of record rebuild_01 repeats: standard
cells 3,846.8 um2, taps 76.5 um2 and macros 2,809.0 um2, 6,732.3 um2 in all,
51.3% of a 162.0 x 81.0 um core (own utilization check, run checks_04). The
partition's die adds 2.16 um round the core, and the block keeps its
9.936 um channels, its 95.04 um spine and the 2.16 um edge strips that hold
the port buffers north and south of the partitions.

==========================  ====================  ==============
Outline                     Width x height (um)   Area (um2)
==========================  ====================  ==============
Partition core at 52%       160.9 x 80.5          12,947
Partition die               165.2 x 84.8          14,008
Block die                   690.7 x 268.9         185,752
==========================  ====================  ==============

Before that change, routing run iwq_part_route_03 measured 7,007 um2 (53.4%
of the same core), which gave a 164.2 x 82.1 um core at 52%, a 168.5 x
86.4 um partition die and a 703.8 x 270.0 um block with 1.08 um strips.

The A0 layouts up to commit ``f7600e8`` kept the 162.0 x 81.0 um core (die
166.32 x 85.32 um), at 51.3%, and a 695.088 x 270.000 um block (187,674 um2)
whose edge strips were widened to 2.16 um to hold the port buffers (run
helvite_iwq_route_06).

The layouts from routing runs iwq_part_route_06 and helvite_iwq_route_09 on
take the outlines of the table above, which the locked limits hold as die
areas of at most 14,010 um2 and 185,770 um2. The partition's core is
160.92 x 80.46 um (2,980 sites by 298 rows) in a 165.24 x 84.78 um die
(14,009 um2). The block is 690.120 x 268.920 um (185,587 um2). Its channels
are 9.720 um, not 9.936 um, because the partitions' columns stay on the
0.432 um grid that keeps their pins on the top's M3 and M5 tracks, and
174.96 um is the widest such pitch within 10 um channels. The own
utilization check holds the routed partition to 52% within 0.5 points.

11.6 Continuous integration
---------------------------

Each landing runs the following, in about 20 minutes:

- Sign-off's lock, design and testbench checks, with mutants from the first
  landing whose testbench passes and coverage from RTL freeze.
- The flow through global placement of the partition, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro or
  an unconnected supply. The equivalence checker then proves that netlist equal
  to the RTL.
- Sign-off's early check on each level, on its placed database or else its
  synthesized netlist.
- A script that holds the placed design and the flow's settings to the
  floorplan and scan targets (utilization, keep-out, pin sides, macro
  orientation, chains, routing layers).
