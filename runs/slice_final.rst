Slice: the frozen RTL at its final outline
==========================================

The slice was rebuilt from a clean build folder with the RTL frozen at
dff915d and the outline grown from 83.304 um to 85.992 um:
``make THREADS=4 slice-place`` and then
``make -f flow/backend.mk slice-backend`` (four threads), followed by
``signoff run signoff/srx_slice.toml --record -j 4``. The flow scripts are
those of commit 2cdedb2. Synthesis to views and the scan shift simulation
took 55 minutes while other runs shared the machine, and sign-off 13.

The first routed slice had grown 12.5% from synthesis to routing and sat at
61.3% against the 58% target. The new side comes from that growth, and the
rebuild measured it again at 12.8%, so utilization is now within the target.

.. image:: slice_final.png

.. list-table::
   :header-rows: 1

   * - figure
     - 83.304 um (``slice_signoff``)
     - 85.992 um (this run)
   * - synthesized cells
     - 28,443
     - 28,082
   * - cell area after synthesis, with taps
     - 3,550.7 um2
     - 3,540.7 um2
   * - routed cells, cell area (sign-off)
     - 3,994.8 um2
     - 30,433, 3,963.5 um2
   * - utilization (sign-off)
     - 61.3%
     - 57.0%
   * - setup slack, func SS
     - +7.7 ps
     - +9.5 ps
   * - hold slack, func FF
     - +12.7 ps
     - +12.9 ps
   * - clk_dsp tree SS: latency, skew
     - 158 ps, 23 ps
     - 154 ps mean (149 to 161), 12.4 ps
   * - clk_adc tree SS: latency, skew
     - not recorded
     - 162 ps mean (156 to 167), 10.8 ps
   * - SLVT share (routed)
     - 18.6%
     - 15.4%
   * - power (workload), static IR drop
     - 9.94 mW, 0.31%
     - 9.87 mW, 0.28%
   * - DRC markers after routing
     - 0
     - 0

Sign-off's summary:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 165 s
   PASS  corners      11 of 11 items passed, 165 s
   PASS  crossings    9 of 9 items passed, 167 s
   PASS  routing      5 of 5 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 667 s
   PASS  drc          3 of 3 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 794 s
   SIGNOFF PASS srx_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The scan shift simulation of the final netlist passed both chains (1,886
``clk_dsp`` and 706 ``clk_adc`` flops). Mutants of the slice RTL are 86.7%
of all and 75% of the control mutants caught, with eight survivors named in
the report, all in the elastic buffer, its reset synchronizer and the slice
reset.

Not checked here: the slice in the top's flat timing, and the clock
insertion across both levels, which need the routed top.
