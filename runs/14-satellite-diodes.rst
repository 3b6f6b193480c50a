Satellite hops and the ECO's slew margin (stopped at detailed route)
====================================================================

Run 13 routed the decoder's designed tree to 4.306 ns of insertion delay and
1.474 ns of skew, since one satellite hop of 840 um took 2.3 mm of wire on
met1 and met2 (0.428 pF, 1.84 ns). Its ECO round changed 989 cells and
stopped with ``DRT-0352``. This run was started as the release run of
03cce80 (``make signoff THREADS=12`` in a clean clone, empty build folder)
and stopped in detailed route once global route showed that the hop was
still detoured and a trial showed that the ECO round would drop its result.

Where the hop's wire came from
------------------------------

A trial at 6 threads on run 13's tree database (``6_cts.odb``) ran the first
global route and then antenna repair, and read the guides of each satellite
net after each:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Satellite 4, first hop (840 um span)
     - After the first route
     - After antenna repair
   * - Guides on met1, met2 (um)
     - 134, 218
     - 1,329, 1,433
   * - Guides on met3, met4 (um)
     - 880, 75
     - 780, 61

Antenna repair had given the net a diode and routed it again with 17,314
other nets (``GRT-0009``). 03cce80 therefore gives every satellite buffer a
diode at its input from the start and fixes the buffers and diodes in place
once legal (157 of each), and ``route_global.tcl`` now writes the chain
nets' guides to ``reports/7_grt_chains.txt``.

The change did not keep the hop. In this run the first global route already
put it on met1 and met2 (a second trial at 3 threads on this run's tree
database, stopped after its first route: 1,023 um of met1, 725 of met2,
913 of met3 and 626 of met4), and at the end of the stage its guides were
3,262 um for an 846 um span, 2,715 of them on met1 and met2. The router
reports the net as a non-leaf clock net (``isNonLeafClock``) with and
without the diode, so the met3-met4 restriction applies to it, and the
detour comes where the channel between the RAM rows (176 um high, y 560 to
736 um) is full. Timed with global-route parasitics (``estimate_parasitics
-global_routing``, 2 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Decoder clock pins at global route, ss
     - Run 13
     - Run 14
   * - Earliest, mean, latest (ns)
     - 2.952, 3.198, 4.074
     - 2.975, 3.225, 4.114
   * - Satellite 4, first hop (ns)
     - 1.266
     - 1.259

So the diodes and fixed buffers neither helped nor hurt the tree. They stay
in the flow, since they keep antenna repair from routing a hop again; the
hops themselves need a path out of the channel, or tracks kept free for
them along it.

Global route took 1,207 s against 2,508 s in run 13, with 65 extra
iterations in its antenna reroutes; its overflow was 0 before and after
repair. Setup at global route was +1.306 ns (sample), +0.953 ns (decoder)
and +39.073 ns (ring) at ss; hold -0.054 ns (decoder, TNS -0.427 ns) at ff.

The ECO round
-------------

A trial of 03cce80's ECO round (slew and load margins of 10%) on a copy of
run 13's finished layout, at 3 threads, took 2,159 s:

.. code-block:: text

   before: setup 1.2595 hold -0.2863 slew 143 capacitance 0 antennas 2 router 0
   cells new or resized: 148, removed: 0
   cells moved or new: 148, nets rerouted: 224
   global route overflow: 0
   antenna nets after routing: 4, 2 of them rerouted
   antenna nets after round 1: 0, 0 of them rerouted
   after: setup 1.2595 hold 0.0457 slew 208 capacitance 0 antennas 0 router 0
   worse than the input: slew; result left in eco.odb, final.odb left as it was

With the 10% margins the round changed 148 cells instead of 989, its
incremental global route had no overflow, and the detailed router finished
with no violation. It fixed hold and both antenna nets, but the rule that
kept a result only when no figure got worse dropped it: 68 new slew misses
at ss, nearly all at diodes on five nets that new hold buffers now drive
(1.07 to 1.36 ns), and ``hold24123/A`` and ``hold24129/A`` themselves. The
round's repair found only 13 slew violations, against the 143 pins that the
check counts at ss (105 diode pins, 4 RAM pins, 4 RAM pin buffers and 30
others). The worst, 26 diode pins and a register input at 2.43 ns, lie on
the net from the output buffer of check-state RAM 4's ``dout1[4]`` to its
register; why repair does not see them was not examined.

bd03d18 makes the round keep its routed result unless the router leaves
more violations than the input, since ``make signoff`` is to sign the ECO's
output, and repairs slew and load again after hold repair, then hold again.
Run 15 is the release run of that commit.
