RAM pin buffers, repair with margin, and the ECO round
======================================================

Run 10's antenna and slew misses came from long nets into the RAMs and from
diodes stacked on long nets, and its ECO round had never run. This run
changes placement, repair and the ECO round, and runs ``make signoff``
again from the committed flow.

Changes
-------

- Placement puts a ``buf_2`` beside every RAM input and a ``buf_4`` beside
  every RAM output, just outside the halo, on a short net of its own that
  repair leaves alone (01423ba, 9bb8d4a). A RAM input has a gate area of
  0.06 um2, so no number of diodes protects a long wire into it; a RAM
  output may drive 27.56 fF. 880 pins got a buffer (the clock pins stay on
  the tree). On the four RAMs whose pins lie on the core's west or east
  edge, the six port-1 inputs get their buffer past the nearer RAM corner,
  about 100 um away; the other 860 short nets are under 30 um.
- Repair after the tree, at global route and in the ECO round aims 25%
  below the slew limit and 20% below the capacitance limit, with
  ``scan_mode`` and ``scan_en`` released from case analysis, so that their
  nets are repaired too (run 10: 417 scan-enable pins over 1 ns at ss).
  Global route now runs ``repair_design`` ahead of timing repair.
- The tree stage no longer splits overloaded tree buffers, which made the
  decoder's tree worse in run 09.
- The ECO round checks its legalization without padding and mirrors no
  cell; it drops every signal wire and routes from a new global route, and
  may start detailed routing with up to 100 overflowed gcells
  (24eccd6, 172d035, b40ac25).

The message of 01423ba gives run 10 "42,802 diodes on 313 RAM nets"; that
count took in the diodes' supply pins. Run 10 had 9,765 diodes, 3,742 of
them on 311 nets into RAM pins. Run 11 has 10,868, of which 6 are on one net
into a RAM pin; the rest stand on the long nets that now end at the RAM
buffers (up to 68 on one RAM output's net).

Stages
------

The stages up to the tree ran at 10 threads and the rest at 12, from
``build/cmmb_sync`` at 9bb8d4a to b40ac25 (the later commits change only
global route and the ECO round). Synthesis, floorplan and power grid were
unchanged from run 10.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - global and detailed placement
     - 768 s and 107 s
     - 880 RAM pins buffered; repair: 142 slew and 3 capacitance misses, 138 buffers
   * - scan
     - 38 s
     - 9,345 flops on eight chains, no lockup latch
   * - clock trees and repair
     - 419 s
     - 64,737 cells, 553,507 um2, utilization 46.92%
   * - global route, repair, second route, antenna repair
     - 736 s
     - overflow 0 before and after repair; 75,112 cells, 582,699 um2, 47.32%
   * - detailed route, two rounds
     - 3,477 s
     - 0 router violations, 2 antenna nets
   * - finish
     - 275 s
     - 75,685 cells, 584,133 um2, utilization 47.34%

The tree stage::

    cts: clk_decoder gated mean 3.989 ns, always-on mean 4.072 ns, 2 delay stages taken off
    cts: clk_sample gated mean 3.305 ns, always-on mean 3.354 ns, 2 delay stages taken off
    cts: ring registers at 3.389 ns after 5 delay stages, fast domains' mean 3.646 ns

Global route repaired 510 slew and 2 capacitance misses with the margin
(469 cells resized, 69 buffers) and 11 hold endpoints, and routed again with
no overflow. Its antenna repair went from 1,030 violations to 98 over five
iterations and left 11 nets. Timing on the global-route parasitics after
repair: setup +0.003 ns decoder, +0.631 ns sample, +37.716 ns ring; hold
+0.065 ns and +0.042 ns (estimates).

Detailed route
--------------

The first round reached no router violations in six iterations (27,272,
9,642, 8,148, 623, 9, 0) and left 48 antenna nets; the second, after
antenna repair, reached none again (4,269, 605, 391, 16, 0) and left two::

    8_route: 0 router violations, 2 antenna violations

Run 10 left 29 antenna nets after the same two rounds, most of them at RAM
address and mask pins.

Finishing and the ECO round
---------------------------

``finish.tcl`` extracted both corners (OpenRCX; SRAM paths as estimates)::

    max      ss_100C_1v60 clk_decoder          WNS    0.422 ns  TNS      0.000 ns
    max      ss_100C_1v60 clk_sample           WNS    1.642 ns  TNS      0.000 ns
    max      ss_100C_1v60 clk_ring             WNS   38.500 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_decoder          WNS    0.057 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_sample           WNS    0.005 ns  TNS      0.000 ns
    finish: setup 0.4221227811740391 hold 0.005248468326612965 slew 947 capacitance 1

So the ECO round had 947 slew misses and one capacitance miss to repair
(run 10: 3,845 and 56). Trial rounds on a copy of run 10's final database
came first. With only the changed nets' wires dropped and an incremental
global route, the router stopped on wires that it had not been asked to
change::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2460.31, 1.7) end=(2459.85, 2.38), layer met2 on net byte_data[2]

The database held no diagonal segment on those nets, so the round now drops
every signal wire and routes afresh. Its new global route then left 18
overflowed gcells on run 10's layout, and antenna repair stopped on them
(GRT-0232) until it was given ``-allow_congestion``.

On this run's layout the round repaired 401 slew misses (with the margin;
310 cells resized, 93 buffers) and 18 hold endpoints. Its global route left
16 overflowed gcells, and its first routing round reached no router
violations (25,046, 8,045, 6,887, 468, 39, 0) with 27 antenna nets. The
second round stopped::

    [ERROR DRT-0352] Input route guides are congested.

Antenna repair between the rounds rerouted 73 nets on top of the detailed
wires with the global router's default layer adjustment, and the router then
refused those guides. ``make signoff`` therefore stopped at the ECO stage,
and ``final.odb`` and ``final.gds`` stayed as ``finish.tcl`` wrote them. The
views did not run on this layout. Neither the cause of the congested guides
nor a fix was tried in this run. ``views.tcl`` was tried by hand on a copy of
run 10's final database: the abstract, the netlist, the functional mode's
constraints and the typical corner's model and SPEF were written without
error; the other modes and corners were not tried.

The project's own checks
------------------------

``make own-checks`` on the final database and netlist as ``finish.tcl`` wrote
them, with its SPEF at ss and ff (the typical corner from placement
parasitics):

- ``check-scan``: 9,345 of 9,345 flops on eight chains (1,522 to 1,523,
  1,137 to 1,138 and 227 long); every chain shifts 1,587 pattern bits with no
  mismatch.
- ``check-xprop``: passes.
- ``floorplan-check``: passes; 46.64% of the L's 7.402 mm2 core at the start
  and 47.34% with repair buffers and diodes.
- ``check-scan-bad``, ``check-xprop-bad`` and ``check-tree-bad`` fail, as
  they must.
- ``check-tree`` fails on the decoder's tree:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion (3.5 ns)
     - Skew (0.6 ns)
     - Reset release (6 ns)
   * - sample
     - 3.303 ns
     - 0.433 ns
     - 3.858 ns
   * - decoder
     - 4.032 ns, missed
     - 0.696 ns, missed
     - 3.738 ns
   * - ring
     - 3.056 ns
     - 0.089 ns
     - 0.679 ns


Sign-off
--------

``signoff run signoff/cmmb_sync.toml --record`` (80 minutes, DRC the longest
check at 67) on ``final.odb`` and ``final.gds`` as ``finish.tcl`` wrote them,
at b40ac25. Its verdict line::

    SIGNOFF FAIL cmmb_sync (not signed off): 25 passed; failed: rtl, antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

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
     - 14 of 14 items passed, 3 s
   * - size
     - PASS
     - 2 of 2 items passed, 17 s
   * - structure
     - PASS
     - 7 of 7 items passed, 45 s
   * - crossings
     - PASS
     - 13 of 13 items passed, 577 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 82 s
   * - rtl
     - FAIL
     - 4 of 6 items passed, 1251 s. registers: 327 of 8645 registers' next states differ from the RTL: u_sample.u_pilot.score_high[1][0], u_sample.u_pilot.score_high[1][1], ...
   * - gatesim
     - PASS
     - 20 of 20 items passed, 364 s
   * - bench
     - PASS
     - 15 of 15 items passed, 64 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 167 s
   * - mutants
     - PASS
     - 2 of 2 items passed, 394 s
   * - placement
     - PASS
     - 4 of 4 items passed, 466 s
   * - macros
     - PASS
     - 7 of 7 items passed, 638 s
   * - grid
     - PASS
     - 7 of 7 items passed, 539 s
   * - routing
     - PASS
     - 6 of 6 items passed, 1182 s
   * - antenna
     - FAIL
     - 0 of 1 items passed, 714 s. nets: 2 nets break an antenna rule: net19215 on met3 at u_decoder.u_decoder.u_check_state.write_data[0][105]$_DFF_P_/D (ratio 511.65, at most ...
   * - power
     - PASS
     - 5 of 5 items passed, 644 s
   * - ir
     - PASS
     - 2 of 2 items passed, 946 s
   * - drc
     - PASS
     - 3 of 3 items passed, 4028 s
   * - lvs
     - PASS
     - 10 of 10 items passed, 1882 s
   * - corners
     - PASS
     - 21 of 21 items passed, 922 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 735 s
   * - slack
     - PASS
     - 111 of 111 items passed, 823 s
   * - clocks
     - FAIL
     - 46 of 49 items passed, 991 s. slew/func/tt_025C_1v80: 299.23 ps (at most 150), u_decoder.u_decoder.u_posterior.write_data[0][31]$_DFF_P_/CLK; 7 of 9345 pins over
   * - electrical
     - FAIL
     - 21 of 46 items passed, 743 s. slew/func/ss_100C_1v60: 947 pins over; worst ANTENNA_1334/DIODE 4.058 ns (at most 1), ANTENNA_1336/DIODE 4.058 ns (at most 1)
   * - sdc
     - PASS
     - 54 of 54 items passed, 993 s
   * - constrained
     - PASS
     - 40 of 40 items passed, 992 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 990 s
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

The sdc check now passes in the same run (54 of 54), with the scan ports'
budgets of d318c44. The antenna check finds the two nets that the flow's own
check left; none of them is at a RAM pin. 864 of the 947 slew misses at ss
are antenna diode pins, on long nets whose diodes load them beyond what the
repair at global route allowed for. The seven clock pins over 150 ps at the
typical corner are the same register's leaf as in run 10: the tree stage
moved ``u_posterior.write_data[0][31]``, which stands below posterior RAM 0,
from a branch net to a leaf buffer 480 um away across that RAM. The rtl
check's figures are unchanged from run 10. Sign-off's slack is +0.423 ns
setup and +0.013 ns hold (estimates), and 75,685 cells are placed against
the ceiling of 76,000, 10,868 of them diodes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - diodes, all and on nets into RAM pins
     - 9,765 and 3,742
     - 10,868 and 6
   * - antenna nets after detailed route (flow's check)
     - 29
     - 2
   * - slew and capacitance misses after finishing (flow's count, ss)
     - 3,845 and 56
     - 947 and 1
   * - setup after finishing, decoder and sample
     - +0.511 and +1.212 ns
     - +0.422 and +1.642 ns
   * - hold after finishing, sample
     - +0.005 ns
     - +0.005 ns
   * - detailed route time
     - about 57 minutes
     - 58 minutes
   * - decoder insertion and skew (own check)
     - 4.082 and 0.731 ns
     - 4.032 and 0.696 ns
   * - sample insertion and skew (own check)
     - 3.437 and 0.585 ns
     - 3.303 and 0.433 ns
   * - sign-off verdict
     - 24 passed; failed rtl, antenna, clocks, electrical, sdc
     - 25 passed; failed rtl, antenna, clocks, electrical
   * - sign-off antenna nets
     - 29
     - 2
   * - sign-off slew misses at ss, and capacitance
     - 3,850 and 56
     - 947 and 1
