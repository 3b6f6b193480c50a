ECO round kept: hold and antennas closed by the round
=====================================================

Run 15 is ``make signoff`` of bd03d18 in a clean clone with an empty build
folder: run 14's flow, plus an ECO round that keeps its routed result unless
its router leaves more violations, and that repairs slew and load again
after hold repair. Synthesis to detailed route ran at 12 threads. The make
was stopped at the start of finishing, when run 16 was started at 12
threads, and resumed in the same clone at 3 threads (``make signoff
THREADS=3``): finishing was run again, then the ECO round, the views,
sign-off and the own checks. Its tree is run 14's (the satellite 4 hop along
the channel), so its decoder clock misses; it shows what the kept ECO round
does.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan
     - 739
     - as run 14, identical figures
   * - tree
     - 381
     - 157 satellite buffers fixed, each with a diode
   * - global route
     - 1,101
     - overflow 0 before and after repair; chain report as run 14's
   * - detailed route
     - 2,552
     - 0 router violations, 2 antenna nets after two rounds, 8,592 diodes
   * - finish (3 threads)
     - 247
     - setup +2.325 / +1.194 / +39.463 ns (sample, decoder, ring), decoder
       hold -0.097 ns (TNS -1.757 ns), 33 slew misses at ss
   * - ECO (3 threads)
     - 2,978
     - 166 cells new or resized, 285 nets rerouted, overflow 0; two antenna
       rounds; kept

The round's report (``reports/eco.txt``):

.. code-block:: text

   before: setup 1.1944 hold -0.2952 slew 33 capacitance 0 antennas 2 router 0
   cells new or resized: 166, removed: 0
   antenna nets after routing: 16, 14 of them rerouted
   antenna nets after round 1: 2, 1 of them rerouted
   antenna nets after round 2: 0, 0 of them rerouted
   after: setup 1.1302 hold 0.0434 slew 97 capacitance 0 antennas 0 router 0
   worse than the input: slew setup
   result kept as final.odb, final.def, final.v, final.gds and final_*.spef

Sign-off
--------

``signoff run signoff/cmmb_sync.toml --record`` (from ``make signoff``)
ended ``SIGNOFF FAIL cmmb_sync (not signed off): 26 passed; failed: antenna,
clocks, rebuilt; open: slack, electrical``. DRC (3,915 s), LVS, faults,
goals, rtl, equiv, gatesim, crossings, power, ir, routing and sdc pass.

- antenna and clocks failed only on their pending rows: ``nothing fails
  under the pending row cmmb_sync:antenna`` and ``... cmmb_sync:clocks:
  port_skew/*: remove the row``. No net breaks an antenna rule, and no port
  register is more than 0.5 ns off its domain's mean arrival.
- slack is open on shift-mode hold alone: 17 to 25 endpoints, worst
  -0.157 ns at tt, ``u_ring.g_port[1].u_port.request_data[11]`` to
  ``u_decoder_bridge.reg_wdata[11]``. Functional hold passes in every mode
  and corner; the round repairs functional hold only.
- electrical is open on slew: 97 pins at ss (worst posterior RAM 3's
  ``addr1[3]`` at 2.46 ns), 9 at tt, 1 at ff.
- rebuilt fails: the committed Liberty files are run 13's, 409 to 434
  entries differ.

The own checks then ran: scan shift (9,449 of 9,449 flip-flops on the
chains), four-state reset, floorplan and views read-back pass, and every
bad input fails as it must. The tree check fails on the decoder, 4.454 ns
of insertion delay and 1.586 ns of skew at ss (sample 3.254 and 0.359 ns,
ring 2.631 and 0.083 ns), so ``make signoff`` ended ``FAILED``.

runs/signoff.csv was written by this sign-off in the run's clone and not
committed, since run 16 is the release run.
