Own target checks
=================

Aarhus-EQ has customer targets that the sign-off run does not measure: the
share of SLVT cells, the partition's utilization and outline, the width of
the top's channels, the supply layers, the bump pitch, the static drop of
both levels together and the loop from a tap to its update. The script
``checks/targets.py`` judges them on the databases and reports of both
levels. ``flow/scripts/flat_sta.tcl`` times the top with the four partition
copies in one netlist, which neither level's sign-off does.

Running the checks
------------------

You run both from the repository root::

    make -f checks/targets.mk targets        # every target on the final databases
    make -f checks/targets.mk targets-case   # the check failing on bad inputs
    make -f checks/targets.mk flat-sta       # flat timing, both modes at both corners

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
     - The cycles in the ``loop_length`` line, for each ``MAIN_TAPS`` run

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
that is early, of the other level or made on a database that has changed
since is refused. Without ``power.sources`` in the top's sign-off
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

A session stops with an error, and make with it, when a file is missing,
a copy is not linked to the partition netlist, an instance with connected
pins has no timing view, or more than 10 drivers (``UNANNOTATED_MAX``) lack
parasitics to some of their loads. Drivers whose net reaches no other pin
are counted apart and allowed. Each session writes ``setup.rpt``,
``hold.rpt`` (20 worst paths per group), ``check_setup.rpt``,
``unannotated.rpt`` and ``summary.txt`` to ``build/targets/flat_sta/MODE_CORNER/``,
and the make target prints the summaries as one table.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - setup WNS, TNS
     - worst and total negative setup slack in ps
   * - hold WNS, TNS
     - worst and total negative hold slack in ps
   * - unannotated
     - loaded drivers without full parasitics, or ``no spef``
   * - clocks
     - ``propagated``, or ``ideal`` in a trial run

Before the final netlists exist, you can try the script on placed
netlists written with ``write_verilog`` by setting the netlists and
``FLAT_OPTIONS``::

    make -f checks/targets.mk flat-sta PART_NETLIST=build/targets/dev/subcarrier_eq.v \
        TOP_NETLIST=build/targets/dev/aarhus_eq.v FLAT_OPTIONS="NO_SPEF=1 IDEAL_CLOCKS=1"

Such a run has no wire delay and no clock tree at the top, so its figures
are for trying the script only.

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

What is left out
----------------

- The signal layer ceilings (M6 in the partition, M7 at the top) are not
  checked here, because signoff's ``routing`` check holds every signal and
  clock net to ``top_layer`` of each level's limits.
- The drop is only as good as the sign-off figures that it adds up. The
  macros' power is an estimate, so the summed drop is an estimate too.
- The flat timing reads typical-only macro views at both corners, so paths
  through the delay lines and tap banks are estimates.
- The loop length comes from the RTL unit test, not from the netlist.
