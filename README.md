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

![Placed design](doc/images/placed.png)

The picture is the placed design of run 03 (`make place-report`, reduced by
`make readme-picture`). The RAMs are pink, the notch is blue.

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement are in place and pass CI. Scan stitching, clock trees,
routing, GDS and the full sign-off run are being brought up: their scripts
are in `flow/` (`make backend`), but the first clock tree missed its insertion-delay target
and global route overflowed (run 06), so no routed database exists yet. The RTL is not frozen.

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty.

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
| Clock skew and insertion delay per domain | 0.6 ns, 3.5 ns | missed on the first tree: insertion 4.23 ns sample, 4.54 ns decoder; skew 0.455 and 0.612 ns (estimate) | run 06 |
| Reset release at every flop | 6 ns | 3.39 ns sample, 3.34 ns decoder, first tree (estimate) | run 06 |
| Recovery and removal at both corners | met | placed, ideal clocks: +7.07 ns recovery, +0.08 ns removal | run 05, ae66aa5 |
| Static IR drop per rail | 3% | open | |
| Setup and hold with extracted parasitics, DRC, LVS, antennas | clean | open: no routed database yet | |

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
`make place-report` (congestion and pictures), `make check-xprop`,
`make check-tree`, `make check-scan`.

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

The pending list (`signoff/pending`) names each open item. The clock trees,
reset trees, scan chains, routing and the full sign-off run are not on main
yet. Timing of reset assertion to the slot-buffer, byte and estimate outputs
(second review, case 4) is open. The LEF of an L-shaped block cannot show the
notch as free (design review DR21).
