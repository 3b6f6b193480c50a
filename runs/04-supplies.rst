Open supply pins after repair
=============================

The placed database of run 03 had 23,256 supply pins left unconnected. They
belong to the buffers that repair_design and timing-driven placement add,
which come without supply connections. ``check_power_grid`` passed, because
it checks the grid's own connectivity, and also passed with a RAM supply pin
taken off its net.

Each stage that adds cells now connects supplies by the grid's rules
(``global_connect``), lists any supply pin that is still open and stops on
one, and then runs ``check_power_grid`` on both nets. A stray buffer with no
supply made the stage fail, as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 05
   * - open supply pins
     - 23,256
     - 0
   * - clk_sample WNS at ss
     - +2.170 ns
     - +2.389 ns
   * - clk_decoder WNS at ss
     - +1.587 ns
     - +1.864 ns
   * - hold WNS at ff
     - +0.149 ns
     - +0.119 ns
   * - utilization on the L
     - 45.91%
     - 45.92% at the start, 46.66% with repair buffers

The timing changes come with the pre-placement fanout cap of 24, which also
took repair on the 1,700-load enable nets from about 10 minutes to seconds,
for about 4,460 buffers (+1.2% area). Congestion from a 10-iteration global
route: 14.8% of resources used, 176 edges one or two tracks over capacity,
most of them in the check-state block's middle channel and along the top of
its upper row, where global placement put most of the decoder core. The check-node
units are not fenced into the posterior block's channel that the plan
intended for them. Figures rest on ideal clocks, and paths through the RAMs on
their typical-only Liberty, so they are estimates.
