.. ===========================================================================
.. interface.rst    Pins, registers and ordering rules of Helvite-IWQ
.. ===========================================================================

==========================
Helvite-IWQ interface
==========================

1 Overview
==========

Helvite-IWQ takes posted writes from eight x16 root ports, obtains ownership of
each 64-byte line from the coherent fabric, and commits the lines to four
fabric stops in the order in which each port delivered them. This document
states what is seen at the pins and registers of ``helvite_iwq``, and at the
pins of its partition ``iwq_part``, in enough detail to verify the block from
it alone.

Root ports are numbered p = 0 to 7 and fabric stops s = 0 to 3. Stop s serves
the column pair of ports s and s + 4. Port p has the pair member bit 0 when
p < 4 and 1 otherwise.

Timing is stated in rising edges of ``core_clk``. A signal "in cycle n" is
driven after edge n and sampled at edge n + 1. Every input is sampled and every
output is driven by a register, except where section 7 says otherwise.

2 Parameters
============

The sizes that verification needs are listed in the table below.

============================  ========  ================================================
Name                          Value     Meaning
============================  ========  ================================================
``DEPTH``                     128       Queue entries of one port (96 to 128 allowed)
``PTAG_BITS``                 12        Partial tag, the line address bits 11 to 0
``WINDOW``                    8         Launch window entries of one port
``REQ_FIFO``                  4         New-request FIFO entries of one port
``REQ_BUFFER``                4         Request buffer entries of one port in the top
``GNT_CREDITS``               4         Grant credits returned to each stop after reset
``SNP_CREDITS``               4         Snoop credits returned to each stop after reset
``OUT_CREDITS_MAX``           31        Most outbound credits a stop may hold per channel
============================  ========  ================================================

3 Top-level ports
=================

The ports of ``helvite_iwq`` are listed in the table below. ``{p}`` runs from 0
to 7 and ``{s}`` from 0 to 3.

===============================  ====  =====  =======  ============================================
Port                             Dir   Width  Clock    Function
===============================  ====  =====  =======  ============================================
``core_clk``                     in    1               Core clock, 850 MHz
``core_rst_n``                   in    1      async    Core reset, active low
``rp{p}_valid``                  in    1      core     A posted write is offered
``rp{p}_ready``                  out   1      core     The port accepts a posted write
``rp{p}_hdr``                    in    64     core     Header; bits 45 to 0 are the line address
``rp{p}_data``                   in    512    core     Line data
``rp{p}_be``                     in    64     core     Byte enables
``fab{s}_req_valid``             out   1      core     Read-for-ownership request
``fab{s}_req_addr``              out   46     core     Line address
``fab{s}_req_tag``               out   9      core     Request tag (section 5.2)
``fab{s}_cmt_valid``             out   1      core     Commit of one owned line
``fab{s}_cmt_hdr``               out   64     core     Header as received on the root port
``fab{s}_cmt_data``              out   512    core     Line data as received
``fab{s}_cmt_be``                out   64     core     Byte enables as received
``fab{s}_srsp_valid``            out   1      core     Snoop response
``fab{s}_srsp_id``               out   6      core     Snoop identifier, as received
``fab{s}_srsp_hit``              out   8      core     Bit p: port p gave up ownership
``fab{s}_srsp_ahead``            out   8      core     Bit p: port p has a commit of the line ahead
``fab{s}_gnt_credit``            out   1      core     One grant credit returned
``fab{s}_snp_credit``            out   1      core     One snoop credit returned
``fab{s}_gnt_valid``             in    1      core     Ownership grant
``fab{s}_gnt_tag``               in    9      core     Tag of the request that is granted
``fab{s}_snp_valid``             in    1      core     Snoop
``fab{s}_snp_addr``              in    46     core     Line address
``fab{s}_snp_id``                in    6      core     Snoop identifier of the fabric
``fab{s}_req_credit``            in    1      core     One request credit returned
``fab{s}_cmt_credit``            in    1      core     One commit credit returned
``fab{s}_srsp_credit``           in    1      core     One snoop response credit returned
``pclk``                         in    1               APB clock, 100 MHz, asynchronous to the core
``presetn``                      in    1      async    APB reset, active low
``psel``                         in    1      pclk     APB3 select
``penable``                      in    1      pclk     APB3 enable
``pwrite``                       in    1      pclk     APB3 write
``paddr``                        in    12     pclk     APB3 byte address
``pwdata``                       in    32     pclk     APB3 write data
``prdata``                       out   32     pclk     APB3 read data
``pready``                       out   1      pclk     APB3 ready
``pslverr``                      out   1      pclk     APB3 error
``scan_en``                      in    1               Scan shift enable
``test_mode``                    in    1               Test mode; 0 in the functional mode
``scan_in``                      in    36              Scan chain inputs
``scan_out``                     out   36              Scan chain outputs
===============================  ====  =====  =======  ============================================

Scan chain k of partition p is ``scan_in[4p + k]`` to ``scan_out[4p + k]``.
Chains 32 to 35 are the top's own. ``scan_en`` and ``test_mode`` are 0 in the
functional mode.

4 Root-port channel
===================

4.1 Transfer
------------

A posted write moves at every edge at which ``rp{p}_valid`` and ``rp{p}_ready``
are both 1. One transfer carries one 64-byte line. ``rp{p}_valid`` may fall,
and ``hdr``, ``data`` and ``be`` may change, before the transfer, and only their
values at the transfer edge are taken. The block keeps ``hdr``, ``data`` and
``be`` unchanged and sends them on the commit. The line address is
``hdr[45:0]``; bits 63 to 46 of the header are carried and not interpreted.
``rp{p}_ready`` does not depend on ``rp{p}_valid`` in the same cycle.

4.2 Queue
---------

Port p holds up to ``DEPTH`` lines that have been accepted and not yet launched
to the fabric. With no line leaving, a port accepts exactly ``DEPTH`` lines and
then holds ``rp{p}_ready`` low. ``rp{p}_ready`` is also low while:

- the port's new-request FIFO holds ``REQ_FIFO`` requests (the fabric or the
  top is not taking requests);
- the port is disabled by its bit of ``CTRL`` (section 8);
- the core reset is asserted, and until edge 4 after its release (section 7).

While its stop sends no request to the fabric, a port accepts at most
``REQ_FIFO`` + ``REQ_BUFFER`` lines beyond those whose requests the stop has
sent.

A port with a free entry, room in its request FIFO and no reset raises
``rp{p}_ready`` within two cycles and accepts one line a cycle.

4.3 Order
---------

The lines of one port are committed in the order in which the port delivered
them. Lines of different ports are not ordered with each other, and neither are
commits to different stops.

5 Fabric channels
=================

5.1 Credits
-----------

Every fabric channel is credit-based. A sender holds a counter for each
channel; a credit pulse adds one, and each transfer uses one. A sender sends
only while its counter is above zero. After reset every counter is zero, and
each receiver returns its buffer depth as one credit pulse a cycle.

The block returns ``GNT_CREDITS`` grant credits and ``SNP_CREDITS`` snoop
credits to each stop after reset, then one credit for each grant and snoop it
has taken in. Grant credits answer grants in order. The (``GNT_CREDITS`` + n)-th
pulse on ``fab{s}_gnt_credit`` answers the n-th grant on stop s, and is on the
pins no earlier than the cycle after that grant was on the pins. A snoop on
the pins in the cycle of that pulse or later reaches the entry after the grant
has been applied. The fabric must return the depth of its request, commit and
snoop response buffers, at most ``OUT_CREDITS_MAX`` each. The fabric must
return commit credits whatever snoops it holds, because a snoop can wait for a
commit (section 5.5).

5.2 Requests and grants
-----------------------

Each accepted line gets one read-for-ownership request, sent ahead of the line
reaching the head of its queue. A port issues new requests in arrival order.
A replay (section 5.4) takes priority over the port's next new request. Stop s
arbitrates round robin between the requests of ports s and s + 4.

The request tag is formed as follows.

==========  ==================================================
Tag bits    Meaning
==========  ==================================================
8           Pair member: 0 for port s, 1 for port s + 4
7 to 1      Queue entry index, 0 to ``DEPTH`` - 1
0           Generation bit of the entry
==========  ==================================================

An entry has at most one request in flight, and its generation bit toggles with
each request it sends. The fabric must answer every request with exactly one
grant carrying the same tag, in any order and after any delay. A grant whose
tag names an entry with no grant owed, or with another generation bit, is
ignored.

When two entries of one port hold the same line, each sends its own request and
needs its own grant. The fabric may grant a line that the port already owns.

5.3 Snoops
----------

A snoop asks every port to give up one line. The fabric sends it on any stop,
and the response returns on that stop with the snoop's ``id``. The block takes
one snoop a cycle, chosen round robin among the stops that have a snoop
waiting and a snoop response credit; the response credit is reserved when the
snoop is chosen.

At its decision edge (section 6), each port compares the snoop with its queue:

- Every entry that owns its line and whose partial tag (``hdr[11:0]``)
  equals the snoop's ``addr[11:0]`` gives up ownership and is requested again,
  except the oldest line not yet in the launch window, which gives up
  ownership only when its full address equals the snoop's. ``srsp_hit[p]`` is
  1 when any entry gave up ownership.
- An entry waiting for a grant owns nothing and is not changed by a snoop. Its
  grant gives it ownership when it arrives. A grant and a matching snoop that
  reach an entry at the same edge leave it without ownership, and count as a
  hit.
- Lines in the launch window are not taken by a snoop. A line in the window
  whose full address equals the snoop's sets ``srsp_ahead[p]``.

A partial-tag match on a different line (a false match) costs that line at
most one replay and never takes the oldest line outside the window, so a port
keeps delivering whatever snoops of other lines the fabric sends.

The fabric may snoop a line that no port holds, and may snoop a line again
before an earlier snoop of it has completed. Each snoop is answered on its own.

5.4 Replay
----------

An entry that has lost ownership with no grant owed is requested again, oldest
first. Its generation bit toggles and the request carries the new value. The
replay reads the entry's record ahead of the commit engine's next record read,
so the commit engine waits one cycle when both want the record port.

5.5 Commits and the home's rules
--------------------------------

A port commits the line at the head of its queue once it owns it. The line
enters the port's launch window, which holds at most one line of each address;
a second owned line of the same address waits at the head until the first has
been delivered. Stop s arbitrates round robin between the launch windows of
ports s and s + 4, one line a cycle while it holds commit credits.

A line is delivered when it appears on ``fab{s}_cmt_*``. The fabric's home must
follow these rules, and the testbench holds the block to them.

- A port owns line X from the cycle in which the home's grant for X appears on
  ``fab{s}_gnt_*``. The home grants X to one port at a time.
- A commit does not end ownership. The port remains the owner of X at the home
  until a snoop of X completes, so a second queued write of X from the port
  commits on its own grant.
- The home takes X from a port only by a snoop. It does not grant X again
  until that snoop has completed.
- After a grant of X, the home sends no snoop of X until the grant credit that
  answers that grant (section 5.1) has arrived.
- The home leaves a granted line with its port long enough to commit. A snoop
  of X on the pins 2 or more cycles after a grant of X finds the granted line
  already in the launch window if it is the oldest line of its port outside
  the window, and the window has room and holds no other line of X. Where the
  port's own traffic delays the line's entry by one cycle (section 6), this
  takes 3 cycles. A line behind others, or facing a full window, needs the
  home to wait for its commit or for the home's own time-out.
- For a snoop of X on pins in cycle S with its response in cycle R (R = S + 8
  without contention), the port's decision is at edge R - 4. A commit of X
  delivered before cycle R - 4 was ordered before the snoop.
- If ``srsp_ahead[p]`` is 1, the next commit of X from port p delivered in
  cycle R - 4 or later was ordered before the snoop, and the snoop completes
  when it is delivered, which may be before the response arrives. The launch
  window holds one line of X at most, so exactly one commit answers the
  snoop, and a commit of X delivered before cycle R - 4 never does. If
  ``srsp_ahead[p]`` is 0, the snoop completes with the response.
- A commit of X from a port that does not own X, other than those above, is a
  stale write. The block never sends one.

6 Latency
=========

The cycle in which an input first has effect, counted from the cycle in which
it is on the pins, is given in the table below. These hold without contention.
A snoop on the pins in cycle S is without contention when it is chosen in cycle
S + 1. This means that no snoop of another stop is chosen in that cycle, that
no snoop of its own stop waits ahead of it, and that its stop holds a response
credit that was on ``fab{s}_srsp_credit`` in cycle S - 1 or earlier and that no
earlier snoop has reserved. If the only free credit reaches the pins in cycle
S, the response takes 9 cycles.

==================================  =====  ===================================================
Event                               Cycle  Note
==================================  =====  ===================================================
Snoop on ``fab{s}_snp_*``           0
Stop input register                 1
Broadcast register, partition pins  2
Partition input register            3
Decision edge                       4      Compared with every entry and the launch window
Response at the partition's pins    6
Merge register                      7
Response on ``fab{s}_srsp_*``       8      The snoop latency is 8 cycles
Grant on ``fab{s}_gnt_*``           0
Grant applied to the entry          4      Same edge as a snoop presented in the same cycle
Owned head line enters the window   5      With ``cmt_avail`` at the partition's pins in
                                           that cycle, when the window has room and holds no
                                           line of its address. A snoop of its line on the
                                           pins in cycle 0 or 1 takes it, and a later one
                                           finds it in the window
Commit on ``fab{s}_cmt_*``          11     With a commit credit and the other port of the
                                           pair idle
==================================  =====  ===================================================

The head line enters the window one cycle later, and a snoop of it in cycle 2
also takes it, when at edge 4 the port reads a record for a replay or writes
the first line behind the head line into its queue (from a transfer on
``rp{p}_*`` in cycle 2).

A grant and a snoop of the same line that reach an entry at the same edge are
taken in that order: the entry becomes owned and loses ownership at once, so
``srsp_hit`` is 1 and the line is requested again. A snoop of the head line's
address that reaches its entry at the edge at which the entry would enter the
launch window wins: the entry loses ownership and does not enter the window.

Inside the partition a snoop takes four cycles from its input pins to its
response pins.

7 Resets
========

7.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. Edge 0 is the first rising edge of ``core_clk`` at which the
synchronizer's first stage captures ``core_rst_n`` high. In silicon edge 0 may
be one edge later than in simulation, and the internal state may be reset one
edge later than the table gives.

============================================  ==========================================
Event                                         When
============================================  ==========================================
Minimum width of ``core_rst_n`` low           2 cycles of ``core_clk``
``rp{p}_ready``, every ``valid`` and credit   0 asynchronously after ``core_rst_n`` falls,
output                                        within two cycles
Internal state reset                          From the third edge after the fall
``rp{p}_ready`` may rise                      In cycle 4 after release
First inbound credit counted                  A pulse sampled at edge 4; earlier ones are ignored
First credit returned by the block            In cycle 4
Partners return their first credit            Sampled at edge 5 or later
============================================  ==========================================

A core reset alone empties every queue, drops all ownership and every line not
yet delivered, clears every credit counter, every generation bit and the
registers of section 8, and returns no credit until cycle 4 after release.
Every fabric output, payloads included, is 0 from the fourth edge after
``core_rst_n`` falls until the first transfer on its channel after the
release. An entry's first request after a core reset carries generation bit 1.
The root ports and the fabric share the core reset, so the fabric drops its
state too. While ``core_rst_n`` is low, no port accepts a transfer, and no
input valid or credit has effect.

The outputs that signal a transfer are gated by the outputs of the core reset
synchronizers, which fall with ``core_rst_n``. ``pready`` is gated in the same way by the
output of the ``presetn`` synchronizer. These are the only combinational paths
from an input to an output.

7.2 APB reset
-------------

``presetn`` resets only the APB bridge. It is asserted asynchronously and
released through a two-flop synchronizer in the ``pclk`` domain. While it is
low, ``pready`` is 0. Traffic on the root ports and the fabric continues
undisturbed. A transfer that starts in the first ``pclk`` cycle after
``presetn`` rises completes normally. A write under way when ``presetn`` falls
may or may not take effect.

8 Registers
===========

8.1 Access
----------

The registers are 32 bits wide at word addresses. ``paddr[1:0]`` is ignored.
The slave decodes a transfer from ``psel`` and ``penable``, and inserts wait
states while the access crosses into the core domain and back; an access takes
at most 10 ``pclk`` cycles. An access to an address not listed completes with
``pslverr`` = 1 and ``prdata`` = 0. A write to a read-only register is ignored
and completes without error.

An access whose access phase begins while ``core_rst_n`` is low, or within two
``pclk`` cycles after it rises, completes in its first access cycle with
``pslverr`` = 1 and ``prdata`` = 0. One that begins later completes normally,
but in silicon one that begins in the third ``pclk`` cycle after the rise may
still be refused, and one whose access phase begins just as ``core_rst_n`` falls
may complete in its second access cycle. An access set up in the first ``pclk`` cycle after
``presetn`` rises is taken one cycle late, so these rules apply as if its
access phase began one ``pclk`` cycle later, and its error completes in its
second access cycle. An access already waiting when ``core_rst_n`` falls
completes within three ``pclk`` cycles with ``pslverr`` = 1 and ``prdata`` = 0.

8.2 Map
-------

The registers are listed in the table below. p runs from 0 to 7.

==================  ======  ======  ==========  ====================================================
Offset              Name    Access  Reset       Bits
==================  ======  ======  ==========  ====================================================
0x000               ID      RO      0x49575131  Block identifier
0x004               CTRL    RW      0x000000FF  7:0 port enable, bit p for port p; 31:8 read as 0
0x100 + 0x10 p      COMMIT  RO      0           Lines of port p delivered to the fabric, wrapping
0x104 + 0x10 p      REPLAY  RO      0           Replay requests sent by port p, wrapping
0x108 + 0x10 p      SNPHIT  RO      0           Snoops to which port p answered hit, wrapping
0x10C + 0x10 p      OCCUP   RO      0           7:0 lines held by port p; 31:8 read as 0
==================  ======  ======  ==========  ====================================================

A port whose enable bit is 0 holds ``rp{p}_ready`` low and completes the lines
it holds. The counters and ``CTRL`` are cleared by the core reset, not by
``presetn``.

A read returns the register as it stood at one core edge between the access's
setup phase and its completion. COMMIT counts a line one cycle before it is on
``fab{s}_cmt_*``, SNPHIT counts a hit two cycles before its response is on
``fab{s}_srsp_*``, and REPLAY counts a replay when the partition passes it to
its request buffer in the top, which may hold it until the stop has a request
credit.

9 Partition pins
================

The partition ``iwq_part`` uses the top's names without the index. Every pin
but ``core_clk``, ``core_rst_n`` and ``scan_en`` is driven from or captured in a
register beside it. ``core_rst_n`` is the synchronous reset from the top's
reset tree.

==================  ====  =====  ============================================================
Pin                 Dir   Width  Function
==================  ====  =====  ============================================================
``core_clk``        in    1      Core clock
``core_rst_n``      in    1      Synchronous reset, active low
``scan_en``         in    1      Scan shift enable; test enable of every clock gate
``scan_in``         in    4      Scan chain inputs
``scan_out``        out   4      Scan chain outputs
``cfg_port_en``     in    1      Port enable from ``CTRL``
``rp_valid``        in    1      Root-port valid
``rp_ready``        out   1      Root-port ready
``rp_hdr``          in    64     Header
``rp_data``         in    512    Line data
``rp_be``           in    64     Byte enables
``req_valid``       out   1      Request to the port's request buffer in the top
``req_addr``        out   46     Line address
``req_tag``         out   8      Entry index (7 to 1) and generation bit (0)
``req_credit``      in    1      One request buffer credit returned
``gnt_valid``       in    1      Grant
``gnt_tag``         in    8      Entry index and generation bit
``snp_valid``       in    1      Snoop from the broadcast register
``snp_addr``        in    46     Snoop line address
``srsp_valid``      out   1      Response, four cycles after ``snp_valid`` at the pins
``srsp_hit``        out   1      An entry gave up ownership
``srsp_ahead``      out   1      The launch window holds the snooped line
``cmt_avail``       out   1      One line entered the launch window (a launch credit)
``cmt_go``          in    1      Launch the oldest line of the window not yet launched
``cmt_valid``       out   1      Commit, a fixed three cycles after ``cmt_go`` at the pins
``cmt_hdr``         out   64     Header
``cmt_data``        out   512    Line data
``cmt_be``          out   64     Byte enables
``sts_commits``     out   32     Lines launched
``sts_replays``     out   32     Replay requests sent
``sts_snoop_hits``  out   32     Snoops answered with hit
``sts_occupancy``   out   8      Lines held
==================  ====  =====  ============================================================

A line whose ``cmt_go`` is at the partition's pins in cycle g is on
``cmt_*`` in cycle g + 3 and in the stop's output register in cycle g + 4. The
partition removes it from its launch window at that edge. A snoop decided at
edge g + 4 still sees it and answers ahead, as section 5.5 requires, and a
snoop decided at edge g + 5 no longer does.

Each ``sts_*`` output changes in the cycle in which its event is on the pins:
``sts_commits`` with ``cmt_valid``, ``sts_replays`` with the replay on
``req_*``, and ``sts_snoop_hits`` with ``srsp_hit``. ``sts_occupancy`` counts a
line from the cycle after its transfer to the cycle after its ``cmt_go``.

The partition's inputs keep the top's rules as the top relays them. Inputs
count from the first edge at which ``core_rst_n`` is high. A grant follows its
request. A snoop of a line granted to the partition is on ``snp_*`` no earlier
than the grant is on ``gnt_*``. Each ``cmt_go`` spends one ``cmt_avail``.
