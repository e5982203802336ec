.. ===========================================================================
.. helvite_iwq_place_08.rst    Reset synchronizer held at the spine centre
.. ===========================================================================

=============================
helvite_iwq placement, run 08
=============================

1 Change
========

Run 07's configuration, with the core reset synchronizer's two flops and
their tie cells held in a region 20 x 20 um at the spine centre. The flow
was run again from global placement.

2 Result
========

Worse in every figure: worst slack -258 ps, TNS -3,683 ps, 53 endpoints
under +20 ps. The synchronizer sat at (341.7, 121.9) um as asked, but the
reset's test bypass multiplexer, which also reads ``core_rst_n`` and
``test_mode`` on the west edge, stayed near those pins, so the synchronized
reset ran from the centre to the west edge and back to the east edge::

    -257.6  u_reset_ctrl.u_core_sync.stage2_q (341.7, 121.9)
            -> fab2_cmt_valid port (701.5, 143.5), 26 cells
    -121.3  core_rst_n port (0.0, 113.9)
            -> fab2_cmt_valid port (701.5, 143.5), 30 cells

The snoop broadcast register also moved to the west end (21.0, 98.4 um),
and stop 2's snoop path to it failed by 112 ps.

======================  ==========  ==========
Figure                  Run 07      Run 08
======================  ==========  ==========
Worst slack             -63.4 ps    -257.6 ps
TNS                     -576 ps     -3,683 ps
======================  ==========  ==========

3 Decision
==========

The region was taken out again. The reset that gates the transfer outputs
starts at ``core_rst_n`` on the west edge in both its clocked and its
asynchronous form, and no placement of the synchronizer alone shortens both.
Run 09 repeats run 07's configuration as the final placement of this set.
