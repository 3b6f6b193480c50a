Release run of 1.2
==================

Run 24 is the release run of 1.2: ``make signoff THREADS=12`` in a clean
clone of 92cf94f with an empty build folder, started at 05:07. Its make was
stopped once, at the start of the shift-mode ECO round, to take in the clock
skew round (697fb4a) that sign-off on run 23's build had shown to be needed
(below), and was then run on to the end with every earlier stage finding its
inputs unchanged. The RTL and constraints are run 22's and 23's; the flow is
run 23's with the ECO round of 41801bf and the clock skew round.

Sign-off on run 23's build
--------------------------

``make signoff THREADS=12`` on run 23's build (flow at 41801bf; the
shift-mode round, 941 s, and the views ran first) ended:

.. code-block:: text

   SIGNOFF FAIL cmmb_sync (not signed off): 28 passed; failed: clocks, electrical, rebuilt; not applicable: frozen, levels, record

``clocks`` and ``electrical`` failed only because nothing failed under the
two pending slew rows any more, and ``rebuilt`` because the committed views
were still run 22's. Run 22's two misses were closed: no clock pin over
150 ps at tt, no pin over the slew limit. Of the project's own checks, the
tree check failed:

.. code-block:: text

   Skew, ss    0.615 ns   0.600 ns  FAIL  u_sample.u_pilot.window[14][2]$_DFFE_PP_/CLK to u_sample_bridge.reg_wdata[10]$_DFFE_PP_/CLK

The reset-assertion check passed (worst slack +0.387 ns at ss, +0.480 ns at
ff), and so did every other own check and bad input.

A probe traced the two ends. The latest pins, 24 ``u_sample_bridge``
registers on ``clkbuf_leaf_250`` at 3.479 ns, sit behind ``clkbuf_5_1_0``,
which the tree builder placed at (331, 1901) um, north of the sync RAM,
while its nine loads lie south and west of it at y 1,392 to 1,553 um: 0.45 ns
through the buffer and 0.22 ns of wire, with 0.616 ns of slew at the leaves.
The earliest, nine ``u_pilot`` window and score registers on
``clkbuf_leaf_190``, arrive at 2.864 ns. A second probe moved
``clkbuf_5_1_0`` south of the RAM on placement estimates, which route
straight across the RAM: they put the domain's latest arrival 0.165 ns
later, and the move was not taken further. The flow then got a clock skew
round on the routed database (697fb4a, ``doc/backend.rst``, Clock skew
round): early leaves take a smaller clock buffer on their own site.

On run 23's build, at 6 threads, the round swapped 6 leaves in one pass and
read 0.589 ns; a second version with passes added 2 more on the same build.
A sign-off run on that build at 4 threads was stopped before its DRC and
LVS, to leave the cores to run 24; ``clocks`` and ``electrical`` had then
failed only on the pending rows, as above.

The run
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan
     - 771
     - 57,579 cells after synthesis, 9,449 flops
   * - tree
     - 533
     - as run 23
   * - global route
     - 2,624
     - overflow 0
   * - detailed route
     - 2,139
     - 0 router violations
   * - finish
     - 227
     - setup +0.797 ns, hold +0.011 ns, 96 slew pins, 1 antenna net (flow)
   * - functional ECO round
     - 2,019
     - as run 23's round of 41801bf: first session stopped on DRT-1231 at
       ``net20917``, second converged to 0 router violations; 61 repeaters
       on 22 nets, 8 of the ring's 11 delay stages out; antennas 3, 1, 0;
       hold +0.054 ns, no slew or capacitance miss (flow)
   * - clock skew round
     - 497
     - 8 sample leaves swapped (6 to ``clkbuf_8``, 2 to ``clkbuf_4``) in
       two passes; sample skew 0.615 to 0.589 ns at ss, latest 3.479 ns;
       decoder 0.535 ns and ring 0.134 ns, untouched; 11 nets rerouted, 0
       router violations, 0 antenna nets; hold +0.054 ns as before
   * - shift-mode ECO round
     - 1,044
     - shift-mode hold -0.001 to +0.051 ns with 10 cells; antennas 1, 0
   * - views and picture
     - 409
     - one session a corner and a mode

The make was stopped at 07:25, as its shift-mode round began. The stop did
not reach that round's OpenROAD session, which ran on to its end for 906 s.
The make was restarted at 697fb4a at 07:34, so its clock skew round ran
beside the stray session for about six minutes. It had read the functional
round's database (75,646 cells, the functional round's count; the shift-mode
round's result has 75,657) before the stray session wrote its own, and its
result then replaced the stray session's files. The shift-mode round then
ran again on the clock skew round's result. Both clock skew rounds, on run
23's build and here, chose the same 8 leaves and read the same figures.
``make backend`` ended at 08:06; its views and picture were committed
(90b8544), the clone was pulled to that commit, and ``make signoff
THREADS=12`` ran from 08:08 with every stage finding its inputs unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cmmb_sync: 31 passed; not applicable: frozen, levels, record

Every check passed: lock, rebuilt (4 of 4), design, size, structure, bench,
equiv, coverage (lines 99.43%, branches 98.72%), gatesim, antenna, mutants
(86.7% of all, 100% of control), power (136.99 mW at ss, estimate),
crossings, grid, placement, macros, parasitics, electrical (46 of 46), rtl,
slack (111 of 111; setup +0.841 ns, hold +0.051 ns), corners, ir (0.0565%,
0.90 mV), clocks (49 of 49; worst clock-path slew 128 ps at tt), constrained,
exceptions, sdc, routing, lvs (10 of 10), drc (0 markers, 3,620 s), goals
and faults (3 of 3). The sign-off part took 62 minutes. Its ``--record``
wrote ``runs/signoff.csv`` (6f7473b).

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
   make signoff: every part passed

The tree check measured 3.479 and 0.589 ns (sample), 3.471 and 0.534 ns
(decoder) and 3.268 and 0.134 ns (ring) of insertion delay and skew at ss,
and reset release within 4.137, 4.062 and 0.709 ns. The reset-assertion
check, with the chip's 2.5 ns share, read a worst slack at ss of +0.387 ns
to ``est_`` (``est_timing[9]``), +0.389 ns to ``byte_`` (``byte_data[3]``) and
+0.911 ns to ``sb_`` (``sb_req_addr[14]``), the same in every functional
mode, and +0.480 ns or more at ff. The views read-back compared 273 boundary
slacks at each corner: inputs within 0.0001 ns, outputs at most 0.132 ns
(ss), 0.081 ns (tt) and 0.060 ns (ff) later in the model. ``make
insertion-report`` on this build gave the figures of the integration notes
(Clocks). The own checks took 22 minutes after sign-off.

Sign-off's timer was looked at again for the project's ``tool:`` row: the
timing scripts that sign-off 1.6d wrote for this run turn recovery and
removal checks on and leave OpenSTA's preset and clear arcs at their default,
off, so the row stands, with ``make check-reset-assertion`` in its place.

Release bars
------------

``signoff run signoff/cmmb_sync.toml --release --out build/signoff_release`` on
the same build, at 6f7473b (the record committed), from 09:12 to 10:14:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmmb_sync: 32 passed; not applicable: frozen, levels

It refused nothing and failed nothing. It adds the record check, which
compares the build's figures with ``runs/signoff.csv`` (21 of 21 items); the
other 31 checks gave the same items as in ``make signoff`` (drc 3,541 s). The
pending list's project row ``reset_to_output`` was not refused. It ran
beside the last 21 minutes of ``make signoff``'s own checks.

What stays open
---------------

* ``reset_to_output``, the project's own ``tool:`` row: sign-off's timer
  leaves the clear arcs off, and ``make check-reset-assertion`` stands in and
  passes (above).
* The sample domain's clock: 11 ps of skew margin and 21 ps of insertion
  delay margin at ss. The latest leaves sit behind ``clkbuf_5_1_0``, across
  the sync RAM from its loads; the tree stage does not yet move such a
  buffer, and the clock skew round only delays early leaves.
* Four mutants survive sign-off's draw (86.7% against 85%); the test plan
  (Verification, Known misses) gives each and the unit bench that catches
  three of them.
