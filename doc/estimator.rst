Jitter estimator
================

The jitter estimator ``eq_jitter_est`` turns the reference tone into the
timing estimate ``tau`` that all four partitions apply to their samples. The
tone is sampled by the same clock as the subcarriers, so a sampling error of
``t`` (in symbol periods ``T``) turns the tone's phase by ``2 pi r t``, where
``r`` is the tone frequency over the symbol rate. The estimator mixes the
tone to DC with an NCO, filters it, removes its long-term phase by
derotating it with the conjugate of its own average, measures the remaining
angle with a CORDIC and scales the angle to ``tau`` in units of ``T/1024``.
Because the angle is taken after the derotation, it stays near 0 whatever
the tone's static phase, and it never wraps at 180 degrees.

The model ``model/estimator.py`` follows this page bit for bit, and so does
the RTL.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock and synchronous reset, active low
   * - ``tone_data``
     - 20
     - in
     - Tone sample, I in ``[9:0]`` and Q in ``[19:10]``, 10-bit signed
   * - ``tone_valid``
     - 1
     - in
     - The tone sample is accepted
   * - ``fcw``
     - 32
     - in
     - NCO frequency word (``EST_FCW``)
   * - ``k1``, ``k2``
     - 3, 4
     - in
     - Filter and average shifts (``EST_CFG``)
   * - ``gain``
     - 16
     - in
     - Signed gain from angle to ``tau`` (``EST_GAIN``)
   * - ``tau``
     - 10
     - out
     - Timing estimate, signed, ``T/1024`` per LSB. 0 while ``tau_valid`` is
       low.
   * - ``tau_valid``
     - 1
     - out
     - ``tau`` belongs to an accepted tone sample
   * - ``sat_pulse``
     - 1
     - out
     - High for one cycle with each saturated ``tau``. The register file
       counts these pulses in ``EST_SAT``.

Arithmetic
----------

``>>>`` is an arithmetic right shift, which rounds toward minus infinity,
and ``sat_n`` clips to an n-bit signed range. Each step below acts on one
accepted tone sample ``t = t_re + j t_im``. Steps that hold state (the NCO
phase, the filter and the average) change only for accepted samples.

NCO
~~~

The phase ``p`` is 32 bits wide and starts at 0. A sample uses the phase
before its own step, and then ``p = p + EST_FCW`` modulo 2^32. The phasor
comes from the upper ten bits: ``q = p[31:30]`` selects the quadrant and
``i = p[29:22]`` the entry of a quarter-wave table.

.. code-block:: text

   table[i] = round(511 * sin(2 pi (i + 0.5) / 1024)),  i = 0 .. 255
   rise = table[i]      fall = table[255 - i]

   q = 0:  c =  fall   s =  rise
   q = 1:  c = -rise   s =  fall
   q = 2:  c = -fall   s = -rise
   q = 3:  c =  rise   s = -fall

``c`` and ``s`` are 10-bit signed. The table is generated into
``rtl/eq_est_sine_table.sv`` by ``python3 model/estimator.py --table``.

Mix, filter and average
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   m_re = (t_re * c + t_im * s) >>> 9                       12 bits
   m_im = (t_im * c - t_re * s) >>> 9

   F = F + (((m << 8) - F) >>> K1)                          20 bits
   f = F >>> 4                                              16 bits

   A = A + (((f << 15) - A) >>> K2)                         31 bits
   a = A >>> 15                                             16 bits

``F`` and ``A`` are kept for I and Q alike. After reset the first accepted
sample loads ``F = m << 8``, and the same sample's step of the average
loads ``A = f << 15``. Without this start the first samples would
derotate by an average near 0, give an arbitrary angle and saturate
``tau``. ``f`` and ``a`` keep four bits below the LSB of ``m``, because the
tone's angle resolution at full scale (about 1/500 rad) is six ``tau``
LSB, and only the filtered values carry the resolution that ``tau`` needs.

Derotation and angle
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   x = (f_re * a_re + f_im * a_im) >>> 10                   19 bits
   y = (f_im * a_re - f_re * a_im) >>> 10

The CORDIC works on ``x`` and ``y`` (19 bits) and the angle ``z`` (19
bits, pi at 2^18). It first turns a vector in the left half-plane by a
quarter turn, then runs 16 vectoring iterations:

.. code-block:: text

   x < 0 and y >= 0:  (x, y, z) = (y, -x,  2^17)
   x < 0 and y < 0:   (x, y, z) = (-y, x, -2^17)
   otherwise:         z = 0

   for i = 0 .. 15:
     u = (y >>> i) if i < 9, else 0
     y >= 0:  (x, y, z) = (x + u, y - (x >>> i), z + atan[i])
     y < 0:   (x, y, z) = (x - u, y + (x >>> i), z - atan[i])
     y = y wrapped to min(19, 20 - i) bits

   atan[i] = round(atan(2^-i) * 2^18 / pi)
   angle   = z >>> 3                                        16 bits, pi at 2^15

The arctangent table is 65536, 38688, 20442, 10377, 5208, 2607, 1304, 652,
326, 163, 81, 41, 20, 10, 5, 3. From iteration 9 on, ``x`` is held,
because its step there is at most 2 LSB of a value near 2^17.
After iteration ``i`` the remaining angle is below ``atan(2^-i)``, so ``y``
is wrapped to one bit less per iteration, with one spare bit for the
truncated shifts. ``x``, ``y`` and ``z`` wrap at their widths, and the
model wraps them in the same way. The three guard bits of ``z`` keep the
angle error below about one ``tau`` LSB with the default gain.

Gain and saturation
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   v   = (angle * EST_GAIN + 2^11) >>> 12
   tau = sat_10(v)          sat_pulse = (tau != v)

The sum is rounded to the nearest step, so ``tau`` has no half-LSB offset.
A sampling error of ``t`` gives ``angle = 32768 * 2 r t / T``, so the gain
that gives ``tau = 1024 t / T`` is ``EST_GAIN = 64 / r``. For the default
tone at 0.05 of the symbol rate (``EST_FCW`` 0x0CCCCCCD) this is 1280
(0x0500), the reset value. ``tau`` then saturates at plus or minus ``T/2``.

Pipeline and latency
--------------------

Every step above is registered. Each product is formed from partial
products, which are joined in the next stage: the mixer's with the upper and
lower five bits of the phasor, and the derotator's and the gain's with each
4-bit digit of ``a`` or of the gain (the top digit signed). The mean ``a``
has its own register, so the accumulator of the average drives only its own
loop. ``K1``, ``K2`` and ``EST_GAIN`` are copied into local registers beside
the filter loops and the gain before they are used.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - 0
     - Take the sample. Step the NCO (low and high halves, with the carry
       between them one cycle late) and register the table index.
       Copy ``k1``, ``k2`` and ``gain`` into their local registers.
   * - 1
     - Read both table entries and apply the quadrant signs
   * - 2, 3, 4
     - Partial products, cross sums, then ``m``
   * - 5
     - Filter ``F`` (uses ``k1``)
   * - 6
     - Average ``A`` (uses ``k2``)
   * - 7
     - Register ``a``, and hold ``f`` beside it
   * - 8, 9
     - Products with the digits of ``a``, then ``x`` and ``y``
   * - 10
     - Quarter turn
   * - 11 to 26
     - CORDIC iterations 0 to 15
   * - 27, 28, 29
     - Products with the digits of the gain (uses ``gain``), the upper and
       lower byte sums, then the rounded sum, ``tau`` and the saturation flag

A tone sample at ``tone_data`` in cycle ``n`` gives its ``tau`` at the
output in cycle ``n + 30`` (``L_EST = 30``). A setting passes through its
local register, so a change at the ports in cycle ``c`` is first used at
the edge that ends cycle ``c + 1``. It acts on the samples that reach their
edge after that, so a change of ``EST_CFG`` or ``EST_GAIN`` in mid-stream
also acts on samples that are already in flight. The local copies have no
reset and load in every cycle, in reset as well.

Reset and gaps
--------------

The NCO phase, ``F``, ``A``, their start flags and one valid bit for each of
the 30 stages have a synchronous reset. The other registers have none, and
the valid bits qualify them. ``tau_valid`` is high in cycle ``n + 30``
exactly when the sample of cycle ``n`` was accepted with ``rst_n`` high and
no reset came in between. When ``tone_valid`` is low, the state holds and
that slot leaves with ``tau_valid``, ``tau`` and ``sat_pulse`` at 0.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Use
   * - ``EST_FCW``
     - 0x0CCCCCCD
     - ``r * 2^32``
   * - ``EST_CFG``
     - 0x00000A07
     - ``K1`` = 7, ``K2`` = 10
   * - ``EST_GAIN``
     - 0x00000500
     - ``64 / r``

``K1`` sets the tracking bandwidth. With ``K1 = 7`` the filter's time
constant is 128 samples, and jitter much faster than that is smoothed out.
``K2`` sets how slowly the reference phase follows. With ``K2 = 10``
wander slower than about 1000 samples is treated as static phase and
removed. If the tone drifts against the NCO by ``d`` LSB of ``EST_FCW``,
the average lags by a constant that shows in ``tau`` as about
``2^K2 * 1024 * d / (2^32 r)`` LSB (0.59 LSB for ``d`` = 120).

Tracking
--------

``python3 model/estimator_study.py`` runs the model on a 505 LSB tone with
the reset settings. It compares ``tau`` with the injected sampling error
after the same filter and average in floating point, from sample 8192 on,
and requires an error within 2 LSB and no saturated ``tau``. The sine
jitter is 0.15 ``T`` with a period of 1000 samples, and the random jitter
is white with 0.02 ``T`` rms. The sweep adds 120 LSB to the tone's
frequency word, so its phase passes through 180 degrees.

.. list-table:: Run estimator-study-1 (model/estimator_study.py), reset settings
   :header-rows: 1

   * - Case
     - Tone phase (degrees)
     - Max error (LSB)
     - rms error (LSB)
     - Saturated
     - Result
   * - sine
     - 0
     - 1.69
     - 0.49
     - 0
     - pass
   * - random
     - 0
     - 1.80
     - 0.47
     - 0
     - pass
   * - sine
     - 90
     - 1.76
     - 0.60
     - 0
     - pass
   * - random
     - 90
     - 1.78
     - 0.51
     - 0
     - pass
   * - sine
     - 179
     - 1.78
     - 0.59
     - 0
     - pass
   * - random
     - 179
     - 1.75
     - 0.50
     - 0
     - pass
   * - sine
     - -179
     - 1.94
     - 0.75
     - 0
     - pass
   * - random
     - -179
     - 1.86
     - 0.54
     - 0
     - pass
   * - sweep
     - 178 to 182
     - 2.30
     - 0.63
     - 0
     - fail

The sweep misses the 2 LSB limit and stays a listed miss. The RTL and the
model agree in every cycle on 20,000 samples of the sweep's tone as it
crosses 180 degrees (see Testing below), although the whole sweep of
400,000 samples has been run on the model only. The study compares
``tau`` with the injected sampling error passed through floating-point
copies of the filter and the average, so the miss does not come from the
reference.
``python3 model/estimator_study.py --causes`` replays the sweep's tone
with more and more of the estimator's arithmetic, from floating point on
an unquantized tone to the model itself. It has no limit of its own and
prints the table below.

.. list-table:: Run estimator-causes-1 (model/estimator_study.py --causes), max error in LSB
   :header-rows: 1

   * - Arithmetic
     - Sweep without jitter
     - Sweep
     - Same tone without the drift
     - Worst static case
   * - Floating point, unquantized tone
     - 0.59
     - 0.60
     - 0.02
     -
   * - Floating point, 10-bit tone
     - 2.70
     - 1.11
     - 0.42
     -
   * - Also the 10-bit phasor table
     - 2.77
     - 1.17
     - 0.49
     -
   * - Also the mixer rounded down
     - 3.36
     - 1.68
     - 0.96
     -
   * - Also the low-pass step rounded down
     - 3.68
     - 1.85
     - 0.91
     -
   * - Model (the RTL's arithmetic)
     - 3.00
     - 2.30
     - 1.86
     - 1.94
   * - Model with the mixer rounded to nearest
     - 4.00
     - 1.91
     - 1.93
     - 2.15

Three effects add up. The drift makes the average lag by a constant 0.59
LSB, which is all that floating point on an unquantized tone shows. The
larger part comes from the 10-bit tone. At 0.05 of the symbol rate the
tone repeats every 20 samples, so its quantization error is periodic and
the filter cannot average it out. With a static phase that error is
constant and the derotation removes it. While the drift turns the phase,
the 20 repeated samples cross steps of the 10-bit grid, each crossing
shifts the filtered phase, and the average removes a shift only over
about 1000 samples, so the shifts reach ``tau``. With no jitter at all
they reach 2.7 LSB, and the study's jitter dithers the grid and brings
them down to 1.1 LSB. The mixer's and the low-pass step's
rounding toward minus infinity add about 0.7 LSB, and the derotation, the
CORDIC and the rounding of ``tau`` make up the rest.

None of the five settings of ``EST_CFG`` below passes all nine cases.
The first row is run estimator-study-1, and run estimator-settings-1 ran
``model/estimator_study.py --k1 K1 --k2 K2`` for the other four:

.. list-table:: Runs estimator-study-1 and estimator-settings-1, max error in LSB
   :header-rows: 1

   * - ``K1``
     - ``K2``
     - Sweep
     - Cases over 2 LSB
   * - 7
     - 10
     - 2.30
     - sweep
   * - 7
     - 9
     - 2.26
     - sweep, sine at -179 degrees (2.05)
   * - 7
     - 11
     - 2.96
     - sweep, sine at 179 and -179 degrees
   * - 6
     - 10
     - 2.74
     - sweep and four static cases
   * - 6
     - 9
     - 2.52
     - sweep and three static cases

Rounding the mixer to nearest, the change of the arithmetic that the
study tries, brings the sweep to 1.91 LSB but a static case to 2.15 LSB.
Meeting the limit with the reset settings therefore needs a change of the
RTL, for example a wider mixer output with rounded filter steps, or a
second loop that follows the frequency residue and removes the lag.
Neither has been built or studied, and the RTL is frozen.

Alignment at the top
--------------------

The word taken at ``smp_data`` in cycle ``k`` meets the ``tau`` of the tone
sample taken at ``tone_data`` in the same cycle when ``ALIGN`` is
``ALIGN_MATCH``:

.. code-block:: text

   ALIGN_MATCH = tone input registers + L_EST + tau channel registers
                 - sample input registers - sample channel registers
               = 1 + 30 + 2 - 1 - 1 = 31

The partition pairs the word at ``smp_in`` in cycle ``c`` with ``jit_tau``
in cycle ``c + ALIGN``. The register counts are the named constants of
``model/top.py``. ``python3 tests/unit/estimator/top_alignment.py`` checks
the pairing in that model with tagged words and tone samples.

Size and timing
---------------

``tests/unit/estimator/synth_check.sh`` synthesizes ``eq_jitter_est`` with
Yosys (``synth -booth -flatten``, then ABC with ``-D 941``) on the ASAP7
RVT slow-corner libraries and times the netlist in OpenSTA with ideal
clocks and no wires. Inputs arrive at 0 ps. It writes its reports to
``build/estimator/synth/`` and fails when a path to a register arrives
after 700 ps, which leaves the rest of the 941 ps period for placement,
wires, scan flops and on-chip variation.

.. list-table:: Runs of tests/unit/estimator/synth_check.sh
   :header-rows: 1

   * - RTL
     - Cells
     - Flip-flops
     - Worst arrival (ps)
     - Result
   * - 20-bit angle, 16 full iterations
     - 15,409
     - 1,596
     - 1,913
     - fail
   * - Present RTL
     - 14,438
     - 1,452
     - 1,941
     - fail

The present RTL misses both the 700 ps limit and the planned 5,000 cells.
Only the CORDIC has been narrowed so far. The worst paths of the present
run have not been traced to their blocks, because the flattened netlist
keeps no names. The mixer, the derotator, the gain and both loops are
unchanged from the first row, whose slowest paths ran through the
derotator's 16x8 products (1,913 ps), the mixer's products, the average
loop (31 bits), a CORDIC stage, the gain products and the low-pass loop.
A 20-bit adder between two registers alone arrives at 664 ps in this
check, so the products must be registered as carry-save rows and the loops
rebuilt (for example as carry-save accumulators) before the limit can be
met.

Clock and reset wrappers
------------------------

Every unit builds its synchronizers, clock gates and clock muxes from these
wrappers.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``eq_sync``
     - ``clk``, ``d``, ``q`` (``WIDTH``)
     - Two flip-flops. The first, ``sync_first``, is kept off the scan
       chains.
   * - ``eq_reset_sync``
     - ``clk``, ``rst_in_n``, ``rst_out_n``
     - Two flip-flops (``sync_first``, ``sync_second``). Assertion and
       release both take two edges, so a reset must last longer than that.
   * - ``eq_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - ``ICGx1_ASAP7_75t_R`` as ``u_icg``
   * - ``eq_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - ``INVx1_ASAP7_75t_R`` on the select and ``AO22x1_ASAP7_75t_R`` as
       ``u_mux``. ``select`` = 1 gives ``clk1``. The clock leaves at
       ``u_mux/Y``, where the SDC can name it.

The wrappers instantiate kit cells, so a simulation of the RTL needs the
kit's Verilog models. Give Verilator or Icarus these files of the platform
directory ``flow/platforms/asap7/verilog/stdcell`` of the installed
OpenROAD flow scripts: ``asap7sc7p5t_SEQ_RVT_TT_220101.v`` (clock gate),
``asap7sc7p5t_AO_RVT_TT_201020.v`` (AND-OR) and
``asap7sc7p5t_INVBUF_RVT_TT_201020.v`` (inverter). Verilator reports their
specify blocks as ``SPECIFYIGN`` warnings, and Icarus reports the edge
paths as unsupported, and both then simulate the cells correctly.

Testing
-------

``python3 tests/unit/estimator/run.py`` drives ``eq_jitter_est`` in
Verilator with 54,600 cycles of jittered tones, ``tone_valid`` gaps,
changes of every setting, full-scale noise that saturates ``tau`` and
resets in mid-stream. It ends with a reset and 20,000 samples of the
study's sweep tone (505 LSB, 120 LSB of drift and both jitters, drawn
with the test's seed), started at 179.9 degrees so that the tone crosses
180 degrees near their middle.
It compares ``tau``, ``tau_valid`` and ``sat_pulse`` with the model in
every cycle, and it passes with seed 1 (run estimator-unit-1, 16 s).
``--seed`` draws another stimulus, and ``--perturb`` changes one
arctangent constant of the model by one LSB, so you can see the
comparison fail (1,422 cycles differ with seed 1, run estimator-unit-bad-1).
``--rtl DIR`` takes changed copies of RTL files from ``DIR``, and the test
fails when ``DIR`` holds none of the estimator's files. ``--build DIR``
moves the build and the stimulus files. The test also fails when
``verilator`` is not on the path.

``tests/unit/estimator/run_wrappers.sh`` builds the four wrappers with the
kit's cell models in Verilator and checks the gate's passed edges, the
mux output against the selected clock and the two-edge delay of both
synchronizers. ``+invert_select=1`` makes it expect the other clock, so you
can see it fail. Set ``ASAP7_STDCELL_VERILOG`` if the cell models are not in
``/opt/orfs/flow/platforms/asap7/verilog/stdcell``.
