Shift-mode ECO round
====================

Run 19 is ``make signoff THREADS=12`` of 65fea02 in a clean clone whose build
folder was a copy of run 18's (the release run's) without its sign-off
folder. 65fea02 adds a second ECO round in the scan shift mode
(``eco_shift.tcl``, ``make eco-shift``) between the functional round and the
views. Every stage through the functional round found its inputs unchanged
and kept run 18's checkpoints; the shift-mode round, the views, the picture,
sign-off and the own checks ran. It is not a release run, since its build
folder was not empty.

The round, from ``reports/eco_shift.txt`` (379 s):

.. code-block:: text

   parasitics: final_*.spef
   before: setup 7.407796598357663 hold -0.007048583938740194 slew 95 capacitance 0 antennas 2 router 0
   cells new or resized: 51, removed: 0
   decap and fill cleared around them: 525
   cells moved or new: 51, nets rerouted: 102
   global route overflow: 0
   antenna nets after routing: 2, 0 of them rerouted
   after: setup 7.407830793226822 hold 0.04180333856851348 slew 95 capacitance 0 antennas 2 router 0
   result kept as final.odb, final.def, final.v, final.gds and final_*.spef

The resizer reported ``Inserted 6 hold buffers``; the round counted 51 new
cells (73,043 cells against 72,992), a difference that was not looked into.
The figures are the shift mode's, as in run 17's trial, to the last digit.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cmmb_sync (not signed off): 27 passed; failed: slack, rebuilt; open: antenna, electrical; not applicable: frozen, levels, record

Both failed checks failed on the bookkeeping of 65fea02 alone:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   FAIL  slack        111 of 112 items passed, 609 s
           fail pending/hold/*: nothing fails under the pending row cmmb_sync:slack:hold/*: remove the row

The three Liberty models differ from the committed ones, which were run
17's, by 99 to 104 entries, since the round's hold buffers change the
boundary timing; every hold and setup item of every mode and corner passes.
Antenna (the same 2 nets) and electrical (95 slew pins at ss, 57 at tt) stay
open on their rows. DRC (2,749 s), LVS (1,381 s), faults (3 of 3), goals,
routing, clocks, rtl, equiv, gatesim and the rest pass, as in run 18.

The own checks all passed: scan shift, four-state reset, floorplan, views
read-back, and the tree check (decoder 3.425 and 0.565 ns, sample 3.291 and
0.358 ns, ring 2.601 and 0.079 ns at ss), and every bad input failed as it
must. ``make signoff`` ended ``FAILED`` on the sign-off verdict alone.

This run's ``--record`` was not committed: ``runs/signoff.csv`` keeps the
release run's. Its figures differ from run 18's in ``hold_slack_ns``
(+0.051479 against -0.008775), ``cell_area_um2`` (607,760 against 607,505)
and ``wire_length_um`` (3,250,780 against 3,250,540).

A second sign-off run, ``signoff run --only rebuilt,slack`` on the same
build at ebae581 (the views of this run committed and the shift-mode hold
row dropped), gave ``PASS rebuilt 4 of 4 items`` and ``PASS slack 111 of
111 items``, hold slack +0.051 ns.
