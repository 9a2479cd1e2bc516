Tests behind the surviving mutants
==================================

Release 1.0's sign-off drew the same mutants at both levels as this record
does (``signoff run ... --only mutants``, signoff 1.6d, the draw unchanged
because neither the RTL nor the configurations changed). The top kept four
survivors and one mutant set aside by rule, and the slice kept nine. The
top's were said to change no output, from module-level proofs that the
project did not keep. We now keep those proofs, add proofs for two of the
slice's survivors, and give the bench checks that catch six more.

Every mutant below is rebuilt from the design by ``tests/mutants/make_mutant.py``,
which applies the one text edit listed for it in ``tests/mutants/mutants.toml``
and writes the file to ``build/``. The edit reproduces the change that the
sign-off report names (for example a stuck condition becomes an unconditional
branch, and a synchronizer with its last stage skipped becomes
``srx_sync #(.STAGES(1))``).

Proofs
------

``make mutant-proofs`` (outside CI, ``-j3`` runs three at a time) proves each
mutant against the design with SBY and ``abc pdr``, from a start of zeros, as
the sign-off does when it replaces a mutant. A miter instantiates the design's
module and the mutant's beside each other with shared inputs and asserts that
their outputs agree in every cycle. The design's own assertions are removed
from the proof, because they assume the module's surroundings. An undecided
proof (no verdict in 1,800 s) fails the target, and so does a control mutant of
each miter that changes an output and must fail.

* The snapshot writer's address and data reach only the snapshot SRAM, which
  takes them only with its write enable. Its miter compares them while
  ``write`` is high and every other output always.
* The training reference's read address reaches only the training SRAMs, which
  take it only with their read enable. Its miter compares it while ``read`` is
  high and every other output always, and states that every other register
  agrees in both copies, each buffer entry apart. Without that,
  ``length_in_use`` took 304 s in one run and 1,598 s in another, and with
  each whole buffer stated at once it took 33 s and 57 s in two runs but gave
  no verdict in 1,800 s in a third, beside two other proofs on a loaded
  machine.
* The accumulator gate's miter holds ``srx_reset``, ``srx_clocks`` and
  ``srx_accumulators`` with free clocks (SBY's multiclock mode, the clock gate
  by its latch and AND model from ``tests/fourstate/icg_models.v``), and
  compares the accumulators and the snapshot read port. The gate's clock itself
  differs, and nothing but the accumulators reads it.
* The elastic buffer's miter puts the slice's input registers in front of both
  copies and keeps the rules that the sequencer and the converter follow:
  ``eb_start`` low for at least 8 cycles between runs, a release no earlier
  than the second edge after ``eb_ready`` rises, ``eb_trim`` changed at most
  once in 16 cycles (an UPDATE takes effect at a 16-word boundary), and a
  converter clock frequency-locked to ``clk_dsp`` at a phase other than zero.
  It compares ``word``, ``eb_ready``, ``eb_depth`` and ``eb_error``.

Results of ``make mutant-proofs -j3`` in this worktree (9 min 39 s in all):

.. list-table::
   :header-rows: 1

   * - mutant
     - level, number in the draw
     - what it changes
     - result
     - time (s)
   * - ``snapshot_address``
     - top, 17
     - ``write_address[0]`` cleared while the writer does not write
     - proved
     - 1.5
   * - ``snapshot_data``
     - top, 99
     - ``write_data`` loaded while the writer does not write
     - proved
     - 1.5
   * - ``train_read_address``
     - top, 27
     - ``read_address[3]`` inverted during reset or load
     - proved
     - 11.6
   * - ``length_in_use``
     - top, 98 (set aside by rule)
     - ``length_in_use`` loaded during reset
     - proved
     - 43.5
   * - ``acc_gate_reset``
     - top, 24
     - accumulator gate open in every cycle
     - proved
     - 158.0
   * - ``write_gray_idle``
     - slice, 24
     - write pointer shows the next count while the write side is held
     - proved under the rules above
     - 567.0
   * - ``move_trim_next``
     - slice, 104
     - ``trim_next`` follows ``eb_trim`` outside the move's first cycle
     - proved under the rules above
     - 198.6
   * - ``control_snapshot_address``
     - control
     - ``write_address[0]`` cleared in every write
     - fails, as it must
     - 1.2
   * - ``control_train_address``
     - control
     - ``read_address[3]`` inverted on the prime chunk's read
     - fails, as it must
     - 3.2
   * - ``control_acc_gate``
     - control
     - gate without its reset term
     - fails, as it must
     - 59.1
   * - ``control_trim_move``
     - control
     - a trim move that keeps the old trim
     - fails at step 129 on ``word``, as it must
     - 282.2

Proof times vary from run to run on the shared machine (``write_gray_idle``
took 373 s in an earlier run, ``acc_gate_reset`` 90 s).

No proof covers a 64-bit sum (the widest is the accumulators' 18-bit
difference), so ``abc pdr`` is used throughout and Yices only writes the
traces of the controls.

Bench
-----

The slice's mutants replace the slice in all eight places, so a lane that
moves with the others is not seen by the bench's lane comparisons, which
search the stream position. We added absolute checks and reset cases.

* Every release in ``eb_phases``, ``lane_skew`` and ``resets`` checks that
  each slice latched ``eb_depth`` 13, and that release word 0 was launched
  18 + ``eb_trim`` periods (less the lane's phase) before ``fec_valid`` rose.
  Both follow from the specification's release timing when every synchronizer
  resolves at its first edge, as in simulation; the specification now states
  them (Elastic buffer and release). Over 40 seeds of ``eb_phases`` (240
  releases at random phases) the design gave 13 and 17.01 to 17.99 periods
  less ``eb_trim`` every time.
* ``resets`` reads ``EB_DEPTH0`` and ``EB_DEPTH1`` after ``rst_n`` alone, and
  expects 0.
* ``resets`` pulses ``rst_n`` at its minimum length (20 ns) in each of the 39
  ``clk_dsp`` cycles from a START's address phase to two cycles after
  ``fec_valid`` rises, at a random point of the cycle, so that it meets the
  buffers while they fill, while their pointers cross between the clocks, at
  the release and in the first words. After each it expects IDLE with no lane
  ready or in error and every ``eb_depth`` 0, loads the preset, starts again
  and checks 40 words, the latency, the depths and ``eb_error``.
* ``resets`` now polls a lane's ``eb_error`` while its converter clock is still
  stopped, so that the read side alone must flag it. Before, the clock ran
  again first and the write side flagged it.
* ``resets`` lowers ``rst_n`` four times so that the slices' ``clk_adc``
  synchronizers stop the write side just after it writes buffer word 0, at a
  random point of the ``clk_dsp`` cycle. The read register shows that word
  while idle, and after a preset load ``fec_data`` must show its decisions
  (the identity taps make every decision name its stream word), whether
  ``fec_valid`` is high or not. A write side that stops one edge early leaves
  the word from 16 writes before.

The ``resets`` run now takes 1.9 s for 44 us simulated, against 1.2 s for
25 us before. The top's ``design``, ``bench`` and ``coverage`` checks pass
with the new bench (``signoff run signoff/srx_top.toml --only
design,bench,coverage``: lines 98.5%, branches 96.6%, as before). So does
``gatesim`` at both levels (24 of 24 runs each), on copies of release 1.0's
synthesized and final netlists, since the RTL has not changed since.

Mutant scores
-------------

.. list-table::
   :header-rows: 1

   * - level, draw
     - release 1.0 (``build14``)
     - this record
   * - slice, all
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
   * - slice, control
     - 15 of 20 (75%)
     - 18 of 20 (90%)
   * - top, all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - top, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)

The slice's run took 100 s and the top's 565 s on 3 jobs
(``build/mut_slice``, ``build/mut_top``). The bench catches the slice's
mutants 4 (start synchronizer with one stage), 6 (``write_seen`` decoded
wrong) and 31 (release pointer without its lead of 4) in ``eb_phases``, and
98 (read-side error never set), 101 (slice reset never asserted) and 109
(reset synchronizer with one stage) in ``resets``. The top's draw and
verdicts did not change. Its survivors change no output, so no bench can
catch them, and the proofs above stand for them.

Accumulator gate assertion
--------------------------

The gate's reset term keeps the gate open while ``rst_n`` is in the
synchronizer or the distribution, so that the reset reaches the accumulators.
Its mutant opens the gate in every cycle, which only costs power. The RTL's
``a_acc_gate_closed`` already asserts that the gate is closed in every cycle
in which no update or preset word is due and the reset force is off. Run by
``make -f tests/mutants/mutants.mk mutant-bench MUTANT=acc_gate_reset``, it
fails in every bench run on the mutant and in none on the design. The
sign-off, however, runs its mutants on a flattened netlist without the
design's assertions, and its bench may not reach inside the design, so no
assertion in ``tb/srx_tb.sv`` can see the gate's enable, which reaches no port.
The mutant therefore stays a survivor of the draw, and the proof above is
what shows it changes no output.

Open
----

* Slice 92 (the arm flag kept set during a trim move) is neither caught nor
  proved. The flag's drop guards against a synchronizer that catches a
  multi-bit Gray step, which RTL simulation does not model, so no bench run
  sees it. Its proof in the elastic buffer's miter gave no verdict in 15
  minutes (two outputs kept timing out in ``abc pdr``) and is not kept.
* Slices 24 and 104 are proved only under the rules listed above, not at the
  slice's ports with free inputs, and they stay survivors of the sign-off's
  draw. Top 24 stays a survivor for the reason in the section above.
* The draw itself is unchanged: ``--seed`` was not used, and no module was
  kept out of it.
