Top: trial global route and the spine
=====================================

``make top-global-route`` routes the placed top globally on M2 to M7, with
the platform's 0.25 layer adjustment, ten overflow iterations, and the two
nets of over 1,000 pins (the untreed ``clk_dsp_trunk`` and the unbuffered
``scan_en``) left out. ``flow/top/spine_cut.tcl`` counts the signal nets
with pins on both sides of north-south lines through the middle of each
column and channel, and of one line 4 um inside the east end of column 1
(``west``, just west of the centre channel). It names the bus of each net
by following the logic from the net to the registers, slice pins and ports
at either end. ``flow/top/congestion_map.py`` draws the router's congestion
report (grey squares are the slices, red is two or more tracks over). All
runs are at ``TAPS`` = 2, with 8 threads, or two runs of 4 threads sharing
the same 8 cores.

Before
------

The first trial gave 33,197 overflow, almost all at the spine centre, and
about 1,890 nets across the middle of the spine against the plan's 860.

.. image:: top_global_route.png

Nets across each line, by bus (x in um):

.. code-block:: text

   cut                        col0   ch01   col1   west   ch12   col2   ch23   col3
   x (um)                     71.7  119.3  167.0  204.6  214.6  262.3  309.9  357.6
   tap broadcast               194    233    333    224    219    312    215    192
   gradient to E6              207    371    438    469    434    399    205    167
   reduction E6 to E7           17     90    314    531    587    549    323     75
   sums E7 to accumulator        0      0    178    248    271    129      0      0
   decisions                     7     16     31     32     33     41     49     57
   error                         8     36     42     32     32     24     16      8
   reference                    60     49     40     33     33     24     17      9
   preset and snapshot         107     58    169    156    121      0      0      0
   neighbour                     0     40      0      0     40      0     40      0
   scan                         30     26     21     17     17     13      9      4
   control and status          158    159    129    102    101     49     36     27
   total                       788   1078   1695   1844   1888   1540    910    539

Cause
-----

The count is twice the plan's for three reasons, the first by far the
largest.

* Synthesis merges the eight-way sum of each tap into one carry-save tree.
  Yosys gathers the pair, half and total additions of
  ``srx_gradient_reduce`` into one multi-operand adder, and its compressor
  tree mixes bits of all four columns at the first level. No adder in the
  netlist adds column 0 into column 1, so no half is ever reduced before
  the centre. To make the E6 to E7 cycle, the placer pulled the column
  registers towards the middle (the E6 registers of column 0 have a median
  x of 205 to 250 um, while slices 0 and 7 end at 113 um) and carried raw
  7-bit gradients along the spine: 469 gradient and 531 reduction nets at
  the west line, against 288 half sums in the plan.
* The E7 sums and the accumulators were spread from 121 to 299 um, so 248
  sums and 156 accumulator, preset and snapshot nets crossed the same line.
* Repair buffered the tap broadcast as separate trees, so a tap bit crossed
  column 1 up to twice (333 nets for 192 bits).

The decisions, error and reference buses (32 or 33 each) and the control
nets match the plan.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - nets across ``west``
     - overflow
     - WNS / TNS at placement (ps)
     - WNS / TNS after global route (ps)
   * - before
     - 1,844
     - 33,197
     - +3.0 / 0
     - -251 / -23,817
   * - E6 fenced at each column, accumulators fenced at the centre,
       explicit tap broadcast
     - 2,194
     - 128,503
     - -192.7 / -3,640
     - -1,131 / -132,952
   * - ``keep`` on the pair and half sum wires (a copy of the RTL)
     - 2,541
     - 203,021
     - -359.1 / -41,762
     - -1,285 / -183,307
   * - accumulators fenced at the centre, explicit tap broadcast
     - 1,793
     - 65,269
     - -85.4 / -7,775
     - -659 / -102,149
   * - explicit tap broadcast only, one buffer per half
     - 1,706
     - 12,784
     - -12.1 / -17.1
     - -240 / -17,137
   * - explicit tap broadcast, with a repeater per outer column
     - 1,661
     - 8,769
     - +0.6 / 0
     - -177 / -17,658

The runs with fences placed each group in a band across the middle of the
spine, in regions that the global placer and the legalizer both keep.
Fencing the column registers with a merged tree sends every raw gradient
bit to the centre (1,222 reduction nets at ``west``), and fencing the
accumulators crowds the tree around the fence. The ``keep`` attribute on
the intermediate sums did not hold the structure: Yosys kept the kept
wires with their own adders (5,200 more cells) and still built the merged
tree from the column registers.

After
-----

The committed flow is the last row above: the tap broadcast built by
``flow/top/spine.tcl`` and no fences, on the committed netlist. Each tap
bit has a kept buffer per half at the centre, which drives the inner
column and a kept repeater in the channel to the outer column. The
overflow drops from 33,197 to 8,769, setup at placement is +0.6 ps
(``acc`` +0.6, ``e7_sum`` +2.5) and after global route -177 ps against
-251 (TNS -17.7 ns against -23.8 ns). The whole run took 12 minutes.

.. image:: top_global_route_2.png

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        891324   284881     31.96%       8 /  1 / 5001
   M3       1138506   223488     19.63%       1 /  5 / 422
   M4        864965   273187     31.58%       4 /  0 / 2607
   M5        841208    92215     10.96%       1 /  4 / 25
   M6        550103   140423     25.53%       2 /  0 / 713
   M7        553515     2278      0.41%       0 /  1 / 1
   Total    4839621  1016472     21.00%      16 / 11 / 8769

.. code-block:: text

   cut                        col0   ch01   col1   west   ch12   col2   ch23   col3
   x (um)                     71.7  119.3  166.9  204.6  214.6  262.2  309.9  357.5
   tap broadcast               192    195    211    203    204    257    191    192
   gradient to E6              186    312    514    514    483    434    232    177
   reduction E6 to E7           39    148    369    467    524    419    378     64
   sums E7 to accumulator        0      0    118     97     67     62     16      0
   decisions                     8     16     32     32     32     38     48     56
   error                         7     19     40     32     32     24     16      8
   reference                    62     49     41     33     33     25     17      9
   preset and snapshot         105     60     69    149    179    136      0      0
   neighbour                     0     40      0      0     40      0     40      0
   scan                         29     24     21     17     17     13      9      4
   control and status          166    168    108    117    115     97     37     26
   total                       794   1031   1523   1661   1726   1505    984    536

The tap bits cross the channels about once each (191 to 195). The counts
inside a column run higher, because the inner net takes the pins of both
slices of the column, which the R180 copy mirrors. The cut is still 1,661
nets at ``west``, because the merged tree still carries about 980 gradient
and reduction nets there. At 25.7 bus tracks a micron on M4 and M6 that
needs a spine of 67 um, against 40 um. The specification's Floorplan
section now gives that derivation and keeps 40 um on the condition that the
netlist keeps the column adders.

With a single buffer per half (the row before), a net spans about 600 um
(116 fF) and reaches the far slice pins with 1,431 ps of slew, though with
110 ps of slack. The repeater halves that, but the worst ``tap_in`` pin
still sees 776 ps of slew at placement, which is not yet checked against
a limit.

Synthesis with Yosys's ``alumacc`` left out, run in a copy of the synthesis
script, keeps the column adders: 923 reduction cells mix the two halves,
against 7,085 with the merged tree, and the top has 32,394 cells instead of
33,654. With the column and centre fences at 50% density that netlist
reached detailed placement once (-156.6 ps before repair) and stopped on a
locked spine register that repair had widened, which the flow now spaces as
it does the freeze register. The two attempts after that, with the fences
at 40% density and an east-head fence for the FEC outputs, and one run of
the committed netlist with only the east-head fence, ended with the global
placer diverging. The
fenced flow has therefore not been measured to the end, and the east-head
fence was taken out again.

What remains open:

* the reduction has to keep its columns through synthesis (the pair, half
  and total adds as separate adders, for example with ``alumacc`` left out
  for the top or with each adder held as its own module), before the
  fences and the 40 um spine can be judged;
* the global placer's divergence with fences;
* the FEC output registers, which met in the last run but missed by
  12.1 ps in the one before, and should be held in the east head once a
  fence or a locked place for them holds;
* the slew on the tap broadcast (776 ps), which wants a stronger buffer or
  a repeater per slice pair;
* the routing-layer adjustment was left at 0.25 on every layer, since the
  overflow follows the net count and not the derate.

Not done or not checked: detailed routing, the two large nets, timing with
clock trees, hold, and a wider spine, which was derived but not built.

A later trial put each pair and half add in a module of its own marked
``keep_hierarchy`` (not committed). The top's synthesis still flattened it:
the netlist came out flat with 35,164 cells, and the spine stage found
7,315 reduction cells (908.7 um2) mixing the halves, so the fences stayed
off. The run was stopped at global placement. Holding the columns needs a
change in the synthesis script itself.

A third trial (not committed) elaborated the top with read_slang's
``--best-effort-hierarchy``, put each pair and half add in a module of its
own marked ``keep_hierarchy`` through ``synth`` and flattened after it. That
held the columns: the netlist had 32,103 cells (33,654 before), and the
spine stage found only 977 reduction cells (135.1 um2) mixing the halves,
so the fences were placed. Global placement with the fences then diverged
(GPL-0305 at iteration 3,150, overflow 0.73), as it had on the netlist
without ``alumacc``. The next round needs that synthesis together with
fences that the placer can meet (wider bands or a lower target density in
them), judged at global placement before the route.

Wider spine
-----------

With the netlist still merging the reduction, the spine was grown to the
68 um that the cut needs (``TOP_SPINE`` = 68, commit 2cdedb2), on the
routed slice's views at 85.992 um. The die is now 423.984 x 249.984 um.
``make THREADS=4 top-global-route`` then routed globally without overflow,
in the same trial settings as above. Setup was +1.4 ps at placement and
-37.5 ps after global route (TNS -3.0 ns), against -177 ps and -17.7 ns at
40 um.

.. image:: top_spine.png

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1243013        314816           25.33%             0 /  0 /  0
   M3             1570282        217941           13.88%             0 /  0 /  0
   M4             1201583        261189           21.74%             0 /  0 /  0
   M5             1168598        111937            9.58%             0 /  0 /  0
   M6              759967         99201           13.05%             0 /  0 /  0
   M7              765444          1077            0.14%             0 /  0 /  0

.. code-block:: text

   cut                        col0   ch01   col1   west   ch12   col2   ch23   col3
   x (um)                     73.0  122.0  171.0  210.0  219.9  268.9  317.9  366.9
   tap broadcast               192    194    216    201    200    193    191    192
   gradient to E6              217    390    483    570    547    468    396    205
   reduction E6 to E7            8     58    266    388    421    322     64     22
   total                       764   1019   1398   1636   1681   1180    821    521

The cut west of the centre carries 1,636 nets against about 1,750 bus
tracks in 68 um. A run at 68 um on the earlier placed slice views (83.304 um)
gave the same result: no overflow and -51.4 ps after global route.

The outline is now 1.70 to 1, against the plan's "about 2 to 1", because
only the spine grew. We keep it, since a wider die would add only empty
area, and list it as a miss of the floorplan check.
