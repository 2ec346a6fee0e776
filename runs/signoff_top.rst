Top sign-off
============

Release run (``signoff-top-15``, ``final-top-10``)
--------------------------------------------------

``make-signoff-9`` (a clean clone of 27717e7, 10 threads) built
``final-top-10`` on ``route-10``'s views and ran ``signoff run
signoff/aarhus_eq.toml -j 10`` on it in 31 min, beside the top's scan
shift, four-state and BIST runs. The record check compares the run with
``runs/signoff.csv`` (``signoff-top-14``'s figures)::

    PASS  slack        36 of 36 items passed, 86 s
    PASS  clocks       13 of 13 items passed, 445 s
    PASS  ir           2 of 2 items passed, 669 s
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aarhus_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +20.0 ps (``u_sc3/scan_out[6]`` to a lockup latch)
     - +38.6 ps
   * - ``func``
     - TT
     - +81.0 ps
     - +31.7 ps
   * - ``func``
     - FF
     - +116.9 ps
     - +17.9 ps (``u_channel3.u_smp.stage[37]`` to ``u_sc3/smp_in[37]``)
   * - ``shift``
     - SS
     - +1,366.1 ps
     - +38.6 ps
   * - ``shift``
     - TT
     - +2,160.5 ps
     - +31.7 ps
   * - ``shift``
     - FF
     - +2,628.6 ps
     - +14.6 ps (``scan_in[4]`` to ``u_sc3/scan_in[4]``)

Output setup at SS is +168.3 ps at its worst (``scan_out[7]``), output
hold at FF +35.0 ps (``sym_data[119]``). Port skew is 26.0, 18.5 and
17.1 ps at SS, TT and FF over 445 port registers (mean 504.1, 379.1 and
308.2 ps), clock slew 46.1 ps at TT, the worst data slew 304.7 ps at SS,
power 220.57 mW (estimates), and the drop 1.353% on VDD and 1.491% on VSS
at ``u_sc2``, the figures of ``signoff-top-14``. The drop maps of this
layout are ``aarhus_eq_ir_vdd_after.png`` and ``aarhus_eq_ir_vss_after.png``.

Output registers and scan-path exceptions (``signoff-top-14``, ``final-top-8``)
-----------------------------------------------------------------------------

``make-signoff-7`` (7574429, 10 threads) ran
``signoff run signoff/aarhus_eq.toml -j 10`` on ``final-top-8``
(``signoff-top-13``, 24 min). Slack, routing and DRC pass; it failed only
on the three pending rows that nothing failed under any more, on the
``scan_in`` input that the new ``func`` exception makes asynchronous to
the tool (now listed under ``[[crossing]]``), and on the record, which
held ``make-signoff-6``'s figures. ``signoff-top-14`` is the same layout
with the rows removed, the crossing listed and the figures recorded
(``signoff run signoff/aarhus_eq.toml -j 5 --record``, 44 min beside the
hand-off views)::

    PASS  crossings    5 of 5 items passed, 92 s
            note: listed with a reason, and not verified: other/scan_in
    PASS  slack        36 of 36 items passed, 302 s
    PASS  clocks       13 of 13 items passed, 455 s
    PASS  routing      6 of 6 items passed, 596 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  drc          3 of 3 items passed, 2622 s
    SIGNOFF PASS aarhus_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +17.5 ps (``u_sc3/scan_out[6]`` to a lockup latch)
     - +42.3 ps
   * - ``func``
     - TT
     - +83.1 ps
     - +31.6 ps
   * - ``func``
     - FF
     - +122.8 ps
     - +9.4 ps (``u_channel3.u_smp.stage[44]`` to ``u_sc3/smp_in[44]``)
   * - ``shift``
     - SS
     - +1,386.2 ps
     - +42.3 ps
   * - ``shift``
     - TT
     - +2,177.8 ps
     - +31.6 ps
   * - ``shift``
     - FF
     - +2,646.2 ps
     - +9.4 ps (the same path)

Output setup at SS is +164.3 ps at its worst (``scan_out[7]``); the
symbol outputs have more. Port skew is 37.3, 23.3 and 17.7 ps at SS, TT
and FF over 445 port registers (mean 507.0, 382.0 and 311.1 ps), clock
slew 46.0 ps at TT, the worst data slew 297.8 ps, power 220.6 mW
(estimates), and the drop 1.353% on VDD and 1.491% on VSS at ``u_sc2``.

Joined views (``signoff-top-12``, ``final-top-6``)
--------------------------------------------------

``make-signoff-6`` (d29690d, a clean clone, 10 threads) ran
``signoff run signoff/aarhus_eq.toml -j 10`` on ``final-top-6``, built on
the partition's views joined over the clock slew: SIGNOFF FAIL, 26 checks
pass, in 28 min. The causes are in the closure record, *Timing views over
the clock slew*. Flat timing passes on the same layout (``flat-sta-9``).

::

    FAIL  slack        34 of 36 items passed, 76 s
            fail output_setup/func/SS: -0.018779 ns (at least 0), u_channel2.u_sym.stage[74]$_DFF_P_/QN to sym_data[114]; 1 of 209 endpoints miss, by 0.01878 ns in all
            fail hold/shift/FF: -0.00196 ns (at least 0), scan_in[4] to u_sc3/scan_in[4]; 3 of 13835 endpoints miss, by 0.003069 ns in all
    FAIL  routing      5 of 6 items passed, 640 s
            fail rules/Corner_Spacing/M3: 1 in build/signoff/aarhus_eq/routing/violations.txt: net1054 and net809 at 105.435 135.063 um
    FAIL  drc          3 of 4 items passed, 1677 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (105.44, 135.06) in aarhus_eq; stock blocks have none
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: -0.018779, recorded as 0.009958 (within 0.0188)
    SIGNOFF FAIL aarhus_eq (not signed off): 26 passed; failed: routing, drc, slack, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - -18.8 ps (``sym_data[114]``)
     - +46.4 ps
   * - ``func``
     - TT
     - +14.5 ps
     - +32.4 ps
   * - ``func``
     - FF
     - +31.4 ps
     - +10.4 ps (``u_axi_slave.host_write_data[11]``)
   * - ``shift``
     - SS
     - +1,393.4 ps
     - +46.4 ps
   * - ``shift``
     - TT
     - +2,181.7 ps
     - +32.4 ps
   * - ``shift``
     - FF
     - +2,653.9 ps
     - -2.0 ps (``scan_in[4]`` into ``u_sc3``)

Port skew is 31.7, 19.2 and 16.0 ps at SS, TT and FF over 444 port
registers (mean 507.1, 380.0 and 307.2 ps), clock slew 48.3 ps at TT, the
worst data slew 303.7 ps, power 220.3 mW (estimates), and the drop 1.354%
on VDD and 1.493% on VSS at ``u_sc2``.

Clean release build (``signoff-top-11``, ``final-top-5``)
---------------------------------------------------------

``make signoff`` in a clean clone with an empty build folder
(``make-signoff-5``, 48d56cd, top stages at 84585a1) ran
``signoff run signoff/aarhus_eq.toml -j 10`` on ``final-top-5`` with the
partition of ``route-7`` inside and the partition's own run beside it:
SIGNOFF PASS, 30 checks, in 27 min (DRC 1,585 s). The record check passes:
every main figure lies within 2% of ``runs/signoff.csv``. Hold at FF in
``shift`` keeps only +0.56 ps (``scan_in[1]`` into ``u_sc3``), and flat
hold at FF misses (``flat-sta-8``).

::

    PASS  slack        36 of 36 items passed, 71 s
    PASS  clocks       13 of 13 items passed, 343 s
    PASS  drc          3 of 3 items passed, 1585 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aarhus_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +18.4 ps (``sym_data[87]``)
     - +41.9 ps (``u_sc3/pbus_rdata[20]``)
   * - ``func``
     - TT
     - +62.7 ps
     - +34.3 ps
   * - ``func``
     - FF
     - +87.4 ps
     - +11.2 ps (``scan_in[1]`` into ``u_sc3``)
   * - ``shift``
     - SS
     - +1,559.1 ps
     - +41.9 ps
   * - ``shift``
     - TT
     - +2,318.8 ps
     - +32.3 ps
   * - ``shift``
     - FF
     - +2,774.7 ps
     - +0.56 ps (``scan_in[1]`` into ``u_sc3``)

Port skew is 28.3, 21.7 and 19.0 ps at SS, TT and FF over 444 port
registers (mean 517.7, 389.3 and 315.4 ps), clock slew 49.2 ps at TT, the
worst data slew 299.4 ps, power 220.2 mW (estimates), and the drop 1.354%
on VDD and 1.492% on VSS at ``u_sc2``.

Flat hold repaired in the finish stage (``signoff-top-10``, ``final-top-4``)
----------------------------------------------------------------------------

``signoff run signoff/aarhus_eq.toml -j 10 --record`` on the top of
``final-top-4``: the placement and wires of ``final-top-3``, with the
finish stage's flat hold swaps (``u_sc3_clkbuf_1`` and ``u_sc3_clkbuf_2``
to SLVT, 97 registers of ``u_channel3`` to RVT) and the partition's own
run of ``signoff-part-6`` beside it: SIGNOFF PASS, 29 checks, in 57 min
(DRC 3,344 s). The figures went to ``runs/signoff.csv``. Hold at FF rose
from +0.06 to +9.4 ps in ``shift`` and from +7.0 to +20.2 ps in ``func``;
hold out of ``u_sc3`` at SS fell from +51.2 to +35.1 ps, since its
registers are now clocked 8 ps earlier.

::

    PASS  slack        36 of 36 items passed, 149 s
    PASS  clocks       13 of 13 items passed, 754 s
    PASS  drc          3 of 3 items passed, 3344 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS aarhus_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +10.0 ps (``sym_data[90]``)
     - +35.1 ps (``u_sc3/pbus_rdata[20]``)
   * - ``func``
     - TT
     - +40.9 ps
     - +33.4 ps
   * - ``func``
     - FF
     - +56.6 ps
     - +20.2 ps (``scan_in[1]`` into ``u_sc3``)
   * - ``shift``
     - SS
     - +1,577.6 ps
     - +35.1 ps
   * - ``shift``
     - TT
     - +2,329.4 ps
     - +32.2 ps
   * - ``shift``
     - FF
     - +2,780.1 ps
     - +9.4 ps (``scan_in[1]`` into ``u_sc3``)

Rebuilt layout (``signoff-top-9``, ``final-top-3``)
---------------------------------------------------

``signoff run signoff/aarhus_eq.toml -j 14 --record`` on the top of
``final-top-3`` (``cts-top-28`` to ``eco2-top-4`` by make, then the finish
stage with its setup swaps), with the partition of ``reroute-part-1``
inside and the partition's own run (``signoff-part-6``, its 51 inputs
unchanged) beside it: SIGNOFF PASS, 29 checks, in 42 min (DRC 2,468 s).
The figures went to ``runs/signoff.csv``. The run before it on the same
layout (``signoff-top-8``) failed only ``levels``, because its build folder
held no run of the partition's own, and so took no partition power.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2468 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS aarhus_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +10.0 ps (``sym_data[90]``)
     - +51.2 ps
   * - ``func``
     - TT
     - +40.9 ps
     - +33.4 ps
   * - ``func``
     - FF
     - +56.6 ps
     - +7.0 ps (``u_channel3`` into ``u_sc3``)
   * - ``shift``
     - SS
     - +1,575.0 ps
     - +51.0 ps
   * - ``shift``
     - TT
     - +2,326.3 ps
     - +32.2 ps
   * - ``shift``
     - FF
     - +2,775.2 ps
     - +0.06 ps (``scan_in[1]`` into ``u_sc3``)

Port skew 29.2, 21.7 and 18.5 ps at SS, TT and FF (means 507.9, 380.5 and
307.7 ps); clock slew 49.2 ps at TT; worst data slew 302.5 ps at SS; power
220.2 mW at the virus, of which 197.2 mW are the partitions' own run and
the tap banks' 2 mW estimates and 7.9 mW the top's clock; drop 1.354%
(9.48 mV) on VDD and 1.492% (10.4 mV) on VSS at ``u_sc2``, as on the
release layout below, so the "after" maps below stand for this layout too.

Release layout (``signoff-top-6``, ``final-top-1``)
---------------------------------------------------

``signoff run signoff/aarhus_eq.toml -j 8 --record`` in the release build
folder, on the top of ``final-top-1`` (``route-top-27`` after the repair
stages ``eco-top-1`` and ``eco2-top-3``) with the partition of
``reroute-part-1`` inside: SIGNOFF OPEN, 28 checks pass and ``slack`` is
open, in 1 h 15 min (DRC 4,296 s of it). The figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Output setup and hold
   * - ``func``
     - SS
     - -35.0 ps (4 ``scan_in`` paths into ``u_sc3``)
     - +20.9 ps
     - +15.8 ps, +85.3 ps
   * - ``func``
     - TT
     - +106.9 ps
     - +24.1 ps
     - +61.5 ps, +56.5 ps
   * - ``func``
     - FF
     - +138.8 ps
     - +20.9 ps
     - +85.8 ps, +36.8 ps
   * - ``shift``
     - SS
     - +1,480 ps
     - +20.9 ps
     - +5,545 ps, +82.0 ps
   * - ``shift``
     - TT
     - +2,252 ps
     - +24.1 ps
     - +5,589 ps, +51.3 ps
   * - ``shift``
     - FF
     - +2,713 ps
     - +15.5 ps
     - +5,615 ps, +34.1 ps

The setup miss, from ``timing/func/SS/setup.rpt``::

    0.4700    1.0210 v input external delay
    0.0020    1.0229 v scan_in[0] (in)
    0.0280    1.0510 v hold7413/Y (BUFx2_ASAP7_75t_R)
    ...       (six more BUFx2 and the input buffer, 28 to 37 ps each)
    0.0007    1.2611 v u_sc3/scan_in[0] (subcarrier_eq)
              1.2262   data required time
             -0.0350   slack (VIOLATED)

The worst hold, from ``timing/shift/FF/hold.rpt``: ``core_rst_n`` to the
first stage of the core reset synchronizer, +15.5 ps.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - DRC, LVS, routing, grid, placement, crossings, equivalence, RTL
       comparison, gate simulation (24 of 24, ``bist_fault`` included)
     - pass
   * - Cells placed, utilization, top cell area
     - 41,231, 61.9%, 5,366.8 um2
   * - Wire, vias
     - 269,861 um, 365,517
   * - Port skew, clock slew at TT
     - 30.9 ps at SS (mean 514.8 ps), 48.8 ps
   * - Worst slew
     - 302.8 ps against 320 ps
   * - Power at the virus
     - 220.2 mW, of which 197.2 mW are the partitions' own runs and the
       tap banks' 2 mW estimates, and 7.9 mW the top's clock
   * - Static drop at virus power
     - VDD 1.354% (9.48 mV), VSS 1.492% (10.4 mV) against 1.8%, worst at
       ``u_sc2``'s supply terminal
   * - Die area
     - 117,745 um2 against the 121,000 um2 goal


Clean run (``signoff-top-2``, ``route-top-19``)
-----------------------------------------------

``make signoff`` built the top in the clean clone at af22eb9 on the views
of the clean partition ``route-5``, and ran ``signoff run
signoff/aarhus_eq.toml -j 8`` (40 minutes, 2,406 s of it DRC). Against that
run's pending list the verdict was SIGNOFF FAIL: the ``ir``, ``sdc`` and
``structure`` rows had nothing left to fail under, and the recorded cell
area had grown past its tolerance (5,201.7 against 4,853.4 um2, with the
hold buffers that global route now inserts). Those rows are removed, and
the run was repeated with ``--record`` (``signoff-top-3``, 55 minutes on
6 threads): SIGNOFF OPEN, 24 checks pass, and equiv, rtl, slack, clocks and
electrical stay open with the same figures. What stays open:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - -15.4 ps (3 sample inputs)
     - +33.0 ps
   * - ``func``
     - TT
     - +57.5 ps
     - +0.9 ps
   * - ``func``
     - FF
     - +93.9 ps
     - -24.9 ps (24 symbol pipeline stages)
   * - ``shift``
     - SS
     - +2,061 ps
     - -81.1 ps (38 AXI read outputs)
   * - ``shift``
     - TT
     - +2,765 ps
     - -71.7 ps
   * - ``shift``
     - FF
     - +3,182 ps
     - -65.8 ps

One symbol output also misses output setup by 4.6 ps at SS. Eight pins
exceed the 320 ps slew limit by up to 63 ps (``scan_lockup_2_u_sc0/D`` at
383 ps), the port skew of ``core_clk`` is 137 ps against 47 ps (150 of 445
port registers, the sample registers along the south edge up to 635 ps
against a mean of 498 ps), and one channel register's clock slew is
98.9 ps at TT against 60 ps. Equivalence fails only on the 32 partition
``scan_in`` pins that the layout threads, and the RTL comparison on them
and on the registers that synthesis merges across the lanes.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - DRC, LVS, routing, grid, placement, crossings, gate simulation
     - pass (no judged marker, no router marker)
   * - Bench, coverage, mutants
     - pass
   * - Cells placed, utilization, top cell area
     - 40,839, 61.9%, 5,201.7 um2
   * - Wire, vias
     - 281,967 um, 365,297
   * - Clock latency, skew, port skew, clock slew
     - 639 ps, 331 ps, 180 ps, 98.9 ps
   * - Power at the virus
     - 218.8 mW, of which 197.1 mW are the partitions' own runs and the
       tap banks' 2 mW estimates
   * - Static drop at virus power
     - VDD 1.35% (9.47 mV), VSS 1.49% (10.4 mV) against 1.8%, worst at
       ``u_sc2``'s node

The drop maps of this grid are the "after" maps,
``aarhus_eq_ir_vdd_after.png`` and ``aarhus_eq_ir_vss_after.png``, red at
1.8%. The grid has eight M8 and M9 strap pairs a bump pitch from the core's
edge and M7 pairs every 2.7 um; the first grid's maps below are the
"before" maps.

.. image:: aarhus_eq_ir_vss_after.png
   :width: 420
   :alt: VSS drop of the routed top at virus power with the second grid, full scale 1.8%

First run (``signoff-top-1``, ``route-top-12``)
-----------------------------------------------

``signoff run signoff/aarhus_eq.toml -j 8 --record`` read the routed top
(``route-top-12``, built with ``TOP_ONLY=1`` on the views of the routed
partition ``route-4``) and the partition as a hardened block through its
LEF, GDS and SS, TT and FF views. This is the top's first full run
(``signoff-top-1``). The tap banks and the delay lines have typical-only
timing and estimated power, so paths through them, the power and the drop
are estimates.

How the first top was built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trees failed on their structure, not on their settings:

* With the partitions as the tree builder's macro sinks (``cts-top-4``)
  their pins were balanced with the top's registers, so their own
  registers came 650 ps late.
* Hung on the register tree at the mean less their insertion delay
  (``cts-top-5``), the partitions got long wires, and the register tree
  itself took 541 to 900 ps: 113 ps from the clock port to the mux behind
  the port's ``BUFx2``, 103 ps in the ``AO22x1`` mux, and 150 um leaf wires
  where branch points fell over partitions.

The tree now has a ``BUFx12`` at the clock port, an ``AO22x2`` mux whose
only load is a ``BUFx16f``, an obstruction-aware register tree, and a
buffer chain of its own from the mux to each partition's ``clk`` pin
(``cts-top-12``: register mean 551 ps at SS, partition pins 345 to 420 ps
against a target of 437 ps). Global route repaired slew and setup with
25 ps of margin but not hold, because the partitions' early clocks would
have needed more than 4,000 hold buffers, whose repair had not ended after
25 minutes. The router cleared every marker in seven passes (27 minutes).

Result
~~~~~~

The run took 35 minutes, most of it DRC on 244 of the die's 1,218 windows.
Its verdict was SIGNOFF FAIL, but the failed checks other than ``sdc``
failed only on pending rows that had nothing left to fail under: placement,
grid, macros, routing (zero markers), antenna, corners, parasitics, power,
gate simulation, LVS and DRC (no judged marker) pass. Crossings, bench,
coverage, constraints, exceptions and mutants pass too. The virus draws
218.0 mW: 197.1 mW in the macros (each partition at its own run's
48.26 mW, each tap bank at its 2 mW estimate) and 21.0 mW in the top's own
cells. ``signoff/pending`` now holds only the open items below.

Open items, from the run's own lines::

    fail setup/func/SS: -0.028068 ns (at least 0), smp_data[145] to smp_word[145]$_DFF_P_/D; 39 of 8709 endpoints miss, by 0.7461 ns in all
    fail hold/func/FF: -0.092011 ns (at least 0), u_sc2/sym_out[7] to u_channel2.u_sym.stage[0][7]$_DFF_P_/D; 340 of 8709 endpoints miss, by 8.992 ns in all
    fail port_skew/func/SS/core_clk: 0.18653 ns (at most 0.04705), smp_word[138]$_DFF_P_/CLK at 0.7059, mean 0.5194; 254 of 445 port registers over
    fail drop/VDD: 2.2391 % (at most 1.8), 15.7 mV at u_sc2 (345.279, 68.379)
    fail drop/VSS: 2.3 % (at most 1.8), 16.1 mV at u_sc2 (345.279, 67.995)
    fail slew/func/SS: 31 pins over; worst _54545_/A 0.9033 ns (at most 0.32), _54546_/A 0.9019 ns (at most 0.32)
    fail registers: 83 of 4267 registers' next states differ from the RTL: u_channel0.u_tau_valid.stage, u_channel2.u_tau_valid.stage, ...

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and next step
   * - Setup
     - -28.1 ps at SS, 39 endpoints
     - sample inputs to their first registers; the registers near the
       south edge get their clock 187 ps after the mean (port skew), so the
       input budget is spent in the clock; balance the leaves at the ports
   * - Hold
     - -40.9 ps SS, -92.0 ps FF in ``func``; -90.9 ps in ``shift``
     - the partitions' pins come up to 90 ps early and global route skipped
       hold repair; trim each chain to its target, then repair hold
   * - Port skew, clock slew
     - 187 ps against 47 ps; 120 ps against 60 ps on one pin
     - as above
   * - Slew
     - 31 pins to 903 ps; 17 AXI inputs without a port buffer
     - repair at the ports and on the long nets after routing
   * - Static drop at virus power
     - 2.24% VDD, 2.30% VSS against 1.8%, worst over ``u_sc2``
     - more M8 and M9 or bump-footprint feeds; the partition adds 0.354%
   * - RTL against the final netlist
     - 83 registers, one output and 234 partition inputs differ; 437 RTL
       registers without a partner
     - synthesis merged equal pipeline registers across the channels and
       the CORDIC's constant stages; keep them apart in synthesis
   * - Equivalence
     - the partitions' ``scan_in`` pins differ
     - the chains are threaded through the partitions in layout, with 32
       lockup latches
   * - ``sdc``, ``structure``
     - scan ports' ``func`` budgets; constant response bit and ignored AXI
       inputs
     - now listed in ``signoff/aarhus_eq.toml``, to be confirmed by the next
       run

The flat timing of the same databases is in ``flat_sta.rst``.

Drop maps at virus power
~~~~~~~~~~~~~~~~~~~~~~~~

The maps of this first routed grid are kept as the "before" maps,
``aarhus_eq_ir_vdd.png`` and ``aarhus_eq_ir_vss.png``, with red at 1.8%.
Each partition shows as one node, where its power enters, and the worst
drop of both rails is at ``u_sc2``'s node (2.24% VDD, 2.30% VSS). Among the
top's own cells the drop is highest along the south edge under ``u_sc1``
and ``u_sc2``, where the rows lie farthest from the bumps.

.. image:: aarhus_eq_ir_vdd.png
   :width: 420
   :alt: VDD drop of the routed top at virus power, full scale 1.8%
