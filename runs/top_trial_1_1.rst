Top trial of the release 1.1 flow, to detailed routing
======================================================

We built the top once with every change since release 1.0 that reaches its
layout, to see them together before a release run: the slice with a buffer
at every pin and its new views (``slice_ports``), the views' derates in the
top's constraints (0.895 and 1.110) with the hold repair's own 0.78 taken
out, and the tree stage balanced on global routes with the E6 columns on
feeds and goals of their own (``top_hold_tree``). The build folder started
from release 1.0's top synthesis netlist, whose inputs had not changed.

Build
-----

The top ran from its floorplan to the route stage in ``build/`` at
``THREADS=10 TOP_BACKEND_THREADS=10`` (the release uses 14), at commit
d37740b with the tree changes merged in 76b799b. The route stage stopped
after global route on one overflow marker:

.. code-block:: text

   violation type: Horizontal congestion
   srcs: ... net:clk_free_pairs_2 ... net:pair_delay_1_free_pairs_2_net_27037 net:pair_delay_1_free_pairs_2_net_17038
         net:pair_delay_2_free_pairs_2_net_37048 net:pair_delay_2_free_pairs_2_net_27049
   comment: capacity:23 usage:25 overflow:2
   bbox = (268.4700, 103.1700) - (269.0400, 103.7400) on Layer -
   Error: route.tcl, 59 global route: 1 overflow markers, 0 antenna violations, setup WNS 3.0779823257697942 ps

The tree stage had put column 2's six delay buffers within 1 um of each
other beside the spine's gradient buses, because each balance chain stacks
at its first load. A full global route from the saved database left the same
marker. For this trial only, the detailed route was then run by a script
from the saved global route (``detailed_route -droute_end_iter 20``, 10
threads), which ended with 0 markers. The finish and ECO stages were not
run, so the figures below are before the finish stage's threshold swaps
and the ECO stage's hold repair.

Three ways out were tried from the trial's placed database (``trunk.odb``)
through the tree, shift-hold and route stages to global route, at 4 threads:

.. list-table::
   :header-rows: 1

   * - balance chains
     - hold buffers (tree, shift, route)
     - overflow at global route
     - setup SS, hold FF
   * - stacked at the first load (the trial)
     - 553, 379, 12 (944)
     - 1 marker, 2 tracks
     - +3.1, +5.5 ps
   * - every chain 1.5 um a buffer towards the centre line
     - 916, 483, 3 (1,402)
     - none
     - +5.2, +5.0 ps
   * - only the E6 columns' chains spread
     - 546, 378, 1 (925)
     - 2 markers, 1 track each, at the same spot
     - +5.0, +5.7 ps

Neither a full global reroute with 200 congestion iterations nor padding
the cells under the two gcells and legalizing them again cleared the third
variant's markers. The flow keeps the second (commit 867a6f7),
the only one whose route stage would go on to detailed routing. Its extra
hold buffers are in the error monitor (``mon_slice`` and ``mon_row`` to
``hold_status``, 364 against 151 stacked at the tree stage), whose spread chains grew long
wires. The overflow depends on small changes of placement round E6 column 2,
so a release run may meet it again.

Hold buffers
------------

By class (``flow/top/hold_classes.tcl`` on the routed database), against
release 1.0 at the same point of the flow:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - trial
   * - tree
     - 946
     - 553
   * - shift hold
     - 1,249
     - 379
   * - route
     - 1,409
     - 12
   * - total before the ECO stage
     - 3,604
     - 944
   * - of these, slice outputs to the E6 pair registers
     - 1,010
     - 0

Of the trial's 944, 649 sit on paths within one domain (153 from
``u_control.mon_slice``, 86 from ``mon_row``), 240 on paths from input
ports (97 from ``hwdata`` to the SRAMs' write data) and 52 on scan hops.
Release 1.0's ECO stage added 230 more.

Timing and clocks
-----------------

The own checks' sessions ran on the routed top's extraction with the
slice's final netlist and SPEF (``make -f flow/checks.mk`` with
``CHECK_TOP_*`` on this database).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (final)
     - trial (routed, before finish and ECO)
   * - flat setup func SS
     - +10.2 ps
     - -5.9 ps (TNS -28.1 ps)
   * - flat hold func FF, shift FF
     - +4.1, +4.1 ps
     - -0.2, -0.2 ps
   * - ``clk_dsp`` insertion, skew SS
     - 535.9, 92.5 ps
     - 506.6, 53.8 ps
   * - ``clk_dsp`` insertion, skew FF
     - 350.7, 76.6 ps
     - 337.8, 42.0 ps
   * - regional gates, latest and spread SS
     - 233.2, 3.4 ps
     - 224.6, 3.3 ps
   * - ``clk_adc`` skew SS
     - 14.5 ps
     - 12.1 ps
   * - clock-gate enables, worst setup SS / hold FF
     - +35.8 / +65.8 ps
     - +45.5 / +60.2 ps
   * - cells, utilization at global route
     - 39,314 (final)
     - 38,020, 71.3%

The E6 columns sat 5.3 ps early to 2.4 ps late of their goals at global
route (band 15 ps each way), with +15.1 ps of hold at FF into the E6 pair
registers. E6 to E7 setup at SS read -52.5 ps before the route stage's
repair, which left +3.1 ps over the design. In release 1.0 the finish stage
gained about 10 ps of setup by threshold swaps and the ECO stage repaired
the last hold misses.

Boundary check
--------------

The boundary check failed on two rows of 48, both the shift-mode hold into
the top's scan flop after ``u_slice1/scan_out[0]``, where the views are
8.1 ps (SS) and 8.8 ps (FF) above flat timing. The path has 265 ps of
hold slack at SS and 141 ps at FF. Every other row is within 3 ps or pessimistic, among them all
the slice-output rows that failed in release 1.0:

.. code-block:: text

   class        check  mode   SS     FF       class        check  mode   SS     FF
   to_spine_e6  setup  func   -10.7  -6.4     neighbour    setup  func   -5.3   -7.0
   to_spine_e6  hold   func   -3.5   -3.1     neighbour    hold   func   -4.7   -4.0
   to_gather    setup  func   -10.2  -6.3     scan         setup  func   -9.1   -6.2
   to_gather    hold   func   -3.0   -2.9     scan         hold   func   -0.1   1.7
   to_other     setup  func   -10.5  -6.5     scan         setup  shift  -2.7   0.2
   to_other     hold   func   -3.1   -3.0     scan         hold   shift  8.1    8.8
   into_slice   setup  func   -2.8   -3.2
   into_slice   hold   func   -0.9   -0.4
   FAIL: scan hold at shift SS: views 8.1 ps above flat at u_slice1/scan_out[0] (at most 3);
         scan hold at shift FF: views 8.8 ps above flat at u_slice1/scan_out[0] (at most 3)

With release 1.0's top and the same slice the row read -1.7 and +1.6 ps
(``slice_ports``). A probe with the check's session set-up (shift FF,
``report_checks -path_delay min`` to the pin's only endpoint) shows that
the pin drives the top's output port ``scan_out[2]`` through three
buffers, and that the slice's side is not the cause:

.. code-block:: text

                                 views     flat
   arrival at u_slice1/scan_out[0]   360.01    365.06 ps
   arrival at scan_out[2]            445.88    451.05 ps
   required time (hold)              296.15    310.16 ps
   slack                             149.72    140.89 ps

The view's early arc is 5 ps pessimistic. The required time differs by
14 ps because the top's shift-mode port budgets count from
``at_mean_arrival scan_clk``, the mean over the registers that a session
sees: the top's alone with the views, and the slices' as well flat, whose
``scan_clk`` arrives later. The row is therefore the port reference moving
between the two sessions, as the ``clk_adc`` chains' func-mode rows were in
release 1.0. Counting the shift-mode outputs from ``scan_clk`` at the port,
or leaving port-referenced paths out of the comparison, was not tried.

.. image:: top_trial_1_1.png

Not run: the finish and ECO stages, the top's sign-off, the scan shift
bench on the new chain order, the hand-off, and the checks that need the
final database (IR, SLVT share, utilization).
