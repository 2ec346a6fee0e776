Partition datapath and adaptation
=================================

Each partition equalizes one subcarrier with a 2x2 butterfly of complex
FIRs at T/2 spacing, a derivative branch scaled by the timing estimate
``tau``, a slicer and joint sign LMS adaptation of both tap sets. This page
gives the arithmetic and the timing exactly. The reference model
(``model/partition.py``) follows it bit for bit and cycle for cycle, and so
does the RTL.

The structure follows "Digital Equalization of Chromatic Dispersion and
Polarization Mode Dispersion", Section II (T/2-spaced butterfly), and the
blind criterion "Adaptive Receiver Structures for Fiber Communication
Systems Employing Polarization-Division Multiplexing", Section IV.B (the
sample-by-sample form of the magnitude-bounded criterion) with the
parametrized unitary form of its equation 27.

Notation
--------

``>>>`` is an arithmetic right shift, which rounds toward minus infinity.
``sat_n(v)`` clips ``v`` to the range of an n-bit signed number. ``M`` is
``MAIN_TAPS`` (2 to 4). Complex values are written ``re + j im`` and are
held as separate signed I and Q numbers. The centre tap index is
``c = 1`` for every ``M``.

Timing at the ports
-------------------

Every input port except ``clk``, ``scan_en``, ``test_mode`` and ``scan_in``
is registered once, ``rst_n`` included. The partition therefore still
ignores its inputs in the first cycle after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``LATENCY_FIXED``
     - 9
     - A word at ``smp_in`` in cycle ``c`` leaves as a symbol at ``sym_out``
       in cycle ``c + ALIGN + 9``
   * - ``L_PART``
     - 11
     - The same latency at the smallest ``ALIGN`` of 2
   * - tau pairing
     - ``ALIGN``
     - The word at ``smp_in`` in cycle ``c`` is equalized with the
       ``jit_tau`` (and ``jit_valid``) at the ports in cycle ``c + ALIGN``
   * - ``PBUS_READ_LATENCY``
     - 2
     - ``pbus_rdata`` and ``pbus_rvalid`` follow a read command by 2
       cycles. The data is the tap value one cycle after the command.
   * - register write
     - 2
     - A bus write in cycle ``c`` takes effect from cycle ``c + 2``
   * - BIST compare
     - 3
     - A failing read command in cycle ``c`` shows at ``bist_fail`` in
       cycle ``c + 3``
   * - ``LMS_LOOP_CYCLES``
     - 10
     - Tap to updated tap, see below

``sym_out`` holds the last valid symbol while ``sym_out_valid`` is low, and
is unknown before the first one. ``pbus_rdata`` is 0 in every cycle without
read data.

Alignment line
--------------

The alignment line writes the input register into the macro in every
cycle, at a pointer that advances every cycle, and reads ``ALIGN - 1``
entries behind it. Because the macro registers its read data, a word leaves
exactly ``ALIGN`` cycles after it was written. A valid flag per entry,
held in flip-flops beside the macro, is cleared when its entry is read, so a
word never leaves twice. It is also cleared in every cycle in which its
entry lies more than ``ALIGN - 1`` entries behind the write pointer, so a
word that a lowered ``ALIGN`` skipped never leaves, even when ``ALIGN`` is
raised again soon after. When you raise ``ALIGN`` in traffic, the stream
is delayed and no word is lost. When you lower it, the words that the read
pointer skips are dropped.

The word that leaves the line is registered together with the ``tau`` of
that cycle (0 when ``jit_valid`` was low). The regressor line writes this
word in the next stage and reads it back 5 cycles later for the update.

Regressors
----------

Only words that were taken with their valid bit take part. For the word of
symbol ``n`` of one polarization, ``s[2n]`` is its earlier sample and
``s[2n+1]`` its later one. The regressor window is four samples long:

.. list-table::
   :header-rows: 1

   * - Index
     - Sample
   * - ``r[0]``
     - ``s[2n+1]``, later sample of the current word
   * - ``r[1]``
     - ``s[2n]``, earlier sample of the current word
   * - ``r[2]``
     - ``s[2n-1]``, later sample of the previous valid word
   * - ``r[3]``
     - ``s[2n-2]``, earlier sample of the previous valid word

The previous valid word is 0 after reset and after BIST. After ``ALIGN``
is lowered, it is the last word that left the alignment line. Main taps
``k = 0 .. M-1`` multiply ``r[k]``. The two derivative taps multiply
``r[0]`` and ``r[2]``, a central difference around the centre sample
``r[1]``.

Taps
----

Every tap is complex with 16-bit signed I and Q, 1.0 at 2^13 (range -4 to
just under 4). The multipliers use the upper ten bits, ``h[15:6]``
(1.0 at 128). After reset every tap is 0 except the centre main taps of
XX and YY, which are 1.0 (8192 + j 0). A restart of acquisition keeps the
taps.

Output
------

For output X (FIRs XX on the X samples ``x`` and XY on the Y samples
``y``), with ``q(h) = h >>> 6`` applied to I and Q alike:

.. code-block:: text

   main  = sum over k < M of  q(hXX[k]) * rx[k] + q(hXY[k]) * ry[k]
   deriv = sum over i in {0, 1} of q(gXX[i]) * rx[2i] + q(gXY[i]) * ry[2i]
   dz    = (deriv * tau) >>> 10        (I and Q each times the real tau)
   full  = main + dz
   z     = sat_10((full + 32) >>> 6)

Output Y is the same with FIRs YX on ``x`` and YY on ``y``. Products are
complex: ``(a + j b)(c + j d) = (ac - bd) + j (ad + bc)``. ``main`` and
``deriv`` are exact (no intermediate rounding).

Slicer and error
----------------

The error of each polarization is ternary complex: its I and Q parts are
each -1, 0 or +1, eight bits for both polarizations.

Decision-directed mode: the decision ``d`` is taken separately on I and Q.
QPSK decides +128 for ``z >= 0`` and -128 otherwise. 16-QAM decides -192
for ``z < -128``, -64 for ``-128 <= z < 0``, +64 for ``0 <= z < 128`` and
+192 for ``z >= 128``. The error part is ``sign(d - z)``, with sign(0) = 0.

Blind mode: only output X is judged. With ``a = Re zX``, ``b = Im zX`` and
the bound ``B``: when ``max(|a|, |b|) <= B`` the error is 0. Otherwise,
when ``|a| >= |b|`` the error is ``-sign(a) + j 0``, and when ``|b| > |a|``
it is ``0 - j sign(b)``. The error of Y is 0.

Output level and blind bound
----------------------------

The bound is fixed in output units:

.. code-block:: text

   B      = BLIND_THR + (BLIND_THR >>> 1) for 16-QAM, BLIND_THR for QPSK

``B`` passes through three registers, so the slicer uses the ``B`` of the
register values three cycles earlier. Both formats have a mean component
magnitude of 128 on the slicer's grid (QPSK points at 128, 16-QAM points at
64 and 192). The outer 16-QAM points lie at 1.5 times that mean, so the
16-QAM bound is 1.5 times the QPSK bound, and the default of 150 clears the
points of a separated output of either format by 17%.

The bound holds only if the output level is near 128, so the partition
tracks the level of output X over its valid outputs and steers the energy
of row X with it (see the renormalization below):

.. code-block:: text

   S     += |a| + |b| - (S >>> 8)      (19 bits, 128 * 2^9 after reset)
   L      = S >>> 9                    (mean of |a| and |b|)

``S`` is updated by an output in the cycle after its error is formed.

A bound that scales with ``L`` must not be used. The sign updates shrink
row X faster than the renormalization restores it when the taps are small,
and a bound that follows the level down never stops them, so row X
collapses to 0. The acquisition study's QPSK case at 45 degrees, 0 dB and
T/8 did this with such a bound, and then converged with both outputs on
one source. A fixed bound lets fewer outputs exceed it as the gain falls.

Update
------

The step shifts come from ``STEP``: the blind pair in blind mode, the
decision-directed pair otherwise, as the mode stands one cycle before the
update. Which taps an update moves, whether row Y follows and whether the
correction acts go by the mode in the cycle of the update. With the
rounding shift

.. code-block:: text

   u(v, mu) = v                        for mu = 0
            = (v + 2^(mu-1)) >>> mu    otherwise

each regressor component gets a term ``S``: ``u(16 r, mu_main)`` for a main
tap and ``u(dr, mu_deriv)`` for a derivative tap, where
``dr = (tau * r[2i]) >>> 4``. For an error ``e = er + j ei`` the tap moves
by ``e * conj(r)`` formed from these terms:

.. code-block:: text

   h_re += er * S(r_re) + ei * S(r_im)
   h_im += ei * S(r_re) - er * S(r_im)

where ``-1 * S`` is the negated term. The result is saturated to 16 bits.
Row X (XX, XY) takes the error of output X and row Y (YX, YY) that of
output Y.

The reset value of ``STEP`` is 0x7775, a blind main shift of 5 and
decision-directed shifts of 7. With a blind shift of 7 (the acquisition
study with ``STEP_RESET`` set to 0x7777 in the model), 16-QAM through a
45 degree rotation stays at the mixed start for all of the 16384 blind
words at phases 0 and T/8, because only about one output component in
eight exceeds the bound there and the escape from that point is slow.

Blind mode and the unitary form
-------------------------------

In blind mode only the centre main taps of row X (``hXX[1]`` and
``hXY[1]``) adapt. The other taps of row X hold, because with T/2 taps the
magnitude criterion otherwise prefers a filter that attenuates the signal
(a notch at the band centre) to one that separates the polarizations. Row
Y is held in the tap-wise unitary form of row X, with the cross term
negated:

.. code-block:: text

   hYY[k] = conj(hXX[k])      hYX[k] = -conj(hXY[k])
   gYY[i] = conj(gXX[i])      gYX[i] = -conj(gXY[i])

where ``-`` and ``conj`` saturate at 16 bits (-(-32768) is 32767). At every
clock edge of blind mode the Y registers take this form of the X registers'
present values, so they follow one cycle behind and hold the form when
decision-directed mode starts. Both rows then sample at the same delay.
Row Y is not the time-reversed conjugate of row X, because reversal gives
the rows opposite delays and changes the sign of the derivative taps.

Row X is renormalized in blind mode to an energy target ``G`` (9 bits,
in units of ``2^10``, 64 or 1.0 after reset). A counter ``ph`` runs from 0
to 15 and wraps, in every mode. At ``ph = k`` for ``k < 2M`` the energy
term of main tap ``k`` of row X (XX taps first, then XY taps) is taken from
the tap register's value in that cycle:
``E += (re >>> 5)^2 + (im >>> 5)^2``. At ``ph = 12`` the sum is compared
with the target and cleared. With ``P = G * 2^10`` and ``W = G * 2^5``
(1/32 of ``P``), above ``P + W`` the correction is ``shrink``, below
``P - W`` it is ``grow``, else none. At ``ph = 13``, in blind mode, the
correction acts on every main tap of row X in the same edge as the update:
``h_next = h + update - (h >>> 6)`` for shrink and
``h + update + (h >>> 6)`` for grow, saturated to 16 bits. It acts at
every ``ph = 13`` in blind mode, with or without a valid word. The decision
holds until the next ``ph = 12``.

The target follows the output level. At the edge that ends ``ph = 12`` in
blind mode, ``G`` rises by 1 when ``L < 124`` and ``G < 511``, and falls by
1 when ``L > 132`` and ``G > 16``. It holds in decision-directed mode and
over a restart, and goes on while updates are frozen in blind mode. Only a
reset sets it to 64. A partition 3 dB below the nominal input level
therefore settles near ``G = 128`` and starts the
decision-directed stage with output points near the slicer's grid. With a
fixed unit-energy target it would start at 0.71 of the grid, and the
16-QAM slicer with the sign error cannot recover a gain below 2/3,
because its outer points are then decided as inner ones and pull the gain
further down.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``stat_mode``
     - What adapts
   * - blind
     - 0
     - the centre taps of row X on the blind error, row Y follows, row X
       renormalized to an energy target that follows the output level
   * - decision-directed
     - 1
     - every tap of both rows on its own decision-directed error
   * - frozen
     - 2
     - nothing. Shown while ``HOLD``, the transfer hold or a tap write
       freezes updates

After reset, or when ``ACQ_RESTART`` is written, the partition is in blind
mode and counts accepted words (those with ``smp_in_valid``, outside BIST).
In any cycle in which the count is at least ``ACQ_LEN``, or ``DD_FORCE`` is
1, it enters decision-directed mode at the next edge and stays there until
the next reset or restart. On a restart the count starts again with the
word at ``smp_in`` in the cycle in which the ``CTRL`` copy takes effect.
With ``DD_FORCE`` set in the same write, the partition is in blind mode for
one cycle and then enters decision-directed mode. ``stat_converged`` is
high once the partition has counted 4096 accepted words in
decision-directed mode.

A tap write freezes the updates at the edge that loads the tap and at the
12 edges after it. An update acts only for an output whose word was
valid. While updates are frozen, no update, correction or blind following
acts.

While ``bist_en`` is high the partition drops every word in flight, clears
its previous-word registers and accepts no word. The BIST collars own both
macros then.

Acquisition study
-----------------

The acquisition study runs the partition model from reset through a
rotation (10, 25, 40, 45 and 80 degrees) or a T/2 differential group delay,
in QPSK and 16-QAM, at the nominal input level and 3 dB below, at the
sampling phases 0, T/8 and T/4, with 40000 words and the reset values of
every register. A case passes when both outputs end on different sources
with crosstalk below -20 dB and no symbol error in the last 8000 symbols:

.. code-block:: text

   python3 model/acquisition_study.py --main-taps 2 --workers 3

.. list-table::
   :header-rows: 1

   * - ``MAIN_TAPS``
     - QPSK
     - 16-QAM
   * - 2
     - 34 of 36
     - 20 of 36
   * - 3
     - 36 of 36
     - 30 of 36

The study also fits the best linear filter with the same taps to the
source by least squares and counts its symbol errors over the same window.
At ``MAIN_TAPS`` 2 that filter fails every case that the partition fails:
16-QAM at T/4 (286 to 485 errors), 16-QAM through the differential group
delay at every phase (58 to 3911 errors) and QPSK through it at T/4 (4
errors). These cases need ``MAIN_TAPS`` 3. Six 16-QAM cases still fail at
``MAIN_TAPS`` 3, four of them with a few errors of the least-squares
filter too:

.. list-table::
   :header-rows: 1

   * - Case
     - Partition
     - Least squares
     - Cause
   * - 25 degrees, 0 dB, T/4
     - 2 errors
     - 1 error
     - The filter length
   * - 40 degrees, 0 dB, T/4
     - 3 errors
     - 0 errors
     - Not found
   * - 45 degrees, 0 dB, T/4
     - -4.4 dB, 5482 errors
     - 1 error
     - Blind mode does not leave the mixed start (-3 dB crosstalk at its
       end)
   * - DGD, 0 dB, T/8
     - 4 errors
     - 2 errors
     - The filter length
   * - DGD, 0 dB, T/4
     - -8.6 dB, 6837 errors
     - 4 errors
     - Blind mode ends at -13 dB, and the decision-directed stage locks
       to a wrong solution from there
   * - DGD, -3 dB, T/4
     - -5.1 dB, 13299 errors
     - 0 errors
     - As above, from -12 dB

A blind acquisition of 16-QAM through a 45 degree rotation from the reset
taps needs more than 4096 words. The 16-QAM blind testbench run sets
``ACQ_LEN`` to 4096 and ends with that subcarrier on different sources
but at -4.9 dB of crosstalk (``blind-study-1``).

LMS loop
--------

"Tap to updated tap" is the number of cycles from a tap register driving
the multipliers to the register holding that tap updated with the error of
that product. It is exactly 10 (``LMS_LOOP_CYCLES``): the tap value ``h(t)``
that forms output ``t`` and the regressors of output ``t`` give the update
that is added at the edge that ends cycle ``t + 9``, so

.. code-block:: text

   h(t + 1) = h(t) + update(e(t - 9), r(t - 9)) [+ correction]

The pipeline stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - sample times tap, each complex part in carry-save form
   * - 2
     - final add of each complex product part
   * - 3
     - butterfly sums of the main taps and of the derivative taps, in
       carry-save form
   * - 4
     - final add of the sums
   * - 5
     - derivative sum times ``tau`` in carry-save form
   * - 6
     - final add and scaling of the product, rounding constant on the main
       sum
   * - 7
     - main plus derivative, scaling, saturation to 10 bits
   * - 8
     - slicer, error, blind criterion
   * - 9
     - error copy at every tap updater, update terms from the regressor
       line
   * - 10
     - update add and tap register write

The regressor line brings the word of output ``t`` back in stage 7. Its
derivative regressors are formed in stages 7 and 8, so the update terms of
stage 9 meet their error in stage 10.

The unit test in ``tests/unit/partition`` runs the RTL against the model
and checks the loop length at the ports:

.. code-block:: text

   python3 tests/unit/partition/run_partition_test.py --main-taps 2 3 4
