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
hardened partition ``iwq_part`` placed eight times around a flat top. The
current layout is revision D0 (section 10).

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

The clocks are listed in the table below. Setup uncertainty is 35 ps and hold
uncertainty 10 ps on both clocks.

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
                       snoop decision: partial compare over all entries, full-address compare
                       with the record register and the launch window, next state
``iwq_ingress``        Input registers at the root-port pins, tail allocation, ``rp_ready``, and
                       the writes of the data and record macros
``iwq_own_tracker``    New-request FIFO, request output registers and credit counter, grant
                       input registers
``iwq_replay``         Oldest-lost-entry search, record read for the replay, replay request
``iwq_commit``         Record reads in queue order, record register, window entry, launch
                       window, ``cmt_avail`` and ``cmt_go``, line read and commit output
                       registers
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
OWNED       Ownership held, may enter the launch window from the record register
LOST        Ownership given up, no grant owed, waiting for a replay
IN_WINDOW   In the launch window, taken by no snoop
==========  ====================================================================

The commit engine's record register holds the oldest line not yet in the
launch window (section 4.7). A snoop takes the entry of that line only when
the snoop's full address equals the line's, and takes every other owned entry
on a partial-tag match.

The transitions are listed in the table below. Where two apply at one edge they
are taken in the order of the table, so a grant and a matching snoop at one
edge leave an entry LOST. A snoop leaves a PEND entry unchanged, because the
entry owns nothing yet and the home snoops its line only after the grant has
been applied (Helvite-IWQ interface, section 5.5).

==========================================  ==========  ==========  ==========================================
Event at the edge                           From        To          Note
==========================================  ==========  ==========  ==========================================
Allocation at the tail                      FREE        PEND        Generation toggles
Grant with matching generation              PEND        OWNED
Snoop partial-tag match                     OWNED       LOST        ``srsp_hit``. The entry in the record
                                                                    register needs a full-address match
Replay chosen                               LOST        PEND        Generation toggles
Record register's entry enters the window   OWNED       IN_WINDOW   ``cmt_avail``
Data read for the launch                    IN_WINDOW   FREE        Head advances
==========================================  ==========  ==========  ==========================================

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
forms the entries' next states at the decision edge. The same cycle compares
the full address with the record register and with the launch window. The
entry in the record register keeps its take bit only on a full-address match,
and that match also keeps its line out of the window at this edge, so the
snoop wins the race against the window entry. A full-address match in the
window sets ``srsp_ahead``. The decision register holds hit and ahead. The
response register and the output registers follow, four cycles from pin to
pin.

4.6 Replay
----------

A search finds the LOST entry nearest the head. It is registered, then the entry
becomes PEND with its generation toggled, and its record is read on the record
macros' read port, which the replay takes ahead of the commit engine. Two cycles
later the address is in the replay request register, which the request output
takes first. One replay is in progress at a time. A replay read that overwrites
a record read still waiting at the macros' output (section 4.7) makes that line
be read again.

4.7 Commit
----------

The commit engine reads the record of every queued line once, in queue order
and whatever the entry's state, at a read pointer that runs ahead of the head.
A read waits at the record macros' output, the stage, until the record register
takes it, at the next edge at the earliest. The macros' read data holds until
the next read (section 4.9), so the wait may last any number of cycles. The
engine reads the next line while a written line waits to be read (counter
``unread_q``), the replay does not take the record port (section 4.6), and the
stage is empty or its line is due to move into the record register at this
edge.

The record register holds the oldest line not yet in the launch window, so
that line's record is registered before its grant can reach it. The line
enters the window at the first edge at which its entry is OWNED, a window place
is free or is freed at this edge, the window holds no line of its address, the
line behind it is in the stage or no line waits to be read, and no snoop of its
full address is decided. Its header and byte enables enter the window, a
``cmt_avail`` pulse is sent, and the line behind moves into the record register.
Otherwise the record waits, through a replay and a new grant if a snoop takes
the line.

The record macros are read only for a record read or a replay, with the read
enable ``queue_active & (issue | replay_read)``. A read made while another
waits in the stage overwrites it, and the waiting line is read again. A replay
read can do so at any edge. A record read does so only at an edge at which a
snoop of the record register's full address keeps that line out of the window,
and its own line is then read again too. Each record macro is therefore read
once for each line and once for each replay, and more only after such an
overwrite (section 11.3).

Each ``cmt_go`` launches the oldest line of the window not yet launched. The
eight data macros are read at the entry's index, and the line, with its header
and byte enables from the window, is in the commit output registers three cycles
after ``cmt_go`` at the pins. The entry is then FREE and the head advances. The
window line is removed when the line reaches the stop's output register, one
cycle after it leaves the partition.

4.8 Rules from the protocol models
----------------------------------

The RTL follows the rules below. The protocol models (Helvite-IWQ protocol
models, section 7) and the second review of the plan (Helvite-IWQ design
review, R14 to R17) settled most of them.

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
  cycle before the edge.
- Only a snoop of its full address takes the oldest line outside the window,
  so false matches cannot stop a port. A false match on any other owned line
  costs that line one replay, and the line is kept from false matches once it
  becomes the oldest.
- A line enters the window only into a free place. A launched line keeps its
  place until it reaches the stop's output register, and the place may be
  taken at that edge.
- The uniqueness check leaves out the line that leaves the window at this
  edge, so a second line of the same address may enter at that edge.
- The home returns commit credits whatever snoops it holds, or the block and
  the fabric deadlock.

Progress of one port under steady contention for one line depends on the
home, which must let a granted line stay granted long enough to commit. A snoop
on the top's pins 2 or more cycles after the grant finds the oldest line
outside the window, with room in the window, already there. The first line
written behind it, or a replay read, at the edge before its entry delays the
entry by one cycle, and 3 cycles then suffice (Helvite-IWQ interface, sections
5.5 and 6).

4.9 Memories
------------

The ten ``fakeregfile_128x64`` macros are 1R1W, 128 words of 64 bits, 8.36 x
33.6 um, with their pins on one long edge on M4 and no layout view. Read and
write clocks are both on ``core_clk``. The read data is valid 218 ps after the
read clock edge and holds until the next read. The commit engine relies on
this, because a record read may wait at the macros' output for many cycles
before the record register takes it (section 4.7). Setup and hold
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

The routed partition of revision D0 (record release_03) is shown in the
figure below, with its 160.92 x 80.46 um core (section 11.5), the macro row across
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

The decision cycle holds the partial compare over every entry and, beside it,
the 46-bit compare of the snoop address with the record register, whose result
keeps or clears that entry's take bit before the entries' next states. The
snoop arbiter reserves the stop's response credit before the broadcast, so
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

A top chain changes clock only through a lockup latch on the launching flop's
clock. The 52 ``pclk`` flops of the APB slave form one block in one chain,
between two ``DLLx1`` lockup latches, the first on ``core_clk`` and the second
on ``pclk``, and each of the top's chains holds 1,565 flops. In ``shift`` the
hold false paths between the clocks cut only paths launched on a rising edge,
so both hops through the latches are timed for hold. The partitions' chains
are all on ``core_clk``.

Clock gates are ICG cells behind ``iwq_clock_gate``, with their test enable on
``scan_en``. They gate each entry's registers, the ingress and staging
registers, and idle arbiters. A gate opens while its local reset is asserted
(section 3.2).

10 Revisions
============

10.1 Revisions
--------------

The revisions of the layout are listed in the table below. A0, B0 and C0 were
delivered in releases 1.0 and 1.1, and D0 is the current layout.

========  =================  ==========================================================
Revision  Built from         Change
========  =================  ==========================================================
A0        RTL                First layout of both levels, the top with its closing ECO
B0        A0's databases     Hold and slew ECO for the B0 stepping
C0        B0's databases     Functional ECO that gates the record reads, spare cells
D0        RTL                New layout of both levels from the current RTL
========  =================  ==========================================================

D0 carries the changes of B0 and C0 in its sources. The constraints state the
limits of the B0 stepping, which the foundry's correlation set: 10 ps of hold
uncertainty and a 110 ps maximum transition. The RTL contains C0's gating of
the record reads (section 4.7), and the flow places C0's spare groups (section
10.4). The partition's slew repair aims at 101.2 ps, 8% under the limit,
because the router's wires read up to 7 ps more in the flow's extraction than
in sign-off's. The B0 and C0 ECOs stand only as their scripts, configurations
and patches, which ran at commit ``9c33de4`` and are not part of the build.

10.2 Closing ECO
----------------

The routed top takes one closing ECO before its hand-off. Flat timing across
the partitions counts the port budgets from the mean clock arrival over every
register of the block, and so times some fabric inputs of the east stops later
than the top's own timing does, which can miss hold at the fast corner. The
ECO reads sign-off's parasitics of the routed top and the hold ends that a flat
timing run of it lists. It repairs slew to 101.2 ps and hold to 3 ps of slack,
at the flat slack of those ends, with delay buffers. The clock tree is held,
and every cell that the ECO does not change stays where it is. The changed
nets are routed again, and the equivalence checker proves the closed netlist
equal to the routed one. The top's hand-off, its sign-off and the own checks
start from the closed database. The partition takes no closing ECO.

10.3 Change budget
------------------

The closing ECO may add, resize or move at most 3% of the top's instances, and
it reports each count. The flow repairs the top's hold to 8 ps past the SDC's
10 ps on every path, shift paths among them, at both corners, so that only the
ends that flat timing alone sees are left to the ECO.

10.4 Spare cells
----------------

Spare cells let a later change be made in metal alone. The flow places them
after global placement, when each region's registers stand where they will be
legalized. Each group contains the cells below, with every input on the
group's own ``TIELOx1`` cell and every output open. The gates, the buffer, the
tie cell and its net have ``dont_touch`` set. The flop is left free of it,
because a ``dont_touch`` flop stops the tree builder. The flop's clock is on the
tie net, so it takes no clock, and it joins no scan chain, because the chains
are stitched before the groups are placed.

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

The groups are placed by region, as listed in the table below. A group stands
at the median place of the registers that match its region, with the region
split along x into one run a group. A stop keeps some of its registers at the
spine's centre, so its groups stand among the half of its registers that spans
the least width. Beside a record macro the groups stand on the macro's outer
side, spread over its height.

============  ======  =====================================================
Level         Groups  Regions
============  ======  =====================================================
iwq_part      16      Four in the ingress band (``u_ingress``), two beside
                      each record macro, four in the entry array
                      (``u_snoop_match``), four among the commit engine's
                      stage, record and output registers (``u_commit``)
helvite_iwq   32      Four beside each stop, three beside each pair
                      arbiter, one each beside the snoop arbiter and the
                      snoop merge, two in the APB block
============  ======  =====================================================

Every spare cell's name starts with ``spare_``. The equivalence proof leaves
the spare cells out of the proved copy of the netlist, since they drive
nothing, and an own check holds each level to its number of complete groups,
with their inputs tied and their outputs open.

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
for about 13 seconds (sign-off's bench check, run record bench_02).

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
                    first allowed cycle, entry states and first snoop responses after it,
                    and on each stop a reset whose second edge, the last before the
                    internal reset, loads a snoop response into the stop's output register
``apb_reset``       APB reset alone in mid-traffic, and a read and a write that start in the
                    first ``pclk`` cycle after ``presetn`` rises
``apb_regs``        Register map, errors, accesses during and just after a core reset, port
                    enables
``review_cases``    The first review's cases (Helvite-IWQ design review, R1 and R2), the
                    delivery-edge sweep, and a grant and a snoop at one edge
``review_cases_2``  The second review's cases (R14 to R17): commits that answer a snoop ahead,
                    two ports writing one line through a coherent home, two writes of one
                    line from one port, random values in all 64 header bits, and a line
                    held in the record register at every entry index under false matches
``entries``         Every entry of every port: a hit when owned, none when pending, a grant
                    and a snoop at one edge, and stray grants
``false_match``     One port alone writes six lines of one partial tag, the home grants each
                    request L = 1 to 12 cycles after it, and snoops of other addresses of that
                    tag come every 4, 7 or 8 cycles. Fails unless the lines are delivered
                    within 8 + 12 (L + 19) cycles and each replay follows a snoop of the tag
                    sent after the line's last grant
==================  ==========================================================================

At every release of the core reset, in every run, ``fab{s}_req_valid``,
``fab{s}_cmt_valid`` and ``fab{s}_srsp_valid`` must be 0, neither high
nor unknown, up to cycle 4 after release (Helvite-IWQ interface, section
7.1): no partner credit is sampled before edge 5, so no transfer can begin
earlier.

Every run also counts the register files' reads in their behavioural model
and holds them to the traffic. A port that holds no line reads neither its
data nor its record macros. At the end of a run each port has read its data
macros exactly eight times a line delivered since the last core reset, and
its record macros at least twice a line and replay. The record count is a
lower bound there, because a read that another read overwrites is made
again (section 4.7), which the testbench cannot see from the ports.

Two unit testbenches stand beside it. The first runs the partition alone
(``DEPTH`` 96) under the false matches of ``false_match``, with each grant 2
cycles after its request and snoops every 4, 7 or 8 cycles, and fails unless
each set of six lines is delivered within 200 cycles. The second forces each
split capture of a core reset's fall in the APB slave and fails unless every
access ends as Helvite-IWQ interface, section 8.1 requires.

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
                                   and macro, over phases 1 and 2
=================================  ==========================================================  ========

Each is printed as a line ``FIGURE name value``, and sign-off reads it with the
prefix ``bench_``.

The workload run counts record reads exactly over the measured windows of
phases 1 and 2, in which the workload's snoops hit no queued line, so no line
is replayed and no read is overwritten. For each port the run first confirms
that the port had no snoop hit and no replay in the window, and then fails
unless each record macro made exactly one read for each line committed in the
window. Phase 1's count starts 64 cycles into the window, because a port whose
first line goes out early is still filling its launch window at the window's
first edge. The protocol models leave out the macro read ports.

11.4 Sign-off
-------------

Sign-off runs two configurations, ``iwq_part`` and ``helvite_iwq``, each on
its level's locked limits. The partition is run whole before the top, whose run
checks that the partition passed on the same GDS and RTL.

The project's scripts cover the rest: a scan shift simulation through each
chain, a four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, the spare groups, and the targets that
sign-off does not measure (SLVT at most 28% of cells, hold buffers under 8% of
cell area, partition utilization, channel width and the placed-timing target
of section 8.2). ``make signoff`` rebuilds every level from a clean checkout to
GDS, the top's closing ECO included, and runs sign-off, these scripts and the
closing ECO's own checks. A miss stands in the pending list with its figure
until such a run passes.

11.5 RTL freeze
---------------

The RTL is frozen from the commit that records this section. From then on an
RTL change needs a reason from a sign-off report, a review finding or a failing
test, named in its commit. Continuous integration adds coverage (90% of lines
and branches at both levels) from the freeze on.

The outlines that give 52% partition utilization from the measured areas are
listed in the table below. The measured area is that of routing run
iwq_part_route_04, the partition after the first RTL change made since the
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

Each landing runs the following:

- Sign-off's lock, design and testbench checks, with mutants from the first
  landing whose testbench passes and coverage from RTL freeze.
- The unit testbenches of section 11.2.
- The flow through global placement of the partition, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro or
  an unconnected supply. The equivalence checker then proves that netlist equal
  to the RTL.
- Sign-off's early check on each level, on its placed database or else its
  synthesized netlist.
- A script that holds the placed design and the flow's settings to the
  floorplan and scan targets (utilization, keep-out, pin sides, macro
  orientation, chains, routing layers).
