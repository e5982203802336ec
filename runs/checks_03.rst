.. ===========================================================================
.. checks_03.rst    Own checks on the rebuilt partition and top
.. ===========================================================================

=======================
Own checks, run 03
=======================

1 Run
=====

The project's own checks (``make checks`` and its parts) were run on the
partition of routing run ``iwq_part_route_04`` and the top of routing run
``helvite_iwq_route_08`` (``build/*/final``), after each level's clock report.
The first ``make checks`` read the top's layout before its last rebuild from
the tree. Flat timing, the top's scan shift, the SLVT and hold-buffer shares
and the clock report were run again on the final top
(``make checks-flat checks-scan-top checks-slvt checks-hold checks-clock``),
but not the IR split, which reads the top's sign-off report, and that run
was stopped before it wrote one.

2 Results
=========

The results are listed in the table below, one line each as the scripts
print them.

===========================================  =====================================  ========
Check                                        Result                                 Verdict
===========================================  =====================================  ========
Scan shift, partition                        4 chains, every bit out                pass
Scan shift, top                              36 chains, every bit out               pass
Control outputs after reset, four states     7 (partition), 42 (top), RTL and       pass
                                             netlist, known from 50 ns
Flat timing, setup, func slow / fast         +57.6 ps / +276.2 ps                   pass
Flat timing, hold, func slow / fast          +27.9 ps / +4.5 ps                     pass
Flat timing, shift, hold slow / fast         +33.2 ps / +6.3 ps                     pass
Partition utilization                        51.3% (target 52% within 3 points)     pass
SLVT share of cells                          block 2.88%                            pass
Hold-buffer share of cell area, A0           partition 2.88%, top 3.48%,            pass
                                             block 3.00%
IR drop, partition / top                     0.80% of 1.0% / not run                fail
Snoop latency in the partition               4 cycles, RTL and netlist              pass
Clock tree, partition, slow                  249.0 ps mean, 59.2 ps skew                reported
Clock tree, top, slow                        504.6 ps mean, 43.0 ps skew,           reported
                                             partitions' latest +18.9 to +28.2 ps
===========================================  =====================================  ========

The hold-buffer target applies after B0. The figures above are those of A0,
which leaves the B0 ECO its room. Flat hold at the fast corner, +4.5 ps in
func, is below the 5 ps that B0 adds to the hold uncertainty, so the ECO has
hold to repair across the partition boundary.

The clock check first failed on the top's report, whose register line names
the clock ahead of the word registers and which has no macro pins line. The
script now reads that line and the partitions' latest registers.

3 Not checked
=============

Flat timing left 92 drivers without extracted parasitics in every mode and
corner (the script prints them); their nets were timed with no wire.
