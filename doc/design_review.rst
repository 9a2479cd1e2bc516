Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through it later. Each finding below was shown
by a concrete failing case, and the design now carries the fix. The last
column names the bench run, assertion or flow run that covers it. Bench runs
are the plusargs runs of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - An 8-word buffer whose write side runs from reset overflows before
       the first read, and synchronizer, ready and release registers let 9
       or 10 words in before the first read even from a clean start.
     - 16 words. The write side is held at word 0 until ``eb_start`` arrives
       through a synchronizer. The release loads the read pointer with the
       synchronized write count less 4 + ``eb_trim``, so the first read
       finds 8 + ``eb_trim`` words, give or take one. Errors are armed
       after the release.
     - bench run ``eb_phases``; data-integrity and fill assertions in the
       elastic buffer
   * - R2
     - serious
     - Two lanes whose converter clocks differ in phase can resolve the
       release one word apart, and nothing tells the host which lane moved.
     - ``eb_trim`` and ``eb_depth`` per slice, the error monitor per slice,
       and the alignment procedure of the integration notes.
     - bench run ``lane_skew``
   * - R3
     - serious
     - The regional gates are closed in IDLE, the reset state, so the
       synchronous reset never reaches the slices.
     - Every regional gate is forced open while any stage of the ``rst_n``
       synchronizer or distribution is asserted.
     - bench run ``resets`` (``eb_error`` set before ``rst_n`` is clear
       after it); the four-state Icarus run
       (``make -f tests/fourstate/fourstate.mk fourstate``)
   * - R4
     - serious
     - ``rst_n`` alone replays or drops the last command, and ``hresetn``
       alone issues a command and lets host writes meet the sequencer's
       reads of a training SRAM.
     - Four-phase handshake with refusal after a reset, commands refused
       while ``clk_dsp`` is in reset, busy views from the captured sequencer
       state, configuration copied at START.
     - bench run ``resets``
   * - R5
     - serious
     - The spine's worst cut carries about 1,290 nets against about 1,080
       tracks on M4 and M6 in 32 um.
     - Spine about 40 um, column 0's pair sum added into column 1's and
       column 3's into column 2's before the centre, 16-bit preset and
       snapshot paths. Synthesis merged the reduction into one carry-save
       tree, which put about 1,700 nets across the cut, so the spine grew
       to 68 um.
     - trial global route of the top (run record): 8,769 overflow at
       40 um, none at 68 um
   * - R6
     - serious
     - Regional gates at the far slices' clock pins are about 355 um of
       trunk from the port, 355 to 376 ps at SS with RVT cells, against
       260 ps.
     - All ten gates at the spine centre, LVT or SLVT trunk cells on a
       double-width trunk.
     - trial clock trunk (run record), gate latency and spread at SS and FF
   * - R7
     - moderate
     - Slice pins on R180 copies land half a pitch off the top's tracks.
     - Pins on M5 and M4 only, slice size and every origin chosen for the
       tracks.
     - floorplan check in CI
   * - R8
     - moderate
     - Sizing the slice at 58% of the synthesized area ends at 66 to 76%
       after scan, the tree and repair.
     - Slice side from the area after scan and repair, outline fixed at RTL
       freeze.
     - the slice at 85.992 um routes at 57.0% (run record of the frozen
       RTL), and the utilization check of the sign-off scripts
   * - R9
     - moderate
     - Rows 2 and 3 with a zero reference adapt to zero taps.
     - Decision-derived cross-term reference scaled by ``xt_coef``.
     - reference model tests; bench run ``cross_term``
   * - R10
     - moderate
     - At ``TAPS`` = 4 the symbol forwarded from slice s-2 arrives a cycle
       late.
     - One extra register on the own word and slice s-1's symbols ahead of
       E0 at ``TAPS`` = 4.
     - not exercised while ``TAPS`` is 2
   * - R11
     - moderate
     - A fixed training offset matches the received sequence on about one
       start in 256.
     - The offset can change while running (UPDATE), and the host searches
       it with the error monitor.
     - bench run ``offset_search``
   * - R12
     - moderate
     - The first AHB transfer after ``hresetn`` is lost behind a
       synchronizer.
     - ``hresetn`` used directly as a synchronous reset in ``clk_fab``.
     - bench run ``resets``
   * - R13
     - moderate
     - Freeze in mid-load loses preset words, and a host write during a load
       meets the loader's read.
     - The loader stalls under freeze, a word in flight is written anyway,
       and the preset window refuses writes during a load.
     - bench run ``busy_windows``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A trim correction that takes effect only at a new release resamples
       every lane's pointer, so a trim setting is right only by chance.
     - UPDATE moves each slice's running read pointer by the change in
       ``eb_trim``, with no new release.
     - bench run ``lane_skew``
   * - S2
     - serious
     - A short ``rst_n`` clears the ``clk_dsp`` end of the handshake while
       the request is still high, and the cleared end takes it as a new
       command.
     - After its reset the ``clk_dsp`` end refuses a request that is still
       high and waits for it to fall. The ``rst_n`` minimum covers five
       ``clk_fab`` edges.
     - bench run ``resets``
   * - S3
     - serious
     - A command whose data phase ends before the port sees a ``clk_dsp``
       reset gets OKAY and is lost.
     - The command write holds ``hreadyout`` low until the acknowledge
       returns, and ends with an AHB error if the reset is seen first.
     - bench run ``resets``
   * - S4
     - moderate
     - ``hresetn`` alone clears the busy views while the sequencer still
       reads the training SRAMs.
     - The busy views follow the captured status bundle, whose registers
       ``hresetn`` does not reset. Every command is answered only after a
       bundle that shows its effect has been copied, and a view forced at
       the request is cleared by the answer or the third bundle after it,
       never by ``hresetn``.
     - bench run ``resets``
   * - S5
     - moderate
     - A snapshot taken during adaptation mixes taps from different cycles.
     - SNAPSHOT holds adaptation for the copy, so the slot holds the taps of
       one cycle.
     - bench run ``freeze`` (a snapshot taken while the taps move every
       word equals the taps after exactly one word)
   * - S6
     - moderate
     - Loading the read pointer at release changes several Gray bits at once,
       and the write side can see a false fill and set ``eb_error``.
     - The write side arms only after a read-side arm flag has crossed, and
       a trim move drops the flag around the pointer step.
     - assertion ``read_gray_step`` in the elastic buffer, which fires on a
       copy that arms at the release; bench run ``eb_phases``

Review of the registered reduction
----------------------------------

The first full pass of the top merged the pair, half and centre additions
of the gradient reduction into one tree and needed a 68 um spine. The
reduction was therefore registered at the column pairs, with the half
adders kept apart, and the spine brought back to 40 um. These cases were
worked through that change.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - serious
     - With the west half adders beside the centre, all 512 pair sums of
       columns 0 and 1 cross the line east of column 1's pin field, about
       1,024 nets against 1,028 tracks in 40 um.
     - Each half adder stands in column 1's (column 2's) pin field beside
       that tap's pair registers, fenced there, so that only the 288 half
       sums go on to the centre. The cut count has a line at the east end
       of column 1's pin field.
     - trial global route at the 40 um spine with the cut table by bus,
       ``top_outline`` in the run records
   * - A2
     - serious
     - Adding the two halves at E8 puts another adder level on the top's
       tightest path.
     - The total is registered at E7, already shifted by ``mu_shift``, and
       E8 only subtracts and saturates. The half adders are modules that
       synthesis keeps apart until mapping, because otherwise it merges
       them with the total into one tree.
     - placed E8 slack of each variant against the first pass,
       ``top_outline``; the bench and the model's cases unchanged
   * - A3
     - moderate
     - Slice-to-E6 paths shrink to about 20 um of wire and one adder, while
       flat timing already missed hold by 15.8 ps at FF on slice 3's
       decisions, which the slice's view reads as met.
     - The hold repair of the top derates the slices' early delays, so every
       path that a slice launches is repaired with the view-to-flat margin.
     - flat timing in func and shift at SS and FF, and the view-against-flat
       check of the boundary paths, on the final layout


Clock plan of the top, third review
-----------------------------------

Release 1.0 signed off with 3,834 hold buffers in the top and its slice
views optimistic against flat timing by up to 46 ps. The changes to the
clock plan that followed were worked through as the first two reviews
were, each against the case that showed the fault.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The free group's long feed nets along the spine may run horizontally
       only on M4 and M6, which the gradient buses fill. At global route they
       were detoured (``free_flops_2_line``: 67 um between pins, 100.9 um
       routed, 9.8 ps estimated and 21.1 ps routed at SS), so the E6 pair
       registers' clock came out 24 to 45 ps later at FF than the tree
       stage's estimate, and the route stage put 1,010 hold buffers between
       the slices' outputs and those registers.
     - The tree stage routes the whole design globally after building the
       tree and balances on those routes. Feed lines get a buffer at least
       every 50 um.
     - tree stage's report on global routes, hold buffers by class
       (``flow/top/hold_classes.tcl``), ``top_hold_tree`` in the run
       records
   * - C2
     - serious
     - The E6 pair registers capture the slices' gradients over about 20 um
       of wire and one adder, but were balanced to the common goal, so they
       were the latest ``clk_dsp`` sinks (535.9 ps at SS) and set the skew
       across both levels (92.5 ps).
     - Each column's E6 registers hang from a feed of their own. Its latency
       goal at FF is the latest at which the column's earliest slice output
       still meets hold, less the repair's 5 ps margin and a 15 ps guard.
       E6 to E7 setup at SS bounds how late they may be clocked. The route
       stage reports each column against its goal after global route.
     - ``report_pair_clock`` at the route stage, flat timing in func and
       shift at SS and FF, clock insertion and skew check on the final
       netlists
   * - C3
     - serious
     - A slice view's clock to output arc is one table, which the top
       derated by 5%. Flat timing parts early and late by more (193.0 and
       225.5 ps against 199.5 and 220.5 ps at ``u_slice1/grad_out[112]``),
       so every slice output was 4 to 8 ps optimistic on hold.
     - The top's constraints derate the views' arcs by the widest spread
       that the slice's own extracted tree gives at SS, TT and FF, and the
       views stage fails if a later slice needs more. The hold repair's own
       0.78 early derate at the slices goes.
     - ``check-clock-spread`` with its self-test, ``check-boundary-timing``
   * - C4
     - serious
     - A slice output whose driver sat far from its pin (up to 2.4 kOhm,
       ``eb_depth[1]``) was modelled with a sharp edge at the top's first
       buffer, 20.4 ps optimistic on setup and 46.1 ps on the neighbour
       buses.
     - One buffer at every slice port's pin, in a band that placement keeps
       clear, with the pin's net dont-touch. Each clock's tree root stands at
       its pin.
     - ``port_resistance.rpt`` of the slice's finish stage,
       ``check-boundary-timing``
   * - C5
     - moderate
     - In shift mode the registers that capture from the other functional
       clock take ``scan_clk`` through their own clock's tree, so their D
       paths met the skew between the ``clk_dsp`` and ``clk_fab`` trees and
       took 649 of the shift stage's 1,249 hold buffers, although no flop
       captures D while SE is high.
     - Their hold is false in shift mode, as the slice's crossing inputs
       are. ``fec_freeze``'s register is left out, because its D path is the
       port's only hold path.
     - ``check-shift-d-inputs`` (every named flop takes SE from ``scan_en``
       through buffers alone and ignores D while SE is high) with its
       self-test on a top flop whose SE is tied low
   * - C6
     - moderate
     - A chain that hops between the E6 registers' trees and the free
       flops' tree, or between leaves in placement order, meets the skew of
       two trees at every hop (293 buffers on hops within one tree and 7
       between trees in release 1.0).
     - Each E6 column is a run of its own in the chain, and each run is
       reordered leaf by leaf once the tree is built. Lock-up latches were
       not added: the hops between trees cost 12 buffers in the trial, and
       the kit's latches are on the flow's don't-use list.
     - the top's scan shift bench on the final netlists (18 chains), hold
       buffers by class
   * - C7
     - moderate
     - The ports of the ``clk_adc`` scan chains were timed in func mode from
       the mean arrival at the ``clk_adc`` registers, which lie inside the
       slices, so each session picked another reference (none in the flow,
       the view's pin with views, the slice flops flat) and the boundary
       check read 135.8 ps of difference.
     - These ports count from ``clk_adc`` at the port in every session.
     - ``check-boundary-timing`` (scan rows)
