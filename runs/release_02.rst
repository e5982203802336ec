.. ===========================================================================
.. release_02.rst    Fresh-clone build and C0 sign-off for release 1.1
.. ===========================================================================

===================================================================
Fresh-clone build and C0 sign-off for release 1.1, run 02
===================================================================

1 Run
=====

Commit ``ecadbc7`` was cloned into a folder beside the locked limits, the
lock was copied in (no file changed), and with an empty build folder and
an empty ``HOME`` ``make signoff NUM_CORES=8 TOP_THREADS=8
SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` was started at 13:01. An
earlier start of the same command on the same commit, on the machine
before this one, had signed off ``iwq_part`` and was in the top's sign-off
when that machine was shut down; its clone and build were lost with it,
and nothing of it is used here.

The make run rebuilt both levels from the RTL, ran the top's A0 closing
ECO, the B0 ECO and the C0 ECO of both levels and drew the C0 pictures,
all by 14:34 (93 minutes, 8 threads). It then signed off ``iwq_part`` with
the release bars:

.. code-block:: text

   SIGNOFF PASS iwq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That sign-off took 1,449 s, against 891 s for the same layout on the
machine of release 1.0 (record release_01), and the layout stages took
1.6 to 1.9 times their release 1.0 times (section 2). At that pace the
five sign-offs left would have ended after the time available for the
release, so the make run was stopped at 15:13, 14 minutes into the A0 top's
sign-off, whose output was discarded.

On the same clone and build, ``make c0-signoff NUM_CORES=8 TOP_THREADS=8
SIGNOFF_CORES=12 C0_SIGNOFF_ARGS=--release`` and then ``make c0-checks``
with the same settings ran from 15:14 to 17:38 (144 minutes). Their
stamps found nothing of the layouts to redo. ``lock`` was judged in each
sign-off run against the locked limits beside the clone, and ``record``
against ``runs/signoff.csv`` of the commit, within sign-off's tolerances.
The verdicts and the own checks' lines were as below; the equivalence
checker's verdicts are given in short:

.. code-block:: text

   SIGNOFF PASS iwq_part_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS helvite_iwq_c0: 31 passed; not applicable: antenna, rebuilt, faults
   iwq_part C0 netlist against the patched RTL: EQUIVALENT (exit 0)
   PASS  macro places: 10 macros where the start had them
   helvite_iwq C0 netlist against the patched RTL: EQUIVALENT (exit 0)
   PASS  macro places: 8 macros where the start had them
   PASS  eco counts: every level and the block at most 3% changed
   PASS  hold buffers 2.56% of the block's cell area, each level under 8%
   PASS  spares: 16 groups of 9 cells and a tie cell, inputs tied, outputs open
   PASS  spares: 32 groups of 9 cells and a tie cell, inputs tied, outputs open
   PASS  flat timing: setup and hold met in 2 modes at 2 corners (routed top)
   PASS  iwq_part scan shift: 4 chains, every bit out after the chain's length
   PASS  helvite_iwq scan shift: 36 chains, every bit out after the chain's length
   PASS  SLVT share 2.46% of the block's cells, each level at most 28%
   PASS  IR drop 2.2664% over both levels, shares 1.0% and 2.0% of 3%
   PASS  iwq_part_rtl: 7 control outputs known from 50 ns, reset released at 100 ns
   PASS  iwq_part_netlist: 7 control outputs known from 50 ns, reset released at 100 ns
   PASS  helvite_iwq_rtl: 42 control outputs known from 50 ns, reset released at 100 ns
   PASS  helvite_iwq_netlist: 42 control outputs known from 50 ns, reset released at 100 ns
   PASS  partition snoop latency (rtl): 4 cycles pin to pin in 3 snoops
   PASS  partition snoop latency (netlist): 4 cycles pin to pin in 3 snoops
   PASS  partition utilization 51.9% (target 52.0 within 0.5 points, fill and decaps left out)
   PASS  C0 bench on the released RTL: the workload run fails the exact read count, the others pass

Not run in this release run: the sign-off of the A0 top and of both B0
configurations, the A0 and B0 own checks (``make checks``, ``make
top-close-check`` and ``make b0-checks``) and the proofs of the closing and
B0 ECOs. The hand-off files of A0 and B0 equal byte for byte those of a
rebuild of release 1.0's commit (section 3), and release 1.0's run (record release_01) signed them off
with those checks and proofs. A whole ``make signoff`` with C0 from a fresh
clone has therefore not been run.

A dry run of continuous integration (``.ci/run`` in another fresh clone of
``ecadbc7``, empty ``HOME``) passed in 2,417 s from 17:11, its first 27
minutes beside the last C0 checks; on the machine before it had taken
1,551 s.

2 Stages
========

The layout stages took the times below, from the build's ``times.txt``
files, beside those of release 1.0's run on the machine before.

=====================================================  ========  ===========
Stages                                                 Time      Release 1.0
=====================================================  ========  ===========
Partition, synthesis to hand-off                       165 s     95 s
Top, synthesis to final database                       517 s     325 s
Top's closing ECO, parasitics to views                 1,567 s   839 s
B0 ECO of the partition                                207 s     107 s
B0 ECO of the top, flat start included                 1,352 s   750 s
C0 ECO of the partition, patch and synthesis included  213 s     n/a
C0 ECO of the top, flat start included                 1,529 s   n/a
=====================================================  ========  ===========

For the first 64 minutes the rebuild of release 1.0 (section 3) shared
the machine at a lower priority.

The sign-off runs took 1,449 s (``iwq_part``), 1,227 s (``iwq_part_c0``)
and 5,495 s (``helvite_iwq_c0``) on 12 cores, against 891 s for
``iwq_part`` and 2,960 s for ``helvite_iwq`` in release 1.0's run; the
top's went mostly to ``drc``, which ran on 378 of the die's 1,890
windows.

3 Comparison
============

Release 1.0's own build did not survive the replacement of the machine,
and its checksums were not kept in the repository. Its commit ``66d9939``
was therefore cloned again beside the lock (no file changed), and ``make
handoff NUM_CORES=8 TOP_THREADS=8`` rebuilt its A0 and B0 with an empty
``HOME`` from 13:02 to 14:06, at ``nice`` 10 beside this run. Against that
rebuild, compared with ``cmp``:

- the hand-off DEF, netlist and slow, typical and fast Liberty views of A0
  and B0 at both levels, and the top's routed DEF and netlist before its
  closing ECO (22 files), are equal byte for byte;
- the SPEF, SDC, view SDC and LEF files of the same hand-offs and the
  integration SDC (19 files) are equal byte for byte;
- the four GDS files have the same sizes and records, and differ only in
  the library's date record and the structures' date records (179 in the
  partition, 255 in the top), read record by record with a short script
  outside the repository.

That the rebuild repeats release 1.0's own files was not checked here. The
partition's A0 sign-off of this run gave release 1.0's figures (setup
+172.7 ps, hold +14.6 ps, transition 114.9 ps, 73.87 mW, IR 0.80%), and
record c0_eco_01 compared the working build's A0 and B0 files with release
1.0's byte for byte.

The working build from which record c0_eco_01 was written was lost with
the machine too, so C0's files were compared through their figures: the
ECO counts (``build/c0/eco_counts.txt``) equal record c0_eco_01's, and
both C0 sign-off runs gave record c0_eco_01's figures: setup and hold
+115.2 / +9.6 ps in the partition and +82.4 / +7.2 ps at the top, worst
transitions of 100.7 and 107.1 ps, 73.89 and 614.1 mW at the workload,
static drops of 0.80% and 1.46%, and 1.000 record reads per committed line
from 36,330 record reads, with ``record`` finding every figure within its
tolerance of ``runs/signoff.csv``. The two C0 pictures equal, byte for byte, those drawn by the
earlier start on the machine before, which had equalled the working
build's.

4 Figures
=========

Slacks and transitions are in ps, sign-off's unless an own check is named.

=============================================  ==================  ==================
Figure                                         B0 (release 1.0)    C0 (this run)
=============================================  ==================  ==================
Record reads per committed line (bench)        2.000 (simulator)   1.000
Record reads, ``workload`` run                 54,242              36,330
Partition setup / hold WNS                     +172.7 / +9.6       +115.2 / +9.6
Top setup / hold WNS                           +82.5 / +7.2        +82.4 / +7.2
Flat setup / hold WNS (own check)              +70.7 / +3.2        +70.9 / +2.9
Worst transition, partition / top              101.9 / 107.1       100.7 / 107.1
Top's worst transition pin                     load_slew29281/A    load_slew29281/A
Power at the workload, TT, partition           73.87 mW            73.89 mW
Power at the workload, TT, block               613.9 mW            614.1 mW
Static IR drop, partition / top                0.80% / 1.46%       0.80% / 1.46%
ECO: partition added / resized / moved         18 / 7 / 0          7 / 1 / 0
ECO: top added / resized / moved               14 / 2 / 0          0 / 2 / 0
ECO: block cells changed (share)               216 (0.08%)         66 (0.02%)
Sign-off's ECO share with spares, part / top   0.09% / 0.03%       0.61% / 0.52%
Spare cells, partition / top / block           none                160 / 320 / 1,600
Partition utilization (own check)              51.8%               51.9%
=============================================  ==================  ==================

The B0 read figures are the patched testbench's on the released RTL in the
simulator (record c0_eco_01), and the other B0 figures release 1.0's run
(record release_01). The spares are, in the block, 320 each of NAND2xp33,
NOR2xp33 and INVx1, and 160 each of AOI22xp33, BUFx2, SDFHx1 and TIELOx1.

The new read-enable path keeps its slack. Sign-off's worst partition path
is the one to ``u_record_be.u_macro`` at +115.2 ps (func, SS), and the
flow's own timing of the two record macros' read enables
(``make iwq_part-c0-check``), with its own extraction, read:

.. code-block:: text

   func   slow  pin u_record_hdr.u_macro/ren_in setup_slack   100.81 slew   44.83 driver load_slew8011/Y BUFx2_ASAP7_75t_R
   func   slow  pin u_record_be.u_macro/ren_in setup_slack    94.28 slew   45.01 driver load_slew8013/Y BUFx2_ASAP7_75t_R

Both are above the 50 ps that the path must keep. The sign-off power
barely moves, since the register files' power does not follow reads; the
saving is measured in reads, and no power figure is derived from it.
