First clock tree and global route
=================================

The back-end scripts were brought up on a copy of the placed design in a
scratch build folder, at 6 threads, not on the committed flow's database. No
clean routed database exists yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, peak memory
     - Figures
   * - scan
     - 44 s, 1.1 GB
     - 8 chains of 1,511 to 1,512 (sample), 1,133 to 1,134 (decoder) and 227 (ring) flops, no lockups; the scan shift check passes on all 8
   * - clock tree
     - 163 s and 58 s, 1.2 GB
     - setup at ss: clk_sample +1.28, clk_decoder +1.32, clk_ring +38.6 ns; hold at ff at least +0.05 ns
   * - global route, 5 iterations
     - about 2.5 min
     - overflow 42,886, 29,107 of it on met2

The tree check (``checks/clock_tree.tcl`` on the tree's database, placement
parasitics, RAM pins by their typical Liberty, so estimates):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion at ss (3.5 ns)
     - Skew (0.6 ns)
     - Reset release (6 ns)
   * - sample
     - 4.23 ns, missed
     - 0.455 ns
     - 3.39 ns
   * - decoder
     - 4.54 ns, missed
     - 0.612 ns, missed by 12 ps
     - 3.34 ns
   * - ring
     - 2.11 ns
     - 0.113 ns
     - 0.69 ns

An earlier tree, before the RAM clock pins were hung at register depth and
the clock ports and root gates got ``clkbuf_16`` drivers, gave 5.25 ns of
insertion and 3.7 ns of skew on the decoder clock. The remaining insertion
is about seven buffer stages of 0.45 ns at ss plus the distance from the
root gates, which sit far from the centres of their regions.

About 15,300 of the overflow comes from some 700 nets routed straight across
RAMs. The rest lies in the check-state block's channels, where the upper
row's write-data pins face the top channel while their drivers were placed in
the middle channel. Lowering the met1 and met2 derates to 0.3 and 0.2 only
brought the overflow to 29,412, so the fix lies in the floorplan and
placement: the RAM input registers placed by their pins, the root gates at
their region centres, and the check-node units fenced into the posterior
channel. One detailed-route iteration forced through this route gave 34,967
router violations and only served to exercise the finish, GDS and view
scripts. Also found: the scan-enable buffers and their nets share names, which
loses their parasitics in the SPEF, and ``splitnets -ports`` gives escaped
bus names in the hand-off views.
