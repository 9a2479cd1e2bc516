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
The two nets that change lose their wires, get guides from an incremental
global route, and are routed by ``eco/held_route.tcl``:

- a scratch session reads the patched design from DEF and turns every
  other net into a special net whose shapes are its wire's segments, vias
  and patches, so that the router keeps them as they are; it routes the
  two nets in a window around their guides and pins with the release ECO
  stage's window procedures (read out of ``flow/top/eco.tcl``);
- the two routed wires are copied into the ECO session's database op by
  op (layers, vias, pins and branch points by name) and read back; the
  copy must equal the routed wire;
- the router's check then runs on a copy of that database, in a session of
  its own, over the window. There the other nets are ordinary nets again,
  and the check reports corner spacing between a changed wire and the
  corner of another net's shape, which the scratch session does not see.
  A marker on a changed net becomes a blockage of the scratch session, and
  the two nets are routed again, in three rounds at most.

No other net's wire is written. ``make eco-held-route-selftest`` (a CI
step) copies a wire with a branch, a via, a patch, extensions and a
non-default rule, which must read back equal, and a copy with one point
moved, which must not; it fails when the copy leaves out the patch op.

``signoff/srx_top_monitor_done.toml`` has the limits of ``srx_top``, a
[frozen] table from the release's final database (ports, clock tree,
placement, base layers, pins, pin order, outline and the layers V7, M8,
V8 and M9 unchanged) and goals: no cell added, removed, resized or moved,
and at most 10 nets rerouted.

On the slice's routed database, as a trial of the procedure (input A of
the AND2 nearest the die's centre moved to the net of its input B, four
threads, 2026-12-31; the script was not kept):

.. code-block:: text

   round 1: router 0 markers on the two nets; check: 16 markers in the window, 1 on them
            (corner spacing on M3 between a patch of the changed net and a held net's corner)
   round 2: the marker blocked; router 0; check: 15 markers, 0 on the changed nets
            (the 15 that the window shows on the routed database before the change)
   nets whose wire differs from before: 2 (the changed nets); 185 s
   the same wires with one path moved 0.036 um: check 21 markers, 6 on the changed nets

On the release's final top
--------------------------

The release's layouts were rebuilt from the committed files at 5b0bba0
(release 1.2's RTL, constraints and flow; the ECO files of this commit do
not enter them) on this machine (Intel Xeon at 2.0 GHz, 15 cores), with
``THREADS=14 BACKEND_THREADS=14 TOP_BACKEND_THREADS=14``, in two sessions:
``make slice-backend`` 102 minutes; the top from synthesis to the end of
its route stage 107 minutes; ``make top-backend`` resumed from the finish
stage on 2026-12-31 at 08:45 and ended at 13:10 (finish: attempt 1 stopped
on DRT-1231 at ``u_control.u_train_ref.fifo_x[3][29]`` D, attempt 2 routed
with 0 violations; ECO shift 10:37 to 11:34; ECO func 11:34 to 12:16;
GDS, views and hand-off to 13:10). The final top reads setup +9.9 ps (SS)
and hold +5.0 ps (FF), release 1.2's figures. Beside it, ``make
slice-handoff`` passed and ``make signoff-slice`` (``-j 2``) gave
``SIGNOFF PASS srx_slice: 28 passed``.

``make build/eco/monitor_done/final.odb`` with the same thread counts
(13:10 to 13:18), then the GDS and the patched sources' synthesis:

.. code-block:: text

   monitor_done: input net net5553: 8 pins over 89.4 um (half perimeter)
   monitor_done: input net net3702: 6 pins over 45.3 um (half perimeter)
   monitor_done: _40391_ (AND3x1_ASAP7_75t_R) A moves from _01220_ to net3702
   monitor_done: 0 overflow markers after the incremental global route
   held route: 40686 nets held with 843152 shapes as special wires          (scratch session)
   held route: 2 nets routed in a window of 51.3 x 19.9 um at (49.6 96.9)
   held route: round 1, 40686 nets held, 0 router markers on the changed nets; check: 47 markers,
               1 on the changed nets (corner spacing on M3 between _01220_ and clknet_3_4_0__27435_)
   held route: round 2, 40686 nets held, 0 router markers on the changed nets; check: 46 markers,
               0 on the changed nets

   monitor_done_checks.rpt
   gate            _40391_ AND3x1_ASAP7_75t_R
   moved_pin       A _01220_ -> net3702
   overflow        0
   held_nets       40686
   rounds          2
   blockages       1
   route_markers   0
   check_markers   46
   check_changed   0

   timing before the edit (monitor_done_before.rpt) and after it (final_timing.rpt): the same
   SS  setup_wns_ps     9.9  setup_tns_ps      0.0  hold_wns_ps    16.4  hold_tns_ps      0.0
   FF  setup_wns_ps   153.0  setup_tns_ps      0.0  hold_wns_ps     5.0  hold_tns_ps      0.0

The 46 markers of the router's check in the window lie between nets that
the ECO did not touch (27 end-of-line keep-out, 9 metal spacing, 7 corner
spacing, 3 end-of-line spacing). The router's check was not run on the
window of the database before the edit, so how many of them it shows there
was not measured; sign-off's routing and deck checks judge the layout.

``signoff run signoff/srx_top_monitor_done.toml --only frozen,goals -j 4
--out build/signoff/eco_fg`` on the ECO layout (13:35 to 13:40):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 262 s
   ERROR goals        5 of 7 items passed, 0 s
         (bench_fec_symbols_per_cycle and die_area_um2: no figure under --only)
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

.. image:: eco_monitor_done_gate_area.png

The picture is the route window on the ECO layout, 49.6 to 100.9 um by
96.9 to 116.8 um; the moved pin's gate sits at (60.2, 105.3).

Before the final database was at hand, the script of c961083 was run on
the top's route-stage database (2 threads, 8 minutes): 1 round, 19
markers in the window, none on the changed nets, and ``--only
frozen,goals`` on a copy of the configuration with that database as start
measured nets_rerouted 2 and frozen 11 of 11 passed.

``signoff run signoff/srx_top_monitor_done.toml --only routing,slack,equiv
-j 8 --out build/signoff/eco_part`` on the ECO layout (13:41 to 13:56):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 74 s
         note: compared only with scan_en = 0, test_mode = 0
   PASS  slack        36 of 36 items passed, 360 s
         note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
         note: timed by the project's Liberty views as given, not flat: srx_slice
   PASS  routing      6 of 6 items passed, 643 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=5.0446e+05 setup_slack_ns=0.009933 hold_slack_ns=0.004989
   SIGNOFF PARTIAL srx_top-monitor_done (not signed off): 3 passed

``make eco-monitor-done-scan-sim`` and ``make
eco-monitor-done-scan-sim-broken`` on the ECO layout's netlist (Icarus,
13:45 to about 14:15, side by side):

.. code-block:: text

   scan-sim          scan: 18 passed, 0 failed   (chain 17: 543 flops, 4878 bits checked, 0 mismatched)
   scan-sim-broken   scan: 17 passed, 1 failed   (the broken netlist's chain fails, as it must)

Not run
-------

The whole sign-off of the ECO layout (``make eco-monitor-done-signoff``,
a ``--record`` and a ``--release`` run; of its checks only frozen, goals,
equiv, slack and routing were run, above), the ECO layout's views and
hand-off (``make eco-monitor-done``) and the own checks on it. On this
machine the top's whole sign-off takes longer than was left in the working
session after the rebuild.
