Project checks
==============

Sign-off times every mode and corner and checks the netlist, the layout and
the testbench, but three things that the specification asks for lie outside
it: outputs that stay unknown after reset, the clock and reset trees of each
domain, and the scan chains, which sign-off does not trace. The project checks
these with short scripts of its own in ``checks/``, run from the make fragment
``flow/checks.mk``. The same fragment runs the decoder unit testbench, whose
made-up code tables reach the hazard logic that the stand-in table never
exercises, the divider unit testbench, which sees the quotient register
in cycles that no port of the top level shows, and the clock-gate testbench,
which sees every register behind a register-bank clock gate.

.. list-table::
   :header-rows: 1
   :widths: 18 30 36 16

   * - Make target
     - Files
     - What it holds the design to
     - Tool
   * - ``check-xprop``
     - ``checks/xprop.sv``, ``checks/xprop.sh``
     - No control output unknown after reset
     - Icarus
   * - ``check-tree``
     - ``checks/clock_tree.tcl``
     - Skew, insertion delay and reset release of each domain
       (:doc:`plan`, Clock and reset trees), and clock-path slew against the
       SDC's ``set_max_transition -clock_path``
     - OpenROAD
   * - ``check-reset-assertion``
     - ``checks/reset_assertion.tcl``
     - Each fast reset's and the ring reset's assertion reaches the outputs
       that it clears within the block's share of their budgets (Reset
       withdrawal in :doc:`plan`), timed through the clear arcs
     - OpenROAD
   * - ``check-scan``
     - ``checks/scan_shift.sv``, ``checks/scan_shift.sh``,
       ``checks/sky130_fd_sc_hd__sdlclkp_4.v``
     - Every chain shifts a pattern through and gives it back unchanged
     - Verilator
   * - ``check-decoder``
     - ``tb/decoder_tb.sv``, ``tb/decoder_code_rom.sv``,
       ``checks/decoder.sh``
     - The decoder's output, cycles and stalls as the model's, with code
       tables that make its hazard logic act (Verification status in
       :doc:`decoder`)
     - Verilator
   * - ``check-divider``
     - ``tb/divider_tb.sv``, ``checks/divider.sh``
     - The interpolation divider's ``busy``, step count and quotient register
       as its model's in every cycle
     - Icarus
   * - ``check-clock-gates``
     - ``checks/clock_gates_tb.sv``, ``checks/clock_gates.sh``
     - Each unit with register-bank clock gates as release 1.2's copy of it,
       every register in every cycle (Register-bank clock gates in
       :doc:`plan`)
     - Icarus
   * - ``check-ring-reset``
     - ``checks/ring_reset_tb.sv``, ``checks/ring_reset_cells.v``,
       ``checks/ring_reset_kit.sv``, ``checks/ring_reset.sh``
     - A ring reset that meets a fast clock edge makes no register access
       without one in flight, and otherwise the access in its take cycle
       whole or not at all (Resets in the interface specification)
     - Yosys, Icarus
   * - ``check-views``
     - ``checks/views_readback.tcl``
     - The LEF and each corner's Liberty model agree with the layout and its
       extracted boundary timing (Deliverable views in :doc:`integration`)
     - OpenROAD, OpenSTA

Each target prints its progress and ends with a PASS or FAIL line. It exits
with a non-zero status when a figure misses its target, when an input file is
missing, when a report lacks a section or holds a line that the script cannot
read, and when a tool stops. A check that cannot run therefore fails. Working
files go to ``build/checks/``.

Each check has a target that feeds it a bad input and must fail:
``check-xprop-bad`` (a reset removed from the RTL), ``check-scan-bad`` (the
netlist's first scan input tied low), ``check-tree-bad`` (targets of 50 ps
of skew and 0.5 ns of insertion delay, which no tree meets),
``check-decoder-bad`` (one expected unload bit inverted),
``check-clock-gates-bad`` (a score gate that misses the shifts, then a store
gate that also opens on allocates),
``check-reset-assertion-bad`` (a chip share of 9 ns, which no layout leaves) and
``check-views-bad`` (a pin of the abstract moved by 20 um, then a setup arc
dropped from the ss model). ``make signoff`` runs the flow to the views,
``signoff run signoff/cmmb_sync.toml``, the scan, xprop, tree, reset
assertion and views checks on the final database, netlist and views, the floorplan check, and
their bad-input targets, and fails where any part fails. CI runs
``check-decoder`` and ``check-decoder-bad``, ``check-divider`` and
``check-divider-bad``, and ``check-clock-gates`` and
``check-clock-gates-bad``. The divider's and the clock gates' bad-input
targets work the other way round: each passes only when its bench fails on
the bad input (Divider unit testbench and Clock-gate testbench below).

You set the inputs on the make command line:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Variable
     - Default
     - Meaning
   * - ``CHECK_DIR``
     - ``build/checks``
     - Working folder
   * - ``CHECK_ODB``
     - ``build/cmmb_sync/final.odb``
     - Database with a built clock tree
   * - ``CHECK_SDC``
     - ``constraints/func.sdc``
     - Constraints of the functional mode
   * - ``CHECK_SPEF_SS``, ``CHECK_SPEF_TT``, ``CHECK_SPEF_FF``
     - empty
     - Extracted parasitics for each corner
   * - ``CHECK_NETLIST``
     - ``build/cmmb_sync/final.v``
     - Netlist with stitched chains

To measure another database, give its path, for example
``make check-tree CHECK_ODB=path/to/cts.odb``.

Four-state reset run
--------------------

``check-xprop`` simulates the RTL of ``cmmb_sync`` in Icarus
(``iverilog -g2012``) with the SRAM model from the testbench and the kit's own
model of ``sky130_fd_sc_hd__sdlclkp_4``, which Icarus reads from the kit's
Verilog library as it lies. Icarus parses the RTL as written, so no lowered
netlist is needed. Two of its limits apply:

* It cannot run concurrent assertions. ``-gsupported-assertions`` skips the
  one in ``pilot_search``, and the immediate assertions still run.
* For a constant part-select inside an ``always_comb`` it makes the process
  sensitive to the whole vector. That costs time, not accuracy.

The run starts with every input unknown and follows this schedule.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Time
     - Inputs
   * - 0 ns
     - All inputs unknown. The clocks start at 5, 7 and 11 ns at 80, 75 and
       10 MHz.
   * - 20 ns
     - All three resets asserted. Other inputs stay unknown.
   * - 300 ns
     - ``scan_mode`` and ``scan_en`` low, as a chip sets its test pins long
       before it releases reset.
   * - 620 to 655 ns
     - ``rst_sample_n``, ``rst_decoder_n`` and ``rst_ring_n`` released in turn,
       after 600 to 635 ns of reset. The other inputs take idle values 1 ns
       after the last release (valids and requests low, ``byte_ready`` high).
   * - 1.5 us
     - Samples (one in eight cycles), FFT bins from carrier -2,048, a slot on
       offer with every request answered, and seven ring frames: writes and
       reads to both domains and one frame for another node.
   * - 4.5 us
     - The sample domain stops and restarts, then the decoder domain.
   * - 8 us
     - End of the run.

From each reset's release, the bench samples the outputs of that domain on
every falling edge of its clock. These outputs must never be unknown:
``est_sync_valid``, ``est_int_valid``, ``sb_slot_ready``, ``sb_req_valid``,
``sb_rsp_ready``, ``byte_valid``, ``byte_last``, ``ring_out_frame``,
``ring_out_data``, ``pm_sample_stop_ack``, ``pm_decoder_stop_ack`` and
``scan_out``. Data outputs may be unknown only while their valid is low:
``est_timing``, ``est_frac``, ``est_sync_edge`` and ``est_sync_interrupted``
under ``est_sync_valid``, ``est_int_offset`` and ``est_int_interrupted`` under
``est_int_valid``, ``sb_req_addr`` under ``sb_req_valid`` and ``byte_data``
under ``byte_valid``. The bench lists the first 20 unknowns with their times
and then a table of checks and unknowns for each output.

Note that the RTL's ``if`` statements take an unknown condition as false, so
this run can miss an unknown that a four-state netlist simulation would show.
The run also produces no estimate and no decoded byte in 8 us, so the data
outputs are held to this rule only where a valid rises.

On the RTL the run passes in under a second. Every ring frame leaves with a
status: OK for the five frames that the node serves while the domains run,
unchanged for the frame to the next node, and STOPPED for the last read, which
reaches the decoder as it stops. Both stops are acknowledged, after 290 ns
and 410 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Outputs
     - Checks each
     - Unknown
     - Result
   * - Sample domain
     - 590
     - 0
     - pass
   * - Decoder domain
     - 553
     - 0
     - pass
   * - Ring and scan
     - 73
     - 0
     - pass

``check-xprop-bad`` runs the same bench on a copy of the RTL in
``build/checks/xprop_bad/`` in which the ring node's ``slot_next`` register
has lost its reset. That target must fail. On it the run reports
``ring_out_data`` unknown in 6 of 73 ring cycles, each the status byte of a
served frame (``status 0x0X``), and ends with XPROP FAIL. If it ever passes,
the bench has stopped seeing unknowns. If the reset line is no longer in
``rtl/ring_node.sv``, the target stops before the run and says so.

Clock trees and reset release
-----------------------------

``check-tree`` runs ``checks/clock_tree.tcl`` in OpenROAD on a database whose
clock tree is built. The script reads the functional SDC with
``::clock_tree_built`` set, propagates every clock, and measures each corner
in an OpenROAD session of its own, so that no figure mixes corners. It uses
the kit's ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 Liberty and the SRAM's
typical Liberty at all three. Without SPEF for a corner the wires are
estimated from placement (met2 for signals, met3 for clocks). The figures
describe the tree itself, so the SDC's OCV derates are left out.

Each domain is found by the clock that the SDC creates on its port
(``clk_sample``, ``clk_decoder``, ``clk_ring``), and its sinks are the
register and RAM clock pins that the clock reaches
(``all_registers -clock -clock_pins``), through the root gate or not. The
script measures:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Corner
     - How
   * - Insertion delay
     - ss
     - Latest rising arrival at any sink, counted from the clock port
       (``report_clock_latency``)
   * - Skew
     - ss
     - Latest minus earliest rising arrival over the same sinks
   * - Reset release
     - ss
     - For each register that starts a recovery path (the output stage of each
       reset synchronizer), the latest arrival at any asynchronous reset pin
       that it drives, less the clock arrival at that register's own clock pin
   * - Clock-path slew
     - ss, tt, ff
     - Worst slew at any pin of the tree, found by walking it from the port
       through buffers and gates: buffer and gate pins and every sink. The
       limit is the SDC's ``set_max_transition -clock_path`` for that clock,
       and with none the figure is only reported

A figure whose earliest or latest sink is a RAM clock pin is marked as an
estimate, since the SRAM has a typical view only. The script also fails when a
port carries no clock, when a domain has no registers, and when any register
clock pin carries none of the three clocks (for example behind a gate whose
output is cut). You can tighten a target for a trial with ``SKEW_NS``,
``INSERTION_NS`` or ``RELEASE_NS`` in the environment. A value above the
specification's stops the script.

For each domain the script prints a table of these figures with their
targets, the pin that sets each one and, for reset release, the synchronizer
register and the number of reset pins that it drives. The last line is CLOCK
TREE PASS or CLOCK TREE FAIL. Each session's log and results stay in
``build/checks/tree/``. At 39,000 cells the three sessions take about
3 minutes.

The script was run on two databases made for the purpose. The first is a
small design with the three reset synchronizers, both root gates, a RAM and 30
registers, which passes every figure. The second is the full RTL, synthesized
flat with Yosys, placed in a plain 3,750 by 2,500 um rectangle with the RAMs
on a grid, repaired, and given a tree by ``clock_tree_synthesis``. It is not
the project's floorplan, so its figures only show that the script measures
the whole design:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - Domain
     - Sinks
     - Insertion (ss)
     - Skew (ss)
     - Reset release (ss)
   * - sample
     - 4,529, 2 on RAMs
     - 5.18 ns (estimate)
     - 0.53 ns (estimate)
     - 3.49 ns (302 pins), 1.37 ns (6 pins)
   * - decoder
     - 4,553, 18 on RAMs
     - 7.26 ns (estimate)
     - 2.38 ns (estimate)
     - 3.63 ns (328 pins), 1.63 ns (6 pins)
   * - ring
     - 227
     - 2.69 ns
     - 0.01 ns
     - 0.86 ns (177 pins)

The worst clock-path slews were 0.42, 0.52 and 0.95 ns at ss. The two
synchronizers of each fast domain are those of the always-on part and of its
ring bridge half. An earlier copy of this database, before repair and before
the wires from the clock pins to the tree roots were buffered, showed slews of
2.8 ns at the root buffers and releases of 15.3 and 17.8 ns on unbuffered
reset nets, and the script failed on both.

The script was seen to fail on bad inputs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - Small design, ``SKEW_NS=0.05``
     - Skew of 0.068 and 0.118 ns over the tightened target, CLOCK TREE FAIL
   * - Small design, SDC limit of 0.5 ns on the ``clk_decoder`` clock path
     - Slew of 0.737 ns at ss over the limit, CLOCK TREE FAIL
   * - Small design, decoder gate output cut
     - 10 register clock pins carry none of the three clocks, CLOCK TREE FAIL
   * - Full design, decoder gate output cut
     - 4,544 register clock pins carry none of the three clocks, CLOCK TREE
       FAIL
   * - SDC without ``clk_ring``
     - No clock on port ``clk_ring``, CLOCK TREE FAIL
   * - ``SKEW_NS=1``
     - Refused, since it would relax the target
   * - Missing database
     - Cannot read it, CLOCK TREE FAIL

Reset assertion
---------------

Sign-off's timer leaves OpenSTA's preset and clear arcs off, so it times no
path from a reset pin through a register's asynchronous clear. The
specification asks that each reset's assertion reach the outputs that it
clears before the receivers' next edge, with 2.5 ns of each budget left to
the chip's reset flip-flop (Reset withdrawal in :doc:`plan`).
``checks/reset_assertion.tcl`` times exactly those paths on the final
database with the flow's extracted parasitics. It runs one OpenROAD session
for each functional mode and corner, ``ss_100C_1v60`` for setup and
``ff_n40C_1v95`` for hold. Each session reads the mode's constraints, skips
the two exceptions that bound the reset pins (a 12.5 ns ``set_max_delay`` and
a hold false path), and fails unless it skipped exactly two. It then gives
each reset pin the chip's share as its input delay against the same mean
clock arrival that the port budgets use, enables the clear arcs, and times
every path from each reset pin to every output. The outputs keep the budgets
of the constraints, and the stop acknowledges their 12.5 ns bound.

The check fails on any negative slack, on a missing path in ``func`` to an
output that the reset clears (every ``est_`` output and
``pm_sample_stop_ack`` for ``rst_sample_n``; the ``sb_`` and ``byte_``
outputs and ``pm_decoder_stop_ack`` for ``rst_decoder_n``; ``ring_out_*`` for
``rst_ring_n``), on an unconstrained path, and on a session that stops or
writes no results. ``CHIP_SHARE_NS`` sets the share (2.5 ns, and no less).
The acknowledges have no hold path, since the constraints keep their hold
false path. The reset pins' input delay counts from the register whose clock
arrival is the mean, and a latency-free bound leaves that arrival in the
path, so each acknowledge is bounded at 12.5 ns from that edge instead
(``set_max_delay`` from the reset pin to the acknowledge, at 12.5 ns plus
the edge's arrival). Paths to the scan outputs, which a reset reaches through
the last flop of a chain, are reported and judged like the others. The
release edge through the clears is left out: recovery and removal cover it.

On run 20's layout, before the reset split, the check fails with -2.75 ns to
``est_timing[16]`` and -1.91 ns to ``byte_last``, and passes ``sb_``, the
ring and the acknowledges (a trial of the check itself). On run 22's final
layout it passes, with +0.324 ns at ``est_timing[18]``, +0.644 ns at
``byte_valid`` and +1.295 ns at ``sb_req_addr[14]`` at ss.

Scan shift
----------

``check-scan`` takes a netlist with stitched chains and shifts through all
eight of them at once, with ``scan_mode`` and ``scan_en`` high, the resets
inactive, the other inputs low, and one 40 ns tester clock on
``clk_sample``, ``clk_decoder`` and ``clk_ring``. The bench connects the
netlist's ports as the netlist declares them, as buses or bit by bit. Verilator
builds it with cell models that Yosys writes from the kit's Liberty functions.
Liberty gives the clock gate no function, so
``checks/sky130_fd_sc_hd__sdlclkp_4.v`` models it. The RAMs use the
testbench's model. Every flip-flop starts at a random value.

The run has three phases:

1. Zeros are shifted in for as many cycles as the netlist has flip-flops,
   which flushes any chain.
2. A single 1 is shifted in, and the cycle in which it appears at each
   ``scan_out`` gives that chain's length. A chain that gives back no 1, or
   more than one, fails.
3. Each chain gets its own pseudo-random pattern, longer than the longest
   chain by 64 bits, and every bit must come back after that chain's length.
   Since the patterns differ, a ``scan_out`` wired to the wrong chain fails
   too.

The bench prints each length and a table of lengths, bits compared, mismatches
and results, then SCAN PASS or SCAN FAIL. The script adds how many of the
netlist's flip-flops lie on the chains. The run has no delays, so it checks
the order and connection of each chain, not its timing, which sign-off times
in the shift mode. It does not check which domain each chain belongs to.

The flow stitches the real chains later, so the check was run on netlists
made for the purpose:

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Netlist
     - Outcome
   * - 80 scan flip-flops by hand, chains of 3 to 17, behind both root gates
       and a clock buffer, two chains mixing root and gated clocks
     - Lengths 3 to 17 measured, 81 bits compared on each chain, SCAN PASS
   * - The same with the third flip-flop of chain 5 shifting a constant 0
     - Chain 5 gives no 1 back, SCAN FAIL
   * - The same with the second flip-flop of chain 2 out of shift
     - Chain 2 gives no 1 back, SCAN FAIL
   * - The same with ``scan_out[6]`` taken from chain 3
     - Chain 6 measures 9 long and 36 of 81 bits differ, SCAN FAIL
   * - The full synthesized netlist, all 9,289 flip-flops swapped for scan
       flip-flops and stitched into eight chains in instance order
     - Lengths 1,161 and 1,162, SCAN PASS. Building took 2 minutes 40 s and
       the run under a second.
   * - A missing netlist
     - Cannot read it, SCAN FAIL

Divider unit testbench
----------------------

``check-divider`` compiles ``tb/divider_tb.sv`` with ``rtl/peak_divider.sv``
in Icarus (``iverilog -g2012``) and runs 4,000 divisions with seed 1 in about
a second. The bench drives the inputs a quarter cycle after each rising edge,
steps its model at the edge, and compares the outputs a quarter cycle after
it. The model follows these rules:

* ``start`` loads the operands and sets ``busy``, and ``busy`` stays high for
  exactly 10 cycles. ``clear`` drops ``busy`` at the next edge and wins over
  ``start``. The step count restarts at 0 on ``start`` and counts each busy
  cycle.
* The quotient holds its value while the divider is idle and in the start
  cycle, also when ``start`` comes while it is busy. Every busy cycle shifts
  one bit in from the right, the most significant bit of the result first,
  including the cycle in which ``clear`` ends the division.
* The result is ``floor(numerator * 512 / denominator)``. It fits the 10 bits
  only for a numerator below twice the denominator, which the peak unit never
  exceeds (Interpolation in :doc:`sync_estimation`). For larger numerators
  and a zero denominator the bits shifted in are not compared, and the bits
  already held still are.
* The quotient has no reset, so the bits held from before the first division
  are not compared.

The operands change in every cycle other than the start cycle, so an
operand sampled outside ``start`` fails. Each run of 4,000 divisions
contains, with seed 1:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Divisions
   * - Numerator at most the denominator, random widths
     - 2,409
   * - Zero numerator
     - 225
   * - Numerator equal to the denominator
     - 250
   * - Numerator above the denominator and below twice it
     - 267
   * - Denominator 1
     - 263
   * - Largest operands (2^21 - 1 and neighbours)
     - 239
   * - Operands below 16, zero denominator included
     - 235
   * - Numerator at least twice the denominator
     - 227
   * - Start while busy, in a random step
     - 417
   * - Clear while busy, and clear with start
     - 306 and 115
   * - Start in the cycle after ``busy`` falls
     - 840
   * - Start held for 2 or 3 cycles
     - 304
   * - Reset while busy
     - 32

The run compares 45,042 cycles, 2,840 divisions of them to their last
quotient bit, and ends with DIVIDER PASS. A case that never occurs fails the
run.

``check-divider-bad`` applies the mutant that sign-off's mutant check leaves
alive to a copy in ``build/checks/divider_bad/``: ``quotient[1]`` is set to 1
in the start cycle. It runs the same bench on that copy and passes only when
the bench fails there with a quotient bit 1 that did not hold in a start
cycle. With seed 1 the first such line comes at the second division.

Clock-gate testbench
--------------------

Most registers behind a bank gate have no hold arm, so they load on every edge
that their gate passes. A gate that passes one edge too few loses a load, and
one that passes an edge too many loads a value that the unit should not yet
hold. The bench catches both by comparing each gated unit with the same unit
as release 1.2 had it, before the bank gates.

``check-clock-gates`` first writes the reference copies. For each gated unit
(``pilot_search``, ``correlator``, ``peak_unit``, ``cordic_angle``,
``byte_output`` and ``ldpc_edge_buffer``) it takes the unit's source from
release 1.2's commit (``c7f2925``) with ``git show``, renames the module with
a ``_reference`` suffix and writes it to
``build/checks/clock_gates/reference/``. The renaming covers every gated
unit, so the reference peak unit instantiates the reference CORDIC. You can
name another commit with ``CLOCK_GATES_RELEASE``. The check fails when the
clone lacks that commit. It then compiles ``checks/clock_gates_tb.sv`` with
the current units, the reference copies, the SRAM model and the kit's
clock-gate model in Icarus. Both copies of a unit get the same inputs, and the
bench compares every register of the unit's own module and every output in
the middle of each cycle. A difference is reported with the register's name
and index. Unknown values count, so a bank that one copy loaded and the other
did not shows at once. The bench asserts every reset before the first edge,
since a gate whose enable is still unknown passes an unknown edge.

Both copies run on one clock behind a root gate of the bench's own. The bench
closes it in the middle of a cycle for 1 to 40 cycles at random, more often
while a score shift or the CORDIC runs, while a window sum passes through the
peak unit and after a block of the correlator ends. Some resets come with the
root gate closed, and the run counts them. The stimulus follows each unit's
protocol:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Stimulus
   * - ``pilot_search``
     - Four symbols of 4,096 random bins, two with gaps, one cut by a reset
       with the clock stopped and one re-armed in its middle, and one symbol
       cut by the next ``fft_first`` just after its first pilot, so that the
       pilot's add falls in the next symbol's clearing shift
   * - ``correlator``
     - A search cut by a reset with the clock stopped, one started again, then
       a whole search of two positions, with samples 8 or 9 cycles apart
   * - ``peak_unit``
     - 60 searches of 1 to 12 window sums 26 to 85 cycles apart, with
       ``final_sample`` before the last, random stop requests, two searches
       cut by a reset (one with the clock stopped) and one by a new start
   * - ``byte_output``
     - Lines in order with random gaps, random ``byte_ready``, stop requests
       and resets, half of them with the clock stopped, until the others end
   * - ``ldpc_edge_buffer``
     - An allocate in most cycles, slots in turn, each stored 6 cycles and
       retired 10 cycles after its allocate, random reads and line checks,
       and resets, half of them with the clock stopped

At the end the bench prints how many edges each bank gate passed and, for the
twelve gates outside the edge buffer, at how many restarts it was open on the
first edge. A gate that never opened fails the run. With seed 1 the run takes
39,727 cycles with 612 stops and 10 resets with the clock stopped. Every one of
the twelve gates is open at 2 or more restarts (the carries at 2, the score
halves at 11 and 13, the others at 19 or more), and the run ends with GATES
PASS in 66 to 91 s. The bench stops at the 20th difference.

``check-clock-gates-bad`` copies the RTL twice to
``build/checks/clock_gates_bad/`` and plants one fault in each copy:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Copy
     - Fault
     - First difference (seed 1)
   * - ``missing``
     - ``shifting`` removed from the enable of the pilot search's
       ``score_low`` gate, which loses the shift edges
     - 163 ns, ``score_low`` in the first clearing shift
   * - ``extra``
     - ``allocate`` added to the enable of each edge-buffer slot's store
       gate, which passes edges where no store is due
     - 100 ns, the slots' ``values``

It passes only when the bench fails on each copy, on the registers named
above. Three more enables with a term too many or too few were tried by hand
on the same bench, and each failed: the correlator's history gate with
``product_valid`` added (396,338 ns, ``history_re``), the carry gate without
``!shifting`` (90,225 ns, ``score_carry``, at the cut symbol's add) and the
peak registers' gate without ``new_peak`` (2,713 ns, ``peak_magnitude``).

Ring reset timing
-----------------

``check-ring-reset`` synthesizes ``ring_bridge_fast`` with its reset
synchronizer to Yosys's own gates and simulates that netlist in Icarus at 1 ps.
The two kit cells of ``reset_select`` are read from small models in
``checks/ring_reset_kit.sv``. You can point the check at other sources with
``RING_RESET_RTL`` (a list of files) and change the number of seeds with
``RING_RESET_SEEDS``. The bench names no signal inside the unit, so it runs on
any RTL with the same ports.

A zero-delay run cannot show what a ring reset does to a running fast half,
because every clear then acts in the same step. The models in
``checks/ring_reset_cells.v`` therefore give each flop its own clock-to-Q and
clear-to-Q delay, drawn from the seed and the instance name between 100 and
600 ps. A data change or a clear release from 80 ps before to 40 ps after an
edge makes the flop settle to a random value. Gates have no delay.

The clock runs at 80 MHz, ``rst_n`` stays high after power-up, and a register
bank answers every strobe at the next edge. Each trial first makes one write
(address 0x01, data 0x0001) and requires exactly one strobe for it. Then
``rst_ring_n`` falls at an offset from -1,000 to +1,000 ps about an edge, in
20 ps steps, is held low for 8 cycles and is released at the same offset. The
request toggle clears after a delay drawn per seed, as the ring port's does.
The bench records every strobe (``reg_req`` high at an edge) from the reset's
fall to 8 cycles after its release.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Case
     - Edge swept
     - Allowed
   * - 1
     - The second edge after the write has been answered, with no access in
       flight
     - No strobe
   * - 2
     - The take edge of a new request (write, address 0x7E, data 0xFFFE),
       timed from the first write's own take edge
     - No strobe, or one strobe with exactly the new request's word

``reg_req`` that moves inside an edge's window, or a word that moves inside
the window of a strobe's edge, is also a fault, because the register flops
would then settle to random values. The two cases run side by side, 30 seeds
each, in about 35 seconds. The check fails when no flop ever settles at
random, since the sweep then never reached a window.

The clock runs through every trial. A ring reset while ``clk_X`` is halted
is left to the ring halted reset bench (:doc:`verification`).

The model cannot show metastability that lasts beyond the clock-to-Q delay,
glitches on the reset tree or the clear nets, which gates without delay do not
produce, or the effect of placement on the delays. It samples one set of
delays per seed, so a rare ordering of clears can be missed. CI runs the
check, and ``check-ring-reset-bad``, which runs it on release 1.2's fast half
and must fail on a strobe. ``make signoff`` does not run it, because it reads
only the RTL.

Design faults
-------------

Sign-off's faults check plants each fault below in a copy of the project and
its build, and the named check must fail there while it passes without the
fault. Each patch is in ``tests/faults/`` and says in its first lines that it
is a deliberate test bug.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Change
     - Caught by
   * - ``gate_before_acknowledge``
     - The root gate's enable falls with ``closing`` instead of with the
       acknowledge, so the gate closes with a ring access in flight.
     - ``bench``: the workload and restop runs see a write answered RESET.
   * - ``reset_sync_one_stage``
     - Every ``reset_sync`` releases from its first stage.
     - ``crossings``: each first stage feeds the domain's flip-flops.
   * - ``ring_waits_on_stopped_domain``
     - The ring node sends an access to a stopped domain instead of
       answering STOPPED.
     - ``bench``: four runs see accesses answered RESET.

The crossings fault needs a netlist but no layout. Its build runs ``make
fault-db``, which synthesizes the patched RTL and writes the netlist to
``build/cmmb_sync/final.odb``, where sign-off reads the final database. Run
that target only in such a copy, because it replaces the layout's database.
``signoff run signoff/cmmb_sync.toml --only faults`` runs the three faults
alone.
