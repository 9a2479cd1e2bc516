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
were therefore made from the netlist that the fixed RTL gives, but they have
not been signed off against it: ``make signoff`` from a clean checkout at
a97e09f was started and is recorded in the README's status.
