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
(`runs/slice_final.rst`). **The top is not signed off.** `make top-backend`
takes it from the trunk through the tree, routing, finish and an ECO stage
to GDS, views and hand-off, and the layout routes without a marker. The
second whole sign-off run of the top, in both modes, on that layout
(`runs/top_signoff_2.rst`) passed every check but three: `rtl` (27 of 6,062
registers without a matching partner or next state, around registers that
synthesis merged or renamed in the error monitor), `electrical` (five pins
of one net up to 1.3 ps over 320 ps of slew) and `ir` (2.60% drop on VDD
and 2.03% on VSS at the west SRAMs, against 2%). All three are in
`signoff/pending`. The second run ended in SIGNOFF OPEN (26 checks passed; rtl, electrical and ir open); the first, on the same layout, ended in SIGNOFF FAIL only because nine rows of the pending list were stale. The project's own checks ran on the final
data (`make checks`): all pass but flat timing, which finds hold misses of up
to 15.8 ps at FF from `u_slice3`'s decision outputs to the top's gather
registers, where the slice's timing view reads them as met. The 18-chain
scan shift bench passed on both levels' final netlists and fails on a copy
with one chain broken. Figures below name the run record in `runs/` that
made them, and come from the runs recorded up to commit 2f01593, and from the stage scripts of commit ece1796.

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, +9.5 ps setup (SS), +12.9 ps hold (FF) | `slice_final` |
| top sign-off | SIGNOFF PASS | not passed: rtl, electrical and ir fail, all in `signoff/pending`; setup and hold met in both modes | `top_signoff_2` |
| top global route | no overflow | 0 overflow, +6.2 ps setup (SS) after repair | `top_signoff_2` |
| top detailed route | no DRC marker | 0 router markers; no judged marker in the deck (215 of 1,075 windows) | `top_signoff_2` |
| regional gate outputs | at most 260 ps, within 25 ps | 204.5 ps, 4.1 ps (SS), flat on the final netlists | `top_signoff_2` |
| clk_dsp insertion and skew across levels | 595 ps, 100 ps | 523.1 ps, 91.4 ps (SS), flat on the final netlists | `top_signoff_2` |
| clk_adc skew | 80 ps | 14.2 ps (SS), flat on the final netlists | `top_signoff_2` |
| clock-gate enables | met at SS and FF | met, flat on the final netlists | `top_signoff_2` |
| flat timing across both levels | met | setup met; hold -15.8 ps (func and shift, FF) | `top_signoff_2` |
| SLVT share | at most 25% of cells | 15.4% (slice), 15.7% (top), 15.4% (die) | `top_signoff_2` |
| slice utilization | 58% | 57.0% routed | `slice_final` |
| channels between slices | at most 12 um | 11.976 um | `top_signoff_2` |
| outline | about 2 to 1 | 423.984 x 249.984 um, 1.70 to 1 | `top_global_route` |
| static IR drop | 1% slice, 2% top, 3% summed | 0.28% (slice); 2.60% VDD, 2.03% VSS (top); 1.15% summed where the top feeds a slice | `slice_final`, `top_signoff_2` |
| FEC symbols per cycle | at least 16 | 16 | bench run `workload` |
| mutants, coverage | 85% / 70%, 90% | 90% of all and 85% of control mutants (three survivors in each); 98.5% lines, 96.5% branches | `top_signoff_2` |
| cells | 22,000 a slice, 16,000 top (estimates) | 22,617 a slice and 32,363 top at first synthesis (stock script); 28,082 a slice and 33,642 top in our synthesis; 47,167 top routed | `first_synthesis`, `slice_final`, `top_signoff_2` |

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

- Top sign-off, `rtl`: 27 registers differ or have no partner, all in the
  error monitor (`u_control.mon_slice[47:24]` against
  `u_error_monitor.slice_sum[0][47:24]`, and `slice_class[1][2:0]` against
  `slice_class[0][5:3]`), and 289 registers were left undecided by the
  proof. Not yet analysed: it may be synthesis merging equal registers or
  naming a two-dimensional array differently.
- Top sign-off, `ir`: static drop 2.60% on VDD and 2.03% on VSS, worst at
  `u_control.u_presets.u_macro` in the west head; the grid there needs
  strengthening.
- Top sign-off, `electrical`: five pins of `net9334` (one BUFx12f driving 47
  loads) reach 321.3 ps of slew against 320 ps. The ECO stage's electrical
  repair saw the net and changed nothing.
- Flat timing across both levels: hold -15.8 ps at FF from `u_slice3`'s
  `dec_out` registers to `u_decision_gather`, which the slice's timing view
  reads as met; the top needs that margin on the slices' outputs.
- Clock skew across both levels is 91.4 ps at SS against 100 ps; the two
  flops whose clock pins the ECO buffered for slew are the latest sinks.
- `make signoff` has not run end to end as one command; its steps were run
  one by one for the records above.
- The outline is 1.70 to 1 against about 2 to 1, because only the spine grew
  (from 40 to 68 um) to carry the merged gradient reduction
  (`runs/top_global_route.rst`). The floorplan check of the top fails on it.
- Hold repair adds several thousand buffers to the top, most of them on scan
  hops between trees and on clock-domain hops that shift mode times.
- Mutants of the top: three survive in each set (snapshot writer address
  and data, the accumulator gate's reset term, the training reference's read
  address and length, the status crossing's timer); each needs a better
  test.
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
