Release flow built again for its views, and an ECO antenna trial
================================================================

Run 16's build folder was lost with its machine. Run 17 is ``make backend
THREADS=12`` of d2f443f, whose flow is be72d2a's, in a clean clone with an
empty build folder on the new machine: synthesis to the views and the layout
picture, without sign-off. It gave the views and the layout picture that the
release commit carries, since sign-off's rebuilt check holds the committed
LEF and Liberty files equal to a fresh build of the same flow.

Run 17 repeated run 16 figure for figure at the same thread count: 72,983
cells and 7,751 diodes after detailed route, 0 router violations and 2
antenna nets after its routing rounds, setup +2.323 ns sample and +1.100 ns
decoder at ss and hold +0.030 ns at ff after finishing, and an ECO round of
17 cells new or resized and 34 nets rerouted that left hold at +0.051 ns and
95 slew misses. The new machine ran faster:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 16 (s)
     - Run 17 (s)
   * - synthesis
     - 96
     - 71
   * - global placement
     - 548
     - 323
   * - tree
     - 386
     - 251
   * - global route
     - 833
     - 707
   * - detailed route
     - 2,537
     - 1,536
   * - finish
     - 210
     - 144

Antenna repair on every violator in the ECO round (trial, not kept)
-------------------------------------------------------------------

The round repairs antennas only while a net that it rerouted breaks the
rule, so run 16's two antenna nets, left by the routing stage's last round,
got no repair. Run 15's second round had cured such a net along with a
rerouted one. For one ECO round of this run, ``eco.tcl`` repaired while any
net broke the rule (12 threads, 980 s against run 16's 633):

.. code-block:: text

   antenna nets after routing: 2, 0 of them rerouted
   antenna round 1: 77 fill and decap cells cleared beside the pins, the rest of the fill in 91 s
   antenna nets after round 1: 1, 0 of them rerouted
   antenna round 2: 37 fill and decap cells cleared beside the pins, the rest of the fill in 69 s
   antenna nets after round 2: 2, 0 of them rerouted
   after: setup 1.1003 hold 0.0513 slew 95 capacitance 0 antennas 2 router 0

The rounds cured both nets (posterior ``write_data[5]`` and a check-state
write-data net), 19 and 15 diodes, but the router moved other wires to
connect the diodes, and two other nets broke the rule after the second
round: a check-state write-data net and ``decoder_clk_satellite5_leaf2_net``,
a clock leaf. The count stayed at two, one of them now on the decoder's
clock. The change was taken out, and finishing and the round were run again
with be72d2a's ``eco.tcl``, so that the release flow is the one that run 16
routed.

Shift-mode hold in the round (probe, not kept)
----------------------------------------------

The round repairs hold in the functional mode. A probe on this run's scan
database (2 threads) read ``func.sdc`` and then ``read_sdc -mode shift
constraints/shift.sdc`` into the same session, so that one round could repair
both modes; OpenSTA stopped on the second file: ``smp_valid already has an
input delay with a reference pin, which OpenSTA can't replace or unset``. The
shift-mode repair therefore stays in its own session after the tree
(``backend_shift_hold.tcl``), on placement parasitics.

Clock trees and slew on the final layout
----------------------------------------

``make check-tree`` on the final database with its own extraction (ss and
ff) passed in every domain (``CLOCK TREE PASS``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Domain
     - Insertion, ss (ns)
     - Skew, ss (ns)
     - Run 15
   * - sample
     - 3.291
     - 0.358
     - 3.254, 0.359
   * - decoder
     - 3.425
     - 0.565
     - 4.454, 1.586
   * - ring
     - 2.600
     - 0.079
     - 2.631, 0.083

The decoder meets 3.5 and 0.6 ns with 75 and 35 ps to spare, short of the
3.2 and 0.45 ns that the tree was designed to leave for routing. Run 16 had
the same layout, but its own checks never ran; the chains' path off the
channel between the RAM rows (be72d2a) is what closed the decoder's tree.

The 95 slew misses that the ECO round leaves lie on 8 nets (a probe on the
final database with its SPEF, 2 threads): check-state RAM 4's ``read_data[13]``
(30 loads, 29 of them diodes, worst 2.04 ns) and ``read_data[4]`` (12 loads,
11 diodes), behind their ``buf_12`` RAM output buffers; three nets behind
placement buffers (``clkbuf_16``, ``buf_8``, ``clkbuf_8``) with 4, 22 and
11 diodes; a check-state net behind an ``inv_12``; posterior RAM 3's
``addr1[2]`` stub behind its ``buf_8``; and one net behind a ``buf_6``. Every
driver but the last is already among the largest of its kind, so these nets
want repeaters along the wire, which the round's repair at a 10% margin did
not add. The round's log shows why: before each repair the resizer warns
``EST-0027 no estimated parasitics. Using wire load models``, and
``repair_design`` then found 12 slew violations where the extracted wires
give 244 pins; it sized 8 drivers and inserted one buffer. The round reads
the SPEF for timing, but the resizer judges its repairs without the wires.
Estimated wires do not serve either: a probe on the final database (2
threads) counted 95 slew violations with the SPEF read and 0 after
``estimate_parasitics -placement``, since the routed nets are much longer
than their Steiner estimate. Repair of these nets therefore needs buffers
placed by the round itself on the nets that miss on the extracted wires
(not done).

Slew repair on global-route estimates (trial, failed)
-----------------------------------------------------

A probe on the final database (3 threads) read the SPEF (95 slew
violations), started the incremental global route as the round does, and ran
``estimate_parasitics -global_routing``: 87 violations, the worst 1.43 ns at
posterior RAM 3's ``addr1[2]`` against 1.66 ns extracted. The guides kept in
the database follow the routed detours where placement estimates do not. A
trial round on a copy of this run's finished database (finishing run again
from ``8_route.odb``, then ``eco.tcl`` with that estimate ahead of the
repairs, 3 threads) stopped in the first ``repair_design``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18713/X' and net 'net18713' at grid (3149850, 714150): found route to 1 pins, expected 2

With a full ``global_route -allow_congestion`` ahead of the incremental
start, the round stopped at the same net, after ``EST-0026`` warnings of
missing routes to reset pins. The guides of nets that already have detailed
wires are not complete enough for the resizer's estimate, so the approach
was dropped; repeaters placed by the round on the nets that miss on the
extracted wires remain to be tried.

Shift-mode hold in a second round (trial, stopped)
--------------------------------------------------

Since one session cannot hold both modes, a second round was tried: the
same ``eco.tcl`` on this run's final (post-round) database with
``SDC_FILE=constraints/shift.sdc`` (3 threads, a copy of the database). Its
own figures before repair gave shift-mode hold of -0.007 ns, at the endpoint
that sign-off reported in run 16 (-0.009 ns). Hold repair then found 54
endpoints under the 50 ps margin and inserted 6 hold buffers:

.. code-block:: text

           0 |       0 |       0 |            0 |    +0.0% |  -0.007 |  -0.007 | u_sample_bridge.reg_wdata[6]$_DFFE_PP_/D
       final |       0 |       6 |            0 |    +0.0% |   0.051 |   0.000 | u_sample.u_pilot.bin_q[1]$_DFF_P_/D

The slew and load repair that follows hold repair then stopped with
``RSZ-0074`` (``net '_22370_' ... found route to 1 pins, expected 2``), the
same incomplete guides as in the trial above, so the round wrote nothing.

The same trial with hold repair alone (``repair_design`` and setup repair
taken out of the copy of ``eco.tcl``, 12 threads, after release 1.0 had been
made) ran to its end and kept its result:

.. code-block:: text

   before: setup 7.407796598357663 hold -0.007048583938740194 slew 95 capacitance 0 antennas 2 router 0
   cells new or resized: 51, removed: 0
   decap and fill cleared around them: 525
   cells moved or new: 51, nets rerouted: 102
   global route overflow: 0
   antenna nets after routing: 2, 0 of them rerouted
   after: setup 7.407830793226822 hold 0.04180333856851348 slew 95 capacitance 0 antennas 2 router 0

These figures are the shift mode's. A probe that read ``func.sdc`` and the
round's SPEF (8 threads) gave functional setup +1.100 ns, hold +0.059 ns and
95 slew pins, as before the round. A shift-mode round with hold repair alone
after the functional round is therefore the fix for shift-mode hold; it is
not in release 1.0, whose flow it would change, and sign-off has not judged
its result.
