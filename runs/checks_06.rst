.. ===========================================================================
.. checks_06.rst    Flat timing of the closed A0 top
.. ===========================================================================

=======================================
Flat timing of the closed A0 top, 06
=======================================

1 Run
=====

``make checks-flat`` (3 jobs) ran in the working checkout at commit
``3371f7e``'s files, on the partition of routing run iwq_part_route_06 and
the top after the A0 closing ECO of record helvite_iwq_close_01. It took
419 s and passed::

    flat_hold_wns_ps_func_slow 19.1
    flat_hold_wns_ps_func_fast 3.2
    flat_hold_wns_ps_shift_slow 39.7
    flat_hold_wns_ps_shift_fast 5.9
    PASS  flat timing: setup and hold met in 2 modes at 2 corners (routed top)

2 Figures
=========

======================================  ====================  ====================
Figure                                  Run 05                Run 06
======================================  ====================  ====================
Flat setup, func SS / FF                +70.7 / +284.5 ps     +70.7 / +284.5 ps
Flat hold, func SS / FF                 +15.5 / -10.2 ps      +19.1 / +3.2 ps
Flat hold, shift SS / FF                +16.0 / -7.4 ps       +39.7 / +5.9 ps
Flat hold across a partition's pins     +7.8 ps or more       +7.8 ps or more
======================================  ====================  ====================

The worst hold end at the fast corner is now one that the ECO padded to
its 3 ps aim. Hold across the partitions' pins is unchanged, the worst on
the root-port inputs of partition 3 (``rp3_be[34]``, +7.8 ps), which the
closing ECO does not touch. The other own checks were not run again here;
the release run of the same layouts runs all of them.
