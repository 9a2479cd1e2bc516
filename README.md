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
(`runs/slice_final.rst`). **The top is not signed off.** It is routed
without a router marker and filled, and that layout was streamed to GDS
with the slices' layouts and given views and hand-off. The whole sign-off run of the top
in both modes ended in SIGNOFF FAIL (`runs/top_signoff.rst`), and every
failing check is listed in `signoff/pending`. Most misses have one cause:
587 nets of the tree's delay lines carry the name of their buffer, so the
netlist cannot be read and 576 nets lose their parasitics. The others are
slew on two nets the resizer skipped, hold misses of up to 20.8 ps in
shift mode (-99.9 ps in our own read once the nets are annotated), clock
slew at two flops and ten width markers on the trunk. An ECO stage on the
routed database (`flow/top/eco.tcl`), which now stands between the finish
stage and the GDS, addresses each of them, but none of its runs has yet
written a database, so `make top-backend` does not reach GDS today. The
project's own checks (`make checks`) are written, and `make
checks-selftest` saw each of them fail on a bad input, on a trial top
before routing, but they have not been run on final data of the top. The
18-chain scan shift bench passed on the stitched, placed top with the
routed slice netlists, and fails on a copy with one chain broken. Figures
below name the run record in `runs/` that made them, and come from the
runs recorded up to commit 4de7435.

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, +9.5 ps setup (SS), +12.9 ps hold (FF) | `slice_final` |
| top sign-off | SIGNOFF PASS | FAIL: 13 checks failed, all in `signoff/pending`; setup met (+10.0 ps SS), hold -20.8 ps (FF, shift) | `top_signoff` |
| top global route | no overflow | 0 overflow, +3.5 ps setup (SS) after repair | `top_signoff` |
| top detailed route | no DRC marker | 0 router markers; the deck finds 10 width markers on the trunk (M4.W.3, M5.W.3) | `top_signoff` |
| regional gate outputs | at most 260 ps, within 25 ps | 237.4 ps, 1.9 ps (SS) on global routes | `top_signoff` |
| clk_dsp insertion and skew across levels | 595 ps, 100 ps | 509.0 ps, 69.3 ps (SS) on the finished layout, read with the renamed nets extracted again; 560.5 ps, 74.0 ps on global routes | `top_signoff` |
| clk_adc skew | 80 ps | 10.8 ps (SS) in the routed slice | `slice_final` |
| clock-gate enables | met at SS and FF | met in the slice; met on the finished top (at least 34.1 ps) | `slice_final`, `top_signoff` |
| SLVT share | at most 25% of cells | 15.4% (slice, routed), 15.5% (top, finished) | `slice_final`, `top_signoff` |
| slice utilization | 58% | 57.0% routed | `slice_final` |
| channels between slices | at most 12 um | 11.976 um | floorplan check |
| outline | about 2 to 1 | 423.984 x 249.984 um, 1.70 to 1 | `top_global_route` |
| static IR drop | 1% slice, 2% top, 3% summed | 0.28% (slice); top not measured | `slice_final` |
| FEC symbols per cycle | at least 16 | 16 | bench run `workload` |
| mutants, coverage | 85% / 70%, 90% | 90.0% of all and of control mutants (top); 98.5% lines, 96.5% branches (top) | `top_signoff` |
| cells | 22,000 a slice, 16,000 top (estimates) | 22,617 a slice and 32,363 top at first synthesis (stock script); 28,082 a slice and 33,642 top in our synthesis; 47,265 top routed | `first_synthesis`, `slice_final`, `top_signoff` |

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

- Top sign-off: the thirteen failing checks in `signoff/pending`. The ECO
  stage that addresses them (net names, slew, clock-pin slew, Vt swap for
  setup, hold in each mode, the trunk's wire width) has not yet finished a
  session. Its detailed route stopped twice with DRT-1231 on an SE pin, a
  retry from nearly unrouted wires ended with 288 markers, and the last
  run, with 704 hold buffers for shift mode, crashed in its first pass on
  degenerate guides from the incremental global route. With the renamed
  nets annotated, shift-mode hold reads -99.9 ps at FF because the scan
  clock reaches the east slices' `clk_adc` about 135 ps after the top's
  mean; balancing that path in the tree stage would replace most of those
  buffers.
- The project's own checks (flat timing, insertion and skew over both
  levels, gate latency and spread, clock-gate enables, summed IR drop) and
  the 18-chain scan shift bench have not been run on the final netlists.
  `make signoff` runs all of them but has not been run to the end.
- Func setup on the finished layout is -4.4 ps at SS once the delay lines
  are annotated; the ECO stage's func session swaps threshold voltages for
  it.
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
make top-backend            # top: synthesis to GDS (with the ECO stage), views and hand-off in build/top/handoff
make checks                 # own checks on the final databases (flat timing, clocks, SLVT, IR, ...)
make checks-selftest        # each own check on a bad input, where it must fail
make top-scan-sim           # shift through all 18 chains of both levels' final netlists
bash .ci/run                # the test command: model tests, bench and mutants, four-state run, slice
                            # flow through global placement, early sign-off, floorplan check
```

Build products go to `build/`, which is never committed. The slice's back
end runs on four threads and the top's on eight.
