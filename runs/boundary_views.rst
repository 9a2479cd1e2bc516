Boundary timing of release 1.0 with derated views and fixed scan references
============================================================================

We ran the boundary check's sessions (``flow/checks/boundary_timing.tcl``,
OpenSTA, one thread a session) again on release 1.0's final databases, with
the constraints and views of this branch, and judged them with
``flow/checks/judge.py`` at its 3 ps tolerance. The layouts are release
1.0's, so nothing here needs a new build. Three changes were made in turn:

* A: derates on the slice views' arcs in the top's constraints, 0.890 early
  and 1.100 late (commit bde4c8a, specification, Slice views at the top).
* B: the ``clk_adc`` scan chains' ports of the top count from their clock
  at the port in func mode (commit fa04de0).
* C: the views' hold checks at the inputs also taken with the slice's port
  driver on its clock pins (commit e7a1af6). The three views were written
  again from release 1.0's slice by ``flow/slice/views.tcl``.

The views sessions were run for every mode and corner after each change.
The flat sessions of func mode were run again after B, because B changes
their constraints. The flat sessions of shift mode are release 1.0's own,
since neither change reaches them (the derates name the views' cells,
which flat timing does not read).

Slice clock path
----------------

The view's clock to output arc is the slice's nominal late timing at an
ideal clock edge, and the top derated it by 5% each way. Inside the slice
the early and late edges part by more, because the tree's pins load the
early and late edges differently. Flat timing gives 224.3 ps late from
``u_slice1/clk_dsp`` to ``grad_out[112]`` at func SS, where the view's arc
of 211.6 ps derated by 5% gave 222.1 ps. The slice's own measurement
(``flow/slice/clock_spread.tcl``) gives the early and late factors of the
table in the specification. With them the ``to_spine_e6`` and
``to_gather`` rows and the neighbour hold rows went from up to 10.0 ps
optimistic to 2.1 to 7.3 ps pessimistic, and the shift-mode scan hops
(``scan_out`` into the top's scan ports) from 13.5 ps to 1.2 ps.

Scan pins
---------

The scan rows of func mode were the top's port budgets, not the views. The
ports of chain 2s+1 were timed from ``at_mean_arrival clk_adc<s>``, and
every ``clk_adc`` flop lies inside a slice. The register picked depends on
how a session reads the slices:

.. code-block:: text

   session                     clk_adc5 reference                      early    late (ps, func SS)
   flow and hand-off           none, the clock at the port             0        0
   OpenSTA with the views      u_slice5/clk_adc (the view's pin)       60.01    67.04
   flat                        u_slice5/u_buffer.memory[14][39]/CLK    193.31   227.49

In the views session the input delay of ``scan_in[11]`` started 160.5 ps
earlier than flat (setup row +126.0 ps) and its output delay of
``scan_out[11]`` 133.3 ps earlier (hold row +135.8 ps). The ports now count
from the clock at the port in every session, as the flow and the hand-off
already did, so sign-off's resolved constraints do not change (the
hand-off session of func SS wrote the same SDC as release 1.0's but for the
two derate lines).

The ``clk_dsp`` chain's references differ by 3 to 4 ps between the views
(``u_control.mon_row[70]``, 424.60 and 489.59 ps) and flat
(``u_slice2/grad_out[85]``, 420.68 and 486.64 ps), because flat timing counts
the slices' flops in the mean. Those rows are pessimistic, so we left them.

After B the hold row of ``scan_in[1]`` was still 5.7 ps optimistic, with
``adc_data`` at 9.8 ps. The top's test mux brings ``clk_adc`` to the slice
with a 67.7 ps edge (``u_slice7``, func SS), and the view's hold values had
been taken at an ideal clock edge, which is the kind case for hold: the
slice's first ``clk_adc`` buffer takes 31.3 ps with that edge. C takes each
hold margin at the slice driver's edge as well, which adds 8.2 ps to the
``clk_adc`` holds at SS.

The views carry every arc that shift mode needs. The scan flop's checks on
SI have no condition on SE and the clock to ``scan_out`` arcs start at the
chain's last flop, so the views written in func mode time the shift hops
too. Each scan pin was timed with ``-from`` the top's port or the chain's
end flop ``-to`` the other end. A flat session with eight such reports took
196 s in all, where ``-through`` on the hierarchical scan pins had taken
over 13 minutes in an earlier probe.

.. code-block:: text

   worst views less flat at a scan pin (ps); positive is optimistic
   mode   corner  pins          before: setup (at)              hold (at)                   after: setup   hold
   func   SS      scan_in[0]    -37.8                           -2.7                        -37.8          -8.9
   func   SS      scan_out[0]   6.5 (u_slice4)                  1.9                         -5.6           -12.3
   func   SS      scan_in[1]    126.0 (u_slice5)                -127.8                      -34.5          -2.5
   func   SS      scan_out[1]   -145.9                          135.8 (u_slice5)            0.9            -13.6
   func   FF      scan_in[1]    74.2 (u_slice5)                 -82.5                       -24.3          -1.6
   func   FF      scan_out[1]   -91.7                           85.9 (u_slice1)             -1.3           -7.3
   shift  SS      scan_out[0]   2.1                             10.2 (u_slice2)             -9.9           -4.0
   shift  SS      scan_out[1]   13.5 (u_slice0)                 6.9                         -0.5           -9.1
   shift  FF      scan_out[0]   -1.9                            7.4 (u_slice1)              -9.1           -1.0
   shift  FF      scan_out[1]   1.9                             6.5                         -6.4           -2.9

The ``scan_in`` setup rows stay 19 to 38 ps pessimistic, because the view's
setup values are taken at the kit's 320 ps input edge and the top brings
63 to 95 ps.

Rows by class
-------------

Largest difference of views less flat in ps by class, check and corner,
before (release 1.0's check) and after C:

.. code-block:: text

   class        check  mode   before SS  FF     after SS  FF
   to_spine_e6  setup  func   6.4        5.2    -6.4      -2.1
   to_spine_e6  hold   func   7.6        3.9    -4.8      -3.6
   to_gather    setup  func   7.2        4.5    -7.3      -3.5
   to_gather    hold   func   7.6        3.7    -4.7      -3.8
   to_other     setup  func   20.4       30.8   5.6       22.4
   to_other     hold   func   9.9        3.8    -4.6      -3.7
   into_slice   setup  func   5.8        1.8    5.8       1.8
   into_slice   hold   func   9.8        3.6    1.6       0.6
   neighbour    setup  func   39.1       46.1   25.3      38.0
   neighbour    hold   func   10.0       4.4    -6.1      -4.7
   scan         setup  func   126.0      74.2   0.9       -1.3
   scan         hold   func   135.8      85.9   -2.5      -1.6
   to_spine_e6  setup  shift  6.4        5.2    -6.4      -2.1
   to_spine_e6  hold   shift  7.6        3.9    -4.8      -3.6
   to_gather    setup  shift  7.2        4.5    -7.3      -3.5
   to_gather    hold   shift  7.6        3.7    -4.7      -3.8
   to_other     setup  shift  20.4       30.8   5.6       22.4
   to_other     hold   shift  9.9        3.8    -4.6      -3.7
   into_slice   setup  shift  5.8        1.8    5.8       1.8
   into_slice   hold   shift  5.3        -0.8   -2.8      -3.2
   neighbour    setup  shift  39.1       46.1   25.3      38.0
   neighbour    hold   shift  10.0       4.4    -6.1      -4.7
   scan         setup  shift  13.5       1.9    -0.5      -6.4
   scan         hold   shift  10.2       7.4    -4.0      -1.0

Rows over the tolerance: 44 before, 17 after A, 14 after B and 10 after C.
The worst slack with the views moved from +10.2 to +9.6 ps (func SS setup)
and from +4.1 to +2.4 ps (func FF hold). The hold is now at
``u_slice1/scan_in[1]``, whose port ``scan_in[3]`` counts from the clock at
the port after B, as the flow and the hand-off already counted it. Flat
timing gives that pin +6.0 ps (118.4 ps with release 1.0's constraints),
and the flow's hold repair works to a 5 ps margin, so the next build should
mend it.

Open
----

The check still fails on release 1.0's layouts, at ten rows:

* ``to_other`` setup (``eb_depth``, up to 22.4 ps at FF) and ``neighbour``
  setup (``nbr_in[4]``, fed by ``u_slice6/nbr_out[4]``, up to 38.0 ps). These
  outputs are driven from far from their pins, which the views fold into
  their arcs. The slice's output drivers remove that cause.
* ``into_slice`` setup at SS (5.8 ps at ``u_slice1/tap_in[51]``). The top's
  tap net brings a 376 ps edge to that pin, above the 320 ps that the view's
  setup values are taken at.

The slice's own clock spread check (``make check-clock-spread``) fails on
release 1.0's slice for the same far drivers: their arcs lie up to 16%
below the slice's nominal timing at 4 fF (1.260 of the arc late at
``grad_out[43]``, SS). It has to pass on the next build's slice. The
``clk_adc`` edge of 67.7 ps at the slice pins is slower than the slice's
port driver gives (44 ps at the ``clk_dsp`` pin), which the views' holds do
not cover in full (1.6 ps left at ``adc_data[26]``).

We also ran ``make -f flow/checks.mk`` with ``check-flat-timing``,
``check-boundary-timing``, ``check-clock-spread`` and ``checks-selftest`` on
release 1.0's databases and the views of C, two threads a session. Flat
timing passed with release 1.0's worst slacks, the boundary check gave the
figures above again with every session run anew, the clock spread check
failed as described, and the self-test passed: each of its 40 cases failed
for its reason, the two clock spread cases included.

Not run: the top's flow and sign-off with the derates, and
``check-handoff``. The hand-off session of func SS was run once to see the
derates in the resolved SDC.
