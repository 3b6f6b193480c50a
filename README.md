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

The picture is the final layout of run 20, which is the sign-off run
below (`flow/scripts/backend_picture.tcl`, then `make readme-picture`).
The RAMs are pink and the notch is blue.

**Status: SIGNOFF PASS at ed93c29.** Run 20 is `make signoff THREADS=12` in
a clean clone with an empty build folder. It ended `SIGNOFF PASS cmmb_sync:
31 passed; not applicable: frozen, levels, record` and `make signoff: every
part passed`. Every check of sign-off passed, DRC and LVS among them, and so
did every own check: scan shift, four-state reset, clock trees, floorplan,
views read-back, and their bad inputs. `runs/signoff.csv` is that run's
record.

The flow ran at ca99ffc. The make was stopped once its views were built, so
that ed93c29 could commit them and drop the antenna and electrical pending
rows. It was then started again at ed93c29. Every stage found its inputs
unchanged, and sign-off and the own checks ran (run 20's record). The
commits after ed93c29 change records and documents only.
`signoff run --release` has not been run.

What closed the last sign-off misses was the ECO round (7ae9a13, ca99ffc).
Run 19's 95 slew pins lay on 8 nets with long, detoured routes on met1 and
met2, which the resizer could not see on wire load models. The round now:

- lists the nets over the limit on the extracted wires;
- gives their far loads chains of buf_8 at most 300 um apart;
- moves a RAM pin buffer whose net ran round its RAM to the other end of the
  RAM's edge;
- puts a diode at each gate pin over an antenna ratio on its input;
- repairs antennas while any net breaks the rule, since the router moves
  neighbouring wires.

Sign-off then saw no slew pin over the limit, where run 19 had 95 at ss and
57 at tt; the worst slew at ss is now 0.198 ns. It also saw no antenna net,
where runs 16 to 19 had 2.

Open, in the pending list (`signoff/pending`), as the project's own row
outside sign-off's checks:

- Reset assertion to the `sb_`, `byte_` and `est_` outputs (second review,
  case 4). The paths run through the registers' asynchronous clears, which
  sign-off's timer does not time.
  - A probe on run 20's layout enabled the clear arcs. The paths met the
    constraints' 12.5 ns bound from an input delay of 0 ns, by +0.12 ns for
    `est_timing[16]` and +0.16 ns for `byte_last` at ss.
  - That leaves the chip 0.12 ns to launch `rst_sample_n`, so the split
    between chip and block is open (DR12).
  - Closing it needs three things: a chip share in the integration notes, an
    own check with the clear arcs enabled, and about 0.7 ns less on the
    sample path.
  - Three trials are recorded, and none closes the row:
    - constraints on run 12's layout;
    - the clear-arc probe on run 20's layout;
    - an ECO trial that timed the paths in the round with the arcs enabled.
  - In that ECO trial the arcs also timed the release edge through the
    clears into the datapath (-1.067 ns) and `rst_ring_n` against its
    12.5 ns bound, which setup repair could not meet. It was not kept
    (run 20's record).

Three mutants survive the top-level bench, which is all that sign-off's
mutant check runs; the mutant score meets its bars. Each has a committed
test that catches it:

- the decoder unit testbench catches two;
- the divider unit testbench catches the third, a quotient bit forced at the
  start of a division. The ten shifting steps push that bit out before any
  port of the top level reads it (Verification, Known misses).

The decoder's clock tree, open until run 15 (4.454 ns of insertion delay and
1.586 ns of skew), meets 3.5 and 0.6 ns on the final layout (3.425 and
0.564 ns in run 20), since each satellite chain takes its L path outside the
channel between the RAM rows (be72d2a).

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty. Run 20
is `make signoff THREADS=12` from an empty build folder, with the flow at
ca99ffc and sign-off at ed93c29 (run 20's record). Flow figures are the flow's
own extraction (OpenRCX) after the ECO rounds. RTL-level figures come from
the bench on the frozen RTL (adc782c).

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Outline (locked goal) | die area at most 10,060,000 um2 | 10,058,000 um2, the L in a 3,884.24 x 2,589.44 um box; goals check passes | run 20, ed93c29 |
| Starting utilization on the L | 46% | 46.84% at the start and 47.67% with repair buffers (floorplan check on the final layout) | run 20, ed93c29 |
| Cells | about 38,000; the limits give 76,000, which sign-off allows 1.5 times | 57,600 after synthesis (9,449 flops); 73,116 on the final layout, 7,786 of them antenna diodes; size check passes | run 20, ed93c29 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | bench workload, adc782c |
| Estimate latency | 40 sample cycles | 33 | bench workload and edge, adc782c |
| Restart after the clock returns | 16 cycles | 3 | bench workload, adc782c |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | bench workload, adc782c |
| Line and branch coverage | 90% each | 99.43% and 98.58%; coverage check passes | run 20, ed93c29 |
| Mutants, all and control | 85% and 70% | 90.0% and 100%; three survive the top bench, the decoder unit testbench catches two of them and the divider unit testbench the third | run 20, ed93c29; `make check-decoder`, `make check-divider-bad` |
| Global route overflow | 0 | 0 | run 20, ca99ffc |
| Setup at ss, extracted by the flow, 5% OCV | 12.5, 13.333 and 100 ns | +2.323 ns sample, +1.101 ns decoder, +38.508 ns ring (estimate) | run 20, ca99ffc |
| Hold at ff, extracted by the flow, 50 ps uncertainty | 0 ns | +0.051 ns sample, +0.059 ns decoder, +0.171 ns ring (estimate) | run 20, ca99ffc |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | 3.291 ns sample, 3.425 ns decoder, 2.599 ns ring at ss (tree check on the flow's extraction) (estimate) | run 20, ed93c29 |
| Clock skew per domain | 0.6 ns | 0.358 ns sample, 0.564 ns decoder, 0.079 ns ring at ss (estimate) | run 20, ed93c29 |
| Reset release at every flop | 6 ns | 3.600 ns sample, 4.209 ns decoder, 0.709 ns ring (estimate) | run 20, ed93c29 |
| Detailed route | no violation | 0 router violations | run 20, ca99ffc |
| Antennas | none | 0 nets (antenna check passes); 7,786 diodes, 10.6% of the cells | run 20, ed93c29 |
| Slew and capacitance | Liberty and SDC | 0 pins over in every mode and corner, worst slew 0.198 ns at ss; no capacitance or fanout miss (electrical check, 46 of 46 items) | run 20, ed93c29 |
| Setup, hold, recovery and removal, every mode and corner (sign-off) | met | 111 of 111 items pass; worst setup +1.144 ns (decoder, ss), worst hold +0.049 ns (shift mode, ff) (estimate) | run 20, ed93c29 |
| Port registers within 0.5 ns of the domain's mean clock arrival (sign-off clocks check) | 0.5 ns | 49 of 49 items pass | run 20, ed93c29 |
| IR drop, power (sign-off) | requirements' limits | ir and power checks pass; 0.057% drop on vccd1; 136.1 mW at ss on the workload, 85.8 mW of it the RAMs (estimate) | run 20, ed93c29 |
| DRC, LVS | clean | drc 3 of 3 items (236 KLayout rules, 0 markers; density not checked by it) and lvs 10 of 10 items pass | run 20, ed93c29 |
| Design faults (sign-off faults check) | each caught | 3 of 3 | run 20, ed93c29 |
| Reset assertion to the outputs | port budgets | not timed by sign-off; +0.12 ns (`est_`) and +0.16 ns (`byte_`) against the constraints' 12.5 ns bound from a 0 ns input delay, with clear arcs enabled in a probe; the chip's share is open (pending) | run 20, ed93c29 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed; make signoff: every part passed | run 20, ed93c29 |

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
From an empty build folder it took 2 hours 18 minutes at 12 threads in run 18, and about 2 hours 6 minutes in run 20 (66 minutes of flow and 60 of sign-off and own checks).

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
folder, recorded with `--record` (run 18's record; `runs/signoff.csv` now
holds run 20's figures). It
ended SIGNOFF OPEN (not signed off): 28 checks passed, antenna, slack and electrical open on their pending rows, so `signoff run --release` was not run: release 1.0 is
not signed off.

Passed in that run: lock, rebuilt (the committed views equal the build), design, size, structure, bench, equiv, coverage, gatesim, mutants, grid, crossings, macros, power, placement, parasitics, rtl, corners, ir, clocks, constrained, exceptions, sdc, routing, lvs, drc, goals and faults. The project's own
checks (scan shift, four-state reset, clock trees, floorplan, views read-back and their bad inputs) all pass.

Open at the release were:

- antennas (2 nets);
- slew (95 pins at ss);
- shift-mode hold (one endpoint, -0.009 ns at ff);
- reset assertion to the outputs;
- the quotient mutant, which had no catching test.

The LEF's OVERLAP outline shows the notch as outside the block, but no chip
placer has been run on it (design review DR21).

After 7ef1aab:

- 65fea02 adds the shift-mode ECO round.
- 92ff4b4 adds the divider unit testbench.
- 7ae9a13 and ca99ffc add the ECO round's repeaters, pin buffer move, input
  diodes and antenna rounds on every net.
- ebae581 and ed93c29 commit the views and pictures of runs 19 and 20, and
  drop the pending rows that no longer fail.
- The other commits change records and documents.

The state at ed93c29 (run 20) is SIGNOFF PASS. No release has been cut from
it.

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
