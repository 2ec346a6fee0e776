Memory BIST on the final netlists
=================================

``make -f checks/checks.mk bist-final`` runs the bench's ``bist`` and
``bist_fault`` cases on the top's final netlist with the partition's final
netlist in all four copies, so that the ten macros are tested through the
routed logic of both levels. Signoff's gate simulation of the top takes the
partitions from their RTL and does not show this.

In ``make-signoff-9`` (``bist-final-8``, on ``final-top-10`` with
``route-10`` inside, the release 1.0 layout) both cases pass in 10 min
28 s.

In ``make-signoff-6`` (``bist-final-6``, on ``final-top-6`` with
``route-8`` inside) both cases pass in 9 minutes.

The script ``checks/bist_final.py`` writes the cell models from the kit's
slow-corner Liberty functions (as the scan and reset checks do, with empty
tap, fill and decap cells), takes the macro models from ``tb/models`` and
builds the chip under ``tb/aarhus_eq_tb.sv`` in Verilator 5.046. The
netlists carry no delays, so the simulation is zero-delay and two-state,
from a random initial state (seed 1). The bench holds ``scan_en`` at 0.
The ``bist`` case raises ``test_mode`` itself for its second BIST run, and
the lockup latches sit on the scan path only. A monitor beside the bench
prints every ``BIST_RESULT`` read, and the script compares each bit with
the value that the case's command file expects, which is the value the RTL
bench checks. It also requires the models to plant exactly the macros that
the case's ``+bist_fault`` list names.

Final netlists of the clean run (bist-final-1)
----------------------------------------------

The run read route-top-19's netlist with route-5 inside, with ``BUILD``
set to the clean clone's ``build/flow`` and two build jobs. Both cases pass
in 12 min 32 s: the build took 635 s, ``bist`` 85 s and ``bist_fault``
18 s. Icarus was not tried, because its scan shift of the same top took
41 minutes for about 3,200 shift cycles and ``bist`` runs 85,040 core cycles.

::

    bist_final: BIST_RESULT read 0x000 at cycle 9463
    bist_final: BIST_RESULT read 0x3fe at cycle 80185
    [85040] bist: 878 symbol words matched the model
    BENCH PASS
    bist_final: bist_fault: fakeregfile_64x64: stuck-at-1 planted on bist_final_top.bench.dut.u_sc0.u_regressor_line.u_macro word 5 bit 0
    bist_final: BIST_RESULT read 0x2a8 at cycle 8235
    bist_final: bist_fault: read 1 bit 3 u_sc0.u_regressor_line.u_macro: fail as expected
    bist_final: bist_fault: BIST names exactly the 4 planted macros

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
     - ``bist`` run 1
     - ``bist`` run 2 (test mode)
     - ``bist_fault``
   * - 0
     - ``u_tap_banks.u_bank_p.u_macro``
     - pass
     - pass
     - pass
   * - 1
     - ``u_tap_banks.u_bank_c.u_macro``
     - pass
     - fail
     - pass
   * - 2, 4, 6, 8
     - ``u_align_line.u_macro`` of ``u_sc0`` to ``u_sc3``
     - pass
     - fail
     - pass
   * - 3, 5, 7, 9
     - ``u_regressor_line.u_macro`` of ``u_sc0`` to ``u_sc3``
     - pass
     - fail
     - fail (planted)

Every verdict is the one that the RTL bench expects (0x000, 0x3FE and
0x2A8), and the bench passes both cases with all its other checks.

Bad input (bist-final-case-1)
-----------------------------

``make -f checks/checks.mk bist-final-case`` ties the ``D`` of the result
register of bit 3 (``u_sc0``'s regressor line) to 0 in a copy of the top's
netlist (``tests/cases/bist_bad.py``) and runs the ``bist`` case on it.
The bit then reads 0 in both runs, and the check fails on the test-mode
run::

    BENCH FAIL bist cycle 80185: read 0x044: expected 0x000003fe under mask 0x000003ff, got 0x000003f6
    bist_final: FAIL bist: read 2 bit 3 u_sc0.u_regressor_line.u_macro: BIST reports pass, the bench expects fail
    bist_final: FAIL bist: the bench failed; read 2 bit 3 u_sc0.u_regressor_line.u_macro

The script exits with 1 and the target passes, in 11 min 55 s (build
654 s, ``bist`` 51 s). A first attempt of the target stopped although the
check had failed the same way, because the target then tested the exit
status the wrong way round. The test was corrected before this run.

Fault case with a tap bank (RTL only)
-------------------------------------

In bist-final-1 the ``bist_fault`` case planted the same fault in the
regressor line of all four partitions, because the macro models took a
single instance suffix. ``+bist_fault`` now takes a comma-separated list,
and the case plants one stuck-at-1 in bank P and one in the regressor line
of ``u_sc2``, so ``BIST_RESULT`` must read 0x081. Before it builds
anything, the script requires the list to name one tap bank and one delay
line by their paths below the chip, and the case's last ``BIST_RESULT`` read
to name exactly those two.

The new case has not been run on final netlists, because none exist at this
revision, and bist-final-case was not repeated. The bench items of both
levels pass at RTL with it (function-top-1 and function-part-1). The
script's planning step was run on the repository's cases without a netlist
(bist-final-plan-1), and it printed the new expectation and stopped with exit
2::

    bist_final: bist_fault: +test=bist_fault +bist_fault=u_tap_banks.u_bank_p.u_macro,u_sc2.u_regressor_line.u_macro, BIST_RESULT expected 0x081
    bist_final: FAIL no file /var/cache/aarhus_eq/h_bist/none/final.v

The judging step was run at RTL in bist-fault-case-1. The bench under the
script's monitor was built in Verilator from the RTL, with the control unit
test's stand-ins for the three kit cells, and run with six ``+bist_fault``
lists in place of the case's own. Each log then went through the script's
``judge`` function, called from a driver outside the repository:

.. list-table::
   :header-rows: 1

   * - ``+bist_fault``
     - ``BIST_RESULT``
     - Bench
     - Judge
   * - bank P and ``u_sc2``'s regressor line (the case's list)
     - 0x081
     - pass
     - pass
   * - ``u_sc2``'s regressor line only
     - 0x080
     - fail
     - fail
   * - bank P only
     - 0x001
     - fail
     - fail
   * - the case's list and ``u_sc0``'s alignment line
     - 0x085
     - fail
     - fail
   * - ``u_regressor_line.u_macro`` (the earlier case)
     - 0x2A8
     - fail
     - fail
   * - bank P and ``u_sc1``'s regressor line
     - 0x021
     - fail
     - fail

::

    BENCH FAIL bist_fault cycle 8235: read 0x044: expected 0x00000081 under mask 0x000003ff, got 0x00000080
    bist_final: FAIL bist_fault: +bist_fault names u_sc2.u_regressor_line.u_macro, u_tap_banks.u_bank_p.u_macro; the models planted u_sc2.u_regressor_line.u_macro
    bist_final: FAIL bist_fault: read 1 bit 0 u_tap_banks.u_bank_p.u_macro: BIST reports pass, the bench expects fail

What is left out
----------------

- There is no timing and no X. Hold, skew and glitches are left to static
  timing, and an unknown state shows only as one of the random starts.
  Only seed 1 was run.
- The fault case with a tap bank has run at RTL only. No bench case plants
  an alignment line fault.
- In bist-final-1 bank P never failed, so its failure path to bit 0 was not
  seen at gate level, and a result register of bit 0 stuck at 0 would have
  passed. The new case makes bank P fail, but only at RTL so far.
