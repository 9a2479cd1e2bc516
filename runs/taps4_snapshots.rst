TAPS 4: snapshot read-back
==========================

At ``TAPS`` 4 every SNAPSHOT wrote zero to the whole slot. The snapshot
read select in ``srx_accumulators`` compared the index with
``INDEX_BITS'(TAP_COUNT)``, and 64 cast to six bits is 0, so no index was
ever below it and the selected accumulator was always 0. The accumulators
themselves were right, so decisions were not affected. At ``TAPS`` 2 and 3
the count fits in six bits.

Fix (a97e09f): the comparison is made in ``int``. The only other
``TAPS``-dependent constant sized too narrow at 4 is the snapshot writer's
zero-fill start, 16 in four bits, whose wrap to 0 is what ends the fill at
once when the accumulators fill the slot; it is now written
``4'(WORDS % 16)`` with a comment. The preset loader's ``5'(WORDS)`` holds
16, and every ``INDEX_BITS'(TAP_COUNT - 1)`` holds 63.

Test
----

The bench has a run, ``snapshots``, that loads a preset with a value of its
own in every accumulator (257 i + 1, random words beyond the
accumulators), takes snapshots into slots 1 and 6, then the complement from
slot 5 into slot 1 again, and checks every accumulator, the zeros beyond
them and every other slot. ``tests/taps/taps.mk`` builds the bench with a
copy of ``srx_pkg`` whose ``TAPS`` line alone is changed, and CI runs it at
``TAPS`` 4. Sign-off's bench takes at most 12 runs, so this run is not in
its list.

.. code-block:: text

   make -f tests/taps/taps.mk taps-bench          (Verilator 5.046, seed 13)
   RTL                      TAPS  result
   before the fix (0399a77)  4    FAIL, 12 failed checks: every accumulator of
                                  both slots reads 0000 ("SNAPSHOT 1 after LOAD 0:
                                  64 of 64 accumulators wrong")
   after the fix (a97e09f)   4    BENCH PASS
   after the fix             3    BENCH PASS
   after the fix             2    BENCH PASS (and the run regs)

Build 1 min 33 s, run 0.6 s.

Netlists at TAPS 2
------------------

``make top-synth`` on the RTL before the fix (0399a77) and after it
(a97e09f), on one machine: the two ``build/top/synth.v`` are byte-identical
(``cmp``). The slice's sources did not change. The layouts of release 1.1
were therefore made from the netlist that the fixed RTL gives.

Release 1.2: rebuild of the fixed RTL
-------------------------------------

``make signoff THREADS=14 BACKEND_THREADS=14 TOP_BACKEND_THREADS=14
SIGNOFF_FLAGS=--record`` was started at 18:51 in a fresh clone of a97e09f
under ``/work``, with ``build/`` a link to an empty folder. The session that
ran it ended during the top's functional-mode ECO, which stopped the run.
The build folder was kept, and the same command was run again at 03:35 the
next day in a fresh clone of 51b9fc2 with ``build/`` linked to that folder.
Between a97e09f and 51b9fc2 only the bench, its ``TAPS`` make file, CI and
the documents changed; the RTL, constraints and flow are the same, and the
make file's content hashes reused every finished stage (the second run's
slice back end took 4 minutes, for its port resistance report and scan
bench). The slice's hand-off and sign-off and every step after the top's
back end ran again at 51b9fc2.

.. code-block:: text

   first run (a97e09f), 18:51
   step                  start   minutes  result
   slice-backend         18:51   115      synthesis to GDS, views and scan bench
   slice-handoff         20:47   10       passed
   signoff-slice         20:57   21       SIGNOFF PASS srx_slice, 27 passed (--record)
   top-backend           20:47   (stopped during ECO func)
     synthesis                   1        netlist byte-identical to the comparison above
     floorplan to trunk          13
     tree, shift hold            28
     route                       68       global route without overflow, detailed route 0 markers
     finish                      107      attempt 1 stopped on DRT-1231
                                          (u_control.u_train_ref.fifo_x[3][29] D),
                                          attempt 2 routed with 0 markers
     ECO shift                   67       49 hold and 6 slew buffers, 13 scan clock delay
                                          buffers removed, 38,429 cells
   by hand: signoff srx_slice --release -j 4 at a97e09f: SIGNOFF PASS, 28 passed

   second run (51b9fc2), 03:35
   slice-backend         03:35   4        stages reused; port resistance report, scan bench 2 of 2
   slice-handoff         03:39   16       passed
   signoff-slice         03:56   28       SIGNOFF PASS srx_slice, 27 passed (--record)
   top-backend           03:39   82       ECO func from its start, GDS, views, hand-off
     ECO func                    43       5 threshold swaps kept, 3 cells; 22 nets routed in a
                                          window of 316.9 x 22.8 um; setup +10.2 ps (SS)
     GDS, views, Liberty         15
     hand-off                    24       written, its sessions passed
   top-scan-sim          05:01   22       18 of 18 chains passed
   top-scan-sim-broken   05:01   22       17 passed, 1 failed, as it must
   signoff-top           05:01   54       SIGNOFF PASS srx_top, 29 passed (--record)
   check-sessions        05:01   80       flat, boundary, floorplan and hand-off port sessions
   checks                06:22   17       every check PASS (clock-slew N/A)
   checks-selftest       06:22   12       every case failed or stopped as it should
   make signoff: 184 min, every step passed

   by hand, in the same clone
   signoff srx_slice --release -j 4    04:25  SIGNOFF PASS, 28 passed
   signoff srx_top --release -j 10     06:00  SIGNOFF PASS, 30 passed (50 min)

Every stage whose output the first run reports gave what release 1.1's
gave: global route without overflow and with the same slacks, the same
DRT-1231 stop and recovery in the finish stage, the same shift-mode ECO,
and the same functional-mode ECO (5 swaps, 3 cells, the same window). The
``--record`` runs of both levels left ``runs/signoff.csv`` unchanged, so
every figure that sign-off records equals release 1.1's to its last digit.

Sign-off
~~~~~~~~

.. code-block:: text

   signoff run signoff/srx_slice.toml --release -j 4 --out build/signoff_release13/srx_slice   (51b9fc2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed, 0 s
   (and 21 more checks passed)
   figures: synth_cells=28082 cell_area_um2=3939.3 wire_length_um=1.3037e+05 power_mw=9.9542
            setup_slack_ns=0.003785 hold_slack_ns=0.010712 timed_endpoints=10938
   SIGNOFF PASS srx_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/srx_top.toml --release -j 10 --out build/signoff_release13/srx_top   (51b9fc2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2994 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   (and 22 more checks passed)
   figures: synth_cells=33318 cell_area_um2=5632.7 wire_length_um=5.0447e+05 power_mw=122.53
            setup_slack_ns=0.009931 hold_slack_ns=0.004988 timed_endpoints=27642
   SIGNOFF PASS srx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant survivors are the five of release 1.1 (17, 24, 27, 98
and 99). The fix moved the snapshot writer's survivors from line 67 to
line 69 of its file, and the draw texts in ``tests/mutants/mutants.toml``
now quote the new line. ``make mutant-proofs -j3`` at 51b9fc2 (20 min):
every survivor's miter proved equivalent (``snapshot_address`` and
``snapshot_data`` 1.9 s each) and every control mutant failed, as each
must.

Own checks
~~~~~~~~~~

From ``make signoff``'s ``checks`` step at 51b9fc2 (``build/checks``):

.. code-block:: text

   flat timing, ps       setup WNS  hold WNS
     func  SS            9.9        16.4
     func  FF            153.0      5.0
     shift SS            4769.2     16.4
     shift FF            5302.2     5.0
   clk_dsp insertion     509.5 ps, skew 61.1 ps (SS); 334.7 ps, 43.0 ps (FF)
   regional gates        220.9 ps, spread 4.3 ps (SS); 139.2 ps, 4.7 ps (FF)
   clk_adc skew          12.1 ps (SS), 4.8 ps (FF)
   IR drop, summed       1.062% VDD, 1.121% VSS (slice 0.226/0.287, top at u_slice5's pins 0.836/0.834)
   boundary-timing       PASS: views minus flat -10.7 to -0.2 ps over every class, check,
                         mode and corner (views pessimistic everywhere)
   handoff               PASS: 0.0 ps largest difference in every port group at SS and FF
   clock-spread, shift-d-inputs, fourstate, slvt-share, utilization, gate-enables: PASS
   clock-slew            N/A: no constraint limits the slew on clock paths

This is the first full ``make signoff`` whose ``boundary-timing`` check
reads paths (574696d), and the check passes in it.

.. image:: taps4_snapshots_top.png

The top's final layout of this build (``make -o build/top/final.odb
build/top/final.png``).

.. image:: taps4_snapshots_slice.png

The slice's final layout of this build (``build/slice/final.odb``).
