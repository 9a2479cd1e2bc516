ECO monitor_done: window-done event at an UPDATE's restart
===========================================================

Fault
-----

In ``srx_error_monitor`` the done register was cleared by ``reset`` and by
``restart``. The sequencer's monitor restart comes 16 cycles after an
UPDATE's switch, when ``class_valid`` holds word m_u+11. A window whose
last word is m_u+11 therefore latched its sums and advanced ``MON_COUNT``,
but its ``window_done`` pulse was dropped: bit 1 of ``IRQ_STATUS`` stayed
clear and ``irq`` stayed low until the next window ended. The result
registers and the count were right.

The other event pulses of the top were read for the same pattern (an event
suppressed by a restart or clear in the cycle in which it happens):
``dd_entered``, ``load_finished``, ``snapshot_finished``, the elastic
buffer's error edge, the status synchronizer's held events and pending
flags, and the clear of ``IRQ_STATUS`` by a register write (which ORs the
events of the same cycle). None is suppressed so; only the done register
is mended. The slice's sources do not change.

Mend and test
-------------

``eco/monitor_done.patch`` clears the done register by ``reset`` alone and
adds a case to the bench's ``busy_windows`` run. Release 1.2's RTL stays in
``rtl/`` as signed off; ``make eco-monitor-done-src`` applies the patch to
a copy of ``rtl/`` and ``tb/`` in ``build/eco/monitor_done/src``, and
``designs/srx_top_monitor_done.json`` names that copy.

The case: 40 attempts, each a START with ``fec_freeze`` high, window
lengths 327 and 328, offsets 0 and 16, the event of window 1 cleared, and
an UPDATE written 36 to 27 words ahead of the end of window 2. Training X
is a ramp, so that the sums of the restarted window tell from the
registers which word it began with, and so whether the restart met the
last word of window 2. Every window end that advances ``MON_COUNT`` must
set bit 1 of ``IRQ_STATUS`` and raise ``irq``, and the run fails if no
attempt met the last word. Sign-off's bench takes at most 12 runs, so the
case is part of ``busy_windows`` rather than a run of its own.

.. code-block:: text

   signoff run ... --only lock,design,bench (Verilator 5.046, busy_windows seed 12), 2026-12-30
   sources                                       result
   release 1.2 RTL with the patch's bench part   BENCH FAIL busy_windows, 8 failed checks:
                                                 "MON_WINDOW 328, offset 16, UPDATE at word 615,
                                                 window 2: the window end that advanced MON_COUNT
                                                 from 56 to 57 set no window done (IRQ_STATUS 0x00)"
                                                 and "irq low after ..." for words 615 to 612
   patched copy (srx_top_monitor_done)           bench 25 of 25 and coverage 3 of 3 passed;
                                                 "40 attempts, 4 with the restart on the last word
                                                 of window 2"

At ``TAPS`` 4, ``make -f tests/taps/taps.mk taps-bench
TAPS_RUNS=busy_windows:12`` in two scratch clones of 46cb07d, one with the
patch's bench part and one with the whole patch applied to ``rtl/`` and
``tb/`` (2026-12-30):

.. code-block:: text

   sources                                       result
   release 1.2 RTL with the patch's bench part   TAPS 4 busy_windows: FAIL, BENCH FAIL busy_windows: 8 failed
                                                 checks ("MON_WINDOW 327, offset 16, UPDATE at word 614,
                                                 window 2: the window end that advanced MON_COUNT from 40
                                                 to 41 set no window done (IRQ_STATUS 0x00)", words 614
                                                 to 611)
   whole patch                                   TAPS 4 busy_windows: pass

In the session before, a sweep of seeds 1 to 16 over ``busy_windows``
failed on every seed without the RTL part (4 to 8 failed checks each), and
seeds 1 to 8 passed with it; that sweep's script and logs were not kept.
The restart word m_u moves in steps of two words with a parity set by the
offset, and ``clk_fab`` to ``clk_dsp`` (about 2 to 9) keeps the phase of
the UPDATE's write, so window lengths 329, 331 and 333 were never hit;
327 and 328 at offsets 0 and 16 are.

The layout change
-----------------

Synthesis made the done register's next state one AND3 of the restart
register's QN, the inverted reset (through its buffers) and the window end.
``eco/monitor_done.tcl`` moves the gate's restart input to the net of one
of its other two inputs (the one whose pins span the smaller box), so that
the gate ANDs that term twice: no cell is added, removed, resized or moved.
The two nets that change lose their wires and are routed in a window with
the release ECO stage's procedures (read out of ``flow/top/eco.tcl``), with
every other wire held.

``signoff/srx_top_monitor_done.toml`` has the limits of ``srx_top``, a
[frozen] table from the release's final database (ports, clock tree,
placement, base layers, pins, pin order, outline and the layers V7, M8,
V8 and M9 unchanged) and goals: no cell added, removed, resized or moved,
and at most 10 nets rerouted.

Earlier attempts
~~~~~~~~~~~~~~~~

On 2026-12-29, on release 1.2's final database of that day's build (the
build folder did not survive the machine; the script was then at working
versions between the ones below and the committed one, which moved the
restart input to the reset term's net):

.. code-block:: text

   attempt  route                                          result
   1        detailed route over the whole die              stopped in its first pass after 27 min, over 113
                                                           markers that no change caused
   2        window 92.3 x 13.1 um at (8.6, 96.9), every    passes 89, 34, 27, 27 markers, 0 on the rerouted
            net wholly inside it free to move (3,190)      nets; 27 left (metal spacing, the type that a fresh
                                                           read of the release shows); SS setup +10.2 ps,
                                                           FF hold +5.0 ps, 38,432 cells. signoff --only
                                                           frozen,goals: frozen 11 of 11 passed, cells_* 0,
                                                           nets_rerouted 58 against at most 10: FAIL
   3        same window, only the two changed nets free    passes 88, 73, 73 markers, 4 of them on the changed
                                                           nets; the fourth pass had not ended when the
                                                           session stopped

The committed script routes the changed nets alone first (attempt 3), and
if markers on them remain, routes them again with the nets wholly inside a
box 2 um around those markers free to move.

Rebuild of release 1.2
----------------------

The machine of 2026-12-29 was replaced, and with it the build folder. The
release's layouts were rebuilt from the committed files with the
release's command and thread counts (``THREADS=14 BACKEND_THREADS=14
TOP_BACKEND_THREADS=14``) at 46cb07d, whose RTL, constraints and flow are
release 1.2's:

.. code-block:: text

   step            start   minutes  result
   slice-backend   01:24   48       synthesis to GDS, views, scan bench 2 of 2; SS setup +7.6 ps,
                                    FF hold +13.8 ps (the stage's own report)
   slice-handoff   02:12   12       written, its sessions passed
   signoff-slice   02:24   15       signoff run signoff/srx_slice.toml -j 4: SIGNOFF PASS srx_slice, 28 passed;
                                    every figure equal to release 1.2's row in runs/signoff.csv at the digits
                                    shown (setup_slack_ns=0.003785 hold_slack_ns=0.010712 synth_cells=28082
                                    wire_length_um=1.3037e+05 power_mw=9.9542)
   top-backend     02:17   176      every stage gave release 1.2's figures:
     synthesis             1        33,330 cells
     floorplan to trunk    8
     tree, shift hold      14
     route                 39       global route 0 overflow, detailed route 0 violations
     finish                47       attempt 1 stopped on DRT-1231 (u_control.u_train_ref.fifo_x[3][29] D),
                                    attempt 2 routed; SS setup +5.7 ps, FF hold +2.3 ps
     ECO shift             29       49 hold and 6 slew buffers, 13 scan clock delay buffers removed,
                                    38,429 cells
     ECO func              16       5 threshold swaps kept, 3 cells; 22 nets routed in a window of
                                    316.9 x 22.8 um; SS setup +9.9 ps, hold +16.4 ps; FF hold +5.0 ps
     GDS, views, hand-off  22       written, its sessions passed

ECO on the rebuilt release
--------------------------

``make build/eco/monitor_done/final.odb THREADS=14 BACKEND_THREADS=14
TOP_BACKEND_THREADS=14`` at 73555f5, 04:53 to 05:00 (7 minutes), on the
final database above:

.. code-block:: text

   monitor_done: input net net5553: 8 pins over 89.4 um (half perimeter)
   monitor_done: input net net3702: 6 pins over 45.3 um (half perimeter)
   monitor_done: _40391_ (AND3x1_ASAP7_75t_R) A moves from _01220_ to net3702
   monitor_done: 0 overflow markers after the incremental global route
   monitor_done: 2 nets routed in a window of 51.3 x 19.9 um at (49.6 96.9), 2 nets may move
   window pass 1: 37 markers, 37 on nets that may move, 37 on nets routed again
   window pass 2: 23 markers, 0 on nets that may move, 0 on nets routed again
   monitor_done: route 1 (changed nets only): 0 markers on the changed nets

   monitor_done_checks.rpt
   gate            _40391_ AND3x1_ASAP7_75t_R
   moved_pin       A _01220_ -> net3702
   routes          1
   overflow        0
   drc_markers     23          (all Metal Spacing, none on a changed net)
   drc_rerouted    0

   final_timing.rpt (session before the edit: the same figures)
   SS  setup_wns_ps     9.9  setup_tns_ps      0.0  hold_wns_ps    16.4  hold_tns_ps      0.0
   FF  setup_wns_ps   153.0  setup_tns_ps      0.0  hold_wns_ps     5.0  hold_tns_ps      0.0

   monitor_done_gate_paths.rpt, through the gate's output into the done register
   min (FF)  from u_control.u_error_monitor.window_position[15]   slack  98.1 ps
   max (SS)  from u_control.monitor_window[0]                      slack 246.1 ps

   final.rpt: cells 38432; final_electrical.rpt: no violator

The second route was not needed. The 23 markers are the router's reading
of wires that the release left as they were; sign-off's routing and deck
checks judge the layout.

.. image:: eco_monitor_done_top.png

.. image:: eco_monitor_done_gate_area.png

The second picture is the route window, 49.6 to 100.9 um by 96.9 to
116.8 um; the moved pin's gate sits at (60.2, 105.3).

Sign-off of the ECO layout
--------------------------

.. code-block:: text

   signoff run signoff/srx_top_monitor_done.toml --release -j 10 --out build/signoff_release/srx_top-monitor_done
   (clone of 73555f5 under /work, build/ linked to the build above, started 05:19)
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 21 (at most 10)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for srx_top-monitor_done: run once with --record, and commit it
   figures: synth_cells=32911 cell_area_um2=5632.7 wire_length_um=5.0446e+05 power_mw=122.53
            setup_slack_ns=0.009934 hold_slack_ns=0.004988 timed_endpoints=27642
   SIGNOFF FAIL srx_top-monitor_done (not signed off): 29 passed; failed: goals, record;
   not applicable: antenna, rebuilt, faults

The script routed 2 nets from scratch, but sign-off counts 21 nets whose
wiring differs from the release's. Which 21 these are, and why the router
changed them, was not read. The goal stays at 10. Not run on this layout: a
``--record`` run, the own checks, the scan shift benches.
