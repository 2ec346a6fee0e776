Physical flow
=============

The layout of Aarhus-EQ is built by the project's own OpenROAD stages under
make, with Python on OpenDB for the floorplan, the pins and scan. The kit is
ASAP7, and its views are read in place from the installed flow
(``$FLOW_HOME/platforms/asap7``). The partition ``subcarrier_eq`` is built
first, and its abstract views feed the top ``aarhus_eq``.

Running the flow
----------------

You run every target from the repository root::

    make -f flow/flow.mk place-subcarrier_eq    # partition through placement (CI)
    make -f flow/flow.mk gds-subcarrier_eq      # partition to GDS
    make -f flow/flow.mk views-subcarrier_eq    # its LEF and one Liberty view per corner
    make -f flow/flow.mk gds-aarhus_eq          # top to GDS, on the partition's views
    make -f flow/flow.mk drop                   # drop maps at the floorplan
    make -f flow/flow.mk bump-sources           # bump feed points for signoff
    make -f flow/flow.mk sweep                  # cell counts for MAIN_TAPS 2, 3 and 4
    make -f flow/flow.mk flow-ci                # the CI flow
    make signoff                                # both levels to GDS, signoff and own checks

Each stage writes its database and logs to ``build/flow/LEVEL/``. Tools run
with 8 threads (``THREADS``), and ``MAIN_TAPS`` (default 2) sets the
partition's size, through the define ``EQ_MAIN_TAPS`` at both levels. The stages that route (detailed route, the repair
stages and the partition's finish) run at a pinned thread count, whatever
``THREADS`` says, so that a layout repeats: 10 for the partition and 12
for the top, the counts at which their layouts were closed. In
``make-signoff-5`` the top's placement, clock tree, global route, detailed
route and first repair stage gave the same figures at 10 and at 12
threads. A layout repeats on one kind of machine only: on one machine the
partition's detailed route at the same 10 threads gave other wires than
``route-8`` from the same global route (``route-9`` in ``make-signoff-8``),
while the release run repeated ``route-8`` at every stage (``route-10`` in
``make-signoff-9``).
Outputs are under ``build/``, which is never committed.
Each stage is stamped by the content of its inputs, not their dates. A
SPEF carries the time of its extraction (``*DATE``), so a partition that is
finished again with the same layout still makes its views and the top's
finish stage run again, with the same results.
The top is built on the routed partition's LEF and timing views. With
``TOP_VIEWS=placed`` it takes the placed partition's estimates instead, which
lets you try the top's placement and tree before the partition is routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool
     - Database
     - What it does
   * - synth
     - Yosys (``flow/yosys/synth.tcl``)
     - ``synth.v``, ``synth.odb``
     - Maps the RTL at the slow corner, one level at a time
   * - floorplan
     - ``floorplan_partition.py``, ``floorplan_top.py``
     - ``floorplan.odb``
     - Outline, rows, macros, pins and taps
   * - pdn
     - ``pdn_LEVEL.tcl``
     - ``pdn.odb``
     - Power grid, bump feed points (top) and the grid's connectivity check
   * - place
     - ``scan.py``, ``place.tcl``, ``port_registers.tcl`` (top), ``place_detail.tcl``
     - ``place.odb``
     - Scan flop swap, global placement, chain stitching, repair,
       legalization and placed timing
   * - cts
     - ``cts.tcl``, ``cts_top.tcl``
     - ``cts.odb``
     - Clock tree, port budgets from the tree, setup and hold repair at
       both corners
   * - groute
     - ``global_route.tcl``
     - ``groute.odb``, ``groute.guide``
     - Global route, repair and timing on the routed wires
   * - route
     - ``detail_route.tcl``
     - ``route.odb``
     - Detailed route and the antenna check
   * - eco
     - ``eco.tcl``
     - ``eco_ss.odb``, ``eco.odb``
     - Repair on the extracted wires, one corner a session, and a new
       route where cells were added
   * - eco2 (top)
     - ``eco2.tcl``
     - ``eco2_1.odb`` to ``eco2_3.odb``, ``eco2.odb``
     - Slew and hold repair in ``func`` and ``shift`` at SS and FF, one
       session each, and a new route of the level
   * - slew_buffer (top)
     - ``slew_buffer_pick.tcl``, ``slew_buffer.tcl``
     - ``slew_buffer.odb``
     - Buffers halfway along routed wires that alone make a load's slew
       over 300 ps at SS; the changed nets routed again
   * - finish
     - ``slew_swap.tcl``, ``setup_swap.tcl`` (top), ``finish.tcl``,
       ``reroute.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - Threshold swaps for slew and, at the top, for flat setup; listed
       nets routed again, fill, final netlist and extraction
   * - gds
     - KLayout (``def2stream.py`` of the installed flow)
     - ``final.gds``
     - Streams the DEF with the cells' GDS (and the partition's at the top)
   * - views (partition)
     - ``timing_view.tcl``, ``abstract_lef.tcl``
     - ``subcarrier_eq.lef``, ``subcarrier_eq_{ss,tt,ff}.lib``
     - Abstract and one timing view per corner for the top

A stage runs again only when the content of its inputs changes. Each stage
has a stamp (``LEVEL/STAGE.stamp``) that holds a hash of its scripts, its
input database or netlist and its settings, and the stamp file is rewritten
only when the hash differs. Touching a file without changing it rebuilds
nothing, and a stage whose output comes out unchanged does not start the
next one.

Synthesis
---------

Synthesis reads the RTL with ``read_slang`` and maps it to the LVT, RVT and
SLVT libraries at the SS corner (0.63 V, 100 C). The RTL file list is the
``rtl/`` part of ``design.json``. At the top, ``subcarrier_eq`` is a black
box, and its copies are placed from the partition's abstract. The settings
follow what is known to close timing on ASAP7:

* No adder map, so Yosys's own adders go through ABC.
* Synthesis runs with ``-noabc`` and the logic is mapped once, by ABC with a
  delay script (``flow/yosys/abc_speed.script``) against the 941 ps period.
* ``DFFHQx4`` is not used because it has no scan twin, so every register
  maps to ``DFFHQNx1`` or ``DFFHQNx2``. Small ``xp`` cells, the scan flops
  and the clock gates are not used for mapping either.
* Clock gates are the ``ICGx1_ASAP7_75t_R`` cells that the RTL instantiates
  in ``eq_clock_gate``, and the test clock mux is the RTL's own cells. The
  scan lockup latches of ``eq_scan_lockup`` are written as latches, map to
  ``DLLx1_ASAP7_75t_L`` and are then given its RVT twin
  ``DLLx1_ASAP7_75t_R``. They are the only latches.
* A register whose variable the RTL marks ``keep`` gets the attribute on its
  cell as well, because ``read_slang`` puts it on the wire only and Yosys
  would merge equal registers. The lanes' channel registers
  (``eq_pipeline``) use it.

The flop library is LVT, so the registers are LVT. The share of SLVT cells
must stay at or below 28%, and ``cell_count.txt`` beside each netlist
reports it.

Scan
----

``scan.py swap`` replaces every ``DFFHQNxN`` by ``SDFHxN`` of the same
drive and threshold voltage, keeping the instance name and connections, and
ties each scan enable to ``scan_en``. First stages of synchronizers
(``sync_first``) are left off the chains. After global placement,
``scan.py stitch`` cuts the flops into eight vertical bands of equal count
and snakes through each band from ``scan_in[k]`` to ``scan_out[k]``. The
last flop drives the buffer that synthesis put behind the tied-off
``scan_out`` port, so each ``scan_out`` keeps a port buffer, and the tie
cell is removed. Note that the scan flops have only ``QN``, so each chain
inverts at every stage.

At the top, the RTL itself threads each chain through the four partitions'
own chains of the same index, in the order ``u_sc3``, ``u_sc0``, ``u_sc1``,
``u_sc2``, so that the synthesized netlist and the layout agree on every
partition pin. ``scan_in`` enters ``u_sc3`` directly. The chain crosses from
one level to another only through a lockup latch (``eq_scan_lockup``, one
``DLLx1_ASAP7_75t_R`` for each bit, instances ``u_scan_lockup_sc0`` to
``u_scan_lockup_sc2`` and ``u_scan_lockup_top``), which is clocked by the
root clock, the source partition's clock, and is open while that clock is
low. This gives each crossing half a scan period of hold margin. In the RTL
the last latch drives ``scan_out``. ``scan.py stitch`` starts the top's own
chain at that latch, moves the latch beside the chain's first flop, since
the path out of it is half a cycle long, and ends the chain at ``scan_out``
through a port buffer of its own, so that ``scan_out`` keeps a nearby
register.

Placement
---------

Global placement is timing driven at a target density of 0.62. After the
chains are stitched, each constant load gets a tie cell of its own beside
it (``repair_tie_fanout``), the top's inputs get port buffers
(``buffer_ports -inputs``), ``repair_design`` buffers long and heavy nets,
``repair_timing`` repairs setup at the placement estimate, and the cells
are legalized.

At the top, ``port_registers.tcl`` then moves each output's register, with
the buffers and inverters between it and the pin, next to its pin when the
placer left it more than 50 um away. A symbol pipeline is a chain of
two-pin nets, so the placer gains nothing by moving its last stage toward
the pin: on ``final-top-6`` slice 2's forty output registers stayed beside
``u_sc2``, 350 um from their pins on the spine, and ``sym_data[114]``
missed output setup by 18.8 ps behind 365 ps of wire (``signoff-top-12``).
Moved, the long wire lies between the two pipeline stages, where a whole
cycle and ``repair_design``'s repeaters serve it. On ``final-top-8`` the
script moved 62 registers and 168 cells (52 ``sym_data`` bits, ``sym_valid``,
``smp_ready`` and the eight ``scan_out`` lockup latches), and placement
read -7.1 ps of setup where ``final-top-6`` read -35.8 ps.

``repair_design`` leaves alone a net that a port drives and a net held by
case analysis, and ``scan_en`` is both. The script therefore puts a buffer
(``scan_en_root``) behind the port and lifts the case analysis on
``scan_en`` and ``test_mode`` while ``repair_design`` runs, so the enable
gets a buffer tree by location. The SDC is read again before timing.
``reports/enables.rpt`` gives the worst slew on the enable's pins and on
``test_mode``'s first net, and the flow fails if the electrical report
names either signal or a scan enable pin. Timing is then reported at the SS
corner with the functional SDC, which carries 5% derates and 30 ps of setup
uncertainty. Signals route on M2 to M6 in the partition and on M2 to M7 at
the top.

The functional SDC holds ``scan_en`` at 0, so a flow that reads it as
written repairs no hold path from the enable or into ``SI``. From the clock
tree on, each stage therefore sources ``scan_free.tcl`` after the SDC: it
lifts the case analysis on ``scan_en``, gives it the ports' minimum input
delay and takes out its setup paths, whose budget is the shift mode's. Sign-off
reads the SDCs as written.

Clock tree
----------

The partition's clock tree is built and repaired with the slow (SS) and the
fast (FF) corner loaded together. The delay
lines have only a typical view, so they read the same view at both corners,
and their figures at FF are estimates. The clock is estimated on M3
(``set_wire_rc -clock -layer M3``). The kit's own clock estimate is about
2.7 times M5's resistance, but the router puts most of the clock on M2 and
M3, so a tree balanced on M5 came out slower and more skewed after global
route. Every tree buffer is ``BUFx12_ASAP7_75t_L``, of the registers' LVT
flavour.

The delay lines are clocked through the clock gate ``u_line_clock_gate``,
and the tree builder would put the gate on a tree of its own. The script
therefore takes the delay lines' clock pins and the gate's clock pin off
their nets, builds the tree for the registers alone, and then:

#. connects the delay lines to the gate again, each through a
   ``BUFx12_ASAP7_75t_L`` of its own, because each clock pin is 25 fF;
#. joins the gate to the tree net whose arrival, plus the measured delay
   from the gate to the delay lines, comes nearest the registers' mean
   arrival.

After the tree, the script sets ``::clock_tree_built`` and reads the
functional SDC again, so that the port budgets count from the built tree.
Setup is repaired first, then hold with 10 ps of margin over the SDC's
hold uncertainty at both corners, and the cells are legalized and joined to
the supplies.

The top's tree (``cts_top.tcl``) starts at the test clock mux, which is
fixed at the junction of the spine and the hub. The clock port gets a
``BUFx12`` of its own and the mux is an ``AO22x2``, because the 140 um from
the south edge behind the port's ``BUFx2`` and the ``AO22x1`` cost over
200 ps. The tree builder then builds the register tree around the
partitions (``-obstruction_aware``), since the top's registers lie in the
channels between them.

The top's tree is designed from the floorplan rather than left to the tree
builder's balancing, because the port registers lie along the die's edges,
far from the mux, and a tree balanced over the whole L clocked them up to
137 ps after the registers' mean (``signoff-top-2``). The structure is:

#. The mux drives one ``BUFx16f`` root buffer, whose net feeds only chains
   of ``BUFx12``, each starting beside the mux.
#. Every register and lockup latch outside the hub is grouped on a 50 um
   grid of its placed position, and each group gets a net of its own with a small tree at the
   end of its own chain. The hub is the area east of ``u_sc3`` and above
   the south leg. A chain to the south edge runs down the channel beside
   the mux and along the edge, a chain into the south leg or the west
   channel runs along the spine first, and a chain into the west leg runs
   up the hub's west side first. The buffers stand evenly along that path,
   one every 40 um at first.
#. A group of under four registers joins the nearest larger group within
   60 um, or else stays on the hub's tree. A synchronizer's first stage
   takes the stage that it feeds into its group, so that the two share a
   clock net.
#. The hub's registers get one tree behind a pair of buffers beside the
   mux. Delay buffers are added ahead of it until the
   hub reaches the target below.
#. The AXI clock gate's clock pin and each partition's ``clk`` pin get
   chains of their own. The registers behind the gate stay on it.
#. The tree builder runs only on the hub's net, the groups' nets and the
   gated net (``-clk_nets``), so the chains are not buffered again.
#. The tap banks hang on the nearest register leaf of the hub's tree,
   behind a buffer that is moved up the tree to the registers' mean.

After the trees are built, every chain is brought to one target latency.
The target starts at the registers' mean. Each chain's stage count is
scaled, a few rounds, by its error over its delay per stage, and each chain
keeps the count that came closest. Each pass then raises the target by the
latest chain's error and delays the hub's tree to it, because trimmed to
the mean alone the chains to ``u_sc3`` and to the far end of the south edge
stayed up to 126 ps late (``cts-top-23``, ``cts-top-24``). A group aims at
the target, and so does the gate's group, measured on late latencies
because ``axi_clk``'s early latency mixes the corners when both are loaded.
A partition's pin aims at the target less the partition's insertion delay
(the mean of its earliest and latest register in its SS view, 217 ps).

.. list-table:: Clock budget of the top
   :header-rows: 1

   * - Item
     - Budget
     - How it is met
   * - port registers from the registers' mean, every corner
     - 47 ps (5% of 941 ps)
     - chains trimmed to within 15 ps of the target at SS, local trees of
       under 20 ps spread
   * - partition pin from its target
     - 20 ps
     - chain trimming
   * - target latency of the top's registers
     - about 580 ps at SS
     - the hub's tree delayed to the latest chain
   * - clock-pin slew at TT
     - 60 ps
     - ``BUFx12`` every 40 um or less along the chains, clock wire repair

In run ``cts-top-26`` the target came to 576.4 ps at SS after two passes,
with the registers' mean at 568.5 ps and every chain within 13.1 ps of the
target. On placement estimates the port registers lay within 21.4 ps of the
mean at SS and 13.5 ps at FF.

Global route
------------

Signals route on M2 to M6 in the partition and on M2 to M7 at the top. M1
holds the rails. The partition's clock routes on the same layers; the top's
clock keeps to M4 to M7 (``CLOCK_LAYERS``), the layers that its tree was
estimated on, since on M2 and M3 its long leaf wires reached 330 ps of slew.
The layer
adjustments are set by ``ROUTE_ADJUSTMENTS`` in ``flow/flow.mk``:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
   * - Adjustment
     - 0.45
     - 0.35
     - 0.25
     - 0.15
     - 0.15

The router writes ``reports/groute_congestion.rpt`` only when a routing cell
overflows. Slew (20 ps of margin), setup (35 ps) and then hold (25 ps) are
repaired on the routed parasitics at both corners, at both levels, and slew
once more, since setup repair rebuffers long nets. The cells
are legalized, and only the nets that the repair and legalization changed
are routed again (``global_route -start_incremental`` and
``-end_incremental``, whose overflow goes to
``reports/groute_congestion_repair.rpt``). Timing is then read from the
global routes at both corners, and the stage writes ``groute.guide`` beside
its database. CI runs none of the stages after placement.

Timing repair on the routed database
------------------------------------

The ``eco`` stage repairs the routed database on the wires that the kit's
extraction rules give, the same rules that sign-off uses, so the last
misses are not left to the estimates of global route. It runs one corner a
session, because with both corners loaded the generated ``axi_clk`` takes
the slow corner's latency up to the gate at the fast corner too:

#. At SS, ``eco.tcl`` repairs slew, setup and hold with the margins of
   ``ECO_MARGINS`` in ``flow/flow.mk``, legalizes only the new and resized
   cells around the locked others, takes the wires off the nets of those
   cells and writes ``eco_ss.odb``.
#. At FF, it reads ``eco_ss.odb``, repairs hold, legalizes and, where any
   net lost its wires, routes the level again (global and detailed route)
   into ``eco.odb``.

Threshold-voltage swaps keep a cell's outline and pins, so they keep their
wires. The detailed router takes up every net again, so a repair that adds
a buffer costs one more detailed route of the level. The partition keeps
20 ps of hold margin, since flat timing reads hold inside a block 4 to 6 ps
worse than the block alone, and 12 ps of setup; the top keeps 12 ps of hold
and 10 ps of setup. Both levels keep 10 ps of slew margin.

The ``eco2`` stage (top only) repairs the database that ``eco`` routed
again, in four sessions: slew and hold in ``func`` at SS, hold in ``shift``
at SS and at FF, and hold in ``func`` at FF. ``shift`` is read with the
shift SDC, so the inputs that it times from the scan clock's port mean to
the registers behind the AXI clock gate are repaired too. Each session
takes the wires off the nets of the cells that it adds or resizes, and the
last one routes the level again, as the ``eco`` stage does. A detailed
route of only the changed nets among the others' wires met 350,000
violations at a fifth of its first pass, after incremental and after full
global routes (``eco2-top-1``, ``eco2-top-2``), so the route moves slack
after the repair; the stage keeps 25 ps of hold margin for that and for
the 7 to 14 ps by which sign-off read hold worse than the first stage's
sessions. The partition has
no such stage: its sign-off passes ``shift``.

Ahead of its repair, the first session buffers each net whose slew at a
partition input exceeds 100 ps at SS (``ECO_PIN_SLEW``), with a BUFx6f
beside the net's driver. The partition was closed behind a BUFx2 at every
input, and its timing view does not show how a slow edge at a pin slows
its first cell: the lockup latches' nets into ``u_sc2`` reached its
``scan_in`` pins at 180 to 300 ps, its first hold buffers then took 120 to
140 ps, and flat timing read setup 60 ps worse than the top's own timing
(``flat-sta-4``). On the eco database of ``route-top-27`` the session
buffered 59 nets: 19 ``scan_in`` nets with 17 to 185 ps of setup slack in
the top's timing, and 40 sample, command and test nets with over 500 ps.
The list goes to ``reports/eco2_ss_func_pin_edges.rpt``.

``finish.tcl`` first routes again the nets that ``flow/reroute/LEVEL.txt``
lists, each with its reason: wires that break a rule which the detailed
router's last pass did not report, as sign-off's routing check found. A
list names nets of one layout, so it is kept only while that layout
stands. The list of release 1.0's partition is kept in
``flow/release-1.0/subcarrier_eq.reroute.txt``, outside the build. It runs
at commit 27717e7, where it stands as ``flow/reroute/subcarrier_eq.txt``.
With no list for a level, the step routes nothing again.
At the top the router can stop on a pin of a net that was not touched,
with no access point (DRT-1231, ``whatif-reroute-1``); the script then
takes that net's wires off too, reads the pin from the router's log, and
routes again, up to five times.

During the clock tree and global route stages, where both corners are
loaded, hold on paths to and from ``axi_clk`` is not repaired
(``axi_hold_free.tcl``): with the mixed latency, a capture at FF read
264 ps late in run ``cts-top-20``, and repair padded those paths by as
much. The single-corner sessions of this stage repair them.

The ``slew_buffer`` stage (top only) mends loads whose slew the routed
wire makes, which no flavour swap can. The route of ``eco2`` can leave a
long net on a detour: in ``final-top-11`` a BUFx16f below ``u_sc3`` drove
a flop above it round the partition's west side, and sign-off read
327.5 ps at that flop against 320 ps (``signoff-top-16``).
``slew_buffer_pick.tcl`` extracts the database at SS and lists each load
pin over 300 ps whose driver's own slew is under half of the pin's.
``slew_buffer.tcl`` puts a BUFx6f halfway along the line from driver to
load, legalizes it with every other cell locked, and routes the changed
nets among the other wires on new guides, while every other net keeps the
guides its wires were routed on. The two run in separate sessions because
extraction drops the router's patches from the database in memory: a
route after it met 358,354 violations at a fifth of its first pass (runs
``slew-buffer-1`` and ``slew-buffer-2``).

Detailed route, fill and views
------------------------------

``detail_route.tcl`` routes on the level's signal layers from the global
route's guides and fails on any unrouted net. The kit's technology LEF has
no antenna rules, so ``check_antennas`` reports none by construction, and
no diodes are inserted. Before fill, ``slew_swap.tcl`` extracts the
routed database, lists the drivers of nets within 20 ps of the kit's 320 ps
slew limit and ``finish.tcl`` gives them their SLVT flavour, which has the
same outline and pins, so the routing stands (one inverter in the
partition's ``route-5``, 91 drivers at the top in ``route-top-19``, two of
them tree buffers).

At the top, ``setup_swap.tcl`` then times the chip flat, with the
partition's final netlist and parasitics under each copy, as the flat
timing check does. At SS in ``func`` it gives each path with less than
10 ps of setup slack the SLVT flavour of its slowest top cell, one cell a
path and round, until every such path is met or has no top cell left. It
then does the same on the top with the partition's views, which is how
sign-off times the ports: their budgets count from the mean clock arrival
of the top's registers, where flat timing takes the mean over the
partitions' registers too (``sym_data[90]`` read +29.6 ps flat and -4.8 ps
at sign-off, ``flat-port-1`` and ``signoff-top-7``). At FF in ``shift``
and then in ``func`` it takes back each swap whose cell lies on a flat
path with less than 10 ps of hold. These are the scan paths that
the second repair stage padded for hold in ``shift``: ``eco2`` has no
setup check in ``func`` after its ``shift`` sessions, and the top's own
timing does not see the partitions' first cells (``signoff-top-6``:
-35.0 ps on four ``scan_in`` paths; ``flat-sta-4``: -60.3 ps). On the
release layout of ``signoff-top-6`` the script swapped 28 cells (hold
buffers, input buffers and two lockup latches), no swap was taken back,
and flat setup rose from -60.3 to -24.2 ps, the rest being the latch paths
that the pin buffers above now serve. On the rebuilt top
(``final-top-3``) the flat step swapped one buffer (flat setup +8.3 to
+11.0 ps) and the view step the register that launches ``sym_data[90]``
(-4.9 to +9.9 ps). ``finish.tcl`` applies the swaps with the slew swaps,
from ``slew_swap.txt``, under the database's names, whose brackets are
escaped.

Ahead of the setup steps, a hold step times the chip flat at FF, in
``func`` and then in ``shift``, and works on each path with less than 5 ps
of hold. It first gives the capturing partition's clock chain
(``u_scN_clkbuf_*``, named so by ``cts_top.tcl``) the SLVT flavour, which
clocks that partition about 8 ps earlier, then slows the top cells left on
each path by one flavour (SLVT to LVT, LVT to RVT), launching register
first. The setup steps leave these cells alone, and the hold checks after
them include the swaps. The step was added while the partition's views
were written behind an ideal clock edge, so that the top did not see the
96 ps that the partition's root buffer takes at FF behind the 30 fF last
wire of ``u_sc3``'s chain; the views are now joined over the clock slew
(below).
On ``final-top-4`` the step swapped both buffers of that chain and 97
registers of ``u_channel3`` (flat hold at FF -12.2 to +2.3 ps,
``flat-sta-7``; seven endpoints stay under the 5 ps aim). On
``final-top-6``, repaired on the joined views below, the step found no
path under 5 ps (+9.8 ps in ``func``, +8.5 ps in ``shift``). Its hold
checks after the setup swaps timed the chip flat only, so sign-off, which
times the top with the views, read -2.0 ps in ``shift`` at FF on three
``scan_in`` inputs of ``u_sc3`` whose input buffers the setup step had
swapped (``signoff-top-12``). Two changes answer that. The functional SDC
no longer times ``scan_in`` for setup (*Aarhus-EQ integration notes*,
section *Port budgets*), so the flat setup step has no reason to swap
those buffers. And after the flat hold checks the same check runs on the
top with the views, in ``shift`` and then in ``func`` at FF, and takes
back each swap with a path under 10 ps of hold there. Run on
``final-top-6``'s 20 setup swaps, that check took back 13 and read
+4.8 ps in ``shift`` (``whatif-hold-3``, 18 s).

``finish.tcl`` fills the empty sites with decap and
filler cells, joins them to the supplies, and writes ``final.odb``,
``final.def`` and the netlist without physical cells (``final.v``) before
extraction. It then extracts the parasitics with the kit's rules into
``final.spef``, which the views and the flat timing read. The GDS is
streamed by KLayout from the DEF, with the cells' GDS and, at the top, the
partition's. The delay lines and tap banks have no GDS, so their cells stay
empty (``GDS_ALLOW_EMPTY``).

The partition's timing views are written one corner a session, because with
several corners loaded the fast view gets the slow clock-to-output and
hides hold misses at the top. The views are written from a copy of the
functional SDC (``views.sdc``) without ``set_driving_cell``, which
``write_timing_model`` would count into every arc, and without the mode
constants, so that scan arcs and functional arcs both appear. The LEF is the
routed partition's abstract with its occupied layers blocked.

``write_timing_model`` writes one model for one slew at the clock port,
with scalar checks and delay tables over load only, and it leaves the
derates out. The top derates the view's delay arcs as those of a cell, but
not its checks. Both hid hold at the partitions' inputs from the top: the
partition's root buffer behind ``u_sc3``'s 30 fF last wire takes 96 ps at
FF, where the view, written behind an ideal edge, counted far less, and
the derates inside (5% of the clock path and of the data path) were
missing (top +11.2 ps, flat -8.1 ps in ``make-signoff-5``).
``timing_view.tcl`` therefore writes the model at five clock slews (0, 25,
50, 100 and 200 ps, ``VIEW_CLOCK_SLEWS``) and joins the arcs from the clock
into tables over the clock pin's transition: checks in one dimension,
clock-to-output delay and slew in two, with the load. At each slew it
times the worst path from each input edge with and without the derates
(``views_derate.sdc``, the derate lines of the functional SDC) and moves
that input's setup or hold arc by the difference. On a small block behind
a slow clock edge (``tests/cases/view_slew``), the top read hold at the
block's input within 2 ps of flat timing with the joined view, where the
single model was 11.8 ps optimistic. The
shifts go to ``reports/view_CORNER_derate.rpt``. The clock tree path arcs
stay those of the ideal edge, which ``cts_top.tcl`` reads as the
partition's insertion delay. A partition view takes about 4 minutes a
corner; the top's hand-off views, with 1,160 check arcs, about 13
(``handoff-5``).

You can draw the clock buffers of ``cts.odb`` and the routing usage of
``groute.odb`` with ``flow/scripts/stage_picture.py``, as the run records do::

    openroad -python -exit flow/scripts/stage_picture.py clock build/flow/subcarrier_eq/cts.odb clock.png
    openroad -python -exit flow/scripts/stage_picture.py congestion build/flow/subcarrier_eq/groute.odb usage.png

CI
--

``make -f flow/flow.mk flow-ci`` builds the partition through placement, runs
the floorplan check, the constraint check of both modes and their bad
cases, and runs ``signoff run --early`` on the placed partition and on the
top's netlist. It fails on any of these:

* an unconstrained endpoint, or any other finding of ``check_setup``;
* an SDC command that matches nothing (an STA "not found" warning);
* a supply pin off its supply, or a grid that ``check_power_grid`` rejects;
* a slew or capacitance violation on ``scan_en``, ``test_mode`` or a scan
  enable pin in the placed partition;
* a macro outside the core, overlapping another, not fixed, or turned away
  from its logic;
* a pin off its planned edge, a chain that is broken or misses a scan flop,
  or a utilization outside the partition's range;
* an early sign-off verdict other than SIGNOFF PARTIAL.

From an empty build folder the CI flow took 569 s on 8 threads (run
``ci-3``, with the ``scan_en`` tree): synthesis of both levels, the
partition through placement, the checks, and about a minute of early
sign-off for each level.

The floorplan check is ``checks/floorplan_check.py``, and
``tests/cases/floorplan_bad.py`` turns a delay line south and moves a
symbol pin east, which the check must reject (``make -f flow/flow.mk
check-case``). At the top, ``check-top`` walks each scan chain through
the four partition copies and their lockup latches in the planned order,
and ``check-top-case`` shows it failing on a cut chain, two swapped
partitions and a skipped latch (``tests/cases/floorplan_top_bad.py``). CI
runs neither, since it builds no top placement. The constraint check (``flow/scripts/sdc_check.tcl``) reads
each mode's SDC on the placed partition and fails on a name that matches
nothing or on any ``check_setup`` finding. ``tests/cases/sdc_bad.sdc``
misspells a port and drops one output budget, which the check must reject
(``check-sdc-case``).
