Control units
=============

The hub of ``aarhus_eq`` holds the AXI4-Lite slave, the register file, the
two tap banks with their transfer engine, the memory BIST controller and the
channel registers that connect the four partitions. Everything runs on the
root clock, which is ``core_clk`` in operation and ``scan_clk`` when
``test_mode`` is 1. The ports, the register map and the bank formats are
given in "Aarhus-EQ interface". This page describes how the units behave
between those ports, so that you can predict the timing of an access and
the outcome of colliding requests.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_core_clock_mux``
     - ``eq_clock_mux``
     - Root clock, ``scan_clk`` when ``test_mode`` is 1
   * - ``axi_phase``
     - register
     - Samples ``axi_aclk`` on the root clock
   * - ``u_axi_clock_gate``
     - ``eq_clock_gate``
     - Gated root clock for the slave (``axi_clk`` in the SDC)
   * - ``u_core_reset_sync``, ``u_axi_reset_sync``
     - ``eq_reset_sync``
     - Reset synchronizers on the root clock and on ``axi_clk``
   * - ``u_axi_slave``
     - ``eq_axi_slave``
     - AXI4-Lite handshakes on ``axi_clk``
   * - ``u_register_file``
     - ``eq_register_file``
     - Registers, address decoding, bank and tap windows, register copies
   * - ``u_pbus_arbiter``
     - ``eq_pbus_arbiter``
     - Partition bus issue register and read return
   * - ``u_transfer_engine``
     - ``eq_transfer_engine``
     - Tap set loads and stores
   * - ``u_tap_banks``
     - ``eq_tap_banks``
     - Bank P and bank C (``u_bank_p``, ``u_bank_c``) with their collars
   * - ``u_mbist``
     - ``eq_mbist``
     - March C- over all ten macros
   * - ``u_jitter_est``
     - ``eq_jitter_est``
     - Timing estimate from the reference tone
   * - ``u_channel0`` to ``u_channel3``
     - ``eq_channel``
     - Pipeline registers between the hub and each partition
   * - ``u_sc0`` to ``u_sc3``
     - ``subcarrier_eq``
     - Partitions
   * - ``u_scan_lockup_sc0`` to ``u_scan_lockup_sc2``, ``u_scan_lockup_top``
     - ``eq_scan_lockup``
     - Scan lockup latches that join the partitions' chains (see "Physical
       flow", section Scan)

Clocking and resets
-------------------

The ``axi_phase`` register samples ``axi_aclk`` at every root clock edge,
and the clock gate passes the next edge while the sample is 1. The slave
therefore sees every rising edge of ``axi_aclk`` and nothing else. Paths
between the slave and the core registers are single-cycle paths of
``core_clk``, so the crossing has no synchronizer. The slave and the core
exchange a request and an acknowledge as levels, which makes the exchange
independent of the phase.

The core reset is synchronized once. The slave sees the synchronized reset
directly, and every other hub register sees it two cycles later through
two more registers. The slave therefore lowers its ready signals before the
core enters reset and raises them at least one cycle after the core has left
it. Each partition gets the core reset through its channel, two cycles after
the hub.

The AXI reset clears only the slave. The slave's reset is the AND of
``axi_aresetn`` and the output of its two-stage synchronizer on
``axi_clk``, so the slave enters reset at the first ``axi_clk`` edge that
samples the pin low, and only the release passes through the synchronizer.

After a core reset the register file writes the five register copies
(``pbus`` 0x80 to 0x84) to all partitions, starting 8 cycles after the hub
leaves reset. The partitions' own reset values of these copies are
therefore never used. A host access that reaches the core before the
copies have been written waits for them (see Collisions).

AXI4-Lite slave
---------------

The slave serves one access at a time. It raises ``s_axi_awready`` and
``s_axi_wready`` together, only after it has seen both ``s_axi_awvalid``
and ``s_axi_wvalid``, so a W beat that arrives ahead of its address waits on
the port. A read is taken only when no write valid is present, so a write
presented together with a read is always served first. Every AXI output is
driven by a register on ``axi_clk``.

An access goes through these steps, counted in ``core_clk`` cycles from the
AXI edge that completes the address handshake:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Address (and data) taken, request raised to the core
   * - 1
     - Core takes the command
   * - 2
     - Address decoded
   * - 3
     - Waits here while a resource is busy (see Collisions)
   * - 4
     - Register written or read, bank or partition bus access started
   * - 5 or later
     - Acknowledge, seen by the slave at its next edge, response raised

For a register access the response is valid 6 cycles after the handshake.
An access to an unmapped address, and a tap window write that does not
wait, are answered in the same time.
A bank access, a tap window read and a waiting access take longer, and
their response is raised at the first AXI edge after the core's
acknowledge.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

When the slave sees the core reset while it holds an accepted access, it
drops its request and answers ``SLVERR`` (read data 0) at its next edge. A
write that the core had already carried out before the reset reached it
may still have taken effect, which matters only for a bank word because
the registers are reset anyway. From the edge at which the slave sees the
core reset, which "Aarhus-EQ interface", section Reset of one domain,
gives, until the core is idle afterwards, all three ready signals stay low,
so a W beat presented after that edge is taken only after the reset.

An AXI reset clears the slave's state, including a request to the core.
The core completes the access that it was serving and drops its
acknowledge without a response. The slave raises no ready signal until the
core reports that it is idle, so the first access after an AXI reset always
gets its own response.

Registers and copies
--------------------

Writes to ``CTRL``, ``ALIGN``, ``STEP``, ``BLIND_THR`` and ``ACQ_LEN`` are
written to all four partitions over the partition bus in the cycle after
the register itself. The copy is at the partition ports 7 cycles after the
address handshake, one cycle before the earliest write response. The
``ALIGN`` copy carries the read-back value (2 for a written 0 or 1), and
the ``CTRL`` copy carries the written ``ACQ_RESTART`` bit, which the
register itself always reads as 0.

``EST_SAT`` counts cycles with the estimator's saturation flag and holds at
0xFFFF. A write clears it, and a saturation in the cycle of that write is
not counted. Address bits 1 and 0 are ignored.

Collisions
~~~~~~~~~~

The partition bus and the banks are shared by the host, the transfer
engine and BIST. A host access never preempts them. It waits in the core
until the resource is free, which delays its response:

.. list-table::
   :header-rows: 1

   * - Host access
     - Waits while
   * - Any host access
     - the register copies are being written after a core reset
   * - Bank P or bank C, read or write
     - a transfer or BIST runs
   * - Tap window, read or write
     - a transfer runs
   * - Write to ``CTRL``, ``ALIGN``, ``STEP``, ``BLIND_THR``, ``ACQ_LEN``
     - a transfer runs
   * - Write to ``XFER``
     - a transfer or BIST runs
   * - Write to ``BIST_CTRL``
     - a transfer runs
   * - Any other register
     - no other condition

A ``BIST_CTRL`` write with ``START`` set while BIST is running is ignored.
A tap window write beyond the last tap word is not sent to the partition,
and a read there returns the partition's 0.

Tap banks
---------

Each bank has its own low-half register. A write to the low half of any
word of a bank loads that register. A write to the high half of any word
writes the whole word, with the high half from the bus and the low half
from the register, and leaves the register unchanged. You must therefore
write the low half first. A read of either half reads the whole word and
returns the addressed half two cycles after the access starts.

The transfer engine drives both bank ports while it is busy. Because a host
bank access waits for the end of a transfer, it always sees the bank as the
transfer left it.

Transfer engine
---------------

A write to ``XFER`` starts one operation on one partition ``s``. The engine
sets ``busy`` and clears ``done`` and ``error``, and sets ``done`` again at
the end. Tap words are written over the partition bus one per cycle in tap
address order, and the partition freezes its updates on these writes.

Load a preset (operation 0):

#. Read word 0 of preset ``p`` from bank P.
#. Write tap ``k`` from the low half (even ``k``) or high half (odd ``k``)
   of word ``k/2``, reading the next word every second cycle.

Load the newest set from bank C (operation 1):

#. Read both slots of ``s``, set words and commit word, and sum the tap
   words of each slot from the seed 0x5EED0001.
#. Take a slot as complete when its marker is 0xA5C3 and its checksum
   equals that sum. When both are complete, slot 1 is the newer if its
   count minus the count of slot 0, modulo 2^16, lies in 1 to 32767, and
   otherwise slot 0 is.
#. With no complete slot, set ``error`` and stop. Otherwise load the newer
   slot as for a preset, and show its count in ``XFER_STATUS``.

Store into bank C (operation 2):

#. Read both slots as for a load.
#. Write the transfer hold (``pbus`` 0x85 = 1) and wait 8 cycles, so that
   no update is still on its way into the taps.
#. Read the ``NTAP`` tap words, one per cycle, and write each set word to
   the slot that does not hold the newest complete set (slot 0 when neither
   is complete) once its high half has returned. The engine registers
   each returned word before it adds it to the checksum, so a set word is
   written two cycles after its high half is at the engine's port.
#. Write the commit word last, with the newest complete count plus 1 (1
   when neither slot is complete) and the checksum of the returned words.
#. Clear the transfer hold.

A core reset at any point of a store leaves the previous newest set
complete, because its slot is never written and the other slot only becomes
complete with its commit word. Operation 3 is reserved. It starts nothing
and sets ``done`` and ``error``.

The table gives the edges of each operation, counted from the edge E that
completes the ``XFER`` write's handshake, with ``NTAP = 4 (MAIN_TAPS + 2)``.
Tap and hold edges are the partition's, so a tap or the hold takes effect
in the following cycle.

.. list-table::
   :header-rows: 1

   * - Operation
     - Taps
     - Transfer hold
     - ``done``
   * - 0, preset
     - tap ``k`` loaded at E + 11 + ``k``
     - none
     - E + 7 + NTAP
   * - 1, from bank C
     - tap ``k`` loaded at E + NTAP + 17 + ``k``
     - none
     - E + 2 NTAP + 13, or E + NTAP + 12 with error
   * - 2, store
     - saved as the hold's edge leaves them
     - set at E + NTAP + 16, cleared at E + 2 NTAP + 36
     - E + 2 NTAP + 33
   * - 3
     - none
     - none
     - E + 6, with error

Memory BIST
-----------

Writing ``START`` drops ``smp_ready`` at the next edge, and the controller
then waits 128 cycles so that words already in the partitions leave them.
It then runs March C- on one macro at a time, in the order of the
``BIST_RESULT`` bits (bank P, bank C, then the alignment and regressor line
of each partition), with one operation per cycle:

.. code-block:: text

   up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0

The collar's enable stays high for 32 cycles after the last operation, so
that the read compares of a partition macro return through its channel.
The controller then takes the sticky failure flag into ``BIST_RESULT``,
lowers the enable for 4 cycles, which clears the flag, and moves to the
next macro. A run keeps busy set for 8,168 cycles and ``smp_ready`` low
for 8,169 (about 7.7 us). Every macro holds 0 afterwards.

In simulation, the macro models in ``tb/models`` can plant a stuck-at-1 on
bit 0 of word 5. You name the macros with ``+bist_fault``, a
comma-separated list of instance paths. Each entry must match the end of a
macro's hierarchical name at an instance boundary, so
``u_sc2.u_regressor_line.u_macro`` names one copy's regressor line, while
``u_regressor_line.u_macro`` names all four. Every planted fault is printed
at time 0. The bench's ``bist_fault`` case plants one fault in a tap bank and
one in a delay line, and passes only if ``BIST_RESULT`` reads exactly 0x081:

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
     - Fault
   * - 0
     - ``u_tap_banks.u_bank_p.u_macro``
     - stuck-at-1, word 5 bit 0
   * - 7
     - ``u_sc2.u_regressor_line.u_macro``
     - stuck-at-1, word 5 bit 0

Bank P is used because no other case of the bench makes it fail, so this
case is the only one that shows its path to bit 0.

Partition channels
------------------

Each partition port is driven by, or captured in, a register next to the
partition, so each crossing is one flop-to-flop path. The number of
registers is the same for all four partitions and is set by the farthest
one. The parameters ``CHANNEL_STAGES`` (2, each way) and ``SAMPLE_STAGES``
(1, after the input register) of ``aarhus_eq`` set them, and both must be at
least 1:

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Measured
   * - ``smp_data`` to partition ``smp_in`` (input register and one stage)
     - 2
     - 2 cycles
   * - Partition ``sym_out`` to ``sym_data``
     - 2
     - 2 cycles
   * - Estimator ``tau`` to partition ``jit_tau``
     - 2
     - 2 cycles
   * - ``tone_data`` to the estimator input
     - 1
     - not measured
   * - Hub issue register to partition ``pbus`` ports
     - 2
     - see round trip
   * - Partition ``pbus_rdata``, ``bist_fail``, status to the hub
     - 2
     - see round trip
   * - Partition bus read, issue register to read data at the hub
     - 2 + 2 + 2
     - 6 cycles

Every lane has registers of its own, also for the signals that are equal
in all four lanes: the core reset, ``tau`` with its valid, the partition bus
command, the BIST command and the sample valid. The registers of
``eq_pipeline`` carry the ``keep`` attribute, so that synthesis does not
merge the lanes' equal registers into one. Each lane's copies are placed
at its own partition's pins, and the four lanes' copies of a stage lie 140
to 310 um apart (run ``place-top-20``), so a shared register would have to
drive all four partitions from one place.

``sym_valid`` is the valid of subcarrier 0, because all four partitions run
in lockstep. ``smp_ready`` is a register. A word is taken in each cycle in
which ``smp_valid`` and ``smp_ready`` are both high at the ports.

Unit test
---------

You can run the control unit test with ``tests/unit/control/run.sh``. It
builds Verilator testbenches of ``aarhus_eq``. Three have simple stand-ins
for the partitions and the estimator, for ``MAIN_TAPS`` of 2, 3 and 4, so
that they can look at every tap and register copy. The fourth has the real
partitions and estimator and runs the register, reset, transfer and BIST
tests through the AXI port alone. Each
BIST fault case plants a stuck-at-1 with ``+bist_fault`` and expects
exactly that macro's bit. ``run.sh wrong`` also inverts each check once and
requires the run to fail.
