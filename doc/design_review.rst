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
       fail for the best 2-tap filter), 66 of 72 at 3. In ``blind_qpsk``
       a 45 degree subcarrier ends on one source, and in ``blind_qam16``
       one ends at -4.9 dB of crosstalk (``blind-study-1``).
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
     - partition: 6.07 mW for the two delay lines in 48.27 mW, which is their 6.00 mW estimate and 0.07 mW of switching on their read-data nets (42.4 and 27.2 uW), booked on the macros as the nets' drivers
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
       AXI ready signals are low during a core reset, from the edge that
       "Aarhus-EQ interface", section Reset of one domain, gives.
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

Top clock structure and scan chain order
----------------------------------------

The top's clock leaves the root mux (``core_clk`` or ``scan_clk``, selected
by ``test_mode``) at the junction of the spine and the channel between
``u_sc0`` and ``u_sc1``. One BUFx16f root buffer drives chains of matched
BUFx12f buffers. The hub registers, the lockup latches and both tap banks
hang on one tree from the tree builder. Port registers are grouped on a
50 um grid, and each group, each partition ``clk`` pin and the AXI clock
gate get a chain of their own. The stage count of each chain is trimmed at SS
until its group meets the mean latency of the top's registers (579 ps at SS
and 364 ps at FF in the first trial of the clock tree stage, every group mean
within 17 ps at SS). Each of the eight scan chains runs from ``scan_in[c]``
through chain c of ``u_sc3``, ``u_sc0``, ``u_sc1`` and ``u_sc2``, with a
lockup latch after each partition, and ends in the top's own scan flops,
which are stitched in eight vertical bands.

The rows below were found by working cases through this structure before it
went into the flow. The structure is now built by ``cts_top.tcl`` as the
flow guide describes, and the release run ``make-signoff-3`` builds it. A
row's status names the run that covers it; a row stays open until the top's
sign-off of that run has been read. Figures marked as estimates come from a stage-delay run with OpenSTA on
the kit's RVT buffer and flop views at SS, TT and FF, with a distributed RC
per segment taken from the flow's clock-wire values. That run is not part of
the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 25 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A hub group next to the root needs about 23 packed BUFx12f stages
       (about 21 ps each at SS) to reach the mean. The south-edge group
       under ``u_sc2`` has about 380 um of path and gets ten stages 40 um
       apart. Their FF/SS delay ratios are 0.54 and 0.58 to 0.66
       (estimate), against 0.63 for the mean. With about 480 ps after the
       root buffer, the packed chain arrives about 40 ps early at FF before
       the 17 ps left at SS is added, so the 47 ps port limit fails at FF.
       At TT the ratios are 0.71 and 0.74 to 0.79, about 20 ps apart. The
       trim also matches group means on placement parasitics, while the
       limit holds for every register on the routed database.
     - serious
     - Trim each chain against SS and FF together and keep the stage count
       whose worst register lies within 47 ps at both corners. Pad with the
       cells and spacing of the tree builder's trees, or with wire, instead
       of packed BUFx12f.
     - Latency of every port register at SS, TT and FF after the clock tree
       stage and after routing, signoff port skew at every corner
     - passes: port skew 30.9 ps at SS, 22.1 ps at TT and
       17.9 ps at FF over all 444 port registers (``signoff-top-5``)
   * - C2
     - A tone register on its group chain feeds the next tone register on
       the hub tree 3 um away, and a sample register under ``u_sc2`` feeds
       the input register of ``u_sc2``. The two clock paths part at the
       root buffer, so 5% OCV takes about 50 ps at SS and 30 ps at FF. At FF
       a capture up to 47 ps late then needs about 85 ps plus the hold time,
       against 35 to 43 ps of clock to QN for SDFHx1. About 500 crossings
       (samples, symbols, tone, partition bus and ``tau``) need about 45 ps
       of added delay each, 256 of them in the 3.5 um south channel.
     - moderate
     - Let neighbouring groups share a trunk down the channel and along the
       south edge, so that more of each clock path is common. Budget the
       hold buffers by channel before routing.
     - signoff ``slack`` for hold in ``func`` and ``shift`` at SS and FF,
       hold buffer count per channel from the timing repair log
     - passes: hold met in ``func`` and ``shift`` at SS, TT and FF,
       worst +15.5 ps (``signoff-top-5``); hold buffers not counted by channel
       (4,091 at global route, 125 and 1,656 in the two repair stages)
   * - C3
     - About 80 AXI registers and the first stage of the AXI reset
       synchronizer are port registers behind the AXI clock gate. Grouping
       every port register by position and feeding each group from the root
       buffer takes them off the gate, so they load on every ``core_clk``
       edge and the AXI reset is released on an edge that is not an
       ``axi_clk`` edge. Port registers behind any other clock gate at the
       top lose their enable in the same way.
     - serious
     - Group sinks by the cell that drives their clock pin and never move a
       sink across a clock gate. A gated port group gets its chain at the
       gate's clock pin and its tree behind the gate.
     - Check after the clock tree stage that every register's clock pin
       passes the same gate instances as in the synthesized netlist, signoff
       equivalence, ``test=registers`` and ``test=axi_reset`` on the final
       netlist
     - passes: equivalence proves all 4,370 registers' clocks and
       edges equal to the synthesized netlist, and ``test=registers`` and
       ``test=axi_reset`` pass on the final netlist from four starts
       (``signoff-top-6``); the check after the clock tree stage was not written
   * - C4
     - ``core_rst_n`` reaches the first synchronizer stage, a one-register
       port group on its own chain, and the second stage hangs on the hub
       tree. The path between the two stages then crosses chains, and hold
       repair at FF puts a delay cell between them.
     - moderate
     - Keep both stages of each reset synchronizer on one net, the hub tree
       for the core reset and the gated tree for the AXI reset, and leave the
       first stage out of the port groups.
     - signoff ``crossings`` on the final netlist, ``test=core_reset`` and
       ``test=axi_reset``
     - passes: ``crossings`` finds every crossing listed with its
       structure, and ``test=core_reset`` and ``test=axi_reset`` pass on the
       final netlist (``signoff-top-6``)
   * - C5
     - The clock structure hangs the lockup latches on the hub tree, and the
       chain order clocks them from the source partition. On the hub tree a
       latch closes near the mean while the last flop of ``u_sc3`` launches
       at the same mean plus its clock to QN, so the latch sees a same-edge
       hold check across two chains with the OCV of row C2. Clocked from the
       end of the partition's own chain, the latch closes 217 ps (SS) before
       that flop launches, and the path to the next partition keeps half a
       ``scan_clk`` period (5 ns).
     - moderate
     - Clock each latch from the end of its source partition's chain, keep
       the latches off the hub tree and count their load in the pin trim.
     - signoff ``slack`` in ``shift`` at SS and FF through every latch, chain
       shift simulation of the final netlist
     - passes: ``shift`` hold and setup met at SS and FF
       (``signoff-top-5``), and all 8 chains shift through the four partitions
       and four latches on the final netlists (``scan-shift-top-23``)
   * - C6
     - In the top's bands, a south-edge sample register on its group chain
       is followed by a ``tau`` register on the hub tree, a shift hold path
       that needs the 45 ps of row C2. With equal flop counts the east band
       holds the south channel and the spine, so each turn of its snake
       crosses ``u_sc1`` or ``u_sc2`` on M7 over about 130 um, where no top
       cell can stand.
     - moderate
     - Stitch the top's flops by clock net first, with each group's flops
       together, and by channel rather than by vertical band.
     - Count of hold buffers on scan paths, slew and capacitance of the
       longest scan net at SS, chain shift simulation
     - passes: all 8 chains shift on the final netlists
       (``scan-shift-top-23``); no pin over the slew limit (worst 302.8 ps,
       ``signoff-top-5``); the ``shift`` session at FF added 1,439 hold buffers
       (``eco2-top-3``)
   * - C7
     - Chain c holds 4n + t flops, where n is the length of chain c in the
       partition and t the length of the top's band, and the latches add no
       shift cycle. Every flop inverts, and 4n is even because the copies are
       identical, so a bit leaves ``scan_out[c]`` inverted exactly when t is
       odd. A band of about 500 flops can have either parity.
     - minor
     - Take each chain's length and polarity from the netlist. Update the CI
       scan check for the new partition order.
     - Chain shift simulation with a flush pattern and a single one in
       zeros, the CI scan check, each seen to fail once on a netlist with a
       chain cut or two partitions swapped
     - passes on the final netlists: 2,982 flops a chain (chain 7:
       2,954), 257 to 285 bits compared after the flush (``scan-shift-top-23``),
       and the floorplan check fails a cut chain, two swapped partitions and a
       skipped latch (``floorplan-check-top-case-1``)
   * - C8
     - About 15 hub port registers form groups of one. The tree builder
       skips a net with fewer than two sinks (CTS-0041), so the last chain
       buffer drives the register directly. Each of these chains is pure
       padding, about 23 BUFx12f and 165 uW at TT (estimate), so the 15
       registers cost about 2.5 mW and are the chains that drift most at FF
       (row C1).
     - moderate
     - Hang hub port registers on the hub tree, whose latency sets the mean,
       wherever their latency there lies within the limit. Accept CTS-0041
       only for nets that are known to have one sink.
     - Clock tree stage log with the skipped nets, latency of every port
       register, clock buffer power
     - done in the flow: groups of under four registers join the nearest
       group within 60 um (``cts-top-27``: the smallest group holds 4);
       power open
   * - C9
     - Every register that is not a port register hangs on the hub tree,
       including the ``tau``, partition bus and symbol pipeline registers in
       the spine as far east as ``u_sc2``. The tree builder then places
       branch buffers over partitions, where no top cell can stand, or in
       the northeast quarter. The spine is also given as 12 um wide over the
       full width, but east of x = 208.75 um the south leg ends at
       y = 140.6 um, so a chain there must stay within y = 132.6 to 140.6 um.
     - moderate
     - Build the hub tree with obstruction awareness or give the channel
       pipeline registers chains of their own. Take the spine as 8 um and
       the 4 um gap as part of the west leg only.
     - Displacement of each clock buffer by legalization after the clock
       tree stage, CI floorplan check for no cell, wire or via at
       x >= 208.75 um and y >= 140.6 um in the final DEF
     - partly: the floorplan check on the routed top finds no row, cell,
       wire or via in the northeast quarter (``floorplan-final-1``; it fails
       on one wire put there, ``floorplan-final-case-1``), and
       ``make signoff`` runs it. Displacement by legalization, read from
       the legalizer's own report in the clock tree stage's log
       (``cts-top-28``, 15 legalizations: chains, trims and the tree
       builder's buffers): at most 12.5 um for any cell, 306.8 um in all in
       the largest round, and 6.5 um at most after the tree builder
       (1,046.8 um in all). The report counts every cell moved, not clock
       buffers alone, and names none
   * - C10
     - With SS and FF loaded together, the FF latency of ``axi_clk`` up to
       the gate was taken from SS, an error of up to the 215 ps between the
       SS and FF means. Hold to the AXI registers then looks too
       pessimistic at FF and hold from them too optimistic, so real
       violations stay hidden until a repair stage on the routed database
       that has no room planned near the AXI pins. Such a stage is not in
       the flow's list of stages. A signoff session that loads both corners
       would show the same fault.
     - serious
     - Add the stage to the flow. Repair hold at FF, then check setup at SS
       in its own session and repeat until both pass. List the fault of the
       command if signoff shows it.
     - ``report_checks`` to and from one AXI register at FF in a
       single-corner and a two-corner session, compared at the gate output,
       then signoff ``slack`` in ``func`` at SS and FF
     - passes for hold: the single-corner sessions of ``eco`` and
       ``eco2`` repaired the AXI-clock hold misses, and sign-off meets hold in
       ``func`` at SS and FF (``signoff-top-5``)
   * - C11
     - The output hold miss of -81.1 ps on the AXI read outputs in ``shift``
       (row S6) is not addressed. These registers sit behind the gate on a
       chain trimmed at SS only, so at FF they can arrive earlier still
       (row C1).
     - moderate
     - Show the miss closed in ``shift`` at FF, or keep it listed as
       pending with its figure.
     - signoff ``slack`` in ``shift`` at FF on ``s_axi_r*``
     - passes: output hold in ``shift`` at FF +34.1 ps on
       ``s_axi_rdata[1]``, the worst AXI read output (``signoff-top-5``)
   * - C12
     - The pin target is 579 - 217 = 362 ps at SS. At FF it must be the FF
       mean less the partition's FF insertion delay, which the trim at SS
       does not set, and the pin chains of ``u_sc0`` and ``u_sc1`` are
       mostly padding (row C1). The 217 ps also stands for all 5,600
       partition registers, while the crossings meet the partition's
       boundary registers, which may sit up to the partition's own 47 ps
       from that figure. A crossing can then see 47 ps at each end.
     - moderate
     - Target the latency of the partition's boundary registers at SS and
       FF from its timing views.
     - Flat timing across the hierarchy at SS and FF for ``u_sc0`` and
       ``u_sc2``, pin latency of each partition per corner
     - closed for flat timing: with the partition's views joined over the
       clock slew and the derates folded into their checks, the top's
       repair sees the partitions' inputs as flat timing does, and flat
       timing passes at SS and FF in both modes (``flat-sta-9``: hold
       +9.8 ps in ``func`` and +8.5 ps in ``shift`` at FF, no finish-stage
       hold swap). Before, the views' ideal clock edge hid the 97 ps that
       ``u_sc3``'s root buffer takes behind its chain's 30 fF last wire
       (``flat-sta-8``: -8.1 ps). On ``final-top-8`` flat hold at FF is
       +6.5 ps in both modes (``flat-sta-10``) and the top's own sign-off
       +9.4 ps (``signoff-top-14``), after the ``scan_in`` paths lost
       their setup check in ``func`` and the finish stage gained a hold
       check on the top with the views. On the release layout
       ``final-top-10`` they are +7.6 ps in ``func`` and +7.3 ps in
       ``shift`` (``flat-sta-11``), and +14.6 ps in the top's own sign-off
       (``signoff-top-15``)
   * - C13
     - The tap banks' view is one typical view (0.7 V, 25 C) with 218 ps
       clock to output and 50 ps setup and hold on every input at every
       corner. Their slacks at SS and FF are therefore estimates, and at FF
       about 73 inputs per bank need about 50 ps of hold delay from hub
       registers on the same tree.
     - minor
     - Mark every tap bank figure as an estimate and count the hold buffers
       on bank inputs.
     - signoff ``slack`` for hold at FF on the bank inputs, marked as
       estimates
     - passes as an estimate: hold met at FF everywhere, the tap
       bank inputs included, on their typical-only view (``signoff-top-5``)
   * - C14
     - About 300 BUFx12f at 7 to 11 uW each at TT and 1.0625 GHz
       (estimate) add 2.1 to 3.4 mW, about as much as one or two tap banks.
       At 21 to 38 ps per stage, reaching 480 to 580 ps takes 13 to 27
       stages, so 27 chains may need more than 300. This is a clock-tree
       change, so the IR maps at virus power are due before and after it,
       with timing closed in every mode afterwards.
     - moderate
     - Count the chain buffers in the virus power run and keep both sets of
       IR maps.
     - signoff ``power`` and ``ir`` at the top with the chains in place,
       clock buffer count and power from the clock tree stage
     - passes: power 220.2 mW at the virus with the chains in place,
       7.9 mW of it the top's clock; drop 1.354% on VDD and 1.492% on VSS, both
       sets of maps kept (``signoff-top-6``); ``final-top-3`` holds 313
       chain buffers (29 chains and the hub's delay line) and 504 tree
       buffers
   * - C15
     - Port registers are found as registers on paths from or to top
       ports. ``scan_en`` reaches every scan mux through buffers, so that
       query returns every scan flop of the top, and in ``shift`` the last
       flop of each band drives ``scan_out[c]``. A set that differs from the
       one signoff checks trims the wrong registers.
     - moderate
     - Leave out the mode, scan, clock and reset ports and take the same set
       of port registers as the signoff port-skew report.
     - Comparison of the trimmed list with the signoff port-skew report,
       check seen to fail once on a list with one register added
     - open, with the design changed under it: since ``cts-top-23`` the
       clock tree stage no longer looks for port registers by path. It
       groups every register outside the hub on a 50 um grid (1,774
       registers in 24 groups in ``cts-top-28``) and trims each group's
       chain to one target latency, so sign-off's 444 port registers on
       ``core_clk`` and 86 on ``axi_clk`` lie in trimmed groups or behind
       the AXI gate's chain, and nothing is trimmed by a wrong list. Port
       skew passes at every corner (29.2 ps at SS, ``signoff-top-9``).
       The comparison check was not written: sign-off's report gives the
       count of its port registers, and its timing tables (read for
       ``signoff-top-9``) carry no list of them
   * - C16
     - BUFx12f chains 40 um apart reach about 30 ps of slew at TT
       (estimate), within the 60 ps limit. The long runs are the ``core_clk``
       route from the south edge (140 um), the ``scan_clk`` route from the
       north edge to the root (about 265 um) and the AXI gate's output. The
       latency of 579 ps at SS and 364 ps at FF is also part of every port
       budget.
     - minor
     - Buffer the two clock inputs to the root, and give the latency per
       corner in the integration notes.
     - Clock-pin slew at TT on the routed database, integration notes with
       the latency of the routed run
     - passes: clock-pin slew 48.8 ps at TT (``signoff-top-5``);
       integration notes give the routed latency per corner