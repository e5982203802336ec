.. ===========================================================================
.. c0_eco_01.rst    C0 record-read ECO and spare cells of both levels
.. ===========================================================================

==================================================
C0 record-read ECO and spare cells of both levels
==================================================

1 Cause
=======

The record macros are read in every cycle in which a port holds a line,
1.5 times the reads that the workload needs (design review, R18). Revision
C0 gates their read enable to ``queue_active & (issue | replay_read)`` and
places spare cells for a later metal-only change (Helvite-IWQ
specification, section 10.4). The RTL and testbench are locked, so both
changes are patches in ``eco/``, applied by make to copies in
``build/c0/src``.

2 Run
=====

``make iwq_part-c0 NUM_CORES=4`` and then ``make top-c0 top-c0-check
iwq_part-c0-check c0-counts c0-spares NUM_CORES=8``, in the working
checkout at commit ``490819f``'s files, followed by ``signoff run
signoff/iwq_part_c0.toml -j 6 --record`` and ``signoff run
signoff/helvite_iwq_c0.toml -j 12 --record``, ``make c0-flat`` and the own
checks on the C0 hand-off. The A0 and B0 stages ran again first, because
the SDCs and the ECO script changed, and their hand-off DEF, netlists and
Liberty views came out equal byte for byte to those of the release run's
build (record release_01); only the GDS files' date fields differ. After
the last edits to the C0 scripts (a comment and an unused variable), ``make
c0-handoff c0-counts NUM_CORES=8`` at commit ``1c33420`` ran the C0 stages
again and gave the same C0 DEF, netlists and Liberty views, byte for byte.
The continuous integration script passed on a fresh clone of that commit
with an empty ``HOME`` in 26 minutes, the machine otherwise idle, of which
the C0 copy's design and bench checks took about 5.

The functional patch simulated the patched netlist's read-enable cone
beside the 27,193-cell B0 netlist on 256 random words and found every cone
net but the last in the B0 netlist:

.. code-block:: text

   functional patch: 1 cells copied, 0 inverters added, 3 start nets reused, for 2 pins
     start net at _21027_/Y
     start net at _25995_/Y
     start net at u_ingress.active_q$_SDFF_PP0_/QN

The one copied cell is an AOI21 on two nets of the ownership select and the
activity register's output. The slew repair then split the new net to the
two record macros, 117 um apart, with six buffers and resized one cell.
No hold repair was needed at either level.

3 Figures
=========

The figures of B0 (release run) and C0 are compared in the table below.
Slacks are in ps, sign-off's unless an own check is named.

=========================================  ==================  ==================
Figure                                     B0                  C0
=========================================  ==================  ==================
Record reads per committed line (bench)    2.000 (simulator)   1.000
Record reads, ``workload`` run             54,242              36,330
Partition: added / resized / moved         18 / 7 / 0          7 / 1 / 0
Top: added / resized / moved               14 / 2 / 0          0 / 2 / 0
Block: cells changed (share)               216 (0.08%)         66 (0.02%)
Spare cells, partition / top / block       none                160 / 320 / 1,600
Partition setup / hold WNS                 +172.7 / +9.6       +115.2 / +9.6
Partition worst transition                 101.9               100.7
Top setup / hold WNS                       +82.5 / +7.2        +82.4 / +7.2
Top worst transition                       107.1               107.1 (``load_slew29281/A``)
Flat setup / hold WNS (own check)          +70.7 / +3.2        +70.9 / +2.9
Power at the workload, TT, partition       73.87 mW            73.89 mW
Power at the workload, TT, block           613.9 mW            614.1 mW
Hold buffers, share of cell area           2.57%               2.56%
SLVT share of cells                        2.47%               2.46%
Partition utilization (own check)          51.8%               51.9%
=========================================  ==================  ==================

The B0 read figure is the patched testbench's on the released RTL in the
simulator, since the sign-off bench stops at the first failed check.

The new read-enable path is now the partition's worst. Sign-off times it
at +115.2 ps to ``u_record_be.u_macro`` and +118.6 ps to
``u_record_hdr.u_macro`` (func, SS), from ``u_commit.read_ptr_q[5]``
through the ownership select, the patch's AOI21 and three buffers of the
slew repair, with 34.4 ps of transition at the pin:

.. code-block:: text

     3    7.2538    0.0692    0.0777    0.9176 ^ _25995_/Y (AO331x2_ASAP7_75t_R)
     1    0.6725    0.0270    0.0309    0.9486 v c0_patch_1/Y (AOI21x1_ASAP7_75t_R)
     2    7.6854    0.0365    0.0452    0.9937 v load_slew8009/Y (BUFx3_ASAP7_75t_R)
     1    4.4424    0.0320    0.0540    1.0478 v load_slew8012/Y (BUFx2_ASAP7_75t_R)
     1    7.0502    0.0454    0.0568    1.1046 v load_slew8013/Y (BUFx2_ASAP7_75t_R)
                    0.0344    0.0028    1.1074 v u_record_be.u_macro/ren_in (fakeregfile_128x64)
                                        0.1152   slack (MET)

The flow's own timing of the same path, with its own extraction, reads
less (``make iwq_part-c0-check``):

.. code-block:: text

   func   slow  pin u_record_hdr.u_macro/ren_in setup_slack   100.81 slew   44.83 driver load_slew8011/Y BUFx2_ASAP7_75t_R
   func   slow  pin u_record_be.u_macro/ren_in setup_slack    94.28 slew   45.01 driver load_slew8013/Y BUFx2_ASAP7_75t_R

The partition's setup slack therefore fell from +172.7 to +115.2 ps, above
the 50 ps that the path must keep. The power figures barely move, as
expected: each register
file's sign-off power is its Liberty internal power, about 4.58 mW, which
does not follow reads, plus the 2 mW that the specification counts for
each macro. The saving is measured as reads, a third fewer record reads in
the workload run. No power figure is derived from it here, because the
register files have no read energy in their views.

Sign-off counts the spare cells among the cells added, so its
``eco_changed_pct`` is 0.61% at the partition (168 of 27,378 cells) and
0.52% at the top (322 of 61,444 cells), within the 3% goal, while the
ECO's own counts give the fix apart from the spares.

4 Sign-off
==========

The first runs of both C0 configurations wrote their figures to
``runs/signoff.csv`` (``--record``). The partition's said SIGNOFF PASS. The
partition's C0 stages then ran again after the spare script changed for the
top's stop regions, and gave the same DEF, netlist, database and views, but
a GDS that differed in its date fields. The top's first run therefore
failed ``levels`` (``iwq_part: no run of its own has judged this GDS``),
and without a judged partition it counted only the top's own power (22.98
mW) and its own drop. Both configurations were run again on the unchanged
build: the partition without ``--record``, so that ``record`` was judged,
and the top with it, since its recorded power was the first run's.

.. code-block:: text

   SIGNOFF PASS iwq_part_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS helvite_iwq_c0: 30 passed; not applicable: antenna, rebuilt, faults, record

5 Checks
========

Each check below passed on C0.

- Equivalence of each level's C0 netlist, without its spare cells, with
  the patched RTL (exit 0 at both levels, the top with the partition as a
  black box). On the B0 partition netlist the same proof fails at
  ``u_record_hdr.u_macro.ren_in`` (NOT-EQUIVALENT, exit 1).
- Macro and partition places equal B0's at both levels.
- Spare groups: 16 in the partition and 32 in the top, each with its nine
  cells and tie cell, inputs tied and outputs open. The check fails on the
  B0 partition, which has none.
- Scan shift through the 4 chains of the partition and the 36 of the
  block, the four-state reset check of the RTL and netlists of both levels
  (patched RTL), the partition's snoop latency (4 cycles, RTL and netlist),
  SLVT and hold-buffer shares, partition utilization with the spares
  counted (51.9%), and the IR split (0.80% in the partition and 1.46% in
  the top, 2.27% of the 3%).
- Flat timing across the hierarchy with the C0 constraints, both modes at
  SS and FF: setup +70.9 ps, hold +2.9 ps (func, FF) and +5.6 ps (shift,
  FF).
- The patched testbench passes every run on the C0 RTL. On the released RTL
  its new check fails the workload run (``phase 2: ...u_part_0.u_record_hdr
  made 2000 reads for the 1000 lines of port 0``), while the other six runs
  pass.

6 Weaknesses
============

- The exact read count holds only while the reads run as far ahead of the
  commits at a window's last cycle as at its first, which the testbench
  cannot see from the ports. Phase 1's count starts 64 cycles into the
  window because port 1 was still filling its launch window at the edge,
  and phase 2's relies on its 2,000 cycles being an even number, since the
  reads run four and five lines ahead in alternate cycles.
- A seed whose random snoops hit a queued line in those windows fails the
  check by design. Sign-off runs seed 1, and seed 2 was also run.
- The spare groups of a pair arbiter stand within 10 um of each other,
  since each arbiter's registers are compact.
