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

Rebuild at a97e09f
------------------

``make signoff THREADS=14 BACKEND_THREADS=14 TOP_BACKEND_THREADS=14
SIGNOFF_FLAGS=--record`` was started at 18:51 in a fresh clone of a97e09f
under ``/work``, with ``build/`` a link to an empty folder. This machine
took 115 minutes for the slice's back end, where release 1.1's took 39 at
the same thread counts, and about twice release 1.1's time for the top's
stages up to global route.

The slice came out as in release 1.1: its sign-off figures equal those in
``runs/signoff.csv`` to the last digit, so ``--record`` left the file
unchanged, and the ``--release`` run, made in the same clone after the
``--record`` run, passed:

.. code-block:: text

   signoff run signoff/srx_slice.toml --release -j 4 --out build/signoff_release/srx_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        5 of 5 items passed, 208 s
   PASS  slack        30 of 30 items passed, 599 s
   PASS  rtl          5 of 5 items passed, 1032 s
   PASS  gatesim      24 of 24 items passed, 1713 s
   PASS  drc          3 of 3 items passed, 1783 s
   PASS  mutants      2 of 2 items passed, 1914 s
   PASS  record       18 of 18 items passed, 0 s
   (and 20 more checks passed)
   figures: synth_cells=28082 cell_area_um2=3939.3 wire_length_um=1.3037e+05 power_mw=9.9542
            setup_slack_ns=0.003785 hold_slack_ns=0.010712 timed_endpoints=10938
   SIGNOFF PASS srx_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. image:: taps4_snapshots_slice.png

The slice's final layout of this build (``build/slice/final.odb``).

The top's back end reused the top's synthesis netlist and ran from the
floorplan. Up to the shift-mode ECO its stages gave what release 1.1's
gave: global route without overflow and with the same slacks, the finish
stage's first attempt stopped on DRT-1231 at the same pin
(``u_control.u_train_ref.fifo_x[3][29]`` D) and its second routed with 0
markers, and the shift-mode ECO inserted 49 hold buffers and 6 slew buffers
and removed 13 scan clock delay buffers, as in release 1.1 (38,429 cells
after it). The session ended during the functional-mode ECO, which stopped
the run; the build folder was kept, and the run was continued from that
stage in a clone of a later commit whose flow, constraints and RTL equal
a97e09f's (the commits between change the bench, its make file, CI and the
documents).

.. image:: taps4_snapshots_top_route.png

The top's routed database before the finish stage (``build/top/route.odb``).
