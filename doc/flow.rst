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
partition's size. Outputs are under ``build/``, which is never committed.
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
     - ``scan.py``, ``place.tcl``, ``scan_thread.py`` (top),
       ``place_detail.tcl``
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
   * - finish
     - ``finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - Fill, final netlist and extraction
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
  in ``eq_clock_gate``, and the test clock mux is the RTL's own cells.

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

At the top, ``scan_thread.py`` then threads each chain through the four
partitions' own chains of the same index, in the order ``u_sc3``, ``u_sc0``,
``u_sc1``, ``u_sc2``, and ends it on the top's own flops of that band, so
that ``scan_out`` keeps a nearby register. The chain crosses from one level
to another only through a lockup latch (``DLLx1_ASAP7_75t_R``, named
``scan_lockup_CHAIN_NEXT``), which is clocked by the source's clock and is
open while that clock is low. This gives each crossing half a scan period of
hold margin. ``scan_in`` enters ``u_sc3`` directly.

Placement
---------

Global placement is timing driven at a target density of 0.62. After the
chains are stitched, each constant load gets a tie cell of its own beside
it (``repair_tie_fanout``), the top's inputs get port buffers
(``buffer_ports -inputs``), ``repair_design`` buffers long and heavy nets,
``repair_timing`` repairs setup at the placement estimate, and the cells
are legalized.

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

The partitions and the tap banks are taken off the clock before the tree
is built. The tree builder would balance the partitions' pins, not their
registers, with the top's registers, and a partition hung on a tree net
got a long wire from that net. Each partition is therefore driven from the
mux by a chain of ``BUFx12`` of its own, laid along the channels to its
``clk`` pin, with as many buffers as bring the pin to the registers' mean
arrival less the partition's insertion delay (the mean of its earliest and
latest register in its SS view, 209 ps). The chains are sized before the
root buffer and the clock wire repair, which move the registers' mean, so
the script then trims each chain: it takes out the last buffer while the
pin is over 20 ps late and adds one beside the pin while it is over 20 ps
early, and puts a buffer back where taking it out gained under 5 ps, as on
the far partition's chain, whose delay is mostly wire. The tap banks are hung on the
nearest register leaf, buffered, and moved up the tree to the registers'
mean arrival. The AXI clock gate stays connected, because the tree builder
balances the gated tree against its parent only while the gate is on it.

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
them tree buffers). ``finish.tcl`` fills the empty sites with decap and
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
``write_timing_model`` would count into every arc, without the derates,
which the top applies to the partition as a cell, and without the mode
constants, so that scan arcs and functional arcs both appear. The LEF is the
routed partition's abstract with its occupied layers blocked.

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
check-case``). The constraint check (``flow/scripts/sdc_check.tcl``) reads
each mode's SDC on the placed partition and fails on a name that matches
nothing or on any ``check_setup`` finding. ``tests/cases/sdc_bad.sdc``
misspells a port and drops one output budget, which the check must reject
(``check-sdc-case``).
