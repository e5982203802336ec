.. ===========================================================================
.. bench_01.rst    Testbench runs, workload figures and the credit loop
.. ===========================================================================

=======================
Testbench, run 01
=======================

1 Runs
======

The self-checking testbench was built in Verilator (``--binary --timing``)
on the RTL and run with each of its ten plusargs, as sign-off's bench check
does. Every run ends with BENCH PASS. The figures below were printed by the
local build on the RTL and bench of the commit that adds this
record; sign-off's own bench check on both configurations gave the same
FIGURE lines.

================================  ========  ==================================================
Run                               Cycles    Printed
================================  ========  ==================================================
``workload``                      4,725     0.9995 / 1.0 / 0.5 lines a cycle, snoop latency 8
``snoop_storm +seed=3``           2,976     1,039 snoops, 925 with hit, 21 with ahead
``core_reset``                    4,999     0 errors
================================  ========  ==================================================

2 Workload
==========

Phase 1 keeps one port of each pair busy and phase 2 both ports of every
pair, each over 2,000 cycles after the first commit, while the fabric
snoops lightly. The workload printed::

    workload: 42 uncontended snoops, 19 snoop hits, 18 deep in a queue, 19 replays
    FIGURE port_lines_per_cycle 0.9995
    FIGURE stop_lines_per_cycle 1.0000
    FIGURE pair_port_lines_per_cycle 0.5000
    FIGURE snoop_latency_cycles 8

The 18 snoop hits deep in the queues and their 19 replays cost no measurable
commit rate, which covers review finding R4: a waiting replay takes the
record port ahead of the commit engine, and the commit engine loses one read.

3 Credit loop
=============

The first workload run on the assembled RTL printed
``port_lines_per_cycle 0.7995``: a busy port's ``rp_ready`` fell one cycle in
five and its request slots went empty one cycle in five. The request credit
loop from the partition's request output register through the top's buffer
and back was five cycles, because the top returned a credit one edge after
the buffer entry was freed. Four credits then carry four requests in five
cycles. The credit return now sends the credit at the edge after the transfer
is taken, the loop is four cycles, and the figure is 0.9995 (finding R13).

=============================  ========  ========
Figure                         Before    After
=============================  ========  ========
``port_lines_per_cycle``       0.7995    0.9995
``stop_lines_per_cycle``       1.0000    1.0000
``pair_port_lines_per_cycle``  0.5000    0.5000
``snoop_latency_cycles``       8         8
=============================  ========  ========

4 Not covered
=============

The bench does not vary ``DEPTH`` (it runs at 128 only) and does not test
counter wrap.
