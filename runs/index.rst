Runs
====

Each row is a run that decided something. Timing is at ss_100C_1v60 with 5%
derates and 3% setup uncertainty, hold at ff_n40C_1v95, with ideal clocks
before the tree. Figures that include the SRAM paths rest on the SRAMs'
typical-only Liberty and are estimates.

``signoff.csv`` is written by ``signoff run --record`` (``make signoff``) and
holds the main figures of run 30, the sign-off of the halted-clock ring fix
(run 20, the first run to end SIGNOFF PASS, wrote it first; run 24, the
release run of 1.2, and run 29 wrote it before run 30). Sign-off's
record check compares later runs with it. Run 18, the release run of 1.0, and
the runs before it have their figures in their records.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 16 16 8 8 8 12

   * - Run
     - What
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - :doc:`01-first-synthesis`
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 466,231
   * - 02
     - :doc:`02-first-placement`
     - global placement
     - sample -2.138, decoder +0.294
     - sample -2.138
     - +0.052
     - \-
     - \-
     - 466,231
   * - 03
     - :doc:`02-first-placement`
     - detailed placement
     - sample +2.170, decoder +1.587, ring +38.890
     - 0
     - +0.149
     - 1-track hot spots at the check-state RAMs
     - \-
     - 477,609
   * - 04
     - :doc:`03-function`
     - RTL bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 05
     - :doc:`04-supplies`
     - detailed placement
     - sample +2.389, decoder +1.864, ring +38.894
     - 0
     - +0.119
     - 176 edges one or two tracks over, 10-iteration estimate
     - \-
     - 477,609
   * - 06
     - :doc:`05-first-tree`
     - clock tree, global route
     - after the tree: sample +1.28, decoder +1.32
     - 0
     - +0.05
     - 42,886
     - \-
     - \-
   * - 07
     - :doc:`07-routing-floorplan`
     - clock tree, global route probe (variants A to E)
     - after the tree: A sample +1.568, decoder +1.293; E sample +1.113, decoder +1.225
     - 0
     - +0.036
     - A 42,325; C 31,537; E 29,372
     - \-
     - E 576,081 (65,698 cells)
   * - 08
     - :doc:`08-trial-route-signoff`
     - trial route (variant C), full sign-off run
     - extracted: sample -0.168, decoder -0.844, ring +38.301
     - sample -0.168, decoder -18.316
     - +0.002
     - trial route through about 31,500
     - 40,973 router violations
     - 588,683 (66,457 cells)
   * - 09
     - :doc:`09-scan-order-and-trees`
     - global route (variants I to M), clock-tree variants
     - after the tree: sample +1.147, decoder +1.427 (I)
     - 0
     - -0.356 ns at global route before repair (M)
     - I probe 315, M 92
     - \-
     - I 555,953 (64,717 cells)
   * - 10
     - :doc:`10-routed-signoff`
     - GDS, full sign-off run
     - extracted: sample +1.212, decoder +0.511, ring +38.730
     - 0
     - +0.005
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 29 antenna nets
     - 581,057 (74,533 cells)
   * - 11
     - :doc:`11-ram-pin-buffers`
     - GDS, ECO round stopped, full sign-off run
     - extracted: sample +1.642, decoder +0.422, ring +38.500
     - 0
     - +0.005
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 2 antenna nets
     - 584,133 (75,685 cells)
   * - 12
     - :doc:`12-register-names`
     - GDS, ECO round run (not kept for sign-off), full sign-off run
     - extracted: sample +2.125, decoder +0.711, ring +38.893
     - 0
     - +0.027
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 3 antenna nets
     - 586,508 (74,570 cells)
   * - 13
     - :doc:`13-designed-tree`
     - GDS, incremental ECO round, views
     - extracted: sample +2.343, decoder +1.260, ring +39.492
     - 0
     - -0.094 (decoder)
     - 0
     - 0 router violations; 2 antenna nets
     - 608,328 (73,237 cells)
   * - 14
     - :doc:`14-satellite-diodes`
     - global route (stopped in detailed route)
     - global route: sample +1.306, decoder +0.953, ring +39.073
     - 0
     - -0.054 (decoder)
     - 0
     - \-
     - 608,865 (73,403 cells)
   * - 15
     - :doc:`15-eco-kept`
     - GDS, ECO round kept, full sign-off run
     - extracted: sample +2.325, decoder +1.130, ring +39.188
     - 0
     - +0.043 (decoder)
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 0 antenna nets
     - 611,027 (74,096 cells)
   * - 16
     - :doc:`16-channel-path`
     - GDS, ECO round kept, sign-off cut off in DRC by a machine stop
     - extracted: sample +2.323, decoder +1.100, ring +39.145
     - 0
     - +0.051 (sample)
     - 0
     - 0 router violations; sign-off LVS and routing pass; 2 antenna nets
     - 72,992 cells
   * - 17
     - :doc:`17-release-views`
     - GDS and views of the release flow (no sign-off); ECO antenna trial
     - extracted: sample +2.323, decoder +1.100, ring +39.145
     - 0
     - +0.051 (sample)
     - 0
     - 0 router violations; 2 antenna nets; tree check passes
     - 72,983 cells before the round
   * - 18
     - :doc:`18-release`
     - release run of 1.0 (7ef1aab), full sign-off and own checks
     - extracted: sample +2.323, decoder +1.100, ring +39.145; sign-off setup +1.144
     - 0
     - sign-off -0.009 (shift mode, ff); functional +0.051 (flow)
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 2 antenna nets
     - 607,505 (72,992 cells)
   * - 19
     - :doc:`19-shift-eco`
     - shift-mode ECO round (65fea02), resumed from run 18's build; full sign-off
     - sign-off setup +1.144
     - 0
     - sign-off +0.051, every mode
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 2 antenna nets
     - 607,760 (73,043 cells)
   * - 20
     - :doc:`20-eco-repeaters`
     - repeaters, pin buffer move and diodes in the ECO round (ca99ffc, ed93c29), empty build folder; full sign-off, SIGNOFF PASS
     - sign-off setup +1.144
     - 0
     - sign-off +0.049 (shift mode, ff)
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 0 antenna nets; 0 slew misses
     - 608,417 (73,116 cells)
   * - 21
     - :doc:`21-release-1-1`
     - release run of 1.1 (48e50f7), empty build folder, no stop; full sign-off, SIGNOFF PASS, and ``--release``
     - sign-off setup +1.144
     - 0
     - sign-off +0.049 (shift mode, ff)
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 0 antenna nets; 0 slew misses
     - 608,417 (73,116 cells)
   * - 22
     - :doc:`22-reset-split`
     - reset split (9552a5d), ring stages out in the ECO round (6128676), empty build folder, restarted once from finish; full sign-off, SIGNOFF FAIL (clocks, electrical)
     - sign-off slack 111 of 111 items
     - 0
     - sign-off slack passes
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 0 antenna nets; 1 slew pin at 1.001 ns
     - 618,549 (75,253 cells)
   * - 23
     - :doc:`23-leaf-split`
     - always-on leaves split and synchronizer removal stage at the tree (ed6f022), empty build folder; three ECO rounds (ed6f022, 08d6f9d, 872b012) stalled in detailed route, the fourth (41801bf, restarted from finish) routed clean; sign-off not run
     - finish: setup +0.797 (flow)
     - 0
     - finish: +0.011 (flow)
     - 0
     - finish: 0 router violations, 96 slew pins, 1 antenna net; ECO rounds: 774, 612, 657, then 0 router violations, 0 slew pins, 0 antenna nets, hold +0.054 (flow)
     - 618,657 (75,562 cells)
   * - 24
     - :doc:`24-release-1-2`
     - release run of 1.2: clean clone of 92cf94f, empty build folder, stopped once to add the clock skew round (697fb4a); full sign-off, SIGNOFF PASS, and ``--release``
     - sign-off setup +0.841
     - 0
     - sign-off +0.051 (shift mode, ff)
     - 0
     - 0 router violations; sign-off DRC and LVS pass; 0 antenna nets; 0 slew misses; sample skew 0.589 ns
     - 619,607 (75,657 cells)
   * - 25
     - :doc:`25-area-map-and-bank-gates`
     - area mapping (2b23b64) and register-bank gates (58e8c22): build A to global route (overflow 27 with met3 and met4 derated, then restarted underated), build G to the tree stage; no sign-off
     - tree stage: +1.478 (A), +0.701 (G)
     - 0
     - tree stage: +0.050 (A), +0.038 (G)
     - 27 at 0.1, 0 at 0 derating of met3 and met4
     - \-
     - tree stage: 573,575 (A, 50,850 cells), 530,374 (G, 44,243 cells)
   * - 26
     - :doc:`26-antenna-sinks-and-decoder-branches`
     - power of run 25 build B (116.48 mW, estimate); antenna sink buffers (builds C, C2) and the decoder's branches' buffer (builds T, T2) from build B's databases; no sign-off
     - global route: +0.629 (C2); finished: +1.04 (T)
     - 0
     - global route: +0.044 (C2); finished: -0.061 (T, before the ECO round)
     - 0
     - \-
     - global route: 553,115 (C2, 1,890 diodes)
   * - 27
     - :doc:`27-release-attempt-1-3`
     - release attempt of 1.3 at c1d105e: ``make backend`` from an empty folder, then ``make signoff``; ECO round run three times; not a release (the clock skew round left decoder skew at 0.631 ns, views not committed)
     - finish +1.039; ECO +1.039
     - 0
     - finish -0.092; ECO +0.054; clock skew round +0.046
     - 0 (global route), 2 (ECO round 1)
     - 0 router violations; 0 antenna nets
     - 553,802 (46,743 cells, 1,958 diodes)
   * - 28
     - :doc:`28-release-1-3`
     - layout of the two RTL mends (2f23802, dd6ace3) from an empty folder at 5409ff2; clock skew round again at 3bb1305 with the split of a slow tree buffer; ``make signoff`` stopped in the own checks; not a release (7 delay-stage nets open: parasitics, routing and LVS fail)
     - finish +0.334; ECO +0.334; sign-off slack 111 of 111
     - 0
     - ECO +0.054; clock skew round +0.050
     - 0
     - 0 router violations; 7 opens (sign-off)
     - 557,607 (46,744 cells, 1,818 diodes)
   * - 29
     - :doc:`29-signed-off-mends`
     - run 28's detailed route; finish, functional ECO round and clock skew round again, the round mended (11cf42a, 9244034); ``make signoff`` at 9b03c1e: SIGNOFF PASS (31); ``--release`` at 0284882: SIGNOFF PASS (32)
     - finish +0.334; ECO +0.334; sign-off +0.333
     - 0
     - ECO +0.054; clock skew round +0.050; sign-off +0.050
     - 0
     - 0 (sign-off)
     - 557,617 (46,730 cells, 1,807 diodes)
   * - 30
     - :doc:`30-ring-halted-reset`
     - layout of the fast half's request copy (440a036, DR29) from an empty folder at 440a036; clock skew round mended twice (6718537, 91807ce), the finish stage and ECO rounds run again on the same detailed route; ``make signoff`` at 1f00577: SIGNOFF PASS (31); rebuilt from an empty folder at 4f7637a with equal views and sign-off figures, ``make signoff`` SIGNOFF PASS (31) again; ``--release`` not run
     - global route -0.171; finish +0.282; ECO +0.282; sign-off +0.280
     - 0
     - finish +0.032; ECO +0.056; clock skew round +0.056; sign-off +0.054
     - 0
     - 0 (sign-off)
     - 557,173 (46,619 cells, 1,726 diodes)
