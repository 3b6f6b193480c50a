First clock tree and global route
=================================

The back-end scripts (scan stitching, clock tree, global route) were brought
up on a copy of the placed design in a scratch build folder, not on the
committed flow's database. They have not converged, and no routed database
exists yet.

::

  6_cts, ss_100C_1v60:  clk_sample   WNS -2.039 ns  TNS -16.083 ns
                        clk_decoder  WNS  0.586 ns
  clk_decoder latency:  1.528 min, 5.247 max, skew 3.718 ns
  7_grt (routed estimate): clk_sample WNS -2.413 ns, clk_decoder WNS -1.067 ns
                           hold at ff, clk_decoder -0.357 ns

The decoder tree misses both targets of the specification: 5.25 ns of
insertion delay against 3.5 ns, and 3.7 ns of skew against 0.6 ns. The latest
sink is a posterior write-data register, the earliest a check-state capture
register, so the tree spans the whole south arm from one gate with branches of
very different length. The sample clock loses 2 ns to the same imbalance.
The first full global route was stopped after 849 s without converging.

The next run needs a designed trunk along the south arm from the decoder's
root gate (placed at the centre of its region, as the plan asks), leaf
clusters balanced against it, and the check-node units fenced into the
posterior channel, before routing is tried again. These figures come from the
typical-only SRAM Liberty where RAM pins are involved and are estimates.
