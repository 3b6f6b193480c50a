First placement
===============

The first global placement on the L met the decoder clock and missed the
sample clock by 2.138 ns on one endpoint.

::

  max  ss_100C_1v60 clk_decoder  WNS    0.294 ns  TNS      0.000 ns
  max  ss_100C_1v60 clk_sample   WNS   -2.138 ns  TNS     -2.138 ns

The path is the 23-bit x update of the CORDIC in the peak unit. ABC had
mapped its adder as a ripple of twelve ``maj3_1`` cells at about 0.9 ns each,
although Yosys had handed it a parallel-prefix tree:

::

  u_sample.u_peak.u_cordic.g593/X (sky130_fd_sc_hd__maj3_1)  0.848  1.757
  u_sample.u_peak.u_cordic.g594/X (sky130_fd_sc_hd__maj3_1)  0.911  2.667
  ...
  u_sample.u_peak.u_cordic.g604/X (sky130_fd_sc_hd__maj3_1)  0.922 10.830
                                                             slack  -2.138

The cause is ABC's stock script, whose area recovery rebuilds carry chains.
Synthesis now maps with a delay-driven script (``strash; dch; map``, then
``upsize`` and ``dnsize`` at the period), after a Kogge-Stone techmap of every
adder. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_sample WNS
     - -2.138 ns
     - +2.170 ns
   * - clk_decoder WNS
     - +0.294 ns
     - +1.587 ns
   * - clk_ring WNS
     - \-
     - +38.890 ns
   * - hold at ff, worst
     - +0.052 ns
     - +0.149 ns
   * - cells
     - 38,209
     - 57,685
   * - cell area
     - 466,231 um2
     - 477,609 um2
   * - utilization on the L
     - 45.95%
     - 45.91%

The target set for this stage (no worse than about -0.63 ns on clk_sample
and -0.67 ns on clk_decoder) is met with margin, with ideal clocks. The global
router's estimate shows hot spots of one track over capacity in the channel
between the check-state RAMs (``reports/4_place_congestion.rpt``), where the
RAMs' west- and east-face address pins meet the record buses, as the design
review expected (DR7). These are a few G-cells and were left for the global
route stage to judge.
