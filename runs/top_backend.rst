Top: first pass from placement to detailed routing
==================================================

``make THREADS=4 top-backend`` took the top with the 68 um spine
(``top_global_route``, last section) through scan stitching, the trunk, the
clock tree, shift-mode hold and routing, on the routed slice's views of
``slice_final``. The stage scripts are those of commit 8c075be (the route
stage's input hash matches that commit's ``flow/top/route.tcl``), except
that the tree stage ran with the working copy of ``flow/top/cts.tcl`` just
before that commit, which put LVT instead of SLVT buffers in the delay lines
and differed in no other command. Both copies were run on the same placed top:
the committed one gave 475 to 529 ps and 53.7 ps of skew at SS after the
repair, this one 490 to 541 ps and 50.7 ps. A second run with the committed
copy was stopped in detailed routing, because two detailed routes of about
20 GB each left too little memory for the machine.

Stitching
---------

Chain 16 has 5,455 ``clk_dsp`` flops and chain 17 has 543 ``clk_fab``
flops, each cut at the median height of its own flops. Setup at SS went from
+1.4 ps to -5.5 ps with placement parasitics.

Clock tree
----------

The trunk reached the ten regional gates at 241.3 ps with 1.0 ps of spread
at SS, and 147.6 ps with 1.2 ps at FF. After the tree, the balance and the
repair (``cts_tree_after_repair.rpt``, late arrival with the OCV derate):

.. code-block:: text

   gates SS  latest  242.9 (limit 260)  spread   1.6 (limit 25)
   gates FF  latest  148.2 (limit 260)  spread   1.7 (limit 25)
   clk_dsp both levels FF  insertion  309.6 to  352.1  skew   42.5  (limits 595, 100)
   clk_dsp both levels SS  insertion  490.3 to  541.0  skew   50.7  (limits 595, 100)
   SS  setup_wns_ps     5.6  setup_tns_ps      0.0  hold_wns_ps    15.9  hold_tns_ps      0.0
   FF  setup_wns_ps   110.8  setup_tns_ps      0.0  hold_wns_ps    14.3  hold_tns_ps      0.0

The repair added 5,819 hold buffers in func mode and the shift stage 797
more, so the top has 46,003 cells after the tree (37,363 placed). Shift-mode
hold ended at +12.4 ps (SS) and +10.1 ps (FF).

Global route
------------

No overflow and no antenna violation. Setup was -116.4 ps (TNS -8.5 ns) at
SS on global-route parasitics before the repair and -1.1 ps (TNS -2.5 ps)
after it, within the -20 ps floor for detailed routing. Hold was +15.0 ps at
FF. The repair added 725 hold buffers. On global-route parasitics the tree
moved towards its limits:

.. code-block:: text

   clk_dsp both levels SS  insertion  489.0 to  575.5  skew   86.5  (limits 595, 100)
   clk_dsp both levels FF  insertion  291.3 to  355.5  skew   64.2  (limits 595, 100)

The latest group is the training flops (534.7 ps mean at SS), and the
earliest the ungated regions (489.0 ps at their first flop), whose trees
spread over 62.7 ps.

Detailed route
--------------

.. code-block:: text

   iteration    violations    elapsed
   0            14,484        24 min (with three other runs on the machine)
   1            about 2,000   45 min
   2            about 1,000   8 min
   3 and on     3             stubborn tiles, about a minute each

The three markers left are ``Rect Only`` on M4. Detailed routing runs up
to 64 iterations by default, and the three markers stayed, so the run was
stopped in its 21st pass, two hours after the route stage started, without
writing its database. The route and finish stages now count such markers
and go on to the GDS, so that sign-off shows them. The main route is cut at
20 passes and the reroute in the finish stage at eight.

Not done in this run: the finish stage, the GDS and views of the top, the
whole sign-off run of the top, the scan shift bench on the final netlists
and the project's own checks on them (flat timing, insertion and skew over
both levels, gate and enable reports).
