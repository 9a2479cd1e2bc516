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

## Release 1.0

Release 1.0 is the design at commit e73a5d4, built by `make signoff` from a
clean checkout with `build/` empty (`runs/release_1_0.rst`, release note in
`doc/release_1_0.rst`). Every figure below comes from that build. Later
commits change only documents, the run record and its report copies,
`runs/signoff.csv`, `signoff/pending` and a comment in the Makefile.

The slice is signed off: `signoff run signoff/srx_slice.toml --release`
gave **SIGNOFF PASS** (28 passed). The top is not: `signoff run
signoff/srx_top.toml --release` gave **SIGNOFF FAIL**: 29 checks passed and
`electrical` failed. Four pins have a slew over the 320 ps limit at SS
(the clk_fab test mux, an AO21x1 cell, drives the clk_fab trunk and an SRAM
clock line over 67 um, 367.8 ps; the east tap broadcast repeater's input,
357.7 ps), and one of them is over at TT and FF. The flow's own reports show
them from the finish stage on, and the ECO stage's electrical repair leaves
clock nets alone. The fifth pass's layout, built in steps, had none of them
and passed (`runs/top_signoff_5.rst`). The miss stands in `signoff/pending`.

| target | limit | measured (release 1.0) |
|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (release run), setup +11.5 ps (SS), hold +13.0 ps (FF) |
| top sign-off | SIGNOFF PASS | not met: SIGNOFF FAIL on `electrical` alone (slew, above); setup +7.9 ps (SS), hold +4.1 ps (FF), shift hold +1.8 ps (SS) |
| uncertainty, OCV | 27 ps setup, 10 ps hold, 5% | applied in every constraint file and in sign-off |
| FEC ports | 578 ps out; freeze in 578 ps max, 50 ps min | met: every output at least +50.9 ps setup (SS) and +41.0 ps hold (FF, `fec_data[54]`); `fec_freeze` within the block's worst slack (+7.9 ps setup at SS, +4.1 ps hold at FF) |
| samples | 400 ps max, 89 ps min from clk_adc at the port | met in sign-off's slack of both levels |
| AHB-Lite | 2 ns each way | met (`clk_fab` paths in sign-off's slack) |
| tap update | at most 9 cycles | exactly 9, held by the bench's loop assertions in sign-off's bench |
| FEC throughput | 16 symbols per cycle | 16 (sign-off's workload run) |
| clk_dsp insertion and skew across levels | 595 ps, 100 ps | 532.4 ps, 87.8 ps (SS); 344.7 ps, 70.6 ps (FF), flat on the final netlists |
| regional gate outputs | at most 260 ps, within 25 ps | 232.2 ps, 3.4 ps (SS); 150.1 ps, 3.8 ps (FF), flat |
| clk_adc skew | 80 ps | 14.5 ps (SS), 6.1 ps (FF), flat |
| clock-gate enables | met at SS and FF | met at all 177 gates, worst setup +25.9 ps (SS), worst hold +67.5 ps (FF), flat |
| flat timing across both levels | met | met: func setup +7.9 ps (SS), hold +4.1 ps (FF); shift hold +5.0 ps (SS), +4.1 ps (FF) |
| SLVT share | at most 25% of cells | 15.4% (slice), 12.8% (top), 15.0% (die) |
| slice utilization, channels | 58%, at most 12 um | 56.9% routed; 11.976 um |
| static IR drop | 3% a rail, 3 mW a SRAM | 1.07% VDD, 0.98% VSS (top, its 2% share); slice 0.28% (1% share); 1.11% VDD, 1.09% VSS summed at a slice's pins (3%) |
| outline | about 2 to 1 | 423.984 x 222.000 um (94,124 um2), 1.91 to 1 |
| global and detailed route | no overflow, no DRC marker | 0 overflow; 0 markers in sign-off's deck and routing checks at both levels |
| mutants, coverage | 85% / 70%, 90% | top 90% of all and 95% of control caught; 98.5% lines, 96.6% branches |
| scan | every chain shifts | 18 of 18 chains (`make top-scan-sim`) |
| cells | 22,000 a slice, 16,000 top (estimates) | 28,082 a slice and 33,318 top synthesized; 30,414 a slice and 40,061 top placed |

`TAPS` is 2: the first synthesis with the stock script counted 22,617 cells
a slice at 2, 31,219 at 3 and 40,325 at 4 (`runs/first_synthesis.rst`). The
top's count is about twice its estimate, mostly from the reduction and the
accumulators (specification, Size of the top), and is reported as it is.
Power is 121.8 mW for the block at TT with the workload's activity, of which
the SRAMs are charged 5.5 to 6.8 mW each (an estimate: their model is typical
only).

### Closed

- The slice's release: SIGNOFF PASS in its `--release` run on the layout
  that `make signoff` built from an empty folder.
- Every check of the top's sign-off but `electrical`: timing in both modes
  at SS, TT and FF, clocks, crossings, equivalence, gate-level simulation,
  mutants and coverage, power, IR drop, DRC, LVS, routing and the record.
- Flat timing of both levels in func and shift mode at SS and FF, every
  clock target across both levels, the ten regional gates, the 177
  clock-gate enables, `clk_adc` skew, SLVT share, utilization, channels,
  the shift-mode D-input proof, the four-state run and the 18 scan chains,
  each run by `make signoff` on the release build.
- The deliverable reports (insertion and skew across both levels, the ten
  regional gates, every clock-gate enable, `clk_adc` skew) are written by
  `make` at SS and FF, fail on a row over its limit and stop on missing or
  unreadable data. The copies in `runs/reports/` come from the release
  build.
- `make handoff` writes both levels' hand-off with the constraints resolved
  for each mode and corner, and every resolved file was read back equal to
  its source in the release build.
- `make signoff` ran from an empty `build/` on 14 threads in 4 h 53 min.
  Every build step, both scan benches, the self-tests and every own check
  passed except `boundary-timing` (below) and `ir-drop`, which could not
  run while the top's sign-off report was being rewritten and passed when
  run again (`runs/release_1_0.rst`).

### Open

- The top's clock-path slew (above). Sizing the clk_fab mux up to AO21x2
  brings its three pins to 134.6 to 145.8 ps at SS on the release's
  parasitics (a timing session, not a layout); the tap repeater needs a
  repeater of its own on its 92 um net (a BUFx12f driver reaches only
  339.0 ps). Both belong in the tree stage, and the layout must be built
  again.
- `check-boundary-timing` fails its 3 ps tolerance: the slice's views
  read slice outputs up to 7.6 ps (hold) and 6.7 ps (setup) better than
  flat timing at SS and 3.9 ps at FF, input hold up to 9.8 ps, the
  neighbour buses up to 41.7 ps (setup, FF) and the scan pins up to
  135.7 ps. Flat timing of both levels is the reference, and it is met.
- `make signoff` as committed at e73a5d4 passed `--release` and `--record`
  together to the sign-off command, which takes them only in separate runs,
  so its two sign-off steps stopped at once with SIGNOFF ERROR. Both levels'
  sign-off runs were then made by hand on the same build, with the make
  file's command lines (`runs/release_1_0.rst`).
- Hold buffers: 3,188 on the release layout (2,411 on the fifth pass's),
  counted by `flow/top/hold_classes.tcl`. 711 of them are on D inputs of
  the top's clock-domain crossings in shift mode (593 from `hold_status` to
  `status_fab`), which no flop captures while SE is high; the top's shift
  constraints do not yet leave them out as the slice's do.
- The ECO stage's shift session routes over the whole die (782 nets in the
  release build).
- Mutants: the survivors change no output in any cycle (module-level proofs,
  not kept in the project); the bench cannot catch them.
- The sign-off charges each SRAM its Liberty power plus the 3 mW of the
  locked limits (5.5 to 6.8 mW) rather than 3 mW; the grid passes with the
  larger figure.
- `flow/unit_count.tcl` repeats the mapping steps of `flow/synth.tcl`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM model |
| `model/` | the bit-exact reference model in Python and the case generator |
| `tests/` | model tests, generated cases (`tests/cases/`), scan shift benches, four-state run |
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
make handoff                # both levels: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, and SDC resolved
                            # for each mode and corner, with a readme, in build/<level>/handoff
make checks                 # own checks on the final databases (flat timing, clocks, SLVT, IR, ...)
make checks-selftest        # each own check on a bad input, where it must fail
make reports-record         # copies the clock and gate-enable reports into runs/reports/
make top-scan-sim           # shift through all 18 chains of both levels' final netlists
bash .ci/run                # the test command: model tests, bench and mutants, four-state run, slice
                            # flow through global placement, early sign-off, floorplan check
```

Build products go to `build/`, which is never committed. The slice's back
end runs on four threads (`BACKEND_THREADS`), the top's on 14
(`TOP_BACKEND_THREADS`) and each sign-off run on 12 jobs (`SIGNOFF_JOBS`).
Release 1.0 was built with `make signoff THREADS=14 BACKEND_THREADS=14`.
The sign-off command writes `runs/signoff.csv` (`--record`) and applies
the release bars (`--release`) only in separate runs.
