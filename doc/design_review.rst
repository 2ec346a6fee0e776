Aarhus-EQ design review
=======================

Before design work the plan was checked by working concrete cases through
it, step by step, for area and pin counts, timing budgets across boundaries
and corners, clock and power plans and the design's own hazards. Each row
below is a fault shown with its failing case. Rows R1 to R15 were found in
the plan. Rows S1 to S6 were found in the changes that the first fixes
made to blind mode, AXI clocking, resets and bank C. Every fix is carried
by `the specification <specification.rst>`__, `the interface page
<interface.rst>`__ or `the datapath page <datapath.rst>`__.

The last column gives the state of the covering run or check. "Planned"
means that it has not been run yet, because it needs a routed layout. Runs named ``test=...`` are runs of the
top-level testbench, described in `the verification page
<verification.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 25 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - QPSK through a 45 degree rotation from the identity preset. The
       sign step alone shrinks both row X taps to 0.5 and stops with the
       outputs at 0 dB crosstalk. From cleared taps no update ever starts.
     - serious
     - Only row X adapts in blind mode, row Y is held in its unitary form
       (see S1) and row X is renormalized to an energy target that follows
       the output level. Taps reset to
       the identity butterfly.
     - Model acquisition study (rotations of 10, 25, 40, 45 and 80
       degrees, T/2 differential group delay, QPSK and 16-QAM, nominal
       level and 3 dB below), ``test=blind_qpsk``, ``test=blind_qam16``
     - not met: study 54 of 72 at ``MAIN_TAPS`` = 2 (the 18 misses also
       fail for the best 2-tap filter), 66 of 72 at 3. Both blind runs
       record a 45 degree subcarrier on one source.
   * - R2
     - An output of 0.3 + 1.4j over the bound needs a step of
       -mu j conj(x), which an error of two sign bits and a shared enable
       cannot express. That word also moves row Y.
     - serious
     - The error is ternary complex per polarization (8 bits).
     - ``test=one_component`` (one component of one polarization over the
       bound, every tap read back after the loop), partition unit test
     - passes
   * - R3
     - A static tone phase of 179 degrees with 3 degrees of jitter wraps
       about 40% of the angles, so ``tau`` swings and saturates in all
       four partitions.
     - serious
     - The filtered phasor is derotated by the conjugate of its long-term
       average before the CORDIC, and ``tau`` is saturated with a count
       in ``EST_SAT``.
     - Estimator model study (phases 0, 90, 179 and -179 degrees and an
       NCO sweep through 180 degrees), ``test=tone_phase``, estimator unit
       test
     - sweep case misses (2.30 LSB), others pass
   * - R4
     - Gate-level simulation from random and all-ones states. The NCO
       phase and the accumulators never forget their start, and every
       symbol differs from the model.
     - serious
     - Every register in a feedback loop is reset. Feed-forward registers
       are qualified by reset valid bits.
     - signoff ``gatesim`` with the bit-exact symbol check, four-state
       Icarus run after reset
     - partition: synthesized and final netlists pass every run from
       random starts and all ones (``signoff-part-3``), and the four-state
       run passes on the final netlist (``runs/gate_checks.rst``); top:
       signoff ``gatesim`` passes on the final netlist (``signoff-top-2``),
       four-state run in ``runs/gate_checks.rst``
   * - R5
     - A flush pattern shifts a 0 into a registered ``scan_en`` and the
       next edge captures. A 0 in a registered ``test_mode`` switches the
       clocks back in mid-shift.
     - serious
     - ``scan_en`` and ``test_mode`` reach every scan mux, clock gate,
       clock mux and macro write block through buffers only.
     - Floorplan check in CI (every scan and clock gate enable traced to
       ``scan_en`` through buffers, no register on ``test_mode``), chain
       flush script, signoff ``crossings`` in both modes
     - check passes; the flush passes on the partition's final netlist and
       on the top's placed one (``runs/gate_checks.rst``)
   * - R6
     - The kit's regfile view charges 1.345 pJ on each clock edge, about
       5.7 mW at 1.0625 GHz, so signoff counts each regfile at about 9 mW
       instead of 3 mW.
     - serious
     - Signoff and the flow's power analysis read run-time Liberty copies
       without power groups, with the timing unchanged.
     - signoff ``power`` showing 3.000 mW for each regfile in the
       partition and 2.000 mW for each tap bank at the top, from the
       Liberty copies that ``flow/scripts/strip_power.py`` writes
     - partition: 6.07 mW for the two delay lines in 48.27 mW
       (``signoff-part-3``); top: see its sign-off record
   * - R7
     - A 50 um checkerboard gives each rail one bump per 5,000 um². At 2
       to 3 W/mm² a stock mesh scales to about 3 to 5% drop against the
       top's 1.8%.
     - serious
     - The M7 to M9 mesh is sized by a drop analysis at the floorplan,
       each rail's M8 and M9 straps run through its bumps and each bump
       feeds over its pad footprint.
     - Floorplan-stage drop estimate (``runs/pdn_partition.rst``,
       ``runs/place_top.rst``), signoff ``ir`` at the top with the bump
       positions, maps before and after each repair
     - partition 0.360% signed off at virus power (``signoff-part-3``);
       top 2.24% VDD and 2.30% VSS with six strap pairs a bump pitch
       (``signoff-top-1``, the "before" maps), 1.35% VDD and 1.49% VSS with
       eight pairs from the core's edge and M7 every 2.7 um
       (``signoff-top-2``, the "after" maps): met
   * - R8
     - Registering the partial products of 80 real multipliers adds about
       5,000 flops. A 90 um partition grows to about 115 um and the FIR
       columns get 5,000 more clock sinks.
     - serious
     - Each product is registered once, as carry-save rows or as the final
       product. The partition is sized from a register count per stage.
     - Flop count by stage and module at the first synthesis
       (``runs/flops_by_stage.rst``), cell area against 54% of the core
     - done
   * - R9
     - A 9-stage loop with a spare stage. Splitting a stage later moves
       every update by a cycle after the step sizes were tuned.
     - moderate
     - Exactly 10 stages in the RTL, the model and the specification.
     - Partition unit test showing a tap change exactly 10 cycles after
       the tap value that launched its error
     - passes
   * - R10
     - Alignment delays of 20 and 21 in two partitions mix symbols n and
       n+1 under one ``sym_valid``. A delay of 0 makes the read and write
       addresses equal.
     - moderate
     - One ``ALIGN`` for all partitions, clamped to 2 to 63. ``tau``
       reaches every copy through the same number of registers.
     - ``test=align`` (identical samples on all four subcarriers,
       ``smp_valid`` gaps at ``ALIGN`` 2 and 63, a write of 0 read back as
       2)
     - passes
   * - R11
     - Restoring a set in decision-directed mode collides with the update
       that writes every tap every cycle.
     - moderate
     - A tap write freezes the partition's updates until the last word has
       landed and the loop has drained.
     - ``test=transfers`` (preset load during decision-directed
       adaptation, read back under ``HOLD``, symbols checked after
       resuming)
     - passes
   * - R12
     - ``fakeram7_128x64`` has no write mask, so writing the high half of a
       word after the low half overwrites the low half. A host read during
       a transfer had no defined outcome.
     - moderate
     - The low half is held in a register and the word is written with
       the high half. The engine has priority and the host waits.
     - ``test=registers`` (half-word writes in both orders, bank C read
       during a store), control unit tests
     - passes
   * - R13
     - A core reset after word 7 of a 13-word store leaves row X new and
       row Y old, and a restore puts both outputs on one source.
     - moderate
     - Two slots per partition in bank C, the commit word is written last
       and a load takes only a complete slot.
     - ``test=transfers`` (core reset during a store, then a load of the
       previous set), control unit test with the reset at each word
     - passes
   * - R14
     - ``smp_ready`` stayed high during BIST, which owns the alignment
       line. During a core reset ``s_axi_wready`` could take a W beat
       ahead of its AW.
     - moderate
     - BIST runs only with the datapath stopped and ``smp_ready`` low. All
       AXI ready signals are low during a core reset.
     - ``test=bist`` (started in mid-traffic), ``test=bist_fault``,
       ``test=core_reset`` (W before AW during a core reset)
     - passes
   * - R15
     - South, spine and north channels of 12 um make the south leg h + 24
       and the west leg h + 12, which forces a 24 um channel.
     - moderate
     - Channels of 4, 8, 4 and 8 um, so both legs are h + 12 and the spine
       plus the gap is 12 um.
     - Floorplan check in CI (every gap between facing partition edges
       and between a partition and the die edge)
     - passes, 78 of 78 items
   * - S1
     - At a T/4 sampling offset row X converges near (0, 0.7, 0.7). The
       time-reversed conjugate puts row Y at (0.7, 0.7, 0), half a symbol
       away. With ``MAIN_TAPS`` = 4 even aligned samples fail.
     - serious
     - Row Y is the tap-wise unitary form of row X
       (``hYY[k] = conj(hXX[k])``, ``hYX[k] = -conj(hXY[k])``, the same for
       the derivative taps), at the same delay.
     - Model acquisition study at sampling phases 0, T/8 and T/4,
       ``test=blind_qpsk``, ``test=blind_qam16``
     - QPSK passes at every phase except DGD T/2 at T/4, a limit of 2
       taps. 16-QAM at T/4 fails at ``MAIN_TAPS`` = 2.
   * - S2
     - A reflected row Y changes the sign of its derivative taps, so the
       jitter correction doubles the jitter on Y instead of removing it.
     - serious
     - The change of S1. Without reversal no sign flips.
     - Model run comparing the residual jitter error on X and Y with the
       derivative branch on and off (``model/jitter_study.py``)
     - passes, X and Y within 0.1 dB
   * - S3
     - A reset of one domain during an AXI access hangs the port or gives
       the next access a stale response.
     - serious
     - On a core reset the slave completes every accepted access with
       ``SLVERR``. On an AXI reset the core finishes and discards the
       pending access, and the ready signals stay low until then.
     - ``test=core_reset`` and ``test=axi_reset`` (each reset alone in
       mid-access, an access in the first cycle after each), control unit
       tests
     - passes
   * - S4
     - Core-to-AXI hold was signed off with the 8 ps hold uncertainty as
       the only allowance for skew between two distant clock pins.
     - serious
     - ``axi_aclk`` is sampled as data on ``core_clk``, and the AXI clock
       is made by a clock gate on the core tree, so there is one clock
       pin.
     - ``func`` SDC with ``axi_clk`` generated at the gate output (edges
       1, 2 and 5 of ``core_clk``), signoff ``slack`` in ``func`` at both
       corners, signoff ``crossings``
     - SDC in place; the top's first routed run is in its sign-off record
   * - S5
     - After a core reset a store can overwrite the newest slot or reuse
       its count, and after BIST the all-zero slots pass a checksum of
       zero words, so bank C restores a stale or all-zero set.
     - serious
     - Commit marker 0xA5C3 and checksum seed 0x5EED0001. Each store
       derives its slot and count from the bank's valid commit words.
     - ``test=transfers`` (stores across the count wrap, a core reset
       between stores), ``test=bist`` (a load after BIST reports the error
       and loads nothing), control unit tests
     - passes
   * - S6
     - Scan capture paths between the core and AXI domains were timed in
       neither mode, because the shift constraints fixed ``scan_en`` at 1.
     - moderate
     - The shift constraints fix only ``test_mode`` at 1 and leave
       ``scan_en`` free, so capture paths are timed on ``scan_clk``. With
       S4 both domains also share one root.
     - signoff ``slack`` in ``shift`` at both corners
     - partition: ``shift`` setup +2,996 ps, hold +2.5 ps at FF
       (``signoff-part-3``); top: ``shift`` setup +2,061 ps, output hold
       -81.1 ps on the AXI read outputs (``signoff-top-2``)
