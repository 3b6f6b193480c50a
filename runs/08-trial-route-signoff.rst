Trial route and the first full sign-off run
===========================================

Global route still overflows (run 07), so the clean path through
``route-global`` and ``route-detail`` stops. To see every sign-off check on a
routed layout, variant C's tree database was routed through its overflow with
the steps that ``make route-trial`` now runs (``flow/scripts/route_trial.tcl``):
three congestion rounds of global route, fill, and the detailed router's
first two passes, then the final database, GDS and extraction. Variant C is
the floorplan with the fifth check-state RAM in the lower row, at density
0.45 and with the first pin positions. The route ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time, peak memory
     - Figures
   * - detailed route, pass 0
     - about 20 min
     - 75,964 violations
   * - detailed route, pass 1
     - about 17 min
     - 40,973 violations
   * - whole trial stage
     - 41 min, 11.2 GB
     - 66,457 cells, 588,683 um2, utilization 47.41%

Timing on the extracted layout (the stage's own report, both corners loaded):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at ss (WNS, TNS)
     - Hold at ff
   * - clk_sample
     - -0.168 ns, -0.168 ns
     - +0.006 ns
   * - clk_decoder
     - -0.844 ns, -18.316 ns
     - +0.002 ns
   * - clk_ring
     - +38.301 ns
     - +0.170 ns

The project's own checks on this layout:

- ``make check-scan`` on its netlist: all 9,296 flops on the eight chains,
  shift passes.
- ``make check-tree`` with its extracted parasitics: insertion 4.43 ns sample,
  4.99 ns decoder, 2.10 ns ring (target 3.5); skew 0.738, 0.802 and 0.151 ns
  (target 0.6); reset release 3.84, 4.05 and 0.73 ns (target 6); clock-path
  slew at ss up to 0.544, 0.892 and 0.797 ns. The two fast domains miss
  insertion and skew.

Sign-off
--------

``signoff run`` with ``signoff/cmmb_sync.toml``, its files pointed at this
build, ``-j 6``:

The run took 90 minutes (drc alone 5,426 s) and ended with
``SIGNOFF FAIL dirty (not signed off): 17 passed``:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Check
     - Result
     - Items, and the first miss
   * - lock
     - PASS
     - 1 of 1 items passed, 0 s
   * - design
     - PASS
     - 14 of 14 items passed, 4 s
   * - size
     - PASS
     - 2 of 2 items passed, 23 s
   * - structure
     - PASS
     - 7 of 7 items passed, 52 s
   * - crossings
     - PASS
     - 13 of 13 items passed, 452 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 65 s
   * - rtl
     - FAIL
     - 4 of 6 items passed, 1957 s. registers: 480 of 8626 registers' next states differ from the RTL: u_decoder.u_decoder.u_check_state.record[0], ...
   * - gatesim
     - ERROR
     - 0 of 2 items passed, 50 s. synth/build: the synth netlist lacks the RTL's ports smp_i, smp_q, fft_i, fft_q, est_timing and 9 more
   * - bench
     - PASS
     - 15 of 15 items passed, 222 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 283 s
   * - mutants
     - PASS
     - 2 of 2 items passed, 1097 s
   * - placement
     - PASS
     - 4 of 4 items passed, 1274 s
   * - macros
     - PASS
     - 7 of 7 items passed, 978 s
   * - grid
     - PASS
     - 7 of 7 items passed, 924 s
   * - routing
     - FAIL
     - 4 of 20 items passed, 1590 s. rules/Cut_Short/via2: 22 in /var/cache/kintore-sync/build/signoff/dirty/routing/violations.txt: _15668_ and net16812 at 1482.350 1000.500 um, ...
   * - antenna
     - FAIL
     - 0 of 1 items passed, 564 s. nets: 2324 nets break an antenna rule: clk_sample_root on met3 at clkbuf_0_clk_sample_root/A (ratio 1679.39, at most 400.00), _01129_ on met1 at ...
   * - power
     - ERROR
     - 0 of 1 items passed, 761 s. run: the final netlist lacks the RTL's ports smp_i, smp_q, fft_i, fft_q, est_timing and 9 more
   * - ir
     - ERROR
     - 0 of 1 items passed, 761 s. run: the final netlist lacks the RTL's ports smp_i, smp_q, fft_i, fft_q, est_timing and 9 more
   * - drc
     - FAIL
     - 3 of 21 items passed, 5426 s. rule/ct.2: 14 of 'ct.2 : min. mcon spacing : 0.19um' at (2680.31, 1190.00) in cmmb_sync, (1337.45, 1614.32) in cmmb_sync, (890.79, 1973.02) in ...
   * - lvs
     - FAIL
     - 8 of 10 items passed, 2670 s. macro/sky130_sram_2kbyte_1rw1r_32x512_8: 49902 faults at the macro's edge: a wire touches its inner met1 at (1742.32, 348.50), a wire touches its ...
   * - corners
     - PASS
     - 21 of 21 items passed, 1236 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 1119 s
   * - slack
     - FAIL
     - 95 of 111 items passed, 1160 s. setup/func/ss_100C_1v60: -0.84608 ns (at least 0), u_decoder.u_decoder.write_edge[2]$_DFFE_PN0P_/Q to ...
   * - clocks
     - FAIL
     - 47 of 49 items passed, 1738 s. port_skew/shift/ss_100C_1v60/clk_shift: 2.3466 ns (at most 1.2), u_ring.out_position[1]$_DFF_PN1_/CLK at 1.948, mean 4.295; 69 of 384 port ...
   * - electrical
     - FAIL
     - 16 of 46 items passed, 1148 s. slew/func/ss_100C_1v60: 8174 pins over; worst u_sample.u_correlator.u_sync_ram.g1/A 16.63 ns (at most 1), u_sample_control.u_gate.u_cell/SCE 16.63 ...
   * - sdc
     - FAIL
     - 46 of 54 items passed, 1741 s. input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: set_input_delay lacks -min -fall and -min -rise
   * - constrained
     - PASS
     - 40 of 40 items passed, 1738 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 1737 s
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
     - ERROR
     - 0 of 1 items passed, 0 s. run: runs/signoff.csv has no row for dirty: run once with --record, and commit it
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed

The run was made without ``--record``, so the record check has no row in
``runs/signoff.csv``; the next full run must add one. Its figures include
setup slack -0.846 ns, hold slack -0.120 ns (the shift mode's scan output),
cell area 588,680 um2 and 6.10 m of wire.

Two faults of the flow showed up here. Gate simulation, power and IR drop
could not start, because the netlists carried each bus port as escaped
single bits (``\smp_i[0]``), which Yosys's ``splitnets -ports`` wrote. The
synthesis script now keeps the ports as buses. Antennas: 2,324 nets break
the rule, among them the clock port's net to the tree's first buffer (ratio
1,679 on met3 against 400). The trial stage repairs no antennas; the clean
path through ``route-global`` does.

The rtl check compares the final netlist with the RTL. Its points list shows
registers that synthesis merged (the sync RAM's four byte lanes of write
data, parts of the correlator's history and the posterior write data) as
unmatched, and 136 check-state record bits and 48 pilot score bits whose next
states differ in its random runs. Whether those differences come only from
the merged registers has not been settled; the synthesis script does not yet
keep equal registers apart. Equivalence with the synthesized netlist passes.

The slew misses (8,174 pins at ss) start at ``scan_mode``, whose net reaches
the clock gates and RAM wrappers unbuffered with 16.6 ns of slew, because the
functional mode holds it by case analysis and repair then leaves it alone.
Placement now repairs ``scan_mode`` and ``scan_en`` with the case analysis
lifted. The setup misses are the decoder's (52 endpoints, -0.846 ns) and one
pilot-search path (-0.170 ns); a removal miss of 13 ps and a hold miss of
4 ps at ff are left from the unrepaired route. Shift mode misses the port
skew at its port registers (2.35 ns against 1.2 at ss), and the functional
modes lack minimum delays on the scan ports.

LVS finds 1,380 shorts and 49,902 faults where wires touch a RAM's inner
met1: the trial route followed global-route guides laid over the RAMs, where
the detailed router then left wires. Both belong to the trial route and go
with the overflow.
