Repeaters, pin buffers and antenna diodes in the ECO round
==========================================================

Run 20 is ``make signoff THREADS=12`` in a clean clone of main with an empty
build folder. The flow ran at ca99ffc, whose stages up to ``finish`` have the
same inputs as run 18's (the release run's). The make was stopped once its
views and picture were built and sign-off had begun, so that ed93c29 could
commit those views and drop the antenna and electrical pending rows. It was
then started again at ed93c29, where every stage found its inputs unchanged
and only sign-off and the own checks ran.

Cause of the slew misses
------------------------

Sign-off's electrical check on run 19 found 95 pins over the 1.0 ns slew
limit at ss, on 8 nets. A probe read run 19's final database with
sign-off's ss parasitics. For each net it read the driver, the driver's
output slew, the net's capacitance, and the routed wire by layer from
``final.def``:

.. list-table::
   :header-rows: 1
   :widths: 38 16 14 14 18

   * - Net
     - Driver
     - Farthest load (um)
     - Wire (um)
     - met1 + met2 (um)
   * - check-state RAM 4 ``read_data[13]`` (30 loads, 29 diodes)
     - buf_12
     - 800
     - 2,748
     - 1,544
   * - check-state RAM 4 ``read_data[4]``
     - buf_12
     - 700
     - 2,569
     - 1,616
   * - ``_12384_`` (9 loads)
     - inv_12
     - 420
     - 2,526
     - 2,011
   * - ``net22153`` (decoder reset, 18 loads)
     - clkbuf_16
     - 1,180
     - 2,490
     - 1,766
   * - ``net19168`` (23 loads)
     - buf_8
     - 620
     - 1,980
     - 1,839
   * - ``net19266``
     - clkbuf_8
     - 700
     - 1,592
     - 1,163
   * - ``net22573``
     - buf_6
     - 400
     - 1,547
     - 1,433
   * - posterior RAM 3 ``addr1[2]`` pin net
     - buf_8
     - 106
     - 2,169
     - 2,167

On ``read_data[13]`` the driver's output slew was 0.716 ns and every load saw
2.04 ns. The net carried 0.525 pF of wire against 0.03 pF of pins. The
misses therefore come from the wire, not the drivers: long, detoured routes,
much of them on met1 and met2 (about 0.9 ohm/um at their minimum width)
in the channels between the RAM rows. The whole design shows the same
preference: after detailed routing, met1 carries 1,365,742 um of signal
wire, met2 1,080,312, met3 624,651 and met4 183,248 (``8_route.log``).

The pin net of posterior RAM 3's ``addr1[2]`` ran round the RAM. Its buffer
stands on the first row above the RAM, at its north-east corner, since the
11 um between the RAM's east edge and the core's has no rows. The nets of
``addr1[3]`` to ``addr1[6]``, whose buffers stand in the rows above it, take
that space's tracks from the north (92 to 101 um each). The ``addr1[2]`` net
came up the space from the south, after 1,385 um of met1 round the RAM.

The ECO round's resizer could not see any of this. With no estimated
parasitics it repairs on wire load models (``EST-0027``), and a probe on
placement estimates of these nets found no miss (run 17).

Changes (7ae9a13, ca99ffc)
--------------------------

* Before repair, the round lists the nets with a pin over the slew limit,
  less ``ECO_SLEW_MARGIN``, on the extracted wires at ss.
  * Loads further than ``ECO_REPEATER_NEAR`` (150 um) from the driver are
    grouped. Each group gets a chain of ``ECO_REPEATER_CELL`` (buf_8), a stage
    at least every ``ECO_REPEATER_HOP`` (300 um), started from the driver or
    from a repeater already on the net.
  * Chain points on or within ``ECO_REPEATER_CLEARANCE`` (12 um) of a RAM move
    that far out from its nearest edge, onto the nearest row.
  * A RAM pin's net that misses gets its buffer moved to the other end of the
    pin's RAM edge.
  * Every such net is routed again.
* Each gate pin over an antenna ratio on the round's input gets a diode
  beside it, and its net is routed again.
* The antenna rounds of both ECO rounds repair while any net breaks the
  rule, not only nets that the round routed again.
* New cells get wider windows of cleared fill (25 um and three rows for
  repeaters). A failed legalization leaves the input as it was.

Trials on run 19's finished layout (8 threads)
----------------------------------------------

``finish`` was run again from run 19's ``8_route.odb`` in a scratch folder.
Each trial ran the round on a fresh copy of its output:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Flow's extraction after the round
     - Sign-off on its layout
   * - Repeaters and input diodes; antenna rounds on rerouted nets only
     - slew 1, antennas 2, router 0; setup +1.101, hold +0.051 ns
     - ``--only electrical,antenna``: 1 slew pin (the ``addr1[2]`` pin net,
       1.661 ns at ss); 2 antenna nets, both neighbours that the router had
       moved (ratios 4,153.7 and 4,591.7 on met4)
   * - Same, with antenna rounds on every net
     - slew 1, antennas 3 after routing, 2 after the first repair round, 0
       after the second
     - not run
   * - Pin buffer move, alone up to legalization
     - the ``addr1[2]`` buffer moved from (3,867, 1,161) to (3,867, 724) and
       legalized
     - not run

Two earlier trials stopped on the script and were mended. ``insert_buffer``
appends a number to the name that it is given, so the round now finds each
new repeater as the driver of its first load. One repeater point lay among
the pin buffers below a RAM and failed legalization (``DPL-0036``), which
led to the clearance and the wider windows. One trial also stopped at
``write_db`` with ``STA-0565`` (one positional argument expected) after a
complete route. The same call with the path built by ``file join`` wrote
the database in the next trial. The cause was not found.

The run's ECO rounds
--------------------

``reports/eco.txt`` (831 s):

.. code-block:: text

   before: setup 1.100459279257393 hold 0.030167979225836916 slew 244 capacitance 0 antennas 2 router 0
   slew: 261 pins over the limit less ECO_SLEW_MARGIN at ss, on 13 nets
   slew: 39 repeaters added
   cells new or resized: 57, removed: 0, RAM pin buffers moved: 1
   cells moved or new: 58, nets rerouted: 78
   global route overflow: 0
   antenna nets after routing: 3, 3 of them rerouted
   antenna nets after round 1: 1, 0 of them rerouted
   antenna nets after round 2: 0, 0 of them rerouted
   after: setup 1.1006244804434573 hold 0.051262438738319815 slew 0 capacitance 0 antennas 0 router 0
   result kept as final.odb, final.def, final.v, final.gds and final_*.spef

``reports/eco_shift.txt`` (317 s), in the shift mode:

.. code-block:: text

   before: setup 7.362606524452531 hold -0.007522538147952673 slew 0 capacitance 0 antennas 0 router 0
   cells new or resized: 51, removed: 0
   antenna nets after routing: 0, 0 of them rerouted
   after: setup 7.362640719321689 hold 0.041536440953393594 slew 0 capacitance 0 antennas 0 router 0

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 19
     - Run 20, flow
     - Run 20, sign-off
   * - Slew pins over 1.0 ns at ss / tt
     - 95 / 57
     - 0 (flow's count at ss)
     - 0 / 0; worst 0.198 ns at ss (the ``addr1[2]`` pin, 1.661 ns before)
   * - Antenna nets
     - 2
     - 0
     - 0
   * - Antenna diodes
     - 7,751
     - 7,786
     - \-
   * - Cells
     - 73,043
     - 73,116
     - 73,116 placed
   * - Setup at ss: sample, decoder, ring (ns)
     - +2.323, +1.100, +39.145
     - +2.323, +1.101, +38.508
     - worst +1.144 (decoder, ``byte_ready`` to ``buffer_full[0]``)
   * - Hold at ff, functional / shift (ns)
     - +0.051 / +0.042
     - +0.051 / +0.042
     - worst +0.049 (shift mode, ff); functional +0.058 at ff

Flow figures: run 19's come from its records; run 20's functional figures
come from the functional round's own report (``eco_timing.txt``), and its
shift figure from the shift-mode round's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cmmb_sync: 31 passed; not applicable: frozen, levels, record
   make signoff: every part passed

Every check passed, among them:

* antenna: 0 nets.
* electrical: 46 of 46 items, with no slew, capacitance or fanout miss in
  any mode or corner.
* slack: 111 of 111 items.
* drc: 236 KLayout rules, 0 markers, 2,530 s; the check notes that it does
  not check density.
* lvs: 10 of 10 items, 1,304 s.
* rebuilt: the committed views equal the build.
* faults: 3 of 3.
* goals: 6 of 6.
* ir: 0.057% on vccd1.
* power: 136.1 mW at ss on the workload, 85.8 mW of it the RAMs (estimate).

``--record`` wrote ``runs/signoff.csv``. Against run 18's record:

* setup slack is +1.1438 ns against +1.1443 ns;
* hold slack is +0.049 ns against -0.009 ns;
* cell area is 608,417 um2 against 607,505 um2;
* wire length is 3,240,738 um against 3,250,540 um.

The own checks all passed, and every bad input failed as it must:

* scan shift: 9,449 flip-flops on 8 chains.
* four-state reset run.
* tree check at ss:

  * sample 3.291 and 0.358 ns;
  * decoder 3.425 and 0.564 ns;
  * ring 2.599 and 0.079 ns;
  * reset release at most 4.209 ns.

* floorplan check.
* views read-back.

The flow took 66 minutes and sign-off with the own checks 60. The wait
between them was about 2 minutes.

Reset assertion to the outputs (second attempt, measurement)
------------------------------------------------------------

A probe read run 20's final database and the flow's extraction, with
``func.sdc`` and the timer's preset and clear arcs enabled
(``sta_preset_clear_arcs_enabled``). The constraints bound the paths from
the reset ports with ``set_max_delay 12.5 -ignore_clock_latency`` and an
input delay of 0 ns. Paths from each reset port through the asynchronous
clears to the outputs then met that bound at ss:

.. code-block:: text

   est_timing[16]   required 6.20  arrival 6.08  slack +0.12   (from rst_sample_n)
   byte_last        required 5.60  arrival 5.44  slack +0.16   (from rst_decoder_n)
   sb_rsp_ready     required 6.90  arrival 3.98  slack +2.92   (from rst_decoder_n)

The sample path is the input buffer and two repair buffers to the
synchronizer (1.04 ns), the synchronizer's clear to Q (0.54), its scan
multiplexer, a mux2_2 with 8 loads (0.80), four levels of reset buffers
(2.10), the register's clear to Q (1.04) and the output buffer (0.56).

The chip launches the reset from a flip-flop, and its clock to Q and wire
come on top of that. So the chip has 0.12 ns left for ``est_``, and about
0.99 ns for ``byte_`` on the decoder's 13.333 ns period. The row therefore
stays open.

With the variable at its default (0), the same probe found no path from
either reset port to these outputs. Sign-off's timing scripts do not set it,
so its slack check does not time these paths.
Closing the row needs three things:

* a chip share fixed in the integration notes;
* an own check with the clear arcs enabled;
* about 0.7 ns less on the sample path, from a larger multiplexer and a
  branch of the reset tree of its own for the ``est_`` registers.

Reset assertion timed in the ECO round (trial, not kept)
--------------------------------------------------------

A trial ran the functional ECO round on run 20's own finishing output, with
12 threads and a scratch copy of ``eco.tcl``. The copy timed reset assertion
in the round itself:

* the clear arcs enabled;
* a chip share of 0.5 ns as the input delay of ``rst_sample_n`` and
  ``rst_decoder_n``;
* ``set_max_delay`` of each domain's period from its reset port to its
  outputs;
* setup false paths from the reset ports to register data pins.

Before repair it read:

.. code-block:: text

   est_timing[16]   required 6.20  arrival 6.58  slack -0.38  (rst_sample_n)
   byte_last        required 6.43  arrival 5.94  slack +0.49  (rst_decoder_n)
   path delay group  WNS -48.668 ns   rst_ring_n to ring_out_data[3], under the 12.5 ns bound of func.sdc
   clk_decoder       WNS  -1.067 ns   u_decoder_control.u_reset_sync.stage2 to g_unit[3].u_cnu.new_posterior[4]
   clk_sample        WNS  -0.613 ns

With the arcs enabled, the timer also times two kinds of path that run 20's
constraints were not written for:

* Clocked paths from each synchronizer's last stage through the reset tree
  and a register's clear into the datapath. The timer takes a clock-to-Q fall
  there, but that stage falls only through its own clear.
* ``rst_ring_n`` to the ring outputs under the 12.5 ns bound that
  ``func.sdc`` sets on every reset port. The ring's own period is 100 ns.

Setup repair took all of them as its targets. It reported ``Found 149
endpoints with setup violations`` and ``Unable to repair all setup
violations`` (``RSZ-0062``), and the trial was stopped before routing.

The row therefore needs an own check limited to the paths from the reset
ports to the outputs, not a change to the flow's sessions. Any exception for
the release edge would need a proof.
