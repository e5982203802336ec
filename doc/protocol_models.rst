.. ===========================================================================
.. protocol_models.rst    Murphi models of ownership, order and replay
.. ===========================================================================

===========================
Helvite-IWQ protocol models
===========================

1 Models
========

Two Murphi models check the ownership protocol of Helvite-IWQ ahead of its
RTL, and a Python reference model replays the cases of the design reviews.
``model/iwq_messages.m`` follows the messages between the two ports of one
pair, their fabric stop and the home. ``model/iwq_pipeline.m`` follows one
partition cycle by cycle, with the tables of the micro-architecture
(Helvite-IWQ specification, sections 4.2 to 4.7) and a home that keeps the
rules of the interface (Helvite-IWQ interface, section 5.5).
``model/iwq_ref.py`` models ports, the home's rules and a coherent fabric at
transaction level, and ``tests/`` runs it with pytest (section 9).

All three follow the snoop rules of the interface (sections 5.3 and 5.5). A
snoop takes only a line that an entry owns and has not yet placed in the
launch window. The oldest line of a port outside its window, whose record the
commit engine holds in its record register, is taken only by a snoop of its
full address. Every other owned line is taken by a partial-tag (``hdr[11:0]``)
match, so a false match on it costs one replay. An entry that waits for its
grant is not changed by a snoop, and the grant gives it ownership when it
arrives. A grant and a snoop that reach an entry at the same edge are applied
in that order, so the entry counts as owned at that edge. It loses the line
and answers hit when the snoop matches it under the rule above. The home sends
no snoop of line X while a grant of X is in flight, which it knows from the
grant credit that answers the grant. A commit does not end ownership. A port
that has committed X owns it until a snoop of X completes.

Both Murphi models are checked by rumur 2025.02.02. The verifier is generated
with ``--threads 2 --deadlock-detection stuck`` and compiled with
``cc -O2 -mcx16``. ``make model`` at the top, or ``make -C model``, builds and
runs both in ``build/model`` and fails if either reports an error or does not
report "No error found". ``BUILD`` on the command line, as an absolute path,
names another folder. The targets of the model's makefile are listed in the
table below.

==============  ===============================================================
Target          Run
==============  ===============================================================
``model``       Both models as written
``mutants``     Each model with one rule switch set false, failing unless the
                checker reports an error (section 5)
``large``       The message model with three writes a port and the pipeline
                model with three entries (section 4)
``old-rule``    The message model under the former STALE rule, reporting the
                checker's verdict (section 8)
==============  ===============================================================

Both models check the same four properties, listed in the table below.

==============  ==============================================================
Property        Check
==============  ==============================================================
Ownership       A delivered commit of line X comes from the port that the home
                has granted X, and, once a snoop of X has been decided, only
                as the one commit that ``srsp_ahead`` allows
Data            Once every write of X has committed, the home holds the newest
                write of X of the port that was granted X last. In the
                pipeline model, the header and the data of each commit also
                belong to the same write
Order           Each port delivers its writes in arrival order, with none
                missing
Deadlock        From every reachable state, a state is reachable in which
                every accepted write has committed (rumur ``liveness``). The
                message model also fails on a state without a successor
==============  ==============================================================

Rumur's ``liveness`` holds when some path from each state reaches the goal. It
does not show that every path does, so it cannot detect a livelock, in which
a path to the goal always exists but the home's order of events never takes
it. Progress under contention is checked by the Python model (section 8).

A message or event that the receiving state does not expect stops the check
with an error. This covers a grant that no PEND entry of that generation waits
for, a second request from an entry that is still owed a grant, a launch with
no window line to launch, an allocation at an entry that is not FREE and an
overflow of the new-request FIFO. The interface allows the block to ignore a
grant that no entry expects, but the models require that the block never needs
to.

Each model also holds cover properties, which rumur reports as an error when no
state reaches them. They show that the cases of the second review occur in the
state space, and that a false match leaves the oldest line outside the window
owned. Their counts are given in section 4.

2 Message model
===============

2.1 Coverage
------------

The message model holds two ports of one pair, one stop and a home for two
lines that share one partial tag, so that every snoop is also a false match on
the other line. The false match takes an owned line of the other address
unless it is the port's oldest line outside the window. Each port accepts two
writes to either line, holds two entries and has a launch window of two lines.
The stop holds one commit credit. One port can therefore hold two writes of a
line that the other port requests, which is the smallest size at which two
ports' requests for one line meet a second write of the same port. The
following messages are modelled:

- Requests, each carrying an entry index, a generation bit and the line.
- Grants, applied in any order. A snoop of X is not sent while a grant of X
  is in flight, and grants of other lines may arrive before or after it.
- Snoops, decided by both ports at one step, with ``hit`` and ``ahead`` for
  each port and a separate response step at the home.
- Launch credits, commit credits used by the stop and returned by the home,
  and deliveries into the stop's output register.

The home grants a line to the port that owns it, also after that port has
committed a write of it, or to any port when nobody owns it. Otherwise it
snoops the owner, and grants again only when the snoop has completed, with the
response or with the one commit that ``ahead`` allows.

2.2 Omissions
-------------

Cycle timing, the new-request FIFO and the replay pipeline are left to the
pipeline model. The request is sent in the step that accepts the write.
Request, grant, snoop and response credits are not modelled, because the home
takes every request and the block takes every grant and snoop. The grant
credit appears only in the home's rule above, with a grant counted as answered
once its entry has applied it. Only commit credits are modelled, since a snoop
can wait on a commit. The home's choice of which request to serve is free, so
the model says nothing about fairness between the two ports.

3 Pipeline model
================

3.1 Coverage
------------

One rule firing is one rising edge of ``core_clk``. The inputs at the
partition's pins in the cycle before the edge are chosen freely by the rule's
parameters: a root-port transfer, a grant for any entry that is owed one, a
snoop of either address, and ``cmt_go`` while the pair arbiter holds a launch
credit. The two addresses share one partial tag, and a snoop takes the oldest
entry outside the window only when it names that entry's address. The model
holds:

- The entry array with state, address, generation bit and write number, and
  the head, tail and count of held lines.
- The ingress input register, allocation one cycle later and the registered
  ``rp_ready``.
- The new-request FIFO (two entries) and the request output register, which
  takes a replay request ahead of the FIFO.
- The grant and snoop input registers, with the grant applied ahead of a
  snoop decided at the same edge.
- The replay search register, the toggle to PEND with the record read, and
  the replay request register two cycles after the read, one replay at a
  time.
- The commit engine's read pointer, its two-cycle record read, the check at
  the record's arrival, which the snoop's take of that entry wins, and the
  return of the pointer when the check fails.
- The launch window (two lines) with one line of each address, the launch
  credits, and the three-stage launch pipe that frees the entry in cycle
  g + 3 and removes the window line at the edge of delivery in cycle g + 4.

The home grants an owed request of an address that no snoop is taking. It may
snoop either address at any time except in the cycle of a grant of that
address, because the grant's credit comes one cycle later at the earliest. A
grant and a snoop at one edge therefore meet only on a false match. A snoop of
an address the port owns completes at its decision when ``ahead`` is 0, and
with the next delivered commit of that address otherwise. A commit leaves the
address owned.

3.2 Size and omissions
----------------------

The default run has ``DEPTH`` = 2 and four writes, so each entry is
allocated twice and its generation bit is reused. ``make large`` runs
``DEPTH`` = 3 with four writes, which allocates one entry twice.

The following are left out. The request buffer credits of the top are not
modelled, so the request output register never waits. The snoop response and
output registers after the decision carry no state that the partition reads,
so the home acts on the decision at its edge, which is earlier than the
interface allows and therefore covers the real timing. The pair arbiter may
send ``cmt_go`` one cycle after ``cmt_avail``, which is also earlier than the
real arbiter. The other port of the pair is represented only by the home
taking lines away. Core reset, ``cfg_port_en`` and the status counters are not
modelled.

The model keeps the commit engine's former record path. It reads a record only
for an owned entry with a window place reserved, checks it on arrival and
reads it again when the check fails. The RTL now reads the record of every
queued line once, in any state, holds the oldest line outside the window in a
record register until it enters, and reserves no window place. A line can
therefore enter the window one edge after the edge that applies its grant in
the RTL, and three edges after it at the earliest in the model. The model does
not cover the RTL's earlier window entry, and the snoop rule above is applied
to the oldest entry outside the window whether or not the model has read its
record.

The home's rule matters little inside one partition. With the same-cycle
restriction removed the model still passes (59,600 states), because a grant
and a snoop on the pins in one cycle reach the entry at one edge and the grant
is applied first. A grant that a snoop overtakes is covered by the message
model (section 5).

4 Results
=========

The runs listed in the table below were made on 2026-12-22 with
``make -C model``, ``make -C model large`` and ``make -C model old-rule``, each
with ``BUILD`` set to a folder of its own. Times are the verifier's own run,
measured with ``/usr/bin/time``, without rumur and the compiler.

=======================  ====================  ==========  ==========  ==========
Model                    Size                  States      Time        Verdict
=======================  ====================  ==========  ==========  ==========
``iwq_messages``         2 entries, 2 writes   148,601     4.1 s       No error
``iwq_pipeline``         2 entries, 4 writes   56,894      6.0 s       No error
``iwq_messages`` large   2 entries, 3 writes   2,270,847   71.9 s      No error
``iwq_pipeline`` large   3 entries, 4 writes   538,758     81.3 s      No error
``iwq_messages`` old     2 entries, 2 writes   700,910     21.4 s      No error
=======================  ====================  ==========  ==========  ==========

The sizes are per port in the message model. The whole ``make -C model``, with
rumur and the compiler, took 22 s, ``make -C model mutants`` took 73 s and
``make -C model large`` took 163 s. Every run stays within five minutes.

The counts of the cover properties in the default runs are listed in the
table below.

================  ===============================================  ==========
Model             Cover                                            Hits
================  ===============================================  ==========
``iwq_messages``  Two writes of one line held by one port          32,695
``iwq_messages``  Grant of a line the port already owns            20,894
``iwq_messages``  Replay of a line its port has committed          4,256
``iwq_messages``  Commit completes a snoop                         3,792
``iwq_messages``  False match leaves the oldest line owned         2,672
``iwq_pipeline``  Grant and snoop at one edge                      4,640
``iwq_pipeline``  Replay of an address already delivered           34,816
``iwq_pipeline``  Commit completes a snoop                         27,672
``iwq_pipeline``  False match leaves the oldest line owned         32,216
================  ===============================================  ==========

5 Mutants
=========

Each model has rule switches that are true in the specified design. The
mutant run sets one false in a copy and expects an error. The errors reported
are listed in the table below.

====================  ======================  ===================================================
Model                 Switch                  Error reported
====================  ======================  ===================================================
``iwq_messages``      ``PEND_KEPT``           Invariant "grant owed only to a waiting entry"
``iwq_messages``      ``GRANT_HOLDS_SNOOP``   Stale write after the snoop decision without ahead
``iwq_messages``      ``COMMIT_KEEPS_OWNER``  Stale write from a port that does not own the line
``iwq_messages``      ``WINDOW_UNIQUE``       Stale write after the snoop decision without ahead
``iwq_messages``      ``CREDITS_FREE``        Liveness "every accepted write is committed"
``iwq_messages``      ``OLDEST_FULL_MATCH``   Cover "false match leaves the oldest line owned" not hit
``iwq_pipeline``      ``PEND_KEPT``           Invariant "grant owed only to a waiting entry"
``iwq_pipeline``      ``COMMIT_KEEPS_OWNER``  Stale write of a line the port does not own
``iwq_pipeline``      ``WINDOW_UNIQUE``       Stale write of a line the port does not own
``iwq_pipeline``      ``SNOOP_WINS``          Stale write of a line the port does not own
``iwq_pipeline``      ``SEES_LEAVING``        Stale write of a line the port does not own
``iwq_pipeline``      ``OLDEST_FULL_MATCH``   Cover "false match leaves the oldest line owned" not hit
====================  ======================  ===================================================

With ``PEND_KEPT`` false a snoop turns a PEND entry into LOST, so the entry
replays while its grant is still owed. With ``GRANT_HOLDS_SNOOP`` false the
home snoops X while its grant of X to port 0 is in flight. The snoop finds the
entry PEND and answers with neither hit nor ahead, the grant then makes the
entry OWNED, and its commit after the decision is stale. With
``COMMIT_KEEPS_OWNER`` false the home ends ownership at a commit, and the
port's second write of the line, granted earlier, commits without ownership.
With ``WINDOW_UNIQUE`` false two owned lines of one address sit in the window,
``ahead`` allows one commit and the second is stale. With ``CREDITS_FREE``
false the home keeps commit credits while it holds a snoop, and the snoop
waits for a commit that needs one. With ``SNOOP_WINS`` false the head entry
enters the window at the edge at which a snoop takes it, and the snoop is
answered without ``ahead``. ``SEES_LEAVING`` is the counterexample of
section 6.

With ``OLDEST_FULL_MATCH`` false a false match takes the oldest line outside
the window like any other owned line, which was the rule before the repair of
the partition. Both models then find no error other than the cover, with
214,869 and 67,084 states. The models find the former rule safe. Its fault is
that steady false matches can stall a port (section 8.3), which rumur's
``liveness`` cannot show (section 1).

6 Counterexample
================

The pipeline model, written from the interface as it stood, failed when a
snoop is decided at the edge at which the line it names is delivered.
Section 9 of the interface removed the line from the launch window at that
edge "so that a snoop decided at the same edge no longer sees it", so
``srsp_ahead`` was 0. Section 5.5 orders before the snoop only a commit
delivered before cycle R - 4, and the decision edge is R - 4, so the home
counted the commit as a stale write.

The failing trace has one write, to line X, and runs as follows at the
partition's pins:

1. The write is accepted, its request is sent and granted, and the entry
   enters the window with one ``cmt_avail``.
2. ``cmt_go`` is at the pins in cycle g.
3. A snoop of X is at the pins in cycle g + 2, so it is decided at edge
   g + 4, the edge at which the line reaches the stop's output register.
4. The decision does not see the leaving line, the response carries hit 0 and
   ahead 0, and the commit on ``fab{s}_cmt_*`` in cycle R - 4 is a stale write
   by section 5.5.

At the top this is a snoop of X on ``fab{s}_snp_*`` in cycle S, without
contention, and the commit of X on ``fab{s}_cmt_*`` in cycle S + 4.

The model was fixed by letting the decision at the delivery edge still see the
leaving line (``SEES_LEAVING`` true), so that ``ahead`` is 1 and the commit
delivered in cycle R - 4 is the one that ``ahead`` allows, as section 5.5
states. This keeps the full-address compare on the window registers as they
stand before the edge, with no mask from the launch pipe in the one-cycle
decision. Section 9 of the interface now says that a snoop decided at the edge
of delivery still sees the line, and that the line counts as ahead up to and
including that edge. The other repair, keeping the old section 9 and moving
the boundary of section 5.5 to "cycle R - 4 or earlier" and "cycle R - 3 or
later", was not modelled. The directed case is
``tests/cases/snoop_at_delivery_edge.rst``.

7 Decisions
===========

Writing the models required the decisions below. Each should be stated in
the specification.

1. A snoop decided at the edge at which a line is delivered sees that line in
   the window (section 6).
2. The home sends no snoop of X until the grant credit that answers its last
   grant of X has arrived. The models rely on it, and the
   ``GRANT_HOLDS_SNOOP`` mutant shows the stale write without it. A grant and
   a snoop on the pins in the same cycle reach an entry at the same edge,
   grant first, so inside the block a snoop never overtakes a grant that is
   already at the pins.
3. A snoop takes only owned lines. A pending entry keeps waiting for its
   grant, and the grant gives it ownership. The former rule, which marked the
   pending entry STALE and discarded its grant, lets two ports writing one
   line livelock (section 8.1).
4. An entry whose new request is still in the FIFO is not changed by a snoop.
   Its request is sent unchanged and its grant gives it ownership.
5. In the pipeline model the commit engine's decision to read a record uses
   the entry states of the cycle before the edge. A read of an entry that a
   snoop takes at the same edge fails at its check two cycles later, and the
   pointer returns. The RTL's record register has replaced this path
   (section 3.2).
6. In the pipeline model window room counts the lines in the window,
   including a launched line not yet delivered, and every record read in
   flight, including the one checked at this edge. The RTL reserves no place
   and enters a line only into a free one, which may be freed at that edge.
7. The uniqueness check may leave out the line delivered at the same edge,
   as the RTL does (``UNIQUE_PAST_LEAVING`` true). A snoop decided at that
   edge still sees the leaving line by decision 1, and one decided later sees
   the new line.
8. The replay search looks at the entry states of the cycle before the edge
   and starts only when no replay is in progress.
9. The home returns commit credits whatever snoops it holds. The
   ``CREDITS_FREE`` mutant shows the deadlock otherwise.
10. A grant that no entry expects never arises when the fabric keeps the
    rules of section 5.2, and the models treat it as an error.
11. A commit does not end ownership. Two writes of one line from one port
    each send a request and need a grant, and the home may grant a line the
    port already owns. The ``COMMIT_KEEPS_OWNER`` mutant shows the stale write
    of the second write otherwise.
12. The oldest line of a port outside its window is taken only by a snoop of
    its full address, also at the edge that applies its grant. Every other
    owned line is taken by a partial-tag match (``OLDEST_FULL_MATCH``). A
    line therefore loses ownership to false matches only while an older line
    waits, and a false match never delays the port's oldest line.

8 Progress under contention
===========================

8.1 Two ports writing one line
------------------------------

Under the former STALE rule a snoop marked every matching pending entry STALE,
and the grant of a STALE entry was discarded. Snoops carry no requester and
reach every partition, so the snoop that the home sends for port 1's request
also marks port 1's own pending entry. With two ports writing line X the
following repeats without end:

1. Port 0 owns X in an entry outside its launch window. Port 1 requests X, and
   the home snoops X.
2. Port 0 loses X and requests it again. Port 1's pending entry is marked
   STALE.
3. The home grants X to port 1 and records it as the owner. The grant is
   discarded, and port 1 requests X again behind port 0's request.
4. For port 0's request the home snoops X, which marks port 0's pending entry
   STALE, and the roles of steps 2 and 3 swap.

Every grant that needed a snoop is cancelled before it arrives. Under the
current rule the snoop of step 1 leaves port 1's entry PEND, and the grant of
step 3 gives port 1 ownership.

8.2 Results
-----------

The case ``tests/cases/two_ports_one_line.json`` runs the scenario on the
Python model with a coherent home (section 9). Port 0 first writes eight lines
of other addresses, which fill its launch window while its commit credits are
held until cycle 100, and then writes X twice. Port 1 writes X twice from
cycle 10. The home keeps a granted line for its owner until the owner has
committed a line of it or 32 cycles have passed. The outcome under both rules
within a bound of 2,000 cycles is given in the table below.

=============  ==================  ====================  ==================
Rule           Lines of X          Replays, port 0 / 1   Cycles run
               committed
=============  ==================  ====================  ==================
Current        4 of 4              2 / 0                 117
Former         0 of 4              50 / 50               2,000 (bound)
=============  ==================  ====================  ==================

Under the former rule port 0 commits its eight other lines and neither port
commits a line of X, while both keep replaying. The same case passes with no
hold at all (the home snoops as soon as the grant credit is back).

The message model under the STALE rule (``make -C model old-rule``) reports
no error, with 700,910 states. Its ``liveness`` property holds, because from
every state some order of messages lets a port commit. The livelock is
therefore shown only by the Python case.

8.3 Steady false matches
------------------------

Before the repair of the partition a partial-tag match took every owned line
outside the window, the oldest included. A port whose lines share a partial
tag with lines that the home snoops for other ports could then lose its oldest
line whenever its grant met a snoop decision, while the lines behind it, owned
but unable to enter the window first, were taken by every snoop. With snoops
at a fixed period and a fixed replay loop the same meeting recurs, and the
port stalls. Under the current rule the oldest line is kept, and in the Python
model it enters the window at the edge that applies its grant.

The test ``test_false_matches_never_take_the_oldest_line`` runs one port with
six lines of partial tag 0xA40 (0x1_0A40 + k x 0x10_0000). The home also
snoops three other addresses of that tag in turn (0x7_0A40 + k x 0x100_0000)
every 4, 7 or 8 cycles, and delays each grant by 0 to 8 cycles beyond the
fabric's latency (5, 1, 6, 2, 7, 3, 8, 4, 0 in turn), so that grants arrive
out of order and owned lines wait behind a pending one. A check on the port
records every snoop that takes the oldest line outside the window without
naming its address. The test requires every line delivered in order within
200 cycles, no such take, and at least one replay. The test
``test_false_matches_on_the_oldest_line_stall_the_port`` runs the same port
with grants at the fabric's latency (8 cycles after the request) under both
rules. The outcomes are listed in the table below.

============  ==========  =========  ===============  ===========  =======  ==================
Grant delay   Snoop       Rule       Lines delivered  Cycles run   Replays  False takes of the
              period                                                        oldest line
============  ==========  =========  ===============  ===========  =======  ==================
0 to 8        4           Current    6 of 6           78           13       0
0 to 8        7           Current    6 of 6           44           5        0
0 to 8        8           Current    6 of 6           55           6        0
0 to 8        4           Former     6 of 6           134          22       6
0 to 8        7           Former     6 of 6           68           7        2
0 to 8        8           Former     6 of 6           82           14       2
0             4           Current    6 of 6           18           0        0
0             8           Current    6 of 6           18           0        0
0             4           Former     0 of 6           200 (bound)  112      24
0             8           Former     4 of 6           200 (bound)  36       24
============  ==========  =========  ===============  ===========  =======  ==================

The case ``tests/cases/oldest_line_full_address.json`` checks the rule step
by step on three lines of one partial tag. A false match takes the two owned
lines behind the pending oldest line, and leaves the oldest line owned at the
edge of its grant and afterwards. A snoop of the oldest line's own address
takes it when owned and at the edge of its grant. Once the oldest line has
entered the window, the next line becomes the oldest and a false match leaves
it owned while the line behind it is taken.

9 Reference model
=================

9.1 Contents
------------

``model/iwq_ref.py`` models a port's queue, entry states and launch window
(``Port``), a checker of the home's rules (``Home``), the commit order
(``Order``) and a coherent fabric around several ports (``Fabric``). ``Home``
tracks ownership, the snoops in progress and the grant credits of each stop.
The first ``GNT_CREDITS`` (4) credit pulses of a stop answer no grant, and the
(``GNT_CREDITS`` + n)-th answers its n-th grant. ``Home`` reports a stale
write, a grant without a grant credit, and a snoop of a line while a grant of
it is unanswered. ``Port`` applies the snoop rule of section 1, with the
oldest entry outside the window as the entry held in the record register.

``Fabric`` steps its ports and home once a cycle. Its home serves the
requests of each line in arrival order. It grants a line that nobody owns, or
that the requester owns, and otherwise snoops the line once the hold has ended
and no grant of it is in flight, then grants after the snoop has completed.
Its latencies are listed in the table below.

==============================  ===================================
Step                            Cycles
==============================  ===================================
Request, port to home           4
Grant, home to entry            4
Snoop, home to decision         4
Decision to response            4
Launch to delivery              4
Grant credit, home receives     In the cycle the entry applies it
Hold of a granted line          32, or until the owner commits
==============================  ===================================

9.2 Cases
---------

The case files in ``tests/cases`` are listed in the table below. A case with
``home`` set runs a ``Home`` beside its port, so every commit is also checked
for ownership.

========================================  ===========================================================
Case                                      Check
========================================  ===========================================================
``r3_two_false_matches.json``             Two false matches leave a pending entry PEND with one grant
                                          owed, and a third on the owned entry, which is not the
                                          oldest outside the window, costs one replay
``two_ports_one_line.json``               Both ports commit every line under contention (section 8.1)
``same_line_snoop_between_commits.json``  Two writes of X from one port, snooped after the first
                                          commit and before the second enters the window. The
                                          second is LOST, replays once and commits under a new grant
``same_line_no_snoop.json``               The same without the snoop. Both commit with no replay,
                                          the second under ownership kept after the first commit
``ahead_commit_before_response.json``     A commit of X delivered between the decision and the
                                          response completes the snoop with the response
``ahead_second_of_two_writes.json``       The first of two writes of X is delivered after the
                                          snoop is sent and before its decision, and the second is
                                          in the window at the decision. Only the second completes it
``oldest_line_full_address.json``         False matches leave the oldest line outside the window
                                          owned and take the owned lines behind it. A snoop of its
                                          own address takes it (section 8.3)
========================================  ===========================================================

9.3 Checks seen failing
-----------------------

Each new check is run once on a bad input, which the test expects to fail.
These tests are listed in the table below.

========================================================  ======================================  =================================
Test                                                      Bad input                               Failure
========================================================  ======================================  =================================
``test_old_rule_makes_no_progress``                       Ports that mark pending entries stale   No line of X by the bound
``test_home_that_snoops_over_a_grant_is_caught``          Home that snoops without the credit     Snoop before the answering credit
``test_commit_after_losing_the_line_is_a_stale_write``    Second write sent without its replay    Stale write
``test_second_write_needs_ownership_kept_after_commit``   Home that ends ownership at a commit    Stale write
``test_ahead_commit_counted_from_the_decision``           Home that counts from the response      Snoop not complete
``test_first_write_does_not_complete_the_snoop``          Home that counts from the snoop's send  Snoop complete after the first
``test_grant_credits_answer_grants_in_order``             Grant without a credit, extra credit    Both reported
``test_false_matches_on_the_oldest_line_stall_the_port``  Ports that take the oldest line by      Port stalls, oldest line taken
                                                          partial tag
========================================================  ======================================  =================================

Seven faults were also placed in a copy of ``model/iwq_ref.py``, and
``tests/test_iwq_ref.py`` was run on each. A snoop that also takes pending
entries failed eleven tests, a home without the grant credit rule two, a home
that ends ownership at a commit seventeen, a fabric that snoops over a grant
in flight one, a decision counted from the response nine, a fabric that grants
while a snoop is in progress eight, and a snoop that takes the oldest line
outside the window by partial tag six. The last is the model before the
repair of the partition, on which the case of section 8.3 and the three runs
of ``test_false_matches_never_take_the_oldest_line`` fail.

9.4 Results
-----------

``python3 -m pytest -q tests`` passed all 52 tests in 0.4 s on 2026-12-22, 42
of them in ``tests/test_iwq_ref.py``.
