Reset split
===========

Run 22 builds the reset split of 9552a5d (each fast reset clears its port
registers over a short branch of its own; the design plan, Reset withdrawal)
from a clean clone with an empty build folder, at 12 threads. It started at
18:52 as ``make backend`` and reached the views at 20:27 (95 minutes, while
run 21's sign-off and ``--release`` shared the machine).

Cause and fix
-------------

The run 20 probe with the clear arcs enabled found 6.08 ns in the block from
``rst_sample_n`` to ``est_timing[16]``: 1.04 ns of buffers from the pin to the
synchronizer by the root gate, 0.54 ns of its clear, 0.80 ns of its scan
multiplexer with 8 loads, 2.10 ns of the domain's reset tree, 1.04 ns of the
register's clear and 0.56 ns of the output buffer, the register up to 1 mm
from its pin. The chip was left 0.12 ns. Each fast reset now splits after the
synchronizer's second stage into the domain's tree and a short branch to the
port registers, through an OR-AND select gate for each, and the synchronizer
and the port registers sit by their pins.

Trials of the change at the clock tree, on the estimated wires, led to the
flow's other fixes before this run:

* The repair sessions bound the assertion's three parts (pin to
  synchronizer, synchronizer to port registers, port registers to pins),
  since the flow's timer leaves the clear arcs off. A scan multiplexer
  (``mux2_8``, 0.71 ns) gave way to the select gate (0.48 ns).
* Removal failed at ff by 0.011 ns at the byte registers by the decoder's
  synchronizer, and by 0.021 ns at domain flops beside it: the synchronizer's
  clock now follows its latest port register (``SYNC_CLOCK_LAG``), and each
  domain's reset tree starts with a ``buf_8``.
* Four decoder satellites behind the chains' shared buffer, which drove 42
  loads (0.25 pF, 0.62 ns), stood 0.2 to 0.3 ns late and put the decoder's
  latest register at 3.794 ns against run 20's 3.630 ns at the same stage.
  Late satellites now move to a buffer of their own (3.595 ns).

Run 22's finished layout then showed one regression: the ring's insertion
delay was 4.936 ns at ss (``check-tree`` on finish's output). The tree stage
had added 11 ring delay stages where run 21 took 3, because its placement
estimate missed the 3 mm wire from the ring's root buffer to its tree, which
repair buffered later. 6128676 lets the ECO round take out the stages by
which the ring stands after the fast domains' mean on the extracted wires.
The make was restarted from finish (``final.odb.hash`` removed, so that the
round starts from finish's own database) at 6128676, and the round took out 8
stages of 0.227 ns. 267fb37 then committed the views and picture, and ``make
signoff THREADS=12`` ran on the same build, every stage finding its inputs
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 21 (release 1.1)
     - Run 22
     - Target
   * - Block share, ``rst_sample_n`` to ``est_``, ss
     - 6.08 ns (probe)
     - 3.005 ns
     - 3.325 ns
   * - Block share, ``rst_decoder_n`` to ``byte_``, ss
     - 5.44 ns (probe)
     - 2.889 ns
     - 3.533 ns
   * - Block share, ``rst_decoder_n`` to ``sb_``, ss
     - 3.98 ns (probe)
     - 3.538 ns
     - 4.833 ns
   * - Insertion delay and skew, sample
     - 3.291, 0.358 ns
     - 3.464, 0.577 ns
     - 3.5, 0.6 ns
   * - Insertion delay and skew, decoder
     - 3.425, 0.564 ns
     - 3.457, 0.522 ns
     - 3.5, 0.6 ns
   * - Insertion delay and skew, ring
     - 2.599, 0.079 ns
     - 3.227, 0.135 ns
     - 3.5, 0.6 ns
   * - Reset release, sample and decoder
     - 3.600, 4.209 ns
     - 4.058, 3.886 ns
     - 6 ns
   * - Cells, diodes
     - 73,116, 7,786
     - 75,253, 9,388
     -

The flow's own stage reports show a setup miss of -0.161 ns after the ECO
round. It is the repair bound from a port register's clock to its pin
(``RESET_OUTPUT_NS``), which the flow sets tighter than the check needs and
sign-off does not read; clock to output of the upsized ``sdfrtp_4`` takes
1.01 ns there, while the clear to output that it stands in for passes.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   41 of 46 items passed, 624 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_decoder.u_decoder.u_check_state.captured[4][15]$_DFF_P_/D 1.001 ns (at most 1)
   FAIL  clocks       44 of 49 items passed, 806 s
           fail slew/func/tt_025C_1v80: 160.09 ps (at most 150), u_decoder_control.u_closed_sync.stage1$_DFF_PN0_/CLK; 9 of 9449 pins over
   SIGNOFF FAIL cmmb_sync (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, levels, record

Each failed check gives the same item in the other four modes. Every other
check passed, among them slack (111 of 111), crossings, equiv, rtl, gatesim,
mutants, antenna, drc (0 markers) and lvs. The mutant check keeps passing,
but draws one new survivor in ``reset_select``, which no bench can catch
(Known misses in the verification plan). The slew pin lies 1 ps over the
limit, on a net that the ECO round's own count on the extracted wires also
leaves at one pin. The worst clock pin's leaf drives five always-on flops of
the decoder spread over 580 um, from the gate's row up to the top channel
below the notch; the other eight pins were not read. Both misses stand in
``signoff/pending`` with these figures. ``--release`` was not run, and
``runs/signoff.csv`` keeps run 20's record, which run 21 repeated.

The project's own checks, as they printed their verdicts:

.. code-block:: text

   SCAN PASS
   XPROP PASS
   CLOCK TREE PASS
   RESET ASSERTION PASS
   floorplan check: all passed
   VIEWS READBACK PASS
   check-scan-bad: the broken chain fails, as it must
   check-xprop-bad: the unreset register fails the run, as it must
   check-tree-bad: the tightened targets fail, as they must
   check-reset-assertion-bad: the oversized share fails, as it must
   check-views-bad: the moved pin fails, as it must
   check-views-bad: the dropped setup arc fails, as it must
   make signoff: FAILED

``make signoff`` fails on sign-off's verdict alone. The reset assertion check
printed, among its 56 rows:

.. code-block:: text

   rst_sample_n -> est_timing[18]  ss  func  arrival 8.75  required 9.07  slack +0.32
   rst_sample_n -> est_int_offset[6]  ff  func  arrival 1.84  required 1.14  slack +0.69
   rst_decoder_n -> byte_valid  ss  func  arrival 8.81  required 9.45  slack +0.64
   rst_decoder_n -> scan_out[3]  ff  func  arrival 1.66  required 1.19  slack +0.47
   rst_ring_n -> ring_out_data[6]  ss  func  arrival 17.83  required 50.36  slack +32.53

Sign-off and the own checks took 73 minutes (20:45 to 21:57).

Next
----

* Split the always-on leaf of the decoder, or keep its flops by the gate, and
  let the ECO round repeat its slew repair on a pin within ``ECO_SLEW_MARGIN``
  of the limit after its hold buffers.
* Count the ring's delay stages at the tree stage on the wire that repair
  adds later, rather than taking them out in the ECO round.
* The sample tree has 36 ps of insertion delay and 23 ps of skew left.

