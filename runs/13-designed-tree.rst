Designed decoder tree, incremental ECO and hand-off views
=========================================================

Run 12 missed the decoder's clock targets (4.813 ns of insertion delay and
0.879 ns of skew, extracted) and left shift-mode hold misses at the ports
that follow from that late clock. This run replaces the builder's tree over
the whole decoder by a tree designed around its root gate, makes the ECO
round incremental, adds the hand-off views with their read-back check, and
runs ``make signoff THREADS=12`` from a clean clone with an empty build
folder. It took three starts in that clone, each resuming from the stages
whose inputs had not changed.

The decoder's tree
------------------

The trials started from run 12's scan database (``5_scan.odb``) and ran the
tree stage, its repair and the shift-mode hold repair at 4 threads, then
``make check-tree`` on placement parasitics. Each took about 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - What the paths showed
   * - builder over the whole domain (run 12)
     - 4.944
     - 0.781
     - H-tree rooted 487 um from the gate, eight levels, one of 22 leaves
   * - 13 satellites, hops of 700 um, at least 4 stages
     - 3.614
     - 0.550
     - the far group's last buffer drove 5 leaves over 0.30 pF
   * - hops of 1,000 um, at least 3 stages
     - 3.488
     - 0.665
     - near satellites 0.4 ns ahead of the core; one group 670 by 630 um
       put 0.37 pF on its last buffer
   * - as above, groups at most 500 um across, delay stages for early
       chains, chains within 1,500 um behind a shared buffer
     - 3.589
     - 0.361
     - the gate drove 11 loads at 0.55 ns of slew; the core's mean came
       0.37 ns later
   * - as above, chains within 2,000 um behind the shared buffer (committed)
     - 3.317
     - 0.450
     - gate with three loads, satellites within 0.4 ns of the core's mean

Leaves of 18 or 24 registers instead of 12 gave 3.476 and 3.522 ns, since
the last chain buffer then drove heavier leaves, and 1,200 um hops gave the
same figures as 1,000 um. doc/backend.rst (Decoder tree) derives the stage
delays behind these choices.

Other changes
-------------

- Repair after the tree and at global route keeps a 50% slew margin, up
  from 25%, since run 12 ended with 1,360 slew misses, 1,286 of them at
  antenna diodes that came after the last repair.
- A RAM input whose buffer has to sit past the RAM's corner, because the
  pin's edge lies on the core boundary, gets a ``buf_8``: run 12's
  ``buf_2`` there drove 306.6 fF of stub and diodes.
- Between routing rounds only the fill and decap within 10 um of a failing
  antenna pin are cleared, and three rounds run. Clearing every filler with
  the router loaded took about 25 minutes a round in run 12.
- Antenna repair ahead of timing repair at global route was tried on the
  trial tree's database and taken out again (755a000): on nets that repair
  then buffers it put in 8,580 diodes, and the next global route was still
  removing overflow after 18 extra iterations.
- The ECO round is incremental and keeps its result only when no figure is
  worse (009538e). On run 12's finished layout it kept the input: slew fell
  from 1,360 to 201 misses, but capacitance rose from 2 to 14 and decoder
  setup lost 60 ps.
- The hand-off views (LEF with an OVERLAP outline, Liberty per corner, both
  netlists, SPEF, SDC per mode) are built by ``flow/views.mk`` and read back
  by ``make check-views``; the LEF and Liberty files in ``views/`` are held
  to each new build by sign-off's rebuilt check.
- Reset assertion to the outputs was timed with trial constraints on run
  12's layout and missed by up to 6.233 ns at ss; the constraints are not in
  the flow (pending ``reset_to_output``).

Starts
------

- 8fee552, from the empty build folder: synthesis to global route ran
  (1 h 32 min in all; global route alone 2,508 s against 737 s in run 12,
  since its second route needed 29 extra iterations to clear the overflow
  that repair's buffers brought). Detailed routing stopped after its first
  round: clearing fill only around the 39 pins in the antenna report left
  no room for the diodes of the 129 nets that ``repair_antennas`` found, and
  19 diodes failed legalization (``DPL-0036``). 23db355 clears every filler
  between rounds again and routes twice.
- 23db355, resuming at detailed route: two rounds, 0 router violations, 39
  antenna nets after the first round and 2 after the second (3,005 s, 25
  minutes of it clearing fill with the router loaded). The tree check on the
  finished layout then read 1.229 ns of decoder skew, at a register whose
  satellite chain showed no wire load. The SPEF reader had warned
  ``STA-1652 ... pin decoder_clk_satellite8_stage1:20 not found``: the tree
  stage gives each satellite net the name of its buffer, the SPEF name map
  holds that name twice, and the reader takes the net's nodes for the
  buffer's pins, so the chains were timed without their wires. The start
  was stopped in the ECO round. a9bd201 renames the 157 nets that share a
  cell's name in ``finish.tcl``, ahead of extraction.
- a9bd201, resuming at finish: the finished layout's figures are below.
  The ECO round then repaired 989 cells (192 buffers, 144 hold buffers) and
  rerouted 2,113 nets, but after its antenna repair put in 336 diodes the
  detailed router stopped at once with ``DRT-0352`` (input route guides are
  congested), and ``make signoff`` failed there after 1,723 s. 43bd9fc makes
  the round leave ``final.odb`` as it was when its detailed route fails, as
  it already did when a figure got worse. With that, the round's output is
  the finished layout, so sign-off, the views and the own checks were run on
  that layout by hand in the same clone (below) rather than by a fourth
  start of ``make signoff``.

Results
-------

Figures are at ``ss_100C_1v60`` for setup and ``ff_n40C_1v95`` for hold,
from the flow's own extraction (OpenRCX) on the finished layout, and are
estimates where they rest on the SRAMs' typical-only Liberty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12, finished layout
     - Run 13, finished layout
   * - Decoder insertion delay, skew (tree check)
     - 4.813, 0.879 ns
     - 4.306, 1.474 ns (miss)
   * - Sample insertion delay, skew
     - 3.271, 0.349 ns
     - 3.276, 0.363 ns
   * - Ring insertion delay, skew
     - 3.454, 0.075 ns
     - 2.651, 0.083 ns
   * - Setup WNS: sample, decoder, ring
     - +2.125, +0.711, +38.893 ns
     - +2.343, +1.260, +39.492 ns
   * - Hold WNS, decoder (TNS)
     - +0.061 ns
     - -0.094 ns (-2.604 ns)
   * - Slew misses at ss (at diode pins), capacitance misses
     - 1,360 (1,286), 2
     - 143 (105), 0
   * - Antenna nets after routing
     - 3
     - 2
   * - Diodes, placed cells
     - 9,517, 74,570
     - 7,966, 73,237
   * - Utilization on the L
     - 47.37%
     - 47.66%

Routed, the satellites fell well short of their placement figures. The
latest decoder register, in the corner of the check-state RAMs,
is reached through satellite 4, whose first chain buffer drives 0.428 pF
(about 2 mm of wire for an 850 um hop) and whose second stage then ends
1.84 ns after the first. The hops are routed longer and on more resistive
layers than the estimate assumes, which puts their delay well above the
0.57 ns that doc/backend.rst derives for a 1,000 um hop on met3. The
earliest decoder clock pin is a RAM pin on a leaf of its own. The next step
is to hold the chains' long hops to met3 and met4, with a wider rule where
routing allows it, and to judge the tree on global-route parasitics rather
than placement ones.

Slew misses fell to 143, 105 of them at diode pins, with the 50% repair
margin. The worst non-diode miss is still posterior RAM 3's ``addr1[2]``
at 2.09 ns, now driven by a ``buf_8`` just past the RAM's corner, with no
diode on the stub; its pin lies on the RAM's east face, flush with the
core's edge, and the stub's route there was not examined.

Sign-off
--------

``signoff run signoff/cmmb_sync.toml --record`` ran in the run's clone on
the finished layout for 4,125 s and ended ``SIGNOFF FAIL cmmb_sync (not
signed off): 26 passed; failed: slack, clocks; open: antenna, electrical,
rebuilt``. DRC (3 of 3 items, 3,902 s), LVS (10 of 10), faults (3 of 3),
goals, rtl, equiv, gatesim, crossings, power, ir, routing and sdc pass.
Antenna (2 nets), electrical (143 slew pins at ss) and rebuilt (the views
were not yet built when it ran) were on the pending list. The two that
failed:

.. code-block:: text

   FAIL  slack        102 of 111 items passed
         fail hold/func/ss_100C_1v60: -0.28695 ns (at least 0),
         u_decoder.u_decoder.u_check_state.write_address[1][8]$_DFF_P_/Q to
         u_decoder.u_decoder.u_check_state.g_ram[1].u_ram.u_macro/addr0[8];
         45 of 19440 endpoints miss
         fail hold/shift/ff_n40C_1v95: -0.13267 ns (at least 0),
         u_ring.g_port[1].u_port.request_data[2]$_DFFE_PP_/Q to
         u_decoder_bridge.reg_wdata[2]$_DFFE_PP_/D; 72 of 19428 endpoints miss
   FAIL  clocks       45 of 49 items passed
         fail port_skew/func/ss_100C_1v60/clk_decoder: 0.92372 ns (at most
         0.5), u_decoder_bridge.response_data[9]$_DFFE_PP_/CLK at 4.01, mean
         3.086

Setup passes in every mode and corner. The project's own checks ran on the
same layout (``make own-checks`` in the run's clone, which ends failed
because the tree check fails):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - SCAN PASS, 9,449 flops; the broken chain fails, as it must
   * - four-state reset run
     - XPROP PASS; the unreset register fails, as it must
   * - clock trees
     - CLOCK TREE FAIL: decoder 4.306 ns and 1.474 ns; its worst clock-path
       slew is 1.701 ns at ``decoder_clk_satellite4_stage2/A`` at ss; the
       tightened targets fail, as they must
   * - floorplan
     - all passed
   * - views read-back
     - VIEWS READBACK PASS: 273 boundary slacks a corner, inputs within
       0.0000 ns, outputs at most 0.134 ns earlier in the model (ss); the
       moved pin and the dropped arc fail, as they must
