Top: second pass from the tree stage, ECO and the second whole sign-off run
============================================================================

``make top-backend`` took the top from the trunk stage again, with the
stage scripts of commit ece1796 on eight threads and the routed slice's
views of ``slice_final``: trunk, tree, shift hold, route, finish, the ECO
stage in shift and func mode, GDS, views and hand-off, from 22:47 to 01:29.
Then ``signoff run signoff/srx_top.toml --record -j 4`` (signoff 1.6d) ran
whole on the ECO stage's layout, in both modes. The layout below is
``build/top/final.odb``.

.. image:: top_final.png

What changed at the source
--------------------------

Each fix answers a miss of ``top_signoff``:

- Net names: the tree stage's delay lines give ``insert_buffer`` a net stem
  of their own (``NAME_net_STAGE``), so no net carries its buffer's name.
  The ECO stage renamed none.
- Trunk rule: minimum width with double spacing on M4 to M7
  (``flow/top/trunk.tcl``); the deck forbids even multiples of the minimum
  width.
- Scan clock to the slices' ``clk_adc``: a spine of BUFx12f (SLVT), one per
  slice column, about 100 um apart, each driving the next and a line of two
  buffers to each of its column's two muxes; the scan gate is an AND2x6
  (SLVT). The lines are clock nets with the trunk's rule. The shift stage
  then puts a line of BUFx4f in front of each mux's scan input, so that the
  slice's ``clk_adc`` pin meets its ``clk_dsp`` pin, matched in the mean of
  SS and FF. The ECO's shift session measures the same difference on
  extracted routes and takes buffers out of (or adds them to) each line.
- Shift-mode sessions of the flow hold SE high at each scan flop and leave
  it free at the clock gates: with SE held at a gate, OpenSTA passes no
  clock edge, and the slices' ``clk_dsp`` pins were untimed in the flow.
- ``test_mode`` and the kept tap nets are free for the tree stage's
  electrical repair (427 buffers on 101 nets); the tap nets are kept again
  afterwards.
- The ECO stage skips its detailed route when it changed no cell.

Tree and shift stages
---------------------

The balance goal at SS was 471.3 ps, as before. After repair the tree read
472.0 to 525.8 ps with 53.8 ps of skew across both levels at SS (40.7 ps at
FF), the regional gates 233.3 ps with 1.6 ps of spread, setup +4.3 ps at SS.
The shift stage's balance added 76 buffers in front of the eight muxes (placement
estimates, mean of SS and FF):

.. code-block:: text

             before (clk_adc - clk_dsp)     after
             SS        FF                   SS       FF
   u_slice0  -200.6    -129.8                3.7     -2.1
   u_slice3   -66.5     -30.4              -12.5      3.3
   u_slice4   -67.1     -31.2              -13.2      2.5
   u_slice7  -200.9    -130.2                3.4     -2.5
   all eight                               -13.2 to 3.7, -2.5 to 9.0

Shift-mode hold was then -45.4 ps at FF and took 391 buffers to +8.6 ps.
The first attempt of this stage, with one buffer every 50 um (30 ps a stage
at SS), left the east slices' ``clk_adc`` 18.7 ps (SS) and 28.0 ps (FF)
after ``clk_dsp`` before any delay was added; it was replaced by the spine
above.

Route and finish
----------------

Global route: no overflow, no antenna violation; after repair +6.2 ps setup
at SS, hold +24.5 ps at SS and +14.8 ps at FF; tree 495.8 to 560.8 ps with
65.1 ps of skew at SS, gates 249.1 ps with 1.8 ps of spread.

.. code-block:: text

   detailed route  iteration   0       1      2      3    4 to 6
                   violations  15,272  1,878  1,223  56   1, 1, 0
                   elapsed     12.1    17.0   8.0    4.1  under a minute (min)

41.9 minutes, 23.0 GB peak. On the route's extracted parasitics, in shift
mode, ``clk_adc`` reached the slices 4.0 to 49.9 ps (SS) and 12.2 to 37.4 ps
(FF) after ``clk_dsp``: the trunk's path came out faster than the estimate
and the lines slower. Shift hold was -25.2 ps at FF (TNS -1.6 ns) on 189
endpoints, 187 of them ``adc_data`` inputs of the slices.

Finish: setup -18.5 ps at SS before the Vt swap (15 cells), +10.0 ps after;
the reroute went from 781 markers to none in six passes (32.5 minutes).
Hold +6.7 ps (SS) and +1.8 ps (FF). Tree 432.4 to 504.8 ps with 72.4 ps of
skew at SS; gates 204.7 ps with 4.1 ps of spread.

ECO stage
---------

Shift session: no net renamed, no rule narrowed; 768 kept nets released;
the electrical repair put 12 buffers on 15 nets and resized one cell; two
clock pins got a buffer; 20 delay buffers came out of the scan clock's
lines (four at ``u_slice0`` and ``u_slice6``, three at ``u_slice1`` and
``u_slice2``, two at ``u_slice5`` and ``u_slice7``, one at ``u_slice3`` and
``u_slice4``); hold repair added 8 buffers for 7 endpoints. Detailed route
588 to 0 markers in four passes, 27.1 minutes. Extracted again, the slices'
``clk_adc`` pins read -13.6 to +7.9 ps (SS) and -5.6 to +11.4 ps (FF) from
their ``clk_dsp`` pins, and shift hold +6.0 ps (SS) and +4.6 ps (FF).

Func session: setup was -40.2 ps at SS at ``u_freeze.freeze_east``, whose
input had taken a shift-mode hold buffer; the Vt swap (5 cells) cleared it.
The electrical repair found 3 nets over its 10 ps slew margin and changed
nothing; no hold violation. Detailed route 173 to 0 markers in four passes,
33.2 minutes. Final figures of the stage (SS, FF): setup +10.2 ps and
+120.3 ps, hold +6.4 ps and +5.0 ps; tree 431.8 to 523.2 ps with 91.4 ps of
skew at SS (283.9 to 337.8 ps, 53.9 ps at FF), gates 204.5 ps with 4.1 ps of
spread. The two flops whose clock pins got a buffer are the latest sinks,
which is why the skew rose from 72.4 ps. 47,167 cells, 6,836.0 um2, SLVT
15.7%. Five pins of one net (``net9334``, a BUFx12f driving 47 loads) stay
up to 1.3 ps over 320 ps of slew at SS.

Sign-off
--------

The first run took 79 minutes (mutants 61 minutes, DRC 78 minutes on
four cores) and ended in SIGNOFF FAIL, but only because nine rows of
``signoff/pending`` that this layout no longer fails were still listed:
gatesim, equiv, crossings, power, drc, parasitics, slack, clocks and record
passed on their own. Also passed: lock, size, design, placement, bench,
coverage, grid, LVS, corners, macros, constrained, exceptions, SDC,
routing, mutants, levels and goals. Sign-off's figures: setup +3.8 ps and
hold +5.0 ps (worst over modes and corners), 124.9 mW, 6,565.5 um2 of
cells, 633,990 um of wire, 29,832 timed endpoints. DRC ran on 215 of the
die's 1,075 windows and found no judged marker. Left failing:

.. list-table::
   :header-rows: 1

   * - check
     - seen
   * - rtl
     - 27 of 6,062 registers differ from the RTL or have no partner, all in
       the error monitor: ``u_control.mon_slice[47:24]`` unmatched where
       the netlist has ``u_error_monitor.slice_sum[0][47:24]``, and
       ``slice_class[1][2:0]`` differing where it has
       ``slice_class[0][5:3]``; 289 registers undecided by the proof
   * - structure
     - ``htrans[0]`` is an unread input. AHB-Lite's ``htrans[1]`` alone
       tells a transfer from IDLE and BUSY, and the port reads only that
       bit; it is now listed under ``[[allow]]``
   * - electrical
     - five pins of ``net9334`` (a BUFx12f driving 47 loads) at up to
       321.3 ps of slew against 320 ps, at FF in both modes
   * - ir
     - static drop 2.60% on VDD (18.2 mV) and 2.03% on VSS (14.2 mV)
       against 2%, worst at ``u_control.u_presets.u_macro`` in the west
       head

``signoff/pending`` now lists rtl, electrical and ir with these figures,
and the nine stale rows are gone. The same command then ran whole a second
time on the same layout.

The second run (``signoff run signoff/srx_top.toml --record -j 7``, 48
minutes) ended in **SIGNOFF OPEN**: 26 checks passed, and rtl, electrical
and ir failed with exactly the figures above, each under its pending row.
Frozen, antenna, rebuilt and faults had nothing to judge, and record wrote
the same 16 figures as the first run.

Own checks and scan bench
-------------------------

``make top-scan-sim`` shifted through all 18 chains of both levels'
final netlists (``scan: 18 passed, 0 failed``; chain 16 has 5,455 flops,
chain 17 543). ``make checks`` on the final databases:

.. code-block:: text

   flat-timing      FAIL: hold -15.8 ps at func FF; hold -7.5 ps at shift SS; hold -15.8 ps at shift FF
   clock-insertion  PASS  (523.1 ps, skew 91.4 ps at SS; 337.8 ps, 53.9 ps at FF)
   regional-gates   PASS  (latest 204.5 ps, spread 4.1 ps at SS)
   gate-enables     PASS
   adc-skew         PASS  (14.2 ps at SS)
   slvt-share       PASS  (15.4% slice, 15.7% top, 15.4% die)
   utilization      PASS  (channels 11.976 um)
   ir-drop          PASS  (1.149% VDD, 1.066% VSS summed: top at u_slice5's pins plus the slice's worst)
   clock-slew       PASS, skipped: no constraint limits the slew on clock paths
   fourstate        PASS

The ir-drop check first could not run: it took only a passed or failed
sign-off check, and the top's ir check is open (failed and listed). It now
reads an open check as well, and ``make checks-selftest`` saw every check,
ir-drop among them, fail on its bad inputs again. ``make signoff`` was not
run as one command in this session; its steps (``top-backend``, the sign-off
command, ``top-scan-sim``, ``checks``, ``checks-selftest``) were run one by
one, and the slice's steps were not repeated.

Flat timing's worst paths run from ``u_slice3``'s ``dec_out`` registers to
``u_decision_gather.dec_packed``; the slice's Liberty view, which sign-off
times the top with, reads them as met. In shift mode at SS the worst (-7.5 ps) is
the first stage of ``u_slice6``'s ``u_buffer.u_write_sync``, launched from
``clk_adc``, which reaches that slice 13.6 ps before its ``clk_dsp`` at SS.

Not done in this run: an ECO for ``net9334``, a hold margin at the top for
the slices' outputs, the IR-drop fix in the west head, and the analysis of
the ``rtl`` points.
