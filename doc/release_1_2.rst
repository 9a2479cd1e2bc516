Mansfield-SRX release 1.2
=========================

Release 1.2 of Mansfield-SRX is the hard block ``srx_top`` with its eight
``srx_slice`` partitions, built by ``make signoff`` from a clean checkout
with ``build/`` empty. The build ran in two parts in one build folder: from
a97e09f up to the top's shift-mode ECO, and from 51b9fc2 (same RTL,
constraints and flow) on, with the make file reusing the finished stages by
their content hashes. The runs, their wall times and their figures are
recorded in runs/taps4_snapshots.rst.

Both levels are signed off: ``signoff run signoff/srx_slice.toml
--release`` and ``signoff run signoff/srx_top.toml --release`` at 51b9fc2
each gave SIGNOFF PASS (28 and 30 checks) on the layouts of
that build, and every step of ``make signoff`` passed, the project's own
checks included.

Changes against release 1.1
---------------------------

* RTL: a SNAPSHOT copies the accumulators at every ``TAPS`` that the
  specification accepts. At ``TAPS`` 4 it wrote zeros, since the snapshot
  read compared the accumulator index with a count cast to six bits. The
  comparison is now made in ``int``. At ``TAPS`` 2, the delivered value,
  the top's synthesis netlist is byte-identical to release 1.1's, and the
  slice's sources did not change.
* The bench has a run, ``snapshots``, that reads snapshots back; CI runs it
  at ``TAPS`` 4.
* The layouts were built again from that netlist with release 1.1's flow,
  and sign-off's recorded figures equal release 1.1's.

Contents
--------

As in release 1.1: ``make handoff`` writes for each level into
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
     - release 1.2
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
   * - slice views against flat timing
     - within 3 ps or pessimistic
     - pessimistic in every class, -10.7 to -0.2 ps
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

* The top's hand-off Liberty is 3.6 ns pessimistic at ``hresetn`` (it
  shows a setup miss of 2.3 ns at SS where flat timing has +1.3 ns, as
  measured on release 1.1).
* The slice's setup margin is 3.8 ps at SS.
* The SRAM has a typical timing view only and no layout in the PDK, so
  figures through it are estimates, and the chip's DRC and LVS need a real
  memory in its place.
* The other limits are listed in Mansfield-SRX integration notes, Known
  limits, and the open items in the README.
