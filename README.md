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

![Top placement: eight slices in two rows beside the 68 um spine](runs/top_spine.png)

## Status

The RTL is frozen at commit dff915d. The slice, built from the frozen RTL at its final outline of 85.992 um, is
taken through scan stitching, clock tree, routing, GDS and views, and is
signed off: `signoff run signoff/srx_slice.toml` gave **SIGNOFF PASS**
(`runs/slice_final.rst`). **The top is not signed off.** With its spine
grown to 68 um it routes globally without overflow, its clock tree meets
the gate, insertion and skew targets before routing, and detailed routing
came down to three markers, but the finish stage, its GDS and the whole
sign-off run of the top have not been made (`runs/top_backend.rst`).
`signoff/pending` is empty because the top has had no whole sign-off run
to list misses from. The project's own checks (`make checks`) are written,
and `make checks-selftest` saw each of them fail on a bad input, on a trial
top before routing, but they have not been run on final data of the top. The
18-chain scan shift bench passed on the stitched, placed top with the routed
slice netlists, and fails on a copy with one chain broken. Figures below name the run record in `runs/` that
made them, and come from the runs recorded up to commit 9ca9f3a.

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, +9.5 ps setup (SS), +12.9 ps hold (FF) | `slice_final` |
| top sign-off | SIGNOFF PASS | not run | `top_backend` |
| top global route | no overflow | 0 overflow, -1.1 ps setup (SS) after repair | `top_backend` |
| top detailed route | no DRC marker | 3 markers (M4 `Rect Only`) from the fifth pass on, run stopped in pass 21 | `top_backend` |
| regional gate outputs | at most 260 ps, within 25 ps | 242.9 ps, 1.6 ps (SS); 148.2 ps, 1.7 ps (FF), after the tree | `top_backend` |
| clk_dsp insertion and skew across levels | 595 ps, 100 ps | 541.0 ps, 50.7 ps (SS) after the tree; 575.5 ps, 86.5 ps on global routes | `top_backend` |
| clk_adc skew | 80 ps | 10.8 ps (SS) in the routed slice | `slice_final` |
| clock-gate enables | met at SS and FF | met in the slice; top not routed | `slice_final` |
| SLVT share | at most 25% of cells | 15.4% (slice, routed), 14.6% (top, after the tree) | `slice_final`, `top_backend` |
| slice utilization | 58% | 57.0% routed | `slice_final` |
| channels between slices | at most 12 um | 11.976 um | floorplan check |
| outline | about 2 to 1 | 423.984 x 249.984 um, 1.70 to 1 | `top_global_route` |
| static IR drop | 1% slice, 2% top, 3% summed | 0.28% (slice); top not measured | `slice_final` |
| FEC symbols per cycle | at least 16 | 16 | bench run `workload` |
| mutants, coverage | 85% / 70%, 90% | 27 of 30 and 17 of 20 (top); 98.5% lines, 96.5% branches (top) | bench |
| cells | 22,000 a slice, 16,000 top (estimates) | 22,617 a slice and 32,363 top at first synthesis (stock script); 28,082 a slice and 33,642 top in our synthesis; 46,003 top after the tree | `first_synthesis`, `slice_final`, `top_backend` |

`TAPS` is 2: the first synthesis with the stock script counted 22,617 cells
a slice at 2, 31,219 at 3 and 40,325 at 4 (`runs/first_synthesis.rst`). The
top's count is about twice its estimate, mostly from its 6,000 flops (column
registers, the status crossing, the error monitor and the training
reference), and is reported as it is.

RTL freeze is declared at commit dff915d, the last commit that changed
`rtl/`. The slice built from it grows 12.8% in cell area from synthesis to
routing (3,540.7 to 3,995.2 um2), and its outline is fixed at 85.992 um
from that growth (specification, Slice outline). Later RTL changes need a
reason from a report, a review or a failing test.

### Open

- Top: the finish stage (fill, extraction), GDS, views and hand-off, the
  whole sign-off run in both modes and its pending list, the 18-chain scan
  shift bench on the final netlists and the project's own checks on them
  (flat timing, insertion and skew over both levels, gate latency and
  spread, clock-gate enables, summed IR drop). `make signoff` runs all of
  them but has not been run to the end. Detailed routing came down to three
  `Rect Only` markers on M4 that the router did not remove, and was stopped
  before it wrote its database, so the route stage must run again (now cut
  at 20 passes).
- The clock tree's margins shrink on global routes (575.5 ps against 595 ps,
  86.5 ps of skew against 100 ps); a rebalance on routed parasitics is not
  written.
- The outline is 1.70 to 1 against about 2 to 1, because only the spine grew
  (from 40 to 68 um) to carry the merged gradient reduction
  (`runs/top_global_route.rst`). The floorplan check of the top fails on it.
- Hold repair adds about 6,600 buffers to the top, most of them on scan hops
  between trees.
- The top's cell count is about twice its estimate, as reported above.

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
make slice-handoff          # slice: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC in build/slice/handoff
make top-backend            # top: synthesis to GDS, views and hand-off in build/top/handoff
make checks                 # own checks on the final databases (flat timing, clocks, SLVT, IR, ...)
make checks-selftest        # each own check on a bad input, where it must fail
make top-scan-sim           # shift through all 18 chains of both levels' final netlists
bash .ci/run                # the test command: model tests, bench and mutants, four-state run, slice
                            # flow through global placement, early sign-off, floorplan check
```

Build products go to `build/`, which is never committed. The back ends run
on four threads each.
