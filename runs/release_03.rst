.. ===========================================================================
.. release_03.rst    Release 1.2: revision D0 from fresh clones
.. ===========================================================================

============================================
Release 1.2: revision D0 from fresh clones
============================================

1 Runs
======

Two fresh clones of the repository were made beside the locked limits,
each with the lock copied in (no file changed), an empty build folder and
an empty ``HOME``, and each ran ``make signoff NUM_CORES=8 TOP_THREADS=8
SIGNOFF_CORES=12``.

- The first, of commit ``9ee1eef``, ran with ``SIGNOFF_ARGS=--record``
  from 04:30 to 05:53. It wrote the figures of both configurations into
  ``runs/signoff.csv``, so its ``record`` check was not applicable. Both
  configurations said SIGNOFF PASS. ``make checks`` failed in one target:
  both clock tree reports stopped on the spare flops, whose clock pins are
  on their groups' tie cells (a domain error in the partition's report,
  STA-2204 in the top's). Every other own check and the closing ECO's
  checks passed. The reports were mended in commit ``d3f22e1`` and passed
  on the working build, whose layouts equal the clone's byte for byte.
- The second, of commit ``0f0569e``, which adds that mend, the testbench's
  held-record case, the partition's ``false_match`` run and the first
  run's ``runs/signoff.csv``, ran with ``SIGNOFF_ARGS=--release`` from
  05:53 to 07:10 (77 minutes). Both configurations said SIGNOFF PASS with
  the release bars, every own check passed, and the closing ECO's netlist
  was proved equal to the routed top. Its layouts, netlists, Liberty
  views, SPEF and LEF equal the first run's byte for byte.

The layout stages of the first run took 95 s for the partition and 319 s
for the top up to its routed database, with the closing ECO after them.
Its sign-off runs took 694 s for the partition and 2,659 s for the top
(the longest check of each, gatesim and drc).

2 Sign-off
==========

The second run's verdicts are listed below. Each run judged ``lock``
against the locked limits beside the clone and ``record`` against the
first run's figures, with the release bars: nothing may be open.

.. code-block:: text

   SIGNOFF PASS iwq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS helvite_iwq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  checks
   PASS  macro places: 8 macros where the start had them

The checks not applicable are ``frozen`` (the configurations freeze
nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view
is listed), ``levels`` at the partition (no hardened block inside) and
``faults`` (none listed). The goals held: die areas of 14,009 and 185,587
um2 within 14,010 and 185,770 um2, and at the top the throughputs (0.9995,
1.0 and 0.5 lines a cycle), a snoop latency of 8 cycles and 1.0 record
read a line. The mutants were 29 of 30 and 19 of 20 in control logic at
the partition, and 30 of 30 and 19 of 20 at the top.

3 Figures
=========

The figures of revision D0 are listed in the table below, from sign-off
and the own checks. Slacks are in ps.

=============================================  ==================  ==================
Figure                                         iwq_part            helvite_iwq
=============================================  ==================  ==================
Setup / hold WNS                               +78.2 / +4.6        +23.8 / +3.3
Worst transition (limit 110 ps)                97.4                98.5
Power at the workload, TT                      73.95 mW            614.2 mW (block)
Static IR drop                                 0.80%               1.47%
Cell area, standard cells                      3,903.9 um2         7,045.2 um2
Synthesized cells                              20,459              15,614
Utilization (own check)                        52.4%               n/a
Clock skew at the registers                    51.7 ps             30.4 ps
Lines and branches covered                     100% / 100%         100% / 100%
=============================================  ==================  ==================

The own checks gave the block's figures, the same in both runs: flat timing
across the hierarchy with setup +32.4 ps (func, SS) and hold +1.7 ps
(func, FF), +8.1 ps in shift at FF; SLVT 3.31% of the block's cells; hold
buffers 3.84% of its cell area (1,818 in each partition); IR drop 2.27%
over both levels; scan shift through all 36 chains, with two lockup
latches in chain 34; the four-state reset check on both levels' RTL and
netlists; a snoop latency of 4 cycles in the partition's RTL and netlist;
the integration SDC's crossings bounded at 1,176.5 ps; and 16 and 32 spare
groups. The closing ECO changed 12 of 59,783 cells (0.020%) and its
netlist was proved equal to the routed top.

The workload run made 36,314 record reads for 18,140 lines and 17
replays, 1.000 a line, as in release 1.1 (36,330).

4 Not checked
=============

- The commits after ``0f0569e`` change only documents, comments, run
  records and pictures. ``make signoff`` ran once more at ``d06aa4f`` on
  a replaced machine (section 5). Its layouts were not compared byte for
  byte with the earlier runs', since their build folders went with the
  old machine; its figures equal them.
- The mutants of the top and the partition keep the survivors listed in
  the README; no design change was made for them.

5 Run on a replaced machine
===========================

A fresh clone of ``d06aa4f``, with the lock copied in (no file changed),
an empty build folder and an empty ``HOME``, ran ``make signoff
NUM_CORES=8 TOP_THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` from
11:25 to 13:25 (120 minutes). Its sign-off lines:

.. code-block:: text

   SIGNOFF PASS iwq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS helvite_iwq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  checks
   PASS  macro places: 8 macros where the start had them

``record`` passed against ``runs/signoff.csv`` at both levels. Every own
check passed with the figures of section 3: flat timing with hold +8.1 ps
in shift at FF, utilization 52.4%, SLVT 3.31%, hold buffers 3.84%, IR
drop 2.27%, and a closing ECO of 12 of 59,783 cells (0.020%), whose
netlist was proved equal to the routed top. The top's sign-off took
3,970 s, most of it in ``drc``.
