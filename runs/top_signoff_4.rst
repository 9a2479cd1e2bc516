Top: fourth pass, gate copies in the tree stage
==============================================

The third pass (``top_signoff_3``) failed sign-off at the ``preset_data``
flops: hold by 9.5 ps at FF in both modes and clock slew 75.6 ps at TT. This
pass keeps the placement of the third (the same synthesis, floorplan and
placed database) and builds the top again from the tree stage, with the
stage scripts of commit 0eb5e67, on 8 threads: tree, shift, route, finish
and ECO stages, then GDS and views. The tree, shift, route and finish stages
ran with the scripts of commit bf9f9cf, which are the same for those
stages. Then ``signoff run signoff/srx_top.toml --record -j 11`` (signoff
1.6d) ran whole on the final layout, with one pending row for ``slack`` and
one for ``clocks`` (causes of the third pass): SIGNOFF FAIL, 27 checks
passed, in 24 minutes; ``clocks`` failed and ``slack`` was open. The layout
below is ``build/top/final.odb``.

.. image:: top_final_4.png

Cause and fix
-------------

The 22 preset broadcast registers (``preset_data``, ``preset_index``) hang
from one synthesized clock gate, and placement spread them 187 um along the
spine, where each feeds its slices. The tree builder gave that gate a sparse
tree of long wires, so its flops were clocked up to 546.0 ps at SS and
364.7 ps at FF, 77 ps after their group's mean at SS, and five of their clock
pins broke the slew limit. The preset loader's word registers, which launch
into them, sit behind another gate in the west head, and at FF the two were
99 ps apart.

The tree stage now copies a synthesized gate whose flops span more than
150 um (x plus y) once for each further 50 um stretch of them along x, and
each copy stands at the centre of its flops and gets its own small tree. On
this placement that gave two copies of the preset gate (16, 1 and 5 flops)
and one copy of the preset index gate (``_54698_``). The copies share the
gate's enable.

The ECO stage keeps one hold round a session; a second round in the same
session was tried and is described under ECO stage below. Cells that only
change their threshold voltage now stay locked and out of its route window.

Clock tree
----------

``clk_dsp`` across both levels, from the stage reports (placement or
extracted parasitics, the slices counted from their views):

.. list-table::
   :header-rows: 1

   * - stage
     - third pass SS
     - fourth pass SS
     - fourth pass FF
   * - tree stage, after repair
     - not kept
     - 456.2 to 499.2 ps, skew 43.1 ps
     - 277.2 to 320.8 ps, skew 43.6 ps
   * - global route
     - not kept
     - 475.0 to 544.4 ps, skew 69.4 ps
     - 291.0 to 362.3 ps, skew 71.3 ps
   * - finish (extracted)
     - not kept
     - 449.7 to 515.2 ps, skew 65.5 ps
     - 277.7 to 347.5 ps, skew 69.8 ps
   * - final
     - 447.9 to 546.0 ps, skew 98.1 ps
     - see below
     - see below

On the final layout (ECO stage's func session, extracted) the range is
449.6 to 515.6 ps at SS (skew 65.9 ps) and 277.6 to 347.7 ps at FF
(70.1 ps). The regional gates are latest at 225.6 ps at SS and 143.9 ps at
FF, within 3.6 and 4.0 ps of each other.

The group behind the synthesized gates of the ungated tree (``free_gated``)
spans 449.7 to 483.1 ps at SS at the finish stage, against 447.9 to 546.0 ps
on the third pass's final layout. The latest group is now the ungated tree
itself (``free``, 472.8 to 515.2 ps at SS), whose spread grew from 29.2 ps
at the tree stage to 42.4 ps on routed wires.

Timing by stage
---------------

.. code-block:: text

   global route, before repair  SS setup -87.0  FF hold -10.1 (627 endpoints)
   global route, after repair   SS setup  +4.3  FF hold  +3.0
   finish, extracted, before    SS setup -17.0  FF hold  -5.7
   finish, after 75 threshold swaps  SS setup +9.0  FF hold  -5.7
   ECO func, before repair      SS setup  +8.9  FF hold -15.8 (1 endpoint)
   final (ECO func, extracted)  SS setup +10.2  FF hold  +4.9

The tree stage added 602 hold buffers (512 on the third pass), the shift
stage 696 (662) and the global route's repair 941 (505).

ECO stage
---------

The shift session removed 8 scan clock delay buffers (the trim of each
slice's ``clk_adc`` pin to its ``clk_dsp`` pin, in the mean of SS and FF),
buffered no clock pin (4 on the third pass) and inserted 217 hold buffers
for 148 endpoints. They spread over the die, so the 446 nets were routed
over the whole die: five passes, 0 markers, 35 minutes. The func session
swapped 3 cells to a faster threshold, buffered no clock pin (12 on the
third pass) and inserted 10 hold buffers for 13 endpoints; its 30 nets were
again routed over the whole die (0 markers, 28 minutes), because the box
around their guides exceeded half the core. The final layout has 39,369
cells.

A first version of the stage repaired hold a second time in the same
session, on parasitics extracted after the first round's route. On this
pass its shift session read -15.8 ps after the first round (with the
slices' early delays derated to 0.78), put 5 buffers on 4 endpoints, and
the second whole-die route then found hundreds of nets whose guides missed
their pins (``checkConnectivity`` on ``adc_data[103]``) and crashed. The
stage was put back to one round a session, and both sessions ran again.

Sign-off
--------

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 299 s
           fail hold/shift/FF: -0.001894 ns (at least 0), fec_freeze to u_freeze.freeze_east$_DFF_P_/D;
           2 of 13703 endpoints miss, by 0.003583 ns in all
   FAIL  clocks       13 of 14 items passed, 568 s
           fail pending/*: nothing fails under the pending row srx_top:clocks: remove the row
   PASS  electrical   13 of 13 items passed, 298 s
   PASS  ir           2 of 2 items passed, 628 s
   PASS  routing      6 of 6 items passed, 642 s
   PASS  rtl          6 of 6 items passed, 749 s
   PASS  drc          3 of 3 items passed, 1427 s (198 of 989 windows)
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed

Every clock check now passes, clock-pin slew at the ``preset_data`` flops
among them; ``clocks`` fails only because its pending row no longer covers
a miss, and the row is now removed. The ``preset_data`` hold path passes at
every corner and mode. The one slack item left is hold at FF in shift mode
at an input port: ``fec_freeze`` reaches ``u_freeze.freeze_east`` through
six hold buffers and misses by 1.9 ps (a second endpoint by 1.7 ps). Port
budgets count from the clock's arrival at the register nearest its mean
(``at_mean_arrival``), and that register is picked while the constraints
are read. Sign-off reads the SPEF first and picks ``acc[151]`` (284.3 ps at
FF); the flow's sessions read the constraints first, without parasitics,
and pick another register, so the ECO stage read this path as met. The
hand-off sessions already read the SPEF first; the flow's do not yet.

Own checks on this layout (flat on the final netlists of both levels):

.. code-block:: text

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
   func   SS      10.2       0.0        22.0      0.0
   func   FF      165.6      0.0        0.6       0.0
   shift  SS      4776.2     0.0        4.7       0.0
   shift  FF      5290.1     0.0        -13.6     -281.2

The func hold at FF is met now (-9.5 ps on the third pass). Shift at FF
still misses inside the slices, on the first stage of the converter-domain
synchronizers (``u_slice2/u_buffer.u_read_sync`` here, -13.6 ps). The
third pass's data show why no trim at the top can meet it: in shift mode the
scan clock reaches a slice's ``clk_dsp`` pin through the trunk, the
regional gate and the branch, and its ``clk_adc`` pin through the scan spine
and the converter's test mux. The two paths share only the root gate, so
the 5% derates on about 220 and 260 ps of separate path cost about 24 ps at
FF in each direction, while the slice alone has 30.3 ps of hold on its
``clk_dsp`` to ``clk_adc`` synchronizers and 18.4 ps the other way at FF.
On the third pass the two directions summed to -9.2 ps in ``u_slice3``
(-14.1 and +4.9) and -5.8 ps in ``u_slice0`` (+5.4 and -11.2).

``clk_dsp`` across both levels reaches 449.6 to 515.6 ps at SS (skew 65.9
ps) and 277.6 to 347.7 ps at FF (70.1 ps); the regional gates 225.6 ps at
SS, within 3.7 ps, and 143.9 ps at FF, within 4.0 ps; every one of the 177
clock-gate enables is met (worst setup +19.4 ps at ``_54703__copy_3`` at
SS, worst hold +56.0 ps at FF); ``clk_adc`` skew is 14.4 ps at SS. The
reports are in ``runs/reports/``.

Hold buffers by class (``flow/top/hold_classes.tcl`` on the finish stage's
database):

.. list-table::
   :header-rows: 1

   * - class
     - third pass (route stage)
     - fourth pass (finish)
   * - slice outputs to E6
     - 208
     - 422
   * - slice outputs to the decision gather
     - 65
     - 74
   * - slice outputs to other endpoints
     - 36
     - 42
   * - scan hops within one clock tree
     - 284
     - 282
   * - scan hops between clock trees
     - 39
     - 41
   * - from input ports
     - 134
     - 135
   * - between clock domains, shift mode only
     - 197
     - 242
   * - other, within one domain
     - 716
     - 1,001
   * - all
     - 1,679
     - 2,239

The global route's repair added 941 (505 on the third pass), 421 of them on
slice outputs into the E6 registers; their cause was not analysed in this
pass.

Not checked or left open
------------------------

* ``slack``: hold -1.9 ps at ``fec_freeze`` in shift mode at FF, in
  ``signoff/pending`` with its cause. The fix is to read the SPEF before the
  constraints in the tree, route, finish and ECO sessions, then repair it in
  the ECO stage.
* Flat shift hold at FF inside the slices (-13.6 ps); the fix belongs in the
  slice or in the top's scan clock, and neither is built.
* The boundary check, the hand-off and its check, and the scan shift bench
  were not run on this layout.
* The ECO stage routed both sessions over the whole die.
