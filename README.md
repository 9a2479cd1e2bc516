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

![Final top layout of release 1.0: eight slices in two rows beside the 40 um spine](runs/release_1_0.png)

## Status

Release 1.0 is signed off at both levels. It was built by `make signoff`
from commit 957a626 in a clean checkout with `build/` empty, in 3 h 46 min
on 14 threads (`runs/release_1_0.rst`, release note in
`doc/release_1_0.rst`). On its layouts `signoff run
signoff/srx_slice.toml --release` and `signoff run signoff/srx_top.toml
--release` each gave **SIGNOFF PASS** (28 and 30 checks passed), as did
the `--record` runs of `make signoff` (27 and 29). `make signoff` itself
ends with its `checks` step failed, on the own check `boundary-timing`
alone, which `signoff/pending` lists with its figures.

Every database and netlist of that run that was compared came out
byte-identical to the seventh pass's (`runs/top_signoff_7.rst`), which had
been built in steps: the sixth pass fixed the clock-path slew that failed
the first build of release 1.0 (`runs/release_1_0_rc1.rst`, commit
e73a5d4), and the seventh the shift-mode hold at `fec_freeze`.

The flow at the head of `main` has changed since 957a626 and has not yet
been built in full by `make signoff`, so release 1.0 stays the signed-off
state and its commit stays buildable. The changes, each with the trial
that measured it:

- Every slice port meets one buffer at its pin, in a band that placement
  keeps clear, and each clock its tree's root (`runs/slice_ports.rst`).
  The slice built with it has 293.7 Ohm at most between a pin and the
  cells on its net (2,368.7 Ohm in release 1.0), and the boundary check
  passes on release 1.0's top with its views.
- The top's constraints derate the slice views' arcs by the slice's own
  early and late spread (0.895 and 1.110), which the slice's views stage
  measures at each corner and `check-clock-spread` judges; the hold
  repair's extra 0.78 at the slices goes (`runs/boundary_views.rst`).
- The top's tree is balanced on global routes, the E6 pair registers get
  feeds and a latency goal of their own, the top's crossing registers
  take the slice's shift-mode exception, and the chains are ordered by
  tree leaf (`runs/top_hold_tree.rst`): 946 hold buffers at the route
  stage's global route against 3,604 at the same point in release 1.0.
- The top's hand-off Liberty is written from flat timing of both levels,
  and `check-handoff` compares it with flat timing at the top's ports.
- The surviving mutants have kept proofs (`make mutant-proofs`) and the
  bench catches six more of the slice's (`runs/mutant_tests.rst`).

A trial of the top with all of these, built to detailed routing but not
through its finish and ECO stages (`runs/top_trial_1_1.rst`), carried 944
hold buffers before the ECO stage (3,604 in release 1.0 at that point,
none now between the slices and the E6 pair registers), `clk_dsp` skew
across both levels of 53.8 ps at SS (92.5) with 506.6 ps insertion, and
regional gates at 224.6 ps, 3.3 ps apart. Its boundary check failed on
two rows only, the shift-mode hold after `u_slice1/scan_out[0]` (8.8 ps
at FF), where the top's port budget counts from a reference that differs
between the views and flat sessions (see Open). The trial's route stage stopped on
one global-route overflow beside the E6 column 2 delay chain. The tree
stage now spreads every balance chain, which cleared it in a rerun to
global route at the cost of about 460 more hold buffers (1,402 before the
ECO stage). Its flat timing read -5.9 ps of setup at SS and -0.2 ps of
hold at FF before the finish stage's threshold swaps and the ECO stage's
hold repair, which were not run on it.

The figures in the table come from release 1.0: sign-off's from its
`--release` runs, and those of the own checks from `make signoff`'s
`checks` step on its layouts.

| target | limit | measured |
|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (release 1.0, `--record` and `--release`), setup +11.5 ps (SS), hold +13.0 ps (FF) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (release 1.0, `--record` and `--release`), setup +10.2 ps (SS), hold +3.7 ps (FF, shift) |
| uncertainty, OCV | 27 ps setup, 10 ps hold, 5% | applied in every constraint file and in sign-off |
| FEC ports | 578 ps out; freeze in 578 ps max, 50 ps min | met in sign-off's slack, both modes (`fec_freeze` hold in shift mode +3.7 ps at FF) |
| samples | 400 ps max, 89 ps min from clk_adc at the port | met in sign-off's slack of both levels |
| AHB-Lite | 2 ns each way | met (`clk_fab` paths in sign-off's slack) |
| tap update | at most 9 cycles | exactly 9, held by the bench's loop assertions in sign-off's bench |
| FEC throughput | 16 symbols per cycle | 16 (sign-off's workload run) |
| clk_dsp insertion and skew across levels | 595 ps, 100 ps | 535.9 ps, 92.5 ps (SS); 350.7 ps, 76.6 ps (FF), flat on the final netlists |
| regional gate outputs | at most 260 ps, within 25 ps | 233.2 ps, 3.4 ps (SS); 150.8 ps, 3.8 ps (FF), flat |
| clk_adc skew | 80 ps | 14.5 ps (SS), 6.1 ps (FF), flat |
| clock-gate enables | met at SS and FF | met at all 177 gates, worst setup +35.8 ps (SS), worst hold +65.8 ps (FF), flat |
| flat timing across both levels | met | met: func setup +10.2 ps (SS), hold +4.1 ps (FF); shift hold +26.6 ps (SS), +4.1 ps (FF) |
| SLVT share | at most 25% of cells | 15.4% (slice), 12.7% (top), 15.0% (die) |
| slice utilization, channels | 58%, at most 12 um | 56.9% routed; 11.976 um |
| static IR drop | 3% a rail, 3 mW a SRAM | 1.10% VDD, 1.01% VSS (top, its 2% share); slice 0.28% (1% share); 1.11% VDD, 1.09% VSS summed at a slice's pins (3%) |
| outline | about 2 to 1 | 423.984 x 222.000 um (94,124 um2), 1.91 to 1 |
| global and detailed route | no overflow, no DRC marker | 0 overflow; 0 markers in sign-off's deck and routing checks at both levels |
| mutants, coverage | 85% / 70%, 90% | top 90% of all and 95% of control caught; 98.5% lines, 96.6% branches |
| scan | every chain shifts | 18 of 18 chains (the top's scan bench on release 1.0's netlists) |
| cells | 22,000 a slice, 16,000 top (estimates) | 28,082 a slice and 33,318 top synthesized; 30,414 a slice and 40,758 top placed |

`TAPS` is 2: the first synthesis with the stock script counted 22,617 cells
a slice at 2, 31,219 at 3 and 40,325 at 4 (`runs/first_synthesis.rst`). The
top's count is about twice its estimate, mostly from the reduction and the
accumulators (specification, Size of the top), and is reported as it is.
Power is 121.9 mW for the block at TT (release 1.0) with the workload's activity, of which
the SRAMs are charged 5.5 to 6.8 mW each (an estimate: their model is typical
only).

### Closed

- The top's hand-off Liberty is written from flat timing of both levels,
  one session a corner side by side, with an early Liberty for each corner
  that the chip reads as its min library. `check-handoff` times the top's
  ports with them against flat timing: on release 1.0's databases every
  port group agrees to 0.1 ps at SS and FF, where the Liberty linked with
  the slice views was up to 80.1 ps optimistic (AHB setup).
- The surviving mutants' claims have kept proofs: `make mutant-proofs`
  rebuilds each from the design by a scripted edit and proves it
  equivalent with SBY, with a control mutant per miter that must fail
  (`runs/mutant_tests.rst`).
- Release 1.0: `make signoff` from a clean checkout with `build/` empty at
  957a626 (3 h 46 min; every step passed but the own checks, on
  `boundary-timing`), and both levels' `--release` runs on its layouts:
  **SIGNOFF PASS** each.
- The top's shift-mode hold at `fec_freeze` (sixth pass: -10.5 ps at FF):
  the ECO stage times port budgets against the reference registers that
  sign-off takes at each corner alone, and undoes threshold swaps that
  setup does not need (the functional session had taken that path's hold
  buffers to SLVT). Met by 3.7 ps; the pending list is empty.
- The top's clock-path slew (first build of release 1.0): the clk_fab test mux is sized
  and locked by the trunk stage, SRAM clock lines hang on buffer outputs
  only, and the ECO stage splits data pins that break the slew limit on the
  extracted wires.
- The finish stage recovers from the router's DRT-1231 stop, as the ECO
  stage does.
- The deliverable reports (insertion and skew across both levels, the ten
  regional gates, every clock-gate enable, `clk_adc` skew) are written by
  `make` at SS and FF, fail on a row over its limit and stop on missing or
  unreadable data. The copies in `runs/reports/` come from release 1.0.
- `make handoff` writes both levels' hand-off with the constraints resolved
  for each mode and corner; `check-handoff` passed on release 1.0.
- Synthesis and the unit count share their mapping steps
  (`flow/synth_map.tcl`); both levels' netlists came out byte-identical.
- `make signoff` runs independent steps side by side (`flow/signoff.sh`):
  release 1.0 took 3 h 46 min, against 4 h 53 min for its first build, whose
  steps ran one after another.

### Open

- Release 1.1: the flow changes listed under Status need one `make
  signoff` from a clean checkout at the pinned thread counts, both
  `--release` runs and their record. Until then `signoff/pending` lists
  release 1.0's failing own checks (`boundary-timing`, and
  `clock-spread`, which release 1.0's slice fails since the check came
  later) with their figures.
- The top was rebuilt from these changes only to detailed routing, in a
  trial whose figures are under Status; its finish and ECO stages, its
  sign-off and the own checks on a finished top are not yet run. The
  trial met one global-route overflow at the E6 column 2 delay chain, and
  its detailed route was run past the route stage's stop on that overflow
  by a script. The spread chains that the flow now uses were tried to
  global route only, and the overflow there depends on small changes of
  placement: spreading only the E6 columns' chains left two markers of
  one track each at the same spot.
- The trial's boundary check fails on the shift-mode hold after
  `u_slice1/scan_out[0]` (views 8.1 ps and 8.8 ps above flat at SS and
  FF). The path ends at the top's output `scan_out[2]`, and the difference
  is its required time: the top's shift-mode port budgets count from the
  mean `scan_clk` arrival at the registers that a session sees, which
  takes in the slices' flops only flat (296.2 against 310.2 ps at FF). The
  slice's arc itself is 5 ps pessimistic there. A fix is not yet made.
- The slice with port buffers signs off with +3.8 ps of setup at SS (an
  input behind its port buffer, `tap_in[105]`), against +11.5 ps in
  release 1.0.
- The shift-mode hold at `fec_freeze` is met by 3.7 ps only in release
  1.0: the path's seven hold buffers carry its functional setup at SS as
  well, and a delay added for shift hold costs about 2.5 times as much
  setup (`runs/eco_route.rst`). The ECO stage's sessions each time one
  mode; a check of the other mode after each route was tried but can only
  report.
- The ECO stage routes over the whole die. Routing windows around the
  changed nets cover 68% to 82% of the die, because one mode's hold
  buffers sit all over it, and a second router run in a session crashed
  (`runs/eco_route.rst`).
- Mutants: the top's survivors and two of the slice's are proved to change
  no output (`make mutant-proofs`), the slice's two under the sequencer's
  and converter's rules. The slice's mutant that keeps the arm flag set
  during a trim move (number 92) is neither caught nor proved
  (`runs/mutant_tests.rst`).
- The top's scan shift bench has not been run on the new chain order
  (E6 columns in runs of their own, leaf order), and the top's hand-off
  Liberty is checked against flat timing only at the constraints' BUFx4
  drivers and 4 fF loads.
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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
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
make signoff                # both levels to GDS and hand-off views, the sign-off command on each,
                            # the scan shift benches and the project's own checks
make slice-backend          # slice: synthesis to GDS, views and its scan shift bench
make top-backend            # top: synthesis to GDS (with the ECO stage), views and hand-off in build/top/handoff
make handoff                # both levels: GDS, LEF, Liberty (SS, TT, FF; the top's with an early Liberty for
                            # each corner, its min library), netlist, SPEF, and SDC resolved for each mode
                            # and corner, with a readme, in build/<level>/handoff
make checks                 # own checks on the final databases (flat timing, clocks, SLVT, IR, ...)
make checks-selftest        # each own check on a bad input, where it must fail
make reports-record         # copies the clock and gate-enable reports into runs/reports/
make top-scan-sim           # shift through all 18 chains of both levels' final netlists
make mutant-proofs -j3      # equivalence proofs of the surviving mutants (about 7 minutes)
bash .ci/run                # the test command: model tests, bench and mutants, four-state run, slice
                            # flow through global placement, early sign-off, floorplan check
```

Build products go to `build/`, which is never committed. The slice's back
end runs on four threads (`BACKEND_THREADS`), the top's on 14
(`TOP_BACKEND_THREADS`), the top's sign-off run on 10 jobs
(`SIGNOFF_JOBS`) and the slice's on 4 (`SLICE_SIGNOFF_JOBS`). `make
signoff` runs the slice's hand-off and sign-off beside the top's back end,
and the top's sign-off beside the scan benches and the checks' timing
sessions, with each step's log in `build/steps/`. Release 1.0 was built
with `make signoff THREADS=14 BACKEND_THREADS=14 TOP_BACKEND_THREADS=14
SIGNOFF_FLAGS=--record`, and its `--release` runs with `signoff run
signoff/<level>.toml --release --out build/signoff_release/<level>`
(`runs/release_1_0.rst`). At these thread counts the stages repeat
exactly: release 1.0 reproduced the seventh pass's databases byte for
byte. Other counts were not tried for that.
The sign-off command writes `runs/signoff.csv` (`--record`) and applies
the release bars (`--release`) only in separate runs.
