Runs
====

Each run that decided something has a record in this folder. Timing is setup
at SS (0.63 V, 100 C) with 5% derates and 27 ps of uncertainty, read with
ideal clocks and placement parasitics unless a record says otherwise. Area
is the placed cell area with taps, without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level, TAPS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `first_synthesis <first_synthesis.rst>`_
     - both, 2 to 4
     - synthesis (stock script)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 2,884.5 (slice, TAPS 2)
   * - `slice_adder_map <slice_adder_map.rst>`_, empty map
     - slice, 3
     - detailed placement
     - +29.6
     - 0
     - not read
     - not run
     - not run
     - 5,237.3
   * - `slice_adder_map <slice_adder_map.rst>`_, FAx1 and HAxp5
     - slice, 3
     - detailed placement
     - +0.1
     - 0
     - not read
     - not run
     - not run
     - 4,308.2
   * - `slice_adder_map <slice_adder_map.rst>`_, FAx1 and HAxp5
     - slice, 2
     - detailed placement
     - -0.4
     - -0.6
     - not read
     - not run
     - not run
     - 3,133.8
   * - `slice_placement <slice_placement.rst>`_
     - slice, 2
     - detailed placement
     - +14.9
     - 0
     - not read
     - not run
     - not run
     - 3,713.2
   * - `top_placement <top_placement.rst>`_, views without a tree
     - top, 2
     - detailed placement
     - -611.2
     - -801,159
     - not read
     - not run
     - not run
     - 5,918.6
   * - `top_placement <top_placement.rst>`_
     - top, 2
     - detailed placement
     - +3.0
     - 0
     - not read
     - not run
     - not run
     - 5,940.8
   * - `top_trunk <top_trunk.rst>`_
     - top, 2
     - trial trunk
     - gates at 241.3 (SS)
     - spread 1.0
     - not read
     - not run
     - not run
     - 5,940.8
   * - `top_global_route <top_global_route.rst>`_
     - top, 2
     - trial global route
     - -251 (global route parasitics)
     - -23,816
     - not read
     - 33,197
     - not run
     - 5,940.8
   * - `slice_backend_1 <slice_backend_1.rst>`_
     - slice, 2
     - global route (extracted timing not read)
     - -4.0
     - -4.0
     - +15.0 (FF)
     - 0
     - not run
     - 4,018.7
   * - `slice_backend_2 <slice_backend_2.rst>`_
     - slice, 2
     - routed, sign-off (12 opens, shift hold -1.4)
     - +8.9
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 4,018.7
   * - `slice_backend_3 <slice_backend_3.rst>`_
     - slice, 2
     - routed, sign-off (fails record only)
     - +7.7
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 4,025.5
   * - `slice_signoff <slice_signoff.rst>`_
     - slice, 2
     - sign-off (SIGNOFF PASS)
     - +7.7
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 3,994.8
   * - `slice_final <slice_final.rst>`_, frozen RTL, 85.992 um
     - slice, 2
     - sign-off (SIGNOFF PASS)
     - +9.5
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 3,963.5
   * - `top_global_route <top_global_route.rst>`_, E6 and accumulators fenced
     - top, 2
     - trial global route
     - -1,131 (global route parasitics)
     - -132,952
     - not read
     - 128,503
     - not run
     - 6,102.6
   * - `top_global_route <top_global_route.rst>`_, ``keep`` on the sums (RTL copy)
     - top, 2
     - trial global route
     - -1,285 (global route parasitics)
     - -183,307
     - not read
     - 203,021
     - not run
     - 6,977.2
   * - `top_global_route <top_global_route.rst>`_, accumulators fenced
     - top, 2
     - trial global route
     - -659 (global route parasitics)
     - -102,149
     - not read
     - 65,269
     - not run
     - 5,759.8
   * - `top_global_route <top_global_route.rst>`_, tap broadcast
     - top, 2
     - trial global route
     - -240 (global route parasitics)
     - -17,137
     - not read
     - 12,784
     - not run
     - 5,722.1
   * - `top_global_route <top_global_route.rst>`_, tap broadcast with repeaters
     - top, 2
     - trial global route
     - -177 (global route parasitics), +0.6 at placement
     - -17,658
     - not read
     - 8,769
     - not run
     - 5,774.4
   * - `top_global_route <top_global_route.rst>`_, 68 um spine
     - top, 2
     - trial global route
     - -37.5 (global route parasitics), +1.4 at placement
     - -3,033
     - not read
     - 0
     - not run
     - 5,822.7
   * - `top_backend <top_backend.rst>`_
     - top, 2
     - detailed route, not finished
     - -1.1 (global route, after repair), +5.6 after the tree
     - -2.5
     - +15.0 (FF, global route)
     - 0
     - 3 (M4)
     - 6,712.9 (after the tree)
   * - `top_signoff <top_signoff.rst>`_
     - top, 2
     - finish, whole sign-off run (SIGNOFF FAIL)
     - +10.0 (sign-off, SS, func)
     - 0
     - -20.8 (sign-off, FF, shift); -2.7 in func
     - 0
     - 0 router markers; 10 in the deck (M4.W.3, M5.W.3)
     - 6,540.8 (sign-off)
   * - `top_signoff_2 <top_signoff_2.rst>`_
     - top, 2
     - ECO stage, GDS, two whole sign-off runs
     - +3.8 (sign-off, worst of modes and corners)
     - 0
     - +5.0 (sign-off); flat across levels -15.8 (FF)
     - 0
     - 0 router markers; 0 judged in the deck (215 windows)
     - 6,565.5 (sign-off)
   * - `top_outline <top_outline.rst>`_
     - top, 2
     - trial global route at the 40 um spine, three E8 variants
     - +0.9 (placement, E6 to E7); E8 +131.3
     - 0
     - not read
     - 0
     - not run
     - 5,330.0 (placement)
   * - `top_signoff_3 <top_signoff_3.rst>`_
     - top, 2
     - third pass from synthesis, ECO stage, GDS, whole sign-off run
     - +10.3 (sign-off, worst of modes and corners)
     - 0
     - -9.5 (sign-off, FF); flat across levels -9.5 (func FF), -14.1 (shift FF)
     - 0
     - 0 router markers; 0 judged in the deck (198 windows)
     - 5,652.3 (sign-off)
   * - `top_signoff_4 <top_signoff_4.rst>`_
     - top, 2
     - fourth pass from the tree stage (gate copies), ECO stage, GDS, whole sign-off run
     - +10.2 (flat, func SS)
     - 0
     - -1.9 (sign-off, shift FF, one input port); flat across levels -13.6 (shift FF, inside the slices)
     - 0
     - 0 router markers; 0 judged in the deck (198 windows)
     - not read
   * - `top_signoff_5 <top_signoff_5.rst>`_
     - top, 2
     - fifth pass: ECO stage again on sign-off's port budgets, slice shift-mode exception, both levels' whole sign-off runs (SIGNOFF PASS)
     - +10.2 (sign-off and flat, func SS)
     - 0
     - +5.1 (sign-off, FF); flat across levels +2.0 (shift FF)
     - 0
     - 0 router markers; 0 judged in the deck
     - 5,692.6 (sign-off)
   * - `release_1_0_rc1 <release_1_0_rc1.rst>`_
     - both, 2
     - release 1.0, first build: make signoff from a clean checkout at e73a5d4; slice --release SIGNOFF PASS, top --release SIGNOFF FAIL on clock-path slew (4 pins)
     - +11.5 (slice), +7.9 (top; flat +7.9), func SS
     - 0
     - +13.0 (slice), +4.1 (top), FF; flat across levels +4.1 (FF)
     - 0
     - 0 in sign-off's routing and deck checks at both levels (the ECO window route saw 21 router markers on nets it did not route)
     - 3,962.1 (slice), 5,746.0 (top), sign-off
   * - `top_signoff_6 <top_signoff_6.rst>`_
     - top, 2
     - sixth pass: trunk stage on from the first build of release 1.0's placement (clk_fab mux, SRAM clock lines, slew split in the ECO); --record SIGNOFF OPEN on one shift-mode hold item
     - +10.3 (sign-off and flat, func SS)
     - 0
     - -10.5 (sign-off, shift FF, fec_freeze); func +4.2 flat (FF)
     - 0
     - 0 in sign-off's routing and deck checks
     - 5,799.5 (sign-off)
   * - `top_signoff_7 <top_signoff_7.rst>`_
     - top, 2
     - seventh pass: ECO stage on from the sixth pass's finish (port budgets at sign-off's reference registers, spare threshold swaps undone); --record and --release SIGNOFF PASS
     - +10.2 (sign-off and flat, func SS)
     - 0
     - +3.7 (sign-off, shift FF, fec_freeze); +4.1 flat (func and shift FF)
     - 0
     - 0 in sign-off's routing and deck checks
     - 5,799.1 (sign-off)
   * - `release_1_0 <release_1_0.rst>`_
     - both, 2
     - release 1.0: make signoff from a clean checkout at 957a626 (3 h 46 min), databases byte-identical to the seventh pass; slice and top --release SIGNOFF PASS
     - +11.5 (slice), +10.2 (top; flat +10.2), func SS
     - 0
     - +13.0 (slice), +3.7 (top, shift FF, fec_freeze); flat across levels +4.1 (FF)
     - 0
     - 0 in sign-off's routing and deck checks at both levels
     - 3,962.1 (slice), 5,799.1 (top), sign-off
   * - `boundary_views <boundary_views.rst>`_
     - both, 2
     - boundary check's sessions on release 1.0's databases with derated slice views, the clk_adc scan ports counted from the port and the views' holds at the driver's clock edge; 10 rows over 3 ps (44 before)
     - +9.6 (views), +10.2 (flat), func SS
     - not read
     - +2.4 (views), +4.1 (flat), func FF
     - not run
     - not run
     - not read
   * - `top_hold_tree <top_hold_tree.rst>`_
     - top, 2
     - trials from release 1.0's placement to the route stage's global route and hold repair (tree balanced on global routes, E6 goal, leaf order of the chains); hold buffers 946 against 3,604 at the same point
     - +5.5 (func SS, global route)
     - 0
     - +14.7 (SS), +5.1 (FF), global route
     - 0
     - not run
     - 5,835.5 (global route)
   * - `mutant_tests <mutant_tests.rst>`_
     - both, 2
     - mutants only (signoff --only mutants), and the mutant proofs; no layout
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `slice_ports <slice_ports.rst>`_
     - slice, 2
     - GDS and views with a buffer at every port's pin; largest driver-to-pin resistance 293.7 Ohm (2,368.7 before); boundary check on release 1.0's top with these views: PASS
     - +7.6 (flow, final)
     - 0
     - +13.8 (FF, flow, final)
     - 0
     - 0 (router)
     - 7,014.7 (core)
   * - `eco_route <eco_route.rst>`_
     - top, 2
     - ECO stage's route in windows on release 1.0's finished layout, func session (4 threads); not kept
     - +10.4
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router)
     - not read
   * - `top_trial_1_1 <top_trial_1_1.rst>`_
     - top, 2
     - detailed route with every change since release 1.0 (route stage's stop on one overflow passed by a script); finish and ECO not run
     - -5.9 (flat, routed)
     - -28.1
     - -0.2 (flat, FF)
     - 1 marker at global route
     - 0 (router)
     - not read
   * - `release_1_1 <release_1_1.rst>`_
     - both, 2
     - release 1.1: make signoff from a clean checkout, last run at 269576f (checks failed on boundary-timing, one row from the check's reading; the check at 574696d passes on these layouts); slice and top --release SIGNOFF PASS; 1,454 top hold buffers, clk_dsp skew 61.1 ps (SS)
     - +3.8 (slice), +9.9 (top; flat +9.9), func SS
     - 0
     - +10.7 (slice), +5.0 (top, FF); flat across levels +5.0 (FF)
     - 0
     - 0 in sign-off's routing and deck checks at both levels
     - 3,939.3 (slice), 5,632.7 (top), sign-off
   * - `taps4_snapshots <taps4_snapshots.rst>`_
     - both, 2 (bench also at 3 and 4)
     - bench's snapshot run at TAPS 4 before and after the snapshot read fix; top synthesis at TAPS 2 from both RTLs byte-identical; release 1.2: make signoff from a clean checkout in two runs (a97e09f, stopped in the top's ECO; 51b9fc2, every step passed, boundary-timing included); slice and top --release SIGNOFF PASS (28, 30) at 51b9fc2
     - +3.8 (slice), +9.9 (top; flat +9.9), func SS
     - 0
     - +10.7 (slice), +5.0 (top, FF); flat across levels +5.0 (FF)
     - 0
     - 0 in sign-off's routing and deck checks at both levels
     - 3,939.3 (slice), 5,632.7 (top), sign-off
   * - `eco_monitor_done <eco_monitor_done.rst>`_
     - top, 2
     - bench case of the window-done mend before (FAIL, 8 checks) and after (PASS); the ECO script with every other net held, on the slice's routed database (2 nets changed), the top's route-stage database and release 1.2's final top rebuilt from its files (signoff --only frozen,goals: frozen passed, nets_rerouted 2, cells 0; --only routing,slack,equiv passed; scan bench 18 of 18); whole sign-off of the ECO layout not run
     - +9.9 (final top after the ECO, func SS; unchanged by it)
     - 0
     - +5.0 (FF; unchanged)
     - 0
     - 0 router markers on the changed nets; the check's 46 in the window lie between untouched nets; sign-off's routing check passed
     - not read
