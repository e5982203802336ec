.. ===========================================================================
.. helvite_iwq_route_04.rst    Port buffers on the spine's ports
.. ===========================================================================

=====================================
helvite_iwq port buffers, run 04
=====================================

1 Cause and fix
===============

Sign-off run 01 failed ``electrical`` on run 03's layout::

    fail port_buffers: 5192 ports meet logic with no buffer or pad between: fab0_cmt_credit,
        fab0_gnt_valid, fab0_req_credit, fab1_gnt_valid, fab1_req_credit and 5187 more

``DONT_BUFFER_PORTS = 1`` had left every port without a buffer, the fabric
and APB ports on the spine's side edges too, which have rows beside them.
The flow now buffers the ports (``DONT_BUFFER_PORTS = 0``). The placer's
``buffer_ports`` passes over the nets that ``pins.tcl`` marks don't-touch,
the ports that run straight to the partition pin beneath them, so these
keep no buffer: a trial on the placed database put 293 input and 2,926
output buffers on the other ports and 9 on root-port and scan ports (the
eight ``rp{p}_ready`` through the reset gate, and one top chain).

The flow was rerun from the first placement stage. A second change let the
hold repair pad the partitions' scan inputs too (``scan_in[3]`` into
``u_part_0`` was left at +1.4 ps); the repair did not pad it, and the
routed database came out with the same slacks.

2 Result
========

::

    Total         13394516       2088384           15.59%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (241.7, 120.8) (244.0, 123.1) um: 102% of what detailed routing can fill
    [INFO DRT-0199]   Number of violations = 0.

Routed database, one session a corner, the committed SDC in each mode and
the flow's SPEF:

=====================  ==============  ==============
Figure                 Run 03          Run 04
=====================  ==============  ==============
Setup WNS, func, slow  +41.9 ps        +9.5 ps
Setup WNS, func, fast  +255.0 ps       +245.1 ps
Hold WNS, fast         +7.6 ps         +1.4 ps
Hold WNS, slow         +30.0 ps        +36.1 ps
Global route overflow  1               0
Router markers         0               0
Ports without buffer   5,192 (signoff) not counted
=====================  ==============  ==============

The worst setup path runs from ``u_stop_1.cmt_data_q[478]`` to
``fab1_cmt_data[478]`` through its new output buffer (-36.3 ps at global
route before the router's wires). The worst hold is ``scan_in[3]`` to
``u_part_0/scan_in[3]``, a port wired straight to the partition pin; every
other hold endpoint keeps 6.3 ps or more.

3 Not checked
=============

* B0's extra 5 ps of hold is not met on ``scan_in[3]`` into ``u_part_0``
  (+1.4 ps against +5).
* The ports over the partitions still have no buffer; sign-off's
  ``port_buffers`` item fails on them (signoff/pending).
