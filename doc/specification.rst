Mansfield-SRX specification
===========================

Mansfield-SRX equalizes one wavelength of a polarization-multiplexed,
direct-detection PAM4 link with a Stokes-vector receiver. In every
``clk_dsp`` cycle (1.125 GHz, 0.888 ns) it takes 16 symbols, each made of the
intensity I and the Stokes photocurrents S1, S2 and S3 as 5-bit samples. A
4x4 real MIMO FIR with ``TAPS`` taps per sub-filter turns them into four
outputs per symbol. Outputs 0 and 1 are the X and Y tributary estimates and
are sliced to PAM4. Outputs 2 and 3 estimate the two cross-polarization terms
of the transmitted Stokes vector. The taps adapt by LMS, first against a
training sequence and then against the decisions, and 16 decisions per
tributary leave every cycle for the FEC decoder.

The datapath is cut into eight identical slices (``srx_slice``, instances
``u_slice0`` to ``u_slice7``) of two symbols each. The top (``srx_top``)
holds what the slices share: the wrap register, gradient reduction, the tap
accumulators, tap broadcast, the sequencer and training reference, the error
monitor, the AHB-Lite register port, four SRAMs, lane alignment, decision
gather and freeze, the clock trunk with its ten regional gates, and the test
clock muxes.

``TAPS`` (T below) is a constant of ``srx_pkg``. We planned 3 and accept 2 to
4. A slice then has 16T taps, the tap broadcast carries 96T bits and each
gradient bus 112T bits. Throughput does not depend on T. The first synthesis
with the stock script counted 22,617 cells a slice at T = 2, 31,219 at 3 and
40,325 at 4, so we set T = 2, which comes nearest the 22,000-cell estimate.
With it a slice has 32 taps, the broadcast carries 192 bits and each
gradient bus 224 bits.

The RTL is frozen at commit dff915d, the last commit that changed ``rtl/``.
A slice built from it grows 12.8% in cell area from synthesis to routing
(3,540.7 to 3,995.2 um2), from which the slice outline is fixed at
85.992 um. Any later RTL change needs a reason from a report, a review or a
failing test, and is listed with that reason in the run records.

Size of the top
---------------

The plan estimated 16,000 cells for the top. Our synthesis of the top
counts 33,330 cells flat. Kept by unit, as ``make top-unit-count`` maps it,
it counts 37,498, because buffers stand at the unit boundaries (all of the
tap broadcast's cells) and no logic is shared across units.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - what makes it
   * - ``u_gradient_reduce``
     - 13,297
     - 128 pair adders, 1,024 E6 flops, 64 half adders, 32 totals and
       shifters, 544 E7 flops
   * - ``u_accumulators``
     - 8,293
     - 512 accumulator flops, 32 subtract-and-saturate updates, preset and
       snapshot paths
   * - ``u_control.u_train_ref``
     - 3,643
     - training reference FIFOs and cross-term scaling
   * - ``u_control.u_error_monitor``
     - 3,559
     - per-slice and per-row class sums
   * - ``u_control.u_status_sync``
     - 2,449
     - the held status bundle and its crossing
   * - ``u_control.u_ahb_port``
     - 1,703
     - register port
   * - ``u_tap_broadcast``
     - 1,536
     - boundary buffers only
   * - sequencer, snapshot writer, preset loader, command crossing
     - 2,211
     -
   * - gather, spine registers, wrap, clocks, reset, freeze, SRAM
       wrappers, the glue of the top and of the control
     - 807
     -

The reduction and the accumulators, with 2,080 flops and about 200 adders
between them, make up 58% of the top. The estimate sized the top as
control logic around the SRAMs and did not count the datapath that the
spine carries, so the planned size of the top is about 33,000 cells at
``TAPS`` = 2.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity), ``sat_n(v)`` clamps v to the range of an
n-bit signed number, and ``|v|`` is the absolute value.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - definition
   * - sample x_c(n)
     - 5
     - component c (0 = I, 1 = S1, 2 = S2, 3 = S3) of symbol n
   * - tap w_rck
     - 6
     - bits [15:10] of accumulator i = (4r + c)T + k
   * - product
     - 11
     - x_c(n-k) w_rck, exact
   * - row sum s_r(n)
     - 15
     - sum over c < 4 and k < T of the products, exact
   * - output y_r(n)
     - 8
     - sat_8((s_r(n) + 2) >>> 2)
   * - decision d_r(n), r < 2
     - 2
     - 0 if y < -32, 1 if y < 0, 2 if y < 32, else 3
   * - reference level L(d)
     - 8
     - -48, -16, 16, 48 for d = 0, 1, 2, 3
   * - amplitude product Q(a, b)
     - 4
     - table below, for the X symbol a and the Y symbol b
   * - reference ref_r(n)
     - 8
     - L(a) for r = 0, L(b) for r = 1, (Q(a, b) xt_r) >>> 2 for r = 2, 3
   * - error e_r(n)
     - 8
     - sat_8(y_r(n) - ref_r(n))
   * - error class
     - 2
     - min(3, max(\|e_r(2s)\|, \|e_r(2s+1)\|) >>> 4), per slice s and row r
   * - gradient g_rck(s)
     - 7
     - sat_7((e_r(2s) x_c(2s-k) + 32) >>> 6)
   * - gradient sum G_rck
     - 10
     - sum of g_rck(s) over the eight slices, exact
   * - accumulator
     - 16
     - sat_16(acc - (G << mu_shift)), computed without overflow

The symbol pair (a, b) is the training symbol pair in training and the pair of
decisions d_0(n), d_1(n) in decision-directed operation. ``xt_r`` is the 6-bit
signed cross-term coefficient of row r (``xt_coef`` bits [5:0] for row 2 and
[11:6] for row 3). The amplitude products are round(5 sqrt(ab)):

=====  ===  ===  ===  ===
a\\b    0    1    2    3
=====  ===  ===  ===  ===
0       0    0    0    0
1       0    5    7    9
2       0    7   10   12
3       0    9   12   15
=====  ===  ===  ===  ===

Decisions leave the block Gray coded: 0, 1, 2, 3 become 00, 01, 11, 10.
Training symbols are stored as plain binary 0 to 3.

Data flow
---------

Group g (``adc_data[40g+39:40g]``, clocked by ``clk_adc[g]``) carries symbols
2g and 2g+1 of a cycle and feeds slice g. Symbol j of the group sits in bits
[20j+19:20j] and component c of a symbol in bits [5c+4:5c].

The FIR is causal: y_r(n) is the sum over c and k < T of w_rck x_c(n-k).
Slice s therefore needs the T-1 symbols before its own, 2s-1 down to 2s-T+1.
They come from slice s-1 on ``nbr_in``. Slice 0 takes them from slice 7's word
of the previous cycle, through one wrap register in the top. On ``nbr_in`` and
``nbr_out``, bits [20j+19:20j] hold symbol 2s-1-j of the receiving slice, so
slice s drives its symbols 2s+1, 2s and, for T = 4, the forwarded symbol
2s-1. Samples move in one direction only, from slice s-1 to slice s.

Each slice forms 16T gradient products from its even symbol 2s only, so the
block updates on half the symbols. Tap i = (4r + c)T + k occupies
``tap_in[6i+5:6i]`` and ``grad_out[7i+6:7i]``.

Pipeline and adaptation loop
----------------------------

A word is the 16 symbols that the elastic buffers release in one cycle, and
words are numbered m = 0, 1, 2 ... from the release. t0(m) is the edge at
which word m is captured at E0. The loop has nine register stages, which is
the requirement's limit.

=====  ==========================================  =======================
edge   register                                    place
=====  ==========================================  =======================
E0     FIR input: own word and neighbours          slice
E1     products                                    slice
E2     partial sums                                slice
E3     y, four rows, two symbols                   slice
E4     decisions and errors                        slice
E5     ``grad_out``, ``dec_out``, ``err_out``      slice, spine edge
E6     column pair sums                            top, spine, per column
E7     eight-way sums, shifted by ``mu_shift``     top, spine centre
E8     accumulators                                top, spine centre
E9     tap registers (``tap_in``)                  slice
=====  ==========================================  =======================

Word m's gradient updates the accumulators at edge t0(m)+8, and the new taps
are captured at t0(m)+9, so they multiply word m+9 first. A testbench
assertion holds the loop to exactly nine cycles. The designers may merge
slice stages but never add one inside the loop.

At the slice ports, for word m:

* ``nbr_out`` holds the slice's symbols of word m in the cycle before
  t0(m), and ``nbr_in`` is captured at t0(m) together with the own word.
* ``ref_in`` and ``ref_train`` of word m are captured by the slice at edge
  t0(m)+3.
* ``grad_out``, ``dec_out`` and ``err_out`` of word m change at t0(m)+5.
* ``tap_in`` is captured every cycle into the tap registers.

At T = 4 the symbol that slice s-1 forwards from slice s-2 arrives one cycle
after slice s-1's own symbols, so the own word and slice s-1's symbols pass
one extra register ahead of E0. That register is outside the loop, and all
latencies below then grow by one cycle. ``nbr_out`` bits [39:0] then hold
word m in the cycle t0(m)-2 and are captured by the next slice at t0(m)-1,
while bits [59:40] (the forwarded symbol, from that register) hold it in the
cycle before t0(m) and are captured at t0(m).

``xt_coef`` is registered on entry, and its products with the six nonzero
amplitude products are registered once more, so the errors registered at
edge e use ``xt_coef`` as captured at edge e-2.

In the top, decisions pass the same three registers from every slice to the
east edge, so ``fec_data`` carries word m from edge t0(m)+8. Tributary X
fills ``fec_data[31:0]`` and Y fills ``fec_data[63:32]``, with symbol k at
bits [2k+1:2k]. ``dec_out`` of slice s holds X symbols 2s and 2s+1 in bits
[1:0] and [3:2], and Y symbols 2s and 2s+1 in bits [5:4] and [7:6].
``ref_in`` uses the same packing with binary symbols. ``err_out[2r+1:2r]`` is
the error class of row r.

Elastic buffer and release
--------------------------

Each slice holds 16 words of 40 bits, written in ``clk_adc`` and read in
``clk_dsp``, with 5-bit Gray pointers crossing through two-flop
synchronizers.

* The write side is held at word 0, writing nothing, until ``eb_start``
  reaches it through a synchronizer. From then on it writes one word every
  ``clk_adc`` cycle. When ``eb_start`` falls it returns to word 0.
* ``eb_ready`` rises when the read side first sees at least 4 words
  written, and stays high until ``eb_start`` falls.
* ``eb_release`` must rise no earlier than the second edge after the last
  ``eb_ready`` rises, so that the loaded read pointer never lies before
  word 0 at ``eb_trim`` 3. Between runs ``eb_start`` must stay low for at
  least 8 cycles, so that the write side has returned to word 0 and its
  error flag has cleared before the next rise.
* On the common ``eb_release`` pulse each slice latches its synchronized
  write count as ``eb_depth`` and loads its read pointer with that count less
  4 + ``eb_trim``. The first read then finds 8 + ``eb_trim`` words, one
  more or fewer when a synchronizer resolves late, and each side's view
  stays inside 1 to 15. Over a sweep of the converter phase in simulation
  the read side saw 5 to 8 words and the write side 8 to 12.
* Simulation resolves every synchronizer at its first edge. There a
  release that nothing else holds comes 16 edges after ``eb_start`` rises,
  every slice latches ``eb_depth`` 13, and release word 0 reaches
  ``fec_data`` 18 + ``eb_trim`` periods after the converter edge that
  launched it, less the lane's phase. The testbench checks both at every
  release.
* From the release on, the buffer reads one word every cycle.
* A change of ``eb_trim`` while running moves the read pointer back by the
  difference (new less old, so a larger trim delays the lane) at the fourth
  edge after the slice registers the new value. Lane alignment therefore
  survives a trim change, and no new release is needed.
* Underflow and overflow set the sticky ``eb_error``. Each side flags a
  view outside 1 to 15. The read-side check is armed at edge P+6, four
  edges after the read pointer is loaded. The write side arms only once
  this arm flag has crossed, so the multi-bit Gray step of the loaded read
  pointer has settled in its synchronizer before it is compared. A trim
  change registered at edge X drops the arm flag at X+1, moves the pointer
  at X+4 and raises the flag again at X+8. A trim change that arrives during
  a move is taken after it. ``eb_error`` clears while ``eb_start`` is low.

The release happens at edge P, the edge at which the sequencer's
``eb_release`` register rises for one cycle. Then for T up to 3:

=======  ======================================================
edge     event
=======  ======================================================
P+1      slices register ``eb_release``
P+2      read pointers loaded, ``eb_depth`` latched
P+3      word 0 in the read register, which drives ``nbr_out``
P+4      t0(0): word 0 at E0
P+7      ``ref_in`` of word 0 captured
P+9      ``dec_out`` and ``grad_out`` of word 0
P+12     word 0 on ``fec_data``, ``fec_valid`` rises; first update
=======  ======================================================

Sequencer
---------

The sequencer runs in ``clk_dsp``. Its states are IDLE (0), ALIGN (1),
FILL (2), TRAIN (3) and DD (4).

* START, accepted only in IDLE, copies the configuration registers into
  ``clk_dsp`` and enters ALIGN. ALIGN opens the slice clocks, raises
  ``eb_start`` and waits until every ``eb_ready`` is high. It then pulses
  ``eb_release`` for all eight slices in one cycle and enters FILL.
* FILL lasts until word 0's gradient reaches the accumulators, and TRAIN
  starts with that update at P+12.
* Words m below ``train_len`` use the training reference (``ref_train``
  high) and later words use their decisions. The state is TRAIN while the
  reference of the word being updated is from training, and DD after it.
  With ``train_len`` 0 the sequencer goes from FILL straight to DD.
* Every word from 0 on updates the accumulators, unless freeze, a snapshot
  or a preset load holds them.
* STOP, accepted in every state, enters IDLE. ``eb_start``, ``fec_valid``
  and adaptation fall at once. The slice clocks run 32 more cycles, so that
  the read sides see ``eb_start`` low, and then stop.

``fec_valid`` is high from word 0 on ``fec_data`` until STOP.

An UPDATE command copies ``train_offset``, ``train_len``, ``eb_trim``,
``xt_coef`` and ``mu_shift`` into ``clk_dsp`` while running. ``train_len``
still counts from word 0. The new values take effect from a
word boundary within 16 words after the command reaches ``clk_dsp``, and the
AHB write of the command completes only after that boundary. This serves the
training-offset search and lane alignment.

We fix the release and the commands as follows.

* ALIGN raises ``eb_start`` once the 32-cycle run-on of an earlier STOP has
  ended, so ``eb_start`` is low for at least 32 cycles between runs. The
  release (edge P) needs ``eb_start`` high for 15 cycles, every ``eb_ready``
  high at two successive edges, and the training reference's queue filled.
* ``ref_in`` and ``ref_train`` carry word m from edge P+5+m, ``word_valid``
  is high from edge P+9 and ``adapt`` from edge P+10, so that the first
  update (word 0's) lands at P+12. ``adapt`` high after edge e means an
  update at e+2. STOP clears ``eb_start``, ``word_valid`` and ``adapt`` at the
  edge that takes it.
* The state is TRAIN after the edge of word m's update while m is below
  ``train_len``, and DD otherwise, so an UPDATE that raises ``train_len`` past
  the current word returns DD to TRAIN.
* LOAD and SNAPSHOT clear ``adapt`` at the edge C that takes them, so the
  last gradient update lands at C+1. The first snapshot request follows at
  C+2 and the loader's first word later. ``adapt`` rises again at the second
  edge after the one that issues the loader's last word, or at the third edge
  after the one that returns the last snapshot word.
* ``slices_on`` and ``train_on`` are high from the edge that takes START,
  while the state is not IDLE, for the 32 cycles after STOP, and while a
  LOAD, SNAPSHOT or UPDATE runs. Both are 1 in reset.
* An UPDATE in IDLE or ALIGN applies at once and is acknowledged at once. In
  ALIGN the training reference restarts from word 0 at the new offset and the
  release waits for it.
* From FILL on, the training reference switches to the new offset and
  ``train_len`` at word m_u, the first word it has not yet fetched. m_u is at
  most 8 words after the word on ``ref_in`` when the command reaches
  ``clk_dsp``. ``ref_in`` carries word m_u from edge U = P+5+m_u, and
  ``xt_coef``, ``mu_shift`` and ``eb_trim`` change at edge U+1. The new
  ``xt_coef`` applies to the errors of words m_u+1 on, and the new
  ``mu_shift`` to the updates from edge U+3 on, the first of which is made
  from word m_u-4. Each lane's samples come from its moved read pointer
  from word m_u+9 on (m_u+10 at T = 4). The acknowledge leaves after U+1.
* A command that reaches ``clk_dsp`` while an UPDATE is still being applied
  is refused. This happens only when ``hresetn`` abandoned the UPDATE's
  handshake.

Training reference
------------------

The training SRAMs hold 4,096 symbols per tributary, word w holding symbols
32w to 32w+31 with symbol i of the word in bits [2i+1:2i]. For word m the
reference symbol j (0 to 15) is symbol (o + 16m + j) mod 4096 of the
sequence, where o is ``train_offset`` in effect. The offset is in symbols, so
any phase of the far end's sequence can be matched. The reference reads one
SRAM word every two cycles in steady state, and more after an offset change.

The reference runs ahead of ``ref_in`` through a queue of six aligned
words. A read of both SRAMs at one address gives two chunks of 16 symbols,
and each chunk, joined to the one before it and shifted by o mod 16 symbols,
makes one word. A stream at offset o starts with its prime chunk, chunk
(o >> 4) + m, which only provides the first join. The prime is read in a
cycle that the running stream cannot use, because a read of two chunks holds
the aligner for two cycles, so an offset change costs no queued word. START
and an UPDATE in ALIGN empty the queue and refill it from word 0, and the
release waits until four words are queued. In steady state at least two
words are queued at every step, which an assertion checks.

Accumulators, presets and snapshots
-----------------------------------

The 16T accumulators are 16 bits wide, and the broadcast tap is bits [15:10].
Each update computes acc = sat_16(acc - (G << mu_shift)), with ``mu_shift``
from 0 to 7.

* A preset slot p (0 to 7) holds 16 SRAM words at addresses 16p to 16p+15.
  Word w carries accumulators 4w to 4w+3 in bits [15:0], [31:16], [47:32] and
  [63:48]. A LOAD reads only the 4T SRAM words 16p to 16p+4T-1, which hold
  accumulators 0 to 16T-1, and issues 16T preset words, one for each
  accumulator. The rest of the slot is never read.
* LOAD p writes accumulator i with its preset value, one accumulator a cycle
  over a 16-bit path, in index order. Gradient updates are held during the
  load. The loader issues no word while freeze is set, and a word already
  issued is written even under freeze, so no word is lost.
* SNAPSHOT p holds gradient updates, copies the 16T accumulators over a
  16-bit path into slot p with the same layout, and writes zero to the rest
  of the slot's words. Updates resume once the last accumulator has been
  read, so they can overlap the writes of zeros. The slot holds the
  accumulators as they were after the last update before the hold, so it is
  the tap set of one cycle. Gradients that arrive during the hold are
  dropped.
* LOAD and SNAPSHOT are accepted in every state, one at a time. A SNAPSHOT
  runs until the last word of its slot, zeros included, has been written, so
  after a SNAPSHOT taken at edge C they are accepted again from edge
  C + 12T + 24 (C + 48 at T = 2).

Freeze
------

``fec_freeze`` is registered near the east edge and carried to the
accumulator gate on the ungated trunk clock. An accumulator update at edge e
is skipped when ``fec_freeze`` was high at edge e-2. Gradients that arrive
while frozen are dropped. Freeze does not stop a preset word that is already
in flight.

Top datapath
------------

Every top register of the datapath hangs from the ungated trunk, except
the accumulators, which are clocked by the accumulator gate. The gate opens
for an edge when an update or a preset word is due there, or while the reset
forces it. Counting from the edge k at which a slice's ``grad_out`` changes:

=====  ============================================================
edge   top register                                
=====  ============================================================
k+1    E6 pair sums of each column (``e6_pair``)
k+2    E7 steps, the eight-way sum shifted by ``mu_shift`` (``e7_step``)
k+3    accumulators (``acc``), seen on ``tap_in``
=====  ============================================================

The rules below are not fixed elsewhere.

* ``mu_shift`` shifts the sums on their way into E7, so the value
  beside ``adapt`` at edge E applies to the update at E+2.
* In one accumulator a reset wins over a preset word for its index, and a
  preset word wins over a gradient update. A preset word whose index is 16T
  or more writes nothing.
* A snapshot read returns the accumulator as it was after edge E+1 for a
  request registered at edge E. An index of 16T or more returns 0.
* The first register of ``rst_n`` distribution is shared, and the second has
  one copy for the top and one for each slice. The gate force is a register
  fed from every stage, so the gates are open from the second edge after the
  synchronizer output falls until one edge after the slices' ``rst_n``
  rises. A slice's own input register on ``rst_n`` therefore clears
  its flops with the clock running.
* The freeze that the sequencer sees is the second freeze register, the one
  that closes the accumulator gate.
* The valid bits (``fec_valid``, the snapshot return, the spine copies of
  ``adapt`` and ``preset_valid``) and both freeze registers are reset. The
  data registers (E6, E7, decisions, reference, error and wrap) are not.

Error monitor
-------------

The error monitor sums ``err_out`` over back-to-back windows of
``mon_window`` cycles while the sequencer is not IDLE. For each slice it sums
the classes of rows 0 and 1, and for each row it sums the classes over all
slices. At the end of each window the twelve sums are latched into the result
registers and ``mon_count`` increments. A window restarts after START and
after UPDATE, so the first complete window after an UPDATE sees only the new
settings.

* The monitor adds a cycle only when ``err_out`` holds a word, from word 0
  (one cycle after ``word_valid``) until STOP, so a window counts words.
  For a STOP taken at edge C, the last word counted is the one on
  ``fec_data`` from edge C+1, which is also the last word whose gradient can
  update the accumulators (at C+1). The last word delivered, on ``fec_data``
  from C+2, is not counted.
* START clears the sums and starts a window. After an UPDATE the same
  happens 16 cycles after edge U+1, when words made with the new settings
  have reached the monitor. Word m_u+12 is then counted in no window, and
  the new window begins with word m_u+13. A window whose last word is
  m_u+11 ends as every other window does: its sums are latched and its
  window-done event is raised.
* The result registers and ``mon_count`` are cleared only by ``rst_n``.
  ``mon_count`` wraps at 2^16.
* A ``mon_window`` of 0 counts as 1. The sums are 24 bits wide and cannot
  overflow within 65,535 words.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - reaches
   * - ``clk_dsp``
     - west edge
     - 0.888 ns
     - test mux, trunk, ten regional gates
   * - ``clk_adc[g]``
     - beside group g
     - 0.888 ns
     - test mux, slice g's buffer write side
   * - ``clk_fab``
     - west edge
     - 4 ns
     - test mux, register port, SRAM host ports
   * - ``scan_clk``
     - west edge
     - 10 ns
     - every test mux, in shift mode only

All clocks are asynchronous to each other. The converter clocks are
frequency-locked to ``clk_dsp`` with unknown phase.

The ten regional gates stand at the spine centre: one for each slice, one for
the training logic and SRAM reads, and one for the accumulators. The slice
and training gates open while the sequencer is not IDLE, during the 32 cycles
after it, while a command is being executed, and while any stage of the
``rst_n`` synchronizer or its distribution is asserted. The accumulator gate
opens for an update, a preset word or reset.

Resets are synchronous inside the block, because no ASAP7 scan flop has an
asynchronous reset.

* ``rst_n`` is asynchronous. Two synchronizer stages and two distribution
  registers bring it to the top's ``clk_dsp`` logic and to the slices, and each
  slice passes it through a synchronizer into ``clk_adc``. The minimum
  ``rst_n`` length is 20 ns, which covers the synchronizer, the distribution,
  the gates, the ``clk_adc`` synchronizer and five ``clk_fab`` edges, so the
  register port always sees the reset.
* ``hresetn`` is released on a ``clk_fab`` edge, as AMBA requires, and is
  used directly as a synchronous reset of the register port, so the first
  transfer after it is taken. Its minimum length is three ``clk_fab``
  cycles.
* ``rst_n`` alone returns the sequencer to IDLE, clears the accumulators,
  the elastic buffers and every ``clk_dsp`` and ``clk_adc`` register with a
  reset, and leaves the register port's configuration as it was.
* ``hresetn`` alone returns the register port's registers to their reset
  values and ends the transfer in progress. The sequencer continues.

Commands cross from ``clk_fab`` to ``clk_dsp`` by a four-phase handshake
(request and acknowledge levels, each through a synchronizer) with the
command code held stable until the acknowledge returns. A write to the
command register holds ``hreadyout`` low until the acknowledge returns, and
the response says whether ``clk_dsp`` accepted the command.

* While ``clk_dsp`` is in reset, as the port sees it, a command gets an AHB
  error at once.
* A request that meets a ``clk_dsp`` reset is dropped by the port when it sees
  the reset, with an AHB error. After its reset the ``clk_dsp`` end answers
  any request that is still high with a refusal, without executing it, and
  then waits for the request to fall. So no command is replayed, and none is
  lost without an error.
* ``hresetn`` drops the request, and the ``clk_dsp`` end completes the
  handshake when it sees the request fall.
* The ``clk_dsp`` end answers every command, accepted or refused, only after
  the next copy of the status bundle, and raises the acknowledge one cycle
  after that copy's flag. The flag therefore passes its synchronizer no later
  than the acknowledge, and the port has captured a bundle that shows the
  command when the write completes. This adds at most 16 ``clk_dsp`` cycles to
  a command write.

Status crosses from ``clk_dsp`` to ``clk_fab`` as a held bundle: every 16
cycles ``clk_dsp`` copies it into a holding register and toggles a flag, and
the port captures the bundle when the synchronized flag changes. The
capturing registers are not reset by ``hresetn``, so the busy views, which
follow the captured sequencer state, are right in the first cycle after
``hresetn``.

A START, LOAD or SNAPSHOT also holds its own window busy from the cycle its
request is raised until its answer. ``hresetn`` leaves this view set, because
``clk_dsp`` may still execute a request that ``hresetn`` abandons, and the
port cannot learn the outcome within three ``clk_fab`` cycles. The view then
ends with the third bundle captured after the request, which is the first one
certain to be copied after the command could execute. A ``clk_dsp`` reset
clears it.

In ``shift`` mode ``test_mode`` selects ``scan_clk`` at every test mux and
``scan_en`` is high. Every clock gate has its test enable on ``scan_en``.
Chains never mix clock domains. Each slice has chain 0 (``clk_dsp``) and
chain 1 (``clk_adc``), and the top has chain 16 (``clk_dsp``) and chain 17
(``clk_fab``). Slice s's chain d is top chain 2s+d.

Scan chains of the slice
~~~~~~~~~~~~~~~~~~~~~~~~

Chain 0 of a slice holds every flop on ``clk_dsp`` and chain 1 every flop on
``clk_adc``, the elastic buffer's words included. Each chain runs from
``scan_in[d]`` to ``scan_out[d]`` in an order set by the placement, and every
clock gate takes its test enable from ``scan_en``. A synchronizer's first
stage is never the last flop of a chain, so no value that may be metastable
drives a scan port in functional mode.

The ASAP7 scan flop has only an inverted output, so each flop holds the
complement of what its predecessor held. Where a chain has an odd number of
flops its port driver is an inverter. So ``scan_out[d]`` shows the bit that
was on ``scan_in[d]`` exactly L rising ``scan_clk`` edges earlier, where L
is the length of chain d, and the flop at position i (1 next to
``scan_in[d]``) holds that bit inverted i times. The stitching step reports
the lengths and the order. At T = 2 they are 1,886 flops (chain 0) and 706
flops (chain 1).

In shift mode ``scan_en`` holds SE high at every flop, so each flop takes SI
and none takes its D input. The synchronizers' first stages are the only
flops whose D input comes from the other clock pin's tree, and no chain
crosses between the trees. At the top the two pins take ``scan_clk``
through separate trees: on the fourth pass the slice's two trees part at
the scan clock's port gate, and the 5% derates on about 200 ps of separate
path on each side cost each crossing 54 to 58 ps of hold at FF in total
(from 12 to 44 ps a side). The slice's own margins on these D inputs are
18.4 ps (``clk_adc`` to ``clk_dsp``) and 30.3 ps (the other way). In flat
timing of the fourth pass's final layout every slice failed on one side or
both (worst -13.6 ps), and the two sides' slacks summed to -4.9 to -9.7 ps
in each slice, so no delay at the ``clk_adc`` pin could meet both. Their hold is false in shift
mode: the slice's shift constraints name the D inputs of
``u_buffer.u_*_sync.stage*`` (14 flops), and the check
``shift-d-inputs`` proves for each that SE comes from ``scan_en`` through
buffers alone and that the cell's next state does not depend on D while SE
is high. Setup stays timed. With these D inputs left out, the worst flat
shift-mode hold at FF was +1.75 ps on the fourth pass's layout, +2.0 ps
on the fifth's (``top_signoff_5``), +4.1 ps on the first build of
release 1.0 (``release_1_0_rc1``) and +4.1 ps on release 1.0
(``release_1_0``).

Port budgets of the slice
-------------------------

A slice is timed alone against budgets at its own pins, which we derive
from the top's floorplan. Of the 888 ps cycle, 27 ps is setup uncertainty,
which each level's check takes again, so 861 ps is shared between the slice
and the top. The ``clk_dsp`` budgets count from the mean clock arrival at the
slice's registers, as the top's do at its own. The top's flops are balanced
to the slices' latency, and we hold 30 ps for the difference between the two
means.

Every slice output is driven by a register near its pin, and every input
is captured in a register near its pin. The slice therefore needs little:
clock to output and the wire to the pin, or the wire from the pin and setup.

Every port but the two clocks meets exactly one buffer at its pin, and each
clock its tree's root buffer. Placement keeps a soft band four rows deep
behind each edge's pins free of logic, and the tree stage places the port
buffers there and marks the nets between pin and buffer dont-touch, so that
no later repair puts a cell between them. A view's output arc then ends at a
driver beside its pin, and the top sees one known load on every input. The
finish stage reports the resistance from each pin to the farthest cell on
its net (``port_resistance.rpt``).
We give it 200 ps for each, and the top gets 661 ps. The top's longest paths
are these:

* the tap broadcast from the accumulators at the spine centre to the far
  corner of slices 0, 3, 4 and 7, about 190 um along the spine and 20 um to
  the pin, with a fanout of eight slices;
* control and status between the sequencer in the west head and slices 3
  and 4, about 380 um;
* ``grad_out`` and ``err_out`` into the column registers, and the decisions
  into their first top register, under 60 um.

After 30 ps for the means and about 20 ps for setup, 610 ps is left for wire
and repeaters, which we estimate covers the 380 um path at SS with margin.

A neighbour path runs from one slice's register to the next slice's
register through the 12 um channel, across the spine (slices 3 and 4) or
through the wrap register in the top (slices 7 and 0). We give ``nbr_in``
and ``nbr_out`` the same 661 ps, so the sender and the receiver take 200 ps
each and 431 ps is left for the wire and the difference of the means.

For hold, inputs have a minimum delay of 0 and outputs may not change before
the mean edge. The top's own hold check, which reads the slice's timing
view, decides where the top adds delay.

The samples pass from the top's pins through the band buffers to the slice,
and ``clk_adc[g]`` through its test mux in the same band. Their window
counts from ``clk_adc`` at the pin at both levels. The top may let the data
path be up to 20 ps slower than the clock path and up to 30 ps faster, so the
slice sees the top's 89 to 400 ps window as 59 to 420 ps. The slice's hold
buffers on ``adc_data`` must cover its own ``clk_adc`` latency less 49 ps.

.. list-table::
   :header-rows: 1

   * - slice ports
     - mode and clock
     - input delay (ps)
     - output delay (ps)
   * - ``adc_data``
     - func, ``clk_adc`` at the pin
     - 59 to 420
     -
   * - ``rst_n``, ``nbr_in``, ``tap_in``, ``ref_in``, ``ref_train``,
       ``xt_coef``, ``eb_start``, ``eb_release``, ``eb_trim``
     - func, ``clk_dsp``
     - 0 to 661
     -
   * - ``nbr_out``, ``grad_out``, ``dec_out``, ``err_out``, ``eb_ready``,
       ``eb_depth``, ``eb_error``
     - func, ``clk_dsp``
     -
     - 0 to 661
   * - ``scan_in``, ``scan_out``
     - func, ``clk_dsp`` (chain 0) and ``clk_adc`` (chain 1)
     - 0 to 661
     - 0 to 661
   * - every port but the clocks
     - shift, ``scan_clk``
     - 0 to 4000
     - 0 to 4000

In func mode the chains hold functional data, so the scan ports are timed
on the clock of their chain with the spine budget. Every port is driven by
a BUFx4_ASAP7_75t_R and loaded with 4 fF, as at the top.

Slice views at the top
----------------------

The top reads each slice through its timing view, which
``write_timing_model`` writes from the final layout and its SPEF, one corner
a session. A view's clock to output arc is one table over the load at the
pin. It gives the slice's nominal late timing from an ideal clock edge at the
pin, and the top derates it like the arc of any cell.

Inside the slice the early and late timing part by more than the top's 5%.
The tree's pins have different early and late loads, so the slews and delays
differ all the way down the tree, and the early path to an output may start
at another register than the late one (``eb_depth``). The clock also reaches
the pin with a slope. We therefore measure the spread on the slice's
extracted tree at each corner and derate the views' arcs by it in the top's
constraints.

``flow/slice/clock_spread.tcl`` runs in the views stage, one session a
corner, on ``final.odb`` and ``final.spef`` with the slice's functional
constraints and their OCV. For each edge of every output it takes the
earliest and the latest arrival from a register, counted from the clock at
the pin, at two clock edges: the ideal edge of the view, and the edge of the
constraints' port driver (BUFx4_ASAP7_75t_R, 44 ps at the ``clk_dsp`` pin at
SS). The reference is the latest arrival without derates at the ideal edge,
which is what the arc models. The early factor is the lowest ratio of early
arrival to reference over the 538 output edges, and the late factor the
highest ratio of late arrival to reference. The top derates the view's arc,
which lies a little below the nominal timing, so the same ratios are also
taken against the arc at the constraints' 4 fF, and each derate covers the
wider of the two. Each gets a margin of 0.005 and is rounded outward to the
next 0.005. On release 1.0's slice, whose arcs lay up to 16% below nominal
where a driver sat far from its pin (see below), the spread alone gave
0.890 and 1.100 at SS. On the slice with a buffer at every pin
(``slice_ports`` in the run records):

======  =========================  ============================  ==============  ==============
corner  early, spread and to arc   late, spread and to arc       nominal to arc  derates
======  =========================  ============================  ==============  ==============
SS      0.9036, 0.9058             1.0830, 1.1001                1.001 to 1.018  0.895, 1.110
TT      0.9061, 0.9083             1.0768, 1.0922                1.001 to 1.016  0.900, 1.100
FF      0.9108, 0.9134             1.0696, 1.0838                1.002 to 1.014  0.905, 1.090
======  =========================  ============================  ==============  ==============

The ideal edge sets the early factors and the driver's edge the late ones.
The top's tree brings a sharper edge to the slices' ``clk_dsp`` pins than the
driver does (11.3 ps at ``u_slice1/clk_dsp``, func SS), so there the late
factor is an upper bound. Flat timing of release 1.0 gives 224.3 ps late from
that pin to ``u_slice1/grad_out[112]`` against an arc of 211.6 ps at its load
(1.060), so the late derate is about 8 ps pessimistic there. The ``clk_adc``
pins get a slower edge from their test muxes (67.7 ps at ``u_slice7``), which
of the outputs only ``scan_out[1]`` sees.

A session that loads SS and FF together takes a cell's derate from the
library that it linked, so derates for each corner's view would not reach
the FF corner of the flow's sessions. The constraints therefore give every
view the widest pair, 0.895 early and 1.110 late (``slice_view_derates``),
which the flow, sign-off and the hand-off SDC read alike. At FF this costs
the hold of a slice output about 1% of its arc (about 1.2 ps). The hold
repair at the top takes the same early derate at the slices; release 1.0's
repair had used 0.78 there for the views' optimism.

A view's setup and hold values at its inputs are single numbers.
``flow/slice/views.tcl`` takes setup at the kit's 320 ps input edge and hold
at an ideal one, and moves each value by what the slice's OCV adds to the
margin of the input's worst path, since the top derates no check. An ideal
clock edge at the pin is the kind case for hold, because a slower edge makes
the tree later. The hold margins are therefore also taken with the
constraints' port driver on the clock pins, less the driver's delay, and each
check keeps the larger of the two margins. On release 1.0's slice at SS this
adds 8.2 ps to the ``clk_adc`` holds and 6.2 ps to the ``clk_dsp`` holds (means
over 82 and 478 hold checks).

The clock spread session also compares the arrivals with the view's arc
itself at the constraints' 4 fF. Its report fails if the spread is wider than
the constraints' pair, or if an early arrival is below 0.895 of its arc or a
late one above 1.110. ``make check-clock-spread`` judges the three reports,
and it fails as well if a report was measured against other derates than the
constraints give.

The check fails on release 1.0's slice (late arrival 1.260 of the arc at
``grad_out[43]`` at SS, 498 of 538 output edges above that release's 1.100),
because its arcs lie 0.2% to 16% below the slice's nominal timing. It passes
at every corner on the slice with a buffer at every pin. The gap
grows with the resistance between an output's driver and its pin, which is
the second cause of the views' optimism, and which the derates are not meant
to cover. Only the outputs with less than 100 Ohm are modelled within 0.3%.
Here the resistance is the sum of the resistors of the pin's net in the SPEF
(release 1.0, SS):

==============  ============  ======================  ==========
resistance      output edges  nominal to arc, median  largest
==============  ============  ======================  ==========
under 100 Ohm   20            1.002                   1.003
100 to 300      350           1.022                   1.058
300 to 600      134           1.049                   1.161
600 to 1000     16            1.118                   1.160
over 1000       18            1.070                   1.147
==============  ============  ======================  ==========

Floorplan
---------

The floorplan follows the data flow. A slice takes its converter group on
the edge that faces the die edge and exchanges everything else with the spine
on the opposite edge, so its cells crowd towards the spine, where the taps
arrive and the gradients leave.

Slice outline
~~~~~~~~~~~~~

A slice is a square of side S. S is set from the cell area of the routed
slice, because synthesis leaves out the scan swap, the clock tree and the
repairs. The first routed slice (side 83.304 um) grew 12.5% from synthesis
to routing and came out at 61.3% utilization, so the outline was fixed at RTL
freeze from that growth and measured again on a slice built from the frozen
RTL. At T = 2:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area after synthesis, with taps (28,082 cells)
     - 3,540.7 um2
   * - cell area after routing, with taps (30,433 cells)
     - 3,995.2 um2
   * - growth from synthesis to routing
     - 12.8%
   * - core area at 58% utilization
     - 6,888 um2, a side of 83.0 um
   * - pin margin on each side
     - 1.08 um
   * - S
     - 85.992 um
   * - routed utilization
     - 57.0%

The core is 310 rows (83.7 um) by 83.808 um. At placement the slice is
52.5% full, and the clock tree and repairs add 8.4% from placement to
routing, so a placed slice must stay within 53.5%. The slice was built at this
outline from the frozen RTL and routed with no DRC markers (``slice_final``
in the run records).

S is 0.024 um above a multiple of the 0.048 um pitch of M4 and M5, whose
tracks lie at 0.012 + 0.048k. The south row is placed in R0 and the north
row in MX. A copy keeps the x of a north or south pin (X + x) in both, and
MX puts an east or west pin at y in the slice at Y + S - y. With every
origin a multiple of 0.048 um, both copies then put every pin on a top
track, so the top needs no offset between its two rows.

Slice pins
~~~~~~~~~~

Pins are 0.024 um wide and 0.192 um long, on every other track where the
edge has room. The power straps stop at the core, 1.08 um inside the edge, so
no strap meets a pin.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - south (die edge)
     - M5
     - ``adc_data``, ``clk_adc``
     - bits 0 to 39 west to east, ``clk_adc`` in the middle of the word
   * - north (spine)
     - M5
     - ``grad_out``, ``tap_in``, ``ref_in``, ``ref_train``, ``xt_coef``,
       ``dec_out``, ``err_out``, ``eb_*``, ``rst_n``, ``clk_dsp``, scan
     - by tap index, the seven gradient bits and then the six tap bits of
       each tap, with the narrow buses and ``clk_dsp`` between the first and
       the second half of the taps
   * - west
     - M4
     - ``nbr_in``
     - next to the north corner
   * - east
     - M4
     - ``nbr_out``
     - next to the north corner, level with ``nbr_in``

Because ``nbr_in`` and ``nbr_out`` sit at the same height next to the spine
corner, the neighbour nets of the south row are straight and short, and the
pair that crosses the spine (slice 3 to slice 4) meets at the east end. The
slice routes on M2 to M6. Its grid has M1 and M2 rails, M5 straps (0.12 um
at 5.4 um) and M6 straps (0.288 um at 5.4 um), and the M6 straps are its
supply pins. The slice has 1% of the supply for its own drop.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west head
     - 30 um
     - clock ports and muxes, AHB, scan, register port, sequencer, SRAMs
   * - slices
     - 4 x 85.992 um, two rows
     - slices 0 to 3 west to east in R0, 4 to 7 east to west in MX
   * - channels between slices
     - 11.976 um
     - neighbour nets and repeaters
   * - spine
     - 40 um
     - column registers, reduction, accumulators, regional gates, broadcast
   * - east head
     - 14.088 um
     - decision output registers and the freeze register
   * - die-edge bands
     - 5 um, north and south
     - sample port buffers, ``clk_adc`` muxes

The die is 423.984 x 222.000 um (1.91 to 1, 94,124 um2), with every slice origin and
both sizes on the 0.048 um grid. A column's step, a slice and a channel
(97.992 um), is rounded down to the grid (97.968 um), so the channels are
11.976 um, within the 12 um limit, and the east head takes the remainder. The four SRAMs stand in the west head, 2 um
from the die edge and mirrored (MY) so that their pins face east: the two
training memories 4 um from the spine on either side, presets and snapshots
8 um further out. Each sample port sits straight across the band from its
slice pin. Decisions and freeze leave on the east edge within the spine's
height, and host, clock, reset and test ports on the west edge around it.

Spine
~~~~~

Everything that the slices exchange with the centre runs east to west along
the spine, on M2, M4 and M6, because the slices block M1 to M6 and M7 runs
north to south. Per micron of spine height M4 has 20.8 tracks and M6 has
13.4 once its straps are taken out, and the global router keeps 75% of
each, so the buses have 25.7 tracks a micron. M2 serves the spine's own
cells. A 40 um spine therefore carries about 1,030 bus nets at any cut on
M4 and M6, and the spine's M2 takes what is over.

Tap i sits at the same x in both slices of a column, because the north row
is mirrored (MX) rather than rotated. Each column adds its two slices'
gradients of a tap straight between the two pins, into its E6 pair
registers. Column 0's pair sums run east to the half adders in column 1's
pin field and column 3's run west to column 2's, and only the 288 half sums
go on to the centre, where the total, the shift and E7 stand beside the
accumulators. The north row's neighbour buses run along the spine past two
slices (20 bits at ``TAPS`` = 2), within their wire budget.

The tap broadcast is built by the flow. Each tap bit has one buffer for the
west half and one for the east half at the centre. Each drives the inner
column's two slices and a repeater in the channel, which drives the outer
column's two slices. Repair leaves these nets alone, so every bit crosses
each cut once.

Synthesis would merge the pair, half and total additions into one tree per
tap, whose first level mixes all four columns, so the half adders are a
module of their own (``srx_half_sum``) that synthesis keeps apart until
mapping. The flow fences each column's pair adders, E6 registers and half
adders in a band across the middle of the spine over its ``grad_out`` pin
field, and leaves the centre logic to the placer with its spine registers
locked in the middle. The trial global route at the 40 um spine had no
overflow, with at most 1,189 nets at any line (the middle of column 2) and
1,062 at the line just west of the centre (``top_outline`` in the run
records).

The top routes to M7, and M8 and M9 carry power only. Its grid adds M7 straps
(0.544 um at 10.8 um) over the die east of the SRAM column, which drop onto
the slices' M6 straps, and M8 and M9 straps 1.6 um wide at 20 um, so that
each rail has a strap under every assumed bump site (a VDD and a VSS site
every 40 um). A VDD and a VSS M9 strap lie over the SRAM column. Each SRAM's
M4 rails reach them through straps of its own: M5 (0.12 um at 2.16 um), M6
(0.288 um at 5.4 um), M7 (0.544 um at 2.16 um) and M8 (1.6 um at 6.4 um).
With only the core's M7 and M8 over them, an SRAM's current left through one
M7 strap a rail, and the presets SRAM dropped 2.60% on VDD. The top has 2%
of the supply for its drop, on top of the slice's 1%.

Scan chains of the top
----------------------

The top has 18 chains, each from ``scan_in[n]`` to ``scan_out[n]`` on the
west edge. Chains 0 to 15 pass through the slices, and chains 16 and 17 hold
the top's own flops.

.. list-table::
   :header-rows: 1

   * - chain
     - clock in func mode
     - flops
   * - 2s (slice s)
     - ``clk_dsp``
     - slice s's chain 0
   * - 2s+1 (slice s)
     - ``clk_adc[s]``
     - slice s's chain 1
   * - 16
     - ``clk_dsp``
     - every top flop on the trunk or behind a ``clk_dsp`` gate
   * - 17
     - ``clk_fab``
     - every top flop on ``clk_fab``

The stitching step finds each top flop's clock by following it back
through buffers, clock gates and the test muxes to the ports. Every flop
must reach ``scan_clk`` and exactly one of ``clk_dsp`` and ``clk_fab``, and
the step stops on any other source. The order follows the placement. Each
chain is cut at the median height of its own flops, so that both halves
reach about as far east. It leaves ``scan_in`` along the half on the port's
side, in serpentine columns 2.16 um wide, and comes back along the other half
to ``scan_out``. As in the slice, no chain ends on a synchronizer's first stage,
and a chain of odd length has an inverter as its port driver. So every
``scan_out[n]`` shows the bit that was on ``scan_in[n]`` exactly L rising
``scan_clk`` edges earlier, where L is the length of chain n (the slice's
chain length for chains 0 to 15). The step reports the lengths and the
order. At T = 2 the placed top has 5,455 flops in chain 16 and 543 in
chain 17.

We use no lockup latches, because each chain stays on one clock root in
shift mode. Neighbours in a chain can still hang from different regional or
synthesized gates, whose insertion delays differ by up to the tree's skew,
while the path from QN to the next SI is short. Shift-mode hold must
therefore be checked and repaired on the top's clock tree, as it is in the
slice.

Own sign-off checks
-------------------

Sign-off times each level alone and reads a slice at the top as its Liberty
view, so it sees neither a path through a slice from the top nor the clock
tree of both levels together. Our own checks cover that and every other
target that sign-off does not measure. ``make -f flow/checks.mk checks``
runs them all on the final netlists, SPEF and databases of both levels and on
the sign-off reports. Each check writes a short report whose last line is
``PASS``, ``FAIL:`` with the reason, or ``N/A:`` with the reason where it has
nothing to judge, and the target prints one line per check and fails if any
check failed. A check whose input, session, gate or report section is
missing, or whose data has a line it cannot parse, fails with "cannot run". ``make -f flow/checks.mk checks-selftest`` runs each check on
a bad input, a tightened limit or a damaged copy of its data, and passes only
if each check fails for that reason.

.. list-table::
   :header-rows: 1

   * - check
     - measured
     - limit
   * - flat timing
     - worst setup and hold slack, func and shift, SS and FF
     - 0 ps or more
   * - ``clk_dsp`` insertion
     - latest arrival at a ``clk_dsp`` flop of either level, SS and FF
     - 595 ps
   * - ``clk_dsp`` skew
     - latest less earliest arrival over the same flops
     - 100 ps
   * - regional gates
     - arrival at the output of each of the ten gates, SS and FF
     - 260 ps
   * - regional gate spread
     - latest less earliest of the ten
     - 25 ps
   * - clock-gate enables
     - setup and hold slack at the enable of every clock gate of both
       levels, func, SS and FF
     - 0 ps or more
   * - ``clk_adc`` skew
     - latest less earliest arrival over the flops of each converter clock
     - 80 ps
   * - SLVT share
     - SLVT cells among the logic cells of each level and of the die
     - 25%
   * - slice utilization
     - cell area with taps over the core area of the final slice
     - 58%
   * - channels
     - gap between neighbouring slices in each row of the top
     - 12 um
   * - static IR drop
     - the slice's drop and the top's drop under the slices, per rail
     - 3%
   * - slice view clock spread
     - early and late clock to output arrival of every slice output against
       its view's arc, with the slice's OCV, SS, TT and FF
     - the views' derates in the top's constraints
   * - shift-mode D inputs
     - every flop that the slice's shift-mode false paths name: its SE pin on
       ``scan_en`` through buffers alone, and its cell's next state (Liberty)
       free of D while SE is high
     - all

Flat timing reads both netlists, links the top and reads the top's SPEF once
and the slice's SPEF once for each of ``u_slice0`` to ``u_slice7``. Each mode
and corner is a session of OpenSTA on its own. The top's SDC of the mode is
read as it stands, with the clock arcs into the slices switched off while it
is read and on again after it. The SDC places its port budgets with
``at_mean_arrival``, at the register nearest the mean arrival of the
registers that a session sees; sign-off and the flow time the top with the
slices as blocks, which that leaves out, so their budgets count from a top
register. Flat, the mean took in the slices' flops as well, and the
shift-mode budgets counted from a slice flop, 14 ps later at FF. A session
whose reference lies in a slice stops, and the boundary check's sessions,
with views and flat, do the same and name their references. The slice's exceptions are applied to every copy, with the
copy's instance in front of each cell and pin, and with the converter clock of
its group (``clk_adc0`` to ``clk_adc7``) in place of ``clk_adc``. In shift
mode both slice clocks are ``scan_clk``. The slice's clocks, port delays,
drivers, loads and derates are not applied, because the top's SDC sets them
for the flat design, and any other command in the slice's SDC stops the
session. The report lists the worst paths that cross a slice's boundary.

OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable
is held at 1, because the condition on the gate's falling arc disables its
default arc. In shift mode that would leave every gated flop untimed. The
sessions therefore read a copy of the sequential libraries without that
condition, and a flop whose clock pin sees no edge fails the check.

We fix the following rules for the clock checks.

* The latency of a flop is the arrival of the rising edge at its clock pin,
  counted from the clock's port with the late OCV derate. Skew is the latest
  less the earliest latency at one corner. Clock gates and SRAM clock pins
  are not flops and are not counted.
* The enables are judged in func mode only, because in shift mode the test
  enable holds every gate open. The shift sessions record each gate's test
  enable, and the check fails if one is not held at 1.
* Insertion, skew, the regional gates and the ``clk_adc`` skew are judged in
  func mode. The shift sessions time ``scan_clk`` alone, which the test muxes
  pass in place of ``clk_dsp`` and ``clk_adc``, and the limits are set for
  those clocks. Each report says so in its last lines.
* No constraint sets a slew limit on clock paths
  (``set_max_transition -clock_path``), so the clock-slew check ends in
  ``N/A`` and sign-off's own limit on clock pins applies. The check fails
  once such a limit is set, until it measures clock-path slew.

The slice's utilization and the channel widths are the figures of the
floorplan check on the final databases. The SLVT share counts logic cells,
so fill, taps and macros are left out, and the die counts the top's cells
with eight times the slice's. We read the slice's 58% as a ceiling, since the
slice is sized for it.

The IR drop of a rail is the sum of the slice's worst drop, from its own
sign-off report with the supply at its M6 pins, and the worst drop that the
top's sign-off report shows at a slice's supply pins. Where the top's report
has no slice pin, the top's worst drop stands in, which is never smaller.
Sign-off judges each level's own share.

The four-state reset simulation runs unchanged. The hand-off check reads
each level's hand-off folder alone with the kit's Liberty, one session for
each mode and corner, and its clocks, findings and worst slacks must equal
those that the folder's readme gives. It then times the top's ports at SS and
FF twice under the hand-off's func constraints of the corner: once with the
hand-off Liberty of srx_top in a cell of its own, with the early Liberty of
the corner as the min library, and once flat with both
levels' netlists and SPEF. The ports fall into five groups (the samples, the
FEC outputs, ``fec_freeze``, the AHB port with ``hresetn`` and ``irq``, and
the scan ports), and a group passes when no port's setup or hold slack with
the Liberty lies more than 3 ps above its flat slack, the boundary check's
tolerance.

``make reports-record`` copies the reports on insertion and skew, the
regional gates, the clock-gate enables and the ``clk_adc`` skew into
``runs/reports/``, each headed by the make target, the script and the commit
that made it.

Clock tree of the top
---------------------

The ``clk_dsp`` trunk runs from the port through the test mux and four
BUFx12f SLVT buffers along the spine to the centre node, where the ten
regional gates stand together. The tree stage builds everything else from
that node, and then brings every group of flops of both levels to one
latency with lines of delay buffers.

* The ungated top flops take their clock from a buffer beside the gates, so
  that they share the trunk with the slices. They are split along the die
  into three regions with equal numbers of flops, each with a feed at its
  centre and a tree of its own.
* The training and accumulator gates each drive a feed at the centre of
  their flops. The training flops sit in the west head, so four buffers
  first carry the training clock 200 um back along the spine.
* The clock gates that synthesis made (40 at ``TAPS`` = 2) get a feed of
  their own at their centre and a line of buffers to each gate, so that each
  gated group can be delayed on its own. Most of the ungated group's gates
  stand in the west head, so their feed takes its clock from the trunk
  buffer nearest to them and not from the centre.
* Each slice gate drives a branch of four BUFx12f buffers, one beside the
  gate and three in a line to the slice's clock pin. The branches run 60 to
  175 um, and we match them by delay rather than by length, with the lines
  below.
* A synthesized gate whose flops spread more than 150 um (x plus y) is
  copied once for each further 50 um stretch of them along x, and each copy
  stands at the centre of its stretch. The preset broadcast registers, 22
  flops over 187 um behind one gate, otherwise got a sparse tree of long
  wires that clocked them up to 77 ps after the group's mean at SS and broke
  the clock slew limit at five pins.
* ``clk_fab`` starts at its test mux at the west port.
* ``scan_clk`` reaches the ten test muxes through a line of buffers along
  the spine, with a buffer at each column that drives one beside each of its
  two ``clk_adc`` muxes. Unbuffered, that net reached the far muxes about
  700 ps after the port in shift mode at FF.

We balance at SS. Once the trees are built, the mean latency of every group
is measured: the flops of each feed, the flops behind each synthesized gate,
and the flops of each slice, which are counted as the arrival at the slice's
clock pin plus the middle of its view's clock tree paths (108.6 and
128.1 ps at SS). The latest group sets the goal. Every other group gets a
line of BUFx4f SLVT buffers, about 14 ps each at SS, in front of its feed's
tree, its gate or its branch, in three measured passes, so that it ends
within half a buffer of the goal. The lines are SLVT like the trees, so that
the groups stay balanced at FF. ``clk_fab`` is brought to the same goal,
although nothing times it against ``clk_dsp``, because in shift mode
``scan_clk`` drives both trees and their chains meet the same ports.

The goal follows from the floorplan. The regional gates' outputs are at
about 237 ps, and the slices' flops would sit at 420 to 465 ps with their
own tree. The latest groups are the training flops behind their gates, whose
clock runs to the west head and through a gate and its subtree, and the
ungated regions, whose trees are four to five buffers deep. So the goal is
about 470 ps (middle of early and late) at SS. With the late derate and the
spread of the widest tree, the latest flop then sees about 530 ps, which
leaves 65 ps of the 595 ps limit for the change that routing brings. The
skew limit of 100 ps is shared by the spread of the ungated trees
(about 50 ps), the slice's own tree (15 to 20 ps) and half a delay buffer.

Each SRAM clock pin is taken off before the tree builder runs, because it
would give the four SRAMs a tree of their own, and it is then hung on the
nearest node of its group's tree that is early enough. A line of buffers
brings it to 50 ps before the goal. The SRAM's inputs need 60 ps of hold at
every corner, and the early clock gives that margin to all of them at once.
Its outputs gain the same time.

The regional gates are clocked about 240 ps before the top's flops, so an
enable launched by a top flop has 888 - 240 = 648 ps, less 44 ps of setup at
the gate and 27 ps of uncertainty. The five registers that make the ten
enables (``freeze``, ``reset_active``, ``adapt_spine``,
``preset_spine_valid`` and ``slices_on``) and their logic therefore stand
beside the gates, and their placement buffers are replaced by the repair.
The first freeze register stays at the east edge, because it is a port
register and must be clocked near the mean.

After the tree, the constraints are read again on the tree's estimated
wires, so that the port budgets count from the built tree. Every session
after the tree reads the stage's SPEF (or the placement estimate) before
the constraints, as sign-off does, because the register nearest the mean
arrival is picked when the constraints are read. The shift-mode sessions
read the sequential Liberty with the clock gates' test-enable condition
dropped, as sign-off and our flat sessions do, so that the gated flops
count in that mean: with the kit's Liberty the flow placed the shift
budgets at another register than sign-off, and sign-off found 1.9 ps of
hold missing at ``fec_freeze`` on the fourth pass. Setup and hold are then
repaired at SS and FF together, with 5 ps of setup margin and 5 ps of hold
margin, and shift-mode hold with 10 ps. The slice's timing view reads the hold of its outputs 4 to
8 ps more kindly than flat timing, so the hold repairs derate the slices'
early delays to 0.78 (about 20 ps at FF on a 116 ps clock-to-output arc).
The scan flop's hold check on SI has an arc without a condition, so the
chains' hops are repaired in both modes. The ECO stage repairs hold once in
each mode's session, on the extracted parasitics of the stage before. Its
new nets are timed without parasitics, so a further round needs a session
of its own, which the flow does not yet have. Chain 16 takes the flops of one
clock net (the trunk, a regional gate or a synthesized gate) as one run,
so that only 36 hops cross between trees.

On the placed top with the 40 um spine, with placement parasitics and
before routing, the regional gates were latest at 239.1 ps at SS and
148.3 ps at FF, within 1.4 and 1.5 ps of each other, against 260 and 25 ps.
The top's own flops were clocked 470 to 515 ps after the port at SS, and the
repair added 512 hold buffers in functional mode and 662 in shift mode,
against 5,766 and 391 before the chains ran by clock net. With the gate
copies (fourth pass) the tree stage read a skew of 43.1 ps at SS across
both levels, and the final layout 65.9 ps at SS and 70.1 ps at FF, with
``clk_dsp`` at most 515.6 ps after the port (``top_signoff_4``, and
unchanged by the fifth pass's ECO stage, ``top_signoff_5``). The first
build of release 1.0 from one commit read 87.8 ps and 70.6 ps of skew and
at most 532.4 ps of insertion (``release_1_0_rc1``); release 1.0 reads
92.5 ps and 76.6 ps of skew and at most 535.9 ps of insertion
(``release_1_0``).
