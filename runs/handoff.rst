Hand-off views
==============

Release run (``handoff-7``)
---------------------------

``make signoff``'s hand-off step in ``make-signoff-9`` (27717e7, the
release 1.0 run) built the views of ``route-10`` and ``final-top-10`` and
read them back in 54 minutes on 2 threads: ``handoff-check`` passed with
18 files of 2 levels (both abstracts and all six timing views in OpenROAD,
both GDS files in KLayout, both levels' netlists, SPEF and SDC in OpenSTA
in both modes, every loaded net annotated). The read-back prints these
slacks, reported and not judged::

    handoff_sta: subcarrier_eq func  ss setup     11.1 ps TNS       0.0 ps, hold     47.1 ps TNS       0.0 ps
    handoff_sta: subcarrier_eq func  ff setup    186.5 ps TNS       0.0 ps, hold     15.0 ps TNS       0.0 ps
    handoff_sta: aarhus_eq     func  ss setup     20.0 ps TNS       0.0 ps, hold   -116.1 ps TNS   -4228.2 ps
    handoff_sta: aarhus_eq     func  ff setup    118.2 ps TNS       0.0 ps, hold   -186.0 ps TNS   -9120.6 ps
    handoff_sta: aarhus_eq     shift ff setup   3145.9 ps TNS       0.0 ps, hold     12.4 ps TNS       0.0 ps

The top's ``func`` hold figures are those of the read-back session, which
loads all three corners at once, so the generated ``axi_clk`` mixes the
corners' latencies: the worst paths run between the register file and the
AXI slave (``host_read_data[12]`` to ``s_axi_rdata[12]``). The sign-off of
each corner alone meets hold on the same files (``signoff-top-15``:
+17.9 ps at FF in ``func``). The read-back is therefore no timing check of
the top's ``func`` hold; it shows that the views load and annotate.

Joined views (``handoff-5``)
----------------------------

``make signoff``'s hand-off step in ``make-signoff-6`` built the views of
``route-8`` and ``final-top-6`` and read them back: ``handoff-check``
passed with 18 files of 2 levels. Both levels' timing views are now joined
over five clock slews with the derates in their checks (``doc/flow.rst``);
the top's three views took about 13 minutes each, and the step 42
minutes on 2 threads. The top is not signed off in that run
(``signoff-top-12``), so these views are not a release.

Release layout (``handoff-2``)
------------------------------

The views of the release layout (the partition of ``reroute-part-1``, the
top of ``final-top-1``) were built in the release build folder with::

    make -f flow/flow.mk handoff handoff-check THREADS=2 -o <final files>

with ``-o`` on the ``final.odb``, ``final.def``, ``final.v``,
``final.spef`` and ``final.gds`` of both levels. Without it make would have
rebuilt the top from its clock tree stage, because the partition's views
changed after the top was built (see the README). The run took 16 minutes
on 2 threads. ``handoff-check`` passed with 18 files of 2 levels: both
abstracts and all six timing views read in OpenROAD, both GDS files in
KLayout, and both levels' netlists, SPEF and SDC in OpenSTA in both modes,
with every instance timed and every loaded net annotated. The slacks
printed there come from one session with all three corners loaded, where
the generated ``axi_clk`` mixes the corners' latencies (hold -191.1 ps at
FF on an AXI path); they are reported, not judged, and the sign-off of
each corner alone meets hold (``signoff-top-6``).

First run (``handoff-1``)
-------------------------

The hand-off was built from the final databases of the clean run (the
partition of ``route-5``, the top of ``route-top-19``) in a copy of that
run's build folder::

    make -j 3 -f flow/flow.mk BUILD=<copy> THREADS=1 handoff
    make -j 3 -f flow/flow.mk BUILD=<copy> handoff-check
    make -f flow/flow.mk BUILD=<copy> handoff-check-case

The stage stamps hash the names of their inputs, which lie under ``BUILD``,
so in the copy every stage from synthesis on would have been redone. A
trial makefile, kept beside the copy and not in the repository, gave the
final databases and the macro Liberty copies empty rules for the first
command, so that only the hand-off rules ran. A first attempt with
``make -o`` on the same files still remade the stamps under ``make -n``.
``handoff-check`` and ``handoff-check-case`` have no prerequisites and ran
without it.

``handoff`` rebuilt the partition's abstract and its three timing views and
built the top's for the first time, seven OpenROAD sessions in 1 min 59 s.
The partition's rebuilt views are identical, byte for byte, to those of the
clean run, on which the top was built. The folder holds 416 MB:

.. list-table::
   :header-rows: 1

   * - View
     - ``subcarrier_eq``
     - ``aarhus_eq``
   * - GDS
     - 91.0 MB
     - 149.9 MB
   * - LEF abstract
     - 39 kB
     - 94 kB
   * - Liberty, each corner
     - 176 kB
     - 362 kB
   * - Verilog netlist
     - 7.7 MB
     - 4.4 MB
   * - SPEF
     - 108.9 MB
     - 52.3 MB
   * - SDC, each mode
     - 1.6 and 1.5 kB
     - 3.0 and 1.8 kB

Read-back
~~~~~~~~~

``handoff-check`` passed in 2 min 23 s. OpenROAD read both abstracts and
all six timing views::

    handoff_views: subcarrier_eq: macro 128.496 x 128.576 um, 227 signal pins, 2 power pins (VDD, VSS), pin shapes on M4 41, M5 186, M6 94
    handoff_views: aarhus_eq: macro 417.488 x 281.152 um, 569 signal pins, 2 power pins (VDD, VSS), pin shapes on M4 161, M5 408, M9 132
    handoff_views: aarhus_eq: quarter (208.744, 140.576) to (417.488, 281.152) um blocked on all 10 routing layers
    handoff_views: aarhus_eq tt: library aarhus_eq_tt, 571 pins, 0.70 V, 25.0 C
    handoff_views: aarhus_eq: placed at (148.496, 10.000) um, 417.488 x 281.152 um, 571 pins
    handoff_views: PASS 2 abstracts and 6 timing views

The partition's abstract obstructs M1 to M6 only, and the top's obstructs
every layer over its whole rectangle, including the quarter. KLayout read
both GDS files::

    handoff_gds: aarhus_eq: bbox (0.000, 0.000) to (417.488, 281.152) um, 417.488 x 281.152 um
    handoff_gds: aarhus_eq: empty cells, allowed: fakeram7_128x64 fakeregfile_64x64
    handoff_gds: aarhus_eq: quarter's placement blockage on layer 31/0
    handoff_gds: aarhus_eq: quarter (208.744, 140.576) to (417.488, 281.152) um empty
    handoff_gds: subcarrier_eq: bbox (0.000, 0.000) to (128.496, 128.576) um, 128.496 x 128.576 um

The top's GDS has 239 cells on 45 layers, the partition's 201 cells on 36.
OpenSTA linked every instance of both netlists (67,601 and 40,845) to a
timing view, and every loaded net had parasitics. The slacks below are
printed, not judged:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - ``subcarrier_eq``
     - ``func``
     - SS / TT / FF
     - +2.7 / +152.7 / +181.0 ps
     - 0
     - +26.2 / +12.2 / +2.6 ps
     - 0
   * - ``subcarrier_eq``
     - ``shift``
     - SS / TT / FF
     - +2,996.3 / +3,402.5 / +4,020.1 ps
     - 0
     - +26.2 / +12.2 / +2.6 ps
     - 0
   * - ``aarhus_eq``
     - ``func``
     - SS / TT / FF
     - -14.1 / +61.4 / +103.6 ps
     - -29.3 ps at SS
     - -12.7 / +0.1 / -26.1 ps
     - -12.7 ps at SS, -165.7 ps at FF
   * - ``aarhus_eq``
     - ``shift``
     - SS / TT / FF
     - +2,061.3 / +2,815.0 / +3,469.8 ps
     - 0
     - -81.6 / -72.4 / -66.0 ps
     - -2,825.7 / -2,567.4 / -2,557.0 ps

The partition's figures agree with ``signoff-part-3`` within 0.4 ps. The
top's differ from ``signoff-top-2`` (-15.4 ps setup, -24.9 ps hold at FF,
-81 ps output hold in ``shift``) by up to 1.3 ps. Here the partitions are
timed by their models, and the difference was not traced further.

Bad views
~~~~~~~~~

``handoff-check-case`` took 52 s, and the read-back failed every bad view::

    handoff-check: FAIL missing .../handoff_case/aarhus_eq/aarhus_eq_tt.lib
    subcarrier_eq/subcarrier_eq.func.sdc: FAILED
    handoff_views: FAIL aarhus_eq: quarter (208.744, 140.576) to (417.488, 281.152) um open on M5
    handoff_views: FAIL subcarrier_eq ss: Liberty and LEF pins differ, Liberty only ['scan_enable'], LEF only ['scan_en']
    handoff_gds: FAIL top cell is ['subcarrier_eq'], not [aarhus_eq]
    handoff_gds: FAIL shapes in the quarter (64.248, 64.288) to (128.496, 128.576) um: ...
    handoff_log: FAIL 1 warnings or errors in .../handoff_case/warning.log
    handoff_sta: 1 loaded and 0 partially loaded drivers without parasitics, 11 more drive nothing: ...

Not checked
~~~~~~~~~~~

- Eleven drivers of the top drive nothing and have no parasitics, which
  the read-back lists and passes: ``s_axi_araddr[1:0]``,
  ``s_axi_awaddr[1:0]``, ``s_axi_wstrb[3:0]`` and ``sym_out_valid`` of
  ``u_sc1``, ``u_sc2`` and ``u_sc3``.
- Every OpenSTA session gave 90 warnings on timing groups of output pins
  (STA-1212) and 56 on arcs of the fast SIMPLE_RVT library that the slow
  one lacks (STA-1111), all from the kit's cell libraries. They are allowed
  by pattern.
- The read-back takes the kit's macro Liberty, not the flow's copies
  without power groups. The timing of both is the same.
- The timing models were not compared with flat timing, the GDS was not
  compared with the netlist, and the abstracts were read in OpenROAD only.
  DRC and LVS of the GDS are the sign-off's.
- A first OpenSTA script with the corners from ``define_corners``
  stopped with error 103 (``-scene keyword required with multi-scene
  analysis``), and a trial with both modes as scenes of one session
  crashed in ``report_wns``. The read-back defines the corners as scenes of
  one mode with ``define_scene``.
