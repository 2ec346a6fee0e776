Own target checks
=================

Aarhus-EQ has customer targets that the sign-off run does not measure: the
share of SLVT cells, the partition's utilization and outline, the width of
the top's channels, the supply layers, the bump pitch, the static drop of
both levels together and the loop from a tap to its update. The script
``checks/targets.py`` judges them on the databases and reports of both
levels. ``flow/scripts/flat_sta.tcl`` times the top with the four partition
copies in one netlist, which neither level's sign-off does. Under
Checks seen to fail you find the bad input on which each of the
project's own checks was seen to fail.

Running the checks
------------------

You run both from the repository root::

    make -f checks/targets.mk targets        # every target on the final databases
    make -f checks/targets.mk targets-case   # the check failing on bad inputs
    make -f checks/targets.mk flat-sta       # flat timing, both modes at both corners
    make -f checks/targets.mk flat-sta-case  # flat timing failing on bad inputs

``targets`` first runs the partition unit test's ``loop_length`` scenario
at ``MAIN_TAPS`` = 2 into ``build/targets/loop_length.log`` and then calls
``checks/targets.py``. The script reads each database in a fresh
``openroad -python`` session, prints one line per item with PASS or FAIL
and the figure, and exits with 1 when any item fails. A missing database,
report or log is a failure with its reason, never a skip.

By default the script reads ``final.odb`` of both levels and the sign-off
reports in ``build/signoff/LEVEL/report.json``. Before routing you can
choose the items with ``--only`` and point it at earlier databases, for
example::

    python3 checks/targets.py --only slvt utilization channels layers bumps \
        --partition-odb build/flow/subcarrier_eq/groute.odb \
        --top-odb build/flow/aarhus_eq/place.odb

Through make, you pass the same options in ``TARGETS_ARGS``.

Items and rules
---------------

.. list-table::
   :header-rows: 1

   * - Item (``--only``)
     - Target
     - Read from
     - Rule
   * - ``slvt``
     - SLVT at most 28% of cells
     - both databases
     - Cells whose master ends in ``_ASAP7_75t_SL`` over all logic cells,
       at each level and for the chip (four partition copies and the top)
   * - ``utilization``
     - 54%, rectangular
     - partition ``place.odb`` and final database
     - Logic cells and macros over the core, 53.5% to 55% when placed and
       at least 53.5% at the end, with a rectangular die and core
   * - ``channels``
     - at most 12 um
     - top database
     - West, south, east and north channels, the two between the partitions
       in the row, ``u_sc0`` to ``u_sc3``, the spine and the gap
   * - ``layers``
     - M8 and M9 carry power
     - top database
     - Both layers hold VDD and VSS straps and no other net's straps
   * - ``bumps``
     - 50 um pitch
     - ``bumps_VDD.loc``, ``bumps_VSS.loc``, the top database and
       ``signoff/aarhus_eq.toml``
     - Each rail's bumps, and the sources given to signoff where there are
       any, lie on a grid whose columns and rows step by exactly 50 um, and
       every feed point lies on a strap of its own rail on M8 or M9. The
       bump centres are taken from the feed points, which follow the M9
       straps. With six strap pairs a bump pitch the straps stood
       8.3333 um apart and drifted 2 nm a bump pitch, so the item failed on
       49.998 um steps although the bumps lay on the grid (run
       ``signoff-top-1``). With eight pairs the straps stand exactly
       6.25 um apart. The check still derives the centres from the feed
       points, which is a weakness: it would fail a correct grid whose
       straps drift
   * - ``ir``
     - 3% per rail at 1.25 times virus power
     - both sign-off reports and ``signoff/aarhus_eq.toml``
     - 1.25 times the sum of both levels' drop on each rail, at most 3%,
       with the top fed at given sources
   * - ``loop``
     - tap to updated tap at most 10 cycles
     - the unit test's log
     - The cycles in the ``loop_length`` line, for each ``MAIN_TAPS`` run,
       and the unit test's ``ok`` on that line

Only logic cells count toward the SLVT share and the utilization. Taps,
fill and decap cells are left out, because they carry no threshold choice
and the core was sized without them.

The partition's core is sized to 54% of the scan netlist and its macros and
then snapped up to the site and row grid, and placement repair only adds
cells. The placed figure may therefore lie half a point below 54% and one
point above it. Clock tree and repair cells raise the figure after
placement, so the final database is held only to the same lower bound and
its figure is printed.

Channels are measured to the die outline, which is 0.54 um wider on every
side than the core, so they are never narrower than the space the router
sees. The spine and the gap are measured from the inner corner of the L.
The channel from ``u_sc0`` to ``u_sc3`` is the spine and the gap together,
and it is judged as a channel of its own.

Static drop is linear in the load currents, so on a resistive grid the
drop at 1.25 times virus power is exactly 1.25 times the drop that signoff
reports at virus power. The drop of each rail is read from the
``drop/VDD`` and ``drop/VSS`` items of each level's ``ir`` check. A report
that is early, of the other level, or made on a database that has changed
since or can no longer be found is refused. Without ``power.sources`` in the top's sign-off
configuration, signoff feeds the top over its supply pins, which are whole
M9 straps, and its drop would leave the bumps out, so the item fails until
the sources are given.

Flat timing
-----------

``flat-sta`` runs one OpenSTA session for each mode (``func``, ``shift``)
and corner (``ss``, ``ff``). Each session reads the kit's Liberty files of
its corner and the typical macro views, links ``aarhus_eq`` from
``build/flow/aarhus_eq/final.v`` with ``build/flow/subcarrier_eq/final.v``
as the definition of ``u_sc0`` to ``u_sc3``, reads the top's parasitics and
then each copy's, and applies the top's SDC of the mode with propagated
clocks. The parasitics are ``final.spef`` beside each netlist; the kit has
one set of extraction rules, so both corners read the same file.

The top's SDC sets the 5% derate and 10% on the tap banks. The script adds
10% on the delay lines inside the partitions, as the partition's SDC does,
and doubles nothing.

A session stops with an error when a file is missing, a copy is not
linked to the partition netlist, an instance with connected pins has no
timing view, the parasitic annotation report cannot be parsed or a timing
report holds no path. Otherwise it writes ``setup.rpt``, ``hold.rpt`` (20
worst paths per group), ``check_setup.rpt``, ``unannotated.rpt`` and
``summary.txt`` to ``build/targets/flat_sta/MODE_CORNER/``. The summary is
one line::

    FAIL func ss: setup WNS -35.0 TNS -164.1, hold WNS 33.0 TNS 0.0 ps, 0 unannotated, propagated clocks (failed on setup)

A session fails on any of these, and the line names each reason:

.. list-table::
   :header-rows: 1

   * - Reason
     - Rule
   * - ``setup``, ``hold``
     - worst slack below 0 ps in the mode and corner
   * - ``unannotated drivers``
     - any driver whose net reaches another pin but lacks parasitics to
       some or all of its loads
   * - ``no parasitics``, ``ideal clocks``
     - a trial run with ``NO_SPEF`` or ``IDEAL_CLOCKS``

Drivers whose net reaches no other pin are counted apart and do not fail
the session, because such a net has no wire to extract. In the clean
layout these are the 8 unused AXI address and strobe inputs (run
``flat-sta-3``).

``flat-sta`` runs all four sessions even when one fails, then
``flat-sta-summary`` prints one line per session and exits with an error
unless all four pass. A session also fails when its ``summary.txt`` is
missing or does not parse as the line above, or when ``setup.rpt`` or
``hold.rpt`` is missing or holds no path. You can run ``flat-sta-summary``
alone to judge the results in ``OUT`` again.

You can set ``PART_SPEF`` and ``TOP_SPEF`` to read other parasitics than
``final.spef`` beside each netlist.

Before the final netlists exist, you can try the script on placed
netlists written with ``write_verilog`` by setting the netlists and
``FLAT_OPTIONS``::

    make -f checks/targets.mk flat-sta PART_NETLIST=build/targets/dev/subcarrier_eq.v \
        TOP_NETLIST=build/targets/dev/aarhus_eq.v FLAT_OPTIONS="NO_SPEF=1 IDEAL_CLOCKS=1"

Such a run has no wire delay and no clock tree at the top, so its figures
are for trying the script only, and every session fails.

Run ``flat-sta-3`` timed the clean layout's final netlists (``route-5``
four times and ``route-top-19``) with their SPEFs in 14 min 14 s, one
session after the other on 2 threads. Every session fails:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Verdict
   * - ``func``
     - SS
     - -35.0 ps
     - -164.1 ps
     - +33.0 ps
     - 0
     - FAIL on setup
   * - ``func``
     - FF
     - +112.9 ps
     - 0
     - -28.7 ps
     - -665.9 ps
     - FAIL on hold
   * - ``shift``
     - SS
     - +1,916.5 ps
     - 0
     - -101.1 ps
     - -3,573.5 ps
     - FAIL on hold
   * - ``shift``
     - FF
     - +3,070.7 ps
     - 0
     - -85.0 ps
     - -3,781.7 ps
     - FAIL on hold

Every loaded driver was annotated in all four sessions.

Bad inputs
----------

``targets-case`` runs the check on the inputs in ``tests/cases/targets_bad/``.

.. list-table::
   :header-rows: 1

   * - Input
     - Content
     - Expected line
   * - ``subcarrier_eq_report.json``, ``aarhus_eq_report.json``
     - VDD drops of 0.55% and 1.9%, VSS drops of 0.6% and 1.8%
     - FAIL on VDD at 3.06%, PASS on VSS at exactly 3%
   * - ``aarhus_eq.toml``
     - a top configuration with sources on both rails
     - PASS on both rails' sources
   * - ``loop_length.log``
     - a unit test log with an 11-cycle loop
     - FAIL at 11 cycles
   * - ``bumps_VDD.loc``, ``bumps_VSS.loc``
     - VDD columns 40 um apart, VSS on the 50 um grid
     - FAIL on VDD, PASS on VSS

It then moves ``u_sc1`` east in a copy of the placed top until 13 um
separate it from ``u_sc0`` (``tests/cases/targets_channel_bad.py``), and
expects the check to fail on that channel. The target passes only when
every expected line is found.

``flat-sta-case`` writes a copy of the top's ``final.spef`` without its
first net that joins one top cell's output to top cell inputs
(``tests/cases/flat_sta_bad.py``), and times ``func`` at FF with it. It
then leaves ``func_ss`` without a summary, gives ``shift_ss`` a passing
summary without reports and ``shift_ff`` a summary cut short, and runs
``flat-sta-summary`` on that folder. It passes only when each of the four
sessions fails with its own reason.

Checks seen to fail
-------------------

Each check below was run on a bad input and seen to fail. The runs used
the clean layout's databases and netlists as the good inputs from which
the bad ones were derived.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Bad input
     - Failure seen
     - Run
   * - ``checks/targets.py``
     - ``targets-case``
     - ``tests/cases/targets_bad/`` and ``u_sc1`` moved east
     - drop 3.06%, loop 11 cycles, VDD columns 40 um apart, channel
       13 um
     - ``targets-case-1``
   * - ``checks/targets.py``
     - none
     - ``tests/cases/loop_mismatch.log`` (10 cycles, unit test
       MISMATCH) and ``tests/cases/ir_missing_odb.json`` (a partition
       report made on a database that is not found)
     - loop FAIL at 10 cycles, ir FAIL on the missing database
     - ``targets-bad-1``
   * - ``tests/unit/view/run.sh``
     - ``unit``
     - the plain ``write_timing_model`` view of ``tests/cases/view_slew``
       (one ideal clock edge, no derates)
     - hold at the block's input 11.84 ps from flat timing, against the
       4 ps bound; the joined view read 3.27 ps
     - ``view-test-1``
   * - ``flow/scripts/flat_sta.tcl``
     - ``flat-sta-case``
     - top SPEF without net ``_00000_``, and missing, cut and
       report-less summaries
     - ``1 unannotated``, no summary, unparsed summary, no reports,
       4 of 4 sessions failed
     - ``flat-sta-case-1``
   * - ``flow/scripts/flat_sta.tcl``
     - ``flat-sta``
     - the clean layout
     - 4 of 4 sessions failed (table above)
     - ``flat-sta-3``
   * - ``checks/scan_shift.py``
     - ``scan-shift-case``
     - one ``SI`` moved to the flop's ``D`` net
     - chain 0 broken through ``_114178_``, 235 flops on no chain
     - ``gate-cases-1``
   * - ``checks/scan_shift.py``
     - ``scan-shift-enable-case``
     - the same flop's ``SE`` on ``rst_n``
     - chain 0 fails in shift, ``scan_out[0]`` X at cycle 608
     - ``gate-cases-1``
   * - ``checks/four_state.py``
     - ``four-state-case``
     - the reset register's ``D`` left open
     - X on ``pbus_rvalid``, ``sym_out_valid``, ``stat_mode`` and
       ``stat_converged``
     - ``gate-cases-1``
   * - ``checks/four_state.py``
     - none
     - partition with ``sym_out_valid`` tied low
       (``tests/cases/four_state_quiet.py``)
     - ``sym_out_valid`` never high in the window
     - ``four-state-quiet-1``
   * - ``checks/four_state.py``
     - none
     - top with ``s_axi_awready`` tied low (the same script)
     - write of ``CTRL`` not accepted
     - ``four-state-axi-1``
   * - ``checks/floorplan_check.py``
     - ``check-case`` of ``flow/flow.mk``
     - a delay line turned south, ``sym_out_valid`` on the east edge, one
       scan enable from a register
     - delay line facing S, ``sym_out_valid`` on E, 1 scan enable not
       reached from ``scan_en``
     - ``check-case-1``
   * - ``checks/floorplan_check.py``
     - none
     - regressor delay line removed, a ``DFFLQNx1`` added, the clock
       gate's ``SE`` left open (``tests/cases/floorplan_missing.py``)
     - delay line missing, 1 flop not a scan flop, ``scan_en`` misses
       ``u_line_clock_gate.u_icg``
     - ``floorplan-missing-1``
   * - ``checks/floorplan_check.py``
     - ``check-top-case`` of ``flow/flow.mk``
     - top with chain 1 cut at ``u_sc1``, ``u_sc0`` and ``u_sc1`` swapped
       in chain 3, and the lockup latch ahead of ``u_sc2`` skipped in
       chain 5 (``tests/cases/floorplan_top_bad.py``)
     - chain 1 stops after its second latch, chain 3 passes ``u_sc1``
       before ``u_sc0``, chain 5 has 3 latches
     - ``floorplan-check-top-case-1``
   * - ``checks/floorplan_check.py``
     - ``check-final-top-case`` of ``flow/flow.mk``
     - the routed top with one 5 um M4 wire of a new net in the northeast
       quarter (``tests/cases/floorplan_final_bad.py``)
     - northeast quarter: 1 found, ``quarter_probe``
     - ``floorplan-final-case-1``
   * - bench assertion on ``scan_en`` (``tb/aarhus_eq_tb.sv``)
     - none
     - a copy of the bench that starts with ``scan_en`` at 1, built with
       the bench's own Verilator command line, case ``align``
     - ``BENCH FAIL align cycle -25: scan_en is 1 in functional
       operation``
     - ``bench-scan-en-1``
   * - ``flow/scripts/sdc_check.tcl``
     - ``check-sdc-case`` of ``flow/flow.mk``
     - ``tests/cases/sdc_bad.sdc``
     - ``smp_in_vaild`` not found, ``pbus_rdata[0]`` unconstrained
     - ``check-sdc-case-1``
   * - word order check of ``align`` (``tb/aarhus_eq_tb.sv``)
     - none
     - a copy of the repository with the release 1.0 ``sc_align_line.sv``
       and ``aarhus_eq.sv``, sign-off bench
     - ``BENCH FAIL align cycle 5376: word 168 left after word 228``
     - ``defect-tests-1``
   * - AXI reset checks of ``axi_reset`` (``tb/aarhus_eq_tb.sv``)
     - none
     - the same copy
     - ``BENCH FAIL axi_reset cycle 1540: RVALID without an accepted
       read``, after a 4-cycle reset in a read of ``ID``
     - ``defect-tests-1``
   * - ``align_lower_raise`` of ``tests/unit/partition/run_partition_test.py``
     - ``unit``
     - ``--rtl`` with the release 1.0 ``sc_align_line.sv``, ``MAIN_TAPS``
       2 and 4
     - 24 mismatches, ``word 171 left after word 231`` at both sizes
     - ``defect-tests-1``
   * - ``tests/unit/top/run.py``
     - ``unit``
     - ``--rtl`` with the release 1.0 ``aarhus_eq.sv``
     - ``main_taps4`` symbol 11 of subcarrier 0 wrong, and every
       power-up start fails (``AWREADY`` without valids, ``BVALID`` or
       ``RVALID`` without an access)
     - ``defect-tests-1``

The cases without a make target are run directly from the repository
root::

    python3 checks/targets.py --only loop --loop-report tests/cases/loop_mismatch.log
    python3 checks/targets.py --only ir --partition-report tests/cases/ir_missing_odb.json \
        --top-report tests/cases/targets_bad/aarhus_eq_report.json --top-config tests/cases/targets_bad/aarhus_eq.toml
    python3 tests/cases/four_state_quiet.py build/flow/subcarrier_eq/final.v build/gatecheck/cases/quiet.v sym_out_valid
    python3 checks/four_state.py subcarrier_eq build/gatecheck/cases/quiet.v --out build/gatecheck/cases/quiet
    python3 tests/cases/four_state_quiet.py build/flow/aarhus_eq/final.v build/gatecheck/cases/axi_quiet.v s_axi_awready
    python3 checks/four_state.py aarhus_eq build/gatecheck/cases/axi_quiet.v \
        --partition build/flow/subcarrier_eq/final.v --out build/gatecheck/cases/axi_quiet
    openroad -python -exit tests/cases/floorplan_missing.py build/flow/subcarrier_eq/place.odb build/tests/floorplan_missing.odb
    openroad -python -exit checks/floorplan_check.py subcarrier_eq build/tests/floorplan_missing.odb

Each must exit with 1 and print the failure in the table. In the same
runs, the script versions before these rules were added passed the loop
at 10 cycles with MISMATCH, the drop from the missing database, the tied
``sym_out_valid`` (``high in 0 cycles``) and the floorplan items for the
flop and the clock gate. The walk before the order rule passed chain 3
with ``u_sc1`` ahead of ``u_sc0`` and chain 5 with 3 latches, and caught
the skipped latch only in its item for all 32 lockup latches
(``floorplan-check-top-case-1``).

What is left out
----------------

- The timing views take each data input at an ideal edge. A slow edge at
  an input slows the partition's first cell, which the view does not show:
  setup read 3.27 ps better than flat on the view test's 10 ps edge. The
  top's second repair stage buffers partition inputs over 100 ps, and flat
  timing reads the rest.

- The signal layer ceilings (M6 in the partition, M7 at the top) are not
  checked here, because signoff's ``routing`` check holds every signal and
  clock net to ``top_layer`` of each level's limits.
- The drop is only as good as the sign-off figures that it adds up. The
  macros' power is an estimate, so the summed drop is an estimate too.
- The flat timing reads typical-only macro views at both corners, so paths
  through the delay lines and tap banks are estimates.
- The loop length comes from the RTL unit test, not from the netlist.
- Flat timing writes ``check_setup.rpt`` but does not judge it. In
  ``flat-sta-3`` it lists only the other mode's clock input without an
  input delay.
- The unannotated case first ran on a layout where no session passed
  (``flat-sta-case-1``), so it also failed on hold and its line named both
  reasons. On ``final-top-6``, where every session passes, it fails on the
  unannotated driver alone (``flat-sta-case-2``: ``1 unannotated ...
  (failed on unannotated drivers)``, hold +9.8 ps).
- The four-state check asks each handshake output for one high cycle
  only. With ``s_axi_awready`` tied low, ``s_axi_bvalid`` still rose in 34
  window cycles, so that case is caught by the write not being accepted.
- The floorplan check's macro grid item cannot fail in this kit, because
  the manufacturing grid is 1 nm, the database unit.
- The floorplan check holds the partition's placed utilization to 53% to
  72%, wider than the target. The target's band is judged by ``targets``.
- At the top the chain order (``u_sc3``, ``u_sc0``, ``u_sc1`` and
  ``u_sc2``, each followed by a lockup latch) is written into the check and
  must follow the RTL. The walk does not look inside the copies, whose
  chains the partition's ``check`` covers.
- The walk does not tell one lockup latch from another, so latches
  exchanged between chains or positions would pass.
- On a routed database the quarter item stopped with a Python error
  before ``floorplan-final-case-1``, since the wire's bounding box has no
  Python binding: the item had only met placed databases, without wires.
  It now walks every routed shape; ``check-final-top`` runs it on the
  routed top.
- ``check-top`` and ``check-top-case`` were run only on a top placed on the
  placed partition's abstract (``place-top-23``), not on a top built on the
  routed partition's views (runs ``floorplan-check-top-1`` and
  ``floorplan-check-top-case-1``).
