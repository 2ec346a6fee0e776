Aarhus-EQ interface
===================

Aarhus-EQ is a 2x2 MIMO equalizer for four dual-polarization subcarriers.
This page gives everything that is seen at the ports of the top level
``aarhus_eq`` and of the partition ``subcarrier_eq``: ports, formats,
latencies, registers and the outcome of requests that meet on one resource.
The numbers here are the ones that the reference model and the testbench use.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``core_clk``
     - in
     - Core clock, 1.0625 GHz (941 ps). Every register of the core and the
       AXI4-Lite slave is clocked from it.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Synchronized inside, asserted and released
       synchronously.
   * - ``axi_aclk``
     - in
     - The AXI4-Lite clock of the system (531.25 MHz, ``core_clk`` divided by
       two, rising edges on rising edges of ``core_clk``). It is received as
       data: a register on ``core_clk`` samples it, and the AXI slave runs on
       ``core_clk`` through a clock gate that this phase enables. The SDC
       names that gated clock ``axi_clk``.
   * - ``axi_aresetn``
     - in
     - AXI reset, active low. It resets the slave from the first
       ``axi_clk`` edge that samples it low. Its release is synchronized on
       ``axi_clk``.
   * - ``scan_clk``
     - in
     - Scan shift clock, 100 MHz. Selected for every register when
       ``test_mode`` is 1.
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls. Both are 0 in operation. They reach every clock mux,
       clock gate test pin, scan mux and macro write block through buffers
       only.

Because ``axi_aclk`` is sampled as data, both of its edges must arrive
within a window after ``core_clk``, which is given in "Aarhus-EQ
integration notes", section Clocks. The first rising edge of
``core_clk`` after a rising edge of ``axi_aclk`` is sampled as the phase,
and the slave's gated clock then passes the next rising edge of
``core_clk``, which is the next rising edge of ``axi_aclk``.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone clears the datapath, the taps (to the identity
butterfly), the estimator, the register file, the transfer engine and the
BIST controller. The reset acts through its two-stage synchronizer.
``smp_ready`` falls at the third ``core_clk`` edge that samples
``core_rst_n`` low, and a word taken before then is cleared with the
datapath. The slave sees the reset at the first ``axi_clk`` edge after the
second such edge. It answers ``SLVERR`` to an access that it takes up to and
including that edge, and keeps ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low from then until the core is idle after the reset. An AXI
access that the slave had accepted before the core reset is completed with
``SLVERR`` (BRESP or RRESP 2'b10, read data 0) as soon as the slave sees the
core reset, so the port never hangs. A write that the core had already
carried out before the core reset reached it may have taken effect although
it is answered with ``SLVERR``.

An AXI reset alone clears only the slave. The core keeps running with its
registers intact. An access that the core is serving when the AXI reset
arrives is finished in the core and its response is discarded. The slave
keeps its ready signals low until that access has finished, so the first
access after the AXI reset can never receive a stale response.

Only the release of ``axi_aresetn`` passes through the two-stage
synchronizer, so the slave leaves reset at the second ``axi_clk`` edge that
samples the pin high. With a reset of the minimum length, ``s_axi_bvalid``
and ``s_axi_rvalid`` are low from the second AXI edge of the reset, and
nothing is answered after the release for an access that the reset
discarded. A write that the master presents from the first AXI edge after
the release is taken once and answered. That is the earliest edge at which
a master may raise VALID ("AMBA AXI4 specification", section A3.1.2,
Reset).

Reset values of the registers are given in the register map. Both resets
must be held for at least 4 cycles of ``core_clk``.

Samples
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``smp_data[255:0]``
     - in
     - One sample word for each subcarrier: subcarrier ``s`` owns
       ``smp_data[64*s +: 64]``.
   * - ``smp_valid``
     - in
     - The four words are valid. One valid serves all four subcarriers.
   * - ``smp_ready``
     - out
     - High when samples are accepted. Low while the core is in reset,
       while memory BIST runs, and while the ``RUN`` bit of ``CTRL`` is 0.
       While ``test_mode`` is 1 it is a scan register and its level is
       free. Samples presented while it is low are dropped.

A word is taken in every cycle in which ``smp_valid`` and ``smp_ready`` are
both high. Each subcarrier's 64-bit word holds two consecutive samples of
each polarization. Every sample is 8-bit signed I and Q, with 1.0 at 64 LSB.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``, ``[15:8]``
     - X, earlier sample (symbol centre): I, Q
   * - ``[23:16]``, ``[31:24]``
     - X, later sample (half a symbol later): I, Q
   * - ``[39:32]``, ``[47:40]``
     - Y, earlier sample: I, Q
   * - ``[55:48]``, ``[63:56]``
     - Y, later sample: I, Q

Reference tone
--------------

``tone_data[9:0]`` is the tone's I and ``tone_data[19:10]`` its Q, both
10-bit signed, one sample per cycle when ``tone_valid`` is high. The tone
has no ready. A tone sample with ``tone_valid`` low is ignored and the
estimator holds its state.

Symbols
-------

``sym_data[40*s +: 40]`` carries subcarrier ``s``. All four slices leave in
the same cycle under one ``sym_valid``.

.. list-table::
   :header-rows: 1

   * - Bits of the slice
     - Field
   * - ``[9:0]``, ``[19:10]``
     - X symbol: I, Q
   * - ``[29:20]``, ``[39:30]``
     - Y symbol: I, Q

Symbols are the equalizer outputs before the decision, 10-bit signed with
1.0 at 128 LSB and saturated to -512 and +511. ``sym_valid`` is high for
exactly one cycle for each accepted sample word, in the order of the words.
``sym_data`` is free while ``sym_valid`` is low.
The latency from a word taken at ``smp_data`` to its symbols at
``sym_data`` is ``ALIGN + 13`` cycles, where ``ALIGN`` is the alignment
delay register. With ``ALIGN`` at its reset value of 31, the word taken in
cycle ``k`` meets the ``tau`` estimated from the tone sample taken in the
same cycle ``k``.

AXI4-Lite
---------

The slave has a 12-bit byte address and 32-bit data, and takes only aligned
32-bit accesses (address bits [1:0] are ignored). It raises
``s_axi_awready`` and ``s_axi_wready`` together, only after it has seen
both ``s_axi_awvalid`` and ``s_axi_wvalid``. A read is taken only while no
write valid is present. ``s_axi_awprot``, ``s_axi_arprot`` are not present.
``s_axi_wstrb`` is present and ignored: every write writes all four bytes.
The slave serves one access at a time. When a write and a read are both
presented in the same cycle, the write is served first. An address outside
the map returns ``SLVERR`` with read data 0 and writes nothing. Read-only
registers ignore writes and answer ``OKAY``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - 12
     - in
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - 1
     - in
   * - ``s_axi_wdata``
     - 32
     - in
   * - ``s_axi_wstrb``
     - 4
     - in
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - 1
     - out
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - 2
     - out
   * - ``s_axi_rdata``
     - 32
     - out

Register map
~~~~~~~~~~~~

Bits that the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41455130
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``RUN``: accept samples. [1] ``DD_FORCE``: go to
       decision-directed mode now. [2] ``ACQ_RESTART``: write 1 to restart
       blind acquisition in every partition (reads 0). [3] ``QAM16``: slicer
       format, 0 QPSK, 1 16-QAM. [4] ``HOLD``: freeze tap updates in every
       partition.
   * - 0x008
     - ``ALIGN``
     - RW
     - 31
     - [5:0] alignment delay in cycles. A written value below 2 reads back
       as 2. Raising ``ALIGN`` while samples flow delays the stream without
       loss. Lowering it drops the words that are skipped.
   * - 0x00C
     - ``STEP``
     - RW
     - 0x00007775
     - [3:0] main taps, blind; [7:4] derivative taps, blind; [11:8] main
       taps, decision-directed; [15:12] derivative taps,
       decision-directed. Each is a right shift, 0 to 15.
   * - 0x010
     - ``BLIND_THR``
     - RW
     - 150
     - [9:0] blind magnitude bound in symbol LSB (QPSK points at 128). A
       partition in 16-QAM uses 1.5 times the value.
   * - 0x014
     - ``ACQ_LEN``
     - RW
     - 0x00004000
     - [19:0] blind acquisition length, in accepted sample words
   * - 0x018
     - ``EST_FCW``
     - RW
     - 0x0CCCCCCD
     - [31:0] NCO frequency word, tone frequency over the symbol rate times
       2^32
   * - 0x01C
     - ``EST_CFG``
     - RW
     - 0x00000A07
     - [2:0] ``K1``, filter shift; [11:8] ``K2``, average shift
   * - 0x020
     - ``EST_GAIN``
     - RW
     - 0x00000500
     - [15:0] signed gain from angle to ``tau``
   * - 0x024
     - ``EST_SAT``
     - RW
     - 0
     - [15:0] count of saturated ``tau`` values, sticky at 0xFFFF. A write
       clears it. A saturation in the cycle of a clearing write is not
       counted.
   * - 0x028
     - ``STATUS``
     - RO
     - 0
     - [7:0] mode of partition 0 to 3, two bits each (0 blind,
       1 decision-directed, 2 frozen). [11:8] converged flags. [12] BIST
       busy. [13] transfer busy.
   * - 0x030
     - ``XFER``
     - RW
     - 0
     - Write starts a transfer: [1:0] operation (0 load a preset from bank
       P, 1 load the newest complete set from bank C, 2 store into bank C),
       [5:4] partition, [10:8] preset number. Reads give the last command.
       Operation 3 is reserved: it starts nothing and sets done and error.
   * - 0x034
     - ``XFER_STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [2] error (no complete set in bank C), [19:4]
       sequence count of the set last stored or loaded from bank C. While
       busy is 1, the error bit and the count are free.
   * - 0x040
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] ``START``: write 1 to run March C- on all ten macros (reads 0).
       [1] busy, [2] done (RO). Busy rises and ``smp_ready`` falls at the
       fifth edge after the one that completes the ``START`` write's
       handshake, and the controller waits 128 cycles before the first
       macro. A run keeps
       busy set for 8,168 cycles and ``smp_ready`` low for 8,169 (about
       7.7 us).
   * - 0x044
     - ``BIST_RESULT``
     - RO
     - 0
     - [9:0] failure per macro: bit 0 bank P, bit 1 bank C, bit 2+2s the
       alignment line of partition s, bit 3+2s its regressor line.
   * - 0x400 to 0x7FF
     - bank P window
     - RW
     - none
     - 64-bit word ``n`` of bank P: low half at 0x400 + 8n, high half at
       0x404 + 8n
   * - 0x800 to 0xBFF
     - bank C window
     - RW
     - none
     - as bank P, from 0x800
   * - 0xC00 to 0xFFF
     - tap windows
     - RW
     - none
     - tap word ``k`` of partition ``s`` at 0xC00 + 0x100 s + 4k

Register writes to ``CTRL``, ``ALIGN``, ``STEP``, ``BLIND_THR`` and
``ACQ_LEN`` reach all four partitions over the partition bus within 8
cycles of ``core_clk`` after the write response. After a core reset the
register file pushes the reset values of these registers to the
partitions, starting 8 cycles after the hub leaves reset. A write to an
unused address inside a window is ignored.

Requests that meet on one resource are served in a fixed order:

.. list-table::
   :header-rows: 1

   * - Request
     - While
     - Outcome
   * - AXI write and read in the same cycle
     - always
     - the write is served first
   * - bank window access
     - a transfer or BIST runs
     - waits until it ends (reads during BIST return 0)
   * - tap window access, write of ``CTRL``, ``ALIGN``, ``STEP``,
       ``BLIND_THR`` or ``ACQ_LEN``
     - a transfer runs
     - waits until it ends
   * - ``XFER`` write
     - a transfer or BIST runs
     - waits until it ends
   * - ``BIST_CTRL`` write
     - a transfer runs
     - waits until it ends. ``START`` while BIST is busy is ignored.
   * - tap write over the partition bus
     - an update would write the same tap
     - the bus value is taken

Blind acquisition settings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Leave ``ACQ_LEN`` at its reset value of 16384 words, or at no less than
8192, and keep ``STEP`` and ``BLIND_THR`` at their reset values. From the
identity taps, a subcarrier rotated by 45 degrees starts with both outputs
carrying equal parts of both sources, and blind mode needs more than 4096
words to leave that point. If decision-directed mode starts earlier, the
outputs can lock onto one source or stay mixed.

``python3 model/blind_study.py`` plays the stimulus of the testbench runs
``blind_qpsk`` and ``blind_qam16`` (the seeds and channels of
``tests/gen_cases.py``) into the partition model for ``ACQ_LEN`` + 4296
words with each setting below. For a longer ``ACQ_LEN`` the same seed
draws a longer stream, whose words differ from those of the runs. The
study fails unless its stimulus equals the runs' case rows and its first
row repeats the expected symbols of both runs bit for bit. A subcarrier
is missed when its outputs end on one source or with crosstalk above -20
dB over the last 1000 symbols, as the case generator judges them. Misses
are listed and do not fail the study. The two right-hand columns give the outcome
for the two 45 degree subcarriers, QPSK subcarrier 1 (with a T/2
differential group delay) and 16-QAM subcarrier 2. "Mixed" means that the
outputs end on different sources but above -20 dB.

.. list-table:: Run blind-study-1 (model/blind_study.py --workers 2, 128 partition runs, 179 s)
   :header-rows: 1

   * - ``ACQ_LEN``
     - ``STEP``
     - ``BLIND_THR``
     - Missed, QPSK
     - Missed, 16-QAM
     - QPSK subcarrier 1
     - 16-QAM subcarrier 2
   * - 4096
     - 0x7775
     - 150
     - 1
     - 2
     - both on source 0, -33.2 dB
     - mixed, -4.9 dB
   * - 4096
     - 0x7774
     - 150
     - 2
     - 1, 2
     - split, -33.9 dB
     - mixed, -5.3 dB
   * - 4096
     - 0x7773
     - 150
     - 1
     - 1, 2
     - both on source 0, -33.3 dB
     - mixed, -5.7 dB
   * - 4096
     - 0x7776
     - 150
     - none
     - 2
     - split, -33.5 dB
     - mixed, -4.5 dB
   * - 4096
     - 0x7775
     - 110
     - none
     - 1
     - split, -33.4 dB
     - split, -62.4 dB
   * - 4096
     - 0x7775
     - 120
     - none
     - 1, 2
     - split, -33.6 dB
     - mixed, -5.7 dB
   * - 4096
     - 0x7775
     - 130
     - none
     - 2
     - split, -33.4 dB
     - mixed, -5.7 dB
   * - 4096
     - 0x7775
     - 140
     - 1
     - 2
     - both on source 0, -33.3 dB
     - mixed, -5.7 dB
   * - 4096
     - 0x7775
     - 160
     - none
     - 2
     - split, -33.3 dB
     - mixed, -4.6 dB
   * - 4096
     - 0x7775
     - 180
     - none
     - 1, 2
     - split, -33.1 dB
     - mixed, -4.7 dB
   * - 4096
     - 0x7776
     - 110
     - none
     - 2
     - split, -33.4 dB
     - mixed, -4.8 dB
   * - 5120
     - 0x7775
     - 150
     - none
     - 2
     - split, -36.2 dB
     - mixed, -5.8 dB
   * - 6144
     - 0x7775
     - 150
     - none
     - none
     - split, -34.5 dB
     - split, -56.6 dB
   * - 8192
     - 0x7775
     - 150
     - none
     - none
     - split, -34.5 dB
     - split, -55.6 dB
   * - 12288
     - 0x7775
     - 150
     - none
     - none
     - split, -34.4 dB
     - split, -54.6 dB
   * - 16384
     - 0x7775
     - 150
     - none
     - none
     - split, -34.2 dB
     - split, -56.3 dB

No setting of ``STEP`` or ``BLIND_THR`` separates both 45 degree
subcarriers within 4096 blind words. A bound of 110 separates the 16-QAM
one but loses 16-QAM subcarrier 1 (25 degrees with a T/2 differential
group delay, -6.0 dB), and a blind main shift of 6 separates the QPSK one
but not the 16-QAM one. From 6144 blind words every subcarrier of both
runs separates. At 8192 the 45 degree 16-QAM subcarrier already leaves
blind mode at -41.0 dB (-13.1 dB at 6144), which leaves a margin. The
testbench runs keep 4096 blind words to keep their case files small, so
each keeps its 45 degree subcarrier as a listed miss.

Bank words and tap sets
~~~~~~~~~~~~~~~~~~~~~~~

A 64-bit bank word is written whole. Each bank has one low-half register.
A write to the low half of any word of that bank loads it. A write to the
high half of any word writes that word with the held low half and leaves
the register unchanged, so the low half must be written first. A read of either half reads the whole word from the bank. The
transfer engine has priority on each bank port: a host access to a bank
while a transfer runs waits until the transfer has ended, and then sees
the bank as the transfer left it. BIST overwrites both banks and both delay
lines of every partition, and the host reloads the presets afterwards.

A tap set is the ``NTAP = 4 (MAIN_TAPS + 2)`` tap words of one partition,
in the order of the tap addresses. Bank P holds eight presets of 16 words
each (preset ``p`` at words 16p to 16p+15). Bank C holds two slots for each
partition (partition ``s``, slot ``k`` at words 32s + 16k to 32s + 16k + 15).
Tap word ``2i`` is the low half of word ``i`` of the set and tap word
``2i+1`` the high half. Word 15 of a bank C slot is its commit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - marker, 0xA5C3
   * - [31:16]
     - sequence count
   * - [63:32]
     - checksum: the 32-bit sum of the slot's tap words, plus 0x5EED0001

A slot is complete when its marker is 0xA5C3 and its checksum matches. A
store first reads both commit words of the partition, writes the slot that
does not hold the newest complete set, writes the commit word last, and
gives it the newest complete count plus 1 (1 when neither slot is
complete). A load from bank C takes the complete slot with the newer count:
with both slots complete, slot 1 is the newer when
(count1 - count0) mod 2^16 lies in 1 to 32767, otherwise slot 0. With no complete slot it loads nothing and
sets the error bit.

Partition interface
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Clock (``core_clk`` in operation, ``scan_clk`` in shift) and
       synchronous reset, active low
   * - ``smp_in[63:0]``, ``smp_in_valid``
     - in
     - Sample word, formatted as above
   * - ``jit_tau[9:0]``, ``jit_valid``
     - in
     - Timing estimate, signed, in units of T/1024. Taken as 0 when
       ``jit_valid`` is low.
   * - ``pbus_sel``, ``pbus_we``, ``pbus_addr[7:0]``, ``pbus_wdata[31:0]``
     - in
     - One bus command per cycle while ``pbus_sel`` is high
   * - ``pbus_rdata[31:0]``, ``pbus_rvalid``
     - out
     - Read data, valid for one cycle exactly 2 cycles after the read
       command was at the ports
   * - ``bist_en``, ``bist_mem``, ``bist_op[2:0]``, ``bist_addr[5:0]``
     - in
     - BIST access to the alignment line (``bist_mem`` 0) or the
       regressor line (1)
   * - ``bist_fail``
     - out
     - Sticky compare failure since ``bist_en`` rose, shown 3 cycles after
       the failing read command was at the ports. Cleared while
       ``bist_en`` is low.
   * - ``stat_mode[1:0]``, ``stat_converged``
     - out
     - Adaptation mode (0 blind, 1 decision-directed, 2 frozen) and the
       converged flag
   * - ``sym_out[39:0]``, ``sym_out_valid``
     - out
     - Symbol slice, formatted as above
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - Scan. ``scan_out`` is tied low in the RTL and driven by the chains
       after stitching.

Every data and control port except ``clk``, ``scan_en``, ``test_mode``
and the scan data ports is registered inside the partition. Because
``rst_n`` is registered like the other inputs, the partition ignores its
inputs in the first cycle after ``rst_n`` rises. While ``bist_en`` is high
the partition drops every word in flight and accepts none. A symbol leaves
the partition ``ALIGN + 9`` cycles after its word was at ``smp_in``, and
the word of cycle ``c`` is paired with the ``jit_tau`` at the ports in
cycle ``c + ALIGN``.

Partition bus map
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Function
   * - 0x00 to NTAP-1
     - RW
     - Tap words, ``{Q[15:0], I[15:0]}``. Order: FIR XX, XY, YX, YY, and
       within each FIR the main taps 0 to ``MAIN_TAPS``-1, then derivative
       taps 0 and 1.
   * - 0x80
     - W
     - ``CTRL`` copy: [1] ``DD_FORCE``, [2] ``ACQ_RESTART``, [3]
       ``QAM16``, [4] ``HOLD``
   * - 0x81
     - W
     - ``STEP`` copy
   * - 0x82
     - W
     - ``BLIND_THR`` copy
   * - 0x83
     - W
     - ``ACQ_LEN`` copy
   * - 0x84
     - W
     - ``ALIGN`` copy, clamped to 2 to 63 in the partition
   * - 0x85
     - W
     - [0] transfer hold, set by the transfer engine around a store

Reads of addresses that are not tap words return 0. A tap write freezes
the updates at the edge that loads the tap and at the 12 edges after it,
so the loop drains before adaptation resumes (see "Partition datapath and
adaptation", section Modes). A host that writes a set through the tap
window sets ``HOLD`` first and clears it afterwards.
A tap written in a cycle in which an update would also write it takes the
bus value.
