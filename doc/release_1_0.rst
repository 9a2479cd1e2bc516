Mansfield-SRX release 1.0
=========================

Release 1.0 of Mansfield-SRX is the hard block ``srx_top`` with its eight
``srx_slice`` partitions, as built by ``make signoff`` from commit 957a626
in a clean checkout with ``build/`` empty. The run, its wall times and its
figures are recorded in runs/release_1_0.rst.

Both levels are signed off: ``signoff run signoff/srx_slice.toml
--release`` and ``signoff run signoff/srx_top.toml --release`` each gave
SIGNOFF PASS on the layouts of that run. An earlier build of release 1.0
(commit e73a5d4, runs/release_1_0_rc1.rst) failed the top's ``electrical``
check on clock-path slew; the top's trunk, tree, finish and ECO stages
were changed after it, and the release was built again.

Contents
--------

``make handoff`` writes the following for each level into
``build/<level>/handoff``, with a readme that lists the files and the
figures of each session that read them back.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - layout; the top's holds the slices' layout and empty SRAM cells
   * - ``<level>.lef``
     - abstract with pins and obstructions
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of func mode, one corner a file
   * - ``<level>.v``
     - final netlist with scan
   * - ``<level>.spef``
     - extracted parasitics (one set serves every corner)
   * - ``<level>.<mode>.<corner>.sdc``
     - constraints of func and shift mode at SS, TT and FF, written out
       resolved

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - ``clk_dsp`` period
     - 0.888 ns
     - met at SS in both levels: setup +11.5 ps (slice), +10.2 ps (top)
   * - hold at FF
     - 0
     - +13.0 ps (slice), +3.7 ps (top, shift mode); flat across both levels
       +4.1 ps
   * - ``clk_dsp`` insertion and skew across both levels
     - 595 ps, 100 ps
     - 535.9 ps, 92.5 ps (SS)
   * - regional gate outputs, latest and spread
     - 260 ps, 25 ps
     - 233.2 ps, 3.4 ps (SS)
   * - ``clk_adc`` skew
     - 80 ps
     - 14.5 ps (SS)
   * - static IR drop of the top, a rail
     - 2%
     - 1.10%
   * - power of the block, workload at TT
     -
     - 121.9 mW
   * - outline
     - about 2 to 1
     - 423.984 x 222.000 um
   * - cells placed
     -
     - 30,414 a slice, 40,758 in the top

Known limits
------------

* The slices' views are optimistic against flat timing at the block's
  boundary: up to 7.6 ps on hold and 20.4 ps on setup at slice outputs,
  46.1 ps on the neighbour buses (the own check ``boundary-timing`` fails).
  Flat timing of both levels is met; the causes are in the README.
* The top's least hold margin is 3.7 ps, shift mode at FF, at
  ``fec_freeze``.
* The SRAM has a typical timing view only and no layout in the PDK, so
  figures through it are estimates, and the chip's DRC and LVS need a real
  memory in its place.
* The other limits are listed in Mansfield-SRX integration notes, Known
  limits, and the open items in the README.
