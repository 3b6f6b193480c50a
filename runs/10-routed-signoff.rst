First clean route and the sign-off run on it
============================================

The committed flow ran from synthesis in ``build/cmmb_sync`` (``make signoff``
at e00ffe7, 6 threads) with the changes of run 09: registers kept apart in
synthesis, rows cut at the RAM faces, scan in nearest-neighbour order, the
tree tuned in its own session, and timing repair at global route followed by
a second route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 4 min
     - 57,636 cells (ten of them RAMs), 9,345 flops
   * - floorplan
     - 15 s
     - 58,033 cells, 480,100 um2 after the scan swap; utilization 45.93% of the L's core
   * - global and detailed placement
     - 587 s and 115 s
     -
   * - scan
     - 43 s
     - 9,345 flops on eight chains, no lockup latch
   * - clock trees and repair
     - 473 s
     - 64,762 cells, 556,591 um2, utilization 46.97%
   * - global route, repair, second route, antenna repair
     - 1,045 s
     - overflow 0 before and after repair; 72,774 cells, 576,656 um2, utilization 47.24%

The tree stage split three overloaded buffers, took two stages off each fast
domain's always-on delay chain, and put five ``clkbuf_4`` stages ahead of the
ring's port buffer::

    cts: clk_decoder gated mean 3.989 ns, always-on mean 4.072 ns, 2 delay stages taken off
    cts: clk_sample gated mean 3.316 ns, always-on mean 3.354 ns, 2 delay stages taken off
    cts: ring registers at 3.389 ns after 5 delay stages, fast domains' mean 3.652 ns

``make check-tree`` on the tree database (placement parasitics, ss):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion (3.5 ns)
     - Skew (0.6 ns)
     - Reset release (6 ns)
   * - sample
     - 3.455 ns
     - 0.511 ns
     - 3.414 ns
   * - decoder
     - 4.234 ns, missed
     - 0.729 ns, missed
     - 3.551 ns
   * - ring
     - 3.275 ns
     - 0.081 ns
     - 0.673 ns

Global route
------------

::

    Total          2857817        448334           15.69%             2 /  2 / 0     (layout of the report shortened)
    global route: overflow 0
    global route: overflow 0 after repair

Timing on the global-route parasitics before repair: setup +0.185 ns decoder,
+0.400 ns sample, +38.187 ns ring; hold +0.055 ns and +0.033 ns at ff. Hold
repair added six buffers. Antenna repair added diodes and left 58 nets that
it could not repair with diodes.

Detailed route
--------------

The first detailed route, with three antenna rounds, reached no router
violations in its first round (28,275, 9,412, 8,444, 481, 17 and 0 over six
iterations, about 40 minutes), left 97 antenna nets after it and 29 after the
second. Before the third round, removing the fill with the router loaded ran
for 31 minutes, since each removed cell updates the router's copy of the
design, and the process was then stopped before the round finished. Since
2134316 the stage routes two rounds (``ANTENNA_ROUNDS``). The stage and
``finish.tcl`` were then run again from ``7_grt.odb`` by hand, with the
scripts of 2134316 at 12 threads, since make would have rebuilt every stage
from scan on for the changed settings file.

The second detailed route took about 57 minutes: the same six iterations to
no violations in its first round, 97 antenna nets, 25 minutes of fill
removal, and a second round to no violations with 29 antenna nets left::

    8_route: 0 router violations, 29 antenna violations

Finishing
---------

``finish.tcl`` wrote the final database, DEF, netlist and GDS in 215 s and
extracted both corners with OpenRCX. Its report, with the SRAMs' typical
Liberty (estimates)::

    max      ss_100C_1v60 clk_decoder          WNS    0.511 ns  TNS      0.000 ns
    max      ss_100C_1v60 clk_ring             WNS   38.730 ns  TNS      0.000 ns
    max      ss_100C_1v60 clk_sample           WNS    1.212 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_decoder          WNS    0.026 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_ring             WNS    0.173 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_sample           WNS    0.005 ns  TNS      0.000 ns
    finish: setup 0.5107168021822872 hold 0.005138001135662762 slew 3845 capacitance 56
    final         215 s  peak   2116 MB  cells  74533  cell area   581057 um2  utilization 47.30%

The slew misses sit mostly on antenna diodes: global route's antenna repair
put dozens of diodes on a few long nets (``place19411`` drives one with more
than thirty), and each diode's pin reads 1.89 ns against the 1.0 ns limit.
The ECO round, whose ``repair_design`` would buffer those nets, and the
hand-off views did not run on this layout for lack of time; the sign-off run
judged ``final.odb`` and ``final.gds`` as ``finish.tcl`` wrote them.
