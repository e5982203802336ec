.. ===========================================================================
.. design_review.rst    Faults found in the Helvite-IWQ architecture
.. ===========================================================================

============================
Helvite-IWQ design review
============================

The architecture was reviewed before design work began, from the requirements
and the architecture alone. Concrete cases were worked through it step by step
and its budgets recomputed, and only faults that could be shown with a failing
case were kept. Each fault, its fix and the test or run that covers it are
listed in the table below. A later change to the architecture is reviewed in the
same way, and R13 records the first. A second review of the plan, made by
reading alone, gave R14 to R17. R18 was found by the testbench's count of
macro reads. The plan of revision C0 (Helvite-IWQ specification, section
10.4) was reviewed by reading alone and gave R19 to R22.

.. list-table::
   :header-rows: 1
   :widths: 5 38 11 28 18

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - A launched commit waiting in a top buffer is invisible to snoops. Port 0
       launches line A at cycle 100, a snoop for A is decided at 105 with no
       entry left and answers that nothing is held, and the commit of A leaves
       at 111, after the fabric has given A away.
     - Blocks function
     - Commits are scheduled by launch credits and never buffered in the top. A
       credited or launched line counts as ahead until it reaches the stop's
       output register, by full address. The fabric returns commit credits
       whatever snoops it holds.
     - Testbench run ``review_cases`` (snoops to lines credited with commit
       credits withheld, and the delivery-edge sweep) and the message model;
       both pass
   * - R2
     - ``srsp_ahead`` is set on a partial-tag false match with the launching
       head (line Y launched, snoop for X with the same partial tag). The
       fabric then waits for a commit of X that never comes.
     - Blocks function
     - ``srsp_ahead`` only on a full-address match. A partial match never takes
       a credited or launched line.
     - Testbench run ``review_cases``, false-match snoops against the credited
       and the launching head; passes
   * - R3
     - One generation bit is reused while grants are owed. Two false matches
       on pending entry 5 leave two grants in flight. Entry 5 commits and is
       reallocated to line W, and the late grant for X marks W owned.
     - Blocks function
     - One request in flight per entry, and an entry is not freed while a
       grant is owed. The first fix marked a snooped pending entry stale and
       discarded its grant. R15 replaced it, and a snoop now leaves a pending
       entry unchanged.
     - Pipeline model (its ``PEND_KEPT`` mutant, which lets a snoop replay a
       pending entry while its grant is owed, is caught) and testbench run
       ``review_cases``, two false matches on one pending entry at a full
       queue; both pass
   * - R4
     - At full commit rate the replay is starved of the record macros' read
       port. An entry lost 30 places behind the head replays only when it
       stalls the head, which costs a full grant round trip.
     - Degrades throughput
     - A waiting replay takes the read port ahead of the commit engine's next
       record read.
     - Testbench run ``workload``: 18 snoop hits deep in the queues and 19
       replays at 0.9995 lines a cycle (run bench_01)
   * - R5
     - Pair fairness is not measured. An arbiter that always favours port s
       reports one line a cycle for the stop while port s + 4 commits nothing.
     - Degrades a goal unseen
     - Round-robin request and commit arbitration, and the locked goal
       ``pair_port_lines_per_cycle`` of at least 0.49.
     - Testbench run ``workload``, busy-pair phase: 0.5 lines a cycle on every
       port (run bench_01)
   * - R6
     - Block and fabric leave a core reset in different cycles. With a k-stage
       reset tree, credits that the fabric returns in cycles 3 and 4 are lost
       and the pair never commits. At assertion, commits from before the reset
       enter the reset fabric for k + 1 cycles.
     - Blocks function
     - Transfer outputs are gated by the asynchronously asserted reset.
       Helvite-IWQ interface, section 7.1, states the minimum reset width and
       the first cycles in which credits are counted and returned.
     - Testbench run ``core_reset``; passes
   * - R7
     - Registers behind a closed clock gate miss the synchronous reset. Owned
       entry 37 and its staged line survive a 20-cycle core reset and launch
       afterwards.
     - Blocks function
     - Clock gates open while their local reset is asserted.
     - Testbench run ``core_reset``; passes
   * - R8
     - Shift mode fails. A ``scan_en`` captured in a scan flop follows scan
       data, gated registers get no shift hold repair when the flow holds
       ``scan_en`` at 1, and reset synchronizers would need a scan flop with a
       reset, which ASAP7 lacks.
     - Blocks sign-off
     - ``scan_en`` and ``test_mode`` are buffered nets, left free in the flow's
       constraints. Both stages of each reset synchronizer are non-scan.
     - Scan shift simulation of all 36 chains passes (run checks_04). The
       partition's and the top's shift-mode hold pass at sign-off (runs
       iwq_part_signoff_04 and helvite_iwq_signoff_05), and flat timing of
       the top meets shift-mode hold by 6.3 ps at the fast corner (run
       checks_04)
   * - R9
     - An APB transfer that starts in the first ``pclk`` cycle after
       ``presetn`` rises meets a bridge still in reset, and is lost or hangs.
     - Blocks function
     - The slave holds ``pready`` low in reset and decodes a transfer from
       ``psel`` and ``penable``.
     - Testbench run ``apb_reset``, a read and a write starting in the first
       ``pclk`` cycle after ``presetn`` rises; passes
   * - R10
     - A spine of 60 to 90 um cannot hold the 1,670 west-edge pins on M4 and
       M6 two tracks apart, which need 92 um, and leaves too few tracks beside
       the keep-out.
     - Blocks the floorplan
     - Spine of 95 um, block of about 702 x 263 um.
     - Floorplan check of the top (1,670 pins on the west edge, passes) and
       global route with no overflow, tightest gcell 102% beside the
       keep-out (run helvite_iwq_route_04)
   * - R11
     - Buffering each partition's commits in the top (8 x 2 x 697 flops) puts
       the top at 25,000 cells or more against an estimate of 16,000.
     - Degrades the size estimate
     - Scheduled commits remove the buffers. The top is counted at its first
       synthesis.
     - First synthesis of the top: 15,541 cells (run synthesis_01)
   * - R12
     - About 800 timed macro inputs per partition exceed the B0 budget of
       about 780 changed instances if A0 leaves no margin.
     - Degrades a target
     - A0 carries B0's extra 5 ps of hold at macro pins and on shift paths,
       and keeps broadcast and spine nets under 110 ps.
     - A0 margins: partition hold at least 13.3 ps at the fast corner
       inside the partition, macro pins and scan paths included (run
       iwq_part_route_04); flat shift-mode hold across the top +6.3 ps at
       the fast corner (run checks_04); the top's worst net transition
       84.5 ps at SS (run helvite_iwq_signoff_05). Flat func-mode hold is
       +9.1 ps or more across the partition boundary, but +4.5 ps on the
       fabric input ``fab3_snp_addr[32]`` into a top register, under B0's
       extra 5 ps (open for the ECO). The partition's 15 scan nets over
       110 ps (worst 123.7 ps) are neither broadcast nor spine nets. On the
       52% layouts the B0 ECO changed 25 cells of each partition and 16 of
       the top, 216 of the block's 278,654 (0.08% against the 3% budget,
       record b0_eco_03), and both B0 levels passed sign-off (record
       release_01)
   * - R13
     - The credit loop from a partition's request output register through the
       top's request buffer and back is four cycles. With two-entry buffers a
       busy port sends one request every two cycles, and its commits fall to
       half a line a cycle. The second review found the same case.
     - Degrades a locked goal
     - Request buffers of four entries (Helvite-IWQ specification, section
       5.3).
     - Testbench run ``workload``, ``port_lines_per_cycle`` 0.9995, 0.7995
       with the five-cycle loop first built (run bench_01)
   * - R14
     - ``_ahead`` does not say which commit the fabric must wait for. A line of
       X delivered between the decision and the response leaves a fabric that
       waits for a later commit hung. With two writes of X, the first
       delivered before the decision and the second still in the window, a
       fabric that takes any commit seen since the snoop completes on the
       first and lets the second overwrite the new owner's data.
     - Blocks function
     - Already settled by the interface (section 5.5): the snoop completes on
       the next commit of X delivered at or after the decision edge, R - 4,
       even before the response, and the window holds one line of X at most.
       The interface now says so in those words.
     - Testbench run ``review_cases_2`` (a line delivered at each cycle from
       the decision edge to the response, and two writes of X with commit
       credits withheld) and the reference model's two ahead cases; all pass
   * - R15
     - A snoop marks pending entries stale, so two ports that write one line
       livelock. Port 1's request makes the home snoop port 0, and the same
       snoop cancels port 1's own pending request. Its grant is discarded, the
       roles swap, and every grant that needed a snoop is lost.
     - Blocks function
     - A snoop takes only held ownership and leaves a pending entry unchanged.
       The home sends no snoop of a line until the grant credit that answers
       its last grant of that line has returned, and grant credits answer
       grants in order (interface, sections 5.1 and 5.5). The top needed no
       change, since it returns each grant credit after the grant is on the
       pins.
     - Testbench run ``review_cases_2`` with a coherent home, two ports
       writing one line 8 times each (done in 167 cycles; the former RTL still
       held 14 of the 16 lines after 1,500 cycles, with a home that keeps a
       granted line 10 cycles, and finished when it kept it 14 or more); the
       reference
       model's two-port case (all lines by cycle 117, none in 2,000 cycles
       under the former rule) and the message model's ``GRANT_HOLDS_SNOOP``
       and ``PEND_KEPT`` mutants; all pass
   * - R16
     - The plan leaves open whether a commit ends ownership. A fabric that
       treats the commit as a write-back gives X away unsnooped, and a second
       queued write of X from the same port then commits without ownership.
     - Blocks function
     - The interface (section 5.5) states that a commit does not end
       ownership, which stays with the port until a snoop of the line
       completes.
     - Testbench run ``review_cases_2``, two writes of X from one port with
       and without a snoop between their commits; the reference model's two
       same-line cases and the ``COMMIT_KEEPS_OWNER`` mutants of both models;
       all pass
   * - R17
     - The planned entry record keeps the 46-bit address, the byte enables and
       the tag, so 18 of the 64 header bits that the commit must send are
       stored nowhere.
     - Blocks function
     - Already settled by the specification (section 4.9): record macro 0
       holds the whole header and record macro 1 the byte enables. The tag is
       formed from the pair member, entry index and generation bit.
     - Testbench run ``review_cases_2``, random values in all 64 header bits
       compared on every commit; passes
   * - R18
     - The record macros are read in every cycle in which a port holds a
       line (``record_rd_en`` follows the queue's activity), not only for an
       owned entry at the commit read pointer and for replays (specification,
       section 4.7). Found by the testbench's macro read counts.
     - Degrades a target (power)
     - Open at A0 and B0, whose RTL is frozen. No output changes, and the
       released testbench holds record reads to a lower bound and to none on
       an idle port. Fixed in revision C0 by a patch of the read enable to
       ``queue_active & (issue | replay_read)``, applied to a copy of the RTL
       and made as a functional ECO on the B0 databases.
     - Testbench read counts on every run. Released RTL: 54,242 record reads
       against a minimum of 36,330 on ``workload`` (1.5 times), 3,514
       against 538 on ``full_empty``, 5,438 against 138 on
       ``review_cases``. C0: 36,330 on ``workload`` (records c0_eco_01 and release_02)
   * - R19
     - An exact record-read count fails the testbench's same-line case: with
       stop 1's commit credits withheld, a line waits in the window while a
       second line of its address fails its check against it every three
       cycles and is read again, over 50 reads beyond two a line and replay.
       The testbench cannot see those reads from the ports.
     - Blocks sign-off
     - The exact count is taken only over the workload's measured windows of
       phases 1 and 2, in which no snoop hits a port's line, so no check can
       fail. The run checks that no hit and no replay came, and prints
       ``FIGURE record_reads_per_line`` from those windows. The released
       lower bound and idle-port check stay in every run.
     - C0 testbench patch: every run passes on the C0 RTL, and the workload
       prints 1.000 (C0 sign-off, records c0_eco_01 and release_02). The patched testbench
       on the released RTL fails the exact check (2,000 reads of a record
       macro for port 0's 1,000 lines of phase 2), and the simulator gives
       2.000 there
   * - R20
     - Spare scan flops with tied clocks still count as added clock sinks,
       so ``[frozen]`` ``clock_tree`` fails at both C0 levels (16 and 32
       spare flops).
     - Blocks sign-off
     - Every spare cell's name starts with ``spare_``, and each C0
       ``[frozen]`` table lists ``spare_*`` as its one exception, with the
       reason.
     - C0 sign-off ``frozen`` at both levels (the partition's excepts 16
       changes, records c0_eco_01 and release_02) and the own spare check, which fails on
       the B0 partition with no spares
   * - R21
     - The new read-enable net spans both record macros, about 117 um and
       30 fF. Synthesis sizes its driver for the 10 fF of pins, giving about
       180 ps of transition at SS against 110 ps, and the partition step had
       no repair.
     - Blocks sign-off
     - The partition's C0 step runs the B0 ECO's repairs (slew and
       capacitance with margin, then hold) with the clock tree held and
       unchanged cells locked. The added cells count in the 3%.
     - C0 partition sign-off ``electrical`` and ``slack`` pass: the slew
       repair split the net with three buffers, and sign-off reads 34 ps of
       transition at the byte-enable macro's pin and +115.2 ps of setup
       slack at SS, the partition's worst (records c0_eco_01 and release_02). The ECO
       changed 8 cells of the partition (0.03%)
   * - R22
     - Removing ``active_q`` once it lost its load breaks a frozen scan
       chain (its QN drives the next scan input) and removes its D logic,
       failing structure, scan shift and the frozen placement.
     - Blocks sign-off
     - The enable becomes ``queue_active & (issue | replay_read)``, so
       ``active_q`` keeps a functional load and no start cell is removed.
     - The equivalence checker proves the C0 netlist of each level equal to
       the patched RTL, the C0 sign-off counts no removed cell, and the own
       scan shift check runs through every chain on C0 (records c0_eco_01 and release_02)

