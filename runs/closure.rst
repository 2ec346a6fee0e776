Closure of the top
==================

The top's previous sign-off (``signoff-top-2`` on ``route-top-19``, clean
clone at af22eb9) was open on five items. This record takes them by class,
each with the cause, the fix and the figures before and after. The release
run ``make-signoff-3`` (``make signoff`` in a clean clone at a88bdb9, 10
threads) builds both levels with every fix below; it was stopped during the top's repair stage
and resumed in the same build folder, where make redid only the stages
whose inputs had changed.

Logic: equivalence and RTL comparison
-------------------------------------

Before (``signoff-top-2``)::

    fail registers: 83 of 4267 registers' next states differ from the RTL: u_channel0.u_tau_valid.stage, u_channel2.u_tau_valid.stage, ...

The layout threads the partitions' scan chains through lockup latches, but
the RTL tied the 32 partition ``scan_in`` pins to 0, so the synthesized
netlist and the layout disagreed on what drives them. Synthesis also
merged the lanes' equal distribution registers, which left 437 RTL
registers without a partner.

The top's RTL now threads each chain through ``u_sc3``, ``u_sc0``,
``u_sc1`` and ``u_sc2`` in the layout's order, with a lockup latch
(``eq_scan_lockup``) after each partition, and the layout stitches the
top's own flops after the last latch. Every ``eq_pipeline`` register is
kept, one set per lane, because each lane's copies are placed at its own
partition (``place-top-20``: the lanes' registers spread 142 to 306 um).
The 378 extra flops needed room, so each channel was sized from its own
cells at 60% of its rows. The south channel grew to 4.44 um, the north
channel to 8.44 um, and the die to 117,745 um2 against the 121,000 um2
goal.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (``signoff-top-2``)
     - After
   * - ``equiv``
     - 32 partition ``scan_in`` pins differ
     - 6 of 6 pass on the placed trial (``try-equiv-1``) and on the release
       layout (``signoff-top-4``, ``signoff-top-5``)
   * - ``rtl``
     - 83 next states, ``s_axi_awready`` and 234 partition inputs differ
     - 6 of 6 pass on the placed trial (``try-equiv-1``) and on the release
       layout (``signoff-top-4``, ``signoff-top-5``)
   * - Scan shift through all 8 chains
     - pass (``gates-top-1``)
     - pass on the placed netlist (``scan-shift-top-22``), 2,982 flops a
       chain through the four partitions and four latches

Clocks: port skew and clock slew
--------------------------------

Before (``signoff-top-1``; ``signoff-top-2`` read 137 ps)::

    fail port_skew/func/SS/core_clk: 0.18653 ns (at most 0.04705), smp_word[138]$_DFF_P_/CLK at 0.7059, mean 0.5194; 254 of 445 port registers over

A tree balanced over the whole L by the tree builder clocked the sample
registers along the south edge up to 635 ps against a 498 ps mean, because
they lie far from the root and the builder balances its own clusters, not
the port registers. The top's clock is now designed from the floorplan
(``cts_top.tcl``, described in the flow guide). Every register outside the
hub sits in a 50 um group at the end of its own chain of ``BUFx12``, and
every chain and the hub's tree are trimmed to one target latency.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (``cts-top-27``, placement estimates)
   * - Worst chain from the target at SS
     - no target; south-edge registers 137 ps from the mean
     - 18.0 ps (``port_8_0``), every other group within 17.4 ps
   * - Mean latency of the top's registers
     - 498 ps at SS
     - 564.8 ps at SS, 351.5 ps at FF (target 568.5 ps)
   * - Partition pins
     - 342 to 399 ps against 333 ps (``route-top-19``)
     - within 6.5 ps of the target less 206.8 ps
   * - Port skew at sign-off, ``core_clk``
     - 137 ps at SS (``signoff-top-2``)
     - 30.9 ps at SS, 22.1 ps at TT, 17.9 ps at FF against 47 ps; mean
       514.8 ps at SS and 315.9 ps at FF (``signoff-top-5``)
   * - Clock-pin slew at TT
     - 98.9 ps (``signoff-top-2``)
     - 48.8 ps against 60 ps (``signoff-top-5``)

Slack
-----

Before (``signoff-top-2``): setup -15.4 ps at SS on three sample inputs and
-4.6 ps on one symbol output, hold -24.9 ps at FF on 24 symbol pipeline
stages of ``u_channel1``, and output hold -81.1 ps in ``shift`` on 38 AXI
read outputs.

The sample inputs missed because their registers were clocked up to
137 ps after the mean, so the input budget, which counts from the mean,
was short by that much. With the registers in groups at the mean that
cause is gone. The shift output hold missed because the AXI read registers,
behind the clock gate, were clocked ahead of the scan clock's mean. The
gate's chain now aims at the target on late latencies, since with both
corners loaded ``axi_clk``'s early latency takes the fast corner's delay to
the gate. Hold repair sees the shift paths because the flow's SDC leaves
``scan_en`` free (``scan_free.tcl``), and the repair stage on the routed
database repairs hold at FF one corner a session on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition setup at SS, both modes
     - +2.7 ps (``signoff-part-3``)
     - +12.9 ps (``signoff-part-5``)
   * - Partition hold at FF, both modes
     - +2.5 ps (``signoff-part-3``)
     - +15.5 ps (``signoff-part-5``)
   * - Top setup and hold after global route
     - -138.9 ps and -159.6 ps (``groute-top-12``)
     - 0.00 ps and +21.68 ps (``groute-top-27``)
   * - Top after detailed route, extracted, SS
     - -15.4 ps setup at sign-off (``signoff-top-2``)
     - +6.1 ps setup and -15.3 ps hold (``eco-top-1``, slow session)
   * - Top after detailed route, extracted, FF
     - -24.9 ps hold at sign-off (``signoff-top-2``)
     - +98.8 ps setup and -9.4 ps hold after the slow session's repair
       (``eco-top-1``, fast session)
   * - Top sign-off after the first repair stage
     - see above
     - hold -15.0 ps at FF in ``func`` into ``u_sc3``, input hold in
       ``shift`` -41.3 ps at SS, setup met (``signoff-top-4``)
   * - Top sign-off after the second repair stage
     - see above
     - every hold met (worst +15.5 ps, ``shift`` at FF); setup -35.0 ps at
       SS in ``func`` on 4 ``scan_in`` paths, all other setup met
       (``signoff-top-5``)
   * - Top sign-off of the rebuilt top with the finish stage's swaps
     - see above
     - SIGNOFF PASS: setup +10.0 ps at SS in ``func`` on ``sym_data[90]``,
       hold +0.06 ps at FF in ``shift`` on ``scan_in[1]`` and +7.0 ps at
       FF in ``func`` (``signoff-top-9``)

The first repair stage routes the whole top again after its hold repair,
and that route moved what it had repaired: the fast session's +12.1 ps
became -8.2 ps on 20 inputs of ``u_sc3``, which sign-off read as -15.0 ps
(``signoff-top-4``). It also reads only the functional SDC, so the AXI
inputs, which ``shift`` times from the scan clock's port mean to the
registers behind the AXI clock gate, kept hold misses of up to -41.3 ps.
The second repair stage ``eco2`` repairs hold in ``func`` and ``shift`` at
SS and FF, one session each, with 25 ps of hold margin, and routes the top
again (``eco2-top-3``). Routing only the changed nets among the others'
wires would keep the repair as it was seen, but the detailed router met
350,000 violations at a fifth of its first pass, with incremental and with
full global routes (``eco2-top-1``, ``eco2-top-2``), so the whole top is
routed again. After it, hold at FF in ``func`` read +20.8 ps on the flow's
extraction, and sign-off passes every hold (``signoff-top-5``).

One item stays open. The ``shift`` session at FF added 1,439 hold buffers
on 1,055 endpoints, and on the ``scan_in`` paths into ``u_sc3`` it left
chains of five to eight ``BUFx2`` that take 35 ps more than the 470 ps
input budget of ``func`` allows at SS (4 endpoints, 94 ps in all). The
stage has no setup check in ``func`` after the ``shift`` session. These
paths end on scan inputs, which ``scan_en`` = 0 deselects in operation,
but sign-off times them. The same chains hold +64.7 to +82.1 ps of hold
slack in ``shift`` at FF, so the window is wide: in an OpenSTA what-if on
the final parasitics (``whatif-top-1``), SLVT swaps of the first three
buffers of each chain leave setup at -2.0 ps on ``scan_in[0]`` and at
least +11.1 ps elsewhere, with ``shift`` hold at FF still +56.2 ps or
more; with four swaps a chain (at most 32 cells) the whole top meets
setup at SS in ``func`` (worst +7.0 ps) and hold keeps its worst paths
(+15.5 ps in ``shift`` at FF, ``whatif-top-2``). Flat timing
(``flat-sta-4``) misses by up to 60.3 ps at SS in
``func`` on the same ``scan_in`` paths and on the paths from the lockup
latches of ``u_sc2`` into ``u_sc2``.

The flat paths showed two causes. On the ``scan_in`` chains it is the hold
buffers. On the latch paths it is the edge at the partition's pin: the
latches drove long nets into ``u_sc2`` at 180 to 300 ps of slew, and
``u_sc2``'s first hold buffer then took 120 to 140 ps, which the
partition's view, written behind an ideal edge, does not show to the top.
The top was therefore built again from its clock tree stage on the
rerouted partition's views (``cts-top-28`` to ``final-top-3``) with two
changes. The first session of ``eco2`` buffers every net whose slew at a
partition input exceeds 100 ps (61 nets in ``eco2-top-4``). The finish
stage times the chip flat at SS in ``func`` and swaps the slowest top cell
of each path under 10 ps to SLVT, then does the same on the top with the
partition's views, which times the ports as sign-off does, and takes back
any swap that leaves under 10 ps of hold flat at FF in either mode. On the
rebuilt top, flat setup at SS in ``func`` read +8.3 ps before any swap and
+11.0 ps after one (``final-top-2``), against -60.3 ps before. Sign-off of
that layout (``signoff-top-7``) then missed by 4.8 ps on the output
``sym_data[90]``, whose port buffer drives 70.6 fF of wire to the west
edge, while flat timing read +29.6 ps there (``flat-port-1``): the output
budget counts from the mean clock arrival of the registers, and flat timing
takes that mean over the partitions' registers too. The view-based swap step was added for
it and swaps the launching register to SLVT (+9.9 ps, ``final-top-3``).

The rebuilt layout has a new flat miss: hold at FF by up to 12.2 ps in
both modes on 20 or more inputs of ``u_sc3`` from ``u_channel3``'s
registers (``flat-sta-5``). ``u_sc3`` hangs at the end of a two-stage chain
whose last buffer drives 30 fF of wire to its clock pin, and inside the
partition the root buffer then takes 97 ps at FF, so its registers are
clocked 107 ps after the launching registers. The partition's views are
written with an ideal edge at the clock pin, so the top's own timing reads
+7.0 ps there (``signoff-top-7``). Swapping both chain buffers to SLVT
(``whatif-flat-1``) takes the miss to -4.4 ps without any setup loss. A
chain that ends with a buffer beside each partition's clock pin would take
the cause away, but it is a clock tree change that needs the top built
again.

The finish stage now repairs it on the routed database, since threshold
swaps keep every wire (7bddc5a). A first session times the chip flat at FF
in ``func``, takes the chain of each partition that captures a path under
5 ps of hold to SLVT (``u_sc3_clkbuf_1`` and ``u_sc3_clkbuf_2``), and then
slows the first top cell of each path left by one flavour, which is the
launching register (97 registers of ``u_channel3`` from LVT to RVT). A
second session does the same in ``shift``, and the setup swaps that follow
keep these cells. The chain is faster by 7.8 ps, but the 96 ps from the
last chain buffer through the partition's root buffer stay, so the
repair leaves +2.3 ps (``final-top-4``)::

    setup_swap: round 1, 97 paths under 5 ps of hold, 98 swaps, worst -4.4 ps
    setup_swap: round 2, 7 paths under 5 ps of hold, 1 swaps, worst 2.3 ps
    setup_swap: flat func ff hold WNS -12.2 ps before, 2.3 ps after 99 hold swaps (99 new), 7 endpoints still under 5 ps

Flat timing then passes in every mode at both corners (``flat-sta-7``):
setup +11.0 ps at SS in ``func``, hold +2.3 ps at FF in both modes on
``u_channel3.u_pbus_command.stage[64]`` to ``u_sc3/bus_write_data[23]``.
The same swaps, timed on the top with the partition's views
(``whatif-flat-2``), move setup at SS from 9.87 to 9.86 ps and hold at FF
from 6.99 to 20.10 ps in ``func`` and from 1.61 to 9.24 ps in ``shift``.

.. list-table:: Attempts on the top's slack
   :header-rows: 1

   * - Run
     - What was done
     - Result at sign-off
   * - ``eco-top-1``
     - Repair at SS then FF on the routed top, functional SDC only, and a
       new route of the top
     - hold -15.0 ps at FF in ``func``, -41.3 ps in ``shift`` at SS
       (``signoff-top-4``)
   * - ``eco2-top-1``, ``eco2-top-2``
     - Repair in both modes at both corners and a detailed route of only
       the changed nets
     - stopped at 350,000 router violations
   * - ``eco2-top-3``
     - Repair in both modes at both corners with 25 ps of hold margin and
       a new route of the top
     - every hold met; setup -35.0 ps on 4 ``scan_in`` paths
       (``signoff-top-5``)
   * - ``cts-top-28`` to ``final-top-2``
     - The top built again on the rerouted partition's views, with buffers
       at slow partition inputs in ``eco2`` and flat setup swaps in the
       finish stage
     - setup -4.8 ps on ``sym_data[90]``, every hold met
       (``signoff-top-7``, stopped after the slack check); flat setup met,
       flat hold -12.2 ps into ``u_sc3`` (``flat-sta-5``)
   * - ``final-top-3``
     - The finish stage's swaps also on the top with the partition's views
     - SIGNOFF PASS, 29 checks: setup +10.0 ps, hold +0.06 ps
       (``signoff-top-9``); flat hold -12.2 ps into ``u_sc3``
       (``flat-sta-6``)
   * - ``final-top-4``
     - Hold swaps chosen flat at FF ahead of the setup swaps:
       ``u_sc3``'s chain to SLVT, 97 launching registers to RVT
     - SIGNOFF PASS, 29 checks: setup +10.0 ps, hold +9.4 ps at FF in
       ``shift`` and +20.2 ps in ``func`` (``signoff-top-10``); flat
       timing passes in all four sessions, hold +2.3 ps (``flat-sta-7``)

Electrical
----------

Before (``signoff-top-2``): 8 pins up to 383 ps of slew against 320 ps, at
the lockup latch inputs of ``u_sc0`` and on long wires toward the west
edge. The latches now stand in the RTL and are placed with the chain, and
the repair stage repairs slew with 10 ps of margin on extracted wires
before the finish stage, so the finish stage's SLVT swap is left for
exceptions. The partition's finish stage swapped no driver in ``route-6``.
After the first repair stage, 5 pins stood over the limit, up to 381 ps at
the lockup latch input ``u_scan_lockup_sc0.q[3]`` (``signoff-top-4``), on
nets that its new route lengthened after the slew repair; the flow's
extraction gave the same 381.3 ps. The second stage's slow session buffered
them again, and after its route no pin is over the limit (worst 302.8 ps,
``signoff-top-5``). The top's finish stage swapped one driver to SLVT
(``final-top-1``).

Flat timing
-----------

``flat-sta-3`` fails the previous layout as it should (func setup
-35.0 ps at SS, shift hold -101.1 ps). On the release netlists
(``flat-sta-4``: the partition of ``reroute-part-1`` four times in the top
of ``final-top-1``), hold passes in both modes at SS and FF (+3.7 and
+7.3 ps) and ``shift`` setup passes, but ``func`` setup at SS misses by
60.3 ps on the scan paths named above. On the rebuilt top
(``flat-sta-6``, the partition of ``reroute-part-1`` four times in
``final-top-3``) setup is met in both modes at SS and FF (+11.0 ps in
``func`` at SS), and hold misses at FF by 12.2 ps (TNS -386.4 ps) in both
modes on inputs of ``u_sc3``, for the cause given under *Slack*. With the
finish stage's hold swaps (``final-top-4``) every session passes
(``flat-sta-7``): setup +11.0 ps and hold +2.3 ps, and ``signoff/pending``
no longer lists the check.

Repair on the routed database
-----------------------------

The ``eco`` stage runs between detailed route and finish, one corner a
session: slew, setup and hold at SS, then hold at FF, with the new and
resized cells legalized around the locked others. A detailed route among
the old wires took up every net and crashed (``eco-part-1``), so where the
fast session leaves a net without wires the level is routed again. On the
partition (``eco-part-3``) the slow session swapped one cell and added one
slew cell, and the fast session added six hold buffers, which took hold at
FF from 10.3 to 17.9 ps on the flow's extraction and cost one more detailed
route of 55 minutes. On the top (``eco-top-1``) the slow session added 16
slew buffers, swapped one cell to a faster threshold (setup from 6.1 to
11.4 ps) and added 16 hold buffers on 14 endpoints, and the fast session
added 109 hold buffers on 93 endpoints, after which the top is routed
again. The slow session's worst hold misses end on ``axi_clk`` registers
(``u_jitter_est.u_cordic.y_stage[0][107]`` to ``u_axi_slave.state[5]`` at
-15.3 ps, ``axi_aresetn`` to the AXI reset synchronizer at -13.0 ps). The
stages that load both corners leave ``axi_clk`` hold out, because there
its latency mixes the corners (design review C10), so these are first
repaired here, one corner a session.

Partition routing marker
------------------------

Before (``signoff-part-5``)::

    fail markers: Corner Spacing/M3: _003498_ and net260 at 24.435 84.411 um

Two wire ends on neighbouring M3 tracks (``_003498_`` at x = 24.417 um from
y = 84.429 um up, ``net260`` at x = 24.453 um up to 84.393 um) stand 18 nm
apart across and 8 nm along, a corner spacing that the detailed router's
last pass after the repair stage's route did not report. Three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was done
     - Result
   * - ``signoff-part-4``, ``signoff-part-5``
     - The repair stage's route of the whole partition, as in ``route-6``
     - the marker stays; the router reported no violation
   * - ``drc-repair-try-1``
     - The router's own check over the routed partition on its gcell grid,
       in four strips, and a new route of every marker's nets
     - stopped: 828 markers on 300 nets, most on single nets at gcell
       edges, where sign-off keeps one; the whole partition at once took
       28.7 GB
   * - ``reroute-part-1``
     - ``finish.tcl`` routes again the two nets that
       ``flow/reroute/subcarrier_eq.txt`` names, among the others' wires
     - 0 violations after the router's passes; sign-off's routing check
       passes (``routing-part-1``); views within 2.0 ps of ``route-6``'s,
       LEF unchanged

Drop at virus power
-------------------

The top's grid changed after its first routed run (eight M8 and M9 pairs a
bump pitch and M7 pairs every 2.7 um), and its clock tree changed with the
closure. The partition's grid did not change.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - First grid
     - Second grid, previous layout
     - Release layout
   * - ``subcarrier_eq`` VDD
     - 0.307% (``signoff-part-3``)
     - same grid
     - 0.306% (``signoff-part-5``)
   * - ``subcarrier_eq`` VSS
     - 0.360% (``signoff-part-3``)
     - same grid
     - 0.359% (``signoff-part-5``)
   * - ``aarhus_eq`` VDD
     - 2.24% (``signoff-top-1``)
     - 1.35% (``signoff-top-2``)
     - 1.354%, 9.48 mV (``signoff-top-6``)
   * - ``aarhus_eq`` VSS
     - 2.30% (``signoff-top-1``)
     - 1.49% (``signoff-top-2``)
     - 1.492%, 10.4 mV (``signoff-top-6``)

At 1.25 times virus power, the release figures of both levels add up to
1.25 x (0.306 + 1.35) = 2.07% on VDD and 1.25 x (0.359 + 1.49) = 2.31% on
VSS, against 3% per rail (``targets-3``). The maps are ``subcarrier_eq_ir_*_after.png``
(``signoff-part-5``; the reroute of two nets left the drop unchanged in
``signoff-part-6``), ``aarhus_eq_ir_*.png`` (first grid) and
``aarhus_eq_ir_*_after.png`` (release layout, ``signoff-top-6``, worst at
(345.3, 69.0) um, the supply terminal of ``u_sc2``, full scale 1.8%).

Release run
-----------

``make-signoff-5`` ran ``make signoff`` in a clean clone with an empty
build folder, at 48d56cd and then, for its top, at 84585a1 (10 threads,
the routing stages pinned). The partition came out the same as
``route-6`` and ``reroute-part-1`` at every stage (``route-7``) and gives
SIGNOFF PASS with 29 checks (``signoff-part-8``: setup +11.1 ps, hold
+15.1 ps). The top gives SIGNOFF PASS with 30 checks (``signoff-top-11``
on ``final-top-5``): setup +18.4 ps at SS on the output ``sym_data[87]``,
hold +0.56 ps at FF in ``shift`` and +11.2 ps in ``func``, both on
``scan_in[1]`` into ``u_sc3``, port skew 28.3 ps at SS, drop 1.354% and
1.492%. Flat timing fails on hold at FF (``flat-sta-8``):

.. code-block:: text

   flat-sta: PASS func ss: setup WNS 1.8 TNS 0.0, hold WNS 16.6 TNS 0.0 ps, 0 unannotated, propagated clocks
   flat-sta: FAIL func ff: setup WNS 114.4 TNS 0.0, hold WNS -8.1 TNS -146.1 ps, 0 unannotated, propagated clocks (failed on hold)
   flat-sta: PASS shift ss: setup WNS 1419.9 TNS 0.0, hold WNS 16.6 TNS 0.0 ps, 0 unannotated, propagated clocks
   flat-sta: FAIL shift ff: setup WNS 2659.3 TNS 0.0, hold WNS -8.1 TNS -146.1 ps, 0 unannotated, propagated clocks (failed on hold)

The top's placement, clock tree and global route gave ``place-top-24``'s,
``cts-top-28``'s and ``groute-top-28``'s figures, but the detailed route
differs (357,127 vias against 357,099) and so does everything after it:
the first repair stage read -18.3 ps of hold at SS against -15.1 ps, and
the finish stage's flat hold step started from -22.7 ps and stopped at
-8.1 ps after 133 swaps, where ``final-top-4`` reached +2.3 ps. Routing
again at 12 threads gave the same route, byte for byte after the second
repair stage. The likely cause is the placement: ``final-top-4`` was
placed in ``make-signoff-3`` on the partition's views of ``route-6``,
which ``reroute-part-1`` replaced, and make kept that placement because
the top's placement stamp held only the views' names (fixed in 8c7ec4f).
A clean build places on the rerouted views. ``final-top-4`` therefore
cannot be rebuilt from the committed files, and ``final-top-5`` is the
layout that make builds.

A trial of the fix at the cause (``cts-trial-1``: each partition's chain
ending 3 um from its clock pin) raised the tree's target latency from
568.0 to 615.8 ps, with ``u_sc3``'s chain at 6 stages; it is not taken as
it stands.

Timing views over the clock slew (``make-signoff-6``)
-----------------------------------------------------

The partition's views were the cause of the flat hold miss. On a small
block behind a slow clock edge (``view-test-1``), the plain
``write_timing_model`` view read hold at the block's input 11.8 ps better
than flat timing: it is written for an ideal edge at the clock port, with
scalar checks, so the top never sees how the slow edge at the end of
``u_sc3``'s chain slows the partition's root buffer, and it leaves the
derates out, which the top then applies only to the view's delay arcs.
``view_join.tcl`` now writes the model at five clock slews (0 to 200 ps),
joins the arcs from the clock into tables over the clock pin's transition,
and moves each input's checks by what the derates cost inside; the test's
joined view reads within 3.3 ps of flat (``doc/flow.rst``, *Detailed
route, fill and views*). On the release partition (``views-part-1``) the
hold arc of ``pbus_wdata[23]`` at FF went from 83.1 ps to 93.0, 99.0 and
102.8 ps at 0, 50 and 100 ps of clock slew.

``make-signoff-6`` ran ``make signoff`` at d29690d in a clean clone (the
partition's stages from 56da7c5, whose files are the same; 10 threads).
The partition came out as ``route-7`` at every stage (``route-8``) and
passes (``signoff-part-9``, the same figures as ``signoff-part-8``). The
top's second repair stage now saw the partitions' inputs as flat timing
does, and flat timing passes in every mode at both corners
(``flat-sta-9``)::

   flat-sta: PASS func ss: setup WNS 10.9 TNS 0.0, hold WNS 27.2 TNS 0.0 ps, 0 unannotated, propagated clocks
   flat-sta: PASS func ff: setup WNS 72.4 TNS 0.0, hold WNS 9.8 TNS 0.0 ps, 0 unannotated, propagated clocks
   flat-sta: PASS shift ss: setup WNS 1329.3 TNS 0.0, hold WNS 27.2 TNS 0.0 ps, 0 unannotated, propagated clocks
   flat-sta: PASS shift ff: setup WNS 2598.9 TNS 0.0, hold WNS 8.5 TNS 0.0 ps, 0 unannotated, propagated clocks

The finish stage's flat hold step found nothing under 5 ps (+9.8 ps in
``func``, +8.5 ps in ``shift``, no swap), where ``final-top-5`` needed 133
swaps and ended at -8.1 ps. The top's own sign-off (``signoff-top-12``)
fails on three items, each new in this layout:

- Output setup at SS, -18.8 ps on ``sym_data[114]`` (one of 209
  endpoints). Its port buffer sits beside its register in ``u_channel2``,
  278 um east and 82 um south of the pin on the west edge, and drives
  73.4 fF of wire: 365 ps of wire delay at SS, after the second repair
  stage routed the level again. The finish stage's view step took the
  register and its inverter to SLVT (-42.0 to -19.0 ps in the flow's
  reading) and then had no top cell left. Swapping the last buffers of the
  group's chain (``port_5_2_clkbuf_*``) to SLVT, while the group's
  earliest register stays within 40 ps of the mean arrival, reached
  -8.7 ps (``whatif-port-1``), so a clock swap alone does not close it.
  The remedy at the cause is a repeater on the west edge's long output
  nets, planned before the route.
- Hold at FF in ``shift``, -2.0 ps on ``scan_in[4]``, ``scan_in[0]`` and
  ``scan_in[2]`` into ``u_sc3`` (three endpoints, TNS -3.1 ps). The views
  now show these pins' hold to the top, and flat timing reads +8.5 ps
  there. The finish stage's setup steps took the input buffers on these
  paths to SLVT for setup at SS, and its hold checks after them time the
  chip flat only. The same hold step on the top with the views, before
  the setup swaps, read +4.8 ps and slowed one hold buffer
  (``whatif-hold-1``). Taking back the setup swaps that the views' hold
  check finds under 10 ps (13 of 20, the input buffers and hold buffers
  of these ``scan_in`` paths) gives +4.8 ps, but flat setup at SS in
  ``func`` then reads -28.5 ps and the setup step swaps the same 13 cells
  again (``whatif-hold-2``): the same cells carry the paths' setup in
  ``func`` and their hold in ``shift``. In ``func`` a ``scan_in`` value is
  never captured, since ``scan_en`` is 0, so the next step is to stop
  timing ``scan_in`` in ``func``, with that reason written beside the
  exception and an assertion that shows ``scan_en`` low whenever a
  partition register captures in ``func``, and then take the swaps back.
- One M3 corner-to-corner spacing (20 nm, rule M3.S.6) between
  ``net1054`` and ``net809`` at (105.44, 135.06) um, found by both the
  routing and the DRC checks and not reported by the router. The next
  step lists the two nets in ``flow/reroute/aarhus_eq.txt`` for the finish
  stage to route again, as was done for the partition's two nets. A
  first try on ``final-top-6`` stopped with DRT-1231 on a pin of a net
  that was not touched (``whatif-reroute-1``), so that stage also has to
  take off the wires of such nets at the top.

The record check fails with the slack (-18.8 ps against the recorded
+10.0 ps). Scan shift and four-state at both levels, final-netlist
BIST, the hand-off views (``handoff-5``) and the targets (``targets-6``)
pass in the same run; ``make signoff`` ends with 10 steps passed and
``signoff_top`` failed.

Output registers and scan-path exceptions (``make-signoff-7``)
-------------------------------------------------------------

Each of ``signoff-top-12``'s items was taken at its cause.

- ``sym_data[114]``: a symbol pipeline is a chain of two-pin nets, so the
  placer gains nothing by moving its last stage toward the pin, and slice
  2's forty output registers had stayed beside ``u_sc2``, 350 um from their
  pins on the spine. ``flow/scripts/port_registers.tcl`` now moves each
  output's register, with the buffers and inverters before its pin, next
  to the pin when global placement left it more than 50 um away (62
  registers and 168 cells: 52 ``sym_data`` bits, ``sym_valid``,
  ``smp_ready`` and the eight ``scan_out`` drivers). The long wire then
  lies between the two pipeline stages, with a whole cycle. Placement read
  -7.1 ps where ``final-top-6`` read -35.8 ps, and output setup at SS is
  met with +164 ps at its worst (``scan_out[7]``).
- Hold at FF in ``shift`` on ``scan_in`` into ``u_sc3``: the functional
  SDC times ``scan_in`` for hold only, since it reaches only the scan
  inputs of ``u_sc3``'s first flops, which take it only while ``scan_en``
  is 1. The bench toggles ``scan_in`` in every cycle and fails when
  ``scan_en`` is not 0 outside test mode; it passes all 16 cases, and a
  copy that starts with ``scan_en`` at 1 fails (``bench-scan-en-1``). The
  finish stage now also checks hold at FF on the top with the views after
  its flat checks (on ``final-top-6``'s swaps it took back 13 of 20,
  ``whatif-hold-3``). On the first layout with these changes
  (``final-top-7``) the flat setup step then read -30.8 ps from the lockup
  latch ahead of ``u_sc2`` into its first flop: the latches open on the
  falling edge, so in ``func`` their paths had half a cycle, which
  ``eco2``'s shift hold buffers overran. Those paths are scan paths too,
  so the SDC now gives them no setup check in ``func`` either, with the
  same reason, and ``final-top-8`` was built with both exceptions. Sign-off
  counts ``scan_in`` as an asynchronous input under such an exception, and
  ``signoff/aarhus_eq.toml`` lists it under ``[[crossing]]`` with scheme
  ``other`` and that reason (taken as listed, not verified by the tool).
- The M3 corner spacing: ``final-top-8``'s routing and DRC checks find
  none. The finish stage's reroute was also readied for the top, but three
  what-ifs on ``final-top-6`` (``whatif-reroute-2`` to ``-4``) showed that
  a detailed route of a few nets among the top's wires stops with
  DRT-1231 on scan enable pins of nets that were not touched, before and
  after fill and with the saved access points. A corner spacing at the top
  would today need a full reroute, as the second repair stage does.

``make-signoff-7`` ran ``make signoff`` at 7574429 in the development
checkout, whose build folder held the partition's stages (the same files
as ``make-signoff-6``; the partition's finish stage ran again for its new
reroute script and gave the same database). The partition passes
(``signoff-part-10``, the figures of ``signoff-part-9``). The top
(``final-top-8``, flow 1 h 42 min) passes slack, routing and DRC, and flat
timing passes in every mode at both corners (``flat-sta-10``)::

   flat-sta: PASS func ss: setup WNS 11.0 TNS 0.0, hold WNS 17.9 TNS 0.0 ps, 0 unannotated, propagated clocks
   flat-sta: PASS func ff: setup WNS 129.1 TNS 0.0, hold WNS 6.5 TNS 0.0 ps, 0 unannotated, propagated clocks
   flat-sta: PASS shift ss: setup WNS 1308.8 TNS 0.0, hold WNS 17.9 TNS 0.0 ps, 0 unannotated, propagated clocks
   flat-sta: PASS shift ff: setup WNS 2583.0 TNS 0.0, hold WNS 6.5 TNS 0.0 ps, 0 unannotated, propagated clocks

The top's sign-off in that run (``signoff-top-13``) failed on three
things, none of them the layout: the three pending rows that nothing
failed under any more, the unlisted ``scan_in`` crossing, and the record
check, whose figures were ``make-signoff-6``'s (5 exceptions and 40
excepted endpoints against 3 and 0). With the rows removed, the crossing
listed and the figures recorded by ``signoff run --record``, the same
layout gives SIGNOFF PASS (``signoff-top-14``: 29 checks passed, the
record check not applicable while recording).

What is open
------------

At 27717e7, ``make signoff`` in a clean clone with an empty build folder
(``make-signoff-9``, 10 threads, the release 1.0 run) passes every step.
The partition gives SIGNOFF PASS with the figures of ``signoff-part-10``
(``signoff-part-12``: setup +11.1 ps at SS, hold +15.1 ps at FF). The top
(``final-top-10``) gives SIGNOFF PASS with 30 checks and the record
(``signoff-top-15``: setup +20.0 ps at SS, hold +14.6 ps at FF in
``shift`` and +17.9 ps in ``func``, port skew 26.0 ps, clock slew 46.1 ps,
drop 1.353% on VDD and 1.491% on VSS). Flat timing passes in every mode
and corner (``flat-sta-11``: setup +11.0 ps, hold +7.3 ps at FF).
``signoff/pending`` is empty. What the sign-off tool does not verify is
listed in the README's known misses: the ``scan_in`` crossing of scheme
``other``, taken on its reason, and the finish stage's reroute, which
cannot serve the top while DRT-1231 stops it.

The earlier release run ``make-signoff-8`` (a clean clone of 1876223, the
same design files, on another machine) signed off the partition on other
wires (``signoff-part-11``: setup +4.8 ps at SS, hold +14.3 ps at FF) and
stopped with its session in the top's finish stage (``final-top-9``).
