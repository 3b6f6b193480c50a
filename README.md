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

The picture is the final layout of run 28
(`flow/scripts/backend_picture.tcl`, then `make readme-picture`). The RAMs
are pink and the notch is blue.

## Status

Figures in this section come from run 28 (record: Release run of 1.3),
whose layout is committed with its views at 0be3d36.

Run 28 lays out the two RTL mends that follow release 1.2. A ring reset can
no longer make a fast domain's registers strobe a repeated or torn request
(2f23802, DR28 in the design review). The pilot search now counts the bins
that a stop loses, so it no longer completes a symbol with the next one's
bins (dd6ace3, DR27). Each mend has a test that fails on release 1.2's RTL
and passes on main: `make check-ring-reset` (and `make check-ring-reset-bad`)
and the pilot stop bench (`make check-pilot-stop`, also sign-off's extra
bench). No ECO or metal patch was made for either: the mends are in this new
layout, so no such script exists.

The run is `make backend THREADS=12` in a clean clone of 5409ff2 with an
empty build folder, then the clock skew round and the stages after it again
at 3bb1305, and `make signoff THREADS=12` at 0be3d36 with every stage's
inputs unchanged. The first pass left the decoder's latest registers at
3.513 ns against the 3.5 ns limit, behind an overloaded satellite stage. The
clock skew round now splits such a buffer (Clock skew round in Back end).

It is not signed off. Sign-off ended `SIGNOFF FAIL cmmb_sync (not signed off): 28 passed;
failed: routing, lvs, parasitics`, DRC clean and slack 111 of 111 among the
passes. The three failures have one cause: seven of the clock skew round's 13
delay stages are not joined to their leaves, so `parasitics` (7 nets
without parasitics), `routing` (7 opens) and `lvs` (7 opens) fail. The
delay stages were added in 13cda92 and meet sign-off here for the first
time; their cause is not yet found (run 28's record). The tree figures below
were measured with those seven nets open. CI at 0be3d36 passed (20 of 20
steps). Release 1.2 (c7f2925) stays the signed-off release, and release 1.3
is not cut.

Figures of run 28 against release 1.2 (run 24) and release 1.3's targets,
from sign-off unless named; power and the RAM paths rest on the SRAMs'
typical-only Liberty (estimate):

| Figure | Release 1.2 (run 24) | Run 28 | Release 1.3 target |
|---|---|---|---|
| Cells after synthesis | 57,579 | 38,257 | at most 46,000 |
| Cells on the final layout, diodes among them | 75,657, 9,747 | 46,744, 1,818 | diodes at most 2,000 |
| Cell area | 619,607 um2 | 557,607 um2 (flow) | at most 557,000 um2 (missed by 0.1%) |
| Signal wire met1 / met2 / met3 / met4 | 1.389 / 1.085 / 0.652 / 0.190 m | 1.093 / 0.925 / 0.657 / 0.225 m (router) | |
| Setup (func, ss) / hold (ff) | +0.841 / +0.051 ns | +0.334 / +0.050 ns (flow); sign-off slack 111 of 111 | met |
| Decoder tree at ss, latest / skew | 3.471 / 0.534 ns | 3.481 / 0.547 ns (round's measure, seven nets open) | 50 ps of margin (not met) |
| Sample tree at ss, latest / skew | 3.479 / 0.589 ns | 3.155 / 0.518 ns (round's measure) | 50 ps of margin |
| DRC, LVS | clean | DRC clean (3 of 3); LVS 9 of 10 (7 opens) | clean |

Power was not read: sign-off's power check passed, but the run was stopped
before its report was written.

Open: the seven open delay-stage nets and a sign-off of the mended layout; the
cell area, 607 um2 over release 1.3's target; the decoder's insertion margin
(19 ps on the round's measure, against 50); detailed route's slow fill
removal between its passes (about 15 minutes, with the router's callbacks
on the `decap_8` fill). The pending list is unchanged: its one row,
`reset_to_output`, is the project's own `tool:` row; sign-off 1.6d's timing
scripts were not read again this time.

Release 1.2's status:

**Release 1.2 (c7f2925) is signed off.** Its release run, run 24, is
`make signoff THREADS=12` in a clean clone of 92cf94f with an empty build
folder. Its make was stopped once, at the start of the shift-mode ECO round,
to take in the clock skew round (697fb4a), and then ran on to the end at
90b8544 with every earlier stage finding its inputs unchanged (run 24's
record). It ended `SIGNOFF PASS cmmb_sync: 31 passed; not applicable:
frozen, levels, record` and `make signoff: every part passed`. `signoff run
signoff/cmmb_sync.toml --release` on that build ended `SIGNOFF PASS
cmmb_sync: 32 passed; not applicable: frozen, levels`; it adds the record
check (21 of 21 items) and refused nothing. Figures below come from this run unless the row names another.

Release 1.2 closes reset assertion to the outputs at its cause: each fast
reset clears its port registers over a short branch of its own (9552a5d),
and `make check-reset-assertion` passes on run 24's final layout with the
chip's 2.5 ns share, the block taking 2.938 ns of 3.325 to `est_`, 3.145 of
3.533 to `byte_` and 3.922 of 4.833 to `sb_` at ss. Sign-off's timer does not
time these paths (it leaves the clear arcs off; run 24's sign-off was checked
for it again), so the pending row `reset_to_output` starts with `tool:` and
names that check. It is the one open row, and the project's own: sign-off
does not judge it, and the release bars did not refuse it.

Run 22's two sign-off misses are closed: the tree stage gives far registers
leaves of their own (ed6f022), and the worst clock-path slew at tt is now
128 ps against 150; the ECO round's repeater list takes a 15% margin, and no
pin is over the slew limit. The ECO round's router restarts in a new session
after a pin without access point (41801bf). The clock skew round (697fb4a)
took the sample domain's skew at ss from 0.615 to 0.589 ns against 0.6, by
swapping 8 early leaf buffers for smaller ones on their own sites.

Passing, with little margin, and listed: the sample domain keeps 11 ps of
skew margin and 21 ps of insertion-delay margin (its latest leaves sit behind
a tree buffer that the tree builder placed across the sync RAM from its
loads, which the flow has not moved); four mutants survive sign-off's draw
(86.7% against 85%), as the test plan gives (Verification, Known misses);
the ring bridge's reset synchronizer in the sample domain has the least
removal slack at sign-off, +0.097 ns at ff, and is not under the tree
stage's removal margin.

## Targets and results

The table gives release 1.2's figures, from run 24 unless the row names
another run. Figures marked *estimate* rest on the SRAMs' typical-only
Liberty. Flow figures are the flow's own extraction (OpenRCX) after the ECO
rounds.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Outline (locked goal) | die area at most 10,060,000 um2 | 10,058,000 um2, the L in a 3,884.24 x 2,589.44 um box | 24 |
| Utilization on the L | 46% at the start | 45.98% at the floorplan, 47.82% on the final layout | 24 |
| Cells | about 38,000; sign-off allows 1.5 times the limits' 76,000 | 57,579 after synthesis (9,449 flops); 75,657 on the final layout, 9,747 of them antenna diodes | 24 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | 24, bench workload |
| Estimate latency | 40 sample cycles | 33 | 24, bench workload and edge |
| Restart after the clock returns | 16 cycles | 3 | 24, bench workload |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | 24, bench workload |
| Line and branch coverage | 90% each | 99.43% and 98.72% | 24 |
| Mutants, all and control | 85% and 70% | 86.7% and 100% | 24 |
| Setup, hold, recovery and removal, every mode and corner | met | 111 of 111 items; setup +0.841 ns (`byte_ready` to `byte_last`, func, ss), hold +0.051 ns (shift, ff) (estimate) | 24 |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | 3.479 sample, 3.471 decoder, 3.268 ring at ss (tree check) (estimate) | 24 |
| Clock skew per domain | 0.6 ns | 0.589 sample, 0.534 decoder, 0.134 ring at ss (tree check, after the clock skew round) (estimate) | 24 |
| Reset release at every flop | 6 ns | 4.137 sample, 4.062 decoder, 0.709 ring (estimate) | 24 |
| Port registers within 0.5 ns of the domain's mean clock arrival | 0.5 ns | 0.240 sample, 0.214 decoder at ss; none of their 315 port registers over | 24 |
| Clock-path slew | 150 ps at tt | 128 ps | 24 |
| Slew and capacitance | Liberty and SDC | 46 of 46 items; worst slew 0.214 ns at ss | 24 |
| Antennas | none | 0 nets | 24 |
| IR drop, power | 3% per rail | 0.0565% on vccd1; 137.0 mW at ss on the workload, 85.8 mW of it the RAMs (estimate) | 24 |
| DRC, LVS | clean | 0 markers; 10 of 10 LVS items | 24 |
| Design faults | each caught | 3 of 3 | 24 |
| Reset assertion to the outputs | chip 2.5 ns, block 3.325 / 3.533 / 4.833 ns (`est_`, `byte_`, `sb_`) | not timed by sign-off; `make check-reset-assertion` passes: 2.938 / 3.145 / 3.922 ns in the block at ss (slack +0.387 / +0.389 / +0.911 ns); release 1.1 took 6.08 and 5.44 ns (`est_`, `byte_`, run 20's probe) | 24 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release`: SIGNOFF PASS, 32 checks (record added) | 24 |

## Building and handing off

    make signoff THREADS=12    # flow to GDS, views, sign-off and the project's own checks
    make views                 # hand-off views into build/cmmb_sync/views/
    make insertion-report      # each root's insertion delay at ss and ff
    make ci                    # the test command that CI runs

`make signoff` runs synthesis, floorplan, power grid, placement, scan, clock
trees, routing, finishing, the functional, clock skew and shift-mode ECO rounds, the
views and the picture, each stage restarting from its own checkpoint when
the content of its inputs changes. It then runs `signoff run
signoff/cmmb_sync.toml --record` and the project's own checks, and fails
where any part fails. From an empty build folder it took 2 hours 25 minutes
at 12 threads in run 21; run 24's stages took
2 hours 51 minutes to the views, global route 44 minutes and the functional
ECO round 34 of them. Run 27's stages took 79 minutes to the views (global
route 10, detailed route 19, the functional ECO round's three rounds 23),
and `make signoff` 43 more, sign-off and the own checks.

The hand-off views are described in the integration notes (Deliverable
views): GDS, a LEF abstract whose OVERLAP outline is the L, a Liberty model
for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the logical
netlist and the one that LVS reads, SPEF for each corner and SDC for each
of the five modes. The LEF and the three Liberty files are committed in
`views/` (generated by `flow/scripts/views.tcl`, copied by `make
views-commit`). The integration notes also give the clocks, port budgets,
pin map, resets, stop and restart protocol, supplies and the notch.

## Releases

### Release 1.2

Release 1.2 is commit c7f2925: the design of run 24, the reset split
(9552a5d) with the flow of 697fb4a, its views and picture (90b8544), its
sign-off record (6f7473b) and its documents. Its
release run is run 24 (run 24's record):

- `make signoff THREADS=12`, clean clone of 92cf94f, empty build folder,
  stopped once at the start of the shift-mode ECO round and run on at
  697fb4a, then at 90b8544 with the views committed; every stage before the
  clock skew round ran once. `SIGNOFF PASS cmmb_sync: 31 passed; not
  applicable: frozen, levels, record` and `make signoff: every part passed`.
  Its `--record` wrote `runs/signoff.csv`.
- `signoff run signoff/cmmb_sync.toml --release` on that build:
  `SIGNOFF PASS cmmb_sync: 32 passed; not applicable: frozen, levels`.
  It adds the record check (21 of 21 items) and refuses nothing, the
  project's own pending row included.

Signed off: every check of sign-off, DRC and LVS among them, and every own
check (scan shift, four-state reset, clock trees, reset assertion,
floorplan, views read-back and their bad inputs). Open: the project's row
`reset_to_output`, a `tool:` row that `make check-reset-assertion` stands in
for and passes; the narrow sample-domain clock margins of Status above.

Before it, run 22 built the reset split from an empty build folder and ended
SIGNOFF FAIL on two small slew misses; run 23 carried their fixes and
reached sign-off only on its own build, where the tree check's skew failed
(run 23's and run 24's records).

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
which must fail), the clock-gate unit testbench, which compares each gated
unit with release 1.2's in every cycle (and the same bench with one gate
enable missing a term and one with an extra term, each of which must fail),
the divider unit testbench (and the same bench on a copy of
the divider with a quotient bit forced at start, which passes only when the
bench fails there), the pilot stop bench (`make check-pilot-stop`, which
checks the symbol scored after bins are lost to a stop), the ring reset check
of the fast crossing half on a timed netlist (and the same check on release
1.2's fast half, which passes only when the check fails there), the flow
through global placement with the floorplan check
(and the same check on a wrong floorplan, which must fail), and `signoff run
--early` on the placed database. It ends with a line `ci: N passed, M failed`.

Other targets: `make place` (synthesis to detailed placement), `make
place-report` (congestion and pictures), `make backend` (scan, clock trees,
routing, finish, ECO, views and the layout picture), `make check-xprop`,
`make check-tree`, `make check-reset-assertion`, `make check-scan`, `make
check-decoder`, `make check-divider`, `make check-clock-gates`, `make
check-pilot-stop`, `make check-ring-reset`, `make check-views`, and the bad-input
targets `make check-xprop-bad`, `make check-scan-bad`, `make
check-tree-bad`, `make check-reset-assertion-bad`, `make check-decoder-bad`
and `make check-views-bad`, each of which must fail.
`make check-divider-bad`, `make check-clock-gates-bad` and `make
check-ring-reset-bad` pass only when their checks fail on their bad inputs.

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
frozen at adc782c. The RTL changes after the freeze are the reset split
(9552a5d), the clock gates on eight register banks (95dfd3a), the bank
registers without a hold arm (d1d3e1c), the ring crossing's fast half that a
ring reset can no longer make strobe (2f23802, DR28 in the design review) and
the pilot search's counting of bins lost to a stop (dd6ace3, DR27). Each
commit gives the case behind it.
