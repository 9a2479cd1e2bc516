# Mansfield-SRX

Mansfield-SRX is a 4x4 real MIMO Stokes-vector receive equalizer for one
wavelength of a polarization-multiplexed, direct-detection PAM4 link, built
in ASAP7 for 1.125 GHz. Every cycle it takes 16 symbols of four 5-bit
samples (intensity and three Stokes photocurrents) from eight converter
lanes, filters them with an LMS-adapted FIR, and hands 16 PAM4 decisions for
each of the two tributaries to the FEC decoder. The datapath is cut into
eight hardened slices (`srx_slice`, two symbols each) around a top
(`srx_top`) that holds gradient reduction, the tap accumulators, the
sequencer, the AHB-Lite register port, four SRAMs and the clock trunk.

![Final top layout of release 1.2: eight slices in two rows beside the 40 um spine](runs/taps4_snapshots_top.png)

## Status

**The current RTL is not signed off.** It is release 1.2's RTL with one
mend: a window of the error monitor that ends in the cycle of an UPDATE's
restart now raises its window-done event (`IRQ_STATUS` bit 1, `irq`), as
every other window end does. The mend and its bench case are
`eco/monitor_done.patch`, which `make` applies to a copy of `rtl/` and
`tb/`; `rtl/` stays as release 1.2 signed it off, so that its layouts
rebuild. On the patched copy, sign-off's bench (25 of 25, the case in
`busy_windows`) and coverage pass; without the RTL part the same bench
fails `busy_windows` with 8 failed checks (`runs/eco_monitor_done.rst`).
The layout change is a metal ECO on the top's final database
(`eco/monitor_done.tcl`, one gate input moved, no cell changed), judged by
its own configuration `signoff/srx_top_monitor_done.toml`. The script
routes the two changed nets with every other net held
(`eco/held_route.tcl`). Run on release 1.2's final top, rebuilt from the
committed files, it changed the wires of those 2 nets only, and `signoff
run signoff/srx_top_monitor_done.toml --only frozen,goals` measured 2 nets
rerouted (at most 10) and no cell added, removed, resized or moved, with
[frozen] passed; `--only routing,slack,equiv` passed too (setup +9.9 ps,
hold +5.0 ps; `runs/eco_monitor_done.rst`). **The ECO layout's whole
sign-off has not been run**, nor its `--record` and `--release` runs, so
the current RTL is not signed off.

The last finished layouts are release 1.2's, of 51b9fc2: `make signoff`
from a clean checkout passed every step, and `signoff run
signoff/srx_slice.toml --release` and `signoff run signoff/srx_top.toml
--release` each gave **SIGNOFF PASS** (28 and 30 checks passed;
`runs/taps4_snapshots.rst`, release note in `doc/release_1_2.rst`). The
slice's sources do not change with the mend. Release 1.1 stays buildable
from 0399a77 and release 1.0 from 957a626.

The figures in the table come from release 1.2 at 51b9fc2: sign-off's from
its `--release` runs, and those of the own checks from `make signoff`'s
`checks` step; only the row of the current RTL's top is of the ECO layout
(commit 00b3071's ECO script, run on the top rebuilt from 5b0bba0's files).

| target | limit | measured |
|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (release 1.2, `--record` and `--release`), setup +3.8 ps (SS), hold +10.7 ps (FF) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (release 1.2, `--record` and `--release`), setup +9.9 ps (SS), hold +5.0 ps (FF) |
| top sign-off of the current RTL (ECO layout) | SIGNOFF PASS | whole run not made; on the ECO of the rebuilt final top, `--only frozen,goals`: nets_rerouted 2 (at most 10), cells added, removed, resized, moved 0, frozen 11 of 11 passed; `--only routing,slack,equiv`: passed, setup +9.9 ps, hold +5.0 ps; scan 18 of 18 chains |
| uncertainty, OCV | 27 ps setup, 10 ps hold, 5% | applied in every constraint file and in sign-off; slice views' arcs derated 0.895 and 1.110 by the slice's measured clock spread |
| FEC ports | 578 ps out; freeze in 578 ps max, 50 ps min | met in sign-off's slack, both modes |
| samples | 400 ps max, 89 ps min from clk_adc at the port | met in sign-off's slack of both levels |
| AHB-Lite | 2 ns each way | met (`clk_fab` paths in sign-off's slack) |
| tap update | at most 9 cycles | exactly 9, held by the bench's loop assertions in sign-off's bench |
| FEC throughput | 16 symbols per cycle | 16 (sign-off's workload run) |
| clk_dsp insertion and skew across levels | 595 ps, 100 ps | 509.5 ps, 61.1 ps (SS); 334.7 ps, 43.0 ps (FF), flat on the final netlists |
| regional gate outputs | at most 260 ps, within 25 ps | 220.9 ps, 4.3 ps (SS); 139.2 ps, 4.7 ps (FF), flat |
| clk_adc skew | 80 ps | 12.1 ps (SS), 4.8 ps (FF), flat |
| clock-gate enables | met at SS and FF | met, worst setup +76.9 ps (SS), worst hold +53.5 ps (FF), flat |
| flat timing across both levels | met | met: func setup +9.9 ps (SS), hold +5.0 ps (FF); shift hold +16.4 ps (SS), +5.0 ps (FF) |
| slice views against flat | within 3 ps or pessimistic | pessimistic in every class, views minus flat -10.7 to -0.2 ps (`make signoff`'s check) |
| top hand-off Liberty against flat | within 3 ps or pessimistic | 0.0 ps largest difference in every port group at SS and FF |
| SLVT share | at most 25% of cells | 15.5% (slice), 13.9% (top), 15.2% (die) |
| slice utilization, channels | 58%, at most 12 um | 56.61% routed; 11.976 um |
| static IR drop | 3% a rail, 3 mW a SRAM | 1.06% VDD, 1.12% VSS summed at a slice's pins (3%); each level's share in its sign-off |
| outline | about 2 to 1 | 423.984 x 222.000 um (94,124 um2), 1.91 to 1 |
| global and detailed route | no overflow, no DRC marker | 0 overflow; 0 markers in sign-off's deck and routing checks at both levels |
| top hold buffers (release 1.1's goal) | at most half of release 1.0's 3,834 | 1,454 (tree 916, shift hold 483, route 3, ECO 49 + 3), from the stage logs of release 1.2 |
| mutants, coverage | 85% / 70%, 90% | top 90% of all and 95% of control caught, slice 96.7% and 90% (`runs/mutant_tests.rst`, same RTL); survivors' proofs in `make mutant-proofs`; sign-off's `mutants` check passed in release 1.2, same five top survivors, their proofs rerun at 51b9fc2 |
| scan | every chain shifts | 18 of 18 chains (the top's scan bench on release 1.2's netlists) |
| cells | 22,000 a slice, 16,000 top (estimates) | 28,082 a slice and 33,330 top synthesized; 30,284 a slice and 38,432 top placed |

`TAPS` is 2: the first synthesis with the stock script counted 22,617 cells
a slice at 2, 31,219 at 3 and 40,325 at 4 (`runs/first_synthesis.rst`). The
top's count is about twice its estimate, mostly from the reduction and the
accumulators (specification, Size of the top), and is reported as it is.
Power is 122.5 mW for the block at TT (release 1.2) with the workload's activity, of which
the SRAMs are charged 5.5 to 6.8 mW each (an estimate: their model is typical
only).

### Closed

- Error monitor: the window-done event of a window that ends in the
  cycle of an UPDATE's restart is no longer dropped
  (`eco/monitor_done.patch`); the bench case in `busy_windows` fails
  without the RTL part (8 failed checks at seed 12, at `TAPS` 2 and 4)
  and passes with it.
  The other event pulses of the top were read for the same pattern and
  none has it (`runs/eco_monitor_done.rst`).
- Release 1.2 (51b9fc2, `runs/taps4_snapshots.rst`): both levels'
  `--release` runs SIGNOFF PASS on the layouts of `make signoff` from a
  clean checkout, and every step of that `make signoff` passed, the own
  checks' `boundary-timing` included (views pessimistic in every class).
- Snapshots at `TAPS` 4 hold the accumulators (a97e09f); the bench's
  `snapshots` run at `TAPS` 4 is a CI step (`runs/taps4_snapshots.rst`).
  Function at `TAPS` 2 unchanged, top netlist byte-identical.
- Release 1.1 (0399a77, `runs/release_1_1.rst`): both levels' `--release`
  runs SIGNOFF PASS on the layouts of `make signoff` from a clean checkout.
- Slice views: a buffer at every slice pin and the clock roots at the
  pins (largest driver-to-pin resistance 293.7 Ohm, none over 300 Ohm;
  2,368.7 Ohm and 184 in release 1.0); the views' arcs derated by the
  slice's measured early and late spread, which `check-clock-spread`
  judges at SS, TT and FF (passes); the `clk_adc` chains' scan ports
  count from their clock at the port; the own checks' flat and boundary
  sessions count the top's port budgets from a top register, as sign-off
  does (the shift-mode scan row of the trial).
- Hold at its tree cause: 1,454 hold buffers in the top against 3,834,
  none between the slices and the E6 pair registers (1,177 in 1.0), and
  `clk_dsp` skew across both levels 61.1 ps at SS (92.5 ps), with the E6
  feeds inside their band after global route (`runs/top_hold_tree.rst`,
  design review rows C1 to C7).
- The top's hand-off Liberty is written from flat timing of both levels,
  one session a corner, with an early Liberty for each corner as the min
  library; `check-handoff` on release 1.2 finds every port group within
  0.0 ps of flat timing (the views-linked Liberty of 1.0 was up to 80.1 ps
  optimistic).
- The ECO stage routes in a window when the changed nets fit in half the
  core: release 1.1's func session routed 22 nets in a 316.9 x 22.8 um
  window in 6.1 minutes; the shift session's 129 nets span the die and are
  routed over it (`runs/eco_route.rst` for why wider windows do not pay).
- The top's scan shift bench passes on the new chain order (18 of 18).
- The surviving mutants' claims have kept proofs: `make mutant-proofs`
  rebuilds each from the design by a scripted edit and proves it
  equivalent with SBY, with a control mutant per miter that must fail
  (`runs/mutant_tests.rst`).
- Release 1.0 (957a626, `runs/release_1_0.rst`): both levels SIGNOFF PASS;
  its `make signoff` failed `boundary-timing`.
- The finish and ECO stages recover from the router's DRT-1231 stop
  (`flow/route_retry.tcl`); release 1.1 met it in both levels' finish
  stages.
- The deliverable reports (insertion and skew across both levels, the ten
  regional gates, every clock-gate enable, `clk_adc` skew) are written by
  `make` at SS and FF, fail on a row over its limit and stop on missing or
  unreadable data. The copies in `runs/reports/` come from release 1.2.

### Open

- The mend's layout: the ECO has been run on release 1.2's final top
  (rebuilt from the committed files), but its views and hand-off (`make
  eco-monitor-done`), its whole sign-off (`make eco-monitor-done-signoff`,
  a `--record` and a `--release` run) and the own checks on it have not
  been run, so the current RTL is not signed off. Its scan shift bench
  passes (18 of 18 chains; the broken netlist fails one, as it must).
  On this machine the rebuild of release 1.2's layouts took two working
  sessions (the slice's back end 102 minutes, the top 107 minutes to its
  route stage and 265 more to its hand-off).
- The held route's check runs the router's own check on the ECO's
  window only; the rest of the layout is left to sign-off's routing and
  deck checks. The procedure's trial on the slice was run by hand and its
  script not kept.
- The ECO session's routed-timing report repeats the lines of the
  release's finish and ECO stages rather than sharing them, because a
  change to those stages' files would make `make` run them again.
- Release 1.2's `make signoff` ran in two parts (the first stopped with
  its session during the top's functional-mode ECO); no single
  uninterrupted run from an empty `build/` has been made at 51b9fc2. On
  this machine such a run takes about six hours (the slice's back end took
  115 minutes, 39 in release 1.1).
- The own check's flat boundary sessions read vertex slacks at slice pins
  (a path search per pin was about 50 times slower flat), while its views
  sessions read paths; only one pin was compared both ways.
- The top's hand-off Liberty is 3.6 ns pessimistic at `hresetn` (setup
  -2,326.9 ps at SS with the Liberty, +1,272.7 ps flat). `check-handoff`
  judges optimism only, so it passes. The integration notes (Known limits)
  give the likely cause, the model's setup arcs to the port's
  synchronizers, whose bounding exceptions name cells inside the block;
  the cause has not been measured. Release 1.2 gives the same -2,326.9 ps.
- The slice signs off with +3.8 ps of setup at SS (an input behind its
  port buffer, `tap_in[105]` in the trial), against +11.5 ps in release
  1.0.
- The route stage's global route at E6 column 2 is sensitive to small
  changes of placement (the trial met one overflow marker there; release
  1.1 met none).
- The shift-mode ECO session routes over the whole die (129 nets, 18
  minutes); windows wider than half the core were tried and not kept
  (`runs/eco_route.rst`).
- Mutants: the slice's mutant that keeps the arm flag set during a trim
  move (number 92) is neither caught nor proved (`runs/mutant_tests.rst`).
- The top's hand-off Liberty is checked against flat timing only at the
  constraints' BUFx4 drivers and 4 fF loads.
- The sign-off charges each SRAM its Liberty power plus the 3 mW of the
  locked limits (5.5 to 6.8 mW) rather than 3 mW; the grid passes with the
  larger figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM model |
| `model/` | the bit-exact reference model in Python and the case generator |
| `tests/` | model tests, generated cases (`tests/cases/`), scan shift benches, four-state run, mutant proofs (`tests/mutants/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the make files of each back end and the own checks |
| `signoff/` | sign-off configurations and the locked limits (an open sign-off item would stand in `signoff/pending`) |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD, Yosys (with `read_slang`),
OpenSTA, Verilator, Icarus Verilog, KLayout, the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, Python 3 with NumPy and pytest, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

## Building and testing

```
make signoff                # both levels to GDS and hand-off views, the top's ECO layout, the sign-off
                            # command on the slice and on the ECO layout, the scan shift benches and the
                            # project's own checks on the ECO layout
make slice-backend          # slice: synthesis to GDS, views and its scan shift bench
make top-backend            # top: synthesis to GDS (with the ECO stage), views and hand-off in build/top/handoff
make handoff                # both levels: GDS, LEF, Liberty (SS, TT, FF; the top's with an early Liberty for
                            # each corner, its min library), netlist, SPEF, and SDC resolved for each mode
                            # and corner, with a readme, in build/<level>/handoff
make checks                 # own checks on the final databases (flat timing, clocks, SLVT, IR, ...)
make checks-selftest        # each own check on a bad input, where it must fail
make reports-record         # copies the clock and gate-enable reports into runs/reports/
make top-scan-sim           # shift through all 18 chains of both levels' final netlists
make eco-monitor-done-src   # the patched copy of rtl/ and tb/ (eco/monitor_done.patch) in build/eco/monitor_done/src
make eco-monitor-done       # the ECO on the top's final database: layout, GDS, views and hand-off in
                            # build/eco/monitor_done
make eco-monitor-done-signoff
                            # signoff run signoff/srx_top_monitor_done.toml on the ECO layout
make eco-monitor-done-check-sessions eco-monitor-done-checks
                            # the own checks on the ECO layout
make eco-held-route-selftest
                            # the ECO route's wire copy and marker reader on a block made from the
                            # technology LEF, with a bad copy and a bad report that must fail
make mutant-proofs -j3      # equivalence proofs of the surviving mutants (about 7 minutes)
make -f tests/taps/taps.mk taps-bench
                            # the bench's snapshot run at TAPS 4 (TAPS=3 for 3), from a copy of srx_pkg
bash .ci/run                # the test command: model tests, bench and mutants, the patched copy's bench
                            # and coverage, the ECO route's self-test, four-state run, bench at TAPS 4, slice flow through global
                            # placement, early sign-off, floorplan check
```

Build products go to `build/`, which is never committed. The slice's back
end runs on four threads (`BACKEND_THREADS`), the top's on 14
(`TOP_BACKEND_THREADS`), the top's sign-off run on 10 jobs
(`SIGNOFF_JOBS`) and the slice's on 4 (`SLICE_SIGNOFF_JOBS`). `make
signoff` runs the slice's hand-off and sign-off beside the top's back end,
and, after the top's ECO layout, its sign-off beside the scan benches and
the checks' timing sessions, with each step's log in `build/steps/`; `make
signoff-top` signs off release 1.2's top layout (`build/top`). Releases 1.0, 1.1 and
1.2 were built with `make signoff THREADS=14 BACKEND_THREADS=14
TOP_BACKEND_THREADS=14 SIGNOFF_FLAGS=--record`, and their `--release`
runs with `signoff run signoff/<level>.toml --release --out
build/signoff_release/<level>` (`runs/release_1_0.rst`,
`runs/release_1_1.rst`, `runs/taps4_snapshots.rst`). Sign-off compares the locked limits only in a
checkout that sits beside them; elsewhere its `lock` check is not
applicable. At these thread counts the stages repeat
exactly: release 1.0 reproduced the seventh pass's databases byte for
byte. Other counts were not tried for that.
The sign-off command writes `runs/signoff.csv` (`--record`) and applies
the release bars (`--release`) only in separate runs.
