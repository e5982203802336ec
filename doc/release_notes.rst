.. ===========================================================================
.. release_notes.rst    Release notes of Helvite-IWQ
.. ===========================================================================

===========================
Helvite-IWQ release notes
===========================

1 Release 1.0
=============

Release 1.0 delivers both revisions of Helvite-IWQ, A0 as closed and B0
after the hold and slew ECO, at both levels, ``iwq_part`` and
``helvite_iwq``, on the 52% outline. It was signed off by one ``make
signoff`` from a fresh clone of commit ``66d9939``, beside the locked
limits and with an empty build folder (record release_01). Every figure in
sections 1 to 5 comes from that run. Release 1.1 adds revision C0
(sections 6 and 7) and leaves A0 and B0 as released. Release 1.2 replaces
all three with revision D0, a new layout from the repaired RTL (section
8).

2 Delivered
===========

``make`` builds every item below from the repository and the installed
tools. Nothing in the list is committed; the repository holds the scripts,
constraints and sign-off configurations that make them.

=============================  ====================================  ====================================
Item                           A0                                    B0
=============================  ====================================  ====================================
Partition                      ``build/iwq_part/final``              ``build/b0/iwq_part/final``
Top (block)                    ``build/helvite_iwq/final``           ``build/b0/helvite_iwq/final``
Files of each level            Database, DEF, GDS (the top's with    The same, after the ECO
                               the partitions merged), abstract
                               LEF, netlist, SPEF, SDC, slow,
                               typical and fast Liberty
Chip SDC for the crossings     ``helvite_iwq_integration.sdc``       The same file
                               beside the top's views
Sign-off configurations        ``signoff/iwq_part.toml``,            ``signoff/iwq_part_b0.toml``,
                               ``signoff/helvite_iwq.toml``          ``signoff/helvite_iwq_b0.toml``
ECO counts                     ``build/helvite_iwq/close/``          ``build/b0/eco_counts.txt``
                               ``eco_counts.txt`` (closing ECO)
=============================  ====================================  ====================================

Each Liberty view was written in a session of its own with that corner's
libraries alone, from the final SDC without its driving cells. Helvite-IWQ
integration notes give the clocking and reset rules and the port budgets
(section 3), the rebuild targets (section 6), the exceptions that the views
cannot carry (section 7) and each revision's status and ECO counts (section
8).

3 Sign-off
==========

``make signoff NUM_CORES=8 TOP_THREADS=8 SIGNOFF_CORES=12`` ran with an
empty ``HOME`` from 20:32 to 23:42 (189 minutes). It rebuilt the
partition and the top from the RTL, ran the top's A0 closing ECO and the B0
ECO of both levels, then the four sign-off configurations and the own
checks of both revisions. Each sign-off run judged ``lock`` against the
locked limits beside the clone and ``record`` against ``runs/signoff.csv``,
and each said SIGNOFF PASS:

====================  ==========================  ====================================================
Configuration         Verdict                     Not applicable, with the reason
====================  ==========================  ====================================================
``iwq_part``          SIGNOFF PASS, 29 passed     frozen (nothing frozen at A0), antenna (the kit has
                                                  no antenna rules), rebuilt (no view listed), levels
                                                  (no hardened block inside), faults (none listed)
``helvite_iwq``       SIGNOFF PASS, 30 passed     frozen, antenna, rebuilt, faults
``iwq_part_b0``       SIGNOFF PASS, 30 passed     antenna, rebuilt, levels, faults
``helvite_iwq_b0``    SIGNOFF PASS, 31 passed     antenna, rebuilt, faults
====================  ==========================  ====================================================

Every own check that ran passed. On A0: scan shift through the 4 chains
of the partition and the 36 of the block, control outputs known after
reset (RTL and netlist, both levels), flat timing across the hierarchy in
both modes at both corners, partition utilization, SLVT share, hold-buffer
share, IR split, clock insertion and skew, the partition's snoop latency
and the integration SDC. On B0: flat timing with the B0 constraints, the
ECO counts, hold-buffer share, scan shift, SLVT share, IR split and macro
places. The reset, utilization, clock, snoop and integration checks were
not run on the B0 netlists; the ECO leaves the RTL, the clock tree and the
partition's outline as they are. The equivalence checker proved the top's
closed A0 netlist equal to its routed netlist, and each level's B0 netlist
equal to its A0 netlist, register by register (exit 0 each).

The clone's hand-off DEF, netlist and Liberty views of both revisions and
levels equal the working build's byte for byte, and its GDS files differ
only in the date fields of their library and structure records.

4 Figures
=========

Each figure below is sign-off's unless the run names an own check.

============================================  ================  ================  ================
Figure                                        Limit             A0                B0
============================================  ================  ================  ================
Partition setup / hold WNS (SS / FF)          0 or better       +172.7 / +14.6    +172.7 / +9.6
Top setup / hold WNS (SS / FF)                0 or better       +82.5 / +12.2     +82.5 / +7.2
Flat setup / hold WNS (own check)             0 or better       +70.7 / +3.2      +70.7 / +3.2
Hold uncertainty                              A0 5, B0 10 ps    5 ps              10 ps
Worst transition, partition / top             A0 160, B0 110    114.9 / 107.1     101.9 / 107.1
Die area, partition / block (um2)             14,010 / 185,770  14,009 / 185,587  14,009 / 185,587
Partition utilization (own check)             52% +/- 0.5       51.8%             51.8%
Static IR drop, partition / top               1.0% / 2.0%       0.80% / 1.46%     0.80% / 1.46%
Power at the workload, TT                                       613.9 mW          613.9 mW
Hold buffers, share of cell area (own check)  under 8%          2.57%             2.57%
SLVT share of cells (own check)               at most 28%       2.47%             2.47%
ECO cells, share of the block (own check)     at most 3%        0.012% (33)       0.08% (216)
============================================  ================  ================  ================

The A0 ECO share is the closing ECO's 33 cells of the top over the
block's 278,628 cells before it; the B0 share is against the closed A0
database. Slacks are in ps.

5 Open items
============

None of the items below is a sign-off miss; each is also in the README.

- Mutant survivor: the free decode of snoop entry 121, held at 1, frees the
  entry in its launch window, where no pin, snoop or macro read differs
  from the design. A directed probe with snoops at each launch was tried;
  the mutation rates stay above their bars (95% of control mutants).
- Power: the record macros are read in every cycle that a port holds a
  line, 1.5 times the reads that the workload needs (design review, R18).
  Gating them is an RTL change after the freeze, and was not made.
- The top's flow is sensitive to small input changes through its repair
  after global routing (setup moved 50 to 110 ps in routing runs 10 to 15,
  record helvite_iwq_route_09). The released layouts repeat byte for byte
  from a clean checkout; a change to the top should be judged at global
  route.
- Estimates: the register files have a typical-only timing view, derated
  by 10%, no layout and no power model beyond 2 mW each, so paths through
  them, their power and the IR drop near them are estimates.
- Coverage of the decks: sign-off's DRC ran the kit's deck on a drawn
  sample of windows (36 of 153 in the partition, 378 of 1,890 in the top);
  LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck (at the top, the partitions were traced to their pins, each
  having been checked in its own run); the kit
  has no antenna rules.
- The release run's sign-off was made without ``--release``, whose bars
  add, for these configurations, that nothing may be open and that no
  extra bench counts; none of the configurations has an extra bench. After
  the pending list was emptied, all four configurations were run again
  with ``--release`` on the clone's build, and each said SIGNOFF PASS with
  the same figures (record release_01, section 5).

6 Revision C0
=============

Revision C0 is B0 after a functional ECO on each level's routed B0
database. It gates the record macros' reads to the reads that the commit
engine and the replay make (design review, R18 to R22) and places 16 spare
groups in each partition and 32 in the top (Helvite-IWQ specification,
section 10.4). A0 and B0 stay as released: their hand-off DEF, netlists and
Liberty views, rebuilt with the C0 changes in the repository, equal release
1.0's byte for byte (records c0_eco_01 and release_02). The interface and
the constraints are B0's.

C0 was first built and signed off in the working build (record c0_eco_01)
and is delivered in release 1.1 (section 7), whose run gave the figures
below.

=============================================  ==================  ==================
Figure                                         B0 (release 1.0)    C0
=============================================  ==================  ==================
Record macro reads per committed line          2.000               1.000
Record reads, ``workload`` run                 54,242              36,330
ECO cells changed, block (spares apart)        216 (0.08%)         66 (0.02%)
Spare cells, block                             none                1,600
Partition setup / hold WNS (ps)                +172.7 / +9.6       +115.2 / +9.6
Power at the workload, TT, partition           73.87 mW            73.89 mW
=============================================  ==================  ==================

The read figure is the worst port's over the workload's two measured
windows without a snoop hit. The B0 value comes from the patched testbench
on the released RTL in the simulator. Each register file's sign-off power is
its Liberty internal power, about 4.58 mW, which does not follow reads, plus
the 2 mW that the specification counts for each macro, so the sign-off
power barely moves. The saving is measured in reads, a third of the record
reads of the workload run, and no power figure is given for it.

The items below stay open for C0, beside those of section 5 that C0 does
not change.

- The exact read count holds only while the reads run as far ahead of the
  commits at each window edge, which the testbench cannot see from the
  ports. Phase 1's window starts 64 cycles late for that reason, and phase
  2's relies on its even length of 2,000 cycles (record c0_eco_01,
  section 6).

7 Release 1.1
=============

Release 1.1 delivers revision C0 of both levels beside release 1.0's A0
and B0. Commit ``ecadbc7`` was cloned beside the locked limits and, with an
empty build folder and an empty ``HOME``, ``make signoff NUM_CORES=8
TOP_THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` rebuilt all three
revisions of both levels from the RTL in 93 minutes and said SIGNOFF PASS
for ``iwq_part`` with the release bars (29 passed). On this machine that
sign-off took 1,449 s against release 1.0's 891 s, and the five sign-offs
left would not have ended in the time available, so the run was stopped in
the A0 top's sign-off. ``make c0-signoff`` with ``--release`` and ``make
c0-checks`` then ran on the same build (record release_02):

====================  ==========================  ====================================================
Configuration         Verdict                     Not applicable, with the reason
====================  ==========================  ====================================================
``iwq_part_c0``       SIGNOFF PASS, 30 passed     antenna (the kit has no antenna rules), rebuilt (no
                                                  view listed), levels (no hardened block inside),
                                                  faults (none listed)
``helvite_iwq_c0``    SIGNOFF PASS, 31 passed     antenna, rebuilt, faults
====================  ==========================  ====================================================

Each run judged ``lock`` against the locked limits beside the clone and
``record`` against ``runs/signoff.csv``, with the release bars: nothing may
be open. The goals held: cells added, resized, moved and removed at most 3%
of each level's instances (0.61% at the partition and 0.52% at the
top, spares counted), no cell removed, and at most 1.0 record read per
committed line (1.000). The C0 own checks passed: equivalence of each
level's C0 netlist with the patched RTL (exit 0 at both levels), macro and
partition places equal to B0's, the ECO counts, the spare groups, flat
timing across the hierarchy with the C0 constraints in both modes at SS
and FF, scan shift through every chain, the four-state reset check on the
C0 RTL and netlists, the partition's snoop latency, SLVT and hold-buffer
shares, the IR split, partition utilization with the spares counted, and
the C0 bench check failing, as it must, on the released RTL.

The sign-off of the A0 top and of both B0 configurations, the A0 and B0
own checks and the proofs of the closing and B0 ECOs were not run again.
Their hand-off DEF, netlists, Liberty views, SPEF, SDC and LEF equal byte
for byte those of a rebuild of release 1.0's commit ``66d9939`` made beside
the run, and their GDS files differ only in date records, so A0 and B0 are
release 1.0's, signed off by its run (sections 3 and 4).

=============================================  ==================  ==================
Figure                                         B0 (release 1.0)    C0 (release 1.1)
=============================================  ==================  ==================
Record macro reads per committed line          2.000 (simulator)   1.000
Record reads, ``workload`` run                 54,242              36,330
Partition setup / hold WNS (ps)                +172.7 / +9.6       +115.2 / +9.6
Top setup / hold WNS (ps)                      +82.5 / +7.2        +82.4 / +7.2
Flat setup / hold WNS (own check, ps)          +70.7 / +3.2        +70.9 / +2.9
Worst transition, partition / top (ps)         101.9 / 107.1       100.7 / 107.1
Top's worst transition pin                     load_slew29281/A    load_slew29281/A
Power at the workload, TT, partition           73.87 mW            73.89 mW
Power at the workload, TT, block               613.9 mW            614.1 mW
Static IR drop, partition / top                0.80% / 1.46%       0.80% / 1.46%
ECO cells changed, block (spares apart)        216 (0.08%)         66 (0.02%)
Spare cells, partition / top / block           none                160 / 320 / 1,600
Partition utilization (own check)              51.8%               51.9%
=============================================  ==================  ==================

The B0 column is release 1.0's run (record release_01) but for the two
read figures, which the patched testbench gave on the released RTL in the
simulator (record c0_eco_01). As section 6 says, the sign-off power barely
moves, since the register files' power does not follow reads; the saving
is measured in reads, a third of the workload run's record reads.

Release 1.1 adds to section 2's deliverables the C0 files of both levels
in ``build/c0/iwq_part/final`` and ``build/c0/helvite_iwq/final`` (the
same kinds as A0's and B0's), the configurations
``signoff/iwq_part_c0.toml`` and ``signoff/helvite_iwq_c0.toml``, the ECO
counts in ``build/c0/eco_counts.txt``, and the pictures of the spare cells,
``build/c0/iwq_part/spares.png`` and ``build/c0/helvite_iwq/spares.png``.
Helvite-IWQ integration notes list the spares by type and region (section
9).

Open items of release 1.1 are those of sections 5 and 6, and one more:

- A whole ``make signoff`` with C0 has not run from a fresh clone. Release
  1.1's run signed off the A0 partition and then C0 alone; the A0 top and
  B0 rest on release 1.0's run and on their files being equal to it.

8 Release 1.2
=============

Release 1.2 delivers revision D0 of both levels, a new layout from the
repaired RTL. It replaces A0, B0 and C0, whose ECO scripts, configurations
and patches stay in the tree as they ran at commit ``9c33de4``.

8.1 Changes
-----------

The RTL repairs are listed in the table below, each with the test that
fails on the released RTL and passes on D0 (record repairs_01).

===============================  ==========================================  ==========================================
Defect                           Repair                                      Tests
===============================  ==========================================  ==========================================
Steady false partial-tag         The oldest line outside the launch window   Testbench run ``false_match`` (36 cases),
matches starve a port            is held in the record register and taken    unit testbench of the partition, step and
                                 only by a snoop of its full address         pytest cases of the reference model, a
                                                                             cover of both Murphi models
A core reset near a ``pclk``     Only ``request_q`` and ``pslverr_q`` take   Unit testbench of the APB bridge with
edge hangs the APB slave         the core's asynchronous state, and every    three split captures forced
                                 outcome ends the access with an error
The top's scan chains cross      One block of ``pclk`` flops between two     Placed checks of both levels, shift-mode
clocks with their hold untimed   lockup latches, whose hops are timed for    hold of the two hops in sign-off
                                 hold in shift
===============================  ==========================================  ==========================================

The layout takes B0's limits in its constraints (10 ps of hold
uncertainty, 110 ps of transition), C0's gated record reads in its RTL and
C0's spare groups from the flow. The partition repairs transitions to 160
ps during placement and to 110 ps from the clock tree on, which keeps it
at 52.4% utilization (record iwq_part_route_07). The top repairs hold to
13 ps, as A0's flow did, which keeps its edge strips routable (record
helvite_iwq_route_10).

The interface gained the rules that a testbench or a home needs and that
were missing: the late start after ``presetn``, the two-period core reset
bound, values taken at the transfer edge, repeated snoops, ``pclk`` that
may stop, when a register read samples, what counts as contention, the
partition's input rules and status outputs, the acceptance bound, the
window and commit rows of the latency table, and the home's rule to leave
a granted line with its port for 2 cycles (3 where the port's own traffic
delays the window entry by one cycle).

8.2 Sign-off
------------

Two fresh clones beside the locked limits, each with an empty build folder
and an empty ``HOME``, ran ``make signoff NUM_CORES=8 TOP_THREADS=8
SIGNOFF_CORES=12`` (record release_03). The first, of commit ``9ee1eef``,
ran with ``--record`` and wrote the figures into ``runs/signoff.csv``.
Both configurations said SIGNOFF PASS, and every own check passed but the
clock tree reports, which stopped on the spare flops' tied clock pins;
that was mended in commit ``d3f22e1``. The second, of commit ``0f0569e``,
which adds that mend, a testbench case and the record, ran with
``--release`` and judged ``record`` against the first run's figures in 77
minutes. Both configurations said SIGNOFF PASS (29 checks passed at the
partition and 30 at the top), every own check passed, and the closing
ECO's netlist was proved equal to the routed top. Its layouts equal the
first's byte for byte.

8.3 Figures
-----------

Release 1.2's figures are those of README section 2, from record
release_03. The throughput, snoop latency and record-read figures are
those of release 1.1: 0.9995, 1.0 and 0.5 lines a cycle, 8 cycles from top
port to top port and 4 inside the partition, and 1.000 record reads a
line. The setup slacks are smaller than C0's (+78.2 ps at the partition,
+23.8 ps at the top and +32.4 ps flat), and the hold buffers are 3.84% of
the block's cell area against 2.56%.

8.4 Open items
--------------

None of the items below is a sign-off miss; each is also in the README.

- Mutant survivors: at the partition, entry 68's OWNED decode for the
  record register's ownership select and the ingress activity register
  held at 1; at the top, the free decode of snoop entry 121. None changes
  a pin: the record register never names a FREE entry, a record read
  happens only while the port holds a line, and a freed window entry
  differs from one in the window only once it is allocated again. A
  directed case catches the record select of every other entry.
- A line behind the oldest can still lose ownership to a false match, at
  one replay each, until it becomes the oldest. For about two cycles after
  a line enters a queue whose other lines are all in the window its record
  is not yet registered. A grant cannot reach it that soon through the top,
  nor at the partition's pins under their rules (a grant follows its
  request).
- A record read can overwrite a waiting one when a snoop of the record
  register's full address keeps its line out of the window, and both lines
  are then read again. The workload's measured windows have no hits, so
  the figure of 1.000 reads a line is unaffected.
- The commit engine relies on the register files holding their read data
  between reads, as their model does; the macros have no layout and no
  datasheet beyond that model.
- The pipeline protocol model keeps the earlier record-read path, so it
  does not cover the record register's earlier window entry.
- The top's flow is sensitive to small input changes through its repairs.
  A change to the top should be judged at global route.
- Coverage of the decks and estimates as in section 5: DRC on a drawn
  sample of windows, LVS traced to the cells' pins, no antenna rules, and
  typical-only register file views derated by 10%.
