.. ===========================================================================
.. helvite_iwq_slack_01.rst    Why the top's setup figure moved between runs
.. ===========================================================================

=====================================================
helvite_iwq setup figures of sign-off runs 03 and 05
=====================================================

1 Question
==========

On the layout of routing run ``helvite_iwq_route_08``, the record of sign-off
run ``helvite_iwq_signoff_03`` gives the top's worst setup slack as +150.4 ps
(func, SS), and runs ``helvite_iwq_signoff_04`` and ``05`` give +64.4 ps on
the reset into partition 2. The layout, the partition views and the SDC were
the same in all three runs.

2 Cause
=======

The slack table of run 03 was read by hand from the first path of each
corner's ``setup.rpt``, and the reports list the path groups in a fixed
order: the group ``path delay`` first, then ``core_clk``, then ``pclk``. The
group ``path delay`` holds the paths under the SDC's ``set_max_delay``
exceptions between ``pclk`` and ``core_clk`` (1176.5 ps, clock latency
ignored), which are not the worst. The figures that sign-off records
(``setup_slack_*`` in ``report.json``) take the worst of all groups, and
runs 04 and 05 quote those.

Run 03's own reports are gone with the machine that ran them. The reports of
run 05 (same layout, ``build/signoff/helvite_iwq/timing``) give exactly the
five figures of run 03's table as their first paths, as the table below
shows, and the recorded figure beside them.

=======  ======  =============================  ======================  =================
Mode     Corner  Run 03 table, ps               First path of run 05,   Worst of run 05
                                                group ``path delay``    (recorded), ps
=======  ======  =============================  ======================  =================
func     SS      +150.4                         +150.4                  +64.4
func     TT      +468.9                         +468.9                  +216.0
func     FF      +644.1                         +644.1                  +290.0
shift    SS      +4710.5                        +4710.5                 +4710.5
shift    FF      +5360.6                        +5360.6                 +5360.6
=======  ======  =============================  ======================  =================

The first path of func SS and the worst one are these::

    Startpoint: u_apb_regs.u_slave.request_port[0]$_DFFE_PP_ (pclk)
    Endpoint:   u_apb_regs.u_block.hold_q[1]$_DFFE_PP_ (core_clk)
    Path Group: path delay            1.1765 max_delay   0.1504 slack (MET)

    Startpoint: u_reset_ctrl.part_rst_q[2]$_DFF_P_ (core_clk)
    Endpoint:   u_part_2 (core_clk)
    Path Group: core_clk             -0.6205 library setup time   0.0644 slack (MET)

The worst path is a core_clk path that no exception touches. Its setup time
of 620.5 ps is the partition view's check at ``core_rst_n``, which carries
the partition's own reset fan-out. Hold was read from the worst path in run
03 as in run 05 (+11.3 ps at FF), since ``path delay`` holds no hold checks
(``set_false_path -hold`` on both crossings).

3 Outcome
=========

No figure moved: one layout gives one set of figures, and +64.4 ps is the
top's setup slack on it. Run figures are quoted from sign-off's recorded
figures (``runs/signoff.csv`` and ``report.json``) from now on, never from
the first lines of a report, and the record of run 03 carries a note to
that effect.

The row of routing run ``helvite_iwq_route_08`` in ``runs/runs.csv`` had
taken the same +150.4 ps and now gives +64.4 ps.
