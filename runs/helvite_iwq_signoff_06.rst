.. ===========================================================================
.. helvite_iwq_signoff_06.rst    Top sign-off on the 52% outline
.. ===========================================================================

===============================================
helvite_iwq sign-off on the 52% outline, run 06
===============================================

1 Run
=====

``signoff run signoff/helvite_iwq.toml -j 10 --record`` judged the layout of
routing run ``helvite_iwq_route_09`` (run 14's build) whole, ``drc`` on all
its windows included, after partition sign-off run ``iwq_part_signoff_06``
had passed, with the locked limits beside the checkout. It took 57 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1933 s
    PASS  drc          3 of 3 items passed, 3416 s
            note: 672348 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS helvite_iwq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Figures
=========

The figures of this run are compared with those of run 05 on the earlier
outline in the table below.

==============================  ======================  ======================
Figure                          Run 05 (695.1 x 270.0)  Run 06 (690.1 x 268.9)
==============================  ======================  ======================
Die area                        187,674 um2             185,587 um2
Setup WNS, func SS              +64.4 ps                +82.5 ps
Setup WNS, func TT / FF         +216.0 / +290.0 ps      +243.7 / +305.7 ps
Hold WNS, FF                    +11.3 ps                +12.2 ps
Worst slew, SS                  84.5 ps                 107.1 ps
Static drop VDD / VSS           1.27% / 1.32%           1.46% / 1.20%
Power, workload at TT           614.7 mW                613.9 mW
Core clock skew, SS             n/a                     18.2 ps
DRC violations                  0                       0
==============================  ======================  ======================

The worst transition is on ``load_slew29281/A``, the net from the south
strip to the spine that the flow's report put at 110.9 ps (record
``helvite_iwq_route_09``). Sign-off's extraction gives 107.1 ps at SS, 103.4
ps at TT and 102.1 ps at FF, within the 110 ps that A0 keeps on the top's
nets (design review, R12). The drop is taken at the 648 source points of
each rail that the bump plan gives on this die.

3 Unchecked and open
====================

- Two mutants survived in this run's checkout: the data macro's read
  enable held at 1, which the testbench's macro read counts now catch, and
  the free decode of snoop entry 121 held at 1, which no test can reach
  (design review, R18 and the README).
- The B0 ECO had not been run on this layout.
