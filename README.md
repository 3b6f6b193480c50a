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

![Routed design](doc/images/routed.png)

The picture is the routed layout of run 11 (`make picture`, then `make
readme-picture`). The RAMs are pink and the notch is blue.

**Status: not signed off.** The RTL is frozen at adc782c. The committed flow
runs from synthesis to a routed GDS with no global-route overflow, no
detailed-router violation and two antenna nets (run 11). `make signoff` runs
the flow, the sign-off command and the project's own checks, but on run 11 it
stopped in the ECO round's second routing round (DRT-0352, congested guides),
so the sign-off run judged the layout as the finishing stage wrote it.
The full sign-off run on that layout (runs/11) gives SIGNOFF FAIL with 25
checks passed: DRC, LVS, routing, slack in every mode and corner, sdc, gate
simulation, crossings, equivalence, power and IR drop pass. It fails on two
antenna nets, on slew at antenna diodes and one capacitance miss, on seven
clock pins of one leaf net at the typical corner, and on the rtl check. The
decoder's clock tree misses its insertion delay and skew targets.

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty. Run 11 is
the committed flow of 9bb8d4a through the tree and of b40ac25 from global
route on (the commits between change only global route and the ECO round);
RTL-level figures come from the bench on the frozen RTL. CI passed on
b40ac25; later commits change only records and documents.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Starting utilization on the L | 46% | 45.93% at the floorplan, 46.64% with the RAM pin buffers and scan, 47.34% on the final layout | run 11 |
| Cells | planned 38,000, ceiling 76,000 | 57,636 after synthesis, 58,033 after the scan swap; 75,685 placed on the final layout, 10,868 of them antenna diodes | run 11 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | bench workload, adc782c |
| Estimate latency | 40 sample cycles | 33 | bench workload and edge, adc782c |
| Restart after the clock returns | 16 cycles | 3 | bench workload, adc782c |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | bench workload, adc782c |
| Line and branch coverage | 90% each | 99.43% and 98.58% | sign-off run of run 11, adc782c |
| Mutants, all and control | 85% and 70% | 90.0% and 100% | sign-off run of run 11, adc782c |
| Global route overflow | 0 | 0 before and after repair | run 11 |
| Setup at ss with OCV, global route | 12.5, 13.333 and 100 ns | +0.631 ns sample, +0.003 ns decoder, +37.716 ns ring (estimate) | run 11 |
| Setup at ss, extracted by the flow (OpenRCX), 5% OCV | 12.5, 13.333 and 100 ns | +1.642 ns sample, +0.422 ns decoder, +38.500 ns ring (estimate) | run 11 |
| Hold at ff, extracted by the flow, 50 ps uncertainty | 0 ns | +0.005 ns sample, +0.057 ns decoder, +0.173 ns ring (estimate) | run 11 |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | final layout, extracted: 3.303 ns sample, 4.032 ns decoder (missed), 3.056 ns ring (estimate) | run 11 |
| Clock skew per domain | 0.6 ns | final layout, extracted: 0.433 ns sample, 0.696 ns decoder (missed), 0.089 ns ring (estimate) | run 11 |
| Reset release at every flop | 6 ns | final layout, extracted: 3.858 ns sample, 3.738 ns decoder, 0.679 ns ring (estimate) | run 11 |
| Scan chains shift | every flop | 9,345 of 9,345 flops on 8 chains, shift passes | run 11 |
| Detailed route | no violation | 0 router violations | run 11 |
| Setup, hold, recovery and removal, every mode and corner (sign-off) | met | slack check passes, 111 of 111 items; +0.423 ns setup, +0.013 ns hold (estimate) | run 11 |
| Static IR drop per rail | 3% | ir check passes (ideal supplies on the met5 pins) | run 11 |
| LVS, routing | clean | both pass | run 11 |
| DRC | clean | drc check passes, 3 of 3 items | run 11 |
| Antennas | none | 2 nets over the ratio (511.65 and 877.03 against 400, met3) | run 11 |
| Slew and capacitance | Liberty and SDC | 947 pins over the 1.0 ns slew limit at ss, 864 of them antenna diodes on long nets, and 1 over capacitance | run 11 |
| Clock-pin slew at tt (sign-off clocks check) | 150 ps | 299.23 ps on 7 pins of one decoder leaf net | run 11 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed; failed rtl, antenna, clocks, electrical | run 11 |
| `make signoff` from a clean checkout | runs to its end | stops in the ECO round's second routing round (DRT-0352) | run 11 |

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
The design is not signed off. Sign-off fails on antennas, slew and
capacitance, clock-pin slew and the rtl check (runs/11). The decoder's clock tree misses
the 3.5 ns insertion delay and the 0.6 ns skew (4.032 and 0.696 ns in run 11):
in run 10's tree, one buffer of its lowest H-tree level drove seven leaf
buffers across about 670 um at 0.70 ns of slew. The ECO round stops in its second routing round (DRT-0352),
so `make signoff` does not yet run to its end, and the hand-off views have
not run on a routed layout of the committed flow. The rtl check's
differences come from synthesis: `opt_mem_widen` joins the words of some
arrays, so registers are named differently from the RTL, and `wreduce` and
`opt_dff` fold repeated and constant register bits; the synthesis change
that would name them as the RTL does has not been run through the flow.
Timing of reset assertion to the slot-buffer, byte and estimate outputs
(second review, case 4) is open. The LEF of an L-shaped block cannot show
the notch as free (design review DR21).

The RTL is frozen at adc782c. After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit.
