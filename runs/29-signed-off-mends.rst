Sign-off of the mended layout
=============================

Run 29 takes run 28's routed layout of the two RTL mends (2f23802, dd6ace3)
to sign-off. Run 28 failed sign-off on seven open nets of the clock skew
round's delay stages (run 28's record). Run 29 mends the round, runs the
finish stage, the functional ECO round and the clock skew round again on
run 28's detailed route, in run 28's build folder and clone, and signs the
result off.

Stages
------

The clone was brought to ac7c360 plus the round's first mend (11cf42a). The
finish stage and the functional round were run again from run 28's
``8_route.odb`` (``make eco THREADS=12``, 14:18 to 14:41):

.. code-block:: text

   final.odb: done in 117 s
   eco.txt: done in 1335 s

The functional round's report ends as run 28's did: setup +0.334 ns, hold
+0.054 ns, no slew, load, antenna or router miss, result kept.

Clock skew round
----------------

**Opens (11cf42a).** The round split, swapped and inserted its delay stages
first, and started ``global_route -start_incremental`` only after them, so
the incremental router never saw the new cells and nets, and seven of the
13 delay stages' output nets got no guide and no wire. Fill removal and
``-start_incremental`` now come ahead of the first edit, as in the
functional round. The round also lists each pin of its nets that its net's
wire does not reach (``flow/scripts/wire_reach.tcl``) and keeps no result
with such a pin. On run 28's final layout that list holds the 14 pins of
the seven nets and no pin of any other net (45,356 signal nets, 7 s).

The first round at 11cf42a routed every net (33 nets, no pin unreached) and
was refused as worse than its input:

.. code-block:: text

   decoder before: earliest 2.871 latest 3.462 skew 0.591 ns
   decoder after: earliest 2.934 latest 3.534 skew 0.601 ns
   worse than the input: {decoder tree}; result left in eco_clock.odb, final.odb left as it was

A probe on ``eco_clock.odb`` and on the input, with the round's measure,
found the RAM clock pins ``g_ram[0]`` and ``g_ram[2]`` ``clk1`` latest at
3.533 and 3.534 ns (3.478 ns on the input). They hang on satellite 12's
leaves 1 and 2, which the split had moved to its copy. The copy's net had no
parasitics before routing, so the round read those leaves at 2.88 ns,
swapped them to ``clkbuf_4`` and gave each a delay stage; once routed, the
copy drove its 15 pins (0.259 pF) at 0.403 ns of slew and 0.664 ns of delay,
and the stages came on top.

**Cells below a split (9244034).** The cells below a kept split, on both
halves, now keep their masters and get no delay stage. The round at
9244034 (``make backend THREADS=12``, 15:08 to 15:20) read:

.. code-block:: text

   cells below the splits, left as they are: 88
   leaves swapped: 9
   leaves delayed: 10
   nets rerouted: 25
   global route overflow: 0
   antenna nets after routing: 1
   antenna nets after round 1: 0
   nets of the round: 27, pins their wires do not reach: 0
   after: setup 0.334 hold 0.050 slew 0 capacitance 0 antennas 0 router 0
   sample after: earliest 2.638 latest 3.155 skew 0.518 ns
   decoder after: earliest 2.934 latest 3.452 skew 0.518 ns
   ring after: earliest 3.100 latest 3.164 skew 0.064 ns
   result kept as final.odb, final.def, final.v, final.gds and final_*.spef

The shift-mode round found nothing to fix. The views and picture were
committed at 9b03c1e.

Results
-------

``make signoff THREADS=12`` at 9b03c1e (15:21 to 16:24), with every stage's
inputs unchanged, ended:

.. code-block:: text

   SIGNOFF PASS cmmb_sync: 31 passed; not applicable: frozen, levels, record
   make signoff: every part passed

Parasitics (3 of 3), routing (6 of 6) and LVS (10 of 10) pass, with DRC
(3 of 3, 2,667 s) and slack (111 of 111). The own checks passed: SCAN,
XPROP, CLOCK TREE (below), RESET ASSERTION (worst slack at ss +0.477 ns from
``rst_sample_n``, +0.745 ns from ``rst_decoder_n``), the floorplan check and
VIEWS READBACK, each bad input failing as it must. Its ``--record`` wrote
``runs/signoff.csv`` (committed at 0284882).

``signoff run signoff/cmmb_sync.toml --release --out
build/signoff-release/cmmb_sync`` at 0284882 on the same build (16:25 to
17:20) ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 437 s
         all 86.667 % (at least 85), 26 of 30 caught
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmmb_sync: 32 passed; not applicable: frozen, levels

At the release the mutant bar counts the locked bench alone: the survivor at
``pilot_search.sv:341``, caught by the pilot stop bench in ``make signoff``
(27 of 30), survives there, as the test plan lists (Verification, Known
misses). CI (``.ci/run`` in a clean clone of 0284882, empty HOME, CI_JOBS=3,
THREADS=3) ended ``ci: 20 passed, 0 failed``.

Tree check at ss (``build/checks/tree/clock_tree_ss.txt``), estimate:

.. code-block:: text

   latency sample 2.6376 3.1552
   latency decoder 2.9339 3.4519
   latency ring 3.1002 3.1641

Before and after
----------------

Sign-off figures unless named; power and the SRAM paths rest on the SRAMs'
typical-only Liberty (estimate).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 24 (release 1.2)
     - Run 29
     - Release 1.3 target
   * - Cells after synthesis
     - 57,579
     - 38,247
     - at most 46,000
   * - Cells on the final layout, diodes among them
     - 75,657, 9,747
     - 46,730, 1,807 (``final.v``)
     - diodes at most 2,000
   * - Cell area
     - 619,607 um2
     - 557,617 um2
     - at most 557,000 um2 (missed by 617 um2, 0.11%)
   * - Signal wire met1 / met2 / met3 / met4
     - 1.389 / 1.085 / 0.652 / 0.190 m
     - 1.093 / 0.925 / 0.656 / 0.224 m
     -
   * - Setup (func, ss) / hold (ff)
     - +0.841 / +0.051 ns
     - +0.333 / +0.050 ns; slack 111 of 111
     - met
   * - Power at ss on the workload, RAMs / the rest (estimate)
     - 137.0 mW, 85.8 / 51.2 mW
     - 116.9 mW, 85.8 / 31.1 mW (clock 10.3, registers 10.2, logic 10.6)
     - at most 127 mW, the rest at most 41 mW
   * - Decoder tree at ss, latest / skew (tree check)
     - 3.471 / 0.534 ns
     - 3.452 / 0.518 ns
     - 50 ps of margin: 82 ps on skew; 48 ps on insertion (missed by 2 ps)
   * - Sample tree at ss, latest / skew (tree check)
     - 3.479 / 0.589 ns
     - 3.155 / 0.518 ns
     - 50 ps of margin (345 and 82 ps)
   * - Clock-path slew at tt
     - 128 ps
     - 131 ps
     - 150 ps
   * - IR drop
     - 0.0565%
     - 0.0538%
     - 3%

Seen and not done
-----------------

* Cell area is 617 um2 (0.11%) over release 1.3's 557,000 um2; no area
  recovery was tried (run 28's record gives where global route's repair
  spent it).
* The decoder's insertion delay keeps 48 ps of margin by the tree check,
  against the 50 ps that release 1.3 asks for. Its latest registers, the
  check-state RAM write address registers, stay on satellite 12's third
  stage after the split.
* Run 29 reran stages in run 28's folder rather than from an empty one: the
  stages before the finish stage are run 28's, built from an empty folder at
  5409ff2, whose flow inputs to those stages equal main's (each stage found
  its inputs' content unchanged).
* The fill removal between detailed route's passes stays slow with the
  router's callbacks on (run 28's record); it was not changed.
