Partition sign-off
==================

Release run (``signoff-part-12``, ``route-10``)
-----------------------------------------------

``make-signoff-9`` (a clean clone of 27717e7, 10 threads) built
``route-10`` with the figures of ``route-8`` at every stage and ran
``signoff run signoff/subcarrier_eq.toml -j 4`` beside the top's flow in
20 min: SIGNOFF PASS, 29 checks, record 16 of 16, with the figures of
``signoff-part-10``. Setup is +11.07 ps at SS (``func``; +142.3 ps at TT,
+184.6 ps at FF), hold +15.1 ps at FF and +47.5 ps at SS in both modes,
the drop 0.306% on VDD and 0.359% on VSS, power 48.31 mW (6.07 mW on the
delay lines, estimates), wire 408,344 um. The drop maps of this layout are
``subcarrier_eq_ir_vdd_after.png`` and ``subcarrier_eq_ir_vss_after.png``,
and the routed picture is ``subcarrier_eq_final.png``.

``signoff run signoff/subcarrier_eq.toml -j 6`` reads the routed and filled
partition (``final.odb``, ``final.gds``) and the synthesized netlist. The
delay lines have typical-only timing and an estimated 3 mW each, so paths
through them, the power and the drop are estimates.


Release run (``signoff-part-5``, route-6): SIGNOFF OPEN on one routing marker
------------------------------------------------------------------------------

``make signoff`` built ``route-6`` in a clean clone of a88bdb9 on 10
threads, with the repair stage on the routed database (``eco-part-3``: one
setup swap and one slew cell at SS, six hold buffers at FF, and every
signal wire routed again). The finish stage swapped no driver to SLVT. The
first run beside the top's flow (``signoff-part-4``) failed ``gatesim`` on
the planted-fault case, because the flattened netlist names the delay line
``u_u_regressor_line`` and the fault list missed it, and ``routing`` on one
marker. With the models fixed (8442fbb) and the marker listed as pending,
``signoff run signoff/subcarrier_eq.toml -j 4`` took 41 minutes::

    SIGNOFF OPEN subcarrier_eq (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +12.9 ps
     - +47.9 ps
   * - ``func``
     - TT
     - +143.3 ps
     - +28.3 ps
   * - ``func``
     - FF
     - +184.2 ps
     - +15.5 ps
   * - ``shift``
     - SS
     - +2,985 ps
     - +47.9 ps
   * - ``shift``
     - TT
     - +3,343 ps
     - +28.3 ps
   * - ``shift``
     - FF
     - +3,554 ps
     - +15.5 ps

Both margins now exceed 10 ps, against +2.7 ps of setup and +2.5 ps of FF
hold in ``signoff-part-3``. The worst setup path still runs from
``u_align_control.word`` to ``u_butterfly.product_sum``, and the worst hold
path is ``smp_in[58]`` to its input register. The open item is::

    fail rules/Corner_Spacing/M3: 1 in build/signoff/subcarrier_eq/routing/violations.txt: _003498_ and net260 at 24.435 84.411 um

The detailed router's last pass after the repair stage's reroute reported
no violation, and signoff's tiled check of the read-back routing finds this
one. The flow has no metal-only repair of single nets yet, since a detailed
route after wires are removed takes up every net again (``eco-part-1``).
It stands in ``signoff/pending``.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed, utilization, cell area
     - 67,606, 57.95%, 8,711.1 um2
   * - Wire, vias
     - 408,343 um, 713,060
   * - Clock latency, skew, port skew, clock slew
     - 263.5 ps (SS), 32.4 ps, 16.6 ps, 17.0 ps
   * - Power at the virus
     - 48.31 mW, of which 6.07 mW are the delay lines (estimates)
   * - Static drop at virus power
     - VDD 0.306%, VSS 0.359% against 0.6%

The drop maps of this layout are the "after" maps,
``subcarrier_eq_ir_vdd_after.png`` and ``subcarrier_eq_ir_vss_after.png``,
red at 0.6%. The partition's grid did not change, so they match the first
grid's maps below within 0.001%.

.. image:: subcarrier_eq_final.png
   :width: 450
   :alt: Routed partition of route-6, M3 to M6

.. image:: subcarrier_eq_ir_vss_after.png
   :width: 300
   :alt: VSS drop of route-6 at virus power, worst 0.359% beside the delay lines

Clean run (``signoff-part-3``, route-5): SIGNOFF PASS
-----------------------------------------------------

``route-5`` was built by ``make signoff`` in a clean clone of c482cdc, with
hold repaired while ``scan_en`` is free (``scan_free.tcl``), port buffers
kept on ``scan_out``, one tie cell for each constant load and slew and
setup margins of 20 and 35 ps at global route. The clone was then moved to
a0c31f9, whose finish stage swaps the driver of one net at 320.07 ps of
slew to SLVT (``slew_swap.tcl``); the partition's views came out byte for
byte the same. ``signoff run signoff/subcarrier_eq.toml -j 4 --record``
took 20 minutes::

    SIGNOFF PASS subcarrier_eq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +2.7 ps
     - +25.8 ps
   * - ``func``
     - TT
     - +151.7 ps
     - +12.2 ps
   * - ``func``
     - FF
     - +178.8 ps
     - +2.5 ps
   * - ``shift``
     - SS
     - +2,996 ps
     - +25.8 ps
   * - ``shift``
     - TT
     - +3,354 ps
     - +12.2 ps
   * - ``shift``
     - FF
     - +3,564 ps
     - +2.5 ps

The worst setup path runs from ``u_align_control.word`` to
``u_butterfly.product_sum``; the worst hold path is ``scan_in[1]`` to a scan
input. Both margins are thin; the flat timing of the whole chip times the
same paths with the top's clock at the partitions' pins.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - DRC markers judged, routing markers
     - 0, 0
   * - LVS, equivalence, RTL comparison, gate simulation, crossings
     - pass
   * - Cells placed, utilization
     - 67,599, 57.9%
   * - Wire, vias
     - 408,153 um, 713,390
   * - Clock latency, skew, port skew, clock slew
     - 263 ps, 35.1 ps, 17.9 ps, 19.7 ps
   * - Power at the virus
     - 48.27 mW, of which 6.00 mW are the delay lines' estimate and 0.07 mW the switching of their read-data nets
   * - Static drop
     - VDD 0.307% (2.15 mV), VSS 0.360% (2.52 mV) against 0.6%

First run (``signoff-part-1``, route-3)
---------------------------------------

The run took 16 minutes. Every layout and function check passed, and the
verdict was SIGNOFF FAIL only because most of ``signoff/pending``'s rows
had nothing left to fail under, besides two real misses::

    OPEN  slack        29 of 36 items passed, 204 s
          fail setup/func/SS: -0.025328 ns (at least 0), u_taps.g_fir[2].g_tap[0].u_cell.error[1]$_SDFF_PP0_/QN to u_taps.g_fir[3].g_tap[0].u_cell.tap[9]$_SDFFE_PN0P_/D; 67 of 9887 endpoints miss, by 0.4442 ns in all
          fail hold/func/SS: -0.018162 ns (at least 0), scan_in[0] to u_butterfly.product[75]$_DFF_P_/SI; 2 of 9887 endpoints miss, by 0.02509 ns in all
    OPEN  electrical   10 of 13 items passed, 203 s
          fail slew/func/SS: 14 pins over; worst _066924_/A1 0.3339 ns (at most 0.32), _077812_/A 0.332 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - -25.3 ps
     - -18.2 ps
   * - ``func``
     - TT
     - +154.1 ps
     - -15.1 ps
   * - ``func``
     - FF
     - +181.7 ps
     - -16.3 ps
   * - ``shift``
     - SS
     - +3035 ps
     - -18.2 ps
   * - ``shift``
     - TT
     - +3377 ps
     - -15.1 ps
   * - ``shift``
     - FF
     - +3579 ps
     - -16.3 ps

Setup misses only at SS, on the tap update paths from the error terms to
the taps (67 endpoints, 444 ps in all). Hold misses only on the path from
``scan_in[0]`` to a scan input, whose input delay is 0 from the mean clock
arrival. The global route's estimate had given -1.1 ps of setup and +5.1 ps
of hold (``groute-5``), so extraction after routing cost about 24 ps in
both.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - DRC markers judged, routing markers
     - 0, 0
   * - LVS, equivalence, gate simulation, crossings
     - pass
   * - Cells, utilization
     - 63,217, 55.9%
   * - Wire, vias
     - 405,667 um, 694,481
   * - Clock latency, skew, port skew, clock slew
     - 266 ps, 36.5 ps, 18.8 ps, 20.4 ps
   * - Power at the virus (workload window, 270 to 1750 ns)
     - 47.15 mW, of which 6.00 mW are the delay lines' estimate and 0.07 mW the switching of their read-data nets
   * - Static drop (VDD over 47 M6 pins)
     - 0.353% (2.47 mV) against 0.6%

The drop maps of this first grid at virus power are kept as
``subcarrier_eq_ir_vdd.png`` and ``subcarrier_eq_ir_vss.png``, with red at
0.6%. The worst drop lies beside the delay lines.

.. image:: subcarrier_eq_ir_vss.png
   :width: 300
   :alt: VSS drop of the routed partition at virus power, worst 0.35% beside the delay lines

The fix put into the next route is a margin at global route: slew is
repaired first, and setup and hold keep 25 ps. An ECO on the routed
database (``eco-1``) had met both on its own extraction, but its detailed
route rerouted every net (98,914 and then 165,277 markers in the first
pass) and was stopped.

Second run (``signoff-part-2``, route-4)
----------------------------------------

With slew repaired first and 25 ps of setup and hold margin at global route
(``groute-6``: 4,135 hold buffers, utilization 58%), the routed partition
(``route-4``, zero markers after seven passes) gives SIGNOFF OPEN: 25
checks pass and two stay open by small amounts::

    OPEN  electrical   10 of 13 items passed, 230 s
          fail slew/func/SS: 1 pins over; worst _063556_/A2 0.3209 ns (at most 0.32)
          fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
    OPEN  slack        34 of 36 items passed, 232 s
          fail setup/func/SS: -0.003507 ns (at least 0), u_align_control.word[52]$_DFF_P_/QN to u_butterfly.product_sum[539]$_DFF_P_/D; 1 of 9887 endpoints miss, by 0.003507 ns in all
          fail hold/shift/FF: -0.003282 ns (at least 0), scan_en to u_tau_scale.scaled_sum[97]$_DFF_P_/SE; 8 of 14751 endpoints miss, by 0.01537 ns in all

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - -3.5 ps
     - +27.7 ps
   * - ``func``
     - TT
     - +151.4 ps
     - +13.9 ps
   * - ``func``
     - FF
     - +180.7 ps
     - +3.6 ps
   * - ``shift``
     - SS
     - +3035 ps
     - +12.1 ps
   * - ``shift``
     - TT
     - +3379 ps
     - +0.9 ps
   * - ``shift``
     - FF
     - +3581 ps
     - -3.3 ps

The shift hold misses are on ``scan_en`` into the scan enable pins at FF.
The flow repairs hold in ``func``, where ``scan_en`` is held at 0, so these
paths are never repaired. The six ``scan_out`` ports are driven by the last
flop of each chain without a port buffer. The virus draws 48.26 mW, of
which the delay lines' 6.00 mW is an estimate, and the static drop is
0.354% (2.48 mV) against 0.6%. The clock latency is 268 ps, the skew
34 ps and the port skew 17 ps. The drop maps in ``runs/`` are from this
run; the grid is the same as in the first.

The figures of this run are written to ``runs/signoff.csv`` for the record
check.
