Always-on leaves and the stalled ECO router
===========================================

Run 23 was meant as the release run of 1.2: ``make backend THREADS=12`` in a
clean clone of ed6f022 with an empty build folder, then ``make signoff`` on
the same build. It started at 00:30. The tree stage gave what the fixes
below aimed at, but the ECO round's detailed route stalled with several
hundred violations three times, and the round kept finish's database, which
has the ring's eleven delay stages (4.9 ns of insertion delay in run 22) and
96 slew pins over the limit. The cause was a retry in the same session after
a pin without access point; with the round restarted in a new session
(41801bf) it routed clean, from finish on the same build. Sign-off has not
run on that layout in this record, and release 1.2 is not cut.

Fixes at the tree stage (ed6f022)
---------------------------------

Run 22 failed sign-off on 9 clock pins at up to 160 ps of slew at tt, against
150 ps. A probe at tt on run 22's final layout with sign-off's parasitics
gave the same 160.087 ps and named the 9 pins: always-on flops of both fast
domains (the stop and closed synchronizers, ``closing``, ``stop_ack``,
``gate_enable`` and the sample reset synchronizer), on the four leaves that
the builder made for each domain's nine always-on flops. Their registers
stood 215 to 540 um from their ``clkbuf_16``; the flops are spread out by the
pins that they serve, and the builder clustered these few sinks coarsely.

* The tree stage now gives registers beyond ``CTS_LEAF_REACH`` (150 um) of
  their own leaf leaves of their own, at the leaf's depth. In run 23 it moved
  18 registers onto 9 new leaves and took out the 4 emptied ones. On the tree
  stage's estimate at tt the always-on clock pins have 33 to 44 ps of slew,
  against 157 to 165 ps on run 22's tree stage.
* With the first stage of the always-on chain taken out, the next one's input
  came onto the root buffer's net, which drives the root gate too, and the
  whole gated decoder tree stood 28 ps later in a trial. The deepest stage now
  goes first: the decoder's gated mean is 3.304 ns, as in run 22.
* The split leaves clock the decoder's reset synchronizer earlier, and removal
  from it to the byte registers fell to 0.007 ns at ff in a trial. A further
  synchronizer clock stage now goes in, on the legal placement after repair,
  while removal at ff has less than ``SYNC_REMOVAL_MARGIN`` (0.05 ns). In run
  23 the decoder took one (0.007 to 0.084 ns), and the sample none (0.102 ns).
  On finish's extraction removal stood at +0.131 ns (decoder) and +0.032 ns
  (sample domain, at the ring bridge's synchronizer, which the rule does not
  cover; run 22: +0.061 ns).

The electrical miss of run 22 was a RAM output net
(``u_check_state.g_ram[4]`` ``read_data[15]``, 820 um from a ``clkbuf_8``)
at 0.894 ns before the ECO round, under the 10% margin of the round's
repeater list, and 1.001 ns after it, beside three repeated nets of the same
RAM. ed6f022 widened that list's margin to 20%. A trial of the round on run
22's finished layout (3 threads) added 78 repeaters on 31 nets and left no
slew, capacitance, antenna or router miss by the flow's extraction.

The run
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan
     - 686
     - as run 22
   * - tree
     - 509
     - 18 registers on 9 leaves of their own; setup +0.556 ns (decoder), hold
       +0.052 ns, removal +0.084 / +0.102 ns (decoder / sample), shift hold
       +0.051 ns, on estimated wires
   * - global route
     - 2,645
     - overflow 0 (run 22: 1,121 s)
   * - detailed route
     - 2,152
     - 0 router violations (run 22: 1,798 s)
   * - finish
     - 193
     - setup +0.797 ns (decoder), hold +0.011 ns, 96 slew pins at ss, 1
       antenna net, 75,562 cells with 9,731 diodes
   * - ECO round, 20% (ed6f022)
     - 1,175
     - 81 repeaters on 30 nets; router stalled at 774 violations; input kept
   * - ECO round, 15% (08d6f9d), restarted from finish
     - stopped
     - 61 repeaters on 22 nets; router stalled at 612, and a rip-up of the 304
       signal nets named in the violations came back above 612
   * - ECO round, 15%, repeaters spread 20 um apart (872b012)
     - stopped
     - router stalled at 657
   * - ECO round, 10%, trial at 8 threads (2959c30 with the margin edited
       in the clone, not committed)
     - stopped
     - 42 repeaters on 16 nets; router stalled at 468
   * - ECO round, 15%, trial at 8 threads (2959c30 with that pin's net,
       ``net20917``, added in the clone to the nets whose wires go ahead of
       the first route)
     - stopped after the route
     - no ``DRT-1231``; router 911, 271, 227, 66, 0 violations

In every round the violations lay in the channels between the RAM rows
(x 1,000 to 3,300 um, y 550 to 700 um), 638 of the first round's 774 within
75 um of a repeater, most of them shorts on met1 to met3. Each round's first
detailed route stopped on a pin without access point (``DRT-1231``,
``u_decoder.u_bytes.drain_select``'s ``RESET_B``, a cell that the round
neither moved nor resized, on a net of 14 pins in finish's database and in
the round's), and the round's retry took that net's wires out and
routed again; the stall followed the retry. Run 22's round and the trial on
run 22's layout met no such pin and converged to 0 (606 violations, then
114, 92, 1, 0). The trial at run 22's own 10% margin met the same pin and
stalled too, so the margin is not the cause. The first detailed route had
stopped at 80% of its first pass, and the retry in the same session began
with 1,109 to 1,931 violations where a clean start had about 600 to 900:
what the stopped pass leaves behind may be what the router cannot clear.
The last trial tested that reading: with the net's wires taken out ahead of
the first route, the router met no pin without access point and converged to
0. Why the kept wires of that net leave its pin without access point in the
round was not found. 41801bf makes the round start again in a new session
when its router stops so, with the nets named routed afresh from the start.
2959c30 keeps the 15% margin, with the round's own script holding it so that
a change reruns the round alone, and takes out the spreading and the rip-up,
which did not help.

What stands
-----------

Main's flow is 41801bf. The tree stage's fixes are in and gave the figures
above. The
pending rows for the clock slew and the electrical slew keep run 22's
figures, since no layout of run 23 reached sign-off. The round of 41801bf then ran from finish on this build (``make backend
THREADS=12``, every earlier stage finding its inputs unchanged; 1,844 s). Its
first session stopped on the same pin, and the second, with ``net20917``
routed afresh, converged to 0 router violations; two antenna rounds took the
antenna nets from 3 to 1 to 0. By the flow's extraction the kept result has
no slew, capacitance, antenna or router miss and hold at +0.054 ns. Its
setup figure, -0.278 ns, is the flow-only bound from a port register's clock
to its pin (``RESET_OUTPUT_NS``; run 22: -0.161 ns), which sign-off does not
read. The round took out 8 of the ring's 11 delay stages and added 61
repeaters on 22 nets.

Next: the views, ``make signoff`` on this build, ``--record`` and
``--release``.
