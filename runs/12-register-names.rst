Register names, tree leaves and a first try at long-wire buffers
================================================================

Run 11's rtl check failed on registers that synthesis had renamed or
removed, and seven decoder clock pins sat 480 um from their leaf buffer.
This run changes synthesis and the tree stage, guards the ECO round's second
routing round, and runs ``make signoff THREADS=12`` from a clean clone of
the repository with an empty build folder. It took four starts; the first
three were stopped on what they showed.

Changes
-------

- Synthesis maps every array to one register per word right after
  ``proc`` and runs the generic passes with ``-keepdc`` and without
  ``wreduce`` on registers (cd6e88f). The netlist has 9,449 flops, against
  9,345, and 57,610 cells, against 57,636; 104 flops hold a constant or a
  copy of another bit of the RTL, such as ``level_a[0]`` and the five RAM
  enables of the check-state memories.
- The tree stage moves a register that the builder left on a branch net to
  the nearest leaf of its whole tree, or gives it a leaf of its own when no
  leaf lies within 150 um (``CTS_LEAF_REACH``); only register clock pins on
  clock nets move (42b9233, c650c6d).
- The ECO round runs its second routing round only when its new global
  route has no overflow (42b9233).

Starts that were stopped
------------------------

The first start (42b9233) also buffered every wire over 400 um in
``repair_design`` at placement, after the tree, at global route and in the
ECO round (dabb850), since run 11 had put 9,930 of its 10,868 diodes on the
1,299 nets longer than that. It was stopped at global route after the tree
stage read a decoder mean arrival of 4.80 ns, against 3.99 ns in run 11.
Its leaf step had also moved loads of repair's clock buffers on signal
wires, and c650c6d limits the step to clock nets and register pins. The
message of c650c6d blames the root gates for the 4.80 ns, but the decoder's
mean stayed at 4.78 ns in the next start, so the leaf step was not the cause
(see The decoder's tree below).

In the second start (c650c6d), ``repair_design`` with ``-max_wire_length``
at global route rerouted each net that it buffered on the global router's
grid, and had not finished after 20 minutes. The third start (c50b817) left
the limit out there only, and global route overflowed::

    global route: overflow 28
    global route: overflow 18 after repair

The overflow stood over the east column of RAMs. The buffer chains of nets
such as ``u_posterior.read_address[3][8]`` run from their driver across a
RAM, where legalization had pushed their buffers to the RAM's edge, and the
global router found no track past the RAM at the core's edge. Antenna
repair on that route then reran the router for over 20 minutes on its first
iteration. The start was stopped, and da584d9 took the wire-length limit out
everywhere.

Stages
------

All stages ran at 12 threads. Synthesis, floorplan and power grid come from
the clean checkout at 42b9233, since the later commits change neither them
nor their inputs. Every later stage ran again at da584d9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 118 s
     - 57,610 cells, 3,266,833 um2 with the RAMs, 9,449 flops
   * - global and detailed placement
     - 701 s and 102 s
     - 880 RAM pins buffered; repair: 114 slew and 3 capacitance misses, 123 buffers
   * - scan
     - 34 s
     - 9,449 flops on eight chains
   * - clock trees and repair
     - 490 s
     - 64,940 cells, 557,869 um2, utilization 46.98%
   * - global route, repair, second route, antenna repair
     - 737 s
     - overflow 0 before and after repair; 73,945 cells, 584,944 um2, 47.35%
   * - detailed route, two rounds
     - 3,843 s
     - 0 router violations, 3 antenna nets
   * - finish
     - 251 s
     - 74,570 cells, 586,508 um2, utilization 47.37%

The tree stage::

    cts: 15 registers moved from branch nets to leaves, 2 leaves added
    cts: clk_decoder gated mean 4.781 ns, always-on mean 4.863 ns, 3 delay stages taken off
    cts: clk_sample gated mean 3.372 ns, always-on mean 3.358 ns, 2 delay stages taken off
    cts: ring registers at 3.812 ns after 7 delay stages, fast domains' mean 4.088 ns

Global route repaired 545 slew misses (505 cells resized, 113 buffers) and
routed again with no overflow. Antenna repair inserted 8,892 diodes and 720
jumpers over five iterations and left 86 nets (run 11: 11). Detailed
routing reached no violations in both rounds (27,050, 9,705, 7,946, 330, 7,
0; then 4,230, 569, 484, 25, 0) and left 46 antenna nets after the first
round and three after the second. Clearing the fill and decap, antenna
repair and new fill between the rounds took about 25 of the stage's 64
minutes, at least 20 of them in the clearing, where each removed cell
updates the loaded router (``drt::DesignCallBack::inDbITermPostDisconnect``).

``finish.tcl`` on the extracted layout::

    max      ss_100C_1v60 clk_decoder          WNS    0.711 ns  TNS      0.000 ns
    max      ss_100C_1v60 clk_sample           WNS    2.125 ns  TNS      0.000 ns
    max      ss_100C_1v60 clk_ring             WNS   38.893 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_decoder          WNS    0.061 ns  TNS      0.000 ns
    min      ff_n40C_1v95 clk_sample           WNS    0.027 ns  TNS      0.000 ns
    finish: setup 0.7114415723208367 hold 0.02720024205871141 slew 1360 capacitance 2

1,286 of the 1,360 slew misses are antenna diode pins.

The decoder's tree
------------------

With the new netlist, placement spreads the decoder's clock pins over
x = 647 to 3,775 um and y = 125 to 1,612 um (run 11: 482 to 3,478 and 119
to 1,457). Most pins beyond run 11's box belong to the register bridge, the
decoder's registers and the posterior's address and write registers. The builder roots its H-tree at the middle of that box, 487 um
from the root gate, puts a single buffer in the trunk and lets the lowest
level drive up to 22 leaves over 1.7 mm of wire at 0.85 ns of slew. The
slowest decoder pin is 0.8 ns later than in run 11, and the ring's tree,
which follows the fast domains' mean for shift, is delayed with it.

A trial on this run's scan database (not part of the flow) took the 773
decoder clock pins that lie more than 900 um from the root gate off the
builder's net, built the rest as before, and fed the far pins from 13
groups, each at the end of a chain of four ``clkbuf_16`` no more than
700 um apart. On placement parasitics, with the three tree scripts and
``make check-tree``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Decoder insertion
     - Decoder skew
     - Ring insertion
   * - this run's
     - 4.944 ns
     - 0.781 ns
     - 3.689 ns
   * - with far groups
     - 3.614 ns
     - 0.550 ns
     - 3.056 ns

It was not routed, so it is not in the flow yet.

The ECO round
-------------

``finish.tcl`` left 1,360 slew and 2 capacitance misses, so the ECO round
ran (2,440 s). It repaired 378 slew misses with the margin (289 cells
resized, 101 buffers) and 9 hold endpoints, dropped every signal wire and
routed the block again. The new global route overflowed by one track at
three gcells on the output pins of the sample RAM and 13 in all, where the
routed stage had none::

    violation type: Vertical congestion
        srcs: net:u_sample_u_correlator_u_sync_ram_u_macro_dout1_16__ramnet
        comment: capacity:0 usage:1 overflow:1

so the round ran one routing round only, as 42b9233 now asks. Its antenna
repair started again from 655 violations on the new route and added 2,767
diodes and 393 jumpers; detailed routing reached no violations (24,966,
8,120, 6,917, 306, 3, 0) and left 34 antenna nets::

    before: setup 0.7114415723208367 hold 0.02720024205871141 slew 1360 capacitance 2
    after: setup 0.7180123162697782 hold 0.05379352518986025 slew 319 capacitance 22

The round took slew from 1,360 misses to 319, but the layout ended with 34
antenna nets, 22 capacitance misses and 77,447 cells (12,284 of them
diodes, against 9,517). A round that reroutes the whole block repeats the
antenna repair of the routed stage on top of its diodes. The line
``cells new or resized: 59962`` also shows that the lock around
legalization missed most unchanged cells, which does no harm while every
wire is dropped but must be found before the round keeps wires. The sign-off
run below therefore judged the layout as ``finish.tcl`` wrote it, copied
aside before the round began. The views then ran on the round's layout
without error (``make views``): the abstract, the netlist, an SDC for each of
the five modes, and Liberty and SPEF for each of the three corners. The views
were not read back or compared with anything.

Sign-off
--------

``signoff run signoff/cmmb_sync.toml --record -j 8`` (77 minutes, DRC the
longest check at 76) on ``1_synth.v``, ``final.odb`` and ``final.gds`` as
``finish.tcl`` wrote them, copied aside before the ECO round, in a second
clone at da584d9 while the ECO round ran. Its verdict line::

    SIGNOFF FAIL cmmb_sync (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The rtl check passes (run 11: 327 registers and 8 RAM selects differ), and
so does the clocks check (run 11: seven pins at 299 ps). The slack check
fails only on hold in shift mode, at ports and scan inputs into the
decoder, whose registers are clocked 0.8 ns later than in run 11. Setup
slack is +0.767 ns. ``runs/signoff.csv`` holds this run's figures.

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
     - 14 of 14 items passed, 5 s
   * - size
     - PASS
     - 2 of 2 items passed, 24 s
   * - structure
     - PASS
     - 7 of 7 items passed, 62 s
   * - crossings
     - PASS
     - 13 of 13 items passed, 848 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 98 s
   * - rtl
     - PASS
     - 6 of 6 items passed, 1344 s
   * - gatesim
     - PASS
     - 20 of 20 items passed, 781 s
   * - bench
     - PASS
     - 15 of 15 items passed, 200 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 312 s
   * - mutants
     - PASS
     - 2 of 2 items passed, 1640 s
   * - placement
     - PASS
     - 4 of 4 items passed, 1226 s
   * - macros
     - PASS
     - 7 of 7 items passed, 1245 s
   * - grid
     - PASS
     - 7 of 7 items passed, 1068 s
   * - routing
     - PASS
     - 6 of 6 items passed, 1696 s
   * - antenna
     - FAIL
     - 0 of 1 items passed, 646 s. nets: 3 nets break an antenna rule: _21475_ on met1 at place20512/A (ratio 549.28, at most 400.00), ...
   * - power
     - PASS
     - 5 of 5 items passed, 1240 s
   * - ir
     - PASS
     - 2 of 2 items passed, 1560 s
   * - drc
     - PASS
     - 3 of 3 items passed, 4590 s
   * - lvs
     - PASS
     - 10 of 10 items passed, 2382 s
   * - corners
     - PASS
     - 21 of 21 items passed, 1348 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 1254 s
   * - slack
     - FAIL
     - 108 of 111 items passed, 1284 s. hold/shift/ss_100C_1v60: -0.13002 ns (at least 0), scan_in[4] to u_decoder.u_decoder.u_buffer.values[14][55]$_DFFE_PP_/SCD; 20 of 19428 endpoints ...
   * - clocks
     - PASS
     - 49 of 49 items passed, 1593 s
   * - electrical
     - FAIL
     - 26 of 46 items passed, 1259 s. slew/func/ss_100C_1v60: 1360 pins over; worst u_decoder.u_decoder.u_posterior.g_ram[3].u_ram.u_macro/addr1[2] 3.361 ns (at most 1), ...
   * - sdc
     - PASS
     - 54 of 54 items passed, 1595 s
   * - constrained
     - PASS
     - 40 of 40 items passed, 1593 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 1592 s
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


The project's own checks
------------------------

``make own-checks`` on the same copy of the finished layout, with its SPEF
at ss and ff (the typical corner from placement parasitics):

- ``check-scan``: 9,449 of 9,449 flops on eight chains (1,551, 1,142 to
  1,143 and 227 long); every chain shifts 1,615 pattern bits with no
  mismatch.
- ``check-xprop``: passes.
- ``floorplan-check``: passes; 46.65% of the L's 7.402 mm2 core at the start
  and 47.37% with repair buffers and diodes.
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
     - 3.271 ns
     - 0.349 ns
     - 3.721 ns
   * - decoder
     - 4.813 ns, missed
     - 0.879 ns, missed
     - 3.510 ns
   * - ring
     - 3.454 ns
     - 0.075 ns
     - 0.715 ns

``make signoff`` to its end
---------------------------

The fourth start ran from global placement to its own checks in 3 h 43 min
and ended as it must with failing checks::

    SIGNOFF FAIL cmmb_sync (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: FAILED

Its sign-off step judged the ECO round's layout: 34 antenna nets, slew and
capacitance misses, and hold in shift mode (worst -0.115 ns at ss, 115
endpoints at ff); DRC and LVS pass there too. Its own checks pass scan (9,449
flops), the four-state run and the floorplan, fail the three bad inputs as
they must, and fail the tree check on the decoder (4.798 ns and 0.849 ns)
and, on this layout, on the ring's insertion delay (3.530 ns). Its
``runs/signoff.csv`` was not kept; the committed one is that of the
finished layout above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Flops in the netlist
     - 9,345
     - 9,449
   * - Sign-off rtl check
     - 327 registers, 8 RAM selects differ
     - passes
   * - Clock pins over 150 ps at tt
     - 7
     - 0
   * - Antenna nets (sign-off)
     - 2
     - 3
   * - Slew misses at ss (sign-off)
     - 947
     - 1,360
   * - Hold in shift mode (sign-off)
     - met
     - -0.130 ns
   * - Decoder insertion and skew (extracted)
     - 4.032 and 0.696 ns
     - 4.813 and 0.879 ns
   * - Placed cells, of them diodes
     - 75,685, 10,868
     - 74,570, 9,517
   * - ECO round
     - stopped (DRT-0352)
     - ran to its end, layout not signed off
   * - ``make signoff`` from a clean checkout
     - stopped in the ECO round
     - ran to its end
