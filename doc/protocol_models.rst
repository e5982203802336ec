.. ===========================================================================
.. protocol_models.rst    Murphi models of ownership, order and replay
.. ===========================================================================

===========================
Helvite-IWQ protocol models
===========================

1 Models
========

Two Murphi models check the ownership protocol of Helvite-IWQ ahead of its
RTL. ``model/iwq_messages.m`` follows the messages between the two ports of
one pair, their fabric stop and the home. ``model/iwq_pipeline.m`` follows one
partition cycle by cycle, with the tables of the micro-architecture
(Partition, sections 4.2 to 4.7) and a home that keeps the rules of the
interface (section 5.5).

Both models are checked by rumur 2025.02.02. The verifier is generated with
``--threads 2 --deadlock-detection stuck`` and compiled with
``cc -O2 -mcx16``. ``make model`` at the top, or ``make -C model``, builds and
runs both in ``build/model`` and fails if either reports an error or does not
report "No error found". ``make -C model mutants`` runs each model with one
rule switched off and fails unless the checker reports an error (section 5).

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

A message or event that the receiving state does not expect stops the check
with an error. This covers a grant that no PEND or STALE entry of that
generation waits for, a second request from an entry that is still owed a
grant, a launch with no window line to launch, an allocation at an entry that
is not FREE and an overflow of the new-request FIFO. The interface allows the
block to ignore a grant that no entry expects, but the models require that the
block never needs to.

2 Message model
===============

2.1 Coverage
------------

The message model holds two ports of one pair, one stop and a home for two
lines that share one partial tag, so that every snoop is also a false match on
the other line. Each port accepts two writes to either line, holds two
entries and has a launch window of two lines. The stop holds one commit
credit. The following messages are modelled:

- Requests, each carrying an entry index, a generation bit and the line.
- Grants, applied in any order, each reaching its port no later than a snoop
  that the home sent after it.
- Snoops, decided by both ports at one step, with ``hit`` and ``ahead`` for
  each port and a separate response step at the home.
- Launch credits, commit credits used by the stop and returned by the home,
  and deliveries into the stop's output register.

The home grants a line to a port that owns it or to any port when nobody owns
it. Otherwise it snoops the owner, and grants again only when the snoop has
completed, with the response or with the one commit that ``ahead`` allows.

2.2 Omissions
-------------

A first version with three writes a port, and the new request sent as a step
of its own, had not finished after 30 minutes and was stopped. It was cut to
two writes a port, with the request sent when the write is accepted. Cycle
timing, the new-request FIFO and the replay pipeline are left to the pipeline
model. Request, grant,
snoop and response credits are not modelled, because the home takes every
request and the block takes every grant and snoop. Only commit credits are
modelled, since a snoop can wait on a commit.

3 Pipeline model
================

3.1 Coverage
------------

One rule firing is one rising edge of ``core_clk``. The inputs at the
partition's pins in the cycle before the edge are chosen freely by the rule's
parameters: a root-port transfer, a grant for any entry that is owed one, a
snoop of either address, and ``cmt_go`` while the pair arbiter holds a launch
credit. The two addresses share one partial tag. The model holds:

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

The home grants an owed request of a line that no snoop is taking, and may
snoop either line at any time. A snoop of a line the port owns completes at
its decision when ``ahead`` is 0, and with the next delivered commit of that
line otherwise.

3.2 Size and omissions
----------------------

The default run has ``DEPTH`` = 2 and four writes, so each entry is
allocated twice and its generation bit is reused. ``DEPTH`` = 3 with four
writes passed once (1,389,122 states in 344 s), which is past the five-minute
limit, so it was cut to two entries. ``DEPTH`` = 3 with three writes passed in
170 s without symmetry reduction, but allocates no entry twice.

The following are left out. The request buffer credits of the top are not
modelled, so the request output register never waits. The snoop response and
output registers after the decision carry no state that the partition reads,
so the home acts on the decision at its edge, which is earlier than the
interface allows and therefore covers the real timing. The pair arbiter may
send ``cmt_go`` one cycle after ``cmt_avail``, which is also earlier than the
real arbiter. The other port of the pair is represented only by the home
taking lines away. Core reset, ``cfg_port_en`` and the status counters are not
modelled.

4 Results
=========

The runs of ``make model`` on the build machine, measured with
``/usr/bin/time``, are listed in the table below.

==================  ========  ============  ==================  ==========
Model               Entries   Writes        States              Time
==================  ========  ============  ==================  ==========
``iwq_messages``    2 a port  2 a port      831,751             36 s
``iwq_pipeline``    2         4             116,866             19 s
==================  ========  ============  ==================  ==========

Neither model reports an error in the protocol as decided in section 7. The
whole ``make model``, with rumur and the compiler, took 75 s, and ``make -C
model mutants`` took 104 s.

5 Mutants
=========

Each model has rule switches that are true in the specified design. The
mutant run sets one false in a copy and expects an error. The errors reported
are listed in the table below.

====================  =================  ===================================================
Model                 Switch             Error reported
====================  =================  ===================================================
``iwq_messages``      ``STALE_MARKING``  Invariant "grant owed only to a waiting entry"
``iwq_messages``      ``WINDOW_UNIQUE``  Stale write after the snoop decision without ahead
``iwq_messages``      ``CREDITS_FREE``   Liveness "every accepted write is committed"
``iwq_pipeline``      ``STALE_MARKING``  Invariant "grant owed only to a waiting entry"
``iwq_pipeline``      ``WINDOW_UNIQUE``  Stale write of a line the port does not own
``iwq_pipeline``      ``SNOOP_WINS``     Stale write of a line the port does not own
``iwq_pipeline``      ``SEES_LEAVING``   Stale write of a line the port does not own
====================  =================  ===================================================

With ``STALE_MARKING`` false a snoop turns a PEND entry into LOST, so the
entry replays while its first grant is still owed. With ``WINDOW_UNIQUE``
false two owned lines of one address sit in the window, ``ahead`` allows one
commit and the second is stale. With ``CREDITS_FREE`` false the home keeps
commit credits while it holds a snoop, and the snoop waits for a commit that
needs one. With ``SNOOP_WINS`` false the head entry enters the window at the
edge at which a snoop takes it, and the snoop is answered without ``ahead``.
``SEES_LEAVING`` is the counterexample of section 6.

6 Counterexample
================

The pipeline model, written from the interface as it stands, fails when a
snoop is decided at the edge at which the line it names is delivered.
Section 9 of the interface removes the line from the launch window at that
edge "so that a snoop decided at the same edge no longer sees it", so
``srsp_ahead`` is 0. Section 5.5 orders before the snoop only a commit
delivered before cycle R - 4, and the decision edge is R - 4, so the home
counts the commit as a stale write.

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
2. A grant on ``fab{s}_gnt_*`` in some cycle reaches its entry no later than a
   snoop on the pins in the same or a later cycle. The models rely on it, and
   it holds only while the top never holds a grant back, so the grant path
   must stay at a fixed four cycles.
3. A snoop also reaches the port whose request made the home send it. That
   port's pending entries of the line are marked STALE, the first grant is
   discarded, and the line is granted again on the replay. The model shows
   that every write still commits on some path, but it does not show that
   the port commits under every grant and snoop order, because rumur's
   liveness is "can eventually" and not "will eventually". Forward progress
   under steady contention depends on the home.
4. An entry whose new request is still in the FIFO is marked STALE by a
   matching snoop. Its request is still sent with the same generation bit,
   its grant is discarded, and it is then replayed.
5. The commit engine's decision to read a record uses the entry states of the
   cycle before the edge. A read of an entry that a snoop takes at the same
   edge fails at its check two cycles later, and the pointer returns.
6. Window room counts the lines in the window, including a launched line not
   yet delivered, and every record read in flight, including the one checked
   at this edge.
7. The uniqueness check may leave out the line delivered at the same edge,
   as the RTL does (``UNIQUE_PAST_LEAVING`` true). A snoop decided at that
   edge still sees the leaving line by decision 1, and one decided later sees
   the new line. The model passes either way with the same 116,866 states, so
   at this size the two rules were not told apart.
8. The replay search looks at the entry states of the cycle before the edge
   and starts only when no replay is in progress.
9. The home returns commit credits whatever snoops it holds. The
   ``CREDITS_FREE`` mutant shows the deadlock otherwise.
10. A grant that no entry expects never arises when the fabric keeps the
    rules of section 5.2, and the models treat it as an error.
