Mansfield-SRX release 1.0
=========================

Release 1.0 of Mansfield-SRX is the hard block ``srx_top`` with its eight
``srx_slice`` partitions, as built by ``make signoff`` from commit e73a5d4
in a clean checkout. The run, its wall times and its figures are recorded
in runs/release_1_0.rst.

The slice is signed off: ``signoff run signoff/srx_slice.toml --release``
gave SIGNOFF PASS. The top is not: ``signoff run signoff/srx_top.toml
--release`` passed every check but ``electrical``, where four pins are over
the 320 ps slew limit at SS (367.8 ps at worst) and one at TT and FF. The
top's layout is complete and its timing is met in both modes at every
corner, so the views and hand-off below can be used for floorplanning and
timing of the chip, but not for tape-out.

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
     - met at SS in both levels: setup +11.5 ps (slice), +7.9 ps (top)
   * - hold at FF
     - 0
     - +13.0 ps (slice), +4.1 ps (top); flat across both levels +4.1 ps
   * - ``clk_dsp`` insertion and skew across both levels
     - 595 ps, 100 ps
     - 532.4 ps, 87.8 ps (SS)
   * - regional gate outputs, latest and spread
     - 260 ps, 25 ps
     - 232.2 ps, 3.4 ps (SS)
   * - ``clk_adc`` skew
     - 80 ps
     - 14.5 ps (SS)
   * - static IR drop of the top, a rail
     - 2%
     - 1.07%
   * - power of the block, workload at TT
     -
     - 121.8 mW
   * - outline
     - about 2 to 1
     - 423.984 x 222.000 um
   * - cells placed
     -
     - 30,414 a slice, 40,061 in the top

Known limits
------------

* The top's clock-path slew at four pins (above).
* The SRAM has a typical timing view only and no layout in the PDK, so
  figures through it are estimates, and the chip's DRC and LVS need a real
  memory in its place.
* The other limits are listed in Mansfield-SRX integration notes, Known
  limits, and the open items in the README.
