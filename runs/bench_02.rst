.. ===========================================================================
.. bench_02.rst    A core reset with a snoop response in the output register
.. ===========================================================================

===========================================================
Testbench, run 02: a snoop response at the core reset edge
===========================================================

1 Test
======

Helvite-IWQ interface, section 7.1, requires every fabric output to be 0
from the fourth edge after ``core_rst_n`` falls until the first transfer on
its channel after the release. The valid outputs are gated by each stop's
reset synchronizer, which rises in cycle 1 after release, two edges before
the stop's own pipelined reset ends in cycle 3. A valid register that kept
its value through the reset would show in cycles 1 to 3 after release.

The testbench has two additions for this:

- At every release, in every run, ``fab{s}_req_valid``,
  ``fab{s}_cmt_valid`` and ``fab{s}_srsp_valid`` must be 0 up to cycle 4
  after release, and a high or unknown value fails the run. No partner
  credit is sampled before edge 5, so no transfer can begin earlier.
- Run ``core_reset`` ends with twelve short core resets, three on each
  stop. Each sends one snoop to an idle block and lets the reset fall so
  that the second edge after the fall, the last before the stop's
  synchronous reset acts at the third, is the edge at which the snoop's
  response is loaded into the stop's output register (8 cycles after the snoop, as the
  scoreboard holds every uncontended snoop). The other two resets on each
  stop fall one cycle earlier and one cycle later. The run fails if a
  response came before the fall, if the dropped snoop is answered after
  the release, or if a stop had no reset on time. Traffic then flows for
  200 cycles, so that the register files' reads are checked after the
  last reset.

The reset timing comes from the snoop latency at the pins and the reset
tree's depth in the specification; the testbench does not look inside the
block, so it cannot see the register itself.

2 Results
=========

Both were run with sign-off's bench options (Verilator, ``--binary
--timing``, ``--x-initial unique``) on the commit that adds this record.
The faulted copy is that commit's RTL and testbench in a scratch folder,
with line 218 of ``rtl/top/iwq_stop_if.sv``, ``srsp_valid_q <= 1'b0;`` in
the reset arm of the output registers, replaced by an empty statement.

======================  ==============================================================
RTL                     Run ``core_reset``
======================  ==============================================================
As committed            BENCH PASS in 6,131 cycles; ``response at reset: 4 of 4 stops
                        with the fall timed for the response's output edge``
Faulted copy            Fails at cycle 5,701: ``valid outputs in cycle 1 after release:
                        req 0000 cmt 0000 srsp 0001`` (stop 0, the first reset on time)
======================  ==============================================================

Two further faulted copies, each with one of the other two valid registers
of the same reset arm (``req_valid_q`` on line 216, ``cmt_valid_q`` on
line 217) losing its reset, were run through all twelve runs. Each fails
only run ``core_reset``, at cycle 371, the release after its first
mid-traffic reset: ``req 1111`` and ``cmt 1111`` in cycle 1 after release.
The other eleven runs pass on them.

Sign-off's bench, coverage and mutants checks of ``helvite_iwq`` were run
in the working checkout with the new testbench (``--only
lock,design,bench,coverage,mutants``). Their results are listed below.

=====================  ==================================================================
Check                  Result
=====================  ==================================================================
bench                  PASS, 16 of 16 items; the twelve runs simulate for 13.1 s together
                       (``entries`` 4.7 s, ``review_cases_2`` 1.8 s, ``core_reset`` 1.2 s)
coverage               PASS, 4 of 4 items
mutants                PASS, 2 of 2 items: 30 of 30 caught in the draw over all modules
                       (one set aside by sign-off's rule and redrawn), 19 of 20 in control
                       logic; the survivor is number 102, the free decode of snoop entry
                       121, as before
=====================  ==================================================================

The partition's testbench, its unit benches and the APB unit bench are
unchanged and were not run again for this record.

3 Full sign-off
===============

A fresh clone of ``dad477e``, the commit that completes this record's
sections 1 and 2, with an empty build folder and an empty ``HOME`` beside
the locked limits, ran ``make signoff NUM_CORES=8 TOP_THREADS=8
SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` from 04:45 to 06:02 (4,645 s).
Its sign-off lines:

.. code-block:: text

   SIGNOFF PASS iwq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS helvite_iwq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  checks
   PASS  macro places: 8 macros where the start had them

At the top, ``bench`` passed 16 of 16 items and ``gatesim`` 24 of 24, so
the new runs passed on the synthesized and the final netlists from
sign-off's random and all-ones starts. Every own check passed, and the
figures are those of release 1.2 (record release_03, section 3): setup and
hold +78.2 / +4.6 ps at the partition and +23.8 / +3.3 ps at the top,
SLVT 3.31%, hold buffers 3.84%, IR drop 2.27%, and a closing ECO of 12 of
59,783 cells (0.020%) whose netlist was proved equal to the routed top.
