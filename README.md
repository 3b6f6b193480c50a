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

The picture is the final layout of run 22, main after release 1.1
(`flow/scripts/backend_picture.tcl`, then `make readme-picture`). The RAMs
are pink and the notch is blue.

## Status

**Release 1.1 (48e50f7) is signed off.** Its release run, run 21, is `make
signoff THREADS=12` in a clean clone with an empty build folder, run once
without a stop. It ended `SIGNOFF PASS cmmb_sync: 31 passed; not applicable:
frozen, levels, record` and `make signoff: every part passed`. `signoff run
signoff/cmmb_sync.toml --release` on that build ended `SIGNOFF PASS
cmmb_sync: 32 passed; not applicable: frozen, levels`; it adds the record
check (21 of 21 items) and refused nothing. Open in release 1.1, outside
sign-off's checks: reset assertion to the `sb_`, `byte_` and `est_`
outputs, which left the chip's reset flip-flop 0.12 ns (run 20's probe).

**Main after release 1.1 is not signed off.** Its last signed layout is run
22's (flow at 9552a5d and 6128676, sign-off at 267fb37). It closes reset
assertion at its cause: each fast reset clears its port registers over a
short branch of its own (9552a5d), and `make check-reset-assertion` passes on
run 22's final layout with the chip's 2.5 ns share, the block taking 3.005 ns
of 3.325 to `est_`, 2.889 of 3.533 to `byte_` and 3.538 of 4.833 to `sb_` at
ss. Sign-off's timer does not time these paths (the clear arcs are off), so
the pending row `reset_to_output` starts with `tool:` and names that check.
Run 22 ended
`SIGNOFF FAIL cmmb_sync (not signed off): 29 passed; failed: clocks,
electrical`, on two small misses that stand in the pending list, so that
sign-off reads OPEN on that state: one pin at 1.001 ns of slew against 1.0 ns
at ss, and 9 always-on clock pins at 160 ps against 150 ps at tt.

Run 23 (flow at ed6f022, the ECO round at 41801bf from finish) carries the
fixes for both into the flow. The tree stage now gives far registers leaves
of their own, and the always-on clock pins show 33 to 44 ps at tt on its
estimate; a synchronizer clock stage keeps removal at ff at +0.084 ns. The
ECO round's repeater list takes a wider slew margin. Its detailed router
stalled three times on run 23's layout (774, 612 and 657 violations), each
after a same-session retry for a pin without access point; the round now
starts again in a new session there, and so routed clean, with no slew,
capacitance, antenna or router miss by the flow's extraction. Sign-off has
not run on run 23's layout; release 1.2 is not cut. The integration notes
give run 22's clock figures and the reset table of main.

## Targets and results

The table gives release 1.1's figures, from run 21 unless the row names
another run. Figures marked *estimate* rest on the SRAMs' typical-only
Liberty. Flow figures are the flow's own extraction (OpenRCX) after the ECO
rounds. On main, run 22 gives 3.464, 3.457 and 3.227 ns of insertion delay
and 0.577, 0.522 and 0.135 ns of skew (sample, decoder, ring; estimate),
75,253 cells with 9,388 diodes, and the two sign-off misses of the status.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Outline (locked goal) | die area at most 10,060,000 um2 | 10,058,000 um2, the L in a 3,884.24 x 2,589.44 um box | 21 |
| Starting utilization on the L | 46% | 46.84% at the start, 47.67% with repair buffers | 21 |
| Cells | about 38,000; sign-off allows 1.5 times the limits' 76,000 | 57,600 after synthesis (9,449 flops); 73,116 on the final layout, 7,786 of them antenna diodes | 21 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | 21, bench workload |
| Estimate latency | 40 sample cycles | 33 | 21, bench workload and edge |
| Restart after the clock returns | 16 cycles | 3 | 21, bench workload |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | 21, bench workload |
| Line and branch coverage | 90% each | 99.43% and 98.58% | 21 |
| Mutants, all and control | 85% and 70% | 90.0% and 100% | 21 |
| Setup, hold, recovery and removal, every mode and corner | met | 111 of 111 items; setup +1.144 ns (decoder, ss), hold +0.049 ns (shift, ff) (estimate) | 21 |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | 3.291 sample, 3.425 decoder, 2.599 ring at ss (tree check) (estimate) | 21 |
| Clock skew per domain | 0.6 ns | 0.358 sample, 0.564 decoder, 0.079 ring at ss (estimate) | 21 |
| Reset release at every flop | 6 ns | 3.600 sample, 4.209 decoder, 0.709 ring (estimate) | 21 |
| Port registers within 0.5 ns of the domain's mean clock arrival | 0.5 ns | 49 of 49 items | 21 |
| Slew and capacitance | Liberty and SDC | 46 of 46 items; worst slew 0.198 ns at ss | 21 |
| Antennas | none | 0 nets | 21 |
| IR drop, power | 3% per rail | 0.057% on vccd1; 136.1 mW at ss on the workload, 85.8 mW of it the RAMs (estimate) | 21 |
| DRC, LVS | clean | 0 markers; 10 of 10 LVS items | 21 |
| Design faults | each caught | 3 of 3 | 21 |
| Reset assertion to the outputs | chip 2.5 ns, block 3.325 / 3.533 / 4.833 ns (`est_`, `byte_`, `sb_`) | not timed by sign-off; release 1.1: 6.08 and 5.44 ns in the block (`est_`, `byte_`), open (run 20's probe); main: 3.005 / 2.889 / 3.538 ns, `make check-reset-assertion` passes | run 22 for main |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release`: SIGNOFF PASS, 32 checks (record added) | 21 |

## Building and handing off

    make signoff THREADS=12    # flow to GDS, views, sign-off and the project's own checks
    make views                 # hand-off views into build/cmmb_sync/views/
    make insertion-report      # each root's insertion delay at ss and ff
    make ci                    # the test command that CI runs

`make signoff` runs synthesis, floorplan, power grid, placement, scan, clock
trees, routing, finishing, the functional and shift-mode ECO rounds, the
views and the picture, each stage restarting from its own checkpoint when
the content of its inputs changes. It then runs `signoff run
signoff/cmmb_sync.toml --record` and the project's own checks, and fails
where any part fails. From an empty build folder it took 2 hours 25 minutes
at 12 threads in run 21.

The hand-off views are described in the integration notes (Deliverable
views): GDS, a LEF abstract whose OVERLAP outline is the L, a Liberty model
for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the logical
netlist and the one that LVS reads, SPEF for each corner and SDC for each
of the five modes. The LEF and the three Liberty files are committed in
`views/` (generated by `flow/scripts/views.tcl`, copied by `make
views-commit`). The integration notes also give the clocks, port budgets,
pin map, resets, stop and restart protocol, supplies and the notch.

## Releases

### Release 1.2, not cut

Run 22 builds main's reset split (9552a5d, 6128676, 267fb37) from an empty
build folder and ends SIGNOFF FAIL on the two misses in Status above, so no
`--release` was run and release 1.2 is not cut. Its make was restarted once
from finish, after the ring fix of the ECO round (run 22's record).

### Release 1.1

Release 1.1 is commit 48e50f7, the design of run 20 (flow at ca99ffc) with
its views, picture and records. Its release run is run 21 (run 21's record):

- `make signoff THREADS=12`, clean clone, empty build folder, no stop:
  `SIGNOFF PASS cmmb_sync: 31 passed; not applicable: frozen, levels,
  record` and `make signoff: every part passed`. Every figure equals run
  20's, and `runs/signoff.csv` is unchanged by its `--record`.
- `signoff run signoff/cmmb_sync.toml --release` on that build:
  `SIGNOFF PASS cmmb_sync: 32 passed; not applicable: frozen, levels`.
  It adds the record check (21 of 21 items) and refuses nothing, the
  project's own pending row included.

Signed off: every check of sign-off, DRC and LVS among them, and every own
check (scan shift, four-state reset, clock trees, floorplan, views read-back
and their bad inputs). Open: reset assertion to the outputs (Status above).

### Release 1.0

Release 1.0 is 7ef1aab, built by run 18. It ended SIGNOFF OPEN and is not
signed off: antennas (2 nets), slew (95 pins) and shift-mode hold (-0.009 ns)
were open, and so were reset assertion and a surviving mutant.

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
`make check-tree`, `make check-reset-assertion`, `make check-scan`, `make
check-decoder`, `make check-divider`, `make check-views`, and the bad-input
targets `make check-xprop-bad`, `make check-scan-bad`, `make
check-tree-bad`, `make check-reset-assertion-bad`, `make check-decoder-bad`
and `make check-views-bad`, each of which must fail.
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
and cause, and the status at the top of this file lists them. The RTL was
frozen at adc782c. The reset split (9552a5d) is the one RTL change after the
freeze; its commit gives the report and review case behind it.
