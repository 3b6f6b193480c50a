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

The picture is the routed layout of run 10 (`make picture`, then `make
readme-picture`). The RAMs are pink and the notch is blue.

**Status: not signed off.** The RTL is frozen at adc782c. The committed flow
now runs from synthesis to a routed GDS with no global-route overflow and no
detailed-router violation (run 10), and `make signoff` runs it, the sign-off
command and the project's own checks. The full sign-off run on run 10's layout (runs/10) gives SIGNOFF FAIL. Routing, DRC, LVS, slack in every mode and corner, gate simulation, crossings, equivalence, power and IR drop pass. It fails on antennas (29 nets), slew and capacitance, the clock-pin slew of seven registers, the rtl check, and, at first, the scan ports' budgets in the functional modes, which a second sdc run on the same layout passes. The decoder's clock tree misses its insertion delay and skew targets.

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty. Run 10 is
the committed flow of e00ffe7 from synthesis to global route, and of 2134316
for detailed route and finishing; RTL-level figures come from the bench on
the frozen RTL.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Starting utilization on the L | 46% | 45.93% at the floorplan, 47.24% after global route | run 10 |
| Cells | planned 38,000, ceiling 76,000 | 57,636 after synthesis, 58,033 after the scan swap | run 10 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | bench workload, adc782c |
| Estimate latency | 40 sample cycles | 33 | bench workload and edge, adc782c |
| Restart after the clock returns | 16 cycles | 3 | bench workload, adc782c |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | bench workload, adc782c |
| Line and branch coverage | 90% each | 99.26% and 98.45% | run 04, 6d52abb |
| Mutants, all and control | 85% and 70% | 86.7% and 100% | run 04, adc782c |
| Global route overflow | 0 | 0 | run 10 |
| Setup at ss with OCV, global route | 12.5, 13.333 and 100 ns | +0.400 ns sample, +0.185 ns decoder, +38.187 ns ring (estimate) | run 10 |
| Setup at ss, extracted by the flow (OpenRCX), 5% OCV | 12.5, 13.333 and 100 ns | +1.212 ns sample, +0.511 ns decoder, +38.730 ns ring (estimate) | run 10 |
| Hold at ff, extracted by the flow, 50 ps uncertainty | 0 ns | +0.005 ns sample, +0.026 ns decoder, +0.173 ns ring (estimate) | run 10 |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | final layout, extracted: 3.437 ns sample, 4.082 ns decoder (missed), 2.982 ns ring (estimate) | run 10 |
| Clock skew per domain | 0.6 ns | final layout, extracted: 0.585 ns sample, 0.731 ns decoder (missed), 0.094 ns ring (estimate) | run 10 |
| Reset release at every flop | 6 ns | final layout, extracted: 3.597 ns sample, 3.707 ns decoder, 0.679 ns ring (estimate) | run 10 |
| Scan chains shift | every flop | 9,345 of 9,345 flops on 8 chains, shift passes | run 10 |
| Setup, hold, recovery and removal, every mode and corner (sign-off) | met | slack check passes, 111 of 111 items (estimate) | run 10 |
| Static IR drop per rail | 3% | ir check passes (ideal supplies on the met5 pins) | run 10 |
| LVS, routing | clean | both pass | run 10 |
| DRC | clean | drc check passes, 3 of 3 items | run 10 |
| Antennas | none | 29 nets over the ratio | run 10 |
| Detailed route | no violation | 0 router violations | run 10 |
| Slew and capacitance | Liberty and SDC | 3,901 pins over the 1.0 ns slew limit, most of them antenna diodes on a few nets, and 56 over capacitance; the ECO round that repairs them did not run | run 10 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed; failed rtl, antenna, clocks, electrical and sdc (sdc passes in a second run) | run 10 |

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
The design is not signed off. The decoder's clock tree misses the 3.5 ns
insertion delay and the 0.6 ns skew after four attempts (runs 05 to 10), and
seven of its clock pins exceed 150 ps of slew at the typical corner. The ECO
round stops on a padded placement check (DPL-0033) and the hand-off views did
not run on run 10's layout, so its slew and capacitance misses, at RAM pins
and at antenna diodes on a few long nets, and 29 antenna nets are still in it.
`make signoff` therefore stops at the ECO stage. The rtl check finds next
states that differ from the RTL in its random runs, and registers without a
partner, which keeping equal registers apart in synthesis did not clear. Timing
of reset assertion to the slot-buffer, byte and estimate outputs (second
review, case 4) is open. The LEF of an L-shaped block cannot show the notch as
free (design review DR21).

The RTL is frozen at adc782c. The committed flow
now runs from synthesis to a routed GDS with no global-route overflow and no
detailed-router violation (run 10), and `make signoff` runs it, the sign-off
command and the project's own checks. The full sign-off run on run 10's layout (runs/10) gives SIGNOFF FAIL. Routing, DRC, LVS, slack in every mode and corner, gate simulation, crossings, equivalence, power and IR drop pass. It fails on antennas (29 nets), slew and capacitance, the clock-pin slew of seven registers, the rtl check, and, at first, the scan ports' budgets in the functional modes, which a second sdc run on the same layout passes. The decoder's clock tree misses its insertion delay and skew targets.

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty. Run 10 is
the committed flow of e00ffe7 from synthesis to global route, and of 2134316
for detailed route and finishing; RTL-level figures come from the bench on
the frozen RTL.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Starting utilization on the L | 46% | 45.93% at the floorplan, 47.24% after global route | run 10 |
| Cells | planned 38,000, ceiling 76,000 | 57,636 after synthesis, 58,033 after the scan swap | run 10 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | bench workload, adc782c |
| Estimate latency | 40 sample cycles | 33 | bench workload and edge, adc782c |
| Restart after the clock returns | 16 cycles | 3 | bench workload, adc782c |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | bench workload, adc782c |
| Line and branch coverage | 90% each | 99.26% and 98.45% | run 04, 6d52abb |
| Mutants, all and control | 85% and 70% | 86.7% and 100% | run 04, adc782c |
| Global route overflow | 0 | 0 | run 10 |
| Setup at ss with OCV, global route | 12.5, 13.333 and 100 ns | +0.400 ns sample, +0.185 ns decoder, +38.187 ns ring (estimate) | run 10 |
| Setup at ss, extracted by the flow (OpenRCX), 5% OCV | 12.5, 13.333 and 100 ns | +1.212 ns sample, +0.511 ns decoder, +38.730 ns ring (estimate) | run 10 |
| Hold at ff, extracted by the flow, 50 ps uncertainty | 0 ns | +0.005 ns sample, +0.026 ns decoder, +0.173 ns ring (estimate) | run 10 |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | final layout, extracted: 3.437 ns sample, 4.082 ns decoder (missed), 2.982 ns ring (estimate) | run 10 |
| Clock skew per domain | 0.6 ns | final layout, extracted: 0.585 ns sample, 0.731 ns decoder (missed), 0.094 ns ring (estimate) | run 10 |
| Reset release at every flop | 6 ns | final layout, extracted: 3.597 ns sample, 3.707 ns decoder, 0.679 ns ring (estimate) | run 10 |
| Scan chains shift | every flop | 9,345 of 9,345 flops on 8 chains, shift passes | run 10 |
| Setup, hold, recovery and removal, every mode and corner (sign-off) | met | slack check passes, 111 of 111 items (estimate) | run 10 |
| Static IR drop per rail | 3% | ir check passes (ideal supplies on the met5 pins) | run 10 |
| LVS, routing | clean | both pass | run 10 |
| DRC | clean | drc check passes, 3 of 3 items | run 10 |
| Antennas | none | 29 nets over the ratio | run 10 |
| Detailed route | no violation | 0 router violations | run 10 |
| Slew and capacitance | Liberty and SDC | 3,901 pins over the 1.0 ns slew limit, most of them antenna diodes on a few nets, and 56 over capacitance; the ECO round that repairs them did not run | run 10 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed; failed rtl, antenna, clocks, electrical and sdc (sdc passes in a second run) | run 10 |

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
The decoder's clock tree misses the 3.5 ns insertion delay and
the 0.6 ns skew, after four attempts (runs 05 to 10). The ECO round and the
hand-off views did not run on run 10's layout, so its slew and capacitance
misses, mostly at antenna diodes on a few long nets, are still in it. Timing of
reset assertion to the slot-buffer, byte and estimate outputs (second review,
case 4) is open. The LEF of an L-shaped block cannot show the notch as free
(design review DR21).

The RTL is frozen at adc782c. After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit.
