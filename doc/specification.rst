Aarhus-EQ specification
=======================

Aarhus-EQ is the jitter-aware 2x2 MIMO equalizer of a 25G coherent access
receiver. It equalizes four digital subcarriers, each carrying two
polarizations at about 1.06 GBd and arriving at two samples per symbol
after the channelizer and bulk dispersion compensation. The block runs on
one core clock of 1.0625 GHz (941 ps) in ASAP7 and delivers one symbol per
polarization per subcarrier in every cycle, eight symbols per cycle in all.

The design has two levels. The partition ``subcarrier_eq`` equalizes one
subcarrier. It is hardened once and placed four times (``u_sc0`` to
``u_sc3``) in the L-shaped top ``aarhus_eq``, which contains the jitter
estimator, the register file, two tap banks, memory BIST and the registers
that distribute samples, the timing estimate and symbols. The plan is
about 114,000 instances and ten SRAM macros.

Everything seen at the ports and registers is specified in
`the interface page <interface.rst>`__, and the partition arithmetic in
`the datapath page <datapath.rst>`__. This page gives the plan that ties
them together.

Operation
---------

After both resets every register holds its reset value, the taps of every
partition hold the identity butterfly (unit centre taps on XX and YY) and
``smp_ready`` is low because ``RUN`` is 0. To bring the block up:

#. Write the preset tap sets into bank P through its AXI window. The banks
   are not cleared by a reset, so presets written earlier are still there
   unless memory BIST has run since.
#. Set ``ALIGN``, ``STEP``, ``BLIND_THR``, ``ACQ_LEN``, the slicer format
   (``QAM16``) and the estimator registers. ``ALIGN`` must match the
   estimator latency so that each sample word meets the ``tau`` estimated
   at its own time (see `the estimator page <estimator.rst>`__).
#. If you want a partition to start from a preset rather than from the
   identity, load it with ``XFER`` (operation 0).
#. Set ``RUN``. The partitions acquire blind and switch to
   decision-directed adaptation after ``ACQ_LEN`` accepted words, or at
   once when you set ``DD_FORCE``. ``STATUS`` shows the mode and the
   converged flag of each partition.
#. Store converged sets into bank C (``XFER`` operation 2) so that you can
   restore the newest complete set later (operation 1) instead of
   acquiring again.

The transfer engine, the bank windows and the BIST sequence are described
in `the control page <control.rst>`__.

Names and targets
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off level
     - ``aarhus_eq``
   * - Partition module and sign-off level
     - ``subcarrier_eq``, instances ``u_sc0`` to ``u_sc3``
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``core_clk`` (941 ps), ``axi_clk`` (1882 ps, generated),
       ``scan_clk`` (10 ns)
   * - Main taps per FIR
     - ``MAIN_TAPS``, 2 to 4
   * - Tap to updated tap
     - ``LMS_LOOP_CYCLES`` = 10

``MAIN_TAPS`` sets the size of the partition. It is a constant of the
package ``eq_config`` (``rtl/eq_config.sv``), which the top and the
partition both read, because the hardened partition is instantiated
without a parameter override. You set it with the define
``EQ_MAIN_TAPS`` (default 2) for every file of a build, and the flow passes
its ``MAIN_TAPS`` setting to both levels that way. It is chosen at the first
synthesis as the value whose partition comes nearest 25,000 instances, and
the choice is recorded here and in ``runs/`` when that synthesis has been
run.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV, both modes
   * - Hold
     - SS and FF (0.77 V, 0 C), both modes
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - Port budgets
     - as given in `the integration notes <integration.rst>`__
   * - SLVT cells
     - at most 28% of cells
   * - Partition utilization
     - 54%, rectangular outline
   * - Top channels
     - at most 12 um wide
   * - Routing layers
     - partition M1 to M6, top up to M7, M8 and M9 for power only
   * - Static IR drop
     - 3% per rail at 1.25 times virus power
   * - Throughput
     - 8.0 symbols per cycle, sustained
   * - Tap to updated tap
     - exactly 10 cycles

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
     - Planned size
   * - Equalizer
     - partition
     - T/2-spaced butterfly of four complex FIRs (XX, XY, YX, YY) with
       ``MAIN_TAPS`` main taps and two derivative taps each, ``tau``
       scaling, slicer and error, joint sign LMS of both tap sets, blind
       and decision-directed modes, alignment and regressor lines
     - 25,000 instances
   * - Jitter estimator
     - top
     - NCO, mix of the reference tone to DC, low-pass filter, derotation
       by the long-term average, CORDIC phase, gain to ``tau``
     - 5,000 cells
   * - Register file and AXI4-Lite slave
     - top
     - register map, broadcast of settings over the partition bus, tap
       windows
     - 4,000 cells
   * - Tap banks and transfer engine
     - top
     - bank P (presets) and bank C (converged sets), host windows, loads
       and stores over the partition bus
     - 1,500 cells
   * - Memory BIST
     - top
     - March C- over all ten macros, collars for the banks
     - 2,000 cells
   * - Distribution
     - top
     - input registers, channel pipelines for samples, ``tau``, the
       partition bus, BIST and symbols, reset synchronizers, test clock
       mux, AXI clock gate
     - 1,500 cells

The sizes are planning estimates, about 100,000 instances in the four
partitions and 14,000 at the top. The first synthesis replaces them with
counts, which are kept in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Placed in
     - Holds
   * - ``fakeregfile_64x64``
     - 8
     - two per partition
     - the alignment line and the regressor line, one 64-bit sample word
       per cycle each
   * - ``fakeram7_128x64``
     - 2
     - the hub of the top
     - bank P and bank C

The equalizer is described in `the datapath page <datapath.rst>`__. Its
structure follows "Digital Equalization of Chromatic Dispersion and
Polarization Mode Dispersion", Section II, and its blind mode the sign form
of the magnitude-bounded criterion in "Adaptive Receiver Structures for
Fiber Communication Systems Employing Polarization-Division Multiplexing",
Section IV.B. The sign step of that criterion only holds together with its
unitary constraint (equations 24 to 27). In blind mode only row X adapts,
row Y is held in the tap-wise unitary form of row X
(``hYY[k] = conj(hXX[k])``, ``hYX[k] = -conj(hXY[k])``, the same for the
derivative taps) and row X is renormalized to an energy target that
follows the output level, so decision-directed mode starts on the slicer's
grid (see `the datapath page <datapath.rst>`__). Row Y is not the
time-reversed conjugate of row X, because reversal gives the two rows
opposite sampling delays and flips the sign of the derivative taps.

The estimator is described in `the estimator page <estimator.rst>`__.

Pipeline
--------

A sample word passes the top's input register and the channel pipeline to
the partition's input register, waits ``ALIGN`` cycles in the alignment
line, runs through the equalizer stages and leaves through the partition's
output register and the symbol channel pipeline. The timing estimate
reaches every partition through its own channel pipeline. Samples,
``tau``, the partition bus, BIST and symbols get the same number of
channel registers for all four copies, set by the farthest copy, so all
four symbol slices leave in the same cycle under one ``sym_valid``.

The latency from a word taken at ``smp_data`` to its symbols at
``sym_data`` is ``ALIGN + L_TOP`` cycles, with

.. code-block:: text

   L_TOP = R_SMP + (L_PART - 2) + R_SYM

where ``L_PART`` is the partition latency from ``smp_in`` to ``sym_out``
at ``ALIGN`` = 2 (see the datapath page), ``R_SMP`` is the number of top
registers from ``smp_data`` to ``smp_in`` and ``R_SYM`` the number from
``sym_out`` to ``sym_data``. The top RTL and the top reference model hold
``R_SMP`` and ``R_SYM`` as named constants. The number of channel registers
on each path is decided with the floorplan and does not change
``LMS_LOOP_CYCLES``.

Tap to updated tap is exactly ``LMS_LOOP_CYCLES`` = 10 cycles in the RTL,
the model and this specification, and placement never changes it, because
the step sizes are tuned to that loop. The stages are listed on the
datapath page. Each product is registered once, as carry-save rows or as
the final product, to keep the register count and the clock load of the
FIR columns down. The 8-bit error fans out to about 800 tap register bits
in a stage of its own.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Clocks
   * - ``core_clk``
     - port ``core_clk`` through the test mux ``u_core_clock_mux``
     - 941 ps
     - ``func``
     - every register and macro of both levels except the AXI slave
   * - ``axi_clk``
     - output of the clock gate ``u_axi_clock_gate`` on the core tree,
       edges 1, 2 and 5 of ``core_clk``
     - 1882 ps
     - ``func``
     - the AXI4-Lite slave
   * - ``scan_clk``
     - port ``scan_clk`` through the same test mux
     - 10 ns
     - ``shift``
     - every register

There is one clock root. The AXI clock of the system, ``axi_aclk``, is
received as data. A register on ``core_clk`` samples it, and its output
enables the clock gate that clocks the AXI slave, so the slave sees the
``core_clk`` edges on which ``axi_aclk`` rises. Paths between the slave
and the register file are single-cycle paths within one tree and need no
synchronizer. The phase register and the gate have no reset, so the AXI
clock keeps running through either reset and the slave can complete its
accesses. The required alignment of ``axi_aclk`` is given in the
integration notes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock of every register
   * - ``func``
     - 0
     - 0
     - ``core_clk`` (the slave ``axi_clk``)
   * - ``shift``
     - 1
     - free
     - ``scan_clk``

The shift-mode constraints fix only ``test_mode``. ``scan_en`` is left
free, so both shift and the functional capture paths are timed on
``scan_clk``. Clock gates are the kit's ICG behind a wrapper with the test
enable on ``scan_en``, so shift clocks every register. The macro write
enables are forced off in test mode. ``scan_en`` and ``test_mode`` reach
every scan mux, clock gate, clock mux and macro write block through
buffers only, because a register on a chain could change the mode in
mid-shift.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Clock
     - Synchronized
     - Clears
   * - core
     - ``core_rst_n``
     - ``core_clk``
     - assertion and release
     - the partitions, the estimator, the register file, the transfer
       engine and the BIST controller
   * - AXI
     - ``axi_aresetn``
     - ``axi_clk``
     - release only
     - the AXI4-Lite slave

Both resets act synchronously, because no ASAP7 scan flop has an
asynchronous reset. The core reset is synchronized at the top in a
two-stage synchronizer on ``core_clk``. The slave's reset is the AND of
``axi_aresetn`` and the output of a two-stage synchronizer on ``axi_clk``,
so the slave enters reset at the first ``axi_clk`` edge that samples the
pin low and leaves it at the second edge that samples it high.
``axi_aresetn`` is therefore timed as an AXI input. A reset must be held
for at least 4 cycles of ``core_clk`` while the clocks run. Every register inside a feedback loop is reset (NCO phase,
filter and average state, counters, pointers, taps, valid bits).
Feed-forward pipeline registers have no reset, and their outputs are
qualified by reset valid bits.

Either reset can be asserted alone, at any time:

* A core reset alone clears the datapath, returns the taps to the identity
  butterfly and every register to its reset value, and stops the
  estimator. ``smp_ready`` and the AXI ready signals are low from the
  edges that "Aarhus-EQ interface", section Reset of one domain, gives
  until the core has left it. An access that the slave
  had accepted is completed with ``SLVERR`` and read data 0, so the port
  never hangs. Tone samples are ignored. The bank contents are kept, and a
  store that the reset cut short leaves the previous complete set in bank
  C as the newest.
* An AXI reset alone clears the slave. The core keeps running, the
  symbols continue and the registers keep their values. An access that the
  core is serving when the reset arrives is finished in the core and its
  response is discarded. The slave keeps its ready signals low until that
  access has finished, so the first access after the reset never receives
  a stale response.

No port accepts a transfer while the logic behind it is in reset. The
sample port is held off by ``smp_ready``, the AXI port by its ready
signals, and the partition ports by the top's own registers, which are in
the same core reset. The tone has no handshake, and its samples are
ignored while the estimator is in reset.

Floorplan
---------

The bounding box is W x H, and the northeast quarter (W/2 x H/2) belongs
to the dispersion compensator. Nothing of this block enters it, wires and
power included. The partitions are all placed R0 and share one pin plan.
``u_sc0``, ``u_sc1`` and ``u_sc2`` form the south leg from west to east,
and ``u_sc3`` stands above ``u_sc0`` in the west leg. The rest of the west
leg, at the inner corner of the L, is the hub, which holds the top's own
logic. The register file is placed next to the AXI pins on the north edge,
both tap banks stand along the hub's east side with their pins facing west,
and the estimator output sits next to the spine. Every partition's north
pins are then within about 100 um of the hub.

A partition of w x h gives the outline as follows. Both legs are exactly
H/2 tall. The south leg holds the south channel, the row and the spine,
and the west leg holds the gap above the spine, ``u_sc3`` and the north
channel. The spine and the gap together separate ``u_sc0`` from ``u_sc3``
and must not exceed 12 um. With a south channel of 4 um, a spine of 8 um,
a gap of 4 um and a north channel of 8 um, both legs are h + 12 and

.. code-block:: text

   H = 2h + 24
   W = 3w + west + east + 2 x inter-partition channels  (3w + 48 at 12 um)
   hub width = W/2 - west channel - w                   (w/2 + 12 at 12 um)

.. list-table::
   :header-rows: 1

   * - Partition
     - W x H
     - Hub width
     - Area of the L
   * - 90 x 90 um
     - 318 x 204 um
     - 57 um
     - 48,700 um²
   * - 110 x 110 um
     - 378 x 244 um
     - 67 um
     - 69,200 um²

The partition is sized from a register count per stage and 54%
utilization at the first synthesis, and the outline follows from it. The
figures above are the plan's, computed from an assumed partition size. The
final numbers come from the first synthesis and are given in
`the floorplan page <floorplan.rst>`__, where the south and north channels
are widened to 4.44 and 8.44 um for the cells that they hold.

Samples enter the south pins of ``u_sc0`` to ``u_sc2`` straight from the
south edge. The samples of ``u_sc3`` enter the south edge under ``u_sc0``,
cross it on M7 and reach the south pins of ``u_sc3`` across the spine. The
tone and the clock enter the south edge in the channel between ``u_sc0``
and ``u_sc1`` and run north to the hub. The clock root sits at the junction
of the spine and the hub. Chains of matched buffers carry the clock from
the root along the south channel, the spine and the west channel to each
group of the top's registers, to the AXI clock gate and to the four
partition ``clk`` pins, and each chain is trimmed so that every register
is clocked at one target latency, the partitions' registers after their
internal insertion delay. `The flow page <flow.rst>`__ gives the skew
budget and the target. The spine carries ``tau``, the partition bus and BIST east
and west. The symbols of ``u_sc0`` and ``u_sc3`` leave the west edge
directly, and those of ``u_sc1`` and ``u_sc2`` run west along the spine or
the south channel, whichever has the tracks.

Inside a partition the samples enter at the south, where both regfiles
stand with their pin edges facing north. The four FIR columns run north
from them, each tap's updater beside its multipliers. The sum, the ``tau``
scaling and the slicer lie along the north-west, near the symbol and
control pins. The FIR columns carry the highest power density of the die,
and the clock buffers crowd there as well.

Power
-----

Partitions route signals on M1 to M6 and carry the grid on M1/M2 rails and
M5/M6 straps, with their supply pins on M6. The top routes signals on M1
to M7 and adds M7 to M9 straps, and M8 and M9 carry power only. Bumps lie
on a 50 um grid over the L, VDD and VSS in a checkerboard, so each rail has
one bump for every 5,000 um². The virus density is estimated at 2 to
3 W/mm², which gives about 15 to 25 mA per VDD bump. The M7 to M9 mesh is therefore sized by a
drop analysis at the floorplan with estimated power, each rail's M8 and M9
straps pass through its bumps, and each bump feeds the grid over its pad
footprint.

The static drop limit is 3% per rail at 1.25 times virus power, which is
2.4% at virus power, the power that signoff computes. The drops of the two
levels add, so the limit is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop per rail at virus power
   * - ``subcarrier_eq``
     - 0.6%
   * - ``aarhus_eq``
     - 1.8%
   * - Sum
     - 2.4%

The power virus is the testbench run with full-scale uncorrelated samples
on all eight streams, the tone at full amplitude and adaptation updating
every cycle. Its activity is used for power and IR drop. Each
``fakeregfile_64x64`` is counted at 3 mW and each ``fakeram7_128x64`` at
2 mW. Both figures are estimates, because the kit's macro views are
abstract and typical-only.

Signoff adds these figures to the power that each macro's Liberty view
gives. The kit's regfile view charges 1.345 pJ on every rising and falling
edge of ``rclk`` and ``wclk``, which is about 5.7 mW of clock power at
1.0625 GHz. To count each macro at exactly its estimate, the flow gives
signoff and its own power analysis a run-time copy of each macro's Liberty
with the power groups removed and the timing unchanged. The copies are
made in ``build/`` and never committed. The IR maps at virus power are kept
from before and after each grid or clock-tree repair.

Test
----

Every register except the first stage of each synchronizer is on a scan
chain, with 8 chains in each partition and 8 at the top. The top joins its
chains with the partitions' chains through lockup latches, so the eight
``scan_in`` and ``scan_out`` ports serve all of them. A chain crosses
between levels only through such a latch. Scan flops are swapped in and
the chains stitched by location with a script on OpenDB, because the
tool's own scan replacement does not serve this kit. A script shifts a
pattern through every chain in a simulation of the netlist.

Memory BIST runs March C- on all ten macros, one at a time, through the
bank collars at the top and the ``bist_*`` ports of each partition. It
runs only with the datapath stopped and ``smp_ready`` low. It overwrites
both banks and both delay lines of every partition, so you must reload the
presets afterwards. The result of each macro is read in ``BIST_RESULT``.

Verification
------------

This specification and bit-exact Python models of the partition, the
estimator and the top come before the RTL. The top-level testbench is
written from this specification and the interface page by an author other
than the RTL's and checks every symbol slice and AXI response against the
models. The partition is tested where it stands, through the top. The
runs, including the power virus that must report 8.0 symbols per cycle,
are described in `the verification page <verification.rst>`__. The
physical flow and sign-off are described in `the flow page <flow.rst>`__,
and `the design review table <design_review.rst>`__ names the run or check
that covers each finding.

References
----------

* "Adaptive Receiver Structures for Fiber Communication Systems Employing
  Polarization-Division Multiplexing", Section IV.B, equations 24 to 27.
* "Digital Equalization of Chromatic Dispersion and Polarization Mode
  Dispersion", Section II.
