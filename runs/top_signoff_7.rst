Top: seventh pass, the ECO stage again for the shift-mode hold at fec_freeze
============================================================================

The sixth pass (``top_signoff_6``) left one sign-off item open: hold
-10.5 ps at FF in shift mode from the ``fec_freeze`` port to
``u_freeze.freeze_east``'s D input. This pass runs the top's ECO stage and
every step after it again with the scripts of commit 7c53b31, on the sixth
pass's routed and finished database, by ``make top-backend THREADS=14
BACKEND_THREADS=14 TOP_BACKEND_THREADS=14`` in the same build folder (a
copy of the sixth pass's). The layout below is ``build/top/final.odb``.

.. image:: top_final_7.png

Cause
-----

Probes with the sixth pass's databases (OpenROAD sessions with the flow's
corner setup, one mode each) found two causes:

- The ECO stage's functional session had taken the seven hold buffers on
  the path (``hold10818`` to ``hold8018``) from BUFx2 RVT to BUFx2 SLVT.
  With RVT buffers the path met functional setup at SS by -7.4 ps and
  shift hold at FF by +14.0 ps (ECO shift database); the swap sequence
  took all seven to SLVT for those 7.4 ps, which left +70.9 ps of setup
  and took 21 ps at FF from the shift mode's hold check, which the
  functional session does not time.
- The SDC places each port budget at the register nearest the clock's
  mean arrival (``at_mean_arrival``). With SS and FF loaded, the ECO
  session took ``u_control.u_train_ref.chunk[2]`` for ``scan_clk``; sign-off
  times one corner a run and took ``u_control.snapshot_write`` at FF, whose
  clock arrives 4.1 ps earlier. On the final database of the sixth pass a
  session with the flow's budgets read -6.5 ps on the path, and -10.5 ps
  (sign-off's figure) once the budgets were moved to sign-off's register.

Fixes (commit 7c53b31)
----------------------

- ``flow/top/port_references.tcl``: in both ECO sessions, every port delay
  with a reference register is added again, moved by the largest
  difference over the corners between the session's register and the one
  that sign-off takes with that corner alone, in the direction that makes
  the session's check no weaker than sign-off's. The moved delays stand
  beside the SDC's, so the worse of the two counts. In this pass the shift
  session moved 527 delays (``scan_clk`` at FF: 3.1 ps early side), the
  functional one 356 (``clk_dsp`` up to 3.2 ps, ``clk_fab`` 0.2 ps).
- ``flow/top/eco.tcl``: after the functional session's swap sequence,
  each swap is undone, one cell at a time, where the worst setup slack
  stays at or above the lesser of the 10 ps margin and what the repair
  reached. Here 5 of 18 swaps were undone; five of the seven buffers on the
  ``fec_freeze`` path are RVT again and two SLVT.

Steps and wall time
-------------------

.. code-block:: text

   stage         minutes  result
   ECO shift     25.3     14 pins split for slew, 205 hold buffers, 4 scan delay buffers
                          removed, 451 nets routed over the whole die, 0 markers;
                          527 port delays moved
   ECO func      22       18 threshold swaps, 5 undone; 25 hold buffers, 81 nets routed
                          over the whole die, 0 markers; setup +10.2 ps (SS),
                          hold +4.5 ps (FF), func mode
   GDS, views    3
   hand-off      13

The ECO stages were started with ``-o build/top/shift_hold.odb -o
build/top/route.odb`` on make's command line. A ``make top-scan-sim`` in
the sixth pass's folder had rewritten ``shift_hold.odb`` with a later-reverted
set of shift constraints (``top_signoff_6``), so the make file would
otherwise have built the route stage and all after it again; the route and
finish databases used here are the sixth pass's, made with the same
constraints as the current ones.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srx_top.toml -j 11 --record     (started at commit 75c150b, 26 min)
   PASS  slack        36 of 36 items passed, 268 s
   PASS  electrical   13 of 13 items passed, 266 s
   PASS  clocks       13 of 13 items passed, 531 s
   PASS  constrained  19 of 19 items passed, 531 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  lvs          7 of 7 items passed, 565 s
   PASS  routing      6 of 6 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 821 s
   PASS  drc          3 of 3 items passed, 1561 s
   figures: synth_cells=33318 die_area_um2=94124 cell_area_um2=5799.1 wire_length_um=5.3454e+05
            power_mw=121.93 setup_slack_ns=0.01021 hold_slack_ns=0.003653 timed_endpoints=27642
            exceptions=22 excepted_endpoints=922
   SIGNOFF PASS srx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   signoff run signoff/srx_top.toml -j 10 --release --out build/signoff_release/srx_top
                                                       (commit 6629dd8, 30 min)
   PASS  electrical   13 of 13 items passed, 321 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  drc          3 of 3 items passed, 1765 s
   PASS  record       18 of 18 items passed, 0 s
   figures: the same as the --record run's
   SIGNOFF PASS srx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/srx_slice.toml -j 4 --release --out build/signoff_release/srx_slice
                                                       (commit 6629dd8, 16 min, release 1.0's slice)
   SIGNOFF PASS srx_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The worst hold is the repaired path itself: +3.7 ps at FF in shift mode,
``fec_freeze`` to ``u_freeze.freeze_east``'s D input. Functional hold at
FF is +4.1 ps in flat timing. A first ``--record`` run at commit 7c53b31
was stopped after its slack check, which failed only because the pending
row for this path had nothing left to cover ("remove the row"); the row
was removed in 75c150b and the run made again.

Own checks on this layout (``make -f flow/checks.mk checks``, by hand in
the same folder, beside the ``--release`` run):

.. code-block:: text

   flat-timing      PASS   func SS setup +10.2, func FF hold +4.1, shift SS hold +26.6,
                           shift FF hold +4.1 ps
   clock-insertion  PASS   535.9 ps, skew 92.5 ps (SS); 350.7 ps, 76.6 ps (FF)
   regional-gates   PASS   233.2 ps, spread 3.4 ps (SS); 150.8 ps, 3.8 ps (FF)
   gate-enables     PASS   177 gates, worst setup +35.8 ps (SS), hold +65.8 ps (FF)
   adc-skew         PASS   14.5 ps (SS), 6.1 ps (FF)
   slvt-share       PASS   15.4% slice, 12.7% top, 15.0% die
   utilization      PASS   56.94%, channels 11.976 um
   ir-drop          PASS   1.110% VDD, 1.088% VSS summed at u_slice5's pins
   clock-slew       N/A    no constraint limits the slew on clock paths
   boundary-timing  FAIL   views up to 7.6 ps above flat (slice-output hold at func SS),
                           and 40 more rows over the 3 ps tolerance
   shift-d-inputs   PASS
   fourstate        PASS
   handoff          PASS   24 sessions (both levels, both modes, three corners, two Liberty sets)
                           agree with the hand-off readme

Scan benches and self-test (by hand with the make files' targets, same
folder): ``top-scan-sim`` 18 of 18 chains passed; ``top-scan-sim-broken``
reported chain 16's failure on the netlist with one SI pin moved (17
passed, 1 failed), as it must; ``checks-selftest``: 38 cases failed or
stopped as they should. The four deliverable reports in ``runs/reports/``
were copied by ``make -f flow/checks.mk reports-record`` from these
sessions.

Against the sixth pass
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - seventh pass
   * - top sign-off (``--record``)
     - SIGNOFF OPEN (shift hold at FF)
     - SIGNOFF PASS
   * - top setup (SS), sign-off
     - +10.3 ps
     - +10.2 ps
   * - top hold (FF), sign-off, func and shift
     - -10.5 ps (shift, ``fec_freeze``)
     - +3.7 ps (shift, ``fec_freeze``)
   * - flat timing, worst hold (func FF, shift FF)
     - +4.2 ps, -6.0 ps
     - +4.1 ps, +4.1 ps
   * - top cell area, placed cells
     - 5,799.5 um2, 40,764
     - 5,799.1 um2, 40,758 (floorplan check's count)
   * - hold buffers
     - 3,839
     - 3,834 (ECO 230 against 235)
   * - threshold swaps in the ECO stage
     - 18
     - 13
   * - top power (workload, TT), static IR drop VDD
     - 121.9 mW, 1.10%
     - 121.9 mW, 1.10%

What failed or was not run
--------------------------

- The layout was not built from an empty ``build/``: the slice and the
  top's stages up to placement are release 1.0's, the trunk to finish
  stages the sixth pass's, and only the ECO stage and the steps after it
  ran here. ``make signoff`` was not run on this commit.
- The shift-mode hold at ``fec_freeze`` is met by 3.7 ps at FF. The path
  has to meet functional setup at SS (+16.2 ps in the probe of the
  functional session) and shift hold at FF with the same buffers, since
  the two modes take the port budget from registers whose clocks differ
  by about 60 ps; the two sessions of the ECO stage each time one mode.
- ``check-boundary-timing`` fails its 3 ps tolerance as in release 1.0 and
  the sixth pass (views up to 7.6 ps optimistic on slice-output hold at
  func SS, 44 rows in all).

Trial of make signoff from an empty build/
------------------------------------------

To try the side-by-side steps of ``flow/signoff.sh`` and whether the
stages repeat, ``make signoff THREADS=14 BACKEND_THREADS=14
TOP_BACKEND_THREADS=14 SIGNOFF_FLAGS=--record`` was started at 11:31 in a
clean clone of commit c2e8d38 with ``build/`` empty. It was stopped during
the top's finish stage at 13:49 to land this work; it is not a release
run.

.. code-block:: text

   step            start   minutes  result
   slice-backend   11:31   39       passed
   top-backend     12:10   stopped at 13:49 in the finish stage, whose route had stopped
                           on DRT-1231 at hold_status[6]/SE as in the sixth pass
   slice-handoff   12:10   6        passed, beside top-backend
   signoff-slice   12:17   17       SIGNOFF PASS srx_slice, 27 passed (--record), beside top-backend

Stage databases compared by checksum with this pass's build: the slice's
synthesis netlist and every slice database to ``final.odb`` were
byte-identical, as were the top's synthesis netlist, floorplan, placement,
scan stitch, trunk, tree and ``route.odb`` (the route stage's output, the
same as the sixth pass's). ``shift_hold.odb`` differed, as expected: the
copy in this pass's build is the one that the stray shift-stage run had
rewritten, and the route stage built from the trial's came out identical.
The GDS and SPEF files differ in their headers' dates.
