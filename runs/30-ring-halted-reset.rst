Layout of the halted-clock ring fix
===================================

Run 30 lays out the fix of DR29 in the design review (440a036) from an
empty build folder and signs it off. After a ring reset with a fast clock
halted, the first access that the node sent to that domain was never taken
by the fast half of the crossing, so it never ended. The node then answered
BUSY to every later access to the domain and never raised ``closed``, and
the domain never acknowledged a stop. The fast half's request copy
(``request_taken``) now loads 0 on its clock until ``ring_ready`` rises, so
it leaves the ring reset equal to the node's cleared toggle. No ECO or metal
patch was made: the fix is in this new layout.

Fix and tests
-------------

The copy had no reset, so it held its value from before the ring reset. With
an odd number of accesses since the last ring reset, it already equalled the
node's new toggle and no request was seen. With an even number, the change
showed for one edge before ``ring_ready`` rose and was dropped. The load of 0
is synchronous, so the skewed clears that DR28 removed cannot return.

The ring halted reset bench (``tests/bench/ring_halted_reset_tb.sv``, ``make
check-ring-halted``, also sign-off's extra bench) resets the ring while one
fast clock is held low or high, after an even or an odd number of accesses,
in each domain. It passes its eight runs on 440a036. ``make
check-ring-halted-bad`` runs it on 044fe13's fast half, where every run
hangs:

.. code-block:: text

   BENCH FAIL at 15930.587 ns: hang: DEC_SCRATCH write after the read answered BUSY
   BENCH FAIL at 17230.587 ns: hang: DEC_SCRATCH read after the write answered BUSY
   BENCH FAIL at 22230.587 ns: hang: pm_decoder_stop_ack still low 5000 ns after the request
   check-ring-halted-bad: the old fast half hangs in all 8 runs, as it must

``make check-ring-reset`` still passes on the fixed half (3,030 trials a
case, 0 faults). CI at 34cd4a4 (``.ci/run`` in a clean clone, empty HOME,
CI_JOBS=3, THREADS=3) ended ``ci: 22 passed, 0 failed``.

Stages
------

``make backend THREADS=12`` in a clean clone of 440a036 with an empty build
folder (19:20 to 20:51):

.. code-block:: text

   1_synth.v: done in 38 s
   4_1_global.odb: done in 337 s
   6_cts.odb: done in 374 s
   7_grt.odb: done in 1059 s
   8_route.odb: done in 1426 s
   final.odb: done in 104 s
   eco.txt: done in 1059 s
   eco_clock.txt: done in 394 s

Synthesis gave 38,259 cells (9,482 flops), 12 more than run 28's.
Global route ended with no overflow and setup at -0.171 ns, detailed route
with no router violation and five antenna nets, and the finish stage at
+0.282 ns of setup and +0.032 ns of hold. The functional ECO round took
setup, slew, load and antenna misses to none in two rounds, with hold at
+0.056 ns.

Clock skew round
----------------

The round's first pass left the decoder's latest register over the
specification's 3.5 ns:

.. code-block:: text

   decoder latest 3.549 ns at u_decoder.u_decoder.u_posterior.write_data[1][16]$_SDFF_PP0_/CLK: decoder_clk_satellite7_stage3 (0.450 ns of slew) splits 2 of its 5 loads to decoder_clk_satellite7_stage3_split
   decoder after: earliest 2.975 latest 3.539 skew 0.565 ns

Satellite 7's third stage drives a leaf beside it with 11 posterior
registers, two leaves about 300 and 390 um west and two RAM leaves 1 mm
away, next to the ``clk1`` pins of posterior RAMs 1 and 3. The split cut the
loads at the median of their widest axis and moved the two west leaves, so
the original kept the near leaf and both far ones, and the RAM pins came
last at 3.539 ns. A probe on that layout with placement parasitics, which
read those pins at 3.697 ns, compared four edits:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Edit
     - RAM pins (ns)
     - Latest (ns)
   * - None
     - 3.697
     - 3.722
   * - The two far leaves alone on the copy beside the stage
     - 3.548
     - 3.548
   * - The same, the copy moved 0.5 mm towards them
     - 3.544
     - 3.546
   * - The two far leaves on satellite 5's third stage
     - 3.377
     - 3.661
   * - A new buffer between satellite 5's third stage and the far leaves
     - 3.591
     - 3.591

The split now moves the half of the loads farthest from the buffer
(6718537). The second pass, from the finish stage again, read the RAM pins
at 3.390 ns, but the near leaves' registers came last at 3.503 ns: the far
leaves' antenna diodes had stayed on the original's net, which so stayed
1 mm long and was driven at 0.38 ns of slew. Each diode now goes with the
load nearest to it (91807ce). The third pass, again from the finish stage
(21:30 to 21:59), read:

.. code-block:: text

   decoder latest 3.549 ns at u_decoder.u_decoder.u_posterior.write_data[1][16]$_SDFF_PP0_/CLK: decoder_clk_satellite7_stage3 (0.450 ns of slew) splits 2 of its 5 loads and 2 diodes to decoder_clk_satellite7_stage3_split, latest 3.521 ns at u_decoder.u_decoder.u_posterior.write_data[1][16]$_SDFF_PP0_/CLK before routing
   decoder_clk_satellite7_stage3: split kept, hold 7.050 ns from the registers below it
   leaves swapped: 43
   leaves delayed: 46
   nets of the round: 107, pins their wires do not reach: 0
   after: setup 0.2822515554612437 hold 0.05626255017432413 slew 0 capacitance 0 antennas 0 router 0
   sample after: earliest 2.604 latest 3.104 skew 0.500 ns
   decoder after: earliest 2.975 latest 3.448 skew 0.473 ns
   ring after: earliest 2.944 latest 3.075 skew 0.132 ns

The shift-mode round found nothing to fix. The views and picture were
committed at 1f00577.

Results
-------

``make signoff THREADS=12`` at 1f00577 (22:00 to 00:58; DRC 2,040 s) ended:

.. code-block:: text

   SIGNOFF PASS cmmb_sync: 31 passed; not applicable: frozen, levels, record
   make signoff: every part passed

Slack passed 111 of 111 items (setup +0.280 ns, hold +0.054 ns), LVS 10 of
10, DRC 3 of 3. The own checks passed: SCAN, XPROP, CLOCK TREE, RESET
ASSERTION (worst slack at ss +0.368 ns from ``rst_sample_n``, +0.666 ns
from ``rst_decoder_n``), the floorplan check and VIEWS READBACK, each bad
input failing. Its ``--record`` wrote ``runs/signoff.csv``. Tree check at
ss (estimate):

.. code-block:: text

   latency sample 2.6039 3.1042
   latency decoder 2.9746 3.4476
   latency ring 2.9436 3.0753

The ``--release`` run was not made: the session's time ran out.

Before and after
----------------

Sign-off figures unless named (power and RAM paths are estimates).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 29
     - Run 30
   * - Cell area, cells, diodes
     - 557,617 um2, 46,730, 1,807
     - 557,173 um2, 46,619, 1,726
   * - Setup / hold
     - +0.333 / +0.050 ns
     - +0.280 / +0.054 ns
   * - Power at ss on the workload
     - 116.9 mW
     - 116.6 mW
   * - Decoder tree, latest / skew (tree check)
     - 3.452 / 0.518 ns
     - 3.448 / 0.473 ns
   * - Sample tree, latest / skew (tree check)
     - 3.155 / 0.518 ns
     - 3.104 / 0.500 ns

Seen and not done
-----------------

* ``signoff run --release`` was not run on this layout, and CI was not run
  on the final commit (last CI: 34cd4a4, 22 passed).
* The README's targets table, the integration notes' insertion, drop and
  view read-back figures and the pending row's figures still give run 29's
  or run 24's layout; ``make insertion-report`` was not run on run 30.
* Each clock skew round pass ran the functional ECO round again (about 17
  minutes), since the round overwrites the only copy of its input.
* Cell area is 173 um2 over release 1.3's 557,000 um2; not worked on.

Rebuild at 4f7637a
------------------

The build folder of run 30 was not kept, so the layout was built again to
measure the hand-off figures that its sign-off had not been read for. ``make
backend THREADS=12`` in a clean clone of 4f7637a with an empty build folder
(03:29 to 05:08 on 2026-12-29) repeated run 30's stages: 38,259 cells after
synthesis, -0.171 ns of setup at global route, +0.282 / +0.032 ns at the
finish stage, and the same clock skew round:

.. code-block:: text

   7_grt.odb: done in 933 s
   8_route.odb: done in 1637 s
   eco.txt: done in 1245 s
   eco_clock.txt: done in 418 s
   eco_clock: after setup 0.2822515554612437 hold 0.05626255017432413 slew 0 capacitance 0 antennas 0 router 0

The LEF and the three Liberty views equal the committed ones (1f00577) byte
for byte (``cmp``). ``make signoff THREADS=12`` on that build (05:09 to
06:13; DRC 2,941 s) ended ``SIGNOFF PASS cmmb_sync: 31 passed; not
applicable: frozen, levels, record`` and ``make signoff: every part
passed``, and its ``--record`` left ``runs/signoff.csv`` unchanged. The
README's targets table, the integration notes and the pending list's
``reset_to_output`` row now give the figures of this run, among them:

.. code-block:: text

   make insertion-report
   ss_100C_1v60 clk_sample pins 4686 min 2.604 mean 2.819 max 3.104 ns
   ss_100C_1v60 clk_decoder pins 4589 min 2.975 mean 3.125 max 3.448 ns
   ss_100C_1v60 clk_ring pins 227 min 2.944 mean 3.054 max 3.075 ns
   ff_n40C_1v95 clk_sample pins 4686 min 0.931 mean 1.022 max 1.139 ns
   ff_n40C_1v95 clk_decoder pins 4589 min 1.068 mean 1.138 max 1.266 ns
   ff_n40C_1v95 clk_ring pins 227 min 1.074 mean 1.126 max 1.136 ns

   views read-back (make signoff)
   Corner         Compared  Inputs (ns) Outputs (ns)  Worst output       Earliest output, not judged (ns)
   ss_100C_1v60        273      +0.0000      -0.1301  ring_out_data[3]   +2.617
   tt_025C_1v80        273      -0.0000      -0.0811  byte_data[3]       +1.387
   ff_n40C_1v95        273      -0.0000      -0.0595  byte_data[3]       +0.890

   reset assertion (make signoff), worst slack at ss over the functional modes
   est_   +0.368 ns  rst_sample_n to est_timing[14]
   byte_  +0.666 ns  rst_decoder_n to byte_data[0]
   sb_    +0.807 ns  rst_decoder_n to sb_req_addr[2]

The last block is a summary of ``build/checks/reset_assertion/*_ss.txt``,
the lowest slack of each output group. Sign-off's timing scripts in this
run set ``sta::set_recovery_removal_checks_enabled 1`` (20 scripts) and
nothing for the preset and clear arcs. No ``--release`` run was made on
this layout.
