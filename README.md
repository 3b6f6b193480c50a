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

The picture is the final layout of run 30
(`flow/scripts/backend_picture.tcl`, then `make readme-picture`). The RAMs
are pink and the notch is blue.

## Status

Figures in this section come from run 30 (record: Layout of the halted-clock
ring fix), whose layout is committed with its views at 1f00577, with its
sign-off figures in `runs/signoff.csv` in the commit after 1f00577 that adds run 30's record.

**Run 30's layout is signed off.** It lays out the fix of DR29 in the design
review (440a036). After a ring reset with a fast clock halted, the first
access that the node sends to that domain is now taken when the clock
returns, so the access ends, later accesses are served and the domain can
stop again. Before the fix the node answered BUSY to every later access to
the domain and the domain never acknowledged a stop. The fix has a test
that hangs on the fast half before it and passes on main: the ring halted
reset bench (`make check-ring-halted` and `make check-ring-halted-bad`, also
sign-off's extra bench). `make check-ring-reset` still passes. The layout
also carries the two fixes that follow release 1.2: a ring reset can no
longer make a fast domain's registers strobe a repeated or torn request
(2f23802, DR28), and the pilot search counts the bins that a stop loses
(dd6ace3, DR27). No ECO or metal patch was made for any of them: the fixes
are in this new layout, so no such script exists.

Run 30 was built from an empty build folder at 440a036. Its clock skew round
left the decoder's latest RAM clock pins at 3.539 ns, over the 3.5 ns limit,
and was mended twice (6718537: a split moves the half of the loads farthest
from its buffer; 91807ce: each antenna diode goes with the load nearest to
it). Each time the finish stage and the ECO rounds ran again on the same
detailed route. The result was signed off:

- `make signoff THREADS=12` at 1f00577 (22:00 to 00:58, DRC 2,040 s):
  `SIGNOFF PASS cmmb_sync: 31 passed; not applicable: frozen, levels,
  record` and `make signoff: every part passed` (SCAN, XPROP, CLOCK TREE,
  RESET ASSERTION, floorplan and VIEWS READBACK, with each bad input
  failing).
- `signoff run --release` was not run on run 30's layout: the session's
  time ran out after `make signoff`. The last `--release` pass is run 29's
  (SIGNOFF PASS, 32 checks, at 0284882).
- CI at 34cd4a4 (`.ci/run` in a clean clone, empty HOME): `ci: 22 passed,
  0 failed`. CI was not run again on the final commit.

Figures of run 30 against release 1.2 (run 24) and the targets set for
release 1.3, from sign-off unless named; power and the RAM paths rest on the
SRAMs' typical-only Liberty (estimate):

| Figure | Release 1.2 (run 24) | Run 30 | Release 1.3 target |
|---|---|---|---|
| Cells after synthesis | 57,579 | 38,249 (sign-off), 38,259 (flow's Yosys report) | at most 46,000 |
| Cells on the final layout, diodes among them | 75,657, 9,747 | 46,619, 1,726 | diodes at most 2,000 |
| Cell area | 619,607 um2 | 557,173 um2 | at most 557,000 um2 (missed by 173 um2, 0.03%) |
| Signal wire met1 / met2 / met3 / met4 (detailed route) | 1.389 / 1.085 / 0.652 / 0.190 m | 1.104 / 0.931 / 0.666 / 0.232 m | |
| Setup (func, ss) / hold (ff) | +0.841 / +0.051 ns | +0.280 / +0.054 ns, slack 111 of 111 | met |
| Power at ss on the workload | 137.0 mW | 116.6 mW | at most 127 mW |
| Decoder tree at ss, latest / skew (tree check) | 3.471 / 0.534 ns | 3.448 / 0.473 ns | 50 ps of margin: 52 ps on insertion, 127 ps on skew |
| Sample tree at ss, latest / skew (tree check) | 3.479 / 0.589 ns | 3.104 / 0.500 ns | 50 ps of margin (396 and 100 ps) |
| IR drop | 0.0565% | 0.05% (0.861 mV) | 3% |
| DRC, LVS | clean | clean (3 of 3; 10 of 10) | clean |

Open:

- **Release 1.3 is not cut.** Its cell-area target is missed narrowly:
  557,173 um2, 173 um2 over 557,000. Release 1.2 (c7f2925) stays the last
  named release; it carries DR27 and DR28, which run 30's layout fixes.
  Run 29's layout (main at 044fe13) carries DR29.
- **Run 30's `--release` run** was not made (Status above).
- **`reset_to_output`**, the project's own `tool:` row in the pending list:
  sign-off is still 1.6d, whose timing scripts set only
  `sta::set_recovery_removal_checks_enabled 1`, leaving the preset and
  clear arcs off (read on run 29's sign-off; not read again on run 30's).
  `make check-reset-assertion` stands in and passes on run 30's layout:
  worst slack at ss +0.368 ns from `rst_sample_n`, +0.666 ns from
  `rst_decoder_n`.
- Detailed route's fill removal between its passes stays slow (about 15
  minutes in run 28, one instance at a time with the router's callbacks on
  the `decap_8` fill); not changed.

Release 1.2 (c7f2925) stays signed off on its own layout, run 24's
(Releases below); its figures are in run 24's record.

## Targets and results

The table gives the figures of run 29's signed-off layout, from sign-off
unless the row names another check. It was not brought to run 30's figures
in this session: run 30's main figures are in Status above and in
`runs/signoff.csv`. Figures marked *estimate* rest on the
SRAMs' typical-only Liberty. Release 1.2's figures are in run 24's record.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Outline (locked goal) | die area at most 10,060,000 um2 | 9,930,699 um2, the L in a 3,859.40 x 2,573.12 um box | 29 |
| Utilization on the L | 46% at the start | 46.56% at the start, 47.57% with repair buffers (floorplan check) | 29 |
| Cells | about 38,000; sign-off allows 1.5 times the limits' 76,000 | 38,247 after synthesis (9,482 flops); 46,730 on the final layout, 1,807 of them antenna diodes | 29 |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword) | 29, bench workload |
| Estimate latency | 40 sample cycles | 33 | 29, bench workload and edge |
| Restart after the clock returns | 16 cycles | 3 | 29, bench workload |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder | 29, bench workload |
| Line and branch coverage | 90% each | 99.44% and 98.57% | 29 |
| Mutants, all and control | 85% and 70% | 90.0% and 100% with the pilot stop bench; 86.7% (26 of 30) and 100% by the locked bench alone, at the release run | 29 |
| Setup, hold, recovery and removal, every mode and corner | met | 111 of 111 items; setup +0.333 ns (`u_pilot.window[5][1]` to `score_carry[59]`, func, ss), hold +0.050 ns (removal at `byte_data[3]`, func, ff) (estimate) | 29 |
| Clock insertion delay per domain, RAM pins included | 3.5 ns | 3.155 sample, 3.452 decoder, 3.164 ring at ss (tree check) (estimate) | 29 |
| Clock skew per domain | 0.6 ns | 0.518 sample, 0.518 decoder, 0.064 ring at ss (tree check) (estimate) | 29 |
| Reset release at every flop | 6 ns | 3.810 sample, 4.415 decoder, 0.709 ring (tree check) (estimate) | 29 |
| Port registers within 0.5 ns of the domain's mean clock arrival | 0.5 ns | 0.298 sample, 0.187 decoder at ss; none of their 331 port registers over | 29 |
| Clock-path slew | 150 ps at tt | 131 ps | 29 |
| Slew and capacitance | Liberty and SDC | 46 of 46 items; worst slew 0.159 ns at ss | 29 |
| Antennas | none | 0 nets | 29 |
| IR drop, power | 3% per rail | 0.054%; 116.9 mW at ss on the workload, 85.8 mW of it the RAMs (estimate) | 29 |
| DRC, LVS | clean | 0 markers; 10 of 10 LVS items | 29 |
| Design faults | each caught | 3 of 3 | 29 |
| Reset assertion to the outputs | chip 2.5 ns, block 3.325 / 3.533 / 4.833 ns (`est_`, `byte_`, `sb_`) | not timed by sign-off; `make check-reset-assertion` passes: 2.848 / 2.788 / 3.953 ns in the block at ss (slack +0.477 / +0.745 / +0.880 ns) | 29 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release`: SIGNOFF PASS, 32 checks (record added) | 29 |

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

### After release 1.2: run 30's layout (not a named release)

Main holds run 30's layout of the fixes of DR27, DR28 and DR29, with its
views and picture (1f00577) and its sign-off record. `make signoff`
passed on it (SIGNOFF PASS, 31 checks); its `--release` run was not made.
It replaces run 29's layout, which carries DR29.

### Run 29's layout (not a named release)

Main at 0284882 holds run 29's signed-off layout of the two RTL mends (2f23802,
dd6ace3), with its views and picture (9b03c1e) and its sign-off record
(0284882). It is the layout to hand off in place of release 1.2's, which
carries the two faults. It is not named release 1.3, since that release's
targets for cell area and the decoder's insertion margin are missed (Status).
Its runs are run 28 (from an empty build folder at 5409ff2, to detailed
route) and run 29 (finish, ECO rounds, views and sign-off at 9b03c1e;
`--release` at 0284882: SIGNOFF PASS, 32 checks).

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
for and passes; the narrow sample-domain clock margins (11 ps of skew
margin, 21 ps of insertion-delay margin; run 24's record).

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
1.2's fast half, which passes only when the check fails there), the ring
halted reset bench (`make check-ring-halted`, a ring reset while a fast clock
is halted, and the same bench on the fast half of 044fe13, which passes only
when every run hangs there), the flow
through global placement with the floorplan check
(and the same check on a wrong floorplan, which must fail), and `signoff run
--early` on the placed database. It ends with a line `ci: N passed, M failed`.

Other targets: `make place` (synthesis to detailed placement), `make
place-report` (congestion and pictures), `make backend` (scan, clock trees,
routing, finish, ECO, views and the layout picture), `make check-xprop`,
`make check-tree`, `make check-reset-assertion`, `make check-scan`, `make
check-decoder`, `make check-divider`, `make check-clock-gates`, `make
check-pilot-stop`, `make check-ring-reset`, `make check-ring-halted`, `make check-views`, and the bad-input
targets `make check-xprop-bad`, `make check-scan-bad`, `make
check-tree-bad`, `make check-reset-assertion-bad`, `make check-decoder-bad`
and `make check-views-bad`, each of which must fail.
`make check-divider-bad`, `make check-clock-gates-bad`, `make
check-ring-reset-bad` and `make check-ring-halted-bad` pass only when their
checks fail on their bad inputs.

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
ring reset can no longer make strobe (2f23802, DR28 in the design review),
the pilot search's counting of bins lost to a stop (dd6ace3, DR27) and the
fast half's request copy that loads 0 until `ring_ready` rises, so that an
access sent while its clock is halted after a ring reset ends (440a036,
DR29). Each commit gives the case behind it.
