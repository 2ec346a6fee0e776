Layout of the port mends
========================

The three port mends change the RTL of both levels: the alignment line's
valid flags in the partition, and the AXI slave's reset and the
configuration package at the top. Both levels were therefore built again
from synthesis by the flow as committed, with no stage kept from release
1.0, and signed off again. The partition's reroute list of release 1.0
named nets of that layout, so it was taken out of the flow
(``flow/release-1.0``) and the new finish stage routes no net again.

Partition (``route-11``, ``signoff-part-13``)
---------------------------------------------

The alignment line's window compare adds 121 cells (61,785 against 61,664
in ``route-10``). The layout came out with more setup margin after
routing than release 1.0's, and sign-off read less:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-10`` (release 1.0)
     - ``route-11``
   * - Placement, worst setup
     - -5.90 ps
     - -4.36 ps
   * - Global route, setup after repair
     - +35.06 ps
     - +27.54 ps
   * - Repair stage, SS setup and hold before
     - +2.7 ps, +35.2 ps
     - +19.1 ps, +38.2 ps
   * - Repair stage, FF hold before and after
     - +10.3 ps, +17.9 ps
     - +8.9 ps, +17.6 ps (3 cells)
   * - Sign-off setup at SS
     - +11.07 ps
     - +5.77 ps
   * - Sign-off hold at FF
     - +15.13 ps
     - +17.56 ps
   * - Drop, VDD and VSS
     - 0.306%, 0.359%
     - 0.316%, 0.334%
   * - Power at the virus (estimate)
     - 48.31 mW
     - 48.03 mW

``signoff-part-13`` (``signoff run signoff/subcarrier_eq.toml --record``,
-j 4) ended::

    PASS  slack        36 of 36 items passed, 508 s
    setup/func/SS 0.00577 ns (at least 0), bus_address[6]$_DFF_P_/QN to u_taps.g_fir[2].g_tap[0].u_cell.tap[10]$_SDFFE_PN0P_/D
    hold/func/FF 0.017564 ns (at least 0), u_taps.g_fir[2].g_tap[1].u_cell.tap[8]$_SDFFE_PN0P_/QN to u_control.blind$_DFF_P_/SI
    electrical slew/func/SS 0 pins over; worst _064480_/A2 0.3191 ns (at most 0.32)
    SIGNOFF PASS subcarrier_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is a partition bus write into a tap, the same class
as release 1.0's, with 5.8 ps to spare against the flow's 19.1 ps at the
repair stage. The worst slew is 0.9 ps under its limit. Both pass and were
not worked on further. The record was written from this run, so
``runs/signoff.csv`` holds its figures. The partition's flow took 3 h 1
min at 10 threads, against 1 h 51 min for ``route-10`` on the machine of
release 1.0. Its detailed route alone took 49 min against 31 min.

Top (``final-top-11``)
----------------------

The top's synthesis gives 31,082 cells against 31,475 in release 1.0. The
AXI reset's gate and the configuration package change little logic, but
the mapping of the whole level moved with them. The top was built on
``route-11``'s views:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``final-top-10`` (release 1.0)
     - ``final-top-11``
   * - Placement, worst setup
     - -7.11 ps
     - -1.89 ps
   * - Global route, setup after repair
     - +22.17 ps, no overflow
     - +22.00 ps, no overflow
   * - First repair stage, FF hold after
     - +6.7 ps
     - +9.5 ps (-11.4 ps before)
   * - Second repair stage, ``shift`` at FF, hold before
     - not recorded
     - -16.1 ps, 1,525 cells added or resized
   * - Second repair stage, ``func`` at FF, setup and hold after
     - +108.7 ps, +17.9 ps
     - +132.2 ps, +18.0 ps

The detailed route ended with 0 violations in 44 minutes, and the flow
took about 3 h 55 min at 10 threads (routing stages at 12).

The top's first sign-off (``signoff-top-16``, ``--record``, -j 11) was
stopped with the session during DRC. Every check that had ended passed
except one::

    FAIL  electrical   7 of 13 items passed, 152 s
        fail slew/func/SS: 1 pins over; worst u_channel3.u_bist_command.stage[9]$_DFF_P_/D 0.3275 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 155 s

The pin is the D input of a BIST command stage of channel 3, placed in the
north channel above ``u_sc3``. Its driver, the wire buffer ``wire834``
(a BUFx16f that the finish stage had already swapped to SLVT), sits in the
channel below ``u_sc3``, and the route runs west of the partition: along
M4 to x = 7.4 um, up M5 through the west channel and back along M4, about
200 um with 46.1 fF of wire, for 17.4 ps at the driver and 327.5 ps at
the flop. Flat timing (``flat-sta-12``) passed in all four sessions::

    flat-sta: PASS func ss: setup WNS 5.7 TNS 0.0, hold WNS 8.9 TNS 0.0 ps, 0 unannotated, propagated clocks
    flat-sta: PASS func ff: setup WNS 138.3 TNS 0.0, hold WNS 4.5 TNS 0.0 ps, 0 unannotated, propagated clocks
    flat-sta: PASS shift ss: setup WNS 1418.7 TNS 0.0, hold WNS 8.9 TNS 0.0 ps, 0 unannotated, propagated clocks
    flat-sta: PASS shift ff: setup WNS 2681.2 TNS 0.0, hold WNS 4.5 TNS 0.0 ps, 0 unannotated, propagated clocks

Slew buffers (``final-top-12``)
-------------------------------

A flavour swap cannot mend a slew that the wire makes, so the flow gained
the ``slew_buffer`` stage between the second repair stage and finish (see
the flow guide). On ``final-top-11``'s second repair it listed three load
pins over 300 ps at SS whose driver's own slew is under half of theirs,
and put a BUFx6f halfway along each line:

.. list-table::
   :header-rows: 1

   * - Load pin
     - Slew before (flow extraction, SS)
     - Buffer placed at
     - Slew after
   * - ``u_channel3.u_bist_command.stage[9]`` D
     - 335.9 ps
     - 6.86, 209.52 um (west channel)
     - 77.0 ps
   * - ``u_sc3/test_mode``
     - 640.8 ps
     - 80.46, 276.21 um (north channel)
     - 104.7 ps
   * - ``u_sc0/test_mode``
     - 960.5 ps
     - 137.16, 204.39 um (channel east of ``u_sc3``)
     - 423.9 ps

``test_mode`` is held constant in every mode, and the partition's timing
view gives its pins no slew limit, so sign-off does not judge these two;
``u_sc0/test_mode`` is still over the kit's limit by the flow's reading
(a listed miss in the README). The changed nets were routed among the
others' wires in four passes (465, 164, 163 and 0 violations, 39 min).
Two trials that chose the buffers and routed in one session met 574,725
and 358,354 violations in the first pass (``slew-buffer-1``,
``slew-buffer-2``): extraction drops the router's patches from the
database in memory, so the stage chooses in one session and routes in
another. The finish stage then swapped two drivers to SLVT, made no hold
or setup swap (flat FF hold +4.4 ps, flat SS setup +5.7 ps, top-view SS
setup +26.3 ps), and the GDS followed; 59 min with the earlier stages kept
by their stamps.

``signoff-top-17`` (``--only`` on 16 checks, ``--record``, -j 14) passed
all 16, electrical 13 of 13 among them, with setup +26.3 ps at SS, hold
+17.7 ps at FF and 219.36 mW, and wrote the top's rows of
``runs/signoff.csv``. ``signoff/pending`` is empty since.

Sign-off of release 1.1 (``make-signoff-11``)
---------------------------------------------

``make signoff THREADS=10`` ran in a clean clone of 2d29f7c beside the
lock folder, with the build folder of the clean clone of 55c6b0c, where
``route-11``, ``final-top-11`` and ``final-top-12`` had been built. Every
flow stage was kept by its stamp. That run (``make-signoff-10``) started
the top's sign-off beside the partition's, which empties its folder first,
so the top found no partition run::

    FAIL  levels       0 of 1 items passed, 0 s
        fail subcarrier_eq: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 16 items passed, 0 s
        fail power_mw: 27.225, recorded as 219.36 (within 4.39)

Every other check of both levels passed in it, DRC and LVS of the top
among them (``signoff-part-14``, ``signoff-top-18``). Commit 824ceea makes
the top's sign-off wait for the partition's and moves flat timing beside
it, and ``make-signoff-11`` ran the same way at 824ceea:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Run
   * - ``signoff_partition``
     - SIGNOFF PASS, 29 checks, record 16 of 16; setup +5.8 ps SS, hold
       +17.6 ps FF
     - ``signoff-part-15``
   * - ``checks_partition``
     - scan shift 8 chains 4,864 flops, four-state 5 outputs: pass
     - ``checks-part-12``
   * - ``floorplan_final``
     - pass, bad case fails
     - ``floorplan-final-7``
   * - ``signoff_top``
     - SIGNOFF PASS, 30 checks, levels and record 16 of 16 among them;
       setup +26.3 ps SS, hold +17.7 ps FF, worst slew 306.5 ps
     - ``signoff-top-19``
   * - ``flat_timing``
     - pass in all four sessions: setup +5.7 ps SS, hold +4.4 ps FF
     - ``flat-sta-13``
   * - ``checks_top``
     - scan shift 8 chains 23,824 flops, four-state 9 outputs: pass
     - ``scan-shift-top-30``, ``four-state-top-8``
   * - ``bist_final``
     - ``bist`` and ``bist_fault`` pass
     - ``bist-final-10``
   * - ``handoff``, ``handoff_check``
     - 18 files of 2 levels built and read back
     - ``handoff-8``, ``handoff-check-8``
   * - ``targets``
     - 28 passed: SLVT 18.8% partition, 15.7% top, 18.4% chip; drop at
       1.25 times 2.08% VDD, 2.27% VSS
     - ``targets-9``

The run took 1 h 32 min and ended with 12 steps passed and 0 failed. The
top's worst slew is now 306.5 ps, on a pin whose driver sets it.
