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

The picture is the routed layout of run 12 as the finishing stage wrote it
(`flow/scripts/backend_picture.tcl` on that database, then `make
readme-picture`). The RAMs are pink and the notch
is blue.

**Status: not signed off.** The RTL is frozen at adc782c. The committed flow
runs from synthesis to a routed GDS with no global-route overflow, no
detailed-router violation and three antenna nets (run 12, `make signoff` from
a clean checkout). The full sign-off run on the layout that the finishing
stage wrote (runs/12) passes DRC, LVS, routing, rtl, clocks, sdc,
gate simulation, crossings, equivalence, power and IR drop, and setup in
every mode and corner. It fails on three antenna nets, on slew at antenna
diodes with two capacitance misses, and on hold in shift mode at ports into
the decoder, whose clock tree misses its insertion delay and skew targets.
The ECO round now runs to its end, but its layout is worse than the one it
starts from. `make signoff` ran to its end from the clean checkout in run 12
and failed where its checks fail: sign-off on the ECO round's layout gives
SIGNOFF FAIL on the same three checks, and the tree check fails.

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty. Run 12 is
the committed flow of da584d9 (synthesis, floorplan and power grid from the
clean checkout at 42b9233, whose later commits leave their inputs alone);
its sign-off run judged the layout as the finishing stage wrote it.
RTL-level figures come from the bench on the frozen RTL. CI passed on
da584d9 with the pending list of 3e15bb0; the later commits change only
records and documents.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Starting utilization on the L | 46% | 45.93% at the floorplan, 46.65% with the RAM pin buffers and scan, 47.37% on the final layout | run 12 |
| Cells | about 38,000; the limits give 76,000, which sign-off allows 1.5 times | 57,610 after synthesis (9,449 flops); 74,570 placed on the final layout, 9,517 of them antenna diodes; sign-off's size check counts 57,567, buffers and ties aside (at most 114,000) | run 12 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | bench workload, adc782c |
| Estimate latency | 40 sample cycles | 33 | bench workload and edge, adc782c |
| Restart after the clock returns | 16 cycles | 3 | bench workload, adc782c |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | bench workload, adc782c |
| Line and branch coverage | 90% each | 99.43% and 98.58% | sign-off run of run 12, adc782c |
| Mutants, all and control | 85% and 70% | 90.0% and 100%; three survivors | sign-off run of run 12, adc782c |
| Global route overflow | 0 | 0 before and after repair | run 12 |
| Setup at ss with OCV, global route | 12.5, 13.333 and 100 ns | +1.088 ns sample, +0.602 ns decoder, +38.475 ns ring (estimate) | run 12 |
| Setup at ss, extracted by the flow (OpenRCX), 5% OCV | 12.5, 13.333 and 100 ns | +2.125 ns sample, +0.711 ns decoder, +38.893 ns ring (estimate) | run 12 |
| Hold at ff, extracted by the flow, 50 ps uncertainty | 0 ns | +0.027 ns sample, +0.061 ns decoder, +0.172 ns ring (estimate) | run 12 |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | final layout, extracted: 3.271 ns sample, 4.813 ns decoder (missed), 3.454 ns ring (estimate) | run 12 |
| Clock skew per domain | 0.6 ns | final layout, extracted: 0.349 ns sample, 0.879 ns decoder (missed), 0.075 ns ring (estimate) | run 12 |
| Reset release at every flop | 6 ns | final layout, extracted: 3.721 ns sample, 3.510 ns decoder, 0.715 ns ring (estimate) | run 12 |
| Scan chains shift | every flop | 9,449 of 9,449 flops on 8 chains, shift passes | run 12 |
| Detailed route | no violation | 0 router violations | run 12 |
| Setup, hold, recovery and removal, every mode and corner (sign-off) | met | slack check: 108 of 111 items pass; hold in shift mode misses at up to 110 endpoints (worst -0.130 ns at ss) | run 12 |
| Static IR drop per rail | 3% | ir check passes (ideal supplies on the met5 pins) | run 12 |
| LVS, routing | clean | both pass | run 12 |
| DRC | clean | drc check passes, 3 of 3 items | run 12 |
| Antennas | none | 3 nets over the ratio (549.28, 960.59 and 1094.44 against 400, met1) | run 12 |
| Slew and capacitance | Liberty and SDC | 1,360 pins over the 1.0 ns slew limit at ss, 1,286 of them antenna diodes, and 2 over capacitance | run 12 |
| Clock-pin slew at tt (sign-off clocks check) | 150 ps | clocks check passes, 49 of 49 items | run 12 |
| RTL against the final netlist (sign-off rtl check) | proved | rtl check passes, 6 of 6 items | run 12 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; failed antenna, slack, electrical | run 12 |
| `make signoff` from a clean checkout | runs to its end | runs to its end in 3 h 43 min at 12 threads and ends `make signoff: FAILED`: SIGNOFF FAIL on the ECO round's layout (26 passed; antenna, slack, electrical), and the tree check fails on the decoder (4.798 and 0.849 ns) and the ring (3.530 ns) | run 12 |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the models' self-tests, `signoff run signoff/cmmb_sync.toml --only
lock,design,bench,coverage,mutants`, the four-state reset run (and the same
run on a copy of the RTL with one reset removed, which must fail), the
decoder unit testbench (and the same runs with one expected bit inverted,
which must fail), the flow through global placement with the floorplan check
(and the same check on a wrong floorplan, which must fail), and `signoff run
--early` on the placed database. It ends with a line `ci: N passed, M failed`.

Other targets: `make place` (synthesis to detailed placement, each stage
restarting from its own checkpoint when the content of its inputs changes),
`make place-report` (congestion and pictures), `make backend` (scan, clock
trees, routing, finish, ECO, views and the layout picture), `make signoff`
(all of that, then `signoff run signoff/cmmb_sync.toml` and the project's own
checks; it fails where any part fails and runs outside CI), `make
check-xprop`, `make check-tree`, `make check-scan`, `make check-decoder`, and
the bad-input targets `make check-xprop-bad`, `make check-scan-bad`, `make
check-tree-bad` and `make check-decoder-bad`, each of which must fail.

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
The design is not signed off. Sign-off fails on antennas, on slew and
capacitance, and on hold in shift mode (runs/12). The decoder's clock tree
misses the 3.5 ns insertion delay and the 0.6 ns skew (4.813 and 0.879 ns in
run 12). The new netlist's placement spreads the decoder's registers over
the whole length of the RAM rows, and the tree builder roots its H-tree in
the middle of that box, far from the root gate, with one level driving up
to 22 leaves. The hold misses in shift mode at the ports are most likely
a result of that late decoder clock (run 11, with the decoder 0.8 ns
earlier, met hold there). A tree with the far registers fed by buffer chains of
their own reached 3.614 and 0.550 ns on placement parasitics in a trial, but
it has not been routed and is not in the flow.

The ECO round runs to its end, but in run 12 it made the layout worse: a new
global route of the whole block overflowed beside the sample RAM's output
pins, so the round ran one routing round only, and its antenna repair left 34
nets, 22 capacitance misses and 12,284 diodes (77,447 cells) for 319 slew
misses. Its layout was not the one signed off. Most slew misses are antenna
diodes stacked on long nets. Buffering every wire over 400 um, tried in run
12, made global route overflow instead (runs/12). Three mutants survive the
top-level bench, which is all that sign-off's mutant check runs. The decoder
unit testbench (`make check-decoder`) catches two of them with made-up code
tables, and the third, a forced quotient bit, is shifted out before any port
reads it (Verification, Known misses). Timing of reset assertion to the slot-buffer, byte and estimate
outputs (second review, case 4) is open. The LEF of an L-shaped block cannot
show the notch as free (design review DR21).

The RTL is frozen at adc782c. After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit.
