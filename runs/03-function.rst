Testbench, coverage and mutants
===============================

The ten runs of the top-level testbench pass on the RTL in about 20 s of
simulation (``signoff run signoff/cmmb_sync.toml --only design,bench``).

::

  figures: bench_codeword_cycles=44727 bench_estimate_latency=33 bench_restart_cycles=3
           bench_sample_restarts=87 bench_decoder_restarts=99

Coverage passed at the first try: 99.26% of lines and 98.45% of branches.
The lines not reached are the hazard-stall branches of the decoder, which
the stand-in code table never takes (see the Decoder specification, section
Hazards), and two register branches.

The first mutant run caught 22 of 30 mutants (73.3%, 85% needed) and 20 of
20 in control logic. Better tests caught four of the eight survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test added
   * - sample root clock inverted at its gate
     - every port output may change only just after a rising edge of its clock
   * - check-state record bit stuck
     - a noisy codeword decoded at 3 iterations, all bytes and PARITY_FAIL
   * - DEC_CODEWORDS bit 4 of the increment stuck
     - the count written near the wrap and followed through every bit
   * - ring node answer-due branch stuck
     - reads with the sample clock halted outside a stop, at 28 return points

The halted-clock reads also found a fault in the ring node: a read whose
domain clock came back in the ring cycle in which its byte 2 left went out
as OK with byte 2 cleared. The late completion won over the RESET answer that
was already on its way. The RESET answer now wins, and the sweep passes.

The second run caught 26 of 30 (86.7%) and 20 of 20. The four left are listed
as known misses in the test plan: a RAM select that differs only in scan mode,
a divider quotient bit that is shifted out before use, and two faults that
only weaken the read-after-write check, which never acts with the stand-in
code table.
