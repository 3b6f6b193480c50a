Release attempt of 1.3
======================

Run 27 was meant as the release run of 1.3 and is not one. Its last start is
``make backend THREADS=12`` in a clean clone of c1d105e with an empty build
folder, at 19:21, followed by ``make signoff THREADS=12`` in the same clone.
It carries run 26's antenna sink buffers (global route) and decoder
branches (tree stage), the clock skew round's 0.53 ns target, and the ECO
fixes that its first attempt called for (below). Its clock skew round had not
yet the delay stages that 13cda92 adds after it, so its tree check fails on
the decoder's skew; sign-off's DRC found four ``npc.2`` markers where an
``and2_0`` abuts a ``decap_12``; and the views were not committed, so
sign-off's ``rebuilt`` check fails too. Release 1.3 is not cut. Main leaves
``decap_12`` out of the decap cells since (below); a release run of main
from an empty folder is the next step.

First attempt
-------------

The first start, at 17:52 at f6c1e55, was stopped in synthesis to take in
499b77e, which numbers antenna repair's diodes again at the end of global
route. The second, at 17:52 at 499b77e, was stopped in global route at
18:11, once build T2 had shown the late chains' buffer on the gate's net to
be worse (run 26). The third, at 18:11 at f261bd6, ran without a stop
through its functional ECO round:

.. code-block:: text

   1_synth.v: done in 33 s
   4_1_global.odb: done in 279 s
   6_cts.odb: done in 272 s
   7_grt.odb: done in 596 s
   8_route.odb: done in 1022 s
   final.odb: done in 86 s
   eco.txt: done in 339 s

Its tree stage read the decoder at 3.418 ns and 0.551 ns on placement
estimates, as build T. Global route ended with 46,482 cells, 1,757 diodes
and 552,711 um2, setup +0.695 ns and hold +0.050 ns; detailed route with
46,652 cells, 1,927 diodes and 553,137 um2, no router violation and 3
antenna nets. Finishing read setup +1.039 ns, hold -0.092 ns, 89 slew pins,
5 load misses and 3 antenna nets. The ECO round then stopped in its antenna
round:

.. code-block:: text

   ring: 10 delay stages, 7 taken out; ring mean 4.761 ns against the fast domains' 3.045 ns
   slew: 163 pins over the limit less 15% at ss, on 24 nets
   slew: 55 repeaters added
   global route overflow: 2
   antenna nets after routing: 9, 7 of them rerouted
   the round's detailed route failed (DRT-0352), final.odb left as it was

The make was stopped there, since sign-off would have failed on the misses
that finishing left.

ECO rounds on a copy (build E)
------------------------------

Build E is a copy of the first attempt's build after finishing. On it:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Round (flow's extraction)
     - Setup (ns)
     - Hold (ns)
     - Slew pins
     - Load misses
     - Antenna nets
   * - input (finishing)
     - +1.039
     - -0.092
     - 89
     - 5
     - 3
   * - 1, with ``repair_antennas -allow_congestion`` (10 threads)
     - +1.039
     - +0.054
     - 7
     - 2
     - 0
   * - 2, on round 1's result (12 threads)
     - +1.039
     - +0.054
     - 3
     - 1
     - 0
   * - 3, on round 2's result (12 threads)
     - +1.039
     - +0.054
     - 0
     - 0
     - 0

Round 1 added 55 repeaters on 24 nets, 3 diodes, and took 7 of the ring's
10 delay stages out; its antenna rounds went from 9 nets to 1 and then none.
The misses it left lay on nets that it had rerouted in the channel between
the RAM rows: a ``mux4_4`` 260 um from its load drove 0.50 pF there. Rounds
2 and 3 added 5 and 2 repeaters. Hence c1d105e: the antenna rounds of all
three ECO rounds allow the congestion, and the functional round runs again
on its own result, in a new session, up to ``ECO_ROUNDS`` (3) rounds.

The run
-------

The last start ran from 19:21 to 20:40 without a stop (``make backend``),
at c1d105e, and every stage up to finishing gave the first attempt's
figures again. Its functional round ran three times, in new sessions, as
on build E, and ended with no slew, load, antenna or router miss.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Stage
     - Time (s)
     - Result (flow's figures)
   * - synthesis
     - 33
     - 38,380 cells, 9,449 flops
   * - floorplan, grid, global placement, placement
     - 320
     - 
   * - scan
     - 14
     - 42,104 cells, 481,243 um2
   * - tree
     - 291
     - 44,151 cells, 529,142 um2; decoder 3.418 / 0.551 ns, sample 3.029 /
       0.403 ns on placement estimates (tree check)
   * - global route
     - 619
     - overflow 0; three passes of sink buffers (327, 99 and 56 added;
       213, 248 and 202 repeaters sized up); 46,482 cells, 1,757 diodes,
       552,711 um2; setup +0.695 ns, hold +0.050 ns
   * - detailed route
     - 1,143
     - 0 router violations, 3 antenna nets; 46,652 cells, 1,927 diodes,
       553,137 um2
   * - finish
     - 96
     - setup +1.039 ns, hold -0.092 ns, 89 slew pins, 5 load misses
   * - functional ECO round, three rounds
     - 1,395
     - round 1: 55 repeaters, 3 diodes, 7 of 10 ring stages out, overflow 2,
       antenna nets 9, 1, 0; slew 7, load 2, hold +0.054 ns. Round 2: 5
       repeaters; slew 3, load 1. Round 3: 2 repeaters; no miss, setup
       +1.039 ns, hold +0.054 ns
   * - clock skew round
     - 377
     - 26 leaves swapped; decoder 2.806 to 3.446 ns before, 2.815 to
       3.446 ns (0.631 ns) after; sample 0.480 ns, ring 0.144 ns; hold
       +0.046 ns
   * - shift-mode round
     - 49
     - nothing to fix (shift hold +0.050 ns)
   * - views and picture
     - 197
     - one session a corner and a mode

The final layout holds 46,743 cells, 1,958 of them diodes (88 of those at
satellite buffers), in 553,802 um2 of cells. Detailed route laid
1.093 m of signal wire on met1, 0.920 m on met2, 0.659 m on met3 and
0.220 m on met4 (router log).

.. image:: ../doc/images/run27.png

The picture (``flow/scripts/backend_picture.tcl``) shows the channel
between the RAM rows, where the ECO round's repeaters and the nets that it
rerouted lie.

Sign-off
--------

``make signoff THREADS=12`` on that build, from 20:40 to 21:23 (2,577 s,
the own checks included), with the views not committed:

.. code-block:: text

   SIGNOFF FAIL cmmb_sync (not signed off): 29 passed; failed: drc, rebuilt; not applicable: frozen, levels, record

* ``rebuilt`` failed because the committed views are release 1.2's.
* ``drc`` failed on four ``npc.2`` markers (nitride poly cut spacing,
  0.27 um), at (1645.04, 1910.96), (1454.14, 1758.64), (44.70, 1679.44) and
  (1670.34, 893.68) um. A probe of the final database found the same pair
  at each: an ``and2_0`` with a ``decap_12`` abutting its left edge
  (``u_sample.u_pilot.g1602``, ``g959``, ``u_power.g143`` and
  ``u_decoder.u_decoder.g750``). The area-mapped netlist has 352
  ``and2_0``; release 1.2's delay-mapped netlist had none on its final
  layout. The flow pads only ``conb_1`` for this rule. This is open.
* Every other check passed: lock, design, size (36,790 logic cells against
  76,000 planned), structure, equiv, bench, coverage (lines 99.43%, branches
  98.56%), antenna, gatesim, crossings, placement, grid, power, macros,
  parasitics, electrical (46 of 46), slack (111 of 111), mutants (90.0% of
  all, 100% of control), corners, ir, clocks (49 of 49), constrained,
  exceptions, sdc, rtl, routing, lvs (10 of 10), goals and faults (3 of 3).
  DRC took 1,917 s and LVS 1,008 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 24 (release 1.2)
     - Run 27
   * - Cells after synthesis
     - 57,579
     - 38,380
   * - Cells on the final layout, diodes among them
     - 75,657, 9,747
     - 46,743, 1,958
   * - Cell area (um\ :sup:`2`)
     - 619,607
     - 553,802
   * - Signal wire met1 / met2 / met3 / met4 (m)
     - 1.389 / 1.085 / 0.652 / 0.190 (router log)
     - 1.086 / 0.911 / 0.656 / 0.219
   * - Power at ss on the workload (mW, estimate)
     - 137.0
     - 116.37
   * - RAMs / clock tree / registers / combinational (mW)
     - 85.8 / 17.9 / 21.4 / 11.9
     - 85.77 / 10.03 / 10.14 / 10.43
   * - Logic and clock (mW)
     - 51.2
     - 30.6
   * - Setup, func at ss (ns, estimate)
     - +0.841
     - +1.039 (sample-stopped +1.100, decoder-stopped +1.039, both
       stopped +7.744, shift +8.328)
   * - Hold, worst mode at ff (ns)
     - +0.051 (shift)
     - +0.061 (func), shift +0.069
   * - IR drop on vccd1
     - 0.0565%
     - 0.0538% (0.86 mV)
   * - Worst clock-path slew at tt (ps)
     - 128
     - 132
   * - Mutants, all and control
     - 86.7%, 100%
     - 90.0%, 100%

The flow's figures per domain at the end of finishing (``final_timing.txt``,
func at ss): setup +1.039 ns in the sample domain and +1.099 ns in the
decoder's.

Own checks
----------

``make own-checks`` on the same build (run beside sign-off, into a folder of
its own):

.. code-block:: text

   SCAN PASS
   XPROP PASS
     Insertion delay, ss   3.055 ns   3.500 ns  pass   (sample)
     Skew, ss              0.480 ns   0.600 ns  pass
     Insertion delay, ss   3.446 ns   3.500 ns  pass   (decoder)
     Skew, ss              0.631 ns   0.600 ns  FAIL
     Insertion delay, ss   3.046 ns   3.500 ns  pass   (ring)
     Skew, ss              0.144 ns   0.600 ns  pass
   CLOCK TREE FAIL
   RESET ASSERTION PASS
   floorplan check: all passed
   VIEWS READBACK PASS

and every bad input failed as it must. The reset-assertion check read
+0.53 ns to ``est_`` (``est_timing[11]``), +0.64 ns to ``byte_``
(``byte_last``) and +0.852 ns to ``sb_`` (``sb_req_addr[2]``) at ss, against
+0.387, +0.389 and +0.911 ns in run 24. Reset release reached every flop
within 3.429 ns (sample), 4.087 ns (decoder) and 0.711 ns (ring).

Build E2 is build E after the clock skew round of 13cda92 (delay stages, in
passes), run on its result after its own clock skew and shift-mode rounds:
there the tree check read the decoder at 3.446 ns and 0.530 ns and passed
(CLOCK TREE PASS), with no router or antenna violation. It is a copy, not a
run of the flow in order.

Sign-off's timing scripts were read again for the project's ``tool:`` row:
sign-off 1.6d still turns recovery and removal checks on
(``sta::set_recovery_removal_checks_enabled 1``) and leaves the preset and
clear arcs at OpenSTA's default, off, so the row stands.

What stays open
---------------

* ``npc.2`` between ``and2_0`` and an abutting ``decap_12`` (above). A
  probe in KLayout then abutted each decap cell with each cell of run 25
  build B's layout, on both sides, and merged their nitride poly cut: only
  ``decap_12`` left of ``and2_0`` broke the rule, since ``decap_12``'s cut
  reaches its right edge up to 1.475 um and ``and2_0``'s has a step from
  0.16 um inside its left edge up to 1.9 um. Main leaves ``decap_12`` out of
  the decap cells since (flow/backend.mk); no run has used that yet.
* The release run of 1.3, from an empty folder.
* The decoder's insertion delay at 3.446 ns keeps 54 ps of margin, against
  the 50 ps asked for; its latest registers are on satellite 15 and the late
  chains' buffer.
* The channel between the RAM rows, where the ECO round's repeaters were
  routed round it and needed three rounds.
