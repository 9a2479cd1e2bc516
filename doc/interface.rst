Mansfield-SRX interface
=======================

Mansfield-SRX takes eight converter lanes and hands 16 PAM4 decisions per
tributary to the FEC decoder in every ``clk_dsp`` cycle. A host runs it
through an AHB-Lite slave port with a set of registers, four SRAM windows and
five commands. Every functional output is driven by a register. The port
budgets are in Mansfield-SRX integration notes (Port budgets), and the cycle
timing inside the block in Mansfield-SRX specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - clock
     - function
   * - ``clk_dsp``
     - in
     - 1
     - west
     -
     - datapath clock
   * - ``clk_adc``
     - in
     - 8
     - beside each group
     -
     - converter clock of group g, frequency-locked to ``clk_dsp``, any phase
   * - ``adc_data``
     - in
     - 320
     - groups 0 to 3 south, 4 to 7 north
     - ``clk_adc[g]``
     - group g in bits [40g+39:40g]
   * - ``fec_data``
     - out
     - 64
     - east
     - ``clk_dsp``
     - decisions, valid while ``fec_valid`` is high, not reset
   * - ``fec_valid``
     - out
     - 1
     - east
     - ``clk_dsp``
     - ``fec_data`` holds a word
   * - ``fec_freeze``
     - in
     - 1
     - east
     - ``clk_dsp``
     - holds adaptation while high
   * - ``clk_fab``
     - in
     - 1
     - west
     -
     - register port clock
   * - ``hresetn``
     - in
     - 1
     - west
     - ``clk_fab``
     - register port reset, active low
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous
     - datapath reset, active low
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 56
     - west
     - ``clk_fab``
     - AHB-Lite slave inputs (``htrans[0]`` is not read)
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 34
     - west
     - ``clk_fab``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - west
     - ``clk_fab``
     - high while an enabled bit of ``IRQ_STATUS`` is set
   * - ``scan_clk``
     - in
     - 1
     - west
     -
     - test clock, shift mode only
   * - ``test_mode``
     - in
     - 1
     - west
     -
     - selects ``scan_clk`` at every test mux, low in func mode
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - shift enable and test enable of every clock gate, low in func mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     - west
     - ``scan_clk``
     - chain n from ``scan_in[n]`` to ``scan_out[n]``, chain 2s+d is slice
       s's chain d, chain 16 the top's ``clk_dsp`` flops, 17 its ``clk_fab``
       flops

Samples, decisions and freeze
-----------------------------

Group g carries symbols 2g and 2g+1 of each converter cycle. Symbol j of the
group sits in bits [20j+19:20j], and component c of the symbol (0 = I,
1 = S1, 2 = S2, 3 = S3) in bits [5c+4:5c], in two's complement.

``fec_data`` carries one word of 16 symbols per tributary in every cycle in
which ``fec_valid`` is high. Tributary X fills bits [31:0] and Y bits
[63:32], and symbol k of a word (symbol k mod 2 of group k div 2) sits in
bits [2k+1:2k] of its half. Decisions are Gray coded, so the levels 0, 1, 2
and 3 leave as 00, 01, 11 and 10. The delay from the sample pins to
``fec_data`` stays fixed between a release and the next change of
``eb_trim``, and the specification gives its parts (Elastic buffer and
release, Pipeline and adaptation loop).

* ``fec_valid`` rises with the first word after a release and stays high
  through training and decision-directed operation.
* It falls at the third ``clk_dsp`` edge after the edge that takes STOP.
* It falls at the fifth ``clk_dsp`` edge after ``rst_n`` falls, or the sixth
  when the synchronizer resolves late.
* ``fec_data`` is not reset and carries no word while ``fec_valid`` is low.

``fec_freeze`` is sampled at every ``clk_dsp`` edge. High at edge e, it skips
the accumulator update at edge e+2, which is the update made from the word
that appears on ``fec_data`` from edge e+2. The gradient of a skipped update
is dropped. Freeze also pauses a preset load (Commands) and has no other
effect.

Host port
---------

The port takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high, so NONSEQ and SEQ are taken alike and IDLE and BUSY are ignored. Only
32-bit transfers (``hsize`` 2) at word-aligned addresses are served.

.. list-table::
   :header-rows: 1

   * - transfer
     - wait states
     - response
   * - register write
     - 0
     - OKAY
   * - register read
     - 0, or 1 right behind a register write, so that it returns the new
       value
     - OKAY
   * - training or preset window write
     - 0
     - OKAY when the window is free
   * - snapshot window read
     - 1
     - OKAY when the window is free
   * - write to ``CMD``
     - until ``clk_dsp`` answers
     - OKAY when accepted, ERROR when refused
   * - any refused transfer
     - 1
     - ERROR

A transfer is refused when its size is not 32 bits, its address is not word
aligned or not mapped, it writes a read-only register or reads ``CMD``, it
reads the training or preset windows or writes the snapshot window, or its
window is busy. The ERROR response takes two cycles with ``hresp`` high in
both and ``hreadyout`` low in the first, and a refused transfer changes
nothing. The master may cancel or keep the transfer behind an ERROR. From
the first ``clk_fab`` edge that samples ``hresetn`` low until its release,
the port takes no transfer and drives ``hreadyout`` high and ``hresp`` low.

Registers
---------

Registers occupy 0x000 to 0x064. Bits not listed read 0 and ignore writes.
The read-write registers take their reset values under ``hresetn``, and the
read-only ones show the status view (Status view and interrupts).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5358_0002
     - 0x5358_0000 + ``TAPS``
   * - 0x004
     - ``CMD``
     - WO
     -
     - [3:0] command code, [6:4] slot (Commands)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - table below
   * - 0x00C
     - ``MU_SHIFT``
     - RW
     - 0
     - [2:0] step size as a left shift of the gradient sum, 0 to 7
   * - 0x010
     - ``TRAIN_LEN``
     - RW
     - 0
     - [15:0] words after the release that train against the reference
   * - 0x014
     - ``TRAIN_OFFSET``
     - RW
     - 0
     - [11:0] training offset in symbols
   * - 0x018
     - ``XT_COEF``
     - RW
     - 0
     - [5:0] row 2 and [11:6] row 3 cross-term coefficients, signed
   * - 0x01C
     - ``MON_WINDOW``
     - RW
     - 1
     - [15:0] words per error-monitor window, a write of 0 is stored as 1
   * - 0x020
     - ``EB_TRIM``
     - RW
     - 0
     - [2s+1:2s] ``eb_trim`` of slice s, 0 to 3
   * - 0x024
     - ``EB_DEPTH0``
     - RO
     - 0
     - [8s+4:8s] ``eb_depth`` of slice s for s = 0 to 3
   * - 0x028
     - ``EB_DEPTH1``
     - RO
     - 0
     - [8(s-4)+4:8(s-4)] ``eb_depth`` of slice s for s = 4 to 7
   * - 0x02C
     - ``MON_COUNT``
     - RO
     - 0
     - [15:0] completed monitor windows, wrapping at 2^16
   * - 0x030 + 4s
     - ``MON_SLICE[s]``
     - RO
     - 0
     - [23:0] error classes of rows 0 and 1 of slice s, summed over the last
       window
   * - 0x050 + 4r
     - ``MON_ROW[r]``
     - RO
     - 0
     - [23:0] error classes of row r, summed over the slices and the last
       window
   * - 0x060
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] an ``eb_error`` rose, [1] window done, [2] LOAD done, [3] SNAPSHOT
       done, [4] decision-directed operation entered
   * - 0x064
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] enables of the ``IRQ_STATUS`` bits

The read-only registers but ``ID`` read 0 after ``rst_n``. A setting written
to the port reaches ``clk_dsp`` only with the next START, or with the next
UPDATE for every setting but ``MON_WINDOW``.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bits
     - meaning
   * - [2:0]
     - sequencer state, 0 IDLE, 1 ALIGN, 2 FILL, 3 TRAIN, 4 DD
   * - [3]
     - preset window busy
   * - [4]
     - snapshot window busy
   * - [5]
     - ``clk_dsp`` in reset, set while the port sees the reset and until the
       first status copy made after it has been captured
   * - [15:8]
     - ``eb_ready`` of slices 0 to 7
   * - [23:16]
     - ``eb_error`` of slices 0 to 7, sticky while running and clear in
       IDLE
   * - [24]
     - words flowing, which rises three ``clk_dsp`` cycles before
       ``fec_valid`` and falls at the edge that takes STOP

SRAM windows
------------

.. list-table::
   :header-rows: 1

   * - offset
     - window
     - host access
     - busy while
     - layout
   * - 0x1000 to 0x13FC
     - training X
     - write
     - the sequencer is not IDLE, or a START is not yet answered
     - symbol n of the sequence at 0x1000 + 4(n div 16), bits
       [2(n mod 16)+1:2(n mod 16)], binary 0 to 3
   * - 0x1400 to 0x17FC
     - training Y
     - write
     - as training X
     - as training X, from 0x1400
   * - 0x1800 to 0x1BFC
     - presets
     - write
     - a LOAD runs or is not yet answered
     - accumulator i of slot p at 0x1800 + 128p + 4(i div 2), bits
       [16(i mod 2)+15:16(i mod 2)]
   * - 0x1C00 to 0x1FFC
     - snapshots
     - read, one wait state
     - a SNAPSHOT runs or is not yet answered
     - as presets, from 0x1C00

A busy window refuses every address in it, whatever the slot. The broadcast
tap is bits [15:10] of its accumulator, and accumulator i = (4r + c)T + k
holds tap k of row r and component c. With ``TAPS`` at 2 the 32 accumulators
fill the first 16 words of a slot. The rest of a preset slot is ignored, and
a snapshot writes zero there. The SRAMs have no reset, so a slot that was
never written reads unknown data.

Commands
--------

A write to ``CMD`` carries the command code in [3:0] and, for LOAD and
SNAPSHOT, the slot in [6:4]. The command crosses into ``clk_dsp`` by a
four-phase handshake, and the write holds ``hreadyout`` low until
``clk_dsp`` answers. The answer follows the next status copy, so the status
view already shows the command's effect when the write completes. An
assertion in the crossing requires the answer within 24 ``clk_fab`` cycles.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - accepted
     - effect
     - the write completes with
   * - 1
     - START
     - in IDLE
     - Copies every setting into ``clk_dsp``, restarts the training
       reference at ``TRAIN_OFFSET``, raises ``eb_start`` once the run-on of
       an earlier STOP has ended, releases all lanes in one cycle once they
       are ready, and adapts from the first word, against the training
       sequence for words below ``TRAIN_LEN`` and against the decisions
       after them.
     - ALIGN or a later state in ``STATUS``
   * - 2
     - STOP
     - in every state
     - Enters IDLE and stops ``eb_start``, the words and adaptation at the
       edge that takes it. The slice clocks run 32 more cycles. A LOAD or
       SNAPSHOT in progress runs to its end.
     - IDLE in ``STATUS``
   * - 3
     - LOAD p
     - when no LOAD or SNAPSHOT runs
     - Holds adaptation, writes the accumulators in index order from preset
       slot p, one a cycle, issuing no word while ``fec_freeze`` is high.
       While the sequencer runs, adaptation resumes at the second edge after
       the last word.
     - ``STATUS[3]`` set
   * - 4
     - SNAPSHOT p
     - when no LOAD or SNAPSHOT runs
     - Holds adaptation, copies the accumulators as they stood after the
       last update into snapshot slot p and zeroes the rest of the slot.
       While the sequencer runs, adaptation resumes at the third edge after
       the last word returns, and gradients that arrive during the hold are
       dropped. The command runs until the slot's last word, zeros
       included, has been written.
     - ``STATUS[4]`` set
   * - 5
     - UPDATE
     - in every state
     - Copies ``TRAIN_OFFSET``, ``TRAIN_LEN``, ``EB_TRIM``, ``XT_COEF`` and
       ``MU_SHIFT`` into ``clk_dsp``. In IDLE and ALIGN they apply at once,
       and in ALIGN the training reference restarts at the new offset and
       the release waits for it. From FILL on, the reference takes the new
       offset and length at the first word it has not yet fetched, at most 8
       words after the one it sends when the command arrives. The other
       settings follow one edge after that word leaves, each slice
       moves its read pointer by the change of its ``eb_trim``, and the
       monitor restarts its window.
     - the next status copy in IDLE and ALIGN, and from FILL on the first
       word at the new offset, within 16 words
   * - 0, 6 to 15
     - none
     - never
     - none
     - ERROR

Every command is also refused while the port sees ``clk_dsp`` in reset, and
while an UPDATE abandoned by ``hresetn`` is still being applied. A refused
command changes nothing. ``TRAIN_LEN`` counts from the first word after the
release, so an UPDATE that raises it past the current word returns DD to
TRAIN. The release, the switch of an UPDATE and the hold of LOAD and
SNAPSHOT are timed edge by edge in the specification (Sequencer).

Status view and interrupts
--------------------------

``STATUS``, ``EB_DEPTH0``, ``EB_DEPTH1`` and the monitor registers show a
status bundle that ``clk_dsp`` copies every 16 cycles and the port captures
through a synchronized flag. A value is therefore at most about 30 ns old,
and all of them come from one copy at any time. ``hresetn`` does not reset
the captured bundle. While the port sees ``clk_dsp`` in reset, ``STATUS``
reads 0x0000_0020 and the other read-only registers, but ``ID``, read 0.

Interrupt events travel with the bundle, each once. ``IRQ_STATUS`` collects
them until a write of 1 clears a bit, and an event in the cycle of the
clearing write leaves its bit set. ``irq`` is registered and rises one
``clk_fab`` cycle after an enabled bit is set. A bundle copied while
``clk_dsp`` is in reset carries no event.

The error monitor sums each slice's and each row's error classes over
back-to-back windows of ``MON_WINDOW`` words, from the first word after a
release until STOP. START restarts the window, and so does an UPDATE once
its first words reach the monitor. Each window end latches the twelve sums
and advances ``MON_COUNT``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - while it is seen
     - afterwards
   * - ``rst_n`` alone
     - Commands get ERROR. The status view reads as in reset, and the
       windows are free. ``fec_valid`` is low.
     - Sequencer IDLE, accumulators 0, elastic buffers empty and
       ``eb_error`` clear, monitor results 0. The register port keeps its
       settings and interrupts, and the SRAMs keep their contents.
   * - ``hresetn`` alone
     - No transfer is taken, ``hreadyout`` is high, ``hresp`` and ``irq``
       are low.
     - Settings, ``IRQ_STATUS`` and ``IRQ_ENABLE`` at their reset values.
       The sequencer, the datapath and ``fec_data`` run on, and the status
       view is kept. The first transfer after the release is taken.
   * - both
     - as each alone
     - every register with a reset at its reset value

The minimum lengths are in Mansfield-SRX integration notes (Resets), and the
specification says what they cover (Clocks, resets and modes). The bench run
``resets`` applies each reset at its minimum length.

Where requests meet
-------------------

Requests meet on the port's bus, the command crossing, the sequencer, the
SRAMs and the accumulators. A command write holds ``hreadyout`` low until it
is answered, so no other transfer of this port meets a command in flight,
and the settings that a command carries cannot change under it. ``clk_dsp``
takes them within 3.55 ns of the request, before ``hresetn`` can first clear
them. The tables give the outcome of every other case. The last column names
the bench run that exercises it, a run of the top-level testbench selected by
``+test=NAME``, or says that none does.

Host accesses against the sequencer and the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - write to a training window while the sequencer is not IDLE
     - ERROR, SRAM unchanged
     - ``busy_windows``, ``resets``
   * - write to a training window after STOP has completed, within the
       32-cycle run-on
     - taken, because the training reference makes no read once STOP has
       been answered
     - no run
   * - write to the preset window during a LOAD, any slot
     - ERROR, SRAM unchanged
     - ``busy_windows``
   * - write to the preset window while no LOAD runs, in any state
     - taken, and used by the next LOAD
     - no run while the sequencer runs
   * - read of the snapshot window during a SNAPSHOT, any slot
     - ERROR
     - ``busy_windows``
   * - window access right after the write of START, LOAD or SNAPSHOT
     - busy, because the status view already shows the command
     - ``busy_windows`` (LOAD, SNAPSHOT)
   * - window access after a run, load or snapshot ends
     - taken once a status copy shows the end, about 30 ns after it
     - ``busy_windows``
   * - read of a training or preset window, write to the snapshot window
     - ERROR in every state
     - ``busy_windows``
   * - write to a setting register while the sequencer runs
     - stored at once, used from the next START or UPDATE
     - ``offset_search`` and ``lane_skew`` (each write followed by UPDATE),
       ``resets`` (``hresetn`` clears the settings during TRAIN)
   * - UPDATE or START right behind a write to a setting
     - carries the new value
     - no run issues them back to back
   * - register read right behind a write to the same register
     - returns the new value after one wait state
     - ``regs``
   * - several monitor registers read across a window end
     - may come from two windows, and equal ``MON_COUNT`` before and after
       shows one window
     - ``freeze``
   * - clearing write to ``IRQ_STATUS`` in the cycle an event arrives
     - the event's bit stays set
     - no run

Commands against commands
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - START outside IDLE
     - ERROR, nothing executed
     - ``busy_windows``
   * - START within 32 cycles after STOP
     - accepted, ``eb_start`` rises when the run-on ends
     - ``eb_phases``
   * - START while a LOAD runs in IDLE
     - accepted, adaptation begins once the load has ended
     - no run
   * - STOP in IDLE
     - OKAY, no effect
     - ``regs``
   * - STOP during a LOAD or SNAPSHOT
     - IDLE at once, the LOAD or SNAPSHOT runs to its end
     - no run
   * - LOAD or SNAPSHOT during a LOAD
     - ERROR, nothing executed
     - ``busy_windows``
   * - LOAD or SNAPSHOT during a SNAPSHOT
     - ERROR, nothing executed
     - no run
   * - LOAD while adapting
     - the last update lands one edge after the command is taken, the
       accumulators change one a cycle, and words during the load are
       filtered with partly loaded taps
     - no run
   * - UPDATE in IDLE
     - OKAY at once
     - ``regs``
   * - UPDATE in ALIGN
     - OKAY at once, the release waits for the restarted reference
     - no run
   * - UPDATE of ``TRAIN_OFFSET`` or ``EB_TRIM`` from FILL on
     - applied from a word boundary within 16 words, before the write
       completes, with no new release
     - ``offset_search``, ``lane_skew``, ``eb_phases``, ``busy_windows``
   * - UPDATE of ``MU_SHIFT`` or ``XT_COEF`` from FILL on
     - applied one edge after the new offset's first word
     - no run
   * - UPDATE whose monitor restart meets the last word of a window
     - the window ends as any other, with its sums, ``MON_COUNT`` and its
       window-done event, and the new window begins two words later
     - ``busy_windows``
   * - UPDATE that raises ``TRAIN_LEN`` past the current word in DD
     - back to TRAIN
     - no run
   * - any command while an UPDATE abandoned by ``hresetn`` is applied
     - ERROR, nothing executed
     - no run
   * - command code 0 or 6 to 15, or a ``CMD`` write that is not 32 bits
     - ERROR, nothing executed
     - ``regs``

Freeze, presets and snapshots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - ``fec_freeze`` high during a LOAD
     - the loader issues no word, a word already issued is written, no word
       is lost, and the preset window stays busy until the load ends
     - ``busy_windows``
   * - ``fec_freeze`` held high from the LOAD on
     - the load waits, and LOAD and SNAPSHOT are refused until it ends
     - ``busy_windows``
   * - ``fec_freeze`` high for one cycle
     - exactly the update two edges later is skipped
     - ``freeze``, ``loop``
   * - ``fec_freeze`` during a SNAPSHOT
     - no effect on the copy
     - ``freeze``
   * - SNAPSHOT while the taps adapt
     - the slot holds the taps of one cycle, after exactly one word's update
     - ``freeze``
   * - preset word and gradient update for one accumulator in one cycle
     - cannot occur, since LOAD holds adaptation before its first word
     - no run

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - ``rst_n`` alone while running, with an ``eb_error`` set
     - as in the Resets table, no release follows and no command is
       replayed, and AHB transfers go on
     - ``resets``
   * - ``rst_n`` during a command handshake
     - ERROR, or OKAY when ``clk_dsp`` executed it before the reset, and
       never executed twice
     - ``resets`` (START, at 40 ``clk_dsp`` offsets)
   * - command while the port sees ``clk_dsp`` in reset
     - ERROR after one wait state
     - ``resets``
   * - command in the first cycle after ``rst_n`` rises
     - ERROR while the port still sees the reset, otherwise executed
     - ``resets``
   * - training window write while ``clk_dsp`` is in reset
     - taken
     - ``resets``
   * - ``STATUS`` around the start of ``rst_n``
     - bit 5 is never set before the reset can have crossed, and is set
       from the fourth ``clk_fab`` edge after the reset reaches the top's
       logic until ``rst_n`` has risen
     - ``resets``
   * - ``rst_n`` during a LOAD or SNAPSHOT
     - the accumulators are cleared, a snapshot slot is left partly
       written, and the SRAM contents are otherwise kept
     - no run
   * - ``hresetn`` alone while training
     - as in the Resets table, the decisions continue unchanged, a training
       window write in the first cycle after it gets ERROR
     - ``resets``
   * - ``hresetn`` during a command handshake
     - the command may or may not execute and is never replayed, and the
       next command in the first cycle after ``hresetn`` is taken
     - ``resets`` (STOP, in each of its first 8 ``clk_fab`` cycles)
   * - window access after ``hresetn`` abandoned START, LOAD or SNAPSHOT
     - its window stays busy until the third status copy after the request
       (at most about 55 ns), and on while the status view shows the command
       running if ``clk_dsp`` executed it
     - ``busy_windows`` (SNAPSHOT), no run for START or LOAD
   * - ``hresetn`` in the data phase of a window write
     - the SRAM takes the word
     - no run
   * - both resets at their minimum length, while running or from a random
       start
     - every register with a reset at its reset value, and the next START
       runs normally
     - ``resets``
