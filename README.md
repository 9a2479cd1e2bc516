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

![Final top layout of the fourth pass: eight slices in two rows beside the 40 um spine](runs/top_final_4.png)

## Status

The slice is signed off: `signoff run signoff/srx_slice.toml --record` gave
**SIGNOFF PASS** on its final layout again this session, with the die-area
goal (7,394.6 um2 against 7,400), and its report now postdates every file
that its bench reads. **The top is not signed off.** Its third pass
(`runs/top_signoff_3.rst`) ended in SIGNOFF FAIL at the `preset_data`
flops (hold -9.5 ps at FF, clock slew 75.6 ps at TT): their 22 flops hang
from one synthesized clock gate, spread 187 um along the spine, and got a
sparse tree of long wires. The tree stage now copies such a gate for each
50 um stretch of its flops, and the fourth pass (`runs/top_signoff_4.rst`)
was built again from the tree stage on the same placement. On its finished
layout the `clk_dsp` skew across both levels is 65.5 ps at SS and 69.8 ps
at FF (98.1 ps at SS on the third pass), with 0 router markers. The whole
sign-off run on that layout (`runs/top_signoff_4.rst`) ended in SIGNOFF FAIL, 27 checks passed (drc, levels and both die-area goals among them):
every clock check passes and the `preset_data` hold is met, `clocks` failed
only because its pending row no longer covered a miss (the row is now
removed), and `slack` is open by 1.9 ps of hold in shift mode at FF at one
input port (`fec_freeze`), which is in `signoff/pending` with its cause.

Figures below name the run record in `runs/` that made them. The fourth
pass's figures come from the stage scripts of commit 0eb5e67 (the ECO
stage's sessions ran with that commit's `flow/top/eco.tcl`).

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS again with the die-area goal, +9.5 ps setup (SS), +12.9 ps hold (FF) | `slice_final`, `top_signoff_3` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on the fourth pass, 27 passed: slack open by 1.9 ps (hold, shift FF, `fec_freeze`, in `signoff/pending`); clocks failed only on its stale pending row (removed); setup +10.2 ps (SS) | `top_signoff_4` |
| top global route | no overflow | 0 overflow, +4.3 ps setup (SS) after repair | `top_signoff_4` |
| top detailed route | no DRC marker | 0 router markers after route, finish and both ECO sessions; no judged marker in the deck (198 of 989 windows) | `top_signoff_4` |
| die area | top at most 97,000 um2, slice at most 7,400 um2 | 94,124 um2, 7,394.6 um2 | `top_outline`, `top_signoff_3` |
| regional gate outputs | at most 260 ps, within 25 ps | 225.6 ps, 3.7 ps (SS); 143.9 ps, 4.0 ps (FF), flat on the final netlists | `top_signoff_4` |
| clk_dsp insertion and skew across levels | 595 ps, 100 ps | 515.6 ps, 65.9 ps (SS); 347.7 ps, 70.1 ps (FF), flat | `top_signoff_4` |
| clk_adc skew | 80 ps | 14.4 ps (SS), 5.8 ps (FF), flat | `top_signoff_4` |
| clock-gate enables | met at SS and FF | met at all 177 gates, worst setup +19.4 ps (SS), worst hold +56.0 ps (FF), flat | `top_signoff_4` |
| flat timing across both levels | met | func met (setup +10.2 ps SS, hold +0.6 ps FF); shift hold +4.7 ps (SS) and -13.6 ps (FF, inside the slices' synchronizers) | `top_signoff_4` |
| SLVT share | at most 25% of cells | 15.4% (slice), 13.2% (top), 15.1% (die) | `top_signoff_3` |
| static IR drop | 1% slice, 2% top, 3% summed | 0.28% (slice); 0.83% VDD, 0.83% VSS (top) | `slice_final`, `top_signoff_3` |
| mutants, coverage | 85% / 70%, 90% | 27 of 30 and 18 of 20 caught (five survivors change no output); 98.5% lines, 96.6% branches | `top_signoff_3` |
| slice utilization | 58% | 57.0% routed | `slice_final` |
| channels between slices | at most 12 um | 11.976 um | `top_outline` |
| outline | about 2 to 1 | 423.984 x 222.000 um, 1.91 to 1 | `top_outline` |
| FEC symbols per cycle | at least 16 | 16 | bench run `workload` |
| cells | 22,000 a slice, 16,000 top (estimates) | 22,617 a slice at first synthesis (stock script); 28,082 a slice and 33,330 top in our synthesis | `first_synthesis`, `slice_final`, `top_outline` |

`TAPS` is 2: the first synthesis with the stock script counted 22,617 cells
a slice at 2, 31,219 at 3 and 40,325 at 4 (`runs/first_synthesis.rst`). The
top's count is about twice its estimate, mostly from the reduction and the
accumulators (21,590 of 37,498 cells when counted by unit; specification,
Size of the top), and is reported as it is.

RTL freeze was declared at commit dff915d. Since then the RTL changed for
three reports: the top's outline and E8 slack (`runs/top_outline.rst`:
registered reduction, `srx_half_sum`), the `rtl` check's register names
(packed arrays in the error monitor, commit 1dfabb0), and a bench assertion
on the accumulator gate. The slice's RTL has not changed.

### Closed

- The slice: SIGNOFF PASS with the die-area goal (`runs/slice_final.rst`,
  run again this session on the same layout).
- The top's outline (1.91 to 1, 94,124 um2 against 97,000) and, on the
  fourth pass's layout, the sign-off's `rtl`, `ir`, `electrical`,
  `routing`, `lvs`, `drc`, `levels`, `mutants`, `bench` and both
  die-area goals (`runs/top_signoff_4.rst`).
- The deliverable reports (insertion and skew across both levels, the ten
  regional gates, every clock-gate enable, `clk_adc` skew) are written by
  `make` at SS and FF with a line for shift mode, fail on a row over its
  limit and stop on missing or unreadable data (36 self-test cases). The
  copies in `runs/reports/` come from the fourth pass's final layout
  (`make reports-record`).
- `make handoff` writes both levels' hand-off with the constraints resolved
  for each mode and corner, read back against the originals, and
  `check-handoff` reads each folder alone with the kit's Liberty (run on
  the third pass's layout).
- Own checks end in N/A, with the reason, where they have nothing to judge.
- On the fourth pass's layout: every sign-off clock check (clock-pin slew
  included), the `preset_data` hold, `clk_dsp` insertion and skew across
  both levels (515.6 ps and 65.9 ps at SS), the regional gates, every
  clock-gate enable, `clk_adc` skew, and flat timing in func mode at SS and
  FF (`runs/top_signoff_4.rst`).

### Open

- Top sign-off. Its whole run on the fourth pass's layout is open only on
  `slack`: hold -1.9 ps at FF in shift mode from `fec_freeze` to `u_freeze.freeze_east`
  (2 endpoints). The flow's sessions read the constraints before the SPEF,
  so `at_mean_arrival` picks its reference register without parasitics and
  the flow's port budgets count from another register than sign-off's; the
  ECO stage read this path as met.
- Flat timing in shift mode at FF misses hold inside the slices, at the
  first stage of their converter-domain synchronizers (third pass: -14.1 ps
  in `u_slice3` from `clk_dsp` to `clk_adc`, -11.2 ps in `u_slice0` the
  other way). In shift mode the scan clock reaches a slice's `clk_dsp` pin
  (through the trunk, the regional gate and the branch) and its `clk_adc`
  pin (through the scan spine and the converter's test mux) along paths
  that share only the root gate, and the 5% derates on about 220 and 260 ps
  of separate path cost about 24 ps at FF in each direction, while the
  slice's own hold margin on those paths is 30.3 ps (to `clk_adc`) and
  18.4 ps (to `clk_dsp`) at FF. The sum of both directions' flat slack is
  negative in both slices, so no trim of the pins' skew at the top meets
  both. The fix belongs in the slice (hold margin for the pins' separate
  paths on its crossing paths in shift mode) or in the top's scan clock
  (taking the converter muxes' scan clock from the trunk, so that the paths
  share more); neither is built.
- The flow's sessions read the constraints before the SPEF, so
  `at_mean_arrival` picks its reference register without parasitics; with
  the SPEF read first (as in sign-off and now in the hand-off sessions) the
  register differs, by up to about 50 ps of latency at FF on the third pass.
  The flow's port timing can therefore differ from sign-off's; the tree,
  finish, ECO and view sessions should read the SPEF (or estimate
  parasitics) first.
- The ECO stage repairs hold in one round a session. A second round on
  extracted parasitics in the same session crashed the router (a second
  whole-die route after `pin_access`), so a later round needs a session of
  its own; and changed cells that spread over more than half the core are
  routed over the whole die (about 35 minutes), because the route window is
  one box.
- The slice's timing views read optimistic against flat timing: up to
  7.7 ps for hold on slice outputs (covered by the 0.78 derate of the hold
  repairs), and up to 91 ps for setup into the slices (neighbour and tap
  buses), where flat timing is the reference (third pass, boundary check;
  its 3 ps tolerance fails).
- Hold buffers: 2,239 on the fourth pass's finished layout (1,679 after
  the third pass's route stage); the global route's repair put 421 on slice
  outputs into the E6 registers.
- Mutants: five survivors change no output in any cycle (module-level
  proofs, not kept in the project); the bench cannot catch them.
- The sign-off charges each SRAM its Liberty power plus the 3 mW of the
  locked limits (5.5 to 6.8 mW) rather than 3 mW; the grid passes with the
  larger figure.
- `make signoff` as one command from a clean checkout, the `--release`
  runs and release 1.0 are not done.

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
end runs on four threads and the top's on eight.
