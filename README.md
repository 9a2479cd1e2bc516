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

![Final top layout of the fifth pass: eight slices in two rows beside the 40 um spine](runs/top_final_5.png)

## Status

Both levels are signed off on their final layouts: `signoff run
signoff/srx_slice.toml --record` and `signoff run signoff/srx_top.toml
--record` each gave **SIGNOFF PASS**, with `signoff/pending` empty
(`runs/top_signoff_5.rst`, `runs/slice_final.rst`). The top's fifth pass
keeps the fourth pass's finished layout and runs the ECO stage again, now
with the port budgets that sign-off uses: the flow's shift-mode sessions
read the Liberty copies in which a clock gate held open by its test enable
passes the clock, as sign-off's do, and every session after the tree reads
the parasitics before the constraints. Flat timing of both levels is met in
both modes at SS and FF, after the slice's shift constraints made the hold
of its synchronizers' first-stage D inputs false (every flop takes SI while
`scan_en` is high, which `check-shift-d-inputs` proves flop by flop).

Figures below name the run record in `runs/` that made them. The fifth
pass's figures come from commit 10e3518's ECO stage on the layout that the
scripts of commit bf9f9cf built through the finish stage; the slice's
layout and views come from the scripts before commit 8996944, which changed
how the views are written (see Open).

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS with the shift-mode exception and the die-area goal, +9.5 ps setup (SS), +12.9 ps hold (FF) | `top_signoff_5`, `slice_final` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, `signoff/pending` empty; setup +10.2 ps (SS), hold +5.1 ps (FF), 121.7 mW | `top_signoff_5` |
| top global route | no overflow | 0 overflow, +4.3 ps setup (SS) after repair | `top_signoff_4` |
| top detailed route | no DRC marker | 0 router markers after route, finish and both ECO sessions; no judged marker in the deck | `top_signoff_5` |
| die area | top at most 97,000 um2, slice at most 7,400 um2 | 94,124 um2, 7,394.6 um2 | `top_outline`, `top_signoff_3` |
| regional gate outputs | at most 260 ps, within 25 ps | 225.6 ps, 3.6 ps (SS); 143.9 ps, 4.0 ps (FF), flat on the final netlists | `top_signoff_5` |
| clk_dsp insertion and skew across levels | 595 ps, 100 ps | 515.6 ps, 65.9 ps (SS); 347.7 ps, 70.1 ps (FF), flat | `top_signoff_5` |
| clk_adc skew | 80 ps | 14.4 ps (SS), 5.8 ps (FF), flat | `top_signoff_5` |
| clock-gate enables | met at SS and FF | met at all 177 gates, worst setup +19.4 ps (SS), worst hold +56.0 ps (FF), flat | `top_signoff_5` |
| flat timing across both levels | met | met: func setup +10.2 ps (SS), hold +5.1 ps (FF); shift hold +22.0 ps (SS), +2.0 ps (FF) | `top_signoff_5` |
| SLVT share | at most 25% of cells | 15.4% (slice), 13.2% (top), 15.1% (die) | `top_signoff_3` |
| static IR drop | 1% slice, 2% top, 3% summed | 0.28% (slice); 0.83% VDD, 0.83% VSS (top); 1.11% summed | `top_signoff_5` |
| mutants, coverage | 85% / 70%, 90% | 90% of all and 95% of control caught (five survivors change no output); 98.5% lines, 96.6% branches | `top_signoff_5` |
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

- Both levels' sign-off: SIGNOFF PASS for the slice and for the top, each
  run whole on its final layout with `signoff/pending` empty
  (`runs/top_signoff_5.rst`).
- Flat timing of both levels in func and shift mode at SS and FF, every
  clock target across both levels (insertion and skew, the ten regional
  gates, the 177 clock-gate enables, `clk_adc` skew), SLVT share,
  utilization, channels, summed IR drop and the four-state run
  (`make checks`, `runs/top_signoff_5.rst`).
- The slice's shift-mode exception on its synchronizers' first-stage D
  inputs, with `check-shift-d-inputs` proving SE on `scan_en` and the D
  input unused for each of the 14 flops.
- The top's outline (1.91 to 1, 94,124 um2 against 97,000) and both
  die-area goals.
- The deliverable reports (insertion and skew across both levels, the ten
  regional gates, every clock-gate enable, `clk_adc` skew) are written by
  `make` at SS and FF with a line for shift mode, fail on a row over its
  limit and stop on missing or unreadable data. The copies in
  `runs/reports/` come from the fifth pass's final layout.
- `make handoff` writes both levels' hand-off with the constraints resolved
  for each mode and corner, and `check-handoff` reads each folder alone with
  the kit's Liberty (24 sessions, PASS on the fifth pass's layout).
- Own checks end in N/A, with the reason, where they have nothing to judge.

### Open

- The slice's timing views against flat timing (`check-boundary-timing`,
  FAIL on the fifth pass): up to 7.7 ps optimistic for hold on slice
  outputs (the top's hold repair derates the slices' early delays to 0.78
  for it), 25.7 ps for hold and 64.7 ps for setup at slice inputs, and
  94.5 ps for setup on the neighbour buses, at SS. Commit 8996944 takes the
  views' setup checks at the kit's slowest input edge and adds the derates
  back to every input check; on this layout with views written that way,
  setup into the slices reads 9.9 ps pessimistic, input hold 9.7 ps and
  neighbour setup 31.8 ps optimistic. A clock-to-output arc cannot serve
  both early and late, and the neighbour outputs are driven from 2.1 kOhm of
  slice wire away from their pins. The built layouts use the views of the
  previous script.
- The layouts in `build/` were built in steps: the top's tree to finish
  stages with the scripts of commit bf9f9cf, its ECO stage with commit
  10e3518, and the slice's shift hold repair before its exception. A build
  from this commit's files repeats every stage and has not been run.
- The ECO stage repairs hold in one round a session, and changed cells that
  spread over more than half the core are routed over the whole die (31.5
  and 32.2 minutes on this pass).
- Hold buffers: 2,411 on the final layout (`flow/top/hold_classes.tcl`),
  of which 550 on slice outputs into the E6 registers (421 from the global
  route's repair) and 249 on D inputs of the top's clock-domain crossings
  in shift mode, which like the slices' synchronizers no flop captures while
  SE is high; the top's shift constraints do not yet leave them out.
- Mutants: five survivors change no output in any cycle (module-level
  proofs, not kept in the project); the bench cannot catch them.
- The sign-off charges each SRAM its Liberty power plus the 3 mW of the
  locked limits (5.5 to 6.8 mW) rather than 3 mW; the grid passes with the
  larger figure.
- `make signoff` as one command from a clean checkout, the `--release`
  runs and release 1.0 are not done.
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
end runs on four threads, the top's on 14 and each sign-off run on 12 jobs
(the fifth pass's layout was built on eight).
