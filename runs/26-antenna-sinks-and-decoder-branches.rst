Antenna sink buffers and the decoder's branches
===============================================

Run 26 is a set of builds and probes between run 25 and the release run of
1.3 (run 27). Each build starts from a database of run 25's build B and runs
the flow's stage scripts on a copy through ``make -f`` of a probe makefile
that includes the project's ``Makefile``, so that the settings of
``flow/*.mk`` are those of the checkout named:

* power: ``signoff run signoff/cmmb_sync.toml --only power`` on build B's
  finished layout (main's flow of 3a14e36);
* build C: build B's tree database, global route with the first antenna
  sink buffers (one pass, nets with one gate and two diodes or more), then
  detailed route;
* build C2: the same database, global route with two passes of sink buffers
  (nets with one diode or more, gates within 50 um of each other), then
  detailed route, finishing and the ECO rounds;
* build T: build B's bank database (``6_2_banks.odb``), the tree repair with
  the branches' buffer and the split shared buffer, then global route,
  detailed route and finishing by main's flow of 3a14e36;
* build T2: as build T, with the late chains' buffer on the root gate's net.

Power of build B
----------------

The power check on build B's finished layout, which has the bank gates but
none of this run's changes, passed in 166 s:

.. code-block:: text

   PASS  power        5 of 5 items passed, 166 s
   figures: power_mw=116.48

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group at ss on the workload (estimate)
     - Run 24 (mW)
     - Build B (mW)
     - Change
   * - RAMs
     - 85.8
     - 85.77
     - 0
   * - Clock tree
     - 17.9
     - 10.27
     - -43%
   * - Registers
     - 21.4
     - 10.13
     - -53%
   * - Combinational logic
     - 11.9
     - 10.30
     - -13%
   * - Total
     - 137.0
     - 116.48
     - -15%

Logic and clock thus take 30.7 mW against 51.2 mW, within the 41 mW that
release 1.3 aims at. The bank gates stop the clock of 5,516 registers
between their loads, and with the hold multiplexers gone each of those
registers loads only when its bank is enabled.

Antenna diodes
--------------

A probe of build B's finished layout counted each diode's net, its driver
and its gates besides diodes:

.. code-block:: text

   net15292 65 1 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__sdfxtp_1/D
   net17862 63 1 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_2/A
   u_decoder.u_decoder.u_check_state.g_ram\[0\].u_ram.read_data\[31\] 55 1 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__sdfxtp_2/D
   ...
   --- diodes by driver->sink on one-sink nets
   {sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_2/A} 1036
   {sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__sdfxtp_1/D} 1024
   {sky130_fd_sc_hd__clkbuf_8 -> sky130_fd_sc_hd__sdfxtp_1/D} 740
   {sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_2/A} 701

The kit LEF gives a ``buf_2`` input 0.159 um2 of gate and a register's data
input 0.126 um2; a ``diode_2`` has 0.4347 um2 of diffusion. Under the side-area
rule (Back end, Antenna sink buffers) 1,000 um of met3 into one such gate
needs about 60 diodes, which is what the repair gave. The same nets carried
the ECO round's slew misses: its report listed
``u_check_state.g_ram[0].u_ram.read_data[31]`` with "56 loads 966 um away",
55 of them diodes. Repeaters along the wire do not end this, since the last
piece still ends on the small gate; a buffer beside that gate does.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After global route
     - Build B (run 25)
     - Build C (one pass)
     - Build C2 (two passes)
   * - Sink buffers added, repeaters sized up
     - \-
     - 230, 158
     - 327 and 99, 213 and 248
   * - Diodes removed by the passes
     - \-
     - 3,704
     - 3,953 and 1,336
   * - Diodes at the end of the stage
     - 10,366
     - 3,812
     - 1,890
   * - Cells, cell area (um\ :sup:`2`)
     - 54,717, 566,939
     - 48,393, 554,553
     - 46,667, 553,115
   * - Setup, hold (ns, flow)
     - +0.695, +0.048
     - +0.695, +0.045
     - +0.629, +0.044
   * - Stage time (s)
     - 435
     - 352
     - 448

Build C's detailed route stopped in its second antenna round with a crash
in ``RepairAntennas::setDiodeLoc``. On build C's global-route database,
``repair_antennas`` crashed the same way after a fresh global route, and
ran (996 and 323 diodes in two rounds) once the diodes were numbered
``ANTENNA_1`` to ``ANTENNA_N`` again: the repair names a new diode after the
count of its diodes, so after removals its next name was taken (f6c1e55,
499b77e).

The first version of the pass stopped with ``EST-0104`` ("inconsistent
parasitics state") in the global-route session. A probe on a database
written after the first antenna round showed that sizing a repeater through
the database, then calling ``insert_buffer``, stopped the same way in a fresh
session, and that ``insert_buffer`` on the global route's parasitics stopped
in the routing session. The pass now makes every choice first and edits on
placement parasitics.

The decoder's tree
------------------

A probe traced build B's latest decoder register at ss on finishing's
parasitics:

.. code-block:: text

   u_check_state.write_data[3][27]$_DFF_P_/CLK    in 3.563  <- decoder_clk_satellite16_leaf1
   decoder_clk_satellite16_leaf1/A               in 3.261  <- decoder_clk_satellite16_stage3
   decoder_clk_satellite16_stage3/A              in 2.906  <- decoder_clk_satellite16_stage2
   decoder_clk_satellite16_stage2/A              in 2.400  <- decoder_clk_satellite16_stage1
   decoder_clk_satellite16_stage1/A              in 1.906  <- decoder_clk_satellite16_delay1
   decoder_clk_satellite16_delay1/A              in 1.596  <- decoder_clk_satellites (fanout 19)
   decoder_clk_satellites/A                      in 1.040  <- u_decoder_control.u_gate.u_cell/GCLK (fanout 7)
   u_decoder_control.u_gate.u_cell/CLK           in 0.439  <- clk_decoder_root_buffer

The gate's output net carried 0.070 to 0.076 pF (six ``clkbuf_16`` inputs
and the column gate), and the core tree's two halves had means of 3.34 and
3.35 ns. On the tree stage's placement estimates the core's mean was
3.491 ns, so the satellites and banks got delay stages to reach it; on the
routed wires the core came 0.15 ns earlier and most long chains 0.2 to
0.37 ns earlier than estimated, while satellite 16 came 0.08 ns later.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree check at ss, decoder (ns)
     - Build B
     - Build T
     - Build T2
     - Limit
   * - Insertion, tree-stage estimates
     - 3.589
     - 3.418
     - 3.349
     - 3.5
   * - Skew, tree-stage estimates
     - 0.440
     - 0.551
     - 0.485
     - 0.6
   * - Insertion, finished layout
     - 3.563
     - 3.422
     - 3.452
     - 3.5
   * - Skew, finished layout
     - 0.591
     - 0.596
     - 0.662
     - 0.6

On build T's finished layout the core's two halves stood at 3.031 and
3.033 ns (means), 0.3 ns earlier than in build B; the latest registers were
on satellite 15 (3.422 ns) and on the late chains' buffer (3.409 ns), behind
the branches' buffer, and the earliest on satellite 10's first leaf
(2.826 ns). The sample domain read 3.086 ns and 0.461 ns. Build T2 hangs the
late chains' buffer on the gate's net and moves every chain more than
0.1 ns after the core's estimate to it: seven chains moved on its tree
stage. On its finished layout the core's halves came 0.1 ns later than in
build T (means 3.131 and 3.151 ns), satellite 20 on the late chains' buffer
was still the latest (3.452 ns), and satellite 4, which had lost its delay
stage by 3 ps on the estimates, the earliest (2.790 ns): 0.662 ns of skew.
The flow went back to build T's late chains' buffer (f261bd6), and the
release run started from that commit. Neither build T nor T2 went through
the ECO rounds; the clock skew round, whose target is now 0.53 ns
(2e8f4eb), lifts the earliest leaves on the release run's layout.
