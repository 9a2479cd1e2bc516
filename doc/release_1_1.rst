Mansfield-SRX release 1.1
=========================

Release 1.1 of Mansfield-SRX is the hard block ``srx_top`` with its eight
``srx_slice`` partitions, as built by ``make signoff`` in a clean checkout
with ``build/`` empty, its last run at commit 269576f. The runs, their wall
times and their figures are recorded in runs/release_1_1.rst. The RTL is
that of release 1.0.

Both levels are signed off: ``signoff run signoff/srx_slice.toml
--release`` and ``signoff run signoff/srx_top.toml --release`` each gave
SIGNOFF PASS (28 and 30 checks) on the layouts of that build.

Changes against release 1.0
---------------------------

* Every slice port meets one buffer at its pin, and each slice clock its
  tree's root, so that the views' arcs end where the top's wires begin:
  293.7 Ohm at most between a pin and its driver (2,368.7 Ohm in 1.0).
* The top's constraints derate the slice views' arcs by the slice's own
  early and late clock spread (0.895 and 1.110), measured at each corner.
* The top's clock tree is balanced on global routes, the E6 pair registers
  have feeds and a latency goal of their own, the top's crossing registers
  take the slice's shift-mode hold exception, and the scan chains run in
  tree-leaf order: 1,454 hold buffers in the top (3,834 in 1.0), and
  ``clk_dsp`` skew across both levels 61.1 ps at SS (92.5 ps).
* The top's hand-off Liberty is written from flat timing of both levels,
  with an early Liberty for each corner as the min library.

Contents
--------

As in release 1.0: ``make handoff`` writes for each level into
``build/<level>/handoff`` the GDS, the LEF, the timing models at SS, TT and
FF (the top's also as ``_early`` min libraries), the final netlist, the
SPEF and the constraints of both modes at each corner written out resolved,
with a readme that lists the files and the figures of each session that
read them back.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
   * - ``clk_dsp`` period
     - 0.888 ns
     - met at SS in both levels: setup +3.8 ps (slice), +9.9 ps (top)
   * - hold at FF
     - 0
     - +10.7 ps (slice), +5.0 ps (top); flat across both levels +5.0 ps
   * - ``clk_dsp`` insertion and skew across both levels
     - 595 ps, 100 ps
     - 509.5 ps, 61.1 ps (SS)
   * - regional gate outputs, latest and spread
     - 260 ps, 25 ps
     - 220.9 ps, 4.3 ps (SS)
   * - ``clk_adc`` skew
     - 80 ps
     - 12.1 ps (SS)
   * - static IR drop summed at a slice's pins, a rail
     - 3%
     - 1.06% VDD, 1.12% VSS
   * - power of the block, workload at TT
     -
     - 122.5 mW
   * - outline
     - about 2 to 1
     - 423.984 x 222.000 um
   * - cells placed
     -
     - 30,284 a slice, 38,432 in the top

Known limits
------------

* The own check ``boundary-timing`` failed in the release's ``make
  signoff`` on one row (14.2 ps at ``u_slice1/eb_error``), which came from
  the check reading a vertex slack at the view's pin; with the check
  reading paths it passes on the release's layouts, run by hand. No full
  ``make signoff`` has run with that check.
* The top's hand-off Liberty is 3.6 ns pessimistic at ``hresetn`` (it
  shows a setup miss of 2.3 ns at SS where flat timing has +1.3 ns).
* The slice's setup margin is 3.8 ps at SS.
* The SRAM has a typical timing view only and no layout in the PDK, so
  figures through it are estimates, and the chip's DRC and LVS need a real
  memory in its place.
* The other limits are listed in Mansfield-SRX integration notes, Known
  limits, and the open items in the README.
