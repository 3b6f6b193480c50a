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

Main holds run 30's layout (record: Layout of the halted-clock ring fix).
Its layout, views and picture are committed at 1f00577, and its sign-off
figures in `runs/signoff.csv` at 4f7637a. The figures in this section and
in Targets and results are of that layout, from `make signoff` on it as built again from an empty build
folder at 4f7637a: the rebuilt views equal the committed ones byte for byte,
and the sign-off figures equal those recorded at 4f7637a (run 30's record,
Rebuild at 4f7637a).

**Run 30's layout is signed off.** `make signoff THREADS=12` ended
`SIGNOFF PASS cmmb_sync: 31 passed; not applicable: frozen, levels,
record` and `make signoff: every part passed`, at 1f00577 and again on the
rebuild at 4f7637a. Closed with it: every check of sign-off, DRC and LVS
among them, and every own check (scan shift, four-state reset, clock trees,
reset assertion, floorplan and views read-back), each of which fails on its
bad input. Targets and results below gives the figures.

The layout carries the fixes of three design faults. After a ring reset with
a fast clock halted, the first access that the node sends to that domain is
now taken when the clock returns (440a036, DR29 in the design review);
before, the node answered BUSY to every later access to the domain and the
domain never acknowledged a stop. A ring reset can no longer make a fast
domain's registers strobe a repeated or torn request (2f23802, DR28), and
the pilot search counts the bins that a stop loses (dd6ace3, DR27). Each
fix has a test: the ring halted reset bench
(`make check-ring-halted`, `make check-ring-halted-bad`), the ring reset
check (`make check-ring-reset`, `make check-ring-reset-bad`) and the pilot
stop bench (`make check-pilot-stop`). The first two also run on the RTL
before their fixes, where they must fail. No ECO or metal patch was made for
any of them: the fixes are in this layout, so no such script exists.

Open:

- **Release 1.3 is not cut.** Its cell-area target is missed (Cell area in
  Targets and results). Release 1.2 (c7f2925) stays the last named
  release; it carries DR27 and DR28. Run 29's layout (0284882) carries
  DR29.
- **No `signoff run --release` run was made on run 30's layout.** The last
  one passed on run 29's layout (SIGNOFF PASS, 32 checks, at 0284882).
- **`reset_to_output`**, the project's own `tool:` row in the pending list:
  sign-off 1.6d's timing scripts set only
  `sta::set_recovery_removal_checks_enabled 1` and leave the preset and
  clear arcs off, so sign-off times no path from a reset pin through a
  register's asynchronous clear to an output. `make check-reset-assertion`
  stands in and passes (Targets and results).
- Detailed route's fill removal between its passes stays slow (about 15
  minutes in run 28, one instance at a time with the router's callbacks on
  the `decap_8` fill).

CI (`.ci/run` in a clean clone of 4f7637a, empty HOME, CI_JOBS=3,
THREADS=3) ended `ci: 22 passed, 0 failed`. The commits after 4f7637a
change documents and the pending list's text only.

Release 1.2 (c7f2925) stays signed off on its own layout, run 24's
(Releases below); its figures are in run 24's record.

## Targets and results

Figures of run 30's layout, from sign-off unless the row names another
check. Figures marked *estimate* rest on the SRAMs' typical-only Liberty.
Where release 1.3 sets a target beyond the specification's limit, the Limit
column gives both. Release 1.2's figures are in run 24's record.

| Target (specification) | Limit | Result (run 30) |
|---|---|---|
| Outline (locked goal) | die area at most 10,060,000 um2 | 9,930,699 um2, the L in a 3,859.40 x 2,573.12 um box |
| Utilization on the L | 46% at the start | 46.55% at the start, 47.56% with repair buffers (floorplan check) |
| Cells | about 38,000; sign-off allows 1.5 times the limits' 76,000; release 1.3: at most 46,000 after synthesis and 2,000 diodes | 38,249 after synthesis (9,482 flops); 46,619 on the final layout, 1,726 of them antenna diodes |
| Cell area | release 1.3: at most 557,000 um2 | 557,173 um2, missed by 173 um2 (0.03%) |
| Slot 0 decoded after its last soft bit | 9.5 ms | 8.95 ms (44,727 cycles a codeword), bench workload |
| Estimate latency | 40 sample cycles | 33, bench workload and edge |
| Restart after the clock returns | 16 cycles | 3, bench workload |
| Stops and restarts in the workload | 50 each | 87 sample, 99 decoder, bench workload |
| Line and branch coverage | 90% each | 99.44% and 98.57% with the extra benches; 99.3% and 98.4% by the locked bench alone |
| Mutants, all and control | 85% and 70% | 90.0% (27 of 30) and 100% with the extra benches; 86.7% (26 of 30) and 100% by the locked bench alone |
| Setup, hold, recovery and removal, every mode and corner | met | 111 of 111 items; setup +0.280 ns (`u_pilot.score_low[59][1]` to `score_carry[59]`, func, ss), hold +0.054 ns (`u_peak.magnitude_position[5]` to `peak_position[5]`, func, ff), removal +0.080 ns (at `byte_data[4]`, func, ff) (estimate) |
| Clock insertion delay per domain, RAM pins included | 3.5 ns; release 1.3: 50 ps of margin | 3.104 sample, 3.448 decoder, 3.075 ring at ss (tree check) (estimate); margin 396 ps sample, 52 ps decoder |
| Clock skew per domain | 0.6 ns; release 1.3: 50 ps of margin | 0.500 sample, 0.473 decoder, 0.132 ring at ss (tree check) (estimate); margin 100 ps sample, 127 ps decoder |
| Reset release at every flop | 6 ns | 3.701 sample, 4.767 decoder, 0.701 ring (tree check) (estimate) |
| Port registers within 0.5 ns of the domain's mean clock arrival | 0.5 ns | 0.285 sample, 0.189 decoder at ss; none of their 331 port registers over |
| Clock-path slew | 150 ps at tt | 135 ps |
| Slew and capacitance | Liberty and SDC | 46 of 46 items; worst slew 0.142 ns at ss |
| Antennas | none | 0 nets |
| IR drop, power | 3% per rail; release 1.3: at most 127 mW | 0.054% (0.861 mV); 116.6 mW at ss on the workload, 85.8 mW of it the RAMs (estimate) |
| Signal wire met1 / met2 / met3 / met4 | none | 1.099 / 0.924 / 0.658 / 0.227 m |
| DRC, LVS | clean | 0 markers (3 of 3 items); 10 of 10 LVS items |
| Design faults | each caught | 3 of 3 |
| Reset assertion to the outputs | chip 2.5 ns, block 3.325 / 3.533 / 4.833 ns (`est_`, `byte_`, `sb_`) | not timed by sign-off; `make check-reset-assertion` passes: 2.957 / 2.867 / 4.026 ns in the block at ss (slack +0.368 / +0.666 / +0.807 ns) |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 checks; no `--release` run on this layout |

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
passed on it (SIGNOFF PASS, 31 checks). No `--release` run was made on it.
It replaces run 29's layout, which carries DR29.

### Run 29's layout (not a named release)

Main at 0284882 holds run 29's signed-off layout of the two RTL mends (2f23802,
dd6ace3), with its views and picture (9b03c1e) and its sign-off record
(0284882). It carries DR29, which run 30's layout fixes, so run 30's layout
replaces it for hand-off. It is not named release 1.3, since that release's
targets for cell area and the decoder's insertion margin are missed on it
(run 29's record).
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
