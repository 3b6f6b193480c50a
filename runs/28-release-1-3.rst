Release run of 1.3
==================

Run 28 lays out the two RTL mends of release 1.2's design: the ring crossing's
fast half, which a ring reset can no longer make strobe the registers
(2f23802, DR28), and the pilot search's counting of bins lost to a stop
(dd6ace3, DR27). It carries main's flow, without ``decap_12`` among the decap
cells since 79963e9, and the clock skew round's split of a slow tree buffer,
which this run called for (below). It is ``make backend THREADS=12`` in a
clean clone of 5409ff2 with an empty build folder, started at 05:10, then the
clock skew round and the stages after it again at 3bb1305, and ``make signoff
THREADS=12`` at 0be3d36 with every stage's inputs unchanged.

Stages
------

The first pass ran from synthesis to the picture without a stop (05:10 to
07:11):

.. code-block:: text

   1_synth.v: done in 54 s
   4_1_global.odb: done in 468 s
   6_cts.odb: done in 331 s
   7_grt.odb: done in 1001 s
   8_route.odb: done in 1911 s
   final.odb: done in 138 s
   eco.txt: done in 1712 s
   eco_clock.txt: done in 1096 s
   eco_shift.txt: done in 90 s

Global placement ran beside a CI run and took 468 s (run 27: 264 s).
Detailed route took 1,911 s against run 27's 1,143 s: its first pass left 49
antenna nets (run 27: 3), and removing the fill between its two passes took
about 15 minutes, one ``dbInst_destroy`` at a time with the router's callbacks
on 442,985 filler instances, since ``decap_8`` now fills what ``decap_12``
did. The functional ECO round ran twice and left no slew, load, antenna or
router miss.

Global route read setup at -0.385 ns before its repair and -0.096 ns after
it, on the pilot search's score adders (``window[53]`` to ``score_carry[11]``,
a ripple of ten ``maj3_1`` in the area-mapped unit, with the window's gated
clock 0.535 ns later than the carry gate's). Detailed routing and extraction
brought it to +0.334 ns after finishing.

Decoder tree
------------

The finished layout clocked the decoder's latest registers, the check-state
RAM write registers, at 3.513 ns at ss behind satellite 12's third stage,
which drove its leaves with 0.354 pF at 0.54 ns of slew and 0.668 ns of delay
(``eco_clock.txt``). The first pass's clock skew round then swapped 31 leaves
and delayed 35, and the tree check read the decoder at 3.513 ns and 0.528 ns:
CLOCK TREE FAIL on the insertion delay, against 3.5 ns.

The round now splits the slowest buffer on the way to the latest registers
(Clock skew round in Back end). Three trials led to the rule:

* On a copy of the first pass's layout, the buffer with the most loads was
  split, satellite 12's leaf 7, which added a load to the slow stage above it:
  the decoder's latest register moved from 3.513 to 3.556 ns.
* At ef7195f's successor (2e5da2f), the third stage was split with the copy
  at the centre of its loads, run from the functional round's result (finish
  and the functional round were run again for it, and gave the same figures,
  557,682 um2 and hold +0.054 ns). The estimate before routing read 3.462
  ns, but after routing the copy's input wire hung on the second stage and
  the decoder read 3.605 ns and 0.672 ns. The round kept its input, as its
  new rule asks.
* At 3bb1305 the copy stands beside the original. After routing the round
  read the decoder at 2.933 to 3.481 ns (0.547 ns of skew) with 12 swaps and
  13 delay stages, hold +0.050 ns, no antenna or router miss, and kept it:

.. code-block:: text

   decoder latest 3.513 ns at u_decoder.u_decoder.u_check_state.write_address[0][5]$_DFF_P_/CLK:
     decoder_clk_satellite12_stage3 (0.540 ns of slew) splits 4 of its 9 loads to
     decoder_clk_satellite12_stage3_split, latest 3.462 ns ... before routing
   decoder_clk_satellite12_stage3: split kept, hold 0.218 ns from the registers below it
   decoder after: earliest 2.933 latest 3.481 skew 0.547 ns

A run without the split at the same input (``nosplit``, a branch that is not
on main) was kept beside it as a fallback and not used.

Results
-------

``make signoff THREADS=12`` (started 09:15) ran sign-off on the kept layout.
It passed lock, design, size, structure, equiv, bench,
coverage, antenna, gatesim, crossings, grid, macros, mutants, power,
placement, electrical, slack (111 of 111), corners, ir, clocks, constrained,
exceptions, sdc, rtl and rebuilt, and failed three checks on one cause:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail ss_100C_1v60: 7 of 45344 loaded nets have no or partial parasitics (unrouted or open?):
         clkbuf_leaf_15_decoder_clk_eco_delay_net21422, ... and 2 more
   FAIL  routing      5 of 6 items passed
         fail opens: 7 of 45356 signal nets open: clkbuf_leaf_15_decoder_clk_eco_delay_net21422
         (clkbuf_leaf_15_decoder_clk_eco_delay21422/X on li1 ... does not reach clkbuf_leaf_15_decoder_clk/A), ...
   FAIL  lvs          9 of 10 items passed
         fail opens: 7 opens: decoder_clk_satellite12_leaf4_eco_delay_net21429 is in 2 pieces, ...

Seven of the clock skew round's 13 delay stages are not joined to their
leaves: the net from the stage's output to the leaf's input has no wire, or
one that does not reach the pin. A read of the final database shows the
seven nets without a wire and the other six with one. The round's own
figures and the tree figures above were therefore timed with those seven
nets open, and are not to be trusted for the leaves behind them. Main's
clock skew round has carried the delay stages since 13cda92; run 27's
layout did not use them, and its copy E2 was not run through sign-off, so
this is their first sign-off. The cause is not found: the round inserts the
stages before ``global_route -start_incremental``, whereas the functional
round edits after it, and a probe that reconnected the seven nets after
``-start_incremental`` was stopped unfinished at the landing time. DRC then passed (3 of 3 items), so run 27's ``npc.2`` markers are gone without
``decap_12``. Sign-off ended ``SIGNOFF FAIL cmmb_sync (not signed off): 28
passed; failed: routing, lvs, parasitics``. SCAN, XPROP and CLOCK TREE passed
(decoder 3.481 / 0.547 ns with the seven nets open); the make was stopped for
landing while the reset assertion check ran.

CI (``.ci/run`` in a clean clone of 0be3d36, empty HOME, CI_JOBS=2,
THREADS=2) ended ``ci: 20 passed, 0 failed``.

Before and after
----------------

Flow figures (the flow's extraction) unless named; the SRAM paths rest on
typical-only Liberty (estimate).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 24 (release 1.2)
     - Run 28
   * - Cells after synthesis
     - 57,579
     - 38,257
   * - Cells on the final layout, diodes among them
     - 75,657, 9,747
     - 46,744, 1,818
   * - Cell area
     - 619,607 um2
     - 557,607 um2
   * - Signal wire met1 / met2 / met3 / met4 (router, clock skew round)
     - 1.389 / 1.085 / 0.652 / 0.190 m
     - 1.093 / 0.925 / 0.657 / 0.225 m
   * - Setup (func, ss) / hold (ff), flow
     - +0.841 / +0.051 ns (sign-off)
     - +0.334 / +0.050 ns; sign-off's slack check passed 111 of 111
   * - Decoder tree, latest / skew at ss (round's measure, seven nets open)
     - 3.471 / 0.534 ns (tree check)
     - 3.481 / 0.547 ns
   * - Sample tree, latest / skew at ss
     - 3.479 / 0.589 ns (tree check)
     - 3.155 / 0.518 ns
   * - Stages to the views (first pass)
     - 2 h 51 min
     - 2 h 1 min

Seen and not done
-----------------

* Cell area is 557,607 um2, 607 um2 (0.1%) over the 557,000 um2 that
  release 1.3's targets set. Global route's repair took 3,770 um2 more than
  run 27's, most of it slew repair (2,007 cells resized, 217 buffers) and the
  setup repair of the pilot search's score adders, which lost slack to the
  changed unit's mapping. No area recovery was tried.
* The decoder's insertion delay keeps 19 ps of margin on the round's measure,
  against the 50 ps that release 1.3 asks for.
* The fill removal between detailed route's passes is slow with the router's
  callbacks on; it was not changed.
