.. ===========================================================================
.. helvite_iwq_signoff_05.rst    Whole top sign-off of make signoff, fresh clone
.. ===========================================================================

=================================================
helvite_iwq sign-off from a fresh clone, run 05
=================================================

1 Run
=====

``signoff run signoff/helvite_iwq.toml -j 13 --record`` ran whole, both
modes and every corner, ``drc`` included, as the second sign-off step of
``make signoff`` in a fresh clone of commit ``e2ad0bd`` (record
``rebuild_02``). It read the top and the partition views that the same
command had built and the partition's report of run ``iwq_part_signoff_04``,
and took 2,952 s. The verdict was SIGNOFF PASS, 28 checks passed and six not
applicable. It is the top's first complete sign-off run on its final layout.

``lock`` was not applicable in the clone, whose folder has no locked limits
beside it. In the working checkout the same configuration passed ``lock`` on
the same layout (run ``helvite_iwq_signoff_04``).

2 Report lines
==============

::

    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        42 of 42 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  bench        15 of 15 items passed, 666 s
    PASS  gatesim      22 of 22 items passed, 715 s
    PASS  coverage     4 of 4 items passed, 719 s
    PASS  power        4 of 4 items passed, 790 s
    PASS  lvs          7 of 7 items passed, 937 s
    PASS  ir           2 of 2 items passed, 1546 s
    PASS  routing      6 of 6 items passed, 1633 s
    PASS  mutants      2 of 2 items passed, 2254 s
            note: survivor 11 (all): rtl/lib/iwq_regfile.sv:15: u_part_5.u_commit.go_q stuck at 1 at pin ren_in of u_part_5.g_data[7].u_data.u_macro
            note: survivor 101 (control): rtl/part/iwq_snoop_match.sv:112: 'free_index == 7'(i)' stuck at 1, in the logic of u_part_6.u_snoop_match.g_entry[121].free_sel
    PASS  exceptions   3 of 3 items passed, 2937 s
    PASS  clocks       16 of 16 items passed, 2937 s
    PASS  constrained  19 of 19 items passed, 2939 s
    PASS  drc          3 of 3 items passed, 2946 s
            note: the deck ran on 378 of the die's 1890 windows; --seed draws others
            note: 772269 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  sdc          23 of 23 items passed, 2952 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS helvite_iwq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Size, structure, placement, design, crossings, rtl, parasitics, corners,
grid and macros passed too.

3 Figures
=========

The 17 recorded figures, the slack table and the figures of run
``helvite_iwq_signoff_04`` recur unchanged: setup +64.4 ps (func SS, the
reset into partition 2), hold +11.3 ps (func FF, ``fab3_snp_addr[32]``),
0 drc violations in 258 rules on 378 windows, static drop 1.27% on VDD and
1.32% on VSS against 2.0%, 614.7 mW on the workload at TT, core clock port
skew 22.5 ps at SS against 58.8 ps, worst slew 84.5 ps at SS against
160 ps, 1,254,514 um of wire and no open or short. ``runs/signoff.csv``
came out the same file as in the working checkout's run.

4 Unchecked and open
====================

- Two mutants survived, as in run 04 (the data macro's read enable held at
  1, and the free decode of one snoop entry held at 1 while the entry is in
  the launch window). No test at the pins can see either; the check passed
  its bar.
- ``crossings`` lists ``core_rst_n`` with a reason and does not verify it.
- The B0 ECO has not been made.
