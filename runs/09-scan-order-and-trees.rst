Scan order, RAM faces and the clock trees
=========================================

This run found the cause of the global-route overflow and took the committed
flow to a global route without overflow. It ran as scratch variants on the
committed flow of f912916 and its successors, each in its own build folder:
I (the scan change alone, from the placement of the committed flow), J1 to
J3 (tree-builder settings on I), K (synthesis alone), L (the tree changes on
I) and M (global route on I's tree with the scripts of e14a369 and e00ffe7).

Scan links over the RAMs
------------------------

The congestion report of run 07's variant E was read net by net. Of the
68,053 overflowed gcell entries, 47,333 belonged to scan nets (a flop's
``SCD``), 16,536 to logic, 1,827 to scan-enable nets, 1,161 to clock nets and
1,196 to RAM nets. Over posterior 2, 193 nets crossed the RAM vertically,
most of them scan links and the repair buffers on them::

    net24308: captured[2][28]/SCD at (2622.9, 718.1), driver wire24308 at (2634.4, 1166.9)

The stitcher sorted each domain's flops along a serpentine of 40 um bands
that span the whole arm. A band through a RAM row holds flops only in the
column channels, so consecutive flops were linked across a RAM. The scan
links added up to 1.73 m, a quarter of all wire.

Fix (f912916): nearest-neighbour order from the scan-in pins over 30 um bins,
with a 1,000 um penalty on a link whose two L-shaped routes both cross a RAM.

.. list-table::
   :header-rows: 1

   * - Scan order
     - Link length
     - Links over 200 um
     - Links spanning a RAM
   * - serpentine (run 08's flow)
     - 1.725 m
     - 3,122
     - 583
   * - nearest neighbour (I)
     - 0.157 m
     - 35
     - 9

Global route probe (three congestion rounds) on the same placement: overflow
29,372 before (run 07, variant E) and 315 after (I), wire 6.87 m and
4.13 m. The full stage (M) left 92.

The gcell row at a RAM's edge
-----------------------------

M's 92 were one track each, in 59 gcells of the row from 1,152.3 to
1,159.2 um over posterior 2 and of the row over the sync RAM's top edge::

    violation type: Vertical congestion
        srcs: net:net18817
        comment: capacity:0 usage:1 overflow:1
        bbox = (2704.8000, 1152.3000) - (2711.7000, 1159.2000) on Layer -

That row holds 0.8 um of the RAM, and the router gives it no vertical
capacity. Each overflowed net had a cell in the first placement row above
the RAM (``place18816`` at y 1,157.55). The fix (e14a369) cuts the rows
within 7 um of every RAM's top and bottom faces (``MACRO_HALO_Y``), so no
cell sits in that row. The committed flow's global route then had no
overflow before or after repair (run 10).

Timing repair at global route
-----------------------------

With ``global_route -start_incremental``, ``repair_design`` had not finished
its first pass over 65,485 nets after 45 minutes (M, first attempt), and hold
repair had not finished its first iteration over 23 endpoints after 25 more.
The stage now repairs only timing, on the global-route parasitics, legalizes
and routes the whole design again: 33 hold buffers and a second route in
about 10 minutes on M.

Clock trees
-----------

Figures are from ``make check-tree`` with placement parasitics at ss.

.. list-table::
   :header-rows: 1

   * - Variant
     - Sample insertion, skew (ns)
     - Decoder insertion, skew (ns)
     - Ring insertion (ns)
   * - I, the committed tree of f912916
     - 3.861, 0.348
     - 4.608, 0.873
     - 2.248
   * - J1, clusters of 30 within 120 um, ``-balance_levels``
     - 3.865, 0.281
     - 4.703, 0.726
     - 2.204
   * - J2, as J1 with buffers every 250 um
     - 4.242, 0.258
     - 5.596, 0.805
     - 2.203
   * - J3, clusters of 40 within 150 um
     - 3.863, 0.304
     - 4.693, 0.784
     - 2.230
   * - L, gates on the port buffers, always-on chains trimmed, ring delayed
     - 3.448, 0.348
     - 4.195, 0.873
     - 3.261
   * - L with overloaded buffers split (``CTS_SPLIT_SLEW`` 0.35 ns)
     - 3.448, 0.348
     - 4.377, 0.992
     - 3.261

The builder's settings did not shorten the trees. On the decoder's latest
register of I the clock passes the port buffer (0.40 ns), two buffers of the
port's tree (0.31 and 0.20 ns), the gate (0.55 ns), five tree levels (0.54,
0.42, 0.39, 0.38 and 0.76 ns, the last driving 0.56 pF) and the leaf
(0.60 ns). The builder took the gate for a sink of the port's tree and put
two buffers ahead of it. L hangs each gate on its port buffer, which took
0.41 ns off the sample tree's latest register and met its 3.5 ns, and trims
the always-on delay chains to match. The ring tree got five ``clkbuf_4``
stages ahead of its port buffer, for the shift-mode port skew.

Splitting the buffers with more than 0.35 ns of output slew made the decoder
worse, since each split doubles its parent's load: 4.377 ns against 4.195.
The committed flow still splits (three buffers in run 10) and should stop
doing so. The decoder's insertion delay is missed in every attempt so far.

Splitting the tree stage in two
-------------------------------

In the session that builds the tree, which read the constraints with ideal
clocks first, the timer kept ideal slews on the clock network after the
constraints were read again with propagated clocks: 0.152 ns at
``clkbuf_5_23_0_decoder_clk/X``, where a fresh session reads 0.847 ns. Since
e14a369 the tree stage writes ``6_1_tree.odb``, and ``cts_repair.tcl`` reads
it in a session of its own for the tuning and repair.

Synthesis
---------

Synthesis now keeps every register through the generic passes (K): 57,636
cells instead of 57,345 and 9,345 flops instead of 9,296, 0.1% more area.
Whether this clears the rtl check's differences is judged by run 10.
