ECO stage: routing only the changed nets
========================================

The top's ECO stage (``flow/top/eco.tcl``) repairs hold and setup on the
finished layout in two sessions, shift mode and then func mode. In release
1.0 each session destroyed the wires of the nets it changed (451 in the
shift session, 81 in the func session) and ran the detailed router over the
whole die, about 20 minutes a session on 14 threads. We tried to route only
around the changed nets, on copies of release 1.0's finished and
shift-repaired databases, on 4 threads. The changes were not kept in the
flow, for the reasons below.

What was tried
--------------

* The router's window set to the box of the changed nets, one window a
  session. The changed nets' boxes overlap in a chain: the shift session's
  449 of 451 nets merge into one 348 x 222 um box, and the func session's
  81 nets into a 424 x 152 um box (68% of the die), or three boxes of
  35,000 um2 in all.
* Several windows a session. Each new router run repeats pin access over
  the whole design (10.5 CPU-min), and no Tcl command resets the router
  without it. In one func run the second router run in the session
  reported 366,821 markers in an 81 x 41 um window, then stopped at
  ``checkConnectivity break, net scan_in[8]`` and crashed.
* Tiles of 21 gcells in place of 7 in the first two passes, since each tile
  reads 2 um of shapes around itself. Passes 1 and 2 then took 0.031 to
  0.033 CPU-s/um2 of window against 0.058 with the stock tiles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - func session
     - release 1.0 (14 threads)
     - one window, large tiles (4 threads)
   * - nets routed
     - 81, whole die
     - 81, 424 x 152 um window
   * - detailed route
     - 16.2 min, 191 CPU-min, 23.6 GB
     - 25.3 min, 95 CPU-min, 13.6 GB
   * - markers, overflow
     - 0, 0
     - 0, 0
   * - func setup SS, hold FF
     - +10.2, +4.5 ps
     - +10.4, +3.7 ps

The shift session with the first version of the window (stock tiles) routed
449 of its 451 nets in one 348 x 222 um window: pass 1 took 40 CPU-min with
762 markers (release 1.0's whole-die pass 90 CPU-min), pass 2 108 CPU-min
with 159 markers, and the process was stopped by the kernel for memory
(22.7 GB) in pass 3 on a shared machine. It was not run again with the
larger tiles.

Conclusion
----------

The wires that the router removes are already only those of the changed
nets. What costs time is that its first passes visit every tile of the
window, and the changed nets of one session span most of the die, because
the hold buffers of one mode sit at endpoints all over it. A window saves
CPU time and memory in proportion to its area (about half in the func
session) but not wall time on the release's thread count, and separate
windows each pay a full pin access. The ECO stage keeps its whole-die route
with its DRT-1231 recovery. A route of only the changed nets would need the
router's passes to start from the changed nets rather than from a region.

The fec_freeze shift hold
-------------------------

``fec_freeze`` reaches ``u_freeze.freeze_east`` through the same seven hold
buffers in both modes. The func session's setup repair made two of them
SLVT, and the path has +3.7 ps of shift hold at FF and +15.9 ps of func
setup at SS. A delay added for shift hold costs about 2.5 times as much
func setup on that path, so the ECO stage cannot widen both. A check of
the other mode after each session's route (a child session that lists
every endpoint under 5 ps) was tried and agreed with sign-off's figures on
release 1.0 (shift FF hold 3.7 ps, 6 endpoints), but it can only report,
since a repair would need a second router run in the session, so it was not
kept either.
