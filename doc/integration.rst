Aarhus-EQ integration notes
===========================

``aarhus_eq`` is delivered as a hard block with an L-shaped outline. It
takes its samples and reference tone on the south edge, delivers symbols on
the west edge and is controlled over AXI4-Lite on the north edge of its
west leg. The port functions are specified in `the interface page
<interface.rst>`__, and the chip must provide the clocks, resets, budgets
and bumps given here.

Clocks
------

The block has one clock root, ``core_clk`` at 1.0625 GHz (941 ps), muxed
with ``scan_clk`` by ``test_mode``. The AXI clock of the system,
``axi_aclk`` (531.25 MHz), must be ``core_clk`` divided by two, with its
rising edges launched on rising edges of ``core_clk``. It does not clock
anything in the block. A register on ``core_clk`` samples it, and that
register enables a clock gate on the core tree whose output clocks the
AXI slave. The constraints call that gated clock ``axi_clk``.

With ``axi_aclk`` rising a short time ``d`` after edge 0 of ``core_clk`` at
the port registers, the block behaves as follows:

.. list-table::
   :header-rows: 1

   * - Rising edge of ``core_clk``
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``axi_aclk`` sampled
     - 0
     - 1
     - 0
     - 1
     - 0
   * - Edge passed to the AXI slave
     - yes
     - no
     - yes
     - no
     - yes

The slave is therefore clocked on the ``core_clk`` edges on which the
system launches ``axi_aclk``, one AXI period after the edge that launched
the AXI inputs. The sampling is only deterministic when no edge of
``axi_aclk`` falls near a sampling edge of ``core_clk``. Both edges of
``axi_aclk`` must arrive at the pin between L and L + 470 ps after the
rising edge of ``core_clk`` at its pin, where L is the block's clock
arrival at its port registers (given below per corner), so ``axi_aclk``
trails ``core_clk`` by about the block's insertion delay. The functional
constraints declare the 470 ps (half a ``core_clk`` period) as the input
delay of ``axi_aclk``, counted from L as for every port.

.. list-table:: Window of ``axi_aclk`` at its pin, release 1.1 layout (run ``signoff-top-19``)
   :header-rows: 1

   * - Corner
     - L
     - Window after ``core_clk``
   * - SS
     - 504 ps
     - 504 to 974 ps
   * - TT
     - 378 ps
     - 378 to 848 ps
   * - FF
     - 306 ps
     - 306 to 776 ps
   * - all corners
     -
     - 504 to 776 ps

If ``axi_aclk`` arrives outside the window, the phase register can take
the other phase. The slave then runs on the odd edges of ``core_clk`` and
captures the AXI inputs one ``core_clk`` cycle after their launch, which
the 940 ps AXI input budget cannot meet. You must also keep ``axi_aclk``
toggling whenever the AXI port is in use, including during an AXI reset,
which acts on ``axi_clk`` edges and whose release is synchronized on
``axi_clk``. Held low, it stops the AXI slave.
Held high, it opens the gate on every edge of ``core_clk``, for which the
slave is not timed, so ``axi_aclk`` must never stop high while
``core_clk`` runs.

In the block's timing model the AXI pins refer to ``core_clk``, because
``axi_clk`` is made inside. The chip's constraints must time the paths
from the AXI master into ``s_axi_*`` and back over two ``core_clk`` cycles
for setup, with hold checked against the launching edge, because the slave
only captures on every second ``core_clk`` edge. This relation rests on the
alignment window above. The chip's timing should check ``axi_aclk`` at
this pin as data against ``core_clk``.

L is the mean clock arrival over the port registers on the routed top.
Every port register lies within 28.7 ps of it at SS, 16.9 ps at TT and
15.0 ps at FF (``signoff-top-19``), against the 47 ps of port skew that
the specification allows, so that the chip sees one insertion delay for
all ports. The port budgets below count from L, as the SDC's propagated
clocks do.

Port budgets
------------

Input budgets are the latest arrival at the pin after the launching clock
edge, and output budgets the time that the outside needs after the pin.
The earliest arrival is 0 in every case. Every port is driven in the
constraints by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Clock
   * - ``smp_data``, ``smp_valid``
     - in
     - 330 ps
     - ``core_clk``
   * - ``smp_ready``
     - out
     - 470 ps
     - ``core_clk``
   * - ``tone_data``, ``tone_valid``
     - in
     - 400 ps
     - ``core_clk``
   * - ``sym_data``, ``sym_valid``
     - out
     - 470 ps
     - ``core_clk``
   * - ``axi_aclk``
     - in
     - 470 ps, both edges
     - ``core_clk``
   * - ``core_rst_n``
     - in
     - 470 ps
     - ``core_clk``
   * - ``axi_aresetn``
     - in
     - 940 ps
     - ``axi_clk``
   * - ``s_axi_*``
     - in and out
     - 940 ps
     - ``axi_clk``
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - in, in, out
     - 4 ns
     - ``scan_clk``

The budgets on ``core_clk`` and ``axi_clk`` apply in ``func``.
``axi_aresetn`` is budgeted as an AXI input because it reaches the slave's
registers directly, and only its release passes through a synchronizer. In
``shift`` every data pin is budgeted at 4 ns on ``scan_clk``, because the
capture cycles also run on that clock. In ``func``, ``scan_in`` keeps its
hold check but has no setup check (``set_false_path -setup``): it reaches
only the scan inputs of ``u_sc3``'s first chain flops, which take it only
while ``scan_en`` is 1. For the same reason the paths from the lockup
latches, which open on the falling edge and feed only the next chain's
scan inputs, have no setup check in ``func``. The bench toggles
``scan_in`` in every cycle of
every functional case and fails when ``scan_en`` is not 0 outside test
mode. The Liberty views keep the ``scan_in`` setup arcs, since they leave
``scan_en`` free. ``test_mode`` and ``scan_en``
must be held at 0 in operation. They are distributed
through buffers only, so the chip must give them a clean static level.

Reset sequencing
----------------

Both resets are synchronous inside, so the clocks must run while a reset
is asserted. At power-up:

#. Hold ``test_mode`` and ``scan_en`` at 0, and ``core_rst_n`` and
   ``axi_aresetn`` low.
#. Start ``core_clk`` and ``axi_aclk`` within the alignment window.
#. Keep both resets low for at least 4 cycles of ``core_clk``.
#. Release the resets in either order. The AXI ready signals rise when
   both domains are out of reset, and ``smp_ready`` rises when the host
   sets ``RUN``.

After power-up either reset can be asserted alone. A core reset returns
every register to its reset value and the taps to the identity, so the
host must program the registers again and set ``RUN``. The bank contents
are kept. An access that received ``SLVERR`` because of the core reset
must be repeated after it. An AXI reset alone leaves the core running.
An access that the core was serving when the AXI reset arrived is
finished, but its response is discarded, so a host that wrote a register
around an AXI reset should read it back. The behaviour of each reset is
specified in `the specification <specification.rst>`__ and in the
interface page.

Pins and bumps
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - south
     - ``core_clk``, ``core_rst_n``, ``smp_data``, ``smp_valid``,
       ``smp_ready``, ``tone_data``, ``tone_valid``
     - 281
   * - west
     - ``sym_data``, ``sym_valid``
     - 161
   * - north of the west leg
     - ``axi_aclk``, ``axi_aresetn``, ``s_axi_*``
     - 108
   * - north of the west leg
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 19

The south and north pins are on M5 and the west pins on M4. The samples
of ``u_sc0`` to ``u_sc2`` enter on the south edge under their
partitions, those of ``u_sc3`` under ``u_sc0``, and the tone and ``core_clk``
enter in the channel between ``u_sc0`` and ``u_sc1``. The symbols of the
four subcarriers leave along the west edge. No pin lies on the edges of
the northeast quarter, which is kept for the dispersion compensator. The
pin coordinates are given in `the floorplan page <floorplan.rst>`__.

The block is fed from bumps on a 50 um grid over the L, with VDD and VSS in
a checkerboard. Each rail's M8 and M9 straps run through its bumps, so the
chip's bump map must place the block's VDD and VSS bumps on that grid, at
the coordinates given in the floorplan page. The static drop of the block
is signed off with those bump positions at virus power.

Power and IR drop
-----------------

The figures below are those of release 1.0. The macros have abstract
power views (each delay line counts 3 mW and each tap bank 2 mW), so the
power and the drop are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at the virus
     - Drop budget
     - Drop, VDD / VSS
     - Run
   * - ``subcarrier_eq``
     - 48.03 mW
     - 0.6%
     - 0.316% / 0.334%
     - ``signoff-part-15``
   * - ``aarhus_eq``
     - 219.4 mW (each partition at its own run's 48.03 mW, the tap banks at their estimates)
     - 1.8%
     - 1.346% / 1.484%
     - ``signoff-top-19``
   * - both at 1.25 times the virus power
     -
     - 3% per rail
     - 2.08% / 2.27%
     - ``targets-9``

The drop is shared between the levels: the partition's budget counts
from its M6 straps, where the top's M7 straps feed it, and the top's
from the bumps at the positions of the floorplan page. Both analyses are
static with ideal supplies at those points, so the drop in the package
and the bumps is the chip's to budget, on top of the block's.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout of ``aarhus_eq`` with the four partitions
   * - LEF
     - abstract with the bounding box W x H, pins on the edges above,
       obstructions on M1 to M7 and the M8 and M9 power straps. The
       northeast quarter holds no obstruction and no pin.
   * - Liberty
     - timing model of ``aarhus_eq`` at the SS, TT and FF corners, with
       the functional and scan arcs
   * - Netlist
     - gate-level Verilog of both levels
   * - SPEF
     - parasitics extracted from the final layout of both levels
   * - SDC
     - the ``func`` and ``shift`` constraints of ``aarhus_eq``

``make -f flow/flow.mk handoff`` builds every view from a clean checkout with
the installed tools, as described in `the flow page <flow.rst>`__, and
collects them in ``build/flow/handoff/``. None is committed. The Liberty views
are written one corner a session from the functional SDC without its
driving cells, derates and mode constants, as the partition's are. Load
the view of the corner under analysis, one corner a session, and apply
the chip's own derates and uncertainty to it. The SRAM macros inside
(the delay lines and the tap banks) have typical-only timing views, so
every arc that passes through a macro is an estimate at SS and FF. The LEF
covers the bounding box, so the chip's placement must allow the dispersion
compensator to overlap that box in its northeast quarter.

The runs that build the views are recorded in ``runs/``: the views of
both levels of the release 1.1 layout were built and read back in
``handoff-8`` and ``handoff-check-8`` (``make-signoff-11``).
