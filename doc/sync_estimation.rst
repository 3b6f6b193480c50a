Sync estimation
===============

The beacon carries two identical copies of a 2,048-sample sync signal. The
correlator multiplies every new sample by the conjugate of the sample 2,048
earlier and sums the products over a sliding window of 2,048 samples. Where
the window covers the second copy exactly, every product is the signal power
turned by the carrier offset, so the window sum peaks there and its angle is
the fractional carrier offset. The peak unit finds the largest window sum,
interpolates its position between window steps and measures its angle. The
model in ``model/sync.py`` computes the same numbers bit for bit.

Correlator
----------

Quantizer
~~~~~~~~~

Each 10-bit component ``x`` is reduced to a 4-bit code ``c = floor(x / 32)``,
saturated to -8 and +7, which keeps bits 8 to 5 of the sample and discards
bits 4 to 0. A code stands for the odd level ``2c + 1`` (-15 to +15), so the
quantizer is a uniform mid-rise quantizer with a step of 32 and no DC bias. It
clips at ±256, which leaves room for an input at about 100 rms per component.

The sync RAM (one ``sram_512x32``) holds one sample per byte, I code in bits
7 to 4 and Q code in bits 3 to 0. Sample position ``p`` (0 to 2,047, counted
from the search start and wrapping) is word ``p / 4``, byte ``p mod 4``. Each
sample is written into its byte on port 0 with a byte mask. Port 1 reads the
next word once every four samples, with the sample at byte 3, so the four old
samples are held in a register before the first of them is overwritten.

Products and sums
~~~~~~~~~~~~~~~~~

With levels ``a + jb`` for sample ``n`` and ``c + jd`` for sample ``n - 2048``,
the product is ``(ac + bd) + j(bc - ad)``. Products are summed exactly, with
these widths:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Quantity
     - Terms
     - Largest magnitude
     - Width (two's complement)
   * - Product, per component
     - 2 level products
     - 450
     - 10 bits
   * - Block sum
     - 64 products
     - 28,800
     - 16 bits
   * - Window sum
     - 32 block sums
     - 921,600
     - 21 bits

The last 32 block sums are kept in a shift register. When a block ends, the
window sum adds the new block sum and subtracts the one that is 32 blocks old,
so the window moves by one block (64 samples) at a time.

Search sequence
~~~~~~~~~~~~~~~

Sample 0 of a search is the first sample whose ``smp_valid`` is high in or
after the cycle in which ``reg_ack`` answers the ``SMP_CTRL.SEARCH`` write.
The history of the last search is never used:

1. Samples 0 to 2,047 are only stored.
2. From sample 2,048 on, every sample gives a product. Block ``j`` holds the
   products of samples ``2048 + 64j`` to ``2111 + 64j``.
3. Window position ``m`` is the sum of blocks ``m`` to ``m + 31``. It pairs
   samples ``64m`` to ``64m + 2047`` with samples ``64m + 2048`` to
   ``64m + 4095``, and is complete with sample ``64m + 4095``.
4. Positions 0 to ``N - 1`` are evaluated, where ``N`` is ``SEARCH_BLOCKS``
   as it was at the start (0 counts as 1). The search window ends with sample
   ``4095 + 64(N - 1)``. Later samples are ignored.

Block sums of an earlier search stay in the shift register but are never
subtracted, because subtraction starts only with block 32.

Peak unit
---------

Magnitude and peak
~~~~~~~~~~~~~~~~~~

The magnitude measure of a window sum is ``|re| + |im|`` (21 bits, unsigned).
Its gain depends on the angle by up to 41%, but the three window sums around a
peak share the angle of the carrier offset, so the gain cancels in the
interpolation. Position 0 always becomes the peak. A later position replaces
it only with a strictly larger magnitude, so the earliest of equal maxima wins.
The unit keeps the peak's magnitude ``y0``, the magnitude ``yl`` of the
position before it, and ``yr`` of the position after it once that arrives.

Interpolation
~~~~~~~~~~~~~

Away from the peak, the window sum falls linearly with the offset, because the
number of matching sample pairs does, so its magnitude is a triangle that is
2,048 samples wide on each side. The fit uses that shape rather than a
parabola, which would pull every estimate towards the block grid. The
correction, in sixteenths of a sample, is

``q = floor(|yr - yl| * 512 / (y0 - min(yl, yr)))``

with the sign of ``yr - yl``. Because ``y0 > yl`` and ``y0 >= yr``, the
divisor is positive and ``q`` is at most 512 (half a block). A restoring
divider gives one quotient bit a cycle and takes 10 cycles. It starts when
``yr`` arrives, so for every peak but one next to the last position it ends
long before the search window does.

A peak on position 0 or ``N - 1`` has only one neighbour inside the window.
It is reported without interpolation and with ``est_sync_edge`` high. For
``N = 1`` and ``N = 2`` every result is an edge result.

Angle
~~~~~

A vectoring CORDIC turns the window sum onto the positive real axis and sums
the angles of its steps. A sum with negative real part is first turned by
half a turn, using the one's complement of both components (an error of one
LSB in 2^20). Then 13 iterations follow, with the arctangent table
``round(atan(2^-i) * 65536 / 2pi)`` for ``i`` = 0 to 12 (8,192 down to 3).
The CORDIC gain of 1.647 grows only ``x``, which is never used, so it needs
no correction. ``x`` and ``y`` are 23 bits wide to hold the growth. The
error against an exact arctangent is below 6 units of 65,536 (0.03°) where
``|re| + |im|`` is at least 32,768, and below 6 + 70,000 / (``|re| + |im|``)
units for smaller sums, because the shifts truncate small components.
Each iteration takes two cycles, a shift and an add, because a 23-bit shifter
and adder in series do not fit one cycle at the slow corner.

The CORDIC runs on every window position when it forms, and the angle of the
current peak is kept, so only the last position's angle can delay a result.

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Value
   * - ``est_timing``
     - ``1024 m0 + q`` (``1024 m0`` for an edge result): the position in
       sixteenths of a sample, counted from sample 0 of the search, of the
       first sample of the beacon's first copy. For a window position ``m0``
       that is sample ``64 m0``.
   * - ``est_frac``
     - Angle of the peak's window sum, a full turn being 65,536. A full turn
       is a carrier offset of 10 MHz / 2,048 = 4,882.8 Hz, and a positive
       angle is a positive offset.
   * - ``est_sync_edge``
     - The peak is on position 0 or ``N - 1``.
   * - ``est_sync_interrupted``
     - ``stop_request`` was high in a cycle from the ``reg_ack`` of the
       ``SEARCH`` write to the cycle before ``est_sync_valid``.

``est_timing`` refers to the first sample of the window rather than its last
so that it fits 20 bits at every ``SEARCH_BLOCKS``. The last sample of
position 1,022 is sample 69,503, beyond the 65,535 that 20 bits with 4
fractional bits can hold, whereas its first sample is 65,408.

Latency
~~~~~~~

``est_sync_valid`` is high in the 33rd cycle after the cycle in which
``smp_valid`` brings the window's last sample, whatever the peak position.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - ``smp_valid`` with the last sample
   * - 1
     - Sample registered
   * - 2
     - Codes of the new and the old sample
   * - 3
     - Product
   * - 4
     - Block sum
   * - 5
     - Window sum of the last position
   * - 6 to 32
     - CORDIC load and 13 iterations of 2 cycles, in parallel with the
       magnitude, the peak decision (cycle 8) and, for a peak next to the
       last position, the divider (cycles 8 to 18)
   * - 33
     - ``est_sync_valid`` and the four estimates

That leaves 7 cycles of the 40 allowed.

Stops, restarts and resets
--------------------------

The domain drops samples and FFT bins from the cycle in which it sees a stop
request, so that nothing can start a result that the closing gate would
freeze on the port. A computation already in progress finishes, and ``idle``
rises one cycle after the peak unit and the pilot search are quiet and no
result pulse is on the port. Samples that arrive while a stop is requested or
while the clock is stopped are not seen at all, so a stop during a search
shifts the sample numbering. Such a result carries ``est_sync_interrupted``.

Writing ``SEARCH`` during a search or during the computation after it starts
a new search and drops everything in flight, so the earlier search gives no
result. A result already in the ``reg_ack`` cycle of that write still belongs
to the earlier search. A reset of the sample domain also ends a search without
a result. The estimates then read 0.

``SMP_CTRL.SEARCH`` reads 1 from the ``reg_ack`` cycle of the write to the
cycle of ``est_sync_valid``. The ``EST_`` registers change with
``est_sync_valid``.
A register read returns the value of the ``reg_req`` cycle.

Timing accuracy
---------------

The model's beacon generator (``make_beacon``) puts random QPSK copies after
a noise-only lead-in, followed by other random QPSK, with a carrier offset and
white noise, at about 100 rms per component. With ``SEARCH_BLOCKS`` = 32, a
random lead-in and a random offset, 100 searches per row give
(``python3 -m model.sync --accuracy 100 --snr S``):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - SNR
     - Timing mean
     - Timing rms
     - Timing max
     - Angle rms
   * - 20 dB
     - 0.23 samples
     - 3.5 samples
     - 12.0 samples
     - 0.0019 turn
   * - 10 dB
     - 0.19 samples
     - 3.6 samples
     - 15.9 samples
     - 0.0014 turn
   * - 0 dB
     - 0.37 samples
     - 9.2 samples
     - 35.3 samples
     - 0.0046 turn

Above about 10 dB the timing error hardly depends on the SNR. It comes from
the data on either side of the beacon, whose products add a random part that
grows with the distance from the peak, and not from the interpolation, which
is exact for a noiseless triangle.

Model
-----

``model/sync.py`` uses the Python 3.11 standard library only.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Function
     - Returns
   * - ``estimate(samples, search_blocks)``
     - ``timing``, ``frac`` (signed), ``edge`` and ``position`` for a list of
       ``(i, q)`` samples, sample 0 first
   * - ``window_sums(samples, search_blocks)``
     - The complex window sum at every position
   * - ``search_length(search_blocks)``
     - The number of samples a search takes
   * - ``cordic_angle(re, im)``
     - The angle that the hardware gives for one window sum
   * - ``make_beacon(seed, lead_in, tail, frac_turns, snr_db, amplitude)``
     - A test beacon of 10-bit samples, the first copy starting at sample
       ``lead_in``

``python3 -m model.sync --selftest`` checks the quantizer, the CORDIC against
``atan2`` and the estimates on beacons at known places.
