# cmmb_sync

cmmb_sync is the beacon synchronizer and control-channel decoder of a CMMB
mobile TV receiver, in sky130 (sky130_fd_sc_hd cells and ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros). In the 80 MHz sample domain it
correlates the two sync copies of each beacon for symbol timing and
fractional carrier offset, and scores the continual pilots of the first
OFDM symbol for the integer offset. In the 75 MHz decoder domain it reads
each slot from the chip's slot buffer and decodes its fifteen rate-1/2
9,216-bit LDPC codewords with a layered min-sum decoder of eight check-node
units. A 10 MHz register ring configures both. Both fast domains stop and
restart through a clock-gate handshake with the power manager. The outline
is an L, a 3:2 rectangle less its north-east quarter.

![Final layout](doc/images/routed.png)

The picture is the final layout of run 19, which is release 1.0's layout
with the shift-mode round's 6 hold buffers (`flow/scripts/backend_picture.tcl`,
then `make readme-picture`).
The RAMs are pink and the notch is blue.

**Status: not signed off.** Release 1.0 is commit 7ef1aab. Its release run
(run 18: `make signoff THREADS=12` in a clean clone with an empty build
folder) ended SIGNOFF OPEN (not signed off): 28 checks passed, DRC and LVS
among them, with antenna, slack and electrical open on their pending rows.
The project's own checks (scan shift, four-state reset, clock trees,
floorplan, views read-back and their bad inputs) all pass.

After the release, the flow at 65fea02 adds a second ECO round in the scan
shift mode. Run 19 (`make signoff THREADS=12` of 65fea02, resumed from run
18's build, whose stages through the functional ECO round it kept since
their inputs had not changed; not a release run) closed shift-mode hold:
sign-off's slack check passes all 111 items, worst hold +0.051 ns. Its verdict
at 65fea02 was SIGNOFF FAIL on two checks that only that commit's
bookkeeping failed: the hold row, which no longer fails, and the views,
which were still run 17's. ebae581 commits run 19's views and picture and
drops the row, and `signoff run --only rebuilt,slack` on run 19's build then
passes 4 of 4 and 111 of 111 items. Antenna and electrical stay open, and
DRC, LVS and every other check pass (run 19's record).

Open, each in the pending list (`signoff/pending`) with its figure and
cause; shift-mode hold is in release 1.0's pending list only:

- Antennas: 2 nets over the ratio (posterior RAM 1's `write_data[5]` on
  met1, ratio 561.6 against 400; one met3 net at 5,163.6 against 5,047.3).
  They are left by the routing stage's last antenna round; the ECO round
  repairs antennas only on nets that it reroutes, and a trial that repaired
  every net went from 2 nets to 1 and back to 2 (run 17).
- Slew: 95 pins over the 1.0 ns limit at ss (worst 2.04 ns) and 57 at tt,
  on 8 nets whose drivers are already among the largest cells, five of
  them with antenna diodes along the wire. The ECO round's resizer judges its
  repairs on wire load models (`EST-0027`) and sees 12 of the violations;
  repair on global-route estimates stopped with `RSZ-0074` (run 17).
- Shift-mode hold, open at release 1.0 only: one endpoint at ff, -0.009 ns
  (a ring port register to `u_sample_bridge.reg_wdata[6]`). The flow's
  shift-mode ECO round (65fea02) took it to +0.042 ns by the flow's
  extraction with 6 hold buffers, and run 19's sign-off passes it.
- Reset assertion to the `sb_`, `byte_` and `est_` outputs (second review,
  case 4): the block's share of the path is 4.5 to 6.5 ns against the 0.23
  to 1.73 ns that the port budgets leave (trial constraints on run 12's
  layout, up to -6.2 ns at ss), so the split between chip and block is open
  and the paths are not timed in the constraints.

Three mutants survive the top-level bench, which is all that sign-off's
mutant check runs; the mutant score meets its bars. Each now has a committed
test that catches it: the decoder unit testbench catches two, and the
divider unit testbench the third, a quotient bit forced at the start of a
division, which the ten shifting steps push out before any port of the top
level reads it (Verification, Known misses). Its pending row is gone.

The decoder's clock tree, open until run 15 (4.454 ns of insertion delay and
1.586 ns of skew), now meets 3.5 and 0.6 ns on the final layout (3.425 and
0.565 ns), since each satellite chain takes its L path outside the channel
between the RAM rows (be72d2a, runs 16 and 17).

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty. Run 18 is
the release run of 7ef1aab, whose flow is be72d2a's; run 17 built the same
flow at the same thread count and gave the same figures at every stage
(run 17's record). Flow figures are the flow's own extraction
(OpenRCX) after the ECO round. RTL-level figures come from the bench on the
frozen RTL (adc782c).

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Outline (locked goal) | die area at most 10,060,000 um2 | 10,058,000 um2, the L in a 3,884.24 x 2,589.44 um box; goals check passes | run 18, 7ef1aab |
| Starting utilization on the L | 46% | 46.84% at the start and 47.65% with repair buffers (floorplan check on the final layout) | run 18, 7ef1aab |
| Cells | about 38,000; the limits give 76,000, which sign-off allows 1.5 times | 57,600 after synthesis (9,449 flops); 72,992 on the final layout, 7,751 of them antenna diodes; size check passes | run 18, 7ef1aab |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | bench workload, adc782c |
| Estimate latency | 40 sample cycles | 33 | bench workload and edge, adc782c |
| Restart after the clock returns | 16 cycles | 3 | bench workload, adc782c |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | bench workload, adc782c |
| Line and branch coverage | 90% each | 99.43% and 98.58%; coverage check passes | run 18, 7ef1aab |
| Mutants, all and control | 85% and 70% | 90.0% and 100%; three survive the top bench, the decoder unit testbench catches two of them and the divider unit testbench the third | run 18, 7ef1aab; `make check-decoder`, `make check-divider-bad` |
| Global route overflow | 0 | 0 | run 18, 7ef1aab |
| Setup at ss, extracted by the flow, 5% OCV | 12.5, 13.333 and 100 ns | +2.323 ns sample, +1.100 ns decoder, +39.145 ns ring (estimate) | run 18, 7ef1aab |
| Hold at ff, extracted by the flow, 50 ps uncertainty | 0 ns | +0.051 ns sample, +0.059 ns decoder, +0.171 ns ring (estimate) | run 18, 7ef1aab |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | 3.291 ns sample, 3.425 ns decoder, 2.600 ns ring at ss (tree check on the flow's extraction) (estimate) | run 18, 7ef1aab |
| Clock skew per domain | 0.6 ns | 0.358 ns sample, 0.565 ns decoder, 0.079 ns ring at ss (estimate) | run 18, 7ef1aab |
| Reset release at every flop | 6 ns | 3.601 ns sample, 4.569 ns decoder, 0.709 ns ring (estimate) | run 18, 7ef1aab |
| Detailed route | no violation | 0 router violations | run 18, 7ef1aab |
| Antennas | none | 2 nets over the ratio (open) | run 18, 7ef1aab |
| Slew and capacitance | Liberty and SDC | 95 pins over the 1.0 ns slew limit at ss and 57 at tt, none at ff (open); no capacitance miss | run 18, 7ef1aab |
| Setup, hold, recovery and removal, every mode and corner (sign-off) | met | 110 of 111 items pass; shift-mode hold misses at one endpoint at ff by 0.009 ns. With the shift-mode ECO round: 111 of 111 pass, worst hold +0.051 ns | run 18, 7ef1aab; run 19, 65fea02 |
| Port registers within 0.5 ns of the domain's mean clock arrival (sign-off clocks check) | 0.5 ns | 49 of 49 items pass | run 18, 7ef1aab |
| IR drop, power (sign-off) | requirements' limits | ir and power checks pass; 136.1 mW at ss on the workload, 85.8 mW of it the RAMs (estimate) | run 18, 7ef1aab |
| DRC, LVS | clean | drc 3 of 3 items (236 KLayout rules, 0 markers; density not checked by it) and lvs 10 of 10 items pass | run 18, 7ef1aab |
| Design faults (sign-off faults check) | each caught | 3 of 3 | run 18, 7ef1aab |
| Full sign-off run | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 28 checks passed, antenna, slack and electrical open on their pending rows | run 18, 7ef1aab |

## Building and handing off

    make signoff THREADS=12    # flow to GDS, views, sign-off and the project's own checks
    make views                 # hand-off views of the final database into build/cmmb_sync/views/
    make insertion-report      # each root's insertion delay at ss and ff
    make ci                    # the test command that CI runs

`make signoff` runs synthesis, floorplan, power grid, placement, scan,
clock trees, global and detailed routing, finishing, the functional and
the shift-mode ECO rounds, the views and the layout picture, each stage restarting from its own checkpoint
when the content of its inputs changes. It then runs `signoff run
signoff/cmmb_sync.toml --record` and the project's own checks (scan shift,
four-state reset, clock trees, floorplan, views read-back, and their
bad-input targets, each of which must fail), and fails where any part fails.
From an empty build folder it took 2 hours 18 minutes at 12 threads in run 18.

The hand-off views are described in the integration notes (Deliverable
views): GDS, a LEF abstract whose OVERLAP outline is the L, a
Liberty timing model for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
the logical netlist and the one that LVS reads, SPEF for each corner and SDC
for each of the five modes. The LEF and the three Liberty files are
committed in `views/` (generated by `flow/scripts/views.tcl`, copied by
`make views-commit`); sign-off's rebuilt check holds them equal to each new
build. The integration notes also give the clocks, port budgets, pin map,
resets, stop and restart protocol, supplies and the notch.

## Release 1.0

Release 1.0 is commit 7ef1aab, the closure flow of be72d2a with the views,
pending list and layout picture of its build. Its release run is run 18:
`make signoff THREADS=12` in a clean clone of 7ef1aab with an empty build
folder, recorded with `--record` (runs/signoff.csv and run 18's record). It
ended SIGNOFF OPEN (not signed off): 28 checks passed, antenna, slack and electrical open on their pending rows, so `signoff run --release` was not run: the design is
not signed off.

Passed in that run: lock, rebuilt (the committed views equal the build), design, size, structure, bench, equiv, coverage, gatesim, mutants, grid, crossings, macros, power, placement, parasitics, rtl, corners, ir, clocks, constrained, exceptions, sdc, routing, lvs, drc, goals and faults. The project's own
checks (scan shift, four-state reset, clock trees, floorplan, views read-back and their bad inputs) all pass.

Open at the release: antennas (2 nets), slew (95 pins at ss), shift-mode
hold (one endpoint, -0.009 ns at ff), reset assertion to the outputs, and
the three surviving mutants, as listed at the top. The LEF's OVERLAP
outline shows the notch as outside the block, but no chip placer has been
run on it (design review DR21). After 7ef1aab, 65fea02 adds the shift-mode
ECO round, and ebae581 commits run 19's views and picture and drops the
shift-mode hold row; the other commits change records and documents.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the models' self-tests, `signoff run signoff/cmmb_sync.toml --only
lock,design,bench,coverage,mutants`, the four-state reset run (and the same
run on a copy of the RTL with one reset removed, which must fail), the
decoder unit testbench (and the same runs with one expected bit inverted,
which must fail), the divider unit testbench (and the same bench on a copy of
the divider with a quotient bit forced at start, which passes only when the
bench fails there), the flow through global placement with the floorplan check
(and the same check on a wrong floorplan, which must fail), and `signoff run
--early` on the placed database. It ends with a line `ci: N passed, M failed`.

Other targets: `make place` (synthesis to detailed placement), `make
place-report` (congestion and pictures), `make backend` (scan, clock trees,
routing, finish, ECO, views and the layout picture), `make check-xprop`,
`make check-tree`, `make check-scan`, `make check-decoder`, `make
check-divider`, `make check-views`, and the bad-input targets `make
check-xprop-bad`, `make check-scan-bad`, `make check-tree-bad`, `make
check-decoder-bad` and `make check-views-bad`, each of which must fail.
`make check-divider-bad` passes only when the divider bench fails on its
bad input.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick and
Python 3.11, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros
under `$PDK_ROOT`. `.ci/run` installs what Debian packages it needs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; generated ROMs name their generator |
| `model/` | bit-exact reference models |
| `tools/` | generators of the LDPC code table and the pilot table |
| `tb/`, `tests/` | top-level testbench, its cases and their generator |
| `constraints/` | SDC for the five modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make fragments |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the specification (plan, interface, units), integration notes, review, test plan |
| `runs/` | run table and records |

## What is open

The pending list (`signoff/pending`) names each open item with its figure
and cause, and the status at the top of this file lists them. The RTL is
frozen at adc782c. After the freeze an RTL change needs a reason from a
report, a review or a failing test, written in its commit.
