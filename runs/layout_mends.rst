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

The top's sign-off (``signoff-top-16``, ``--record``, -j 11) was still
running when these records were committed, with only DRC left. Every
check that had ended passed except one::

    FAIL  electrical   7 of 13 items passed, 152 s
        fail slew/func/SS: 1 pins over; worst u_channel3.u_bist_command.stage[9]$_DFF_P_/D 0.3275 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 155 s

The pin is the D input of a BIST command stage of channel 3. Its path was
not read in this session, and the finish stage's slew swaps did not mend
it. It stands in ``signoff/pending`` and is the
next mend, by a driver resize or buffer in the finish stage. Flat timing
(``flat-sta-12``) passed in all four sessions::

    flat-sta: PASS func ss: setup WNS 5.7 TNS 0.0, hold WNS 8.9 TNS 0.0 ps, 0 unannotated, propagated clocks
    flat-sta: PASS func ff: setup WNS 138.3 TNS 0.0, hold WNS 4.5 TNS 0.0 ps, 0 unannotated, propagated clocks
    flat-sta: PASS shift ss: setup WNS 1418.7 TNS 0.0, hold WNS 8.9 TNS 0.0 ps, 0 unannotated, propagated clocks
    flat-sta: PASS shift ff: setup WNS 2681.2 TNS 0.0, hold WNS 4.5 TNS 0.0 ps, 0 unannotated, propagated clocks

The floorplan check on the routed top passed, and its bad case failed as
it should. Scan shift, four-state, final-netlist BIST, the hand-off views
and the targets were not run on this layout.
