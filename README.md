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

![Trial-routed design](doc/images/routed.png)

The picture is the trial route of run 08 (`make route-trial`, then the
picture script of `make picture` and `make readme-picture`). The RAMs are
pink and the notch is blue. The layout still holds 40,973 router violations.

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement are in place and pass CI. The back-end stages (scan, clock
trees, routing, finish, ECO, views) run from `make backend`, and `make
signoff` runs them, the sign-off command and the project's own checks. Global
route still overflows (29,372 in run 07, where nets cross the RAM rows), so
no clean routed database exists and `make signoff` stops at global route. A
trial route through the overflow (run 08) gave the first full sign-off run:
the function, crossing, equivalence with the synthesized netlist, grid,
macro and placement checks pass, and timing, electrical, routing, antenna,
DRC and LVS checks fail on that layout. The clock trees miss their
insertion-delay target. The RTL is not frozen.

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty. Runs 07
and 08 ran the flow of commit 05f90ec with each variant's changes, which
e6d178b and its successors commit; run 08 is the trial route of run 07's
variant C.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Sample clock, setup at ss with OCV | 12.5 ns | +2.389 ns WNS, placed, ideal clocks | run 05, ae66aa5 |
| Decoder clock, setup at ss with OCV | 13.333 ns | +1.864 ns WNS, placed, ideal clocks (estimate) | run 05, ae66aa5 |
| Ring clock, setup at ss | 100 ns | +38.894 ns WNS, placed | run 05, ae66aa5 |
| Hold at ff | 0 ns, 50 ps uncertainty | +0.119 ns, placed, ideal clocks | run 05, ae66aa5 |
| Starting utilization on the L | 46% | 45.92% (46.66% with repair buffers) | run 05, ae66aa5 |
| Cells | planned 38,000, ceiling 76,000 | 57,685 after synthesis | runs 01 and 03, 3843cb9 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | bench workload, adc782c |
| Estimate latency | 40 sample cycles | 33 | bench workload and edge, adc782c |
| Restart after the clock returns | 16 cycles | 3 | bench workload, adc782c |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | bench workload, adc782c |
| Line and branch coverage | 90% each | 99.26% and 98.45% | run 04, 6d52abb |
| Mutants, all and control | 85% and 70% | 86.7% and 100% | run 04, adc782c |
| Clock skew and insertion delay per domain | 0.6 ns, 3.5 ns | missed: insertion 4.43 ns sample, 4.99 ns decoder, 2.10 ns ring; skew 0.738, 0.802 and 0.151 ns (estimate, extracted trial route) | run 08 |
| Reset release at every flop | 6 ns | 3.84 ns sample, 4.05 ns decoder, 0.73 ns ring (estimate, extracted trial route) | run 08 |
| Scan chains shift | every flop | 9,296 of 9,296 flops on 8 chains, shift passes | run 08 |
| Setup after the clock tree, ss with OCV | 12.5 and 13.333 ns | sample +1.113 ns, decoder +1.225 ns (estimate) | run 07, variant E |
| Global route overflow | 0 | 29,372 (met2 23,452) | run 07, variant E |
| Setup and hold, extracted, every mode | 0 ns | trial route: setup -0.846 ns decoder, -0.170 ns sample; hold -4 ps at ff; removal -13 ps (estimate) | run 08 |
| Recovery and removal at both corners | met | placed, ideal clocks: +7.07 ns recovery, +0.08 ns removal | run 05, ae66aa5 |
| Static IR drop per rail | 3% | not run: the netlist's bus ports were escaped bits | run 08 |
| DRC, LVS, antennas | clean | trial route: 40,973 router violations, DRC fails 18 of 21 rules (9,069 m1.2), LVS 1,380 shorts, 2,324 antenna nets | run 08 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL on the trial route, 17 checks passed | run 08 |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the models' self-tests, `signoff run signoff/cmmb_sync.toml --only
lock,design,bench,coverage,mutants`, the four-state reset run (and the same
run on a copy of the RTL with one reset removed, which must fail), the flow
through global placement with the floorplan check (and the same check on a
wrong floorplan, which must fail), and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, M failed`.

Other targets: `make place` (synthesis to detailed placement, each stage
restarting from its own checkpoint when the content of its inputs changes),
`make place-report` (congestion and pictures), `make backend` (scan, clock
trees, routing, finish, ECO, views and the layout picture), `make signoff`
(all of that, then `signoff run signoff/cmmb_sync.toml` and the project's own
checks; it fails where any part fails and runs outside CI), `make
check-xprop`, `make check-tree`, `make check-scan`, and the bad-input targets
`make check-xprop-bad`, `make check-scan-bad` and `make check-tree-bad`, each
of which must fail.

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

The pending list (`signoff/pending`) names each open item with its figure.
Global route overflows, so there is no clean routed database, GDS or full
sign-off run on the committed flow; the first full run (run 08) was on a
trial route. The clock trees miss the 3.5 ns insertion delay in both fast
domains and the 0.6 ns skew. The rtl check finds registers that synthesis
merged, and next states that differ in its random runs, which are not yet
explained. Shift mode misses the port skew, and the scan ports lack minimum
delays in the functional modes. Gate simulation, power and IR drop have not
run, since the netlists of run 08 still carried escaped bit ports (synthesis
now keeps bus ports). Timing of reset assertion to the slot-buffer, byte and
estimate outputs (second review, case 4) is open. The LEF of an L-shaped
block cannot show the notch as free (design review DR21). The RTL is not
frozen.
