Release run of 1.0
==================

Run 18 is the release run: ``make signoff THREADS=12`` of 7ef1aab in a clean
clone with an empty build folder, started at 05:11 and ended at 07:30 (2 h
18 min, flow and own checks included). Its flow is be72d2a's; it gave the same
figures as runs 16 and 17 at every stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan
     - 527
     - 57,600 cells after synthesis (sign-off's count), 9,449 scan flops
   * - tree
     - 270
     - as run 17
   * - global route
     - 701
     - overflow 0
   * - detailed route
     - 1,649
     - 0 router violations, 2 antenna nets, 7,751 diodes, 72,983 cells
   * - finish
     - 154
     - setup +1.100 ns (decoder), hold +0.030 ns (sample)
   * - ECO
     - 515
     - 17 cells, 34 nets rerouted; hold +0.051 ns, slew misses 244 to 95;
       kept
   * - views and picture
     - about 330
     - one session a corner and a mode

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN cmmb_sync (not signed off): 28 passed; open: antenna, slack, electrical; not applicable: frozen, levels, record

Every open check is open on its pending row alone:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 304 s
           fail nets: 2 nets break an antenna rule: u_decoder.u_decoder.u_posterior.g_ram[1].u_ram.write_data[5] on met1 at u_decoder.u_decoder.u_posterior.write_data[1][10]$_DFF_P_/SCD (ratio 561.62, at most 400.00), net19004 on met3 at u_decoder.u_decoder.u_check_state.write_data[1][5]$_DFF_P_/D (ratio 5163.57, at most 5047.28)
   OPEN  electrical   36 of 46 items passed, 748 s
           fail slew/func/ss_100C_1v60: 95 pins over; worst ANTENNA_3386/DIODE 2.04 ns (at most 1), ANTENNA_5127/DIODE 2.04 ns (at most 1)
           fail slew/func/tt_025C_1v80: 57 pins over; worst ANTENNA_3386/DIODE 1.401 ns (at most 1), ANTENNA_6245/DIODE 1.401 ns (at most 1)
   OPEN  slack        110 of 111 items passed, 769 s
           fail hold/shift/ff_n40C_1v95: -0.008775 ns (at least 0), u_ring.g_port[0].u_port.request_data[6]$_DFFE_PP_/Q to u_sample_bridge.reg_wdata[6]$_DFFE_PP_/D; 1 of 19428 endpoints miss, by 0.008775 ns in all

(The electrical check gives the same two slew items in each of the other
four modes.) Passed: lock, rebuilt, design, size, structure, bench, equiv,
coverage (lines 99.43%, branches 98.58%), gatesim, mutants (90.0% of all,
100% of control), grid, crossings, macros, power (136.1 mW at ss on the
workload, estimate), placement, parasitics, rtl, corners, ir, clocks,
constrained, exceptions, sdc, routing, lvs (1,696 s), drc (3,394 s, 236
KLayout rules, 0 markers; the check notes that density was not checked and
that the RAMs are black boxes), goals and faults (3 of 3). ``runs/signoff.csv``
is this run's ``--record``. Since the verdict is not SIGNOFF PASS,
``signoff run --release`` was not run.

Own checks
----------

``make signoff`` then ran the project's checks, and every one passed
(``make signoff: every part passed``, which means no part failed; the
sign-off verdict above stays open):

- scan shift: 9,449 flip-flops on 8 chains, every chain gives its pattern
  back;
- four-state reset: ``XPROP PASS``;
- clock trees: ``CLOCK TREE PASS``; at ss, insertion delay and skew 3.291
  and 0.358 ns (sample), 3.425 and 0.565 ns (decoder), 2.600 and 0.079 ns
  (ring); reset release at most 4.569 ns;
- floorplan: all passed, 46.84% utilization at the start and 47.65% with
  repair buffers;
- views read-back: ``VIEWS READBACK PASS``, 273 boundary slacks a corner,
  outputs within 0.135 ns of the layout at ss, against 0.415 ns allowed;
- each bad input failed as it must (broken scan chain, unreset register,
  tightened tree targets, moved pin, dropped setup arc).

``make insertion-report`` on this build gave the insertion delays of run 17
to the picosecond (integration notes, Clocks).
