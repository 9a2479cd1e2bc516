Slice ports: one buffer at every pin
====================================

Release 1.0's slice views were optimistic at the top where an output's
driver sat far from its pin. Nine output nets had more than 1 kOhm between
driver and pin (``eb_depth[0..4]``, ``eb_ready``, ``nbr_out[2]``,
``nbr_out[4]``, ``dec_out[7]``), because global placement had put the
elastic buffer's and the neighbour bus's repair buffers deep in the core.
A view folds that wire into its arc and its pin's load, so the top's first
buffer saw a sharper edge than flat timing gave it.

We changed three stages of the slice (commits 81673a8, 8801fd5):

* The floorplan puts a soft placement blockage four rows deep behind each
  edge's run of pins. Rows under the north pins had been about 90% full at
  the tree stage, so a cell placed at its pin was legalized up to 5.6 um (about
  20 rows) away in a first try without the bands.
* The tree stage takes the blockages away and gives every port but the
  clocks exactly one buffer at its pin: a lone buffer or inverter already on
  the port's net is moved there (271 ports), the other 279 get a new
  BUFx2. The nets between pin and buffer are marked dont-touch, because the
  first try without that let the hold repair put its buffers on the pin side
  (``adc_data[6]`` reached ``hold3474`` over 540 Ohm). Each clock's tree root
  is moved to its pin (``clk_dsp`` had 824 Ohm to ``clkbuf_0_clk_dsp``),
  and ``clk_adc``, whose tree had two roots, gets one new BUFx12 there.
* The finish stage recovers from the router's DRT-1231 stop as the top's
  does. The new layout met it at ``u_buffer.memory[5][28]`` (SI) in the
  third pass of the reroute after the threshold swaps. The second attempt
  routed clean.

``flow/slice/port_resistance.py`` reads the final SPEF and gives, for every
port, the resistance from the pin to the farthest cell on its net. The
finish stage now writes it as ``port_resistance.rpt``.

Build
-----

The slice was built from its floorplan in ``build/`` with ``THREADS=6``
and ``BACKEND_THREADS=6`` (8 for the finish stage and the views), at commit
8801fd5 with the view derates of efed640. The release uses 14 threads, so
its layout will differ in detail from this one.

.. code-block:: text

   release 1.0 (957a626)                          this build
   ports 552                                      ports 552
   largest_ohm 2368.7 eb_depth[1]                 largest_ohm 293.7 adc_data[2]
   over_300_ohm 184                               over_300_ohm 0
   over_1000_ohm 9                                over_1000_ohm 0
   eb_depth[1]  O  2368.7 ohm  10.36 fF place77   adc_data[2]  I  293.7 ohm  0.79 fF port_buffer_adc_data_2_
   eb_depth[2]  O  2239.0 ohm  10.44 fF place76   adc_data[14] I  279.6 ohm  1.14 fF port_buffer_adc_data_14_

The views stage's clock spread (``flow/slice/clock_spread.tcl``) now finds
the views' arcs within 0.1% to 1.8% of the slice's nominal timing at SS,
where release 1.0's lay up to 16% below it. The arrival against the arc then
reaches 1.1001 at ``grad_out[127]`` (SS), just above the 1.100 of the first
derate pair, so the derate is now taken from the wider of the spread and the
arrival against the arc (commit efed640; pair 0.895 and 1.110):

.. code-block:: text

   corner  nominal to arc    early to arc         late to arc           derates      verdict
   SS      1.0012 to 1.0181  0.9058 nbr_out[1]    1.1001 grad_out[127]  0.895 1.110  PASS
   TT      1.0013 to 1.0160  0.9083 nbr_out[1]    1.0922 grad_out[204]  0.900 1.100  PASS
   FF      1.0015 to 1.0143  0.9134 nbr_out[15]   1.0838 grad_out[204]  0.905 1.090  PASS

.. list-table::
   :header-rows: 1

   * - slice
     - release 1.0
     - this build
   * - largest driver-to-pin resistance
     - 2,368.7 Ohm (``eb_depth[1]``)
     - 293.7 Ohm (``adc_data[2]``)
   * - ports over 300 Ohm / over 1 kOhm
     - 184 / 9
     - 0 / 0
   * - cells (final)
     - 30,414
     - 30,284
   * - utilization (``check-utilization`` on the final database)
     - 56.94%
     - 56.61%
   * - SLVT share
     - 15.4%
     - 15.5%
   * - flow's final setup SS / hold FF
     - +10.2 / +12.9 ps
     - +7.6 / +13.8 ps
   * - clock spread check
     - FAIL (1.260 of the arc)
     - PASS at SS, TT and FF

.. image:: slice_ports.png

Boundary check
--------------

The slice's pins did not move, so release 1.0's top can be timed with this
slice. We ran the boundary check's eight sessions (``make -f flow/checks.mk
check-boundary-timing`` with ``CHECK_TOP_*`` on release 1.0's final top and
``CHECK_SLICE_*`` on this slice, constraints of commit d37740b). It passed:
every row is within its 3 ps tolerance, and all but three are pessimistic.
Largest difference, views minus flat, in ps:

.. code-block:: text

   class        check  mode   SS     FF       class        check  mode   SS     FF
   to_spine_e6  setup  func   -10.4  -6.4     into_slice   setup  func   0.1    -1.1
   to_spine_e6  hold   func   -3.0   -2.8     into_slice   hold   func   -1.6   -0.6
   to_gather    setup  func   -10.1  -6.2     neighbour    setup  func   -5.6   -6.4
   to_gather    hold   func   -3.0   -2.9     neighbour    hold   func   -4.1   -3.6
   to_other     setup  func   -10.4  -6.4     scan         setup  shift  -12.1  -14.9
   to_other     hold   func   -3.0   -2.9     scan         hold   shift  -1.7   1.6

On release 1.0's own slice the same check failed at 44 rows, up to 20.4 ps
on setup at slice outputs and 46.1 ps on the neighbour buses. This does not
stand for the next build's top, which is placed and repaired on the new
views. The top's hold repair no longer adds its own 0.78 early derate at the
slices (commit d37740b), since with the view derates every hold row of
func mode above is pessimistic, by 2.8 to 3.0 ps at the outputs into the
top.

Sign-off
--------

``signoff run signoff/srx_slice.toml -j 2 --out build/signoff_trial/srx_slice``
on this build passed 27 checks and failed ``record`` alone, whose figures
are release 1.0's until a ``--record`` run writes the new layout's (wire
length 130,370 um against 133,320 um recorded). Worst setup is +3.8 ps at SS
(``tap_in[105]`` to ``taps[105]``, an input now behind its port buffer;
release 1.0: +11.5 ps), worst hold +10.7 ps, power 9.95 mW (9.87 mW).

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 1.3037e+05, recorded as 1.3332e+05 (within 2.67e+03)
   SIGNOFF FAIL srx_slice (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not run on this build: the slice's scan shift bench and its hand-off.
