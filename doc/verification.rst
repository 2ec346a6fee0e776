Verification
============

The top-level testbench ``tb/aarhus_eq_tb.sv`` drives ``aarhus_eq`` only
through its ports, as the channelizer, the tone source and an AXI4-Lite
master would, and checks every output against the reference model in
``model/``. It was written from the interface, datapath and estimator
pages and the model, not from the RTL. The same bench also tests the
partition where it stands: ``designs/subcarrier_eq.json`` names it with
the instance ``dut.u_sc0``, so the partition is judged by the runs of the
top.

How a run works
---------------

A run is selected with ``+test=NAME``. The bench reads four case files
from ``tests/cases/`` with ``$readmemh`` and plays them:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.cmd.hex``
     - the command list: waits for a cycle, AXI reads and writes with their
       expected responses and data, polls, resets, progress messages and
       the throughput window
   * - ``NAME.seg.hex``
     - stream segments: the cycle at which each segment starts, its first
       row and its length, and whether every word of it must be taken
   * - ``NAME.row.hex``
     - one row per cycle of a segment: ``smp_data``, ``smp_valid``,
       ``tone_data`` and ``tone_valid``
   * - ``NAME.sym.hex``
     - every expected symbol word with the cycle in which ``sym_valid``
       must be high and the subcarriers to compare, and the windows in
       which symbols are not judged

``tests/gen_cases.py`` writes all of them. It builds the command list and
the stimulus of each run, plays the same inputs into ``model/top.py``
(which composes ``model/estimator.py`` and four copies of
``model/partition.py`` with the top's register counts) and records the
model's symbols. Register writes are given to the model in the schedule's
cycle, and each stream starts only after the writes before it have
reached the partitions, so the exact AXI latency of the design never
changes a symbol. Tap sets, bank words and commit words are computed from
the rules of the interface page. Cycle 0 is the first cycle in which
``core_rst_n`` is high.

Every cycle is judged, not only the valid ones:

- ``sym_valid`` must be high exactly in the cycles that the model gives,
  and every slice of ``sym_data`` must equal the model's, bit for bit.
- ``smp_ready`` must be 0 from the fifth cycle of a core reset, follow
  ``RUN`` within 16 cycles of the write response, fall within 16 cycles of
  a BIST start and rise once when BIST ends. It must be 0 from two
  ``scan_clk`` periods after ``test_mode`` rises until ``test_mode`` falls.
  A word that the model takes must be taken.
- The AXI slave must answer only accepted requests, hold a response
  stable until it is taken, raise ``s_axi_awready`` and ``s_axi_wready``
  together and only while both valids are present, take a read only while
  no write valid is present, keep its ready outputs low from the seventh
  cycle of a core reset and keep every output low during an AXI reset.
- Every response code and every read is compared with its expectation.
  Undefined register bits are masked.

The first mismatch ends the run with ``BENCH FAIL``, the cycle and the
expected and received values. A run that ends cleanly prints the number
of symbol words matched, ``FIGURE cycles N`` and ``BENCH PASS`` as its
last line. A watchdog ends a run that passes its cycle limit, and an AXI
access fails after 400 AXI cycles without a handshake, or after the longer
limit that its command gives (a bank read during BIST waits for BIST).

``core_clk`` runs at the period given by ``+period_ns``. ``axi_aclk`` is
the divided clock, toggled after each rising edge of ``core_clk``, so its
rising edges fall on rising edges of ``core_clk`` and the core samples it
as data. Inputs change a quarter period after an edge and outputs are
sampled a quarter period before the next, so ready signals that depend on
a valid in the same cycle are seen correctly. ``WSTRB``, and the address
and data buses while their valid is low, carry noise from the bench's own
random source, as do ``smp_data`` and ``tone_data`` outside a segment.

``scan_clk`` runs at 10 ns in every run, and ``scan_en`` stays at 0.
``scan_in`` takes a new value from a source of its own in every core
cycle, and the bench fails when ``scan_en`` is not 0 at a core edge outside
test mode: the functional SDC times ``scan_in`` for hold only, and the
comparison with the model shows that no register takes it. A
command holds ``test_mode`` high for a given number of ``scan_clk``
periods. The bench raises and lowers it only in a cycle in which both
clocks are low, so the clock mux never makes a partial pulse.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 14

   * - Run
     - What it does and checks
     - Review findings
   * - ``workload``
     - The power virus: full-scale uncorrelated samples on all eight
       streams, the tone at full amplitude with 20 degrees of random
       phase jitter, decision-directed updates of every tap in every
       cycle. Measures ``FIGURE symbols_per_cycle`` over 1600 cycles of
       the sustained stream and checks every symbol. Every tap of every
       partition is then read back with ``HOLD``, so the low tap bits that
       never reach a symbol are judged too.
     -
   * - ``blind_qpsk``, ``blind_qam16``
     - Blind acquisition from reset through rotated channels, 4096 words
       blind (``ACQ_LEN``) and 4296 decision-directed, every symbol
       checked. ``STATUS`` is read while the stream runs, 1000 words before
       the converged flags must rise, and again after the stream with all
       four partitions decision-directed and converged. Every tap is then
       read back with ``HOLD``. The rotations are 25, 45 with a T/2 differential
       group delay, 45 and 10 degrees in QPSK, and 40, 25 with a T/2
       differential group delay, 45 and 80 degrees in 16-QAM. The
       generator measures on the model's symbols that both outputs end on
       different sources.
     - R1, R9
   * - ``core_reset``
     - A core reset in mid-traffic while a bank C write and a bank C read
       wait behind a store. An access taken before the reset must end
       with ``SLVERR`` (read data 0), one taken after it normally. A write
       with W before AW is held through the reset, and it and a read of
       ``ID`` are presented in the first cycle after it, together with a
       sample, which must be dropped. Every register must read its reset
       value, and a new stream is checked against the model. A second
       reset of the shortest length (4 cycles) then falls into a
       decision-directed stream, and the model is run through it, so every
       symbol around it is judged, including which words in flight it
       drops.
     - R14
   * - ``axi_reset``
     - Both resets are held from power-up for the minimum of 4 cycles, and
       a write of ``CTRL`` is presented from the first AXI edge after the
       release. It must be taken and answered once, with no other
       response. An AXI reset then comes while a bank C read waits behind
       a store of partition 3. Symbols of partitions 0 to 2 stay bit exact
       throughout, a read in the first cycle after the reset gets its own
       data, and the registers keep their values. Three AXI resets of 4
       cycles follow, each falling one AXI cycle after the handshake of a
       read of ``ID``, a write of ``BLIND_THR`` and a write of
       ``BLIND_THR`` with ``BREADY`` held high. No response may follow, and
       the discarded writes must still reach the register. In every AXI
       reset the slave's ready and valid outputs must be low from the
       second AXI edge of the reset on.
     -
   * - ``registers``
     - Reset value and read and write behaviour of every register, writes
       to read-only registers, ``SLVERR`` outside the map, a write and a
       read in the same cycle (the write first), bank halves in both
       orders, a read of a bank C commit word during a store, tap window
       reads and writes with unused tap addresses, writes with W before AW
       and AW before W, and a stream with random tap sets held by ``HOLD``
       that checks the tap order of all four FIRs. Bank words of all ones,
       all zeros and alternating bits are written half by half into both
       banks and read back. A last stream with fixed taps (1.0 on the
       early sample, 1/16 on the late one) steps every output field of
       every partition through the values -530 to -490 and 490 to 530
       before saturation, so both limits are judged value by value.
     - R12
   * - ``transfers``
     - Preset loads from bank P during decision-directed operation, read
       back with ``HOLD`` and then adapted, two stores into bank C across
       the count wrap from 0xFFFF, a load of the newest set, a load into
       a partition whose words are still in the loop, and a core reset in
       the middle of a store followed by a load of the previous complete
       set. A store of each partition reads ``STATUS`` inside its transfer
       hold, which must show that partition frozen. Three bank C high
       halves are written while a transfer runs, so each waits for its end
       and joins the low half held over a wait of either parity, with a
       bank P word written between the halves.
     - R11, R13
   * - ``bist``
     - Memory BIST of all ten macros started in mid-traffic: ``smp_ready``
       falls, ``BIST_RESULT`` is 0, both banks read 0 afterwards, a load
       from bank C reports the error and leaves the taps, and a new stream
       is checked. A second BIST run holds ``test_mode`` for 5,900
       ``scan_clk`` periods, from the middle of the bank C test to the
       middle of the last delay line. Every macro write is blocked then,
       so ``BIST_RESULT`` must be 0x3FE (bank C and all eight delay lines
       failing, bank P passing). Words offered while ``test_mode`` is high
       with ``RUN`` set must be dropped.
     - R14
   * - ``bist_fault``
     - Memory BIST with a stuck-at-1 planted by ``+bist_fault`` in one
       delay line (the regressor line of ``u_sc2``) and one tap bank (bank
       P). ``BIST_RESULT`` must be exactly 0x081, so both the partition's
       BIST path and the top's own bank path are seen to fail.
     -
   * - ``one_component``
     - Blind words that put only the real part of X (partition 0), only
       the imaginary part (partition 1), both parts equally (partition 2)
       or the real part of X and all of Y (partition 3) over the written
       bound, but not over its reset value. Every tap of every
       partition is compared after the loop, read with ``HOLD``. A tap
       rewritten with its own value before the words must change nothing.
       Both derivative taps of row X are then written with -32768 in the
       part that row Y negates, which must appear in row Y as 32767.
     - R2
   * - ``align``
     - Identical samples on all four subcarriers with ``smp_valid`` gaps at
       ``ALIGN`` 2 and 63, then a write of 0 that reads back 2. A last
       stream of 400 numbered words (the number in the earlier X and Y
       samples, taps that pass them alone, ``HOLD``) runs at ``ALIGN`` 63,
       which is lowered to 2 while word 200 is taken and raised to 63 five
       cycles after that write's response. The bench decodes the numbers
       from the symbols and requires every word to leave once and in
       order, with exactly the 61 words that the lowering skips missing.
     - R10
   * - ``tone_phase``
     - Static tone phases of 0, 90, 179 and -179 degrees and a sweep from
       150 to 210 degrees, with random derivative taps held by ``HOLD``,
       so every ``tau`` shows in the symbols, then decision-directed
       adaptation on ``tau``. The first block starts with the estimator
       straight from reset, and the later ones let it settle for 400
       cycles after the jump of the tone phase. ``EST_SAT`` is compared
       with the model. A last block adapts with a derivative step of 1
       (``STEP`` 0x1777), so the lowest bit of every derivative term
       reaches the taps, and every tap is read back with ``HOLD``. The
       closing block turns the tone by 150 degrees and back with
       ``EST_GAIN`` 48, so the derotated tone passes through both left
       quadrants of the CORDIC while ``tau`` stays below saturation.
     - R3

Results
-------

All twelve runs pass on the RTL, at the top with ``signoff run
signoff/aarhus_eq.toml --only lock,design,bench,coverage,mutants`` and at
the partition level with ``signoff run signoff/subcarrier_eq.toml`` and the
same checks, through ``designs/subcarrier_eq.json``. Because the partition's
bench builds the whole top, its sign-off configuration must name the model
of ``fakeram7_128x64`` as well as that of ``fakeregfile_64x64``. The cycle
counts are the runs' own ``FIGURE cycles`` lines, and the times are
Verilator's wall time for the run alone in the partition-level bench check
(the bench is built once, in about 20 s to 50 s depending on the load of
the machine).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Symbol words compared
     - Time (s)
   * - ``workload``
     - 4,985
     - 2,000
     - 0.16
   * - ``blind_qpsk``
     - 11,401
     - 8,392
     - 0.38
   * - ``blind_qam16``
     - 11,401
     - 8,392
     - 0.30
   * - ``core_reset``
     - 2,991
     - 1,241
     - 0.14
   * - ``axi_reset``
     - 1,997
     - 1,400
     - 0.13
   * - ``registers``
     - 13,655
     - 382
     - 0.25
   * - ``transfers``
     - 14,395
     - 2,000
     - 0.23
   * - ``bist``
     - 85,040
     - 878
     - 0.48
   * - ``bist_fault``
     - 12,361
     - 0
     - 0.20
   * - ``one_component``
     - 4,289
     - 48
     - 0.16
   * - ``align``
     - 5,861
     - 898 (and 339 numbered words in order)
     - 0.19
   * - ``tone_phase``
     - 13,377
     - 3,800
     - 0.42

``test=workload`` measures ``FIGURE symbols_per_cycle 8.000``: ``sym_valid``
is high in every one of the 1,600 cycles of its window, and each valid
cycle carries 8 symbols. Fewer than 0.6% of the error components in that
run are 0.

Each blind run has one subcarrier that does not separate, and both stay
listed misses. In ``blind_qpsk`` subcarrier 1 (45 degrees with a T/2
differential group delay) ends with both outputs on source 0, each with
the other source 33.2 dB down. In ``blind_qam16`` subcarrier 2 (45
degrees) ends with its outputs on different sources but with crosstalk of
-4.9 dB. The other six blind channels end on different sources with
crosstalk of -34.3 dB or better. These figures come from the first row of
run blind-study-1, whose symbols equal the expected symbols of both runs
bit for bit. The bench passes both runs on the RTL (8,392 symbol words
each in the runs without a mutant of mutants-top-1), so the design does
not separate these two channels within 4096 blind words. The section
Blind acquisition settings of the interface page gives the acquisition
lengths that separate all eight.

In ``tone_phase`` the model and the RTL count the same 404 saturated
``tau`` values. All of them fall within 200 cycles of a jump of the tone
phase. The 90 degree block and the adaptation block, which starts
at a jump from 210 to 179 degrees, let samples flow through the jump, so
saturated values reach the symbols there. The 179 and -179 degree blocks
and the sweep settle for 400 cycles first, and their samples meet no
saturated ``tau``. The wide-angle block with ``EST_GAIN`` 48 adds none.

Both sign-off runs named above pass their ``coverage`` and ``mutants``
checks on the current case set (``build/bench3/top_after`` and
``build/bench3/sc_after``). The mutants alone were run again on the
current RTL with ``signoff run signoff/NAME.toml --only mutants -j 2``
(run mutants-part-1, 342 s, and run mutants-top-1, 1014 s). Both give the
mutant figures of this table and the four survivors below. Coverage needs
no exclusion:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``aarhus_eq``
     - 98.6% (1211 of 1228)
     - 98.5% (474 of 481)
     - 29 of 30
     - 18 of 20
   * - ``subcarrier_eq``
     - 100% (344 of 344)
     - 99.3% (140 of 141)
     - 30 of 30
     - 19 of 20

The branch that neither level reaches is the partition's clamp of an
``ALIGN`` copy below 2, because the register file clamps the value before
it sends the copy. At the top, the AXI slave's branches for a core reset
that arrives in the one cycle between a handshake and the request to the
core, and the ``default`` items of four state machines, are not reached.

The tap read-backs, the output limit stream in ``registers``, the
derivative step of 1 in ``tone_phase``, the second derivative tap in
``one_component``, the ``STATUS`` read before convergence and the bank
half patterns were added to catch earlier survivors. The BIST run in test
mode, the ``STATUS`` read inside a store's hold, the 4-cycle core reset,
the high halves that wait behind a transfer and the wide-angle tone block
were added for the next set. The four survivors that remain change no
port, so no test can catch them. ``python3 tests/unit/mutants/run.py
--jobs 2`` proves with SymbiYosys the property that each reason rests on,
on the RTL as it stands, and reaches every property's cover statements
(run mutants-proof-1, 8 min). The rest of each reason is argued below
and not proved, and no proof compares a mutant with the RTL at the
ports. ``--wrong`` runs each proof as a bounded check on a copy of the
RTL with a planted bug, where it must find a counterexample (run
mutants-proof-wrong-1, all four found). The script fails when ``sby``,
``yosys``, ``yosys-abc`` or ``yices-smt2`` is not on the path. The proofs
cut the delay lines, the banks and the clock gates to free outputs, and
take every register behind the clock mux as clocked by one clock, so a
switch to ``scan_clk`` is not modelled. The top's proof also cuts the
AXI slave's outputs, which come from the gated AXI clock, and the
partition outputs that no property reads, so it holds for any host
behaviour. The partition and estimator unit tests were also run on
copies of the RTL with each mutant written in, and both pass on them.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Mutant
     - Why no port sees it
     - What was run to show it
   * - The delay line clock enable stuck at 1 (partition, control,
       ``rtl/subcarrier_eq.sv`` line 137)
     - The enable falls 127 cycles after the last accepted word, and only
       then do the extra edges write and read the lines. While the enable
       is 0 no entry of the alignment line holds a word and no stage is
       valid, so every word is written and read at edges that both
       designs have. The write pointer returns to an entry only 64 cycles
       after writing it, later than any word is read. The specification
       gives no enable for the line clock, so a macro model has nothing to
       count the edges against. Only power changes.
     - Proof ``line_clock`` (k-induction): with the enable at 0, no valid
       flag, ``line_valid`` or valid stage is set. Covers reach a word at
       the regressor read (step 14) and the clock stopped after it (step
       133). The
       proof fails with ``IDLE_LIMIT`` at 40 (step 46). The partition unit
       test at ``MAIN_TAPS`` 2 passes on a copy with the enable at 1 (run
       partition-unit-mutant-1), including the scenario
       ``line_clock_stops``. With ``IDLE_LIMIT`` at 40 that scenario and
       ``dd_qam16_align63_gaps`` fail (18 mismatches, run
       partition-unit-bad-1).
   * - Bit 18 of the estimator filter's reset value (``accumulator_re``)
       inverted (top, ``rtl/eq_est_lowpass.sv`` line 46)
     - The first accepted tone sample after a reset overwrites the whole
       accumulator. Until then no accepted sample is past the filter, so
       the reset value reaches only slots with ``tau_valid`` low, in which
       ``tau`` and the saturation pulse are 0. The stages from the
       derotator to ``tau`` keep nothing from one sample to the next.
     - Proof ``estimator_start`` (k-induction): while the filter is not
       seeded, stages 5 to 29 hold no accepted sample. The cover reaches a
       ``tau`` after the seed (step 31), and the proof fails when the
       filter is never seeded (step 7). The estimator unit test passes on
       a copy with the bit inverted (54,600 cycles, run
       estimator-unit-mutant-1).
   * - The BIST collar's read enable stuck at 1 (the regressor line of
       ``u_sc3``, control, ``rtl/sc_bist_collar.sv`` line 37)
     - The read is 1 outside BIST anyway. In BIST the line is then read in
       every cycle, but a read changes no cell, and the compare is armed
       only in the cycle after a read operation of the selected macro,
       whose read both designs make at the same edge. No valid stage uses
       read data from within 8 cycles of BIST, and the line clock runs
       while any word is in flight (row above), so every word's read data
       comes from a read after BIST in both designs.
     - Proof ``line_clock``: a word at the regressor read stage had
       ``bist_enable`` low in each of the 8 cycles before. The proof fails
       when BIST does not clear the words in flight (step 15). The
       partition unit test passes on a copy with the regressor line's read
       at 1 in BIST (run partition-unit-mutant-2).
   * - The transfer engine's return valid taken in every state, not only
       in ``StoreRead`` and ``StoreCollect`` (top, control,
       ``rtl/eq_transfer_engine.sv`` line 333)
     - The register file serves one host access at a time and holds a tap
       window access while a transfer runs, so a partition bus return
       reaches the engine only while it is idle or while a store collects
       its reads. Returns taken while idle change only the return count,
       the checksum and the store word, which the next store clears at
       ``HoldSet`` or rewrites before use, and the bank C port takes a
       store word only while a store collects.
     - Proof ``transfer_returns`` (PDR on the top): every return at the
       engine comes in ``Idle``, ``StoreRead`` or ``StoreCollect``. Covers
       reach a return in ``Idle`` (step 35) and one of a store (step 68).
       The proof fails when a tap window access does not wait for a
       transfer (step 40).

The two rows above that changed come from run defect-tests-1, and the
others from the earlier run. Before it, ``axi_reset`` held both resets for
24 cycles at power-up and its AXI reset for 16, and ``align`` did not
lower ``ALIGN`` in traffic.

Top-level unit test
-------------------

``tests/unit/top/run.py`` (a step of ``make unit`` and of CI) builds this
bench with Verilator outside sign-off, for two things that the sign-off
bench cannot set. It builds the bench with ``-DEQ_MAIN_TAPS=4``, which
sets ``MAIN_TAPS`` of the top and the partitions alike, and plays
``main_taps4``:
decision-directed adaptation from the reset taps, all 24 tap words of
every partition written and read back through the window, a stream
through those taps, a preset load and a store and load through bank C.
The case comes from ``tests/gen_cases.py`` with the model at
``MAIN_TAPS`` = 4. It then plays ``axi_reset`` with the AXI slave and its
reset synchronizer set at time 0 to a chosen power-up state (idle with
``AWREADY`` and ``WREADY`` high, a pending write response, a pending read
response), from all ones and from all zeros. Each run must end with
``BENCH PASS``. ``--rtl FOLDER`` takes changed copies of design files from
a folder, to see the test fail.

Running it
----------

Regenerate the cases after any change of the model or of a reset value in
the interface page, and commit them with the generator::

   python3 tests/gen_cases.py

It prints each run's length and the separation that the model reaches in
the blind runs. It exits with 1, after writing every file, when an output
pair of a blind run ends on one source. Then run the bench on the RTL::

   signoff run signoff/aarhus_eq.toml --only design,bench

The runs are listed in ``design.json`` with their plusargs.
``run.test=NAME.log`` under the output folder holds each run's progress
lines.

Not covered
-----------

- ``scan_en`` stays at 0, so scan shift is not judged. ``test_mode`` rises
  only in ``bist``, with no word in flight, so what it does to words in
  flight is not judged either.
- A store into bank C while adaptation runs is not judged, because the set
  that it captures depends on transfer latencies that the specification
  leaves open. The transfer hold is seen only as the frozen mode in
  ``STATUS``.
- The AXI latency is not specified, so the bench judges the protocol and
  the results but not the cycle in which a ready or a response comes.
- Symbols are not judged in three kinds of window, because the
  specification does not fix them: from the long core resets of
  ``core_reset`` and ``transfers`` or a BIST start in mid-traffic until
  the datapath is idle, the one symbol after BIST whose
  previous word is not defined, and partition 1 during the load in
  ``transfers`` and partition 3 after the store in ``axi_reset``.
- A store that a core reset cuts leaves bank C words that are not defined,
  so only the outcome of the following load is judged.
- The separation of the outputs in the blind runs is measured on the
  model. The bench proves the RTL equal to the model, bit for bit.
- The blind runs acquire over 4096 words to keep the case files small.
  Longer acquisitions and other settings are left to the model's blind
  settings study, and other levels and sampling phases to its acquisition
  study.
- The gate-level runs of the bench have not been run yet. ``axi_reset``
  now starts from a 4-cycle power-up reset, which they will repeat from
  random and all-ones starts.
- The partition unit test's ``align_lower_raise`` scenario runs at the
  test's default ``MAIN_TAPS`` of 3 in ``make unit``. It was also run at 2
  and 4 in run defect-tests-1.
