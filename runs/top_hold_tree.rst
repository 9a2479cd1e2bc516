Top: hold repair at the clock tree
==================================

Release 1.0's top carries 3,834 hold buffers (tree 946, shift 1,249, route
1,409, ECO 230). 1,010 of the route stage's sit between the slices'
``grad_out`` pins and the E6 pair registers, and the same registers are the
latest ``clk_dsp`` sinks, which set the 92.5 ps skew across both levels at
SS. These trials look for the cause in the tree and move the repair there.
Each trial runs the tree stage, the shift stage and the route stage up to
the end of its global route and hold repair, at 4 threads, from release
1.0's placed database (``detail_place.odb``, through the scan stitch and the
trunk) or from its ``trunk.odb``. Detailed routing, the finish stage and the
ECO stage were not run, so every figure below is on global-route parasitics
unless it says otherwise.

Why the free group's tree moved at global route
-----------------------------------------------

We timed every pin of the ``clk_dsp`` tree in release 1.0's
``shift_hold.odb`` (the route stage's input) on the tree stage's estimate
(clock wires on M5) and again after the route stage's global route, and
compared the tree's cells in ``cts.odb``, ``shift_hold.odb`` and
``global_route.odb``.

- No clock cell changed. The 1,173 cells of the tree have the same masters
  in all three databases, and one leaf buffer moved by 0.05 um. The repairs
  of the shift and route stages do not touch the tree, and no net lost its
  rule: the route stage's log has no GRT-0273.
- The wires changed. On global routes every clock net of the free group is
  slower than its estimate, by 0.8 ps a net on average over the 722 nets
  that clock tree synthesis built, and by far more on the long unbuffered
  nets along the spine, where the gradient buses fill M4 and M6, the only
  horizontal layers that clock nets may use there:

  .. list-table::
     :header-rows: 1

     * - net (release 1.0)
       - pins' half-perimeter (um)
       - routed (um)
       - wire delay, estimate to global route (SS, ps)
     * - ``free_flops_2_line_net_16195``
       - 67
       - 100.9 (M4 50, M5 43, M6 7)
       - 9.8 to 21.1
     * - ``free_flops_0_line_net_16193``
       - 70
       - 91.2
       - 10.7 to 18.4
     * - ``clk_dsp_free6154`` (free root)
       - 134
       - 167.0
       - 17.7 to 23.7
     * - ``clk_free_gates``
       - not read
       - 233.7
       - 55.9 to 66.3

- The E6 registers hang behind those lines. Their clock came out later by
  24 to 45 ps at FF (columns 0 to 3: 29.8, 24.0, 45.0 and 42.8 ps on
  average), while the slices' clock pins moved 15 to 21 ps, so the
  slice-to-E6 paths lost 9 to 30 ps of hold. ``e6_pair[512]`` moved from
  318.5 to 364.2 ps at FF and ``e6_pair[460]`` from 532.9 to 566.5 ps at SS.

The tree stage balanced the groups on an estimate that the routes do not
keep, so the fix belongs in the tree stage.

What changed
------------

- The tree stage legalizes the built tree, routes the whole design globally
  and balances, hangs the SRAM clock pins and repairs on those routes. The
  electrical repair moves ahead of the global route, so that the router
  sees ``scan_en`` buffered. Where the tree's buffers still overlapped other
  cells, the router met overflow that it could not clear and dropped the
  spine's wide rules net by net, for minutes each.
- Each feed line from a group's root has a buffer at least every 50 um. The
  repeaters had been counted by truncation, and the free root's lines had
  stretches of up to 84 um.
- The E6 pair registers hang from a feed of their own in each column. Their
  latency at FF is set from the slices' launch: the latest latency at which
  the earliest slice output still meets hold with the slices' hold derate,
  less the repair's 5 ps margin and a 15 ps guard. The goal is kept in the
  database, and the route stage reports each column against it after global
  route (``global_route_pairs.rpt``, band 15 ps either way,
  ``pair_clock_outside`` in ``global_route_timing.rpt``).
- The scan stitch makes each column's E6 registers a run of the chain.
- The tree stage orders each run of the chains leaf by leaf once the tree
  is built (the leaves in serpentine order of their centres, the flops of
  a leaf in serpentine order). On top9's tree the stitch's order had 2,758
  hops between leaves in the ``clk_dsp`` chain and 35.6 mm of wire; the new
  order has 591 and 19.9 mm. Chain lengths, the last flop of each chain and
  so the polarity at ``scan_out`` stay as the stitch left them.
- Shift mode takes the slice's exception at the top's crossing inputs (the
  registers that capture from the other functional clock), and
  ``check-shift-d-inputs`` covers them; its self-test ties the SE pin of
  ``command_code[0]`` low, and the check then fails on that flop.

Results
-------

The trials top9 (commit 622739a) and top10 (top9 with the chains ordered
by leaf) against release 1.0, all at the route stage's global route:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - top9
     - top10
   * - hold buffers, tree / shift / route
     - 946 / 1,249 / 1,409
     - 498 / 492 / 11
     - 492 / 417 / 37
   * - clk_dsp skew across both levels, SS / FF (ps)
     - 88.7 / 71.9
     - 58.5 / 40.9
     - 63.4 / 50.7
   * - insertion at SS (ps)
     - 477.9 to 566.6
     - 469.3 to 527.9
     - 472.8 to 536.2
   * - regional gates at SS, latest and spread (ps)
     - 255.8, 2.2
     - 252.7, 1.6
     - 256.4, 1.6
   * - E6 pair registers at SS (ps)
     - not read as a group
     - 469.3 to 494.4
     - 472.8 to 512.3
   * - ``e6_pair[512]`` clock, late, SS / FF (ps)
     - 546.1 / 364.2
     - 476.5 / 307.8
     - not read
   * - ``e6_pair[460]`` clock, late, SS / FF (ps)
     - 566.5 / 361.1
     - 489.3 / 315.4
     - not read
   * - ``row_sum[63]`` clock, late, SS (ps)
     - 478.0
     - 503.4
     - not read
   * - worst slice-to-E6 hold at FF, with the slices' hold derate (ps)
     - -24.1
     - +17.5
     - +11.5
   * - E6 to E7 setup at SS, before repair (ps)
     - -70.0
     - -40.5
     - -38.5
   * - E6 to E7 hold at FF (ps)
     - +58.8
     - +24.6
     - +16.9
   * - setup WNS at SS after repair, overflow
     - +5.1, 0
     - +5.0, 0
     - +5.5, 0

Hold buffers by class (``flow/top/hold_classes.tcl``; release 1.0 on
``route.odb``, the trials on ``global_route.odb``), tree / shift / route:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - top9
     - top10
   * - slice outputs to E6
     - 167 / 0 / 1,010
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - slice outputs to the decision gather
     - 57 / 0 / 53
     - 27 / 0 / 5
     - 31 / 0 / 4
   * - slice outputs to other endpoints
     - 53 / 0 / 25
     - 18 / 0 / 0
     - 16 / 0 / 1
   * - scan hops within one tree
     - 35 / 293 / 5
     - 44 / 191 / 5
     - 3 / 16 / 0
   * - scan hops between trees
     - 30 / 7 / 5
     - 42 / 12 / 0
     - 42 / 12 / 2
   * - from input ports
     - 126 / 19 / 0
     - 145 / 66 / 0
     - 140 / 82 / 0
   * - between clock domains (shift)
     - 0 / 649 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - within one domain
     - 478 / 281 / 311
     - 222 / 223 / 1
     - 260 / 307 / 30
   * - all
     - 946 / 1,249 / 1,409
     - 498 / 492 / 11
     - 492 / 417 / 37

The E6 columns at the route stage's global route:

.. code-block:: text

   top9
   feed           sinks latency_ff  goal_ff difference hold_slack_ff  band
   free_pairs_0     256      297.6    302.8       -5.2         24.2  inside
   free_pairs_1     256      291.9    296.2       -4.3         17.5  inside
   free_pairs_2     256      286.6    292.6       -6.0         25.7  inside
   free_pairs_3     256      294.2    300.2       -6.1         24.2  inside
   slice outputs to E6 setup  SS    239.3 ps at u_gradient_reduce.e6_pair[55]$_DFF_P_/D
   E6 to E7 setup             SS    -40.5 ps at e7_step[165]$_DFF_P_/D
   E6 to E7 hold              FF     24.6 ps at e7_step[491]$_DFF_P_/D

   top10
   free_pairs_0     256      301.9    303.0       -1.1         23.7  inside
   free_pairs_1     256      304.5    299.8        4.7         11.5  inside
   free_pairs_2     256      290.2    292.7       -2.5         26.8  inside
   free_pairs_3     256      299.6    300.6       -1.0         21.0  inside

The clock arrivals and slacks in the first table are read on a fresh global
route of ``shift_hold.odb`` (release 1.0 and top9), which gives the route
stage's figures before its repair; top10's slacks are the route stage's
own pair report. The E6 to E7 setup is before the route stage's
setup repair, which ends at +5.0 ps over the design in both builds. An earlier E6 clock gives that cycle
more time, so it bounds how late the columns may be clocked; how early
they may be clocked is bounded by the slices' outputs into E6 at SS
(+239.3 ps) and by the E6 to E7 hold at FF (+24.6 ps).

Trials that decided something
-----------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - top (first)
     - global route right after clock tree synthesis
     - stopped: GRT-0273 net by net, about 5 minutes a net
   * - top (trial 5)
     - legalized first; E6 goal before the SRAM lines, guard 5 ps
     - 1,079 / 1,375 / 67; column 3 18.8 ps late of its goal
   * - top7
     - E6 feeds from the centre node
     - regional gates 271.4 ps at SS; taken back
   * - top8
     - shift stage on global routes
     - shift stage 919 buffers, against 511 on the estimate from the same
       tree; taken back
   * - top9
     - feed stretches at most 50 um, guard 15 ps
     - as above
   * - top10
     - chains ordered by leaf in the tree stage
     - scan hops within one tree 240 to 19, within one domain 446 to 597;
       946 in all

What is open
------------

- Trial-to-trial noise of the global route is a few ps: the regional gates
  read 252.7 ps in top9 and 256.4 ps in top10, with the same trunk.
- The figures stop at global route. Release 1.0's extracted layout read
  the tree about 30 ps earlier at SS than its global route did (insertion
  535.9 against 566.6 ps), so the E6 band and the skew need reading on the
  finished layout, and the ECO stage's count is not known.
- The shift stage still adds 417 buffers in top10, 307 of them on D inputs
  within one domain, which the stage repairs with a 10 ps margin against
  the route stage's 5 ps, and 82 from input ports. No scan flop captures D
  in shift mode, so the same exception as at the crossings would remove
  most of them, but it is wider than the crossings and needs its own
  review; it was not made.
- With the chains ordered by leaf, the buffers on D inputs within one
  domain rose by 151 (tree 222 to 260, shift 223 to 307, route 1 to 30),
  most of them at ``slice_sum``, ``ref_control`` and ``mon_row``, whose
  outputs also carry a scan link. We have not found why; the electrical
  repair split 21 nets against 14 before, and a split output net gives its
  functional loads a faster path.
- The top's scan-shift simulation was not run on the new chain order.
- Lock-up latches were not added. The chains cross trees at 54 buffers, and
  the kit's latches are kept out of the flow.
