Release 1.0: both levels from a clean checkout
===============================================

Release 1.0 was built from commit 957a626 in a fresh clone with an empty
``build/`` (a link to an empty folder), on one machine with 15 cores, by
one command::

   make signoff THREADS=14 BACKEND_THREADS=14 TOP_BACKEND_THREADS=14 SIGNOFF_FLAGS=--record

and the two ``--release`` runs were then made by hand in the same folder::

   signoff run signoff/srx_slice.toml -j 4 --release --out build/signoff_release/srx_slice
   signoff run signoff/srx_top.toml -j 12 --release --out build/signoff_release/srx_top

No file of the checkout changed: the ``--record`` runs wrote
``runs/signoff.csv`` with the figures that it already held. An earlier
build of release 1.0 (commit e73a5d4, ``release_1_0_rc1``) failed the
top's ``electrical`` check; this build replaces it.

The layout below is the top's ``build/top/final.odb`` of this run
(``make -o build/top/final.odb build/top/final.png``).

.. image:: release_1_0.png

Steps and wall time
-------------------

Wall-clock minutes; the back ends on 14 threads, the sign-off runs and the
own checks on their own counts (``SIGNOFF_JOBS`` 10, ``SLICE_SIGNOFF_JOBS``
4). ``flow/signoff.sh`` ran the slice's hand-off and sign-off beside the
top's back end, and the top's sign-off beside the scan benches and the
checks' timing sessions. The stage times are read from the stage logs'
times of writing.

.. code-block:: text

   step                  start   minutes  result
   slice-backend         14:04   40       synthesis to GDS, views and scan bench (2 chains passed)
     synthesis to place          4.5      28,082 cells synthesized (synth_stat.txt)
     tree, shift hold            1.5
     route                       18.7
     finish                      12.4
     GDS, views, scan bench      3.7
   slice-handoff         14:44   5        passed, beside top-backend
   signoff-slice         14:50   10       SIGNOFF PASS srx_slice, 27 passed (--record)
   top-backend           14:44   157
     synthesis to trunk          8.1      33,330 cells synthesized (synth_stat.txt)
     tree                        3.2
     shift hold                  1.0
     route                       44.3
     finish                      46.7     attempt 1 stopped on DRT-1231 (hold_status[6]/SE) after
                                          17.5 min, attempt 2 routed the die in 28.4 min
     ECO shift                   22.0     205 hold buffers, 4 scan delay buffers removed,
                                          451 nets routed over the whole die; 527 port delays moved
     ECO func                    19.9     18 threshold swaps, 5 undone; 25 hold buffers,
                                          81 nets routed over the whole die; setup +10.2 ps (SS)
     GDS, views                  1.9
     hand-off                    10.3
   top-scan-sim          17:22   9        18 of 18 chains passed
   top-scan-sim-broken   17:22   9        chain 16 fails on the netlist with one SI pin moved
                                          (17 passed, 1 failed), as it must
   signoff-top           17:22   22       SIGNOFF PASS srx_top, 29 passed (--record)
   check-sessions        17:22   21       flat and boundary timing sessions, floorplan checks
   checks                17:44   5        failed: boundary-timing; every other check PASS
                                          (clock-slew N/A)
   checks-selftest       17:44   3        38 cases failed or stopped as they should

   make signoff: failed: checks; 226 min (14:04:08 to 17:50:22)

   by hand, same folder
   signoff srx_slice --release -j 4      15:08   18.9     SIGNOFF PASS, 28 passed, beside top-backend
   signoff srx_top --release -j 12       17:50   19.1     SIGNOFF PASS, 30 passed, after make signoff

Against the seventh pass
------------------------

The seventh pass (``top_signoff_7``) was built in steps: the slice and the
top's stages up to placement came from the first build of release 1.0, the
trunk to finish stages from the sixth pass, and the ECO stage and later
steps ran with the scripts of commit 7c53b31. This run repeats every stage
from one commit and an empty folder, on the same thread counts, and came
out the same: each database and netlist compared by checksum with the
seventh pass's build is byte-identical (the slice's synthesis netlist,
``final.odb`` and views; the top's synthesis netlist, floorplan, route,
finish, ECO shift and final databases and its final netlist). The GDS and
SPEF files of both levels differ only in their dates: the SPEF with its
``*DATE`` line left out, and the GDS record by record with the dates of
its library and structure headers left out, compared equal. The figures of the
sign-off runs and the own checks below therefore equal the seventh
pass's.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srx_slice.toml -j 4 --release --out build/signoff_release/srx_slice
   PASS  slack        30 of 30 items passed, 143 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  clocks       13 of 13 items passed, 241 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  gatesim      24 of 24 items passed, 989 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  mutants      2 of 2 items passed, 1134 s
   PASS  record       18 of 18 items passed, 0 s
   (and 20 more checks passed)
   figures: synth_cells=28082 die_area_um2=7394.6 core_area_um2=7014.7 cell_area_um2=3962.1
            wire_length_um=1.3332e+05 power_mw=9.8692 period_ns=0.888 setup_slack_ns=0.011504
            hold_slack_ns=0.01295 timed_endpoints=10938 exceptions=17 excepted_endpoints=122
   SIGNOFF PASS srx_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/srx_top.toml -j 12 --release --out build/signoff_release/srx_top
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  power        13 of 13 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 435 s
   PASS  clocks       13 of 13 items passed, 436 s
   PASS  ir           2 of 2 items passed, 483 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 619 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   (and 19 more checks passed)
   figures: synth_cells=33318 die_area_um2=94124 core_area_um2=92702 cell_area_um2=5799.1
            wire_length_um=5.3454e+05 power_mw=121.93 period_ns=0.888 setup_slack_ns=0.01021
            hold_slack_ns=0.003653 timed_endpoints=27642 exceptions=22 excepted_endpoints=922
   SIGNOFF PASS srx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs of ``make signoff`` gave SIGNOFF PASS with 27 checks
(slice) and 29 (top) and the same figures; they write the record and do
not compare it. The top's worst hold is +3.7 ps at FF in shift mode
(``fec_freeze`` to ``u_freeze.freeze_east``'s D input), its worst setup
+10.2 ps at SS; the slice's are +13.0 ps and +11.5 ps. The figures equal
the seventh pass's and those that ``runs/signoff.csv`` held.

Own checks
----------

.. code-block:: text

   flat timing of both levels (make check-flat-timing)
   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  unclocked flops  slice exceptions
   func   SS      10.2       0.0        26.6      0.0       0                112
   func   FF      154.7      0.0        4.1       0.0       0                112
   shift  SS      4760.9     0.0        26.6      0.0       0                8
   shift  FF      5294.4     0.0        4.1       0.0       0                8

   flat-timing      PASS
   clock-insertion  PASS   535.9 ps, skew 92.5 ps (SS); 350.7 ps, 76.6 ps (FF)
   regional-gates   PASS   latest 233.2 ps, spread 3.4 ps (SS); 150.8 ps, 3.8 ps (FF)
   gate-enables     PASS   177 gates; worst setup +35.8 ps (SS), worst hold +65.8 ps (FF)
   adc-skew         PASS   14.5 ps (SS), 6.1 ps (FF)
   slvt-share       PASS   15.4% slice, 12.7% top, 15.0% die
   utilization      PASS   56.94% slice; channels 11.976 um
   ir-drop          PASS   1.110% VDD, 1.088% VSS summed at u_slice5's pins
                           (top 1.095% and 1.005% at worst, slice 0.282% and 0.261%)
   clock-slew       N/A    no constraint limits the slew on clock paths
   boundary-timing  FAIL   views up to 7.6 ps above flat (slice-output hold at func SS),
                           and 40 more rows over the 3 ps tolerance
   shift-d-inputs   PASS
   fourstate        PASS   9 passed, 0 failed
   handoff          PASS   24 sessions

Each report of these checks is the same as the seventh pass's but for the
build folder's name in its list of inputs. The four deliverable reports in
``runs/reports/`` were then copied by ``make -f flow/checks.mk
reports-record`` in the same folder.

What failed or was not run
--------------------------

- ``make signoff`` ends with "failed: checks", on ``check-boundary-timing``
  alone: the slices' views are up to 7.6 ps optimistic on slice-output hold
  and up to 20.4 ps on setup against flat timing at func SS (46.1 ps on the
  neighbour buses, 135.8 ps on scan pins), 44 rows over the 3 ps
  tolerance. Flat timing of both levels is met in both modes at SS and FF.
  The README gives the two causes found and the fixes planned; each
  changes the layouts, so none was made for this release.
- The top's finish stage met the router's DRT-1231 stop
  (``u_control.u_status_sync.hold_status[6]``'s SE pin) as in the sixth
  pass and the trial at c2e8d38; the stage's recovery routed the die again
  and the stage passed.
- The runs shared the machine: the slice's ``--release`` run (four jobs)
  ran beside the top's route stage, and the slice's ``--record`` run beside
  the top's tree and route stages. Thread counts were fixed, so the
  layouts do not depend on it, but the wall times of those steps are
  longer than alone.
- Besides the steps above, only the layout picture (``make -o
  build/top/final.odb build/top/final.png``) and ``reports-record`` opened
  the build after ``make signoff``.
