Flat timing across the hierarchy
================================

Release run (``flat-sta-11``)
-----------------------------

The ``flat_timing`` step of ``make-signoff-9`` (27717e7, a clean clone) on
the final netlists and SPEFs of ``route-10`` (four times) and
``final-top-10``. Every session passes and every loaded net is annotated,
in 11 min 41 s. The finish stage's flat hold step swapped nothing, and its
setup steps one driver to SLVT.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +11.0 ps (``u_sc3/u_align_control.word[53]`` to
       ``u_sc3/u_butterfly.product_sum[473]``)
     - +17.9 ps (``u_sc2/u_control.read_data[8]`` to
       ``u_channel2.u_pbus_rdata.stage[8]``)
   * - ``func``
     - FF
     - +123.3 ps
     - +7.6 ps (``u_channel2.u_sym.stage[79]`` to ``sym_data[119]``)
   * - ``shift``
     - SS
     - +1,289.5 ps
     - +17.9 ps
   * - ``shift``
     - FF
     - +2,565.4 ps
     - +7.3 ps (the same path)

Scan-path exceptions (``flat-sta-10``)
--------------------------------------

The ``flat_timing`` step of ``make-signoff-7`` (7574429) on the final
netlists and SPEFs of ``route-8`` (four times) and ``final-top-8``, built
with the output registers beside their pins and with no setup check in
``func`` from ``scan_in`` and the lockup latches. Every session passes and
every loaded net is annotated, in 8 min 31 s. The finish stage's flat hold
step swapped nothing, and its setup steps one buffer.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +11.0 ps (``u_sc3/u_align_control.word[53]`` to
       ``u_sc3/u_butterfly.product_sum[473]``)
     - +17.9 ps
   * - ``func``
     - FF
     - +129.1 ps
     - +6.5 ps (``u_channel3.u_sym.stage[49]`` to ``sym_data[129]``)
   * - ``shift``
     - SS
     - +1,308.8 ps
     - +17.9 ps
   * - ``shift``
     - FF
     - +2,583.0 ps
     - +6.5 ps (the same path)

Joined views (``flat-sta-9``)
-----------------------------

The ``flat_timing`` step of ``make-signoff-6`` (d29690d) on the final
netlists and SPEFs of ``route-8`` (four times) and ``final-top-6``, whose
top was repaired on the partition's views joined over the clock slew.
Every session passes and every loaded net is annotated, in 9 min 23 s. The
finish stage's flat hold step swapped nothing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +10.9 ps
     - +27.2 ps
   * - ``func``
     - FF
     - +72.4 ps
     - +9.8 ps
   * - ``shift``
     - SS
     - +1,329.3 ps
     - +27.2 ps
   * - ``shift``
     - FF
     - +2,598.9 ps
     - +8.5 ps

Clean release build (``flat-sta-8``)
------------------------------------

The ``flat_timing`` step of ``make-signoff-5`` on the final netlists and
SPEFs of ``route-7`` (four times) and ``final-top-5``. Setup is met
everywhere and every loaded net is annotated; hold at FF misses by 8.1 ps
(TNS -146.1 ps) in both modes on inputs of ``u_sc3`` from ``u_channel3``
(``sample``, ``bus_write_data``, ``bist_enable``), after the finish
stage's flat hold swaps took it from -22.7 ps. The cause and the attempts
are in the closure record, *Release run*.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +1.8 ps
     - +16.6 ps
   * - ``func``
     - FF
     - +114.4 ps
     - -8.1 ps
   * - ``shift``
     - SS
     - +1,419.9 ps
     - +16.6 ps
   * - ``shift``
     - FF
     - +2,659.3 ps
     - -8.1 ps

Final layout (``flat-sta-7``)
-----------------------------

``make -j2 -f checks/targets.mk flat-sta`` on the final netlists and SPEFs
of ``reroute-part-1`` (four times) and ``final-top-4``, two sessions of two
threads at a time. Every session passes and every loaded net is
annotated. The layout before the finish stage's hold swaps
(``final-top-3``, ``flat-sta-6``) missed hold at FF by 12.2 ps (TNS
-386.4 ps) in both modes into ``u_sc3``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +11.0 ps
     - +19.3 ps
   * - ``func``
     - FF
     - +92.4 ps
     - +2.3 ps
   * - ``shift``
     - SS
     - +1,437.4 ps
     - +19.3 ps
   * - ``shift``
     - FF
     - +2,665.5 ps
     - +2.3 ps

The worst hold path at FF, in both modes (``func_ff/hold.rpt``), with the
clock chain into ``u_sc3`` at SLVT::

    Startpoint: u_channel3.u_pbus_command.stage[64]$_DFF_P_
    Endpoint: u_sc3/bus_write_data[23]$_DFF_P_
         1   26.76   10.84   25.54  118.03 ^ u_sc3_clkbuf_1/Y (BUFx12_ASAP7_75t_SL)
         1   30.22   17.49   67.29  185.31 ^ u_sc3_clkbuf_2/Y (BUFx12_ASAP7_75t_SL)
         5   23.36   20.68   96.35  281.66 ^ u_sc3/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
                                      2.32   slack (MET)

Clean run (``flat-sta-2``)
--------------------------

``make signoff`` in the clean clone ran ``make -f checks/targets.mk
flat-sta`` on the final netlists and SPEFs of ``route-5`` (four times) and
``route-top-19``, with the top's SDC of each mode. It took 13 min 19 s
beside the top's scan shift, and every loaded net was annotated.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - ``func``
     - SS
     - -35.0 ps
     - -164.1 ps
     - +33.0 ps
     - 0
   * - ``func``
     - FF
     - +112.9 ps
     - 0
     - -28.7 ps
     - -665.9 ps
   * - ``shift``
     - SS
     - +1,916.5 ps
     - 0
     - -101.1 ps
     - -3,573.5 ps
   * - ``shift``
     - FF
     - +3,070.7 ps
     - 0
     - -85.0 ps
     - -3,781.7 ps

The first setup path of ``func`` at SS is a sample input, as in the top's
sign-off. The first hold path of ``func`` at FF runs from a partition's
symbol output into a channel's symbol pipeline, and those of ``shift`` from
an AXI read register to its output. The reports lie in
``build/targets/flat_sta``; only their first paths were read.

First run (``flat-sta-1``)
--------------------------

``make -j 2 -f checks/targets.mk flat-sta`` read both levels' final
netlists and SPEFs (the partition of ``route-4`` four times, the top of
``route-top-12``) in OpenSTA, one session for each mode and corner, with
the top's SDC. It took 5 min 34 s, and every loaded net was annotated.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - ``func``
     - SS
     - -29.3 ps
     - -806.6 ps
     - -72.8 ps
     - -4,524 ps
   * - ``func``
     - FF
     - +91.2 ps
     - 0
     - -109.2 ps
     - -11,985 ps
   * - ``shift``
     - SS
     - +2,205 ps
     - 0
     - -85.6 ps
     - -9,766 ps
   * - ``shift``
     - FF
     - +3,226 ps
     - 0
     - -109.2 ps
     - -19,244 ps

The setup figure agrees with signoff's view-based run of the top within
about 1 ps (-28.1 ps at SS). Hold is worse flat than through the views:
the worst path starts inside ``u_sc0`` (``u_tau_scale.symbol_port``) and
ends on the top's channel register, -72.8 ps at SS against signoff's
-40.9 ps. Its cause is the top's tree, which reaches the partitions' pins
up to 90 ps before the target (``cts-top-12``), and the top's global route
skipped hold repair. The macro views of the delay lines and tap banks are
typical only, so paths through them are estimates.
