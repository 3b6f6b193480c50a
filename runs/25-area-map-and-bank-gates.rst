Area mapping and register-bank gates
====================================

Run 25 is the first work towards release 1.3, which asks for fewer cells,
less area, fewer antenna diodes and less power than release 1.2 (run 24). It
is a set of builds and probes, not one run from an empty folder to sign-off:

* build A: main at 2b23b64 (area mapping, no bank gates), ``make backend
  THREADS=6`` in a clean clone, started at 12:00;
* build G: the bank gates on the flow of e06ab5a, through the tree stage,
  first on the RTL of 0ec1489 (gates with hold arms) and then on the final
  RTL of 4ba54e2 (hold arms removed);
* build B: ``make backend THREADS=8`` in a clean clone of main, started at
  14:12 at ff7d00b, stopped at its tree stage and restarted at 14:52 at
  c3b707e, not finished in this record;
* probes of global routing and antenna repair on build A's tree database.

Nothing here was signed off, and no power figure was measured: the power
figures below are run 24's.

Synthesis
---------

Release 1.2 mapped every unit with ABC's delay script and Kogge-Stone
adders. A histogram of setup slack per unit and domain after global
placement, with every unit mapped for area (stock ABC script, Brent-Kung
adders), read:

.. code-block:: text

   domain/unit                 <-4 -4..-2 -2..-1  -1..0 0..0.5  .5..1   1..2     >2  worst
   clk_decoder u_decoder.u_bytes   0      0      0      0      0      0      1   1077  1.928
   clk_decoder u_decoder.u_decoder 0      0      0      0      0      0      8   7894  1.753
   clk_sample u_sample.u_correlator 12    4      2      2      0      4      5   2697  -6.490
   clk_sample u_sample.u_peak      0      4      6      7     12     53     82    700  -2.759
   clk_sample u_sample.u_pilot     0      0      0      0      0      3      4   5517  0.590

The correlator, the CORDIC, the peak unit and its divider went back to
delay mapping (the correlator and CORDIC with Kogge-Stone trees), and then
every unit kept at least +0.442 ns, the pilot power squares least; those
were mapped for delay too (``flow/synth.mk``, Physical design, Synthesis).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Area before scan (um\ :sup:`2`)
     - mux2 and mux2i
   * - release 1.2 (run 24), delay mapping
     - 57,579
     - 421,265
     - 482
   * - area mapping, main at 2b23b64
     - 44,872
     - 422,159
     - 4,493
   * - area mapping with the bank gates, main at 58e8c22
     - 38,390
     - 377,769
     - 2,347

Area mapping alone changes the count and not the area. The delay script uses
more and smaller gates (7,433 of run 24's cells are ``clkinv`` and
``clkbuf`` cells used as inverters and buffers), and folds each register's
hold multiplexer into AOI and OAI gates; the area script leaves it a mux2.

Register-bank gates
-------------------

Sign-off's per-instance power table of run 24 (``power/instances.tsv``),
summed by unit, gave the registers' share (clock-pin energy on every edge):

.. code-block:: text

   reg     u_decoder.u_decoder      3699   8.902 mW
   reg     u_sample.u_pilot         2764   6.284 mW
   reg     u_sample.u_correlator    1335   3.009 mW
   reg     u_decoder.u_bytes         539   1.069 mW
   reg     u_sample.u_peak           432   0.986 mW

Run 24's totals were 137.0 mW: RAMs 85.8, clock 17.9, registers 21.4,
combinational logic 11.9 (estimates). Banks that load on one strobe now sit
behind 28 gates (the plan's Register-bank clock gates, DR26), and their
registers load on every edge that the gate passes, so the hold multiplexers
go: 5,516 of the 9,449 flops, and 45,000 um\ :sup:`2` less after synthesis.
The clock-gate bench (``make check-clock-gates``) compares each gated unit
with release 1.2's copy in every cycle and fails on a lost and on an extra
edge.

The tree stage with bank gates
------------------------------

The first build of the bank gates' trees failed the intent in three ways,
each seen in the tree stage's log and a trace of the clock paths:

* Left on the domain's tree, each bank gate was a macro sink, and the builder
  delayed the decoder's register tree to the deepest bank: 4.9 ns of mean
  arrival. The bank gates now come off before the build and get their
  subtrees in a session of their own.
* Placed only, the builder moved the bank gates towards their registers, up to
  550 um from the root gate: they are locked for the build.
* Each gate drove a long wire to its tree's first buffer at its sinks'
  centre (the sample root gate 500 um, 0.77 ns, 0.69 ns of slew), and with
  sixteen edge-buffer gates on it the decoder's root gate drove 22 loads.
  First buffers now stand beside their gates, small banks share one buffer,
  and delay stages go in by rounds.

The floorplan first placed the bank gates before the taps, and the column
kept the taps out of its rows: ``signoff run --early`` in CI then failed on
seven cells over 15 um from a tap. They now go in after the taps (c3b707e),
and ``--early`` and the floorplan check pass.

The tree check on the tree stage's estimates (no derates, no extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree database
     - Sample insertion
     - Sample skew
     - Decoder insertion
     - Decoder skew
   * - run 24, release 1.2
     - 3.337
     - 0.391
     - 3.406
     - 0.422
   * - build A, no bank gates
     - 3.352
     - 0.479
     - 3.521
     - 0.443
   * - build G, gates with hold arms, first buffers moved
     - 3.220
     - 0.916
     - 3.854
     - 0.515
   * - build G, final RTL and tree stage
     - 3.145
     - 0.471
     - 3.652
     - 0.465
   * - build G, satellite diodes only on hops
     - 3.145
     - 0.471
     - 3.549
     - 0.403

The ring's insertion delay reads 4.8 to 5.5 ns on every tree database,
since the ECO round takes out its delay stages to the fast domains' depth on
the extracted wires. Run 24's sign-off extraction gave 3.479 ns (sample) and
3.471 ns (decoder), 0.14 and 0.07 ns over its tree stage's estimates. With
the bank gates the decoder stands 0.25 ns later than in run 24, which the
release's 50 ps margin does not allow. Its core mean is 3.533 ns against
3.387 ns in build A. Build G's tree database has 44,243 cells and
530,374 um\ :sup:`2`, against 50,850 and 573,575 in build A and 65,780 and
582,715 in run 24.

The decoder's latest pins sat behind ``decoder_clk_satellites``, the buffer
that the nearer satellite chains share, which drove 18 chain buffers and the
18 diodes that the tree stage gave every satellite buffer's input
(0.59 ns through it). A diode now goes only on inputs whose nets span
200 um or more (``CTS_SATELLITE_DIODE_SPAN``): 81 of the 146 satellite
buffers keep one, and the decoder's insertion delay on the estimates fell
from 3.652 to 3.549 ns, with setup and hold unchanged (+0.701 and +0.044 ns).

Global route
------------

Build A's global route overflowed: 27 after 50 extra iterations (6:43 min),
at one track over in gcells at the east edge of the check-state RAM column
and the north face of ``g_ram[3]``, and 43 after repair. Repair on that route
took 31 minutes, and the timing repair then ran 279 iterations on the
flow-only reset bounds (5 minutes). The make was stopped, since the stage
stops on overflow.

Probes on build A's tree database, first route only, then one round of
antenna repair:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layer derating (met1 to met4)
     - Time (s)
     - Overflow
     - met3 / met4 demand
     - Diodes
   * - 0.45 0.35 0.1 0.1 (release 1.2)
     - 403
     - 27
     - 101,565 / 34,394
     - not run
   * - 0.45 0.35 0 0
     - 116
     - 0
     - 99,880 / 33,548
     - 4,687
   * - 0.5 0.4 0 0
     - 180
     - 0
     - 106,240 / 37,395
     - 5,072

The flow now leaves met3 and met4 underated (e321b32). Pushing wire up by
derating met1 and met2 gave 8% more diodes, and global-route options did not
move wire up at all on run 24's tree database (``-resistance_aware`` and
``-critical_nets_percentage``: within 0.5% per layer). Build A was restarted
from global route with the 0.5 / 0.4 derating, on the command line: its
first route took 2:19 min with no overflow, repair 8 minutes, and the first
antenna round found 1,066 violations, 710 after jumpers, and added 4,552
diodes. It was stopped in the second round, at 14:20, to leave the cores to
build B and CI.

Antenna diodes
--------------

Run 24's final layout has 9,747 diodes on 889 nets, and most sit on long
nets with few sinks: ``g_ram[3]``'s ``read_data[26]``, one sink 1,040 um from
its RAM output buffer with 909 um of met3, carries 60. The kit's rule
allows a side-area ratio of 400 on each metal without diffusion and up to
11,600 with 22.5 um\ :sup:`2` of it, so a long wire on any one layer into a
small gate needs many diodes whatever the layer. A trial with repeaters on
every wire over 300 um (``repair_design -max_wire_length``, 2,329 buffers)
cut the violations only from 1,080 to 1,022, and jumpers first (``-jumper_only``
for three rounds) gave 4,194 diodes against 4,213 on run 24's tree
database. Neither was taken.

Build B
-------

Build B runs main's flow of c3b707e from synthesis. Its stages to global
route took 21 minutes (run 24: 79 minutes), global route 438 s against
2,624 s:

.. code-block:: text

   6_cts         265 s  peak   1049 MB  cells  43907  diodes     88  cell area   528695 um2  utilization 47.17%
   7_grt         435 s  peak   1737 MB  cells  54717  diodes  10366  cell area   566939 um2  utilization 47.70%

At global route setup is +0.695 ns and hold +0.048 ns, both routes ended
without overflow, and the flow-only reset bounds are within 0.052 ns. On the
tree stage's estimates the tree check reads 3.029 / 0.403 ns for the sample
domain and 3.589 / 0.440 ns for the decoder (insertion / skew).

Detailed route took 1,579 s (run 24: 2,139 s) and ended with no router
violation and 7 antenna violations for the later rounds:

.. code-block:: text

   8_route      1571 s  peak   8917 MB  cells  55366  diodes  11015  cell area   568563 um2  utilization 47.72%

.. list-table:: Signal wire by layer after detailed route (router log)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - met1
     - met2
     - met3
     - met4
   * - 24
     - 1.389 m
     - 1.085 m
     - 0.652 m
     - 0.190 m
   * - 25, build B
     - 1.135 m
     - 0.946 m
     - 0.630 m
     - 0.206 m

On finishing's layout, before the ECO rounds, with its ss and ff
extraction, the own checks read:

.. code-block:: text

   Domain sample   Insertion delay, ss   3.096 ns   3.500 ns  pass
                   Skew, ss              0.524 ns   0.600 ns  pass
   Domain decoder  Insertion delay, ss   3.563 ns   3.500 ns  FAIL  at u_decoder.u_decoder.u_check_state.write_data[3][27]$_DFF_P_/CLK
                   Skew, ss              0.591 ns   0.600 ns  pass
   rst_sample_n -> est_timing[11]  ss  func  arrival 8.21  required 8.74  slack +0.53
   rst_decoder_n -> byte_last      ss  func  arrival 8.86  required 9.53  slack +0.67
   RESET ASSERTION PASS

The ring's 4.960 ns is the ECO round's to take out, as in run 24. The
sample domain has 404 ps of insertion-delay margin (run 24: 21 ps) and the
reset assertion 0.53 ns at ``est_`` (run 24: 0.387 ns); the decoder is 63 ps
over its insertion limit and 9 ps under its skew limit.

The ECO round stopped on a port in its slew report (``ring_out_data[6]``,
0.89 ns against the round's 0.85 ns), since it took every name there for a
cell pin, and then on the port's net, which the timer does not give for a
port. It now counts a port and leaves its driver to the round's
``repair_design`` (3a14e36), and was restarted on build B at 15:49. The
round then added 81 repeaters on 30 nets and 8 diodes, resized 116 cells,
and routed 162 nets again, but its incremental global route left 6 gcells
over by one track, and the detailed route stopped on them:

.. code-block:: text

   eco: before setup 0.8546168217549166 bounds -0.002597033699203166 hold 0.017650103600885814 slew 228 capacitance 4 antennas 7 router 0
   [ERROR DRT-0352] Input route guides are congested.
   eco: the round's detailed route failed (DRT-0352), final.odb left as it was

So build B's final database is finishing's, with 228 pins over the ECO
round's slew limit (85% of the SDC's 1.0 ns), 4 capacitance misses and 7
antenna violations. The clock skew round then swapped 6 leaves and kept its
result (antenna violations 7 to 2), and the tree check on its layout reads
as on finishing's: sample 3.096 / 0.524 ns, decoder 3.563 / 0.590 ns, and
the ring 4.960 ns, whose delay stages the ECO round did not get to take out.
The shift-mode round was running when this record was written.

The diodes are the gap to the area target: 10,366 of them, 26,000 um\ :sup:`2`,
came in the five antenna rounds. 9,676 sit on nets with one sink besides
the driver, mostly 500 to 1,000 um long and driven by large buffers; one
``read_data`` net of ``g_ram[0]`` carries 55. A probe of one antenna round on
build B's tree database, at three ratio margins:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - ``-ratio_margin``
     - Diodes after one round
   * - 30 (the flow's)
     - 4,608
   * - 10
     - 3,510
   * - 0
     - 3,047

The margin keeps the detailed route's wires inside the rule; with less of it,
more violations are left to the routing rounds after detailed route. That
trade was not tried.

What stays open
---------------

* The decoder's insertion delay with the bank gates: 3.563 ns on build B's
  finished layout, against the limit of 3.5 ns, and 3.45 ns with the
  release's margin.
* The reset-assertion bounds of the tree stage are further off with the bank
  gates: on build G's tree database RESET_OUTPUT_NS reads -0.586 ns for
  ``est_`` and RESET_BRANCH_NS -0.396 ns, against -0.193 and -0.001 ns in
  build A. On build B's finished layout the bounds are within 0.003 ns and
  the own reset-assertion check passes.
* Diodes: 10,366 after global route in build B, against the target of 2,000
  for the whole flow.
* Cell area after routing, power and sign-off: not measured with the bank
  gates. Build B reached finishing in this record: 568,563 um\ :sup:`2` after
  detailed route, against the target of 557,000.
* The ECO round's incremental global route on build B overflowed by 6 and
  its detailed route stopped (DRT-0352), so its repairs did not land.
* The grt stage's time is 7 minutes in build B. On build A's overflowed
  route, repair took 31 minutes.
