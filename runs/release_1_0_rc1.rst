Release 1.0, first build: both levels from a clean checkout
============================================================

This is the first build of release 1.0. Its top failed the sign-off
command's ``electrical`` check, so the top was built again (sixth and
seventh passes) and release 1.0 was built once more from a clean checkout
(``release_1_0``). Records written before that call this build
``release_1_0``.

The first build of release 1.0 was built from commit e73a5d4 in a fresh clone with an empty
``build/``, on one machine with 15 cores, by one command::

   make signoff THREADS=14 BACKEND_THREADS=14 TOP_BACKEND_THREADS=14 SIGNOFF_JOBS=12 \
     SIGNOFF_FLAGS="--release --record"

Every build step of both levels ran from synthesis to GDS, views and
hand-off, but the two sign-off steps stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your
own``, because the command takes ``--record`` and ``--release`` only in
separate runs. The sign-off runs were therefore made by hand in the same
folder, on the layouts that this command built, with the command lines of
the make file's sign-off steps: first ``--record`` and then ``--release``
for each level. The Makefile's note on releases was corrected in a later
commit. No file of the checkout was changed except
``runs/signoff.csv``, which the ``--record`` runs wrote.

The layout below is the top's ``build/top/final.odb`` of this run.

.. image:: release_1_0_rc1.png

Steps and wall time
-------------------

The times are wall-clock minutes on 14 threads (sign-off and the own checks
on their own counts). The slice's two sign-off runs (four jobs each) ran
beside the top's back end, which slowed its detailed route.

.. code-block:: text

   step                  start   minutes  result
   slice-backend         21:12   36.5     synthesis to GDS, views and scan bench (2 chains passed)
     synthesis to place          4.8      28,082 cells synthesized
     tree, shift hold            1.5
     route                       16.6     0 markers; setup +4.5 ps (SS) at the stage's end
     finish                      10.5     setup +10.2 ps (SS), hold +12.9 ps (FF), extracted
     GDS, views, scan bench      3.2
   slice-handoff         21:49   5.6      6 resolved SDC read back equal to their sources
   signoff-slice         21:54   0        SIGNOFF ERROR (--record with --release)
   top-backend           21:54   173.9
     synthesis to trunk          7.7      33,330 cells synthesized
     tree                        4.3      901 hold buffers
     shift hold                  1.3      1,141 hold buffers
     route                       60.5     0 overflow; setup +5.4 ps (SS), 682 hold buffers;
                                          detailed route 14,801 to 0 markers
     finish                      28.4     setup +10.0 ps (SS), hold -19.0 ps (FF) before the ECO
     ECO shift                   32.5     376 hold buffers, 6 scan delay buffers removed,
                                          782 nets routed over the whole die
     ECO func                    22.0     89 hold buffers, 17 threshold swaps, 220 nets in a
                                          295 x 35 um window; setup +7.9, hold +4.2 ps
     GDS, views                  2.4
     hand-off                    14.3     6 resolved SDC read back equal to their sources
   signoff-top           00:48   0        SIGNOFF ERROR (--record with --release)
   top-scan-sim          00:48   14.4     18 of 18 chains passed
   top-scan-sim-broken   01:03   14.3     chain 16 fails on the broken netlist, as it must
   checks                01:17   43.7     failed: ir-drop (could not run), boundary-timing
   checks-selftest       02:01   4.5      38 cases failed as they should

   make signoff: failed: signoff-slice signoff-top checks; 4 h 53 min (4:53:08), 644% CPU
   
   sign-off by hand (same folder)
   signoff srx_slice --record -j 4     22:08   18.6   SIGNOFF PASS, 27 passed
   signoff srx_slice --release -j 4    22:28   20.9   SIGNOFF PASS, 28 passed
   signoff srx_top --record -j 10      00:48   31.1   SIGNOFF FAIL, 28 passed, electrical failed
   signoff srx_top --release -j 12     01:20   29.4   SIGNOFF FAIL, 29 passed, electrical failed

Sign-off
--------

.. code-block:: text

   signoff run signoff/srx_slice.toml --release -j 4
   PASS  slack        30 of 30 items passed, 161 s
   PASS  electrical   13 of 13 items passed, 161 s
   PASS  clocks       13 of 13 items passed, 719 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1248 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srx_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   
   signoff run signoff/srx_top.toml --release -j 12
   FAIL  electrical   7 of 13 items passed, 366 s
           fail slew/func/SS: 4 pins over; worst fab_trunk_16218/A 0.3678 ns (at most 0.32),
                sram_u_control_u_train_x_u_macro_wclk_16609/A 0.3646 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst tap_buffer_east_outer_184740/A 0.346 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst tap_buffer_east_outer_184740/A 0.3417 ns (at most 0.32)
           (the same in shift mode)
   PASS  slack        36 of 36 items passed, 367 s
   PASS  clocks       13 of 13 items passed, 682 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1752 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL srx_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. code-block:: text

   flat timing of both levels (make check-flat-timing)
   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  unclocked flops  slice exceptions
   func   SS      7.9        0.0        22.8      0.0       0                112
   func   FF      149.9      0.0        4.1       0.0       0                112
   shift  SS      4815.9     0.0        5.0       0.0       0                8
   shift  FF      5308.8     0.0        4.1       0.0       0                8
   
   flat-timing      PASS
   clock-insertion  PASS   532.4 ps, skew 87.8 ps (SS); 344.7 ps, 70.6 ps (FF)
   regional-gates   PASS   latest 232.2 ps, spread 3.4 ps (SS); 150.1 ps, 3.8 ps (FF)
   gate-enables     PASS   177 gates; worst setup +25.9 ps (SS), worst hold +67.5 ps (FF)
   adc-skew         PASS   14.5 ps (SS), 6.1 ps (FF)
   slvt-share       PASS   15.4% slice, 12.8% top, 15.0% die
   utilization      PASS   56.94% slice; channels 11.976 um
   ir-drop          FAIL   cannot run, build/signoff/srx_top/report.json is missing
   clock-slew       N/A    no constraint limits the slew on clock paths
   boundary-timing  FAIL   views up to 7.6 ps optimistic at slice outputs (func SS, hold), and 38 more
   shift-d-inputs   PASS
   fourstate        PASS
   handoff          PASS   24 sessions
   
   ir-drop, run again after the top's --release run (make -f flow/checks.mk check-ir-drop)
   rail  slice worst  top worst  top part  top part from           sum
   VDD   0.282        1.070      0.828     top at u_slice5's pins  1.110
   VSS   0.261        0.982      0.827     top at u_slice5's pins  1.088
   PASS

Against the fifth pass
----------------------

The README's figures before this release came from the fifth pass, whose
layouts were built in steps with scripts of several commits. This run
repeats every stage from one commit, with two inputs that the fifth pass's
layouts did not have: the slice's views written by commit 8996944 (setup
checks at the kit's slowest input edge, derates added back to every input
check), and the slice's shift constraints with the hold of its
synchronizers' first-stage D inputs false (commit 8065d66).

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass (``top_signoff_5``)
     - release 1.0
   * - slice: setup (SS), hold (FF), sign-off
     - +9.5 ps, +12.9 ps
     - +11.5 ps, +13.0 ps
   * - slice: cells, cell area, power
     - 30,433, 3,963.5 um2, 9.87 mW
     - 30,414, 3,962.1 um2, 9.87 mW
   * - top: setup (SS), hold (FF), sign-off
     - +10.2 ps, +5.1 ps
     - +7.9 ps, +4.1 ps
   * - top: shift-mode hold at SS, sign-off
     - +22.0 ps
     - +1.8 ps (``hwdata[16]`` to the ``u_train_x`` SRAM's ``wdata_in[48]``)
   * - top: cells placed, cell area
     - 39,314, 5,692.6 um2
     - 40,061, 5,746.0 um2
   * - top: hold buffers (tree, shift, global route, ECO)
     - 2,411 (602, 696, 941, 172)
     - 3,188 (901, 1,141, 682, 465)
   * - ``clk_dsp`` insertion and skew across levels, SS
     - 515.6 ps, 65.9 ps
     - 532.4 ps, 87.8 ps
   * - regional gates, latest and spread, SS
     - 225.6 ps, 3.6 ps
     - 232.2 ps, 3.4 ps
   * - top static IR drop, VDD
     - 0.83%
     - 1.07%
   * - top power (workload, TT)
     - 121.7 mW
     - 121.8 mW
   * - top ``electrical``
     - passed
     - 4 pins over the slew limit at SS

The slice came out within 2 ps and 0.1% of the fifth pass. The top did
not, for two reasons that we can name and one that we have not analysed:

- The new views read the slice's input checks with their derates, so the
  top's tree and shift stages added 744 more hold buffers than before, and
  the global route's repair 259 fewer. Most of the growth is at the D
  inputs of the top's shift-mode crossings (711 buffers, 593 of them from
  ``hold_status`` to ``status_fab``), which no flop captures in shift mode.
- The clk_fab test mux (``_41113_``, AO21x1) drove one BUFx12f 67 um away
  on the fifth pass. In this build the tree stage also hung the
  ``u_train_x`` SRAM's clock line on the mux output (the nearest node that
  was early enough), and the second BUFx12f and 23 um of wire took all
  three pins of that net over 320 ps at SS. The east tap repeater moved
  13 um further east (303.4 um against 290.4 um), so the net that feeds it
  is 92 um long. The flow's finish and ECO reports list all four pins, and
  the ECO stage's ``repair_design`` leaves clock nets alone, so nothing
  repaired them. A timing session on the release's parasitics with the mux
  sized up to AO21x2 (SLVT) read 134.6 to 145.8 ps on its three pins; a
  BUFx12f in place of the tap repeater's driver read 339.0 ps, still over.
- The ``clk_dsp`` skew across both levels rose from 65.9 to 87.8 ps at SS
  (latest register 532.4 ps, ``u_gradient_reduce.e6_pair[460]``), still
  within 100 ps. We have not analysed why.

What failed or was not run
--------------------------

- The top's ``--release`` run fails on ``electrical`` (four pins over the
  slew limit, above). The fix belongs in the tree stage (a stronger clk_fab
  mux, and SRAM clock lines hung below a buffer rather than on the mux
  output) and in the tap repeaters' spacing, so the top must be built again
  from the tree stage. The row stands in ``signoff/pending``.
- ``make signoff`` failed on its two sign-off steps (the flags, above) and
  on ``checks``, where ``check-ir-drop`` could not run because the top's
  sign-off report was being rewritten by the ``--record`` run at the time.
  It was run again after the ``--release`` run and passed (1.11% VDD
  summed at a slice's pins). The copies in ``runs/reports/`` were then
  written by ``make -f flow/checks.mk reports-record`` in the same folder.
- ``check-boundary-timing`` fails its 3 ps tolerance, now on the views
  that commit 8996944 writes. The views read slice outputs up to 7.6 ps
  (hold) and 6.7 ps (setup) better than flat timing at SS, 3.9 ps and
  5.3 ps at FF; input hold up to 9.8 ps; the neighbour buses up to 41.7 ps
  (setup, FF); the scan pins up to 135.7 ps. On the fifth pass, with the
  older views, the worst were 64.7 ps (input setup) and 94.5 ps (neighbour
  setup), which are now 1.8 ps and 33.1 ps at SS. Flat timing of both
  levels is met in both modes.
- The runs shared the machine: the slice's sign-off runs (four jobs each)
  ran beside the top's tree and route stages, and the top's ``--record``
  run beside the scan benches and the own checks, so the wall times of
  those steps are longer than alone. Thread counts were fixed, so the
  layouts do not depend on it.
- Besides the steps above, only read-only sessions opened the build: the
  layout picture, the hold-buffer classes and the slew probe.
