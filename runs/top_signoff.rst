Top: routing, finish and the first whole sign-off run
====================================================

``make top-backend`` took the top from the shift-hold database of
``top_backend`` (the committed tree scripts, SLVT delay lines) through
routing and the finish stage to GDS, views and hand-off, on the routed
slice's views of ``slice_final``. The stage scripts are those of commit
f7598d7, run on eight threads, which the top's back end uses from this run
on. The finish stage then wrote ``final.odb``; it now writes
``finish.odb`` with the same commands, and the ECO stage below writes the
final database. Then ``signoff run signoff/srx_top.toml -j 4`` (signoff
1.6d) ran whole on that layout, in both modes.

.. image:: top_finish.png

Global route
------------

No overflow and no antenna violation. After the repair on global-route
parasitics, setup was +3.5 ps at SS and hold +14.9 ps at FF. The tree read
486.5 to 560.5 ps with 74.0 ps of skew across both levels at SS (51.2 ps at
FF), and the regional gates 237.4 ps with 1.9 ps of spread.

Detailed route
--------------

.. code-block:: text

   iteration    violations    elapsed
   0            14,843        12.0 min
   1             1,899        14.0 min
   2             1,285         6.4 min
   3                43         3.1 min
   4 and 5       4, then 0     under a minute

The route ended clean after 36 minutes (23.0 GB peak). The three
``Rect Only`` markers of the first run did not appear.

Finish
------

On the route's extracted parasitics setup was -22.8 ps at SS (TNS
-73.0 ps) and hold -2.5 ps at FF. The Vt swap changed 22 cells and brought
setup to +8.8 ps, and their nets were routed again from 569 markers to none
in seven passes (24 minutes). The finish stage's own figures are +8.4 ps
setup at SS, -0.5 ps hold at SS and -2.7 ps at FF, and the gates at 211.7 ps
with 4.1 ps of spread. Its tree figures (422.3 to 493.7 ps, 71.4 ps of skew
at SS) are too low to use, because the delay lines' nets had no parasitics
(see below).

Sign-off
--------

The run took 51 minutes and ended in SIGNOFF FAIL. Lock, size, design,
placement, bench, coverage, grid, LVS, corners, macros, constrained,
exceptions, SDC, routing, mutants, levels and goals passed, and setup was
met in both modes at every corner (+10.0 ps at SS in func). What failed:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - Yosys stops reading the netlist at ``_59436__line_113216``
     - the tree stage gives ``insert_buffer`` one stem for the buffer and
       the net, and the tool appends the same number to both, so 587 nets
       carry the name of their driver, which Verilog forbids
   * - parasitics
     - 576 of 49,447 loaded nets without parasitics at every corner
     - the same names; our own extraction lost them too (STA-1652 on
       reading the SPEF), so every tree figure after routing was read
       without the delay lines' wires
   * - electrical
     - 38 pins over 320 ps at SS, worst 2.166 ns
     - the clock muxes' ``test_mode`` select is one INVx1 across the die,
       and the tap broadcast repeaters see up to 511 ps; ``test_mode`` is
       constant in both modes and the tap nets are kept, so the resizer
       skipped both
   * - slack
     - hold -0.5 and -2.7 ps in func; -7.0 ps (SS) and -20.8 ps (FF) in
       shift, 64 endpoints at FF
     - at FF in shift, ``scan_out[1]`` and ``scan_out[15]`` leave the
       slices' ``clk_adc`` chains about 195 ps before the output's reference
       flop, and the ``clk_fab`` to ``clk_dsp`` hops miss by up to 15.7 ps,
       read with the delay lines unannotated
   * - clocks
     - 65.8 ps of clock slew at TT against 60 ps, at 2 pins
     - ``preset_write`` stands 84 um from the tree node that clocks it
   * - drc
     - M4.W.3 (6 markers), M5.W.3 (4 markers) on the trunk
     - the trunk's rule draws M4 and M5 at twice the minimum width, and
       the deck forbids even multiples
   * - record
     - no row for the top in ``runs/signoff.csv``
     - not yet recorded

Each of these rows is in ``signoff/pending``.

ECO stage
---------

``flow/top/eco.tcl`` works on the finished database in two sessions, shift
mode first and then func, because the constraints of one session cannot be
replaced. Before its repairs it renames each net that shares its driver's
name, narrows the trunk's rule on M4 and M5 to the minimum width (spacing
stays doubled), releases the kept tap nets and frees ``test_mode`` and
``scan_en`` for the electrical repair. Pins above 55 ps of clock slew at SS
get a buffer beside their flop. Hold is repaired with a 5 ps margin. New
and resized cells are legalized with every other cell locked, and the
changed nets and the trunk are routed again. In the shift session the
electrical repair added 65 buffers on 59 nets, the clock-pin step 2
buffers and the hold repair 8.

Its detailed route stopped twice with DRT-1231 (no access point on the SE
pin of ``u_gradient_reduce.e6_grad_south[518]``, an instance with no new
neighbour in its row) in the third pass. The stage then destroyed the wires
on that instance and routed again; that attempt started from 15,406 markers,
close to a route from scratch, and stopped at its eighth pass with 288
markers left. It also showed what the unannotated nets had hidden. With the
renamed nets extracted again, the finished layout reads -99.9 ps of hold at
FF in shift mode (TNS -5.7 ns), against -20.8 ps in the sign-off run. On
the rerouted layout the worst paths end at the east slices' ``adc_data``
inputs: in shift mode their ``clk_adc`` comes through four scan-clock spine
buffers and a band buffer and reaches ``u_slice3`` at 424 ps at FF, while
the inputs' reference flop sees 289 ps.

A session of its own, with the stage's renaming and extraction commands and
the func constraints, read the finished layout so:

.. code-block:: text

   SS  setup_wns_ps    -4.4  setup_tns_ps    -17.9  hold_wns_ps     8.7  hold_tns_ps      0.0
   FF  setup_wns_ps   133.7  setup_tns_ps      0.0  hold_wns_ps     0.4  hold_tns_ps      0.0
   clk_dsp both levels FF  insertion  284.1 to  333.6  skew   49.5  (limits 595, 100)
   clk_dsp both levels SS  insertion  439.7 to  509.0  skew   69.3  (limits 595, 100)
   gates SS  latest  211.7 (limit 260)  spread   4.1 (limit 25)

Every clock-gate enable had slack at SS and FF (at least 34.1 ps). The
setup miss is on ``acc[458]`` and four neighbours, so the func session now
swaps threshold voltages for setup before it repairs hold.

The stage now extracts the renamed nets again before it repairs, leaves the
``scan_en`` tree (repaired in the route stage, and the net of the failing
pin) to itself, and runs up to twelve passes. Its third run found 155 hold
endpoints in shift mode and added 704 hold buffers. The incremental global
route then ran for over twenty minutes on one thread and was stopped; with
-allow_congestion and 20 congestion iterations it ended with no overflow
in a few minutes. The detailed route that followed read 118 degenerate
guides ("Error2: bp.y() >= ep.y()"), reported 2,042,567 markers after its
first pass (13.7 minutes), and crashed (checkConnectivity break on
``fec_data[8]``, then a segmentation fault). No database of the ECO stage
exists, and the cause of the broken guides is not known: the earlier runs
of the stage, with 75 new cells and without the second extraction, had
read their guides cleanly as far as their logs go.

Not done in this run: a completed ECO stage in either mode, the views and
GDS of its layout, a second whole sign-off run, the project's own checks
and the 18-chain scan bench on final data. The 704 hold buffers stand in
for a scan-clock path to the slices' ``clk_adc`` that is balanced against
the top's trees in shift mode; that belongs in the tree stage.
