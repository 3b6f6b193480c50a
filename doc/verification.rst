Verification
============

The top-level testbench ``cmmb_sync_tb`` (``tb/cmmb_sync_tb.sv``) drives
cmmb_sync through its ports only, from models of the chip around it, and
checks every answer against :doc:`interface` and the bit-exact models in
``model/``. It is built once with Verilator (``--binary --timing``) and run
from the repository root once for each entry of the bench's ``plusargs`` in
``design.json``, with ``+period_ns`` of ``clk_sample`` added last. A run
passes when its last line is ``BENCH PASS``. Every failed check prints a line
that starts with ``BENCH FAIL``, the simulation time and what was expected.

Models around the design
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Model
     - What it does and checks
   * - ``ring_master``
     - Sends frames (served, for other nodes, cut short) and random idle
       bytes on ``ring_in_*``. Checks every byte on ``ring_out_*`` against
       the byte sent exactly 8 ring cycles earlier, the done bit and hop
       count, read data, and that ``ring_out_*`` is 0 during the ring reset.
       Judges every status against the domain's stop, reset, ring-reset and
       clock-halt history over the frame, and keeps a model of both
       ``SCRATCH`` registers that every read is compared with. A halt counts
       only while the acknowledge is low, and then allows RESET and BUSY.
   * - ``power_manager``
     - One for each fast domain. Raises and lowers ``pm_X_stop_req`` under
       the rules of the integration notes, counts restarts and the domain's
       own cycles from the request falling to the acknowledge falling, and
       checks that the acknowledge rises only on a request and falls only on
       a restart or a reset.
   * - ``slot_buffer_model``
     - Holds a slot of 15 codewords and keeps ``sb_slot_valid`` until
       ``sb_slot_ready``. Answers in request order within 8 counted cycles,
       with a random latency, and keeps its responses across a decoder reset.
       Checks the request order of Slot reader in :doc:`slot_io`, at most four
       requests outstanding, ``sb_rsp_ready`` while any is, the 40-cycle drain
       after a reset, and that the release comes after every beat was answered
       and the slot's last byte was taken. Overwrites the slot after release.
   * - ``byte_sink``
     - Takes bytes with random ``byte_ready`` and long stalls, compares each
       with the model's bytes of the planned codeword, and checks
       ``byte_last``, the valid/ready rule, and that no byte is offered in reset
       or while stopped. After a decoder reset it expects the held slot again
       from codeword 0.
   * - ``sample_source``, ``fft_source``
     - Send samples at least 8 cycles apart and FFT bins in carrier order with
       random gaps, from the case files.

The top checks the estimate ports: one-cycle strobes, values held between
strobes, the model's values, the interrupted flags, no strobe while stopped or
in reset, and at most 40 sample cycles from the ``smp_valid`` of the window's
last sample to ``est_sync_valid``. It also checks the launch edge of every
clocked output. The ``est_`` outputs, the decoder's ``sb_`` and ``byte_``
outputs and ``ring_out_*`` may change only within 1 ns of a rising edge of
their own clock and never while that clock is low, except while their
domain's reset is asserted. Each run has a watchdog of 2,500 us of simulated
time and a time limit on every wait.

Cases
-----

``python3 tests/gen_cases.py`` writes the files in ``tests/cases`` from
``model/ldpc.py``, ``model/slot.py``, ``model/sync.py`` and
``model/pilot.py``. Run it again whenever a model or its tables change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``codeword_beats.hex``, ``codeword_bytes.hex``, ``codeword_flags.hex``
     - Eight codewords as slot-buffer beats, their decoded bytes and their
       ``PARITY_FAIL``: two noiseless, one noisy at 12 iterations (the
       workload, 233 bytes differ from one iteration), three noisy and one with
       saturated soft bits at 1 iteration, and one noisy at 3 iterations that
       has not converged (179 bytes differ from one iteration, 102 from the
       bytes sent)
   * - ``beacon_samples.hex``, ``beacon_results.hex``
     - Three beacons with their timing, angle and edge flag: an interior peak
       at 8 window positions, and peaks on the last and the first of 4
   * - ``symbol_bins.hex``, ``symbol_results.hex``
     - Eight FFT symbols with their offset and runner-up: pilots near DC only
       at -5, +7 and -29, full symbols at -32, +32 and +1, the tie at -5 and
       +5, and full-scale bins

Runs
----

Times are wall-clock seconds for one run on the project machine, run one
after another by the sign-off bench check with other jobs loaded (26.5 s for
all ten). Repeated runs vary by up to 2 s with the load, the slot run from
5.1 to 7.2 s.

.. list-table::
   :header-rows: 1
   :widths: 17 47 14 14 8

   * - Run
     - What it covers
     - Review
     - Prints
     - Time
   * - ``workload``
     - One beacon (8 positions) and one codeword at 12 iterations while each
       fast domain is stopped and restarted at random points, at least 50
       times (87 and 99 with seed 1). The decoder's stops run from the
       codeword's first request to its last byte, and no sample stop falls
       inside the search. Ring reads and writes of ``SCRATCH`` and ``ID``,
       unnamed addresses and frames for other nodes run throughout, with
       85% request ready and 90% byte ready.
     - DR6
     - ``FIGURE codeword_cycles``, ``estimate_latency``, ``restart_cycles``,
       ``sample_restarts``, ``decoder_restarts``
     - 2.2
   * - ``resets``
     - Each reset alone in traffic (sample reset in a search and a pilot
       symbol, decoder reset in a slot, ring reset with frames in flight), an
       access in the first ring cycle after each, all three together, three
       rounds of overlapping random resets, resets of stopped domains, reset
       values of every register, then a pilot symbol and codewords.
     - DR18
     - progress
     - 1.8
   * - ``reset_sweep``
     - A 500 ns reset across every ring cycle of an access: sample reset in
       30 ns steps with random phase, decoder reset at each of 40 decoder
       edges, ring reset and all three together at each of 13 ring cycles,
       each followed by an access in the next ring cycle and a read-back.
     - 
     - progress
     - 1.2
   * - ``restop``
     - A new stop in each of the first 40 domain cycles and 12 ring cycles
       after a restart, in each of the first 40 ring cycles after a ring
       reset, and after a domain reset in place of the restart, with writes
       to ``SCRATCH`` arriving back to back. A write answered OK while the
       acknowledge was high for the whole frame fails, and the read-back
       after each restart catches a write that landed after its error.
     - DR1, DR18
     - answer counts
     - 2.6
   * - ``slot_complete``
     - Slot offered while the decoder is stopped, while it is in reset, and
       in each of 24 cycles around the restart. Every such slot must be read,
       and the first codeword's bytes are checked in five of them.
     - DR2
     - progress
     - 1.4
   * - ``reset_in_request``
     - Decoder reset in each of 13 cycles of a request and its response (held
       2 cycles, answered at the latest), the slot buffer keeping its
       response, then twice with four responses due at the longest latency.
       Seven of these resets are followed by a whole codeword, all by the
       drain and order checks.
     - DR3, DR13
     - stale responses
     - 1.8
   * - ``pilot``
     - Eight symbols, half with gaps between bins, each compared with the
       model's offset, ``EST_INT``, ``SMP_CTRL.PILOT`` and the ``INT_DONE``
       bit. A partial symbol cut by ``fft_first``, re-arming during a symbol,
       a symbol with nothing armed, and a stop during a symbol (interrupted).
     - DR4, DR10
     - offsets
     - 2.7
   * - ``edge``
     - Peak on the last window position (edge flag, latency), a search
       started again while it runs with the peak on the first position and
       gaps between samples, a stop during a search (interrupted), and the
       ``EST_`` and ``SMP_STATUS`` registers after each.
     - DR8, DR10
     - latencies
     - 3.7
   * - ``registers``
     - Reset values, unnamed bits, read-only registers, W1C, every unnamed
       address (NO_REGISTER), back-to-back frames to one domain and to both,
       frames for other nodes and frames cut after 1 to 4 bytes, accesses to
       stopped domains with their clock running and halted, accesses to
       domains held in reset. Reads of ``SMP_ID`` and ``SMP_SCRATCH`` with
       the sample clock halted outside a stop and started again at 28 points
       in ring cycles 2 to 10.1 of the read, each answered OK
       with the register's value or RESET with zero data bytes. A noisy
       codeword at 3 iterations, its bytes and ``PARITY_FAIL``.
     - DR17
     - progress
     - 1.9
   * - ``slot``
     - A whole slot at one iteration with back-pressure on both decoder
       ports, ``DEC_CTRL.ENABLE`` clear before and during the slot,
       ``PARITY_FAIL``, ``BUSY``, ``DEC_CODEWORDS`` and ``DEC_STALLS`` after
       each codeword, writes of ``DEC_CODEWORDS`` at a codeword's end, writes
       of 0x7FFE and 0xFFFF early in a codeword and the count after it and
       the next (0x7FFF, 0x8000, 0x0000, 0x0001), a
       decoder reset after the slot's last response and before its last byte,
       the whole slot again, its release, ``SLOT_DONE``, the next slot
       offered in the cycle after the release, and ``DEC_CODEWORDS`` at 16
       after its first codeword.
     - DR9, DR16
     - request counts
     - 7.2
   * - ``reset_assert``
     - Each fast reset asserted as the chip asserts it, 1 ns after an edge of
       its own clock, for 500 ns, in mid-transfer at each output port: a
       decoder reset with a request taken and one held, a response taken, a
       byte taken and one held, and at a slot release; a sample reset at an
       ``est_sync_valid`` pulse, at an ``est_int_valid`` pulse and the edge
       before it; a ring reset as a frame leaves. The transfer at the edge
       before the reset counts once. From the next edge until the domain
       leaves reset every cleared output reads 0 and nothing is taken. An
       access in the first ring cycle after each reset, and the drain and
       beat-0 restart after the decoder's.
     - DR12
     - transfer counts
     - 1.9

Figures
-------

The workload run prints the figures that the locked goals read. With seed 1
on the RTL of the current commit it gives the following.

.. list-table::
   :header-rows: 1
   :widths: 28 48 12 12

   * - Line
     - Counted as
     - Result
     - Goal
   * - ``FIGURE codeword_cycles``
     - ``clk_decoder`` cycles with ``pm_decoder_stop_ack`` low, from the
       codeword's first ``sb_req_valid`` to the transfer of its byte 575, at
       12 iterations
     - 44,727
     - 47,500 (9.5 ms a slot)
   * - ``FIGURE estimate_latency``
     - ``clk_sample`` cycles from the ``smp_valid`` of the window's last
       sample to ``est_sync_valid``, largest over the run
     - 33
     - 40
   * - ``FIGURE restart_cycles``
     - Rising edges of the domain's clock after ``pm_X_stop_req`` falls, up
       to the edge at which ``pm_X_stop_ack`` falls, largest over both domains
     - 3
     - 16
   * - ``FIGURE sample_restarts``, ``FIGURE decoder_restarts``
     - Completed stop and restart cycles
     - 87, 99
     - 50 each

Unit testbenches
----------------

Three unit testbenches in ``checks/`` reach what the top-level runs cannot
show. Their make targets are in ``flow/checks.mk``, CI runs each with its
bad-input target, and :doc:`checks` describes them. Times are wall-clock
seconds on the project machine.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - Make target
     - What it covers
     - Tool
     - Time
   * - ``check-decoder``
     - The decoder against the model's unload and cycle counts, with code
       tables that make the hazard logic act
     - Verilator
     - 16
   * - ``check-divider``
     - The interpolation divider's ``busy``, step count and quotient in every
       cycle against its model, over 4,000 divisions
     - Icarus
     - 2
   * - ``check-clock-gates``
     - Each unit with register-bank clock gates (Register-bank clock gates
       in :doc:`plan`) against release 1.2's copy of it, which had no bank
       gates, every register and output in every cycle, under random stops
       and resets, some with the clock stopped
     - Icarus
     - 66 to 91

The gated banks have no hold arm, so the clock-gate testbench fails when a
gate loses an edge at which a register behind it loads and also when it
passes an edge at which the register must hold. With seed 1 it runs 39,727
cycles with 612 stops and 10 resets with the clock stopped, and every one of
the 28 bank gates opens. Each of the twelve gates outside the edge buffer is
open on the first edge after at least 2 of the restarts.
``check-clock-gates-bad`` runs it on a pilot search whose ``score_low`` gate
lacks the shift term (DR26 in :doc:`design_review`), which fails at 163 ns on
the first clearing shift, and on an edge buffer whose store gates also open
on allocates, which fails at 100 ns.

Pilot stop bench
----------------

``pilot_stop_tb`` (``tests/bench/pilot_stop_tb.sv``) drives the top level
like ``cmmb_sync_tb`` and checks which symbol the pilot search scores after a
stop (Samples and FFT bins in :doc:`interface`). Sign-off runs it as an extra
bench in its coverage and mutant checks, but not at a release, and ``make
check-pilot-stop`` builds it with Verilator and runs it in CI. Its runs take
under a second each.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Case
   * - ``stop_request``
     - The stop request rises at bin 4,056 of the armed symbol S and falls
       after bin 30 of S+1, with bins every cycle, so S's last bins and
       S+1's first bins are dropped. Neither S nor S+1 may give a result,
       ``SMP_CTRL.PILOT`` must still read 1, and S+2 must be scored 72
       cycles after its last bin, flagged as interrupted.
   * - ``stop_closed``
     - The same, with bins paused while the request is seen, and 320 bins
       (bin 3,803 of S to bin 26 of S+1) sent only while the domain is
       stopped.
   * - ``stop_middle``
     - The stop request rises at bin 1,500 of S with bins every cycle, so
       some are dropped and more arrive while the domain is stopped. S must
       be scored exactly 72 cycles after its own last bin, flagged as
       interrupted, and S+1 not at all. A second arm then scores a symbol
       whose bins pause through a stop, at its own last bin, with its
       offset compared. A count one bin short or one bin long fails here.

Ring halted reset bench
-----------------------

``ring_halted_reset_tb`` (``tests/bench/ring_halted_reset_tb.sv``) drives
the top level like ``cmmb_sync_tb`` and resets the ring while one fast clock
is halted outside a stop (Resets in :doc:`interface`). Sign-off runs it as an
extra bench in its coverage and mutant checks, but not at a release, and
``make check-ring-halted`` builds it with Verilator and runs it in CI. Each
run simulates about 16 us in well under a second.

Each run writes the domain's scratch register (``SMP_SCRATCH`` or
``DEC_SCRATCH``) and reads it back, and reads it again until the run's count
of accesses is reached, so the node's request toggle is left at 0 or 1. The
bench then holds the domain's clock low or high with its stop request low,
pulls ``rst_ring_n`` low 1 to 5 ns after a ``clk_ring`` edge for 500 ns, and
sends one write 10 ring edges after the release. That write must be answered
RESET. The clock runs again after up to 500 ns. 2 us later a read must be
answered OK with either the value before the reset or the written one, a
write and its read-back must be answered OK, and ``pm_X_stop_ack`` must rise
within 5 us of the stop request (about 0.6 us by Stopping and restarting in
:doc:`stop_and_reset`; 330 to 340 ns measured). A BUSY answer or a missing
acknowledge ends the run with ``BENCH FAIL hang:``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Domain
     - Clock held
     - Accesses before the reset
     - Seeds
   * - sample
     - low
     - 2 and 3
     - 1 and 2
   * - sample
     - high
     - 4 and 5
     - 3 and 4
   * - decoder
     - low
     - 3 and 4
     - 5 and 6
   * - decoder
     - high
     - 2 and 5
     - 7 and 8

``make check-ring-halted-bad`` runs the same bench on the fast half as it was
before its request copy waited for ``ring_ready`` (044fe13), the rest of the
RTL unchanged, and passes only when every run fails on the hang. There the
write of the halted period is never taken, every later access is answered
BUSY and the stop is never acknowledged (DR29 in :doc:`design_review`).

Known misses
------------

* A set of ``SMP_STATUS`` or ``DEC_STATUS`` and a ring write of 1 in the same
  cycle, and an increment of ``DEC_CODEWORDS`` and a ring write in the same
  cycle, cannot be placed from the ports, because the bench cannot tell in
  which domain cycle a write lands. The runs accept either order, so a
  clear that wins over a set is not caught.
* The 65 pilot scores are internal. Only the offset is compared, over symbols
  whose runner-ups differ, and the tie symbol checks the tie rule.
* The ring-status judge allows STOPPED from 10 ring cycles before any stop
  activity to 10 after it, and RESET in the same window around a domain reset.
  It demands OK only away from both, STOPPED only with the acknowledge high
  through the whole frame, and RESET only with the reset held through it.
  An answer that comes a few cycles too early or too late is not caught.
* BUSY is accepted only after a frame cut after byte 3 to the same domain,
  or within 20 ring cycles of a clock halted outside a stop, as Ring timing
  in :doc:`stop_and_reset` states. The interface itself is looser. RESET and
  BUSY are both accepted in that window around a halt.
* ``rst_decoder_n`` and ``rst_ring_n`` are asserted just after an edge of
  their own clock, as the integration notes require, and never in the rest
  of the cycle. ``rst_sample_n`` is asserted at any time.
* No clock is halted while a reset is low (DR14), and only the registers run
  halts one outside a stop. No stop is requested in each cycle around a
  slot's last response (DR15). The bench checks at every edge that the
  one-cycle outputs are low while an acknowledge is high.
* The integer-offset latency and the pilot search's ``idle`` behaviour are
  not timed. ``DEC_STALLS`` is only compared with 0, because the hazard
  logic never acts with the stand-in code table (a line is read again 18
  edges after its last read at the soonest, whatever the data, back-pressure,
  stops or ``DEC_ITER``). The decoder unit testbench (``make
  check-decoder``, Verification status in :doc:`decoder`) covers the hazard
  logic with made-up tables. Two mutants that the bench leaves alive are
  caught there: bit 8 of the edge buffer's pending clear stuck at 0 (case
  ``edge_slots``, 138 unload lines wrong) and bit 1 of the ``write_slot``
  increment stuck at 0 (cases ``row_order``, ``read_after_write``,
  ``posterior_word`` and ``edge_slots`` never end their decode). Sign-off's
  mutant check runs only this bench, so it still counts them as survivors.
* The interpolation divider shifts in all ten quotient bits in its ten
  steps, and the estimate waits for the CORDIC, which ends about 15 cycles
  later (Latency in :doc:`sync_estimation`). A fault in the quotient's value
  at the start of a division, such as ``quotient[1]`` stuck at 1 there, is
  therefore shifted out before any port of the top level can show it. The
  divider unit testbench (``make check-divider``, Divider unit testbench in
  :doc:`checks`) drives ``peak_divider`` alone and compares ``busy``, the
  step count and the quotient register with its model in every cycle, over
  4,000 divisions with random and edge operands, starts and clears while
  busy, back-to-back starts and resets. With seed 1 it catches that mutant
  in the start cycle of the second division, where the quotient must hold
  its value (``make check-divider-bad``). Sign-off's mutant check runs only
  the top-level bench, so it still counts the mutant as a survivor.
* In a reset synchronizer's select gate (``reset_select``), ``scan_mode``
  stuck at 1 on the inverted input of ``u_port_term`` turns the select into
  the AND of the synchronizer and the raw reset pin. In a simulation without
  delays the two are equal, since the pin clears the synchronizer in the
  same step in which it falls, so no run can tell them apart. Run 22's
  mutant check drew this mutant in the decoder bridge's synchronizer, and it
  survives. The crossings check would reject the change on a netlist, since
  the raw reset then reaches the clears in functional mode, but the mutant
  check runs only this bench. No catching test is written for it.
* The clock-gate testbench takes its reference copies from release 1.2's
  commit, so it needs that commit in the clone, and a later change to the
  function of a gated unit needs a reference commit that has it. The pilot
  search now drops and counts the bins that meet a stop, which release 1.2's
  did not, so the testbench raises its stops only between bins, and the
  counting of lost bins is left to the pilot stop bench. It catches
  an extra edge only where the register would load a value other than the one
  it holds.
* The top-level runs never give an offset that depends on a carry into the
  high halves of the pilot scores. With the high halves' hold arm removed,
  the mutant check drew ``shifting`` stuck at 1 in their select, and it
  survived, so ``score_high`` keeps its hold arm (Register-bank clock gates
  in :doc:`plan`). Behind its gate only scan mode reaches that hold arm, so
  coverage counts its ``else`` as missed. Branch coverage is 98.6% (754 of
  765) and line coverage 99.4% (1,752 of 1,762). The clock-gate testbench
  compares ``score_high`` in every cycle and fails on that select stuck at
  the shift (12,713 ns with seed 1), but sign-off's mutant check runs only
  the top-level bench.
* The mutant check's draw at the pilot search's move to its result state
  (``pilot_search.sv``, bit 1 of the state that ``state <= STATE_RESULT``
  loads under ``if (last_hit)``, stuck at 1) survives the top-level bench;
  why that bench misses it was not traced. The pilot stop bench catches it: in run 29 the mutant check read 27 of
  30 with that bench in ``make signoff`` and 26 of 30 (86.7%, against 85%) at
  the release, which counts the locked bench alone.
* The top-level bench never resets the ring while a fast clock is halted,
  and its ring model does not allow the value of a write answered RESET to
  land later unless a domain reset is near. The ring halted reset bench
  therefore widens the model's allowed scratch values itself. In its eight
  runs the write answered RESET always landed once the clock returned, so
  the outcome in which it does not land is accepted but never seen.
* Scan (``scan_mode``, ``scan_en``, ``scan_in``) is tied low in every run.
  With ``scan_mode`` high the RAMs are deselected and the functional outputs
  have no defined value, and the chains exist only in the netlist, so a
  fault that shows only in scan mode (a RAM port left selected, for example)
  is not caught.
* Each run has one seed. A random start state is judged only after the
  resets have reached every flop at a clock edge, 300 ns into the run.
