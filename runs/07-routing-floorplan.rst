Global route on the full flow, and the RAM rows
===============================================

This run took the committed flow (``make route-global``) from synthesis
through scan, the clock trees and global route for the first time, and
compared floorplan and placement variants at global route. Each variant ran
in its own build folder. Global route was judged by a short probe of three
congestion iterations on the tree's database (``global_route
-congestion_iterations 3 -allow_congestion``, the flow's layer derates),
since the flow's own stage spends 50 extra iterations before it gives up.

.. list-table::
   :header-rows: 1

   * - Variant
     - Floorplan, placement
     - Setup after the tree, ss (ns)
     - Overflow (met2, met4)
     - Wire (m)
   * - A
     - planned floorplan, density 0.45
     - sample +1.568, decoder +1.293
     - 42,325 (26,609, 11,740)
     - 7.31
   * - B
     - planned floorplan, density 0.40, routability-driven
     - \-
     - 51,369 (\-, 14,118)
     - 7.88
   * - C
     - fifth check-state RAM in the lower row, density 0.45
     - sample +1.501, decoder +0.725
     - 31,537 (25,263, 5,205)
     - 7.35
   * - E
     - as C, density 0.60
     - sample +1.113, decoder +1.225
     - 29,372 (23,452, 4,887)
     - 6.87
   * - F
     - as C, slot-buffer pins over the free column, ring and scan pins under
       the channels beside check-state 4
     - \-
     - 29,177 (22,700, 4,248)
     - 7.18
   * - G
     - as F at density 0.60, the upper row's outer RAMs one channel in from
       the core edges (free column 683 um)
     - sample +1.607, decoder +1.062
     - 47,766 (35,249, 9,668)
     - 7.16
   * - H
     - as G, edge-buffer cells padded by 3 sites a side
     - sample +1.607, decoder +1.062
     - 47,766, the same as G
     - 7.16

Threads: 6 for A, C and E, 4 for B's placement, 5 for F and G, 4 for H. Hold after the tree is at
least +0.036 ns at ff in every variant.

Diagnosis
---------

The overflow is vertical, on met2 and met4, and lies over the RAM rows. The
RAMs block met1 to met4 entirely, so a net that crosses a row must use one of
the channels between columns. In variant A the upper row held five RAMs and
spanned the core, so every net between the decoder and the notch edge (the
slot-buffer port), the west arm (ring, resets, scan) or the upper row's write
faces had four 111.7 um channels to cross by, and the router laid about
10,500 overflowed segments straight over the RAMs. Most of them belong to
nets that ``repair_design`` had already split with long-wire buffers
(``wire*`` instances, ``buf_12`` and ``buf_16``).

Spreading the cells made it worse: the overflow is not local crowding, and
more spread only lengthens the nets that cross. Moving the fifth check-state
RAM into the lower row leaves a 905 um column free in the middle of the upper
row. Over the upper row the overflow fell, and it now gathers in that free
column, where the placer has put logic among the crossing nets, over
posterior 2 and 3 under the slot-buffer pins, and over check-state 3 and 4,
which now stand over the ring and scan pins.

The tree check on variant C (``make check-tree``, placement parasitics,
estimates):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion at ss (3.5 ns)
     - Skew (0.6 ns)
     - Reset release (6 ns)
   * - sample
     - 4.10 ns, missed
     - 0.443 ns
     - 3.48 ns
   * - decoder
     - 4.63 ns, missed
     - 0.745 ns, missed
     - 3.55 ns
   * - ring
     - 2.12 ns
     - 0.124 ns
     - 0.72 ns

With the root gates held at their regions' centres and no buffer of their
own, the sample insertion fell from 4.22 to 4.10 ns, while the decoder's
grew from 4.54 (run 06) to 4.63 ns, since the spread placement lengthened its
tree. On the decoder's latest sink the path is the port buffer (0.38 ns), two
buffers of the port's tree ahead of the gate (0.55 ns), the gate (0.30 ns),
six levels of ``clkbuf_16`` (2.4 ns) and the leaf (0.7 ns). Each level costs
about 0.4 ns at ss, so the target needs a shallower tree than the builder's
clustering gives.

Only 420 nets cross the upper row and 440 the lower row (variant F, pins on
both sides of a row), far fewer than the channels hold, so the crossings are
not short of room in themselves. The overflow over the RAMs is that of about
180 crossing nets which the router, at 60 gcells a row, laid over a RAM
because the channel next to it was full. What fills the channels' mouths is
the local wiring of the cells beside them: the gcells with vertical overflow
outside the RAMs hold 5,269 cells, 2,125 of them in the edge buffer
(``u_decoder.u_decoder.u_buffer``, 7,049 cells of registers and read
multiplexers), 438 in the check-node units and 408 in the pilot search.
Lower derates (0.3, 0.15, 0.1 and 0.05 on met1 to met4) take variant E to
16,925, so the derates are not the cause either.

Variant F moved the slot-buffer pins over the upper row's free column and the
ring and scan pins under the channels either side of check-state 4:
29,177 against C's 31,537 at the same density.

Variant G shows that the free column is the bottleneck: narrowed from 905 to
683 um to give the outer RAMs channels at the core edges, it overflowed by
half as much again. Variant H gave exactly G's placement, so the global
placer takes no padding from ``set_placement_padding -instances``; padding
by unit was dropped again.

Fixes taken forward
-------------------

- The fifth check-state RAM is in the lower row, and the upper row's middle
  column is free (``flow/scripts/floorplan.tcl``).
- Placement density is back at 0.60.
- The slot-buffer pins stand over the free column, the scan and ring pins
  under the channels either side of check-state 4 (variant F).
- The root gates are fixed at their regions' centres through global
  placement, and drive their trees directly.

Still open: global route overflows by about 29,000 on the best variant. Next
to try are keeping the free column for wires (a soft blockage over it, with
the edge buffer placed in the middle channel), a wider free column from
narrower channels between the other upper RAMs, and the lower derates.
