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

The picture is the finished layout of run 13 (`flow/scripts/backend_picture.tcl`,
then `make readme-picture`). The RAMs are pink and the notch is blue.

**Status: not signed off.** The RTL is frozen at adc782c. Run 13 (flow at
a9bd201, `make signoff THREADS=12` in a clean clone, resumed twice from its
own checkpoints) routes the block with no global-route overflow, no
detailed-router violation, two antenna nets, 143 slew misses and no
capacitance miss, against three, 1,360 and two in run 12. Its decoder clock
tree, now designed around the root gate with satellite groups for the far
registers, met the targets on placement parasitics (3.317 ns and 0.450 ns)
but not once routed and extracted: 4.306 ns of insertion delay and 1.474 ns
of skew against 3.5 and 0.6 ns. The decoder also misses hold by 0.094 ns at
ff on the finished layout. The ECO round of run 13 stopped with DRT-0352, and the flow now keeps the
finished layout in that case, so sign-off judged run 13's finished layout
(runs/13). It passes rtl, equivalence, gate simulation, crossings, power, IR
drop, routing, sdc and setup in every mode and corner, and fails on
functional and shift-mode hold (worst -0.287 ns at ss, into a check-state
RAM's address) and on the clock skew at one decoder port register, both
from the decoder's late satellite chains, with antennas, slew and the views
open (SIGNOFF FAIL, 26 checks passed, DRC and LVS among them). Reset assertion to the outputs misses
its port budgets by design of the budget split, and release 1.0 is not made
(see What is open).

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only Liberty. Run 13 is
the flow at a9bd201 (runs/13-designed-tree.rst): synthesis to global route
from the empty build folder at 8fee552, detailed route at 23db355 and the
rest at a9bd201, whose changes leave the earlier stages' inputs alone.
Flow figures are the finishing stage's own extraction (OpenRCX).
RTL-level figures come from the bench on the frozen RTL.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Outline (locked goal) | die area at most 10,060,000 um2 | 10,058,000 um2, the L in a 3,884.24 x 2,589.44 um box; goals check passes | run 13 sign-off |
| Starting utilization on the L | 46% | 45.93% at the floorplan, 47.66% on the final layout | run 13 |
| Cells | about 38,000; the limits give 76,000, which sign-off allows 1.5 times | 57,610 after synthesis (9,449 flops); 73,237 placed on the final layout, 7,966 of them antenna diodes | run 13 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | bench workload, adc782c |
| Estimate latency | 40 sample cycles | 33 | bench workload and edge, adc782c |
| Restart after the clock returns | 16 cycles | 3 | bench workload, adc782c |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | bench workload, adc782c |
| Line and branch coverage | 90% each | 99.43% and 98.58% | sign-off run of run 12, adc782c |
| Mutants, all and control | 85% and 70% | 90.0% and 100%; three survive the top bench, and the decoder unit testbench catches two of them | sign-off run of run 12; `make check-decoder` |
| Global route overflow | 0 | 0 before and after repair | run 13 |
| Setup at ss, extracted by the flow, 5% OCV | 12.5, 13.333 and 100 ns | +2.343 ns sample, +1.260 ns decoder, +39.492 ns ring (estimate) | run 13, finished layout |
| Hold at ff, extracted by the flow, 50 ps uncertainty | 0 ns | +0.094 ns sample, -0.094 ns decoder (missed, TNS -2.604 ns), +0.173 ns ring (estimate) | run 13, finished layout |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | 3.276 ns sample, 4.306 ns decoder (missed), 2.651 ns ring (estimate) | run 13, finished layout |
| Clock skew per domain | 0.6 ns | 0.363 ns sample, 1.474 ns decoder (missed), 0.083 ns ring (estimate) | run 13, finished layout |
| Reset release at every flop | 6 ns | 3.546 ns sample, 3.788 ns decoder, 0.711 ns ring (estimate) | run 13, finished layout |
| Detailed route | no violation | 0 router violations | run 13 |
| Antennas | none | 2 nets over the ratio after two routing rounds | run 13 |
| Slew and capacitance | Liberty and SDC | 143 pins over the 1.0 ns slew limit at ss, 105 of them antenna diodes; no capacitance miss | run 13, finished layout |
| Setup, hold, recovery and removal, every mode and corner (sign-off) | met | slack check: 102 of 111 items pass; hold misses in every functional mode and in shift (worst -0.287 ns at ss, -0.094 ns at ff) | run 13, finished layout |
| Port registers within 0.5 ns of the domain's mean clock arrival (sign-off clocks check) | 0.5 ns | 45 of 49 items pass; one decoder port register 0.924 ns late at ss | run 13, finished layout |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; failed slack and clocks; open (pending at the run) antenna, electrical and rebuilt | run 13, finished layout |
| DRC, LVS | clean | drc 3 of 3 and lvs 10 of 10 items pass | run 13, finished layout |
| Design faults (sign-off faults check) | each caught | 3 of 3 | run 13 |

## Building and handing off

    make signoff THREADS=12    # flow to GDS, views, sign-off and the project's own checks
    make views                 # hand-off views of the final database into build/cmmb_sync/views/
    make insertion-report      # each root's insertion delay at ss and ff
    make ci                    # the test command that CI runs

`make signoff` runs synthesis, floorplan, power grid, placement, scan,
clock trees, global and detailed routing, finishing, the ECO round, the
views and the layout picture, each stage restarting from its own checkpoint
when the content of its inputs changes. It then runs `signoff run
signoff/cmmb_sync.toml --record` and the project's own checks (scan shift,
four-state reset, clock trees, floorplan, views read-back, and their
bad-input targets, each of which must fail), and fails where any part fails.
From an empty build folder it takes about four hours at 12 threads.

The hand-off views are described in the integration notes (doc/integration.rst,
Deliverable views): GDS, a LEF abstract whose OVERLAP outline is the L, a
Liberty timing model for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
the logical netlist and the one that LVS reads, SPEF for each corner and SDC
for each of the five modes. The LEF and the three Liberty files are
committed in `views/` (generated by `flow/scripts/views.tcl`, copied by
`make views-commit`); sign-off's rebuilt check holds them equal to each new
build. The integration notes also give the clocks, port budgets, pin map,
resets, stop and restart protocol, supplies and the notch.

## Release 1.0

Release 1.0 is not made. It needs `make signoff` at the release commit from a
clean checkout with an empty build folder, with its record in runs/, and
`signoff run signoff/cmmb_sync.toml --release` if that run gives SIGNOFF
PASS. The LEF and Liberty files in `views/` are run 13's, from its finished layout; `signoff run --only rebuilt` passes 4 of 4 items against them in run 13's build.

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

Other targets: `make place` (synthesis to detailed placement), `make
place-report` (congestion and pictures), `make backend` (scan, clock trees,
routing, finish, ECO, views and the layout picture), `make check-xprop`,
`make check-tree`, `make check-scan`, `make check-decoder`, `make
check-views`, and the bad-input targets `make check-xprop-bad`, `make
check-scan-bad`, `make check-tree-bad`, `make check-decoder-bad` and `make
check-views-bad`, each of which must fail.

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
and cause. The design is not signed off.

- Decoder clock tree: 4.306 ns of insertion delay and 1.474 ns of skew on
  run 13's extracted layout, against 3.5 and 0.6 ns. The satellite chains'
  long hops were routed longer and on more resistive layers than the
  placement estimate that the tree was designed on (one 850 um hop carried
  0.428 pF and took 1.84 ns). The next step is to hold those hops to met3
  and met4 and to judge the tree on global-route parasitics (runs/13).
- Hold: the decoder misses by 0.094 ns at ff on the finished layout, and
  shift-mode hold at the ports followed the late decoder clock in run 12.
  The ECO round repairs functional hold only.
- Antennas and slew: two antenna nets and 143 slew misses (105 at diode
  pins) on the finished layout. The worst non-diode miss is a posterior RAM
  address pin on the core's edge.
- Reset assertion to the `sb_`, `byte_` and `est_` outputs (second review,
  case 4): timed with trial constraints on run 12's layout, it missed the
  port budgets by up to 6.2 ns at ss, because the block's share of the path
  is 4.5 to 6.5 ns; the split between chip and block is open, and the
  constraints are not in the flow.
- Three mutants survive the top-level bench, which is all that sign-off's
  mutant check runs. The decoder unit testbench catches two of them, and the
  third, a forced quotient bit, is shifted out before any port reads it
  (Verification, Known misses).
- The LEF's OVERLAP outline shows the notch as outside the block, but no
  chip placer has been run on it (design review DR21).
- The release run, which renews the views and the sign-off record at the
  release commit, is not made.

The RTL is frozen at adc782c. After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit.
