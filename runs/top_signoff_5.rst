Top: fifth pass, the ECO stage on sign-off's port budgets
=========================================================

The fourth pass (``top_signoff_4``) was open in sign-off on one slack item,
hold -1.9 ps at FF in shift mode from ``fec_freeze``, and flat timing of
both levels missed hold at FF in shift mode inside the slices (-13.6 ps).
This pass keeps the fourth pass's finished layout (tree, shift, route and
finish stages as built with the scripts of commit bf9f9cf) and runs the ECO
stage again with the scripts of commit 10e3518, on 8 threads, then GDS and
views. The slice's layout is unchanged. Both levels' sign-off then ran
whole. The layout below is ``build/top/final.odb``.

.. image:: top_final_5.png

Port budgets in the flow's shift sessions
-----------------------------------------

The SDC places every port budget at the register nearest the clock's mean
arrival (``at_mean_arrival``), measured when the SDC is read. Sign-off times
shift mode with the clock gates' test-enable condition dropped from the
sequential Liberty, so the flops behind the gates count in the mean, and it
reads the SPEF before the SDC. The flow's shift sessions read the kit's
Liberty, in which a gate held open by its test enable passes no edge, so the
gated flops were left out of the mean, and they read the SDC before the
SPEF. Read again on the fourth pass's final layout:

.. code-block:: text

   session                                 reference register        FF latency (mean of early and late)
   flow, kit Liberty (as built)            err_control[24]           305.7 ps   (mean of the registers counted 306.5)
   flow, edited Liberty, SPEF first        acc[348]                  304.8 ps   (mean 304.9)
   the same session, FF alone              acc[151]                  304.9 ps   (sign-off's choice)

The shift sessions of the top now read the same Liberty copies as the flat
and hand-off sessions (``flow/gated_liberty.tcl``), and every session after
the tree reads the stage's SPEF (or the placement estimate) before the SDC,
and the SPEF again after it.

ECO stage
---------

.. code-block:: text

   ECO shift, before repair   SS hold +22.0   FF hold  -7.9 (TNS -18.0; fourth pass -12.2, TNS -213.3)
   ECO shift, repair          8 scan clock delay buffers removed, 9 slew buffers, 161 hold buffers (217)
   ECO shift, routed          whole die, 334 nets, 0 markers, 31.5 minutes
   ECO func, before repair    SS setup +8.9   FF hold -15.8 (1 endpoint)
   ECO func, repair           4 threshold swaps (3 setup endpoints), 11 hold buffers (14 endpoints)
   ECO func, routed           whole die, 34 nets, 0 markers, 32.2 minutes
   final (extracted)          SS setup +10.2  FF hold +4.1

The one endpoint at -15.8 ps after the shift session is
``u_control.load_finished`` from ``u_control.u_preset_loader.index[5]``: the
launching flop hangs from the preset index gate's delay line (273.8 ps at
FF) and the capturing one from the ungated tree (338.8 ps). In shift mode
it is a D input with SE high; the func session's repair met it. The final
layout has 39,314 cells.

Shift-mode D inputs in the slices
---------------------------------

The flat misses inside the slices were all at D inputs of the
synchronizers' first stages, which no flop captures while ``scan_en`` holds
SE high. Flat timing of the fourth pass at FF, worst slack of the paths
between each slice's two clock trees (classified by the launching and
capturing flop's tree):

.. code-block:: text

   slice   clk_adc to clk_dsp   clk_dsp to clk_adc   sum
   0        -9.4                  +3.8                -5.6
   1        +5.0                 -10.0                -5.0
   2        +6.4                 -13.6                -7.2
   3        +0.5                 -10.2                -9.7
   4        +0.2                  -9.3                -9.1
   5        +2.7                  -9.5                -6.8
   6        +2.5                  -7.4                -4.9
   7        -3.1                  -2.7                -5.8

The endpoints are ``u_buffer.u_write_sync.stage`` and
``u_buffer.u_arm_sync.stage`` D inputs, against 18.4 and 30.3 ps in the
slice alone, so the top's separate trees cost 54 to 58 ps across both
sides, and no delay at a ``clk_adc`` pin can meet both. (The trees were
told apart by the names of the flops' clock nets, which a flop behind a
synthesized gate of the converter domain does not carry; the table's
endpoints are all on named nets.) The slice's shift
constraints now make the hold of those 14 D inputs false, and
``check-shift-d-inputs`` proves for each that SE comes from ``scan_en``
through buffers alone (11 to 13 buffers) and that the cell's next state
(``(!D * !SE) + (!D * !SI) + (SE * !SI)`` for the inverted state) does not
depend on D while SE is high. The slice's layout was not rebuilt: its
shift hold repair had already buffered those paths, and the exception only
removes checks.

Sign-off
--------

``signoff run signoff/srx_slice.toml --record -j 3`` with the new shift
constraints: SIGNOFF PASS, 27 passed (exceptions 17, excepted endpoints 122).

The first whole run of the top (``--record -j 8``, 45 minutes) passed every
slack item and failed on two stale inputs: the pending row for ``slack``,
which no longer covered a miss, and ``levels``, which read an older slice
report in ``build/signoff/slice_final`` that predated RTL files of the top's
bench. The row was removed, so ``signoff/pending`` is empty, the old report
folders were moved out of ``build/signoff``, and the top ran whole again:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 273 s
   PASS  electrical   13 of 13 items passed, 271 s
   PASS  clocks       13 of 13 items passed, 562 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  rtl          6 of 6 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1759 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS srx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst paths: setup from ``u_gradient_reduce.e6_pair[128]`` to
``e7_step[284]`` (+10.2 ps, func, SS); hold on the scan hop from
``u_control.u_status_sync.hold_status[89]`` to ``hold_status[96]`` (SI,
+5.05 ps at FF in both modes).

Its figures: setup +10.2 ps (func, SS), hold +5.1 ps (FF, func and shift),
+22.0 ps (SS); clock skew 91.1 ps and latency 473.8 ps (sign-off's own
figures, over the top's registers only); clock-pin slew 38.8 ps; IR drop 0.83%;
121.7 mW, of which 103.6 mW is the SRAMs' (as charged by the locked
limits); mutants 90% of all and 95% of control; 98.5% of lines and 96.6% of
branches covered; 39,314 cells placed.

Own checks
----------

Flat timing of both levels on the final netlists and SPEF:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
   func   SS      10.2       0.0        22.0      0.0
   func   FF      156.0      0.0        5.1       0.0
   shift  SS      4776.5     0.0        22.0      0.0
   shift  FF      5290.2     0.0        2.0       0.0

``make -f flow/checks.mk checks``: flat timing, clock insertion, regional
gates, gate enables, ``clk_adc`` skew, SLVT share, utilization, summed IR
drop, shift-mode D inputs, the four-state run and the hand-off check pass,
and clock slew ends in N/A (no clock-path slew limit is set); the boundary
check fails (below). ``checks-selftest``: each of the 38 cases fails as it
should. The clock figures are those of the fourth pass, because the ECO
stage buffered no clock pin: ``clk_dsp`` 449.6 to 515.6 ps at SS (skew
65.9 ps) and 277.6 to 347.7 ps at FF (70.1 ps) across both levels, the
regional gates 225.6 ps at SS within 3.6 ps and 143.9 ps at FF within
4.0 ps, all 177 enables met, ``clk_adc`` skew 14.4 ps at SS. The reports
are in ``runs/reports/``.

Hold buffers by class (``flow/top/hold_classes.tcl`` on the final database):

.. code-block:: text

   class                                          buffers  cts  shift  global route  ECO shift  ECO func
   slice outputs to the E6 registers                  550    1      0           421        124         4
   slice outputs to the decision gather                79   31      0            43          5         0
   slice outputs to other endpoints                    45   24      0            18          3         0
   scan hops within one clock tree                    285   35    245             2          3         0
   scan hops between clock trees                       49   22      5            14          8         0
   from input ports                                   143  123     12             0          3         5
   between clock domains, shift mode only             249    0    242             0          7         0
   other, within one domain                          1011  366    192           443          8         2
   all                                               2411  602    696           941        161        11

The 249 buffers between clock domains in shift mode sit on D inputs of the
top's crossings (``u_control.issue_config`` to ``command_config``, 207 of
them), which, like the slices' synchronizers, no flop captures while SE is
high. The top's shift constraints do not yet leave them out.

The 18-chain scan shift bench (``make top-scan-sim``) on both levels' final
netlists: 18 passed, 0 failed (chain 16: 4,908 flops, chain 17: 543).

Boundary check (views minus flat, largest difference in ps at SS / FF, func
mode, positive where the views are optimistic), unchanged from the fourth
pass because the slices' views and the boundary nets are the same:

.. code-block:: text

   to_spine_e6  setup  6.1 / 4.9    hold  7.7 / 3.9
   to_gather    setup  8.5 / 5.5    hold  7.6 / 3.7
   into_slice   setup 64.7 / 42.0   hold 25.7 / 12.8
   neighbour    setup 94.5 / 80.4   hold 17.1 / 8.9

Not checked or left open
------------------------

* The boundary check fails its 3 ps tolerance (above). Commit 8996944
  changes how the slice's views are written (setup checks at a 320 ps input
  edge, derates added back to every input check); on this layout, with views
  written that way into a scratch folder, setup into the slices reads
  9.9 ps pessimistic and input hold 9.7 ps, neighbour setup 31.8 ps and the
  outputs' hold 7.7 ps optimistic at SS. The built layouts use the earlier
  views.
* The layouts were built in steps (the top's ECO stage on a finish stage of
  commit bf9f9cf, the slice's shift hold repair before its exception), so no
  build of every stage from one commit stands behind these figures.
* The 249 shift-mode hold buffers on the top's crossing D inputs.
* The ECO stage routed both sessions over the whole die (31.5 and 32.2
  minutes).
