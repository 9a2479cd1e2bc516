Top: sixth pass, the tree stage again for the clock-path slew
==============================================================

The first build of release 1.0 (``release_1_0_rc1``) signed off the slice, and the top's
``--release`` run failed on ``electrical`` alone: four pins over the 320 ps
slew limit at SS, three of them on the net of the clk_fab test mux. This
pass builds the top again from the trunk stage with the scripts of commit
0e65562, by ``make top-backend THREADS=14 BACKEND_THREADS=14
TOP_BACKEND_THREADS=14`` in a clone of that commit whose ``build/`` folder
was a copy of the release-1.0 build. The make file compares each stage's
inputs by content, so synthesis, floorplan, placement and the whole slice
were taken from release 1.0 as they were, and the trunk stage and every
stage after it ran again. The layout below is ``build/top/final.odb``.

.. image:: top_final_6.png

Causes and fixes
----------------

- The clk_fab test mux is a synthesized AO21x1 beside the west port. Its
  output runs about 67 um to the first buffer of the fab group's line, and
  the tree stage also hung the ``u_train_x`` SRAM's write clock line on
  that net, because it was the nearest tree node that was early enough.
  The trunk stage now gives the clk_fab mux the x2 SLVT cell, as the
  clk_dsp mux has its SLVT cell, and locks it beside the port; the tree
  stage hangs an SRAM clock line on buffer outputs only. In this build the
  ``u_train_x`` write clock hangs on a balance buffer of the fab group's
  gates, 31 um away.
- One tap broadcast net (centre buffer to the east repeater) had been
  routed round the spine's congestion, 7.2 kOhm against 2 to 6 kOhm for
  the other tap nets, and kept 358 ps at SS. The ECO stage's
  ``repair_design`` judges slew on estimated wires and never saw it. The ECO
  stage now reads the slew of every pin on the extracted wires first, and a
  data pin over the limit gets a buffer halfway between it and its driver.
  In this build the shift session split 14 such pins, among them another
  tap repeater (``tap_buffer_west_outer_51206/A``, 371.4 ps) and
  ``freeze``'s D input (407.2 ps).
- The finish stage's route stopped with DRT-1231 (``hold_status[6]``'s SE
  pin without an access point, a cell that no swap had touched). The stage
  now destroys the wires on such a cell and routes again with fresh pin
  access, as the ECO stage already did. The second attempt routed the whole
  die from the global route again (14,852 markers after its first pass,
  0 at its end), so the finish stage took 69 minutes in place of 28.

Steps and wall time
-------------------

.. code-block:: text

   stage         minutes  result
   trunk         0.5      clk_fab mux _41113_ AO21x2_ASAP7_75t_SL
   tree          5.0      946 hold buffers
   shift hold    1.5      1,249 hold buffers
   route         48.5     0 overflow; setup +5.1 ps (SS) after repair, 1,409 hold buffers;
                          0 markers
   finish        69       attempt 1 stopped on DRT-1231 after 26 min, attempt 2 routed the die
                          again from 14,852 markers to 0; setup +10.1 ps (SS) after 52 swaps
   ECO shift     31.5     14 pins split for slew, 205 hold buffers, 4 scan delay buffers
                          removed, 451 nets routed over the whole die, 0 markers
   ECO func      28       30 hold buffers, 18 threshold swaps, 91 nets routed over the whole
                          die, 0 markers; setup +10.3 ps (SS), hold +4.6 ps (FF)
   GDS, views    4
   hand-off      14       with the shift constraints of 0e65562 (see below)

The first run of the finish stage (scripts of 261dc37) stopped on the same
DRT-1231 after about 50 minutes, and a second (5923fbc) at once on a wrong call of
``tee``; both are left out of the times above.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srx_top.toml -j 12 --record     (commit 89d7d76, 30 min)
   PASS  electrical   13 of 13 items passed, 206 s
   OPEN  slack        35 of 36 items passed, 322 s
           fail hold/shift/FF: -0.010541 ns (at least 0), fec_freeze to
                u_freeze.freeze_east$_DFF_P_/D; 1 of 13703 endpoints miss [open: ...]
   PASS  constrained  19 of 19 items passed, 614 s
   PASS  clocks       13 of 13 items passed, 614 s
   PASS  ir           2 of 2 items passed, 602 s
   PASS  lvs          7 of 7 items passed, 651 s
   PASS  routing      6 of 6 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1523 s
   figures: synth_cells=33318 die_area_um2=94124 cell_area_um2=5799.5 wire_length_um=5.3457e+05
            power_mw=121.93 setup_slack_ns=0.01029 hold_slack_ns=-0.010541 timed_endpoints=27642
   SIGNOFF OPEN srx_top (not signed off): 28 passed; open: slack; not applicable: frozen,
            antenna, rebuilt, faults, record

   signoff run signoff/srx_slice.toml -j 4 --release   (commit 261dc37, release 1.0's slice)
   SIGNOFF PASS srx_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The slice's figures equal release 1.0's (setup +11.5 ps, hold +13.0 ps,
9.87 mW).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - sixth pass
   * - top ``electrical`` (sign-off)
     - 4 pins over the slew limit at SS
     - passed
   * - top setup (SS), sign-off
     - +7.9 ps
     - +10.3 ps
   * - top hold (FF), sign-off, func and shift
     - +4.1 ps
     - -10.5 ps (shift, ``fec_freeze``)
   * - top cells placed, cell area
     - 40,061, 5,746.0 um2
     - 40,764, 5,799.5 um2
   * - top hold buffers (tree, shift, route, ECO)
     - 3,188 (901, 1,141, 682, 465)
     - 3,839 (946, 1,249, 1,409, 235)
   * - ``clk_dsp`` insertion and skew across levels, SS (flat)
     - 532.4 ps, 87.8 ps
     - 535.9 ps, 92.5 ps
   * - regional gates, latest and spread, SS (flat)
     - 232.2 ps, 3.4 ps
     - 233.2 ps, 3.4 ps
   * - flat timing, worst hold (func FF, shift FF)
     - +4.1 ps, +4.1 ps
     - +4.2 ps, -6.0 ps
   * - top static IR drop, VDD
     - 1.07%
     - 1.10%
   * - top power (workload, TT)
     - 121.8 mW
     - 121.9 mW

Hold buffers
------------

The route stage's repair added 1,409 hold buffers against 682 in release
1.0, 1,010 of them between the slices' ``grad_out`` pins and the E6 pair
registers (353 before), counted by ``flow/top/hold_classes.tcl`` on the
route stage's database. The tree stage's ``clk_dsp`` groups are the same as
in release 1.0 to within 0.1 ps, but at global route the free group's mean
latency came out 7.2 ps later at FF (351.3 against 344.1 ps) and 8.2 ps at
SS. On the route stage's parasitics, the clock of ``e6_pair[512]`` arrives
at 347.3 ps at FF against 330.8 ps in release 1.0, while the slices' clock
pins are unchanged, so the slices' outputs need about 16 ps more delay
before those registers. The same late E6 registers raise the ``clk_dsp``
skew across both levels from 87.8 to 92.5 ps at SS (latest
``e6_pair[460]``, 535.9 ps). We have not found why the global route of the
free group's tree changed. The tree's cells stand where they stood in
release 1.0, and what differs before the route is the fab group's line and
the tree and shift stages' hold buffers (946 and 1,249 against 901 and
1,141). In all, the layout holds 3,839 hold buffers (3,188 in release 1.0).

The shift-mode hold at fec_freeze
---------------------------------

Sign-off reads hold -10.5 ps at FF in shift mode from the ``fec_freeze``
port to ``u_freeze.freeze_east``'s D input, one endpoint of 13,703; flat
timing of both levels reads -6.0 ps on the same path. The ECO stage's
shift session saw the path as met. A false hold on that D input (no flop
captures D while SE is high, the slice's exception for its synchronizers)
was added in commit 4797996 and taken out again in 89d7d76: with it,
sign-off's ``constrained`` check failed, because ``fec_freeze`` was then
timed for setup with no hold check left. The item stands in
``signoff/pending``; the repair belongs in the ECO stage's shift session.

What failed or was not run
--------------------------

- Sign-off of the top is not passed: the shift-mode hold item above is
  open. Three runs of ``--record`` were made at commits 8cf3e88 (stopped
  during the deck after every other check had run, slack failed on the same
  item), 4797996 (stopped during the deck, ``constrained`` failed on the
  exception) and 89d7d76 (whole, above). The ``--release`` run of the top
  was not made.
- The layout was not built from an empty ``build/``: the slice and the
  top's stages up to placement are those of release 1.0, taken over by
  content. ``make signoff`` was not run on this commit.
- A ``make top-scan-sim`` started after the exception's commit saw the
  changed shift constraints and began to rebuild the tree's shift stage
  and the route; it was stopped within two minutes, but it had rewritten
  ``build/top/shift_hold.odb`` (stage databases after it, and the final
  layout, were untouched). The scan bench was then run with the make
  file's commands by hand: 18 of 18 chains passed.
- The own checks ran by hand in the same folder (``make -f
  flow/checks.mk checks`` without ``ir-drop`` and ``handoff``, beside the
  sign-off runs): flat-timing FAIL (-6.0 ps shift FF, the same path), clock-insertion, regional-gates, gate-enables, adc-skew, slvt-share, utilization, shift-d-inputs and fourstate PASS, clock-slew N/A; ``ir-drop`` ran after the last sign-off run and passed (1.11% VDD summed). The four deliverable reports in ``runs/reports/`` were copied by ``make -f flow/checks.mk reports-record`` from these sessions.
- The hand-off was written by the back end's last step with the shift
  constraints of 0e65562, which equal those of 89d7d76; ``check-handoff``
  was not run on it.
- ``check-boundary-timing`` failed its 3 ps tolerance as in release 1.0 (views 7.6 ps optimistic on slice-output hold at SS, and 38 more rows); ``checks-selftest`` and ``top-scan-sim-broken`` were not run on this layout.
