Release 1.1: both levels from a clean checkout
===============================================

Release 1.1 was built by ``make signoff`` in a fresh clone with an empty
``build/`` (a link to an empty folder), on one machine with 15 cores::

   make signoff THREADS=14 BACKEND_THREADS=14 TOP_BACKEND_THREADS=14 SIGNOFF_FLAGS=--record

The command was run three times in the same folder, since the first two
runs stopped on faults of the flow that this release brought (below). Each
later run reused the stages whose inputs' content was unchanged, by the
flow's stage hashes, so every layout comes from one pass of each stage.
The commits:

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
     - when it entered the folder
   * - 51b0018
     - (the clone)
     - 03:54, first run started
   * - 09da4c2
     - own checks' scripts and the specification only: the flat and
       boundary sessions count the port budgets from a top register
     - 04:22, during the slice's route stage, before any step had read
       those files
   * - 1ec4979
     - top hand-off Liberty: only the constraints' top-level derates
     - 06:53, second run
   * - 269576f
     - top hand-off: the TT slice view named as an input of its sessions
     - 07:01, third run, which gave the figures below
   * - 574696d
     - boundary check: views sessions take the worst path through each pin
     - 08:07, the boundary sessions and ``check-boundary-timing`` run again
       by hand

The layout below is the top's ``build/top/final.odb`` of this run
(``make -o build/top/final.odb build/top/final.png``).

.. image:: release_1_1.png

Steps and wall time
-------------------

Wall-clock minutes, read from ``make signoff``'s console and the stage
files' times of writing.

.. code-block:: text

   first run (51b0018, then 09da4c2)
   step                  start   minutes  result
   slice-backend         03:54   39       synthesis to GDS, views and scan bench (2 chains passed);
                                          the finish stage met DRT-1231 and its recovery routed clean
   slice-handoff         04:34   5        passed
   signoff-slice         04:40   10       SIGNOFF PASS srx_slice, 26 passed (--record; lock N/A, see below)
   top-backend           04:34   130      failed in the hand-off Liberty, every stage before it passed
     synthesis                   0.8      33,330 cells synthesized (synth_stat.txt)
     floorplan to trunk          7.1
     tree, shift hold            10.6
     route                       31.6     global route without overflow, then detailed route
     finish                      40.8     attempt 1 stopped on DRT-1231 (u_train_ref.fifo_x[3][29]/D),
                                          attempt 2 routed with 0 markers
     ECO shift                   21.1     49 hold buffers and 6 slew buffers, 13 scan delay buffers removed,
                                          129 nets routed over the whole die (18.0 min); 1,054 port delays moved
     ECO func                    14.3     5 threshold swaps kept, 3 cells; 22 nets routed in a window of
                                          316.9 x 22.8 um (6.1 min); setup +10.2 ps (SS)
     GDS                         1.0
     hand-off Liberty            2.3      stopped: "derates.sdc, 7 can't read "cell"" at SS, TT and FF
   stopped at 06:52 during signoff-top and the check sessions

   second run (1ec4979)
   top-backend           06:54   5        Liberty written at SS, TT and FF; the hand-off's TT sessions
                                          stopped: "no slice view for TT in build/top/slice_views"
   stopped at 07:00 during signoff-slice

   third run (269576f)
   slice-backend         07:01   1        stages reused; scan bench 2 of 2 chains passed
   slice-handoff         07:02   0        reused
   signoff-slice         07:02   11       SIGNOFF PASS srx_slice, 26 passed (--record)
   top-backend           07:02   8        hand-off written, its sessions passed
   top-scan-sim          07:13   11       18 of 18 chains passed (the new chain order)
   top-scan-sim-broken   07:13   11       17 passed, 1 failed, as it must
   signoff-top           07:13   25       SIGNOFF PASS srx_top, 28 passed (--record; lock N/A)
   check-sessions        07:13   17       flat, boundary, floorplan and hand-off port sessions
   checks                07:39   7        failed: boundary-timing; every other check PASS (clock-slew N/A)
   checks-selftest       07:39   4        every case failed or stopped as it should
   make signoff: failed: checks; 44 min (07:01:20 to 07:46)

   by hand
   signoff srx_slice --release -j 4   04:56  20  SIGNOFF PASS, 28 passed (a6a90b7, beside top-backend)
   signoff srx_top --release -j 10    07:41  26  SIGNOFF PASS, 30 passed (2169bee, beside checks)
   boundary sessions, check           08:07  14  check-boundary-timing PASS (574696d)

The two ``--release`` runs were made in a second clone at ``/work``
(``build/`` linked to the same folder), because sign-off compares the
locked limits only from there: the ``--record`` runs in the release clone
under ``/var/cache`` reported ``lock`` as N/A ("there is no lock, so
nothing was compared"), the ``--release`` runs passed it. The clone was at
the commits that hold the ``--record`` runs' figures in
``runs/signoff.csv`` (a6a90b7 for the slice, 2169bee for the top), so that
``record`` compares against this build; a6a90b7 lacks the two hand-off
fixes, which the slice's sign-off does not read.

The two faults that stopped the first runs came with this release's top
hand-off Liberty: its writer took the indented ``set_timing_derate`` lines
of the slice views' loop in the top's constraints into a file of their own,
and the TT slice view had been put in place only by release 1.0's views
stage, which the flat writer replaced. Neither was met in the trial runs,
which did not reach the views stage.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srx_slice.toml -j 4 --release --out build/signoff_release/srx_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 326 s
   PASS  slack        30 of 30 items passed, 328 s
   PASS  clocks       13 of 13 items passed, 419 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 776 s
   PASS  drc          3 of 3 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 871 s
   PASS  record       18 of 18 items passed, 0 s
   (and 19 more checks passed)
   figures: synth_cells=28082 die_area_um2=7394.6 core_area_um2=7014.7 cell_area_um2=3939.3
            wire_length_um=1.3037e+05 power_mw=9.9542 period_ns=0.888 setup_slack_ns=0.003785
            hold_slack_ns=0.010712 timed_endpoints=10938 exceptions=17 excepted_endpoints=122
   SIGNOFF PASS srx_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/srx_top.toml -j 10 --release --out build/signoff_release/srx_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        36 of 36 items passed, 235 s
   PASS  power        13 of 13 items passed, 316 s
   PASS  clocks       13 of 13 items passed, 471 s
   PASS  routing      6 of 6 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 1485 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   (and 18 more checks passed)
   figures: synth_cells=33318 die_area_um2=94124 core_area_um2=92702 cell_area_um2=5632.7
            wire_length_um=5.0447e+05 power_mw=122.53 period_ns=0.888 setup_slack_ns=0.009931
            hold_slack_ns=0.004988 timed_endpoints=27642 exceptions=23 excepted_endpoints=1380
   SIGNOFF PASS srx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs gave the same figures and wrote them to
``runs/signoff.csv``. The slice's worst setup is +3.8 ps at SS (an input
behind its port buffer) and its worst hold +10.7 ps; the top's +9.9 ps and
+5.0 ps.

Own checks
----------

From the third run's ``checks`` step, but ``boundary-timing``, which is
given both as that step read it and as run again at 574696d on the same
layouts.

.. code-block:: text

   flat timing of both levels (make check-flat-timing)
   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  unclocked flops  slice exceptions
   func   SS      9.9        0.0        16.4      0.0       0                112
   func   FF      153.0      0.0        5.0       0.0       0                112
   shift  SS      4769.2     0.0        16.4      0.0       0                8
   shift  FF      5302.2     0.0        5.0       0.0       0                8

   flat-timing      PASS
   clock-insertion  PASS   509.5 ps, skew 61.1 ps (SS); 334.7 ps, 43.0 ps (FF)
   regional-gates   PASS   latest 220.9 ps, spread 4.3 ps (SS); 139.2 ps, 4.7 ps (FF)
   gate-enables     PASS   worst setup +76.9 ps (SS), worst hold +53.5 ps (FF)
   adc-skew         PASS   12.1 ps (SS), 4.8 ps (FF)
   slvt-share       PASS   15.5% slice, 13.9% top, 15.2% die
   utilization      PASS   56.61% slice; channels 11.976 um
   ir-drop          PASS   1.062% VDD, 1.121% VSS summed at u_slice5's pins
   clock-slew       N/A    no constraint limits the slew on clock paths
   boundary-timing  FAIL   (269576f) to_other setup at func and shift SS: views 14.2 ps above flat
                           at u_slice1/eb_error; every other row within 3 ps or pessimistic
                   PASS   (574696d, the same layouts) every row at most -0.2 ps, see below
   clock-spread     PASS   SS late 1.1001 of the arc (grad_out[127]), early 0.9036 (nbr_out[1])
   shift-d-inputs   PASS
   fourstate        PASS
   handoff          PASS   24 sessions; top ports with the hand-off Liberty against flat:
                           largest difference 0.0 ps in every group at SS and FF

The boundary row: a probe in the views session at func SS
(``report_checks -through u_slice1/eb_error``) gives the worst path
through the view's pin 404.1 ps of slack, where the pin's slack property,
which the check read, gives 429.2 ps; flat timing gives 415.0 ps both
ways. The view is therefore 10.9 ps pessimistic there, and the row came
from the check's reading: a vertex slack at a view's output that is better
than the worst path through it. At 574696d the views sessions take the
worst path through each pin (about 3 minutes a session); the flat sessions
keep the vertex slacks, since a path search per pin was about 50 times as
slow flat. Run again on this build's layouts, every row is within the
tolerance:

.. code-block:: text

   class        check  mode   SS     FF
   to_spine_e6  setup  func   -10.7  -6.4
   to_spine_e6  hold   func   -3.5   -3.1
   to_gather    setup  func   -10.2  -6.3
   to_gather    hold   func   -3.0   -2.9
   to_other     setup  func   -10.5  -6.5
   to_other     hold   func   -3.0   -3.0
   into_slice   setup  func   -0.5   -2.1
   into_slice   hold   func   -1.9   -0.8
   neighbour    setup  func   -3.4   -6.8
   neighbour    hold   func   -4.5   -4.0
   scan         setup  func   -9.3   -6.1
   scan         hold   func   -6.8   -3.4
   (shift mode alike; largest shift-mode row: into_slice hold at FF, -0.2)
   PASS

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (957a626)
     - release 1.1
   * - slice driver-to-pin resistance, largest; ports over 300 Ohm
     - 2,368.7 Ohm (eb_depth[1]); 184
     - 293.7 Ohm (adc_data[2]); 0
   * - slice cells, utilization
     - 30,414; 56.94%
     - 30,284; 56.61%
   * - slice setup (SS), hold (FF) in sign-off
     - +11.5, +13.0 ps
     - +3.8, +10.7 ps
   * - top cells placed
     - 40,758
     - 38,432
   * - top hold buffers (tree, shift hold, route, ECO)
     - 3,834 (946, 1,249, 1,409, 230)
     - 1,454 (916, 483, 3, 52)
   * - of these, slice outputs to the E6 pair registers
     - 1,010 (route stage) and 167 (tree)
     - 0
   * - ``clk_dsp`` insertion, skew across both levels (SS)
     - 535.9, 92.5 ps
     - 509.5, 61.1 ps
   * - same at FF
     - 350.7, 76.6 ps
     - 334.7, 43.0 ps
   * - regional gates, latest and spread (SS)
     - 233.2, 3.4 ps
     - 220.9, 4.3 ps
   * - top setup (SS), hold (FF) in sign-off
     - +10.2, +3.7 ps (shift, fec_freeze)
     - +9.9, +5.0 ps
   * - flat timing func setup (SS), hold (FF)
     - +10.2, +4.1 ps
     - +9.9, +5.0 ps
   * - boundary check rows over 3 ps
     - 44 (up to 135.8 ps)
     - 0 (574696d); 2 as read by make signoff at 269576f
   * - top hand-off Liberty against flat, largest difference
     - up to 80.1 ps optimistic (AHB setup, views-linked)
     - 0.0 ps in every group
   * - ECO nets routed
     - 451 and 81, whole die
     - 129 whole die (shift), 22 in a window (func)
   * - wire length top, slice (sign-off)
     - 534,545, 133,322 um
     - 504,465, 130,370 um
   * - power, workload at TT
     - 121.9 mW
     - 122.5 mW
   * - ``make signoff`` wall time
     - 226 min, one run
     - 178 min first run to its stop, 6 and 45 min for the reruns

Hold buffers by class, on ``build/top/final.odb``
(``flow/top/hold_classes.tcl``): 1,146 within one domain (281 from
``u_control.mon_slice`` to ``hold_status``, 258 ``mon_slice`` to
``mon_slice``, 131 and 115 from ``mon_row``), 233 from input ports (72
``hwdata`` to the SRAMs' write data, 51 ``adc_data`` into the slices), 64
on scan hops (24 within one tree, 40 between trees), 10 at slice outputs to
the decision gather and other top registers, 1 into a slice input, none
between clock domains in shift mode. The total is 38% of release 1.0's.

The E6 pair feeds after global route (``global_route_pairs.rpt``): all four
columns inside their 15 ps band of the goal (-14.4 to +0.7 ps), worst
slice-to-E6 hold +13.3 ps at FF, slice-to-E6 setup +216.0 ps at SS, E6 to
E7 setup -71.4 ps at SS before the route stage's repair (+5.2 ps over the
design after it) and E6 to E7 hold +42.2 ps at FF.

What failed or was not run
--------------------------

- No single ``make signoff`` passed every step: the third run failed its
  ``checks`` step on ``boundary-timing``, and the check passes only as run
  again by hand with the changed reading (574696d) on the same layouts.
  A full ``make signoff`` at 574696d or later has not been run.
- The flat boundary sessions read vertex slacks; the views' output pins
  showed one pin where the vertex slack was 25 ps better than the path, and
  the flat pins were compared with paths at that pin only.
- The top's hand-off Liberty is 3.6 ns pessimistic at ``hresetn`` (setup
  slack -2,326.9 ps at SS and -2,152.9 ps at FF with the Liberty, +1,272.7
  and +1,583.5 ps flat). check-handoff passes, since it judges optimism
  only; a chip that reads this Liberty would see a miss at ``hresetn``.
  Not analysed.
- The slice's setup margin is +3.8 ps at SS.
- The slice's and the top's finish stages met the router's DRT-1231 stop,
  and the stages' recovery routed both clean.
- The runs shared the machine: the slice's ``--release`` run beside the
  top's route stage, the top's ``--release`` run beside the checks and the
  boundary sessions. Thread counts were fixed, so the layouts do not depend
  on it, but the wall times of those steps are longer than alone.
