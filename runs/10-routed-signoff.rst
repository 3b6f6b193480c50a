First clean route and the sign-off run on it
============================================

The committed flow ran from synthesis in ``build/cmmb_sync`` (``make signoff``
at e00ffe7, 6 threads) with the changes of run 09: registers kept apart in
synthesis, rows cut at the RAM faces, scan in nearest-neighbour order, the
tree tuned in its own session, and timing repair at global route followed by
a second route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 4 min
     - 57,636 cells (ten of them RAMs), 9,345 flops
   * - floorplan
     - 15 s
     - 58,033 cells, 480,100 um2 after the scan swap; utilization 45.93% of the L's core
   * - global and detailed placement
     - 587 s and 115 s
     -
   * - scan
     - 43 s
     - 9,345 flops on eight chains, no lockup latch
   * - clock trees and repair
     - 473 s
     - 64,762 cells, 556,591 um2, utilization 46.97%
   * - global route, repair, second route, antenna repair
     - 1,045 s
     - overflow 0 before and after repair; 72,774 cells, 576,656 um2, utilization 47.24%

The tree stage split three overloaded buffers, took two stages off each fast
domain's always-on delay chain, and put five ``clkbuf_4`` stages ahead of the
ring's port buffer::

    cts: clk_decoder gated mean 3.989 ns, always-on mean 4.072 ns, 2 delay stages taken off
    cts: clk_sample gated mean 3.316 ns, always-on mean 3.354 ns, 2 delay stages taken off
    cts: ring registers at 3.389 ns after 5 delay stages, fast domains' mean 3.652 ns

``make check-tree`` on the tree database (placement parasitics, ss):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion (3.5 ns)
     - Skew (0.6 ns)
     - Reset release (6 ns)
   * - sample
     - 3.455 ns
     - 0.511 ns
     - 3.414 ns
   * - decoder
     - 4.234 ns, missed
     - 0.729 ns, missed
     - 3.551 ns
   * - ring
     - 3.275 ns
     - 0.081 ns
     - 0.673 ns

Global route
------------

::

    Total          2857817        448334           15.69%             2 /  2 / 0     (layout of the report shortened)
    global route: overflow 0
    global route: overflow 0 after repair

Timing on the global-route parasitics before repair: setup +0.185 ns decoder,
+0.400 ns sample, +38.187 ns ring; hold +0.055 ns and +0.033 ns at ff. Hold
repair added six buffers. Antenna repair added diodes and left 58 nets that
it could not repair with diodes.

Detailed route
--------------

The first detailed route, with three antenna rounds, reached no router
violations in its first round (28,275, 9,412, 8,444, 481, 17 and 0 over six
iterations, about 40 minutes), left 97 antenna nets after it and 29 after the
second. Before the third round, removing the fill with the router loaded ran
for 31 minutes, since each removed cell updates the router's copy of the
design, and the process was then stopped before the round finished. Since
2134316 the stage routes two rounds (``ANTENNA_ROUNDS``). The stage and
``finish.tcl`` were then run again from ``7_grt.odb`` by hand, with the
scripts of 2134316 at 12 threads, since make would have rebuilt every stage
from scan on for the changed settings file.

The second detailed route took about 57 minutes: the same six iterations to
no violations in its first round, 97 antenna nets, 25 minutes of fill
removal, and a second round to no violations with 29 antenna nets left::

    8_route: 0 router violations, 29 antenna violations

Finishing
---------

``finish.tcl`` wrote the final database, DEF, netlist and GDS in 215 s and
extracted both corners with OpenRCX. Its report, with the SRAMs' typical
Liberty (estimates)::

    max      ss_100C_1v60 clk_decoder          WNS    0.511 ns  TNS      0.000 ns
    max      ss_100C_1v60 clk_ring             WNS   38.730 ns  TNS      0.000 ns
    max      ss_100C_1v60 clk_sample           WNS    1.212 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_decoder          WNS    0.026 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_ring             WNS    0.173 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_sample           WNS    0.005 ns  TNS      0.000 ns
    finish: setup 0.5107168021822872 hold 0.005138001135662762 slew 3845 capacitance 56
    final         215 s  peak   2116 MB  cells  74533  cell area   581057 um2  utilization 47.30%

The slew misses sit mostly on antenna diodes: global route's antenna repair
put dozens of diodes on a few long nets (``place19411`` drives one with more
than thirty), and each diode's pin reads 1.89 ns against the 1.0 ns limit.
The ECO round, whose ``repair_design`` would buffer those nets, and the
hand-off views did not run on this layout for lack of time; the sign-off run
judged ``final.odb`` and ``final.gds`` as ``finish.tcl`` wrote them.

The project's own checks
------------------------

``make own-checks`` on the final database, netlist and the finishing
stage's SPEF (ss and ff; the typical corner from placement parasitics):

- ``check-scan``: 9,345 of 9,345 flops on eight chains (1,522 to 1,523,
  1,137 to 1,138 and 227 long); every chain shifts 1,587 pattern bits with no
  mismatch.
- ``check-xprop``: passes; ``check-xprop-bad`` fails as it must.
- ``check-tree``, ss, extracted:

  .. list-table::
     :header-rows: 1

     * - Domain
       - Insertion (3.5 ns)
       - Skew (0.6 ns)
       - Reset release (6 ns)
     * - sample
       - 3.437 ns
       - 0.585 ns
       - 3.597 ns
     * - decoder
       - 4.082 ns, missed
       - 0.731 ns, missed
       - 3.707 ns
     * - ring
       - 2.982 ns
       - 0.094 ns
       - 0.679 ns

- ``floorplan-check`` on ``final.odb`` failed at first: it counted the fill
  and decap cells and read 97.52%. Without them (05839ae) it reads 46.50%
  at the start and 47.30% with repair buffers, and passes.
- ``check-scan-bad`` and ``check-tree-bad`` fail as they must. own-checks
  counted ``check-xprop-bad``'s expected failure as a failure; 05839ae
  inverts it.

The ECO round, tried on a copy of the final database, stopped at its
legalization::

    [WARNING DPL-0011] Padding check failed (1696).
    [ERROR DPL-0033] detailed placement checks failed.

The cells that it locks were placed before global route's diodes and hold
buffers, which took no padding, so the padded check fails on them. The round
needs its check without padding, or the padding cleared, before it can run.

Sign-off
--------

``signoff run signoff/cmmb_sync.toml --record`` (88 minutes, DRC the longest check) on ``final.odb`` and
``final.gds`` as ``finish.tcl`` wrote them (started 23:51). Its verdict line::

    SIGNOFF FAIL cmmb_sync (not signed off): 24 passed; failed: rtl, antenna, clocks, electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Check
     - Result
     - Items, and the first miss
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - design
     - PASS
     - 14 of 14 items passed, 4 s
   * - size
     - PASS
     - 2 of 2 items passed, 22 s
   * - structure
     - PASS
     - 7 of 7 items passed, 50 s
   * - crossings
     - PASS
     - 13 of 13 items passed, 416 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 85 s
   * - rtl
     - FAIL
     - 4 of 6 items passed, 1766 s. registers: 327 of 8645 registers' next states differ from the RTL: u_sample.u_pilot.score_high[1][0], u_sample.u_pilot.score_high[1][1], ...
   * - gatesim
     - PASS
     - 20 of 20 items passed, 553 s
   * - bench
     - PASS
     - 15 of 15 items passed, 80 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 147 s
   * - mutants
     - PASS
     - 2 of 2 items passed, 588 s
   * - placement
     - PASS
     - 4 of 4 items passed, 705 s
   * - macros
     - PASS
     - 7 of 7 items passed, 1050 s
   * - grid
     - PASS
     - 7 of 7 items passed, 898 s
   * - routing
     - PASS
     - 6 of 6 items passed, 1474 s
   * - antenna
     - FAIL
     - 0 of 1 items passed, 550 s. nets: 29 nets break an antenna rule: net22189 on met4 at u_sample.u_correlator.u_sync_ram.u_macro/addr1[8] (ratio 12120.80, at most 4869.08), ...
   * - power
     - PASS
     - 5 of 5 items passed, 1084 s
   * - ir
     - PASS
     - 2 of 2 items passed, 1396 s
   * - drc
     - PASS
     - 3 of 3 items passed, 5247 s
   * - lvs
     - PASS
     - 10 of 10 items passed, 2640 s
   * - corners
     - PASS
     - 21 of 21 items passed, 1210 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 927 s
   * - slack
     - PASS
     - 111 of 111 items passed, 1067 s
   * - clocks
     - FAIL
     - 46 of 49 items passed, 1212 s. slew/func/tt_025C_1v80: 352.76 ps (at most 150), u_decoder.u_decoder.u_posterior.write_data[0][31]$_DFF_P_/CLK; 7 of 9345 pins over
   * - electrical
     - FAIL
     - 21 of 46 items passed, 984 s. slew/func/ss_100C_1v60: 3850 pins over; worst u_decoder.u_decoder.u_posterior.g_ram[3].u_ram.u_macro/addr1[6] 2.143 ns (at most 1), ...
   * - sdc
     - FAIL
     - 46 of 54 items passed, 1218 s. input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns against the mean clock ...
   * - constrained
     - PASS
     - 40 of 40 items passed, 1213 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 1211 s
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 5 of 5 items passed, 0 s
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 19 figures were written to runs/signoff.csv, not compared
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed

The sdc check failed the functional modes' ``scan_in`` and ``scan_out`` for
want of a ``[[timing.port]]`` entry; a zero budget is refused (max above 0).
d318c44 gives them a nominal 2 ns in the constraints and the configuration,
and ``signoff run --only sdc`` on the same layout then passed 54 of 54 items.

Passing for the first time: routing, DRC, LVS, slack (111 items: setup, hold,
recovery and removal in every mode at both corners, SRAM paths as estimates),
gatesim, power and IR drop. The clocks check now passes the shift-mode port
skew that run 08 missed. The rtl check still finds differences after
synthesis keeps equal registers apart, so merging was not their only cause.
