Mansfield-SRX integration notes
===============================

Mansfield-SRX is delivered as one hard block, ``srx_top``, that sits between
the converter, the FEC decoder and the SoC fabric. It holds eight hardened
slices (``srx_slice``), four two-port SRAMs and the logic they share. It has
one supply, four clocks and two resets. The ports and registers are specified
in Mansfield-SRX interface, and the design in Mansfield-SRX specification.

Figures of the final layout in these notes come from release 1.2
(runs/taps4_snapshots.rst), measured flat on both levels' final netlists
and SPEF by the project's own checks, or taken from the sign-off runs where
so marked.

Outline and pins
----------------

The block is 423.984 x 222.0 um (1.91 to 1, 94,124 um2). The slices are
squares of 85.992 um in two rows of four, with the top's spine between the
rows, a head at each end and a band along each die edge. The die, the column
step of 97.968 um and every slice origin lie on the 0.048 um pitch of M4 and
M5, so that each slice pin sits on a top track.

.. list-table::
   :header-rows: 1

   * - direction
     - parts (um)
     - total (um)
   * - west to east
     - west head 30, four slices of 85.992 with three channels of 11.976,
       east head 14.088
     - 423.984
   * - south to north
     - band 4.992, south row 85.992, spine 40.008, north row 85.992,
       band 5.016
     - 222.0

The south row holds slices 0 to 3 from west to east in R0. The north row
holds slices 4 to 7 from east to west, mirrored about the x axis (MX), so
slices c and 7-c share column c and the pins of each tap face each other
across the spine. The four SRAMs stand in the west head, two on each side of
the spine. The east head holds the decision output registers and the freeze
register.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - order
   * - south
     - M5
     - ``adc_data[159:0]``, ``clk_adc[3:0]``
     - groups 0 to 3 from west to east, each straight below its slice, bits
       0 to 39 of a group from west to east with its ``clk_adc[g]`` in the
       middle of the word
   * - north
     - M5
     - ``adc_data[319:160]``, ``clk_adc[7:4]``
     - groups 7, 6, 5 and 4 from west to east, each straight above its slice,
       bits 0 to 39 from west to east (the mirrored slices keep the order)
   * - east
     - M4
     - ``fec_data``, ``fec_valid``, ``fec_freeze``
     - within the spine's height, about 93 to 129 um from the south edge
   * - west
     - M4
     - clocks, resets, the AHB port, ``irq``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - around the spine, about 71 to 151 um from the south edge

The sample pins are 0.024 x 0.192 um. The pin placer orders the east and west
pins inside their ranges, and ``srx_top.lef`` gives every pin's place. The
supply pins are the M9 straps described under Power.

The abstract obstructs M1 to M9 over the whole outline, because the top
routes signals up to M7 and its grid uses M8 and M9. The chip therefore
routes nothing across the block and meets every pin at the edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relation
     - inside the block
   * - ``clk_dsp``
     - west
     - 0.888 ns (1.125 GHz)
     - main clock
     - test mux, trunk of four BUFx12f SLVT buffers along the spine, ten
       regional gates at the spine centre, every datapath register of both
       levels
   * - ``clk_adc[g]``
     - die edge, in group g
     - 0.888 ns
     - frequency-locked to ``clk_dsp``, any phase
     - test mux in the band, write side of slice g's elastic buffer
   * - ``clk_fab``
     - west
     - 4 ns (250 MHz)
     - asynchronous
     - test mux, register port, host ports of the SRAMs
   * - ``scan_clk``
     - west
     - 10 ns (100 MHz)
     - shift mode only
     - every test mux

All four are asynchronous to each other. Each ``clk_adc[g]`` must still run
at exactly the ``clk_dsp`` frequency, because the elastic buffers never drop
or repeat a word. Their phases are free, and the host aligns the lanes after
the release (Lane alignment below).

Every ``clk_dsp`` register of both levels sees its clock at most 595 ps after
the ``clk_dsp`` pin, with at most 100 ps between the earliest and the latest.
This insertion cap is what the chip plans its own tree against. The regional
gates stand together at the spine centre and their outputs must be at most
260 ps from the pin and within 25 ps of each other. ``clk_fab`` is brought
to the same latency as ``clk_dsp``, although nothing times one against the
other, because ``scan_clk`` drives both trees in shift mode.

.. list-table::
   :header-rows: 1

   * - figure, SS and FF
     - limit
     - final layout
   * - ``clk_dsp`` insertion, pin to any register of either level
     - 595 ps
     - 509.5 ps (SS), 334.7 ps (FF)
   * - ``clk_dsp`` skew over the same registers
     - 100 ps
     - 61.1 ps (SS), 43.0 ps (FF)
   * - regional gate outputs, latest and spread
     - 260 ps, 25 ps
     - 220.9 ps and 4.3 ps (SS), 139.2 ps and 4.7 ps (FF)
   * - ``clk_adc`` skew, each converter clock
     - 80 ps
     - 12.1 ps (SS), 4.8 ps (FF)

The Liberty views give each clock pin its insertion as a minimum and a
maximum clock-tree path, which the chip's tree can take as the pin's latency.

Port budgets
------------

The budgets below count from the mean arrival of the block's own registers on
that clock, with the clock tree built, except the samples and the scan ports
of the ``clk_adc`` chains, which count from ``clk_adc[g]`` at the pin. Every functional output is driven by a register,
and the samples and ``fec_freeze`` are captured in a register close to their
pins. The block assumes that a BUFx4_ASAP7_75t_R drives each input and that
each port carries 4 fF. Every clock has 27 ps of setup and 10 ps of hold
uncertainty, and cells and wires carry 5% early and late derates. The slice
views' clock to output arcs carry 0.895 early and 1.110 late instead, the
slices' own spread (specification, Slice views at the top). Setup is timed at
SS and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``adc_data[40g+39:40g]``
     - func
     - ``clk_adc[g]`` at the pin
     - 89 to 400
     -
   * - ``fec_data``, ``fec_valid``
     - func
     - ``clk_dsp``
     -
     - 0 to 578
   * - ``fec_freeze``
     - func
     - ``clk_dsp``
     - 50 to 578
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hresetn``
     - func
     - ``clk_fab``
     - 0 to 2000
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - func
     - ``clk_fab``
     -
     - 0 to 2000
   * - ``scan_in[n]``, ``scan_out[n]``, n = 2s, 16, 17
     - func
     - the clock of chain n
     - 0 to 100
     - 0 to 100
   * - ``scan_in[2s+1]``, ``scan_out[2s+1]``
     - func
     - ``clk_adc[s]`` at the pin
     - 0 to 100
     - 0 to 100
   * - every port but the clocks
     - shift
     - ``scan_clk``
     - 0 to 4000
     - 0 to 4000

``rst_n`` is asynchronous and has no budget at the chip. ``test_mode`` and
``scan_en`` are held low in func mode. The scan ports carry no function in
func mode, and their small budget only keeps the chains' end registers timed.

Samples
~~~~~~~

The data of group g must change at its pins between 89 and 400 ps after the
rising edge of its own ``clk_adc[g]`` at its pin, which leaves 577 ps of
stable data around the next edge. The window holds for each group alone, and
the groups need no relation to each other or to ``clk_dsp``. The chip
therefore routes each group's 40 bits and its clock as one matched bundle
from the converter half on that edge.

Decoder ports and the ideal-clock assumption
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder's budgets are 65% of the cycle. Decisions are valid at most
578 ps after the block's ``clk_dsp`` edge, and ``fec_freeze`` must arrive 50
to 578 ps after it. Both count from the block's mean ``clk_dsp`` arrival, as
if the decoder's flops saw that same edge. The chip makes this true by
balancing the decoder's flops on these ports to the block's insertion. Until
the block's views are final it plans with the cap of 595 ps, and then it
balances to the block's mean arrival, which the resolved constraints give
for each corner (the reference register's ``clk_dsp`` arrival is 414.7 ps
early and 479.5 ps late at SS, 271.4 ps and 312.0 ps at FF). The block keeps its own registers within 100 ps of
each other, and whatever skew the chip leaves between the decoder's flops and
the block's mean comes out of the chip's share. That share is the remaining
310 ps of the cycle, for the wire, the decoder's setup and the uncertainty.
For hold, the outputs do not change before the block's mean edge, and
``fec_freeze`` must not change within 50 ps after it.

The AHB budgets work the same way on ``clk_fab``, with half the 4 ns cycle on
each side.

Power
-----

The block has one supply, VDD and VSS, with no switched or separate domain.
Its supply pins are the top's M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the top's own rows
   * - M5
     - 0.12
     - 5.4
     - straps over the top's rows
   * - M6
     - 0.288
     - 5.4
     - straps over the top's rows
   * - M7
     - 0.544
     - 10.8
     - over the whole die, joined to the M6 straps of every slice
   * - M8, M9
     - 1.6
     - 20
     - over the whole die, the M9 straps are the block's supply pins

Each SRAM's M4 rails reach the M7 straps through M5 straps at 2.16 um and M6
straps at 5.4 um of its own. A slice has M1 and M2 rails and M5 and M6 straps
at 5.4 um, and its M6 straps are its supply pins.

We assume flip-chip bumps on M9 over the whole die, a VDD and a VSS site every
40 um in each direction. Each rail has an M9 strap every 20 um, so each bump
can stand on a strap of its own rail. A chip that feeds the straps more
sparsely adds a drop along M9 that the figures below do not include, because
sign-off feeds each rail over its M9 pins.

The static drop allowed for each rail is 3% of the supply. The drops of the
two levels add, so we share it out as 1% inside a slice and 2% in the top.
Drop is judged at TT (0.7 V), so the shares are 7 mV and 14 mV. Each SRAM is
taken at 3 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - slice, worst static drop per rail
     - 1%
     - 0.23% VDD, 0.29% VSS
   * - top, worst static drop per rail
     - 2%
     - 0.94% VDD, 0.93% VSS
   * - sum at a slice's supply pins
     - 3%
     - 1.06% VDD, 1.12% VSS
   * - power of one slice, workload activity
     -
     - 9.95 mW (TT, sign-off)
   * - power of the block, workload activity
     -
     - 122.5 mW (TT, sign-off), with each SRAM charged 5.5 to 6.8 mW

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - timing at the pin
     - minimum low
     - clocks that must run
   * - ``rst_n``
     - asynchronous on both edges
     - 20 ns
     - ``clk_dsp``, every ``clk_adc[g]``, ``clk_fab``
   * - ``hresetn``
     - synchronous to ``clk_fab``, both edges within the 2 ns input budget
     - three ``clk_fab`` cycles (12 ns)
     - ``clk_fab``

Both resets act synchronously inside the block, because no ASAP7 scan flop
has an asynchronous reset, so the clocks must run while they are low.
``rst_n`` passes a two-stage synchronizer and two distribution registers,
opens every regional gate, and reaches each slice's ``clk_adc`` synchronizer.
Its 20 ns cover that path and five ``clk_fab`` edges, so that the register
port always sees the reset. ``hresetn`` is released on a ``clk_fab`` edge, as
AMBA requires, and is used directly, so the first transfer after it is taken.

Either reset may come alone. ``rst_n`` clears the datapath, the sequencer and
the elastic buffers and keeps the host's settings and the SRAM contents.
``hresetn`` clears the register port and lets the datapath run on.
Mansfield-SRX interface (Resets) gives what each does at the ports.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are high, every test mux passes
``scan_clk`` and every clock gate is held open. Functional operation needs
both low. The block has 18 chains, each from ``scan_in[n]`` to
``scan_out[n]`` on the west edge. A chain holds the flops of one functional
clock and shifts on ``scan_clk``. ``scan_out[n]`` shows the bit that was on
``scan_in[n]`` exactly L rising ``scan_clk`` edges earlier, where L is the
chain's length. The chains have no lockup latches, and hold in shift mode is
repaired inside the block.

.. list-table::
   :header-rows: 1

   * - chain
     - flops of
     - clock in func mode
     - length
   * - 2s, s = 0 to 7
     - slice s, its chain 0
     - ``clk_dsp``
     - 1,886
   * - 2s+1, s = 0 to 7
     - slice s, its chain 1
     - ``clk_adc[s]``
     - 706
   * - 16
     - the top
     - ``clk_dsp``
     - 4,908
   * - 17
     - the top
     - ``clk_fab``
     - 543

Lane alignment
--------------

The release aligns the eight lanes to within one word. Each slice's write
pointer crosses into ``clk_dsp`` through its own synchronizer, and a lane
whose converter clock lies close to the ``clk_dsp`` edge can resolve one
cycle early or late. The host removes the rest with ``EB_TRIM``.

#. Write both training sequences, write a preset that equalizes the nominal
   channel and LOAD it, set ``TRAIN_LEN`` to 0xFFFF and issue START. Words
   0 to 65,534 then train, for about 58 us after the release, and from word
   65,535 on the block is decision-directed. Steps 2 to 4 must end within
   that span, because the monitor sums of decision-directed words do not
   show a wrong offset or lane. Otherwise the host issues STOP and a new
   START and goes back to step 2.
#. Find the training offset. Step ``TRAIN_OFFSET`` with UPDATE and keep the
   offset whose ``MON_ROW[0]`` and ``MON_ROW[1]`` are lowest after two
   complete windows (``MON_COUNT`` has advanced by two).
#. Read ``MON_SLICE[0]`` to ``MON_SLICE[7]`` after two more windows. A lane
   that is a word off gets the wrong training symbols, so its slice's sum
   stands out. Through the neighbour symbols it can also raise the next
   slice's sum (slice 7's neighbour is slice 0).
#. For the suspect lane s, change its ``EB_TRIM`` field by one and issue
   UPDATE. The slice moves its read pointer by the difference without a new
   release, so the other lanes keep their alignment. If the sum of slice s
   does not fall after two windows, step the other way.
#. ``EB_DEPTH`` records each lane's synchronized write count at the release
   and shows how the lanes resolved it, which helps to pick the suspect when
   several slices look alike.
#. Write ``TRAIN_LEN`` with the word, counted from the release, at which
   decision-directed operation is to begin, and issue UPDATE.

The alignment holds until the next START. The bench runs ``offset_search``
and ``lane_skew`` follow steps 2 to 4.

Hand-off files
--------------

``make handoff`` writes the files of both levels, the top's in
``build/top/handoff`` and the slice's in ``build/slice/handoff``, each with a
``readme.txt`` that lists every file with its corner, mode and source. The
top's GDS already contains the slice's layout. Its netlist and SPEF stop at
the slice instances, whose own netlist, SPEF and Liberty come with the
slice's files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
   * - ``srx_top.gds``
     - layout, slices merged, SRAM cells empty
     - none
   * - ``srx_top.lef``
     - abstract, pins and obstructions
     - none (written in the SS session)
   * - ``srx_top_ss.lib``, ``srx_top_tt.lib``, ``srx_top_ff.lib``
     - timing models
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), func mode
   * - ``srx_top_ss_early.lib``, ``srx_top_tt_early.lib``,
       ``srx_top_ff_early.lib``
     - the same models with the early clock-to-output arcs, read as the min
       library of their corner
     - as above
   * - ``srx_top.v``
     - final netlist after the ECO stage, with slice and SRAM instances
     - every corner
   * - ``srx_top.spef``
     - parasitics of the top's nets
     - every corner
   * - ``srx_top.<mode>.<corner>.sdc``
     - constraints of func and shift mode, resolved for SS, TT and FF
     - one file for each mode and corner
   * - ``srx_slice.*``
     - the same set for the slice
     - as for the top
   * - ``fakeregfile_128x64``
     - the SRAM's LEF and typical Liberty from the PDK, and the simulation
       model ``tb/models/fakeregfile_128x64.sv``
     - TT only

The constraints are written out resolved, so that another timing tool can
read them without any file of ours. Our own constraints count each port
budget from the clock's arrival at one register near the mean latency, and
that arrival differs between corners. The resolved files therefore add the
arrival at their own corner to every port delay as a number, which is why
each corner has its own file. Before the readme is written, each resolved
file is read back in a fresh session and its clocks, case analysis,
exceptions and slack at every port must equal those of the original
constraints. ``make check-handoff`` reads each hand-off folder alone with
the kit's Liberty and compares it with its readme again.

Each timing model is written in a session with one corner, on the final
SPEF with the tree propagated, from the func constraints without the port
drivers. A model writer with several corners loaded gives the fast view the
slow clock-to-output, and one that sees a driver on a clock port counts it
into every arc.

The top's models are written from flat timing of both levels, as the flat
timing check reads them: the top's final netlist and SPEF, the slice's in
each of the eight copies, every net that crosses a slice edge joined from
both halves, and the slice's own exceptions in each copy. A model written
with the slices' views linked in would carry the views' optimism into the
samples, which enter the slices directly, and into every path through a
slice. The model writer sets the derates aside and is run without the port
drivers, because it would count a clock port's driver into every arc. The
flat design is then timed three times: under the writer's settings, with
the constraints' BUFx4 drivers, and with the drivers and the derates. The
model itself is timed in a cell of its own with the same drivers and loads,
as a chip's session times it. Each setup and hold value at an input moves
by what the drivers and derates change in the flat required time at that
input, less the driver delays that the chip's session adds at the model's
data and clock pins. Each clock-to-output table moves so that the model
gives the flat arrival with the drivers at the constraints' 4 fF load, and
the chip's derates then move it as they move the flat path. A driver set
after the SPEF has been read leaves its port's net without parasitics in
OpenSTA, so the SPEF is read again after the drivers. Each setting is one
full timing update, and a corner's session takes about 10 minutes at one
thread. The slice's models still carry the derates alone, from a path
search at each input.

A Liberty timing group holds one delay table for each output edge, and the
model writer fills it with the late clock-to-output delay. A chip that
timed hold at srx_top's outputs with it would see the data arrive later than
it does. The early delays therefore go into a second library for each
corner, ``srx_top_<corner>_early.lib``, which differs from the first only in
its clock-to-output tables and its library name. A chip reads it as the min
library of the corner, as the hand-off check does with ``read_liberty -min``
in OpenSTA. A min and a max library for one corner is the usual way to give
a block separate early and late delays. Min and max values in one file
were not used, because Liberty gives them only to clock-tree arcs, and an
SDC adjustment at the outputs would have to be kept apart from the chip's
own output constraints. The early tables are set like the late ones, so that
the model gives the flat early arrival with the drivers at the constraints'
4 fF load.

Known limits
------------

* Both levels pass the sign-off command's release run
  (runs/taps4_snapshots.rst). The top's least hold margin is 5.0 ps at FF
  in shift mode, inside the top, from
  ``u_control.u_train_ref.previous_x[12]`` to
  ``u_control.u_snapshot_writer.fill_word[1]``. The shift mode's input
  budget has every input change no earlier than the scan clock's edge at
  the block's registers, so in shift mode the chip must not let an input
  such as ``fec_freeze`` change before that edge.
* The SRAM has only a typical timing view, so SS and FF timing through it
  carries a 10% derate, and every figure that depends on it is an estimate.
  The PDK has no layout for it, so the GDS holds empty SRAM cells, and the
  chip's DRC and LVS need a real memory in their place.
* One SPEF serves every corner, because the PDK has one set of extraction
  rules, so wire resistance and capacitance do not change between the timing
  corners.
* In shift mode ``scan_en`` holds every clock gate's test enable high. The
  kit's Liberty models the gate so that OpenSTA then passes no edge through
  it, and a timing tool that does the same leaves the flops behind the gates
  untimed in shift mode (640 endpoints in the slice, 6,389 in the top). The
  hand-off's constraints and figures were made with the kit's sequential
  Liberty edited so that the gate passes the clock, and its readme gives
  that edit and the figures both ways.
* The timing models cover func mode only. Shift mode is timed from the
  netlists, the SPEF and the shift constraints.
* Only shift is constrained in test mode. Capture on ``scan_clk`` is not
  timed.
* Timing the top with the slice's Liberty views is pessimistic against
  flat timing of both levels in every class of boundary path, in both
  modes at SS and FF: views minus flat lies between -10.7 ps and -0.2 ps
  (the boundary check of release 1.2's ``make signoff``). The views' arcs
  carry the slice's measured early and late clock spread as a derate in
  the top's constraints, and every slice port meets a buffer at its pin.
  Flat timing of both levels is the reference, and it is met in both
  modes at SS and FF.
* The top's Liberty agrees with flat timing of both levels to 0.0 ps at
  every port group, in setup and hold at SS and FF (``make check-handoff``
  on release 1.2), when the early library of the corner is read as the min
  library. Without it, hold at the outputs was up to 29.2 ps optimistic at
  SS on release 1.0's databases. The values are set at the constraints'
  BUFx4 drivers and 4 fF loads. With other drivers and loads the arcs
  follow the tables of the block's own output drivers, and the check does
  not cover those.
* The model turns the ports' maximum delays to their synchronizers
  (``rst_n``, and ``hresetn`` to ``clk_dsp``) into setup arcs, and the
  exceptions that bound them name cells inside the block, so a chip that
  reads the Liberty sees ``hresetn`` fail by about 2.3 ns. Those paths
  are bounded by the block's own constraints and must be waived at the
  chip.
* In shift mode the scan clock reaches each slice's two clock pins along
  separate paths, which part at the scan clock's port gate. The slice's
  shift constraints therefore leave out the hold of the D inputs of its
  synchronizers' first stages, the only paths between its two clock trees,
  since every flop takes SI while ``scan_en`` is high (specification, Scan
  chains of the slice). Capture on ``scan_clk`` is not constrained (see
  above); there these paths are crossings, as in functional mode.
* ``TAPS`` is 2. The ``ID`` register reports it.
