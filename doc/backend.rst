Back end
========

The back end of cmmb_sync takes the placed database of the front end
(``4_place.odb``) to a routed, filled layout with its GDS and its hand-off
views. Each stage is one OpenROAD script in ``flow/scripts/`` and one make
target in ``flow/backend.mk``, and each writes a checkpoint under
``build/cmmb_sync/``. A stage runs again only when the content of its inputs
changes: its script, the settings in ``flow/backend.mk`` and
``flow/config.mk``, the constraints, or the checkpoint before it. Each
stage's tool runs in a session of its own through ``run_tool.sh``, which ends
it as soon as make is stopped by SIGTERM, SIGINT or SIGHUP, so a stopped stage
leaves no tool running and writes no hash. A make started with ``nohup``
ignores SIGHUP, and SIGINT too when a script starts it with ``&``, so stop
such a run with a plain ``kill``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``scan``
     - ``scan_stitch.tcl``
     - ``5_scan.odb``
     - eight scan chains, port buffers, legalization
   * - ``cts``
     - ``cts.tcl``, ``backend_shift_hold.tcl``
     - ``6_cts.odb``
     - clock trees, RAM clock pins, repair after the tree
   * - ``route-global``
     - ``route_global.tcl``
     - ``7_grt.odb``
     - global route, repair, antenna repair
   * - ``route-detail``
     - ``route_detail.tcl``
     - ``8_route.odb``
     - decap and fill, detailed route, antenna rounds
   * - ``finish``
     - ``finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
     - supply connections, GDS, extracted timing
   * - ``eco``
     - ``eco.tcl``
     - ``final.odb`` again
     - last setup, hold and slew misses on the routed database
   * - ``eco-clock``
     - ``eco_clock.tcl``
     - ``final.odb`` again
     - clock skew over its target on the routed database
   * - ``eco-shift``
     - ``eco_shift.tcl``
     - ``final.odb`` again
     - shift-mode hold misses on the routed database
   * - ``views``
     - ``views.tcl``
     - ``views/``
     - abstract, netlist, SPEF and Liberty per corner, SDC per mode
   * - ``picture``
     - ``backend_picture.tcl``
     - ``reports/layout.png``
     - picture of the routed layout

``make backend`` runs every stage through the views and the picture. Every OpenROAD session
runs on the thread count of ``THREADS`` in ``flow/config.mk``, which
``setup.tcl`` sets. The detailed router gives the same result again only at
the same count, so keep it fixed when you compare runs. Each session appends
its run time, peak memory, cell count and utilization to
``reports/backend_stages.txt``, and writes its slack by clock to
``reports/STAGE_timing.txt``. Those tables and the mode's worst setup and hold
(the ``setup`` and ``hold`` lines) time the constraints alone, as sign-off
does. The bounds that only steer repair (Reset assertion below) each follow
on a ``flow`` line with their worst slack at ss, and their worst paths are in
``reports/STAGE_bound_paths.txt``.

Scan chains
-----------

Synthesis leaves plain flip-flops, and the floorplan swaps each for its scan
twin (``sdfrtp``, ``sdfstp`` or ``sdfxtp``) with its scan input looped back to
its own output and its scan enable on a buffer tree from ``scan_en``.
``scan_stitch.tcl`` finds the domain of each flip-flop by tracing its clock pin
back to a clock port, through buffers and through the root clock gate
(``sdlclkp``), and builds the chains below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Clock
     - Ports
   * - 0 to 2
     - ``clk_sample``
     - ``scan_in[0:2]`` to ``scan_out[0:2]``
   * - 3 to 6
     - ``clk_decoder``
     - ``scan_in[3:6]`` to ``scan_out[3:6]``
   * - 7
     - ``clk_ring``
     - ``scan_in[7]`` to ``scan_out[7]``

Within a domain the flip-flops are ordered by nearest neighbour, starting at
the scan-in pins, and cut into chains of even length. The search runs over
square bins ``SCAN_BIN`` (30 um) wide, and a link whose two L-shaped routes
would both run over a RAM costs ``SCAN_RAM_PENALTY`` (1,000 um) more, since
no signal layer crosses a RAM. An earlier serpentine of 40 um bands across
each arm linked flip-flops from one channel to the next over the RAM rows: its
links came to 1.73 m, two thirds of the global-route overflow, against 0.16 m
now (run 09). The always-on flip-flops of a
fast domain sit on the ungated root beside the root gate. They close the chain
whose end lies nearest them. In shift both kinds see the same root clock,
because ``scan_mode`` holds the gate open, so the change needs no lockup latch.
A gated flip-flop then launches into an always-on one, which is the direction
that favours hold. A chain that changes clock gets a ``dlxtn`` lockup latch on
the launching clock, and the report counts them. The present chains never
change clock.

No chain ends on the first stage of a synchronizer (``stage1`` of
``sync_2ff`` and ``reset_sync``), since that stage must feed only its second
stage. The netlist ties ``scan_out`` to a constant; the script moves the input
of that port's buffer to the last flip-flop of the chain and removes the tie
cell when nothing else uses it. ``scan_in`` ports that have no buffer get one
of ``PORT_BUFFER``. The script then buffers the long chain ends
(``repair_design``), legalizes and connects the supplies of the new cells.
``reports/5_scan_chains.txt`` lists each chain's clock, length and first and
last flip-flop.

Clock and reset trees
---------------------

Each clock port roots a tree over its always-on flip-flops and its root gate,
and each root gate roots the tree of its domain. The ring clock has no gate.
The specification asks, for each domain at ``ss_100C_1v60``, a skew of at most
0.6 ns and an insertion delay of at most 3.5 ns, with the RAM clock pins
included, and clock-pin slew within 150 ps at the typical corner.

Before the tree is built, ``cts.tcl`` puts a ``clkbuf_16`` beside each clock
port. The constraints drive the ports from a ``buf_2``, so without it the long
wire to the root of each tree had a slew of 1 to 4 ns at the slow corner. The
root gates sit at their regions' centres and drive the first buffers of their
trees directly. The tree builder traces through the port buffers and roots
each tree at their outputs. It takes each root gate for one more sink of its
port's tree, puts two buffers ahead of it, and delays the always-on
flip-flops with a chain of buffers to the gated tree's depth. Once the tree is
built, the script hangs each gate straight on its port buffer's output, which
takes about 0.5 ns off every path of the domain, and bypasses stages of the
always-on chain while those flip-flops stand more than 0.15 ns later than the
mean of the gated ones. The deepest stage goes first, so that the port
buffer's net, which drives the root gate too, keeps its load: with the first
stage taken, the next one's input came onto that net and the whole gated
decoder tree stood 28 ps later in a trial on run 22's placement.

The register-bank gates (the plan's Register-bank clock gates) stand in
columns of ``BANK_GATE_COLUMN`` just east of their domain's root gate, fixed
there by the floorplan stage after the taps are in (placed before them, the
column kept the taps out of its rows). Left on their domain's tree, each bank gate
counted as a macro sink, and the builder delayed the whole register tree of
the decoder to the deepest bank's subtree, 4.9 ns of insertion delay. The
script therefore takes the bank gates off before the build and hangs them
straight on their root gate's output afterwards, one stage below it and
level with the domain tree's first buffer. ``cts_banks.tcl`` then builds
each bank's subtree in a session of its own (a second build in the first
session stopped with CTS-0065), with the bank gates locked where they stand:
placed only, the builder moved them up to 550 um towards their registers.
The same leaf repairs as above (``cts_leaves.tcl``) then run over the new
subtrees.

``cts_repair.tcl`` balances the subtrees. The builder roots each tree at its
sinks' centre, so each gate first drove a long wire to its tree's first
buffer. The sample root gate drove 500 um and six bank gates, with 0.69 ns
of slew at the far end, and each bank gate then took 0.89 ns. Each tree's
first buffer is therefore moved beside its gate. Gates of banks under
``BANK_GATE_SHARED`` registers hang on one ``CTS_ROOT_BUFFER`` beside their
root gate: their subtrees are shallow, and with all sixteen edge-buffer
gates on it the decoder's root gate drove 22 loads and its tree stood
0.4 ns later. Then, in rounds, every gate whose bank's mean arrival stands
more than ``CTS_SATELLITE_LAG`` ahead of its domain's mean gets one more
``CTS_ROOT_BUFFER`` stage at its output, at most ``BANK_GATE_STAGES``.

In shift all three roots carry the tester clock, and sign-off holds the
registers on the scan and ring ports within 1.2 ns of their mean arrival. The
ring's tree is much shallower than the fast domains' (2.3 ns apart in run
08), so the script adds ``RING_DELAY_BUFFER`` stages between ``clk_ring`` and
its port buffer until the ring's registers arrive within ``RING_TREE_LAG`` of
the fast domains' mean. The ring's own budgets (50 ns each way) and its
crossings, which ignore clock latency, are not affected.

Left on their nets, the RAM clock pins would get a macro tree of their own,
clocked well before the registers that feed and capture them. The script
therefore takes the twenty RAM clock pins off their nets before the tree is
built. Afterwards it finds the leaf buffer nearest each pin and drives the pin
from a copy of that buffer on the same parent net, placed just outside the
RAM's face, so the RAM sits at the depth of its registers. The builder also
leaves a few registers on branch nets, a buffer stage ahead of the rest. The
script moves each to the nearest leaf of its tree, or gives the register a
copy of that leaf beside it when no leaf lies within ``CTS_LEAF_REACH``
(150 um). Only register clock pins on clock nets move, so the root gates stay
on their root buffers.

The builder clusters a tree of few sinks coarsely. Each fast domain's
always-on tree, nine domain control flip-flops spread out by the pins that
they serve, came as two leaves whose registers stood 215 to 540 um away, and
in run 22 five decoder flip-flops up to 540 um from their ``clkbuf_16`` had
160 ps of clock slew at tt against 150 ps. Registers beyond
``CTS_LEAF_REACH`` of their own leaf therefore go, in groups within half that
reach of the group's first register, to copies of the leaf at the group's
centre, fed from the leaf's input and so at the leaf's depth; a leaf left
with no loads is taken out.

Decoder tree
~~~~~~~~~~~~

The decoder's clock pins span about 3.1 by 1.5 mm: most of its registers sit
in the gap between the RAM rows around its root gate, and the rest lie along
the RAMs, at the bottom edge and above the RAM rows, up to 2.4 mm from the
gate. Built over the whole domain, the builder's H-tree took 4.81 ns at its
latest register and 0.88 ns of skew on run 12's extracted layout, with one
level of 22 leaves at 0.85 ns of slew.

The tree's stages set its depth. At ``ss_100C_1v60`` a ``clkbuf_16`` takes
about 0.25 ns with no load and about 1.45 ns more per pF, and a met3 clock
wire carries about 0.215 fF per um (met4 0.148), so a hop of *L* um costs
about 0.25 + 0.31 *L*/1000 ns. A 1,000 um hop therefore costs about 0.57 ns
at a slew near 0.35 ns, against about 0.96 ns for two 500 um hops. Ahead of
any tree buffer, the port buffer and the root gate take about 1.1 ns
(``sdlclkp_4`` alone about 0.64 ns at 0.07 pF). The farthest decoder pins,
about 2,000 um from the gate, thus need two long hops, a stage that spreads
over their group and a leaf, which puts their insertion delay at about
1.1 + 2 x 0.57 + 2 x 0.5, or about 3.3 ns. The 3.2 ns aimed at would need the
gate nearer the far pins or fewer stages than this.

``cts.tcl`` therefore builds the decoder's tree in two parts. The builder makes
the core tree over the pins within ``CTS_CORE_REACH`` of the gate. The pins
beyond it, RAM clock pins included, go to satellite groups of at most
``CTS_SATELLITE_SIZE`` pins and ``CTS_SATELLITE_SPAN`` across, found by
k-means. A chain of ``clkbuf_16`` repeaters at most ``CTS_TRUNK_HOP`` apart
runs from the gate to each group's centre along the L path that puts fewer of
its buffers on RAMs. The chains to groups within ``CTS_SATELLITE_DIRECT``
share one buffer beside the gate, so that the gate drives only the core
tree's root, that buffer and the farthest chains. In a trial with the farther
chains on the gate, the gate drove 11 loads at 0.55 ns of slew, and the core's
mean arrival was 0.37 ns later than with three loads. Each group's last buffer drives leaves of about
``CTS_SATELLITE_LEAF`` registers, and each RAM clock pin gets a leaf of its own.
A chain's delay follows its length, so most satellites came about 0.4 ns
ahead of the core. Once the constraints are read with the built tree,
``cts_repair.tcl`` puts a buffer ahead of each chain while its registers'
mean arrival stands more than ``CTS_SATELLITE_LAG`` ahead of the core's.

On run 12's scan database with placement parasitics, the tree check gave the
decoder 3.317 ns of insertion delay and 0.450 ns of skew with these settings,
against 4.944 ns and 0.781 ns with the builder's tree alone. Routed and
extracted in run 13, the same tree gave 4.306 ns and 1.474 ns. The chains'
long hops were routed longer and on more resistive layers than the
placement estimate assumes: one 840 um hop carried 0.428 pF and took
1.84 ns. The derivation above holds only for hops kept on met3 and met4.

The cause lay in antenna repair, not in the first route. Clock nets that
drive only buffers route on met3 and met4 (``set_routing_layers -clock``),
and the first global route of run 13's tree database put that hop on 880 um
of met3 guides with 134 um on met1. Antenna repair then gave the net a diode
and routed it again with 17,314 other nets whose cells its legalization had
touched: the net came out with 1,883 um of met1 and 1,304 um of met2 guides,
round the top of the upper RAM row, about 2.3 mm of wire. ``cts_repair.tcl``
therefore gives each satellite buffer fed over a hop a diode at its input
from the start and fixes the buffers and their diodes in place once they are
legal, so that neither antenna repair nor legalization has cause to route a
hop again. A buffer whose input net spans less than
``CTS_SATELLITE_DIODE_SPAN`` (200 um) gets none: at the rule's side-area
ratio of 400 without diffusion, a ``clkbuf_16`` input takes 213 um of met3,
and such a net holds no longer piece of one layer. The nets beside the gate
and the leaves' short inputs carried 18 of these diodes on the shared
satellite buffer's output alone.
``route_global.tcl`` writes each satellite net's guides by layer against the
span of its pins to ``reports/7_grt_chains.txt``.

That did not keep the hop. In run 14's first global route, the same hop
already took 1,023 um of met1 and 725 um of met2 guides, and at the end of
the stage it had 3,262 um of guides for an 846 um span; with global-route
parasitics the hop took 1.26 ns, as in run 13, and the decoder's clock pins
spread from 2.975 to 4.114 ns. The router's restriction of clock nets to
met3 and met4 does not hold where the channel between the RAM rows is full:
the hop runs along that channel.

Each chain therefore now takes, of its two L paths, the one with fewer
buffers on RAMs and then the one with less length inside a channel between
macros (a point with a macro within ``CTS_CHANNEL_REACH``, 200 um, above it
and one below it, sampled every 20 um). Satellite 4's chain then goes north
through the free region beside the upper RAM row and west along its top
edge, out of the channel. A trial at 3 threads from run 15's scan database
through global route gave, with global-route parasitics at ss, decoder
clock pins from 2.968 to 3.587 ns (mean 3.201), against 2.975 to 4.114 ns
with the channel path, satellite 4's chain end at 3.062 ns against 3.810,
and decoder hold at global route of +0.064 ns against -0.054 ns. Routed,
finished and through the ECO round (runs 16 and 17, be72d2a), the decoder
reads 3.425 ns of insertion delay and 0.565 ns of skew at ss by the tree
check on the flow's extraction, inside 3.5 and 0.6 ns but with less margin
than the 3.2 and 0.45 ns that the design aimed at.

With the register-bank gates of release 1.3, the decoder's root gate came to
drive seven loads: the core tree's first buffer, the satellites' shared
buffer, two direct chains, the small banks' buffer, the column gate and the
late chains' buffer, 0.073 pF at 0.37 ns of slew. On run 25's build B the
gate took 0.60 ns from its clock pin, and the shared buffer, with 19 chains,
0.56 ns; the core's mean arrival on the finished layout was 3.34 ns, and the
latest register stood at 3.563 ns against 3.5, on a satellite with a delay
stage. ``cts_repair.tcl`` therefore hangs every branch of a root gate in
``CTS_BRANCH_PORTS`` other than its core tree on one buffer beside the gate
(``clk_decoder_branches``), since those branches take delay stages or long
chains after it anyway, and splits the shared buffer so that none drives
more than ``CTS_SATELLITE_SHARED`` chains. On build T, built with these two
changes from build B's bank database and routed and finished by the flow,
the core's mean arrival fell to 3.03 ns and the latest register to 3.422 ns,
at 0.596 ns of skew, and the clock skew round (Clock skew round) lifts the
earliest leaves from there. A trial that hung the late chains' buffer on the
gate's net and moved every chain more than 0.1 ns after the core's estimate
to it (build T2) read 3.349 ns and 0.485 ns on the tree stage's estimates
but 3.452 ns and 0.662 ns on the finished layout: the extra load on the gate
made the core 0.1 ns later and the latest chain no earlier. The late chains'
buffer therefore shares the input of the satellites' buffers, and takes the
chains more than ``CTS_SATELLITE_LATE`` (0.2 ns) after the core's estimate.

The tree stage names each satellite net after its buffer. ``finish.tcl``
renames every net that shares a cell's name before extraction, because the
SPEF name map then holds the name twice and the reader took the net's nodes
for the buffer's pins (``STA-1652``), which dropped those nets' parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Reason
   * - ``CTS_BUFFERS``
     - ``clkbuf_4/8/16``
     - clock buffers only, so that rise and fall stay even
   * - ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``
     - 24, 70 um
     - leaf nets light enough for the clock-pin slew, and fewer levels than
       with 16 and 50 um
   * - ``CTS_CORE_REACH``, ``CTS_SATELLITE_SPAN``
     - 900 um, 500 um
     - the builder's tree stays within the gap between the RAM rows, and no
       satellite's last buffer spreads over more than a few leaves
   * - ``CTS_TRUNK_HOP``, ``CTS_SATELLITE_STAGES``
     - 1,000 um, 3
     - long hops cost less per um than short ones (Decoder tree); three
       stages bring the nearer groups close to the core's depth
   * - ``CTS_CHANNEL_REACH``
     - 200 um
     - the channel between the RAM rows is 176 um high; a chain along it
       took a 2.3 mm detour on met1 and met2 (runs 13 and 14)
   * - ``CTS_SATELLITE_LAG``
     - 0.2 ns
     - half a ``clkbuf_16`` stage
   * - ``CTS_SATELLITE_LATE``
     - 0.2 ns
     - as ``CTS_SATELLITE_LAG``; at 0.1 ns, with the late chains' buffer on
       the gate's net, the decoder's skew rose to 0.662 ns (run 26, build T2)
   * - ``CTS_BRANCH_PORTS``, ``CTS_SATELLITE_SHARED``
     - ``clk_decoder``, 7
     - the decoder's root gate drives two loads; a shared buffer takes
       about 0.3 ns for seven chains, against 0.56 ns for 19
   * - ``-apply_ndr none``
     - no wider rule on clock nets
     - when congested, the global router drops such rules one net at a time
       and reruns its extra iterations for each
   * - ``CTS_MAX_SLEW``
     - 0.25 ns
     - slew at ``ss`` that leaves the typical corner under 150 ps
   * - ``HOLD_MARGIN``
     - 0.05 ns
     - covers the difference from extracted parasitics
   * - ``RING_DELAY_BUFFER``, ``RING_TREE_LAG``
     - ``clkbuf_4``, 0.4 ns
     - about 0.2 ns a stage; the ring may stay a little early
   * - ``RESET_RELEASE_NS``
     - 4.5 ns
     - bound on reset release during repair, leaving 1.5 ns of the 6 ns for
       routed wires

Once the tree is built, the script sets ``::clock_tree_built``, reads
``constraints/func.sdc`` again, so that clocks are propagated and port budgets
count from the tree's mean arrival, and repairs setup at ``ss_100C_1v60`` and
hold at ``ff_n40C_1v95``, both corners with the kit Liberty and the SRAM's
run-time copies. The functional mode holds ``scan_en`` low, so its repair never
sees a shift path. ``backend_shift_hold.tcl`` therefore reads
``constraints/shift.sdc`` in a session of its own and repairs hold on the
chains.

The reset of each domain leaves its synchronizer through the ``scan_mode``
multiplexer and reaches the flip-flops with asynchronous reset through the
buffer tree that placement built. Release must reach every flip-flop within
6 ns of the synchronizer's clock edge, and recovery and removal must be met at
both corners. The placed tree took 5 ns from the clock edge at the slow corner.
During repair the script therefore bounds every path from a reset
synchronizer's second stage to an asynchronous pin by ``RESET_RELEASE_NS`` with
``set_max_delay``. The bound lives only in that session, so the constraints
keep their recovery checks, and repair upsizes and splits the reset trees to
meet it. ``make check-tree CHECK_ODB=build/cmmb_sync/6_cts.odb`` measures
the trees, the reset release and the clock-path slew at every corner.

Reset assertion
~~~~~~~~~~~~~~~

Each fast reset also reaches the ``est_``, ``sb_`` and ``byte_`` outputs
through the port registers' clears, within the block's share of each port
budget (:doc:`plan`, Reset withdrawal). The synchronizer's second stage drives
a multiplexer of its own for these registers. ``place_global.tcl`` fixes the
port registers beside their pins, and both synchronizer stages and that
multiplexer beside the reset pin, before global placement. Detailed placement
then legalizes them with the root gates. The grid is built first, because
``pdngen`` cuts its rails at fixed cells, and the rail pieces that this left
between cells by the west edge had no strap (PSM-0069).

The flow's timer leaves the clear arcs off, so repair cannot see these paths
whole. ``bound_reset_assertion`` in ``backend_common.tcl`` bounds their three
parts in every repair session instead: the reset pin to the synchronizer's
clear pins (``RESET_PIN_NS``), the synchronizer's clock pin to the port
registers' clear pins (``RESET_BRANCH_NS`` for each port group), and the port
registers' clock pins to their outputs (``RESET_OUTPUT_NS``). A flip-flop's
clock to output stands in for its clear to output, which is about as long.
The bounds are tighter than the recovery checks and output budgets that they
replace in those sessions, and the constraints themselves are unchanged.
``set_flow_bound`` in ``reports.tcl`` sets each of them and
``RESET_RELEASE_NS``, so that the stage reports can take them out to time
the constraints and then time each bound as it is set again.

The short branch brings the release to the port registers soon after the
synchronizer's edge, so their removal check needs the synchronizer clocked no
earlier than they are. Once the trees are built, ``cts_repair.tcl`` adds
``SYNC_DELAY_BUFFER`` stages ahead of the synchronizer's clock pins while its
mean arrival stands more than ``SYNC_CLOCK_LAG`` ahead of its port
registers' at ss. After repair it adds more while removal from the
synchronizer at ff has less than ``SYNC_REMOVAL_MARGIN`` (0.05 ns) on the
estimated wires. The corners do not scale alike: with the always-on leaves
split, a decoder synchronizer 9 ps after its latest port register at ss stood
157 ps ahead of it at ff, with 0.007 ns of removal, in a trial on run 22's
placement. Repair's buffers on the short branch and the legalization after
them move removal by tens of picoseconds either way (0.078 to 0.007 ns in
one trial), hence the measure on the legal placement after repair. The margin covers
the 16 to 18 ps by which removal moved from the tree stage's estimate to
sign-off's extraction in run 22, and no more, since a stage makes the
synchronizer its domain's latest sink and the sample tree had 36 ps of
insertion delay to spare. The always-on tree already follows the gated tree's depth (Clock
and reset trees above), so it adds none when the synchronizer's leaf arrives
in time.

Routing
-------

Signals route on met1 to met4, and met5 carries only the grid.
``route_global.tcl`` derates the layers with ``ROUTE_ADJUSTMENT`` of
``flow/place.mk`` (0.45 and 0.35 on met1 and met2, none on met3 and met4),
routes, repairs timing on the routed wires, routes again, replaces diodes by
antenna sink buffers (below), and repairs antennas (``repair_antennas -iterations 5 -ratio_margin 30``). Slew and load are
repaired after the tree and again in the ECO round, not here. With the router
following each change (``global_route -start_incremental``),
``repair_design`` had not finished its first pass over 65,000 nets in 45
minutes, and hold repair its first iteration in 25 (run 09), so the stage
routes the whole design again after repair. The kit's SRAM
LEF gives no antenna gate area, so a net into a RAM could break the antenna
rule in the GDS while the checker passes it. The make target writes a run-time
copy, ``build/cmmb_sync/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef``, with
``ANTENNAGATEAREA 0.06`` on each input pin, which ``setup.tcl`` reads from the
floorplan on. The stage stops with an error when
overflow is left after repair, and keeps the database as
``7_grt_overflow.odb`` so that you can inspect the congestion map and
``reports/7_grt_congestion_repaired.rpt``. Go on to detailed routing only
with no overflow and with setup nearly met.

Antenna sink buffers
~~~~~~~~~~~~~~~~~~~~

After the first round of antenna repair on run 25's build B, 9,676 of its
10,366 diodes sat on nets with one gate beyond their driver, 500 to
1,000 um long, ending at a register's data input or a repeater's input of
0.13 to 0.16 um2 of gate: RAM read data to its capture register, and the
ends of placement's repeater chains. The kit's rule bounds each layer's side
area on met1 to met4 at 400 times the gate area, and at 2,609 to 11,600 times
once diffusion joins the net, in proportion to its area. A ``diode_2`` adds
0.43 um2 of diffusion, about 175 to that bound, so 1,000 um of met3 into
0.126 um2 took some 60 diodes, and a buffer between two repeater stages
took dozens. Their load then put those nets over the slew limit after
routing (228 pins on build B's finished layout), and the ECO round's
repeaters on them overflowed its global route. Diodes cannot end that: the
long wire has to end on enough gate.

``antenna_sinks.tcl`` therefore runs in ``ANTENNA_SINK_PASSES`` passes
between the stage's routing and its antenna repair. Each pass runs one round
of ``repair_antennas``, then looks at every signal net that got at least
``ANTENNA_SINK_DIODES`` diodes and whose gates lie within
``ANTENNA_SINK_SPREAD`` of each other. From the net's guides it takes the
side area of its longest layer, and against the bound for its driver's
diffusion less the repair's 30% margin it finds the gate area that the net
needs, taken half as large again. The estimate from guides read too little on
build C, where five repeaters that it found large enough had diodes all the
same. Where the gates have ``ANTENNA_SINK_SLACK`` of setup slack, the net gets the smallest of
``ANTENNA_SINK_BUFFERS`` with that gate beside them (``antenna_sink_N``), or
its lone repeater is sized up to it, and its diodes go. The design is then
legalized and routed again. Every choice is made before the first edit, and
the edits run on placement parasitics. Otherwise the resizer stopped with
``EST-0104`` ("inconsistent parasitics state"), either when ``insert_buffer``
followed an edit made through the database or when it ran on the global
route's parasitics outside an incremental route. Each pass writes its choices
to ``reports/7_grt_antenna_sinks_N.txt``.

While global route still overflows, ``make route-trial`` gives sign-off a
routed layout to judge: ``route_trial.tcl`` routes globally with three
congestion rounds and the overflow allowed, fills the rows, runs the detailed
router's first ``TRIAL_ROUTE_ITERATIONS`` + 1 passes, and writes the final
database, DEF, netlist and GDS with their parasitics. It repairs nothing, so
its layout breaks the rules wherever the router was short of tracks. It is
not part of ``make backend``.

``route_detail.tcl`` fills the free rows with decap and fill cells first,
because decap placed after routing can break spacing to the wires. The decap
cells leave out ``decap_12``: its nitride poly cut reaches its right edge up
to 1.475 um, and ``and2_0``'s cut has a step that starts 0.16 um inside its
left edge, so each ``decap_12`` abutting an ``and2_0`` on its left broke
``npc.2`` (0.27 um) in run 27's sign-off DRC (4 markers). A probe that
abutted each decap with each cell of run 25 build B's layout in KLayout, on
both sides, found no other pair that breaks the rule. It then
routes, checks antennas, and for a second round clears the rows, repairs the
antennas, fills the rows again and routes again. Each round takes longer than
its routing, because removing the fill with the router loaded updates the
router's copy of the design for every cell: 10 to 31 minutes in run 10 and
25 minutes in run 13. Clearing only the fill around the pins that
``check_antennas`` reports is not enough, because ``repair_antennas`` finds
more nets than that report (129 against 39 in run 13) and its diodes then
find no free sites (``DPL-0036``), so every filler comes out between rounds.
The router's markers are in ``reports/8_route_drc.rpt``.

Finishing and GDS
-----------------

``finish.tcl`` connects every supply pin and writes ``final.odb``, ``final.def`` and ``final.v`` before it extracts
parasitics, since extraction drops the router's patches. It streams
``final.gds`` from the DEF with KLayout (``backend_stream.py``), using the
kit's ``sky130hd.lyt`` layer map with the LEF files named by absolute path; the
``.lyt`` names them relative to the DEF's folder, and a DEF streamed from
elsewhere loses its vias with only a warning. The script replaces each cell
and the SRAM by its layout, copies the pin shapes onto the drawing purpose of
their metal and stops when any via layer is empty. It then extracts each
corner with the PDK's OpenRCX rules (max at ``ss``, min at ``ff``) and
reports timing, antennas and electrical violations.

ECO
---

``eco.tcl`` is a round on the routed database for the last setup, hold,
slew and capacitance misses. It reads the parasitics that ``finish``
extracted, or with ``ECO_SPEF_DIR`` set to sign-off's ``parasitics`` folder
its ``ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef``. It does not extract
again on entry, since extraction drops the router's patches from the wires
that the round keeps. When nothing is left to fix, or repair changes no cell,
it leaves ``final.odb`` as it was.

First the round takes out the ring's delay stages (Clock and reset trees
above) by which the ring's registers stand after the fast domains' mean on the
extracted wires, one stage for each measured stage delay, the last stages
first. The tree stage counts those stages on placement estimates, and in run
22 the estimate missed the 3 mm wire from the ring's root buffer to its tree,
which repair buffered only later: the tree stage added 11 stages where run 21
took 3, and the ring's insertion delay reached 4.936 ns at ss on the finished
layout. The round took 8 of them out.

Otherwise it adds repeaters and diodes where the extracted wires need them
(below), removes the fill, repairs design, setup and hold in the
functional mode with the RAM pins' short nets held, clears fill and decap
around each new or resized cell, and legalizes only those cells while every
other cell is locked. It drops the wires of the nets whose pins changed or
moved, routes them with an incremental global route and the detailed router,
and repairs antennas in up to ``ANTENNA_ROUNDS`` - 1 rounds. The result goes to
``eco.odb`` and is extracted. It replaces ``final.*`` and the GDS only when no
figure is worse than the input's: setup slack of the constraints, the worst
slack of the flow-only bounds (``bounds``), hold slack, slew and capacitance
misses, antenna nets and router violations. ``reports/eco.txt`` gives the
figures before and after and the verdict. On run 12's finished layout the
round repaired 1,360 slew misses down to 201, but new repair buffers, sized
on estimated wires, raised the capacitance misses from 2 to 14 and decoder
setup lost 60 ps, so the round kept the input. On run 13's finished layout
the round changed 989 cells for 143 slew misses, since it repaired with the
placement stages' 50% slew margin; its incremental global route overflowed
(309) and the detailed router stopped with ``DRT-0352``, so the round kept the
input again. The round now repairs slew and load with the margins
``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN`` (10%), which the extracted wires
allow. Hold buffers then put new drivers on long nets with diodes, so slew and load are repaired once
more after hold repair, and hold after that. The round keeps its routed
result whenever the detailed route finishes with no more router violations
than the input had, and names in ``reports/eco.txt`` each figure that got
worse; ``make signoff`` signs that result. Kept only when no figure got
worse, a trial of the round on run 13's finished layout (3 threads) fixed
hold (-0.286 to +0.046 ns by the flow's extraction) and both antenna nets,
but was dropped for 65 more slew misses at diodes behind the new hold
buffers (143 to 208). Shift-mode hold is not repaired in the round: a
session that read ``func.sdc`` and then ``read_sdc -mode shift`` stopped on
the second file (``smp_valid already has an input delay with a reference
pin, which OpenSTA can't replace or unset``, run 17's probe). In run 15 the
kept round took hold from -0.295 to +0.043 ns and antenna nets from 2 to 0,
and slew misses from 33 to 97; in run 16 it changed 17 cells, took hold from
+0.030 to +0.051 ns and slew misses from 244 to 95, and left two antenna nets
that it had not rerouted. A trial that repaired every antenna net in the
round, rerouted or not, went from 2 nets to 1 and back to 2, one of them a
decoder clock leaf, since the router moved other wires to reach the new
diodes (run 17), and was not kept.

The misses that the round left in run 16 came from long, detoured routes on
met1 and met2, not from weak drivers: run 19's 95 slew pins lay on 8 nets
routed 1,550 to 2,750 um for loads 100 to 1,180 um from their drivers
(run 20's record). The resizer cannot see that wire here, since with no
estimated parasitics it repairs on wire load models (``EST-0027``). The
round therefore finds such nets itself before repair. It lists every net
with a pin over the slew limit, on the extracted
wires at ss, less a margin of 15% that the round's own script holds rather
than ``flow/backend.mk``, so that a change reruns the round alone. That
margin is wider than repair's, since the router moves the neighbours of the
nets that it routes again: in run 22 a RAM output net at 0.894 ns, left
alone by the 10% margin that the list then used, came out of the round at
1.001 ns beside three repeated nets of the same RAM.
A trial of the round at 20% on run 22's finished layout (3 threads, 27
minutes) added 78 repeaters on 31 nets and left no slew, capacitance,
antenna or router miss by the flow's extraction, with hold at +0.054 ns. On
run 23's layout, though, the round's router stalled at 20% (774 violations),
at 15% (612), at 15% with the repeaters spread 20 um apart (657) and, in a
trial, at 10% (468), each time after a retry for a pin without access point
(``DRT-1231``) that took the pin's net's wires out and routed again in the
same session (run 23's record). A trial that took those wires out ahead of
the first route met no such pin and converged to 0. The round therefore
starts again in a new session when its router stops on such a pin, with the
nets named routed afresh from the start, and fails if that session stops the
same way.

* Loads further than ``ECO_REPEATER_NEAR`` (150 um) from the driver are
  grouped. Each group gets a chain of ``ECO_REPEATER_CELL`` (buf_8), a stage
  at least every ``ECO_REPEATER_HOP`` (300 um), from the driver or from a
  repeater already on the net.
* Chain points on or within ``ECO_REPEATER_CLEARANCE`` (12 um) of a RAM move
  that far out from its nearest edge.
* A RAM pin whose short net misses gets its buffer moved to the other end of
  the pin's RAM edge. The neighbouring pins' nets can take the narrow
  space's tracks from one end, so that the router runs the net round the RAM
  (posterior RAM 3's ``addr1[2]``: 2,169 um for a pin 106 um away).
* Each gate pin over an antenna ratio on the input gets a diode beside it.
* Every net listed above is routed again.

The antenna rounds repair while any net breaks the rule, since the
neighbours that the router moves can break it in turn. New cells get wider
windows of cleared fill (25 um and three rows for repeaters), and a failed
legalization leaves the input as it was.

In run 20 the round added 39 repeaters on 13 nets and moved one pin
buffer. Its two antenna rounds went from 3 nets to 1 and then none. By the
flow's extraction it left no slew, capacitance or antenna miss and no router
violation, with setup at +1.101 ns and hold at +0.051 ns.

The antenna rounds repair with the congestion allowed
(``repair_antennas -allow_congestion``), as the round's incremental global
route does, and so do the clock skew and shift-mode rounds. Without it, the
repair's own reroute marked the guides congested wherever the round's
repeaters had left a few gcells over, and the detailed router refused them
(``DRT-0352``, "Input route guides are congested"): in run 25's build B,
after an overflow of 6, and in run 27's first attempt, after an overflow of 2.
Either time the round kept finishing's database, with its hold and slew
misses and the ring's delay stages.

The round also runs again, in a new session on its own result, while slew
or load misses are left, up to ``ECO_ROUNDS`` (3) rounds in all; each
round's report is kept as ``reports/eco_roundN.txt`` before the next one
starts. Its repeaters in the channel between the RAM rows can themselves be
routed round it: on a copy of run 27's finished layout (build E) the first
round took slew pins from 89 to 7, but left 0.50 and 0.45 pF on two
``mux4_4`` outputs whose nets it had rerouted, 260 um from their loads. The
second round left 3 slew pins and 1 load miss, and the third none, with setup
at +1.039 ns and hold at +0.054 ns by the flow's extraction.

The target reruns only when ``finish`` has run again or the SPEF files
change:

.. code-block:: sh

   make eco ECO_SPEF_DIR=build/signoff/cmmb_sync/parasitics

Clock skew round
----------------

``eco_clock.tcl`` (``make eco-clock``, in ``flow/eco_clock.mk``) runs between
the functional round and the shift-mode round. The specification bounds each
domain's clock skew at 0.6 ns at ss, register and RAM clock pins included,
without the OCV derates (``make check-tree``). Run 23's layout read 0.615 ns
in the sample domain there: its latest pins, ``u_sample_bridge`` on
``clkbuf_leaf_250``, arrive at 3.479 ns behind a ``clkbuf_5_1_0`` that the
tree builder placed north of the sync RAM while all nine of its loads lie
south and west of it (0.616 ns of slew at their inputs); its earliest,
``u_pilot``'s window and score registers on ``clkbuf_leaf_190``, at 2.864 ns.
A probe moved that buffer south of the RAM on run 23's final database and
timed it on placement estimates, which do not see the route round the RAM:
they put the domain's latest arrival 0.165 ns later. The move was not taken
further, and the buffer's place is left to the tree stage.

The round measures each domain on the extracted wires with the derates taken
out. Where the skew exceeds ``CLOCK_SKEW_TARGET`` (0.53 ns), each leaf buffer
whose earliest register arrives before the domain's latest arrival less that
target takes a smaller clock buffer on its own site: the largest of
``CLOCK_SWAP_MASTERS`` (``clkbuf_8``, then ``clkbuf_4``) that lifts its
earliest register to that floor, else the smallest whose output slew stays
within ``CLOCK_SWAP_SLEW`` (0.20 ns at ss). Against the 150 ps clock-path
limit at tt: a probe that swapped four of run 23's early leaves, timed with
sign-off's tt and ss parasitics, read 0.63 to 0.64 times the ss slew at tt,
so 0.20 ns at ss is about 0.13 ns at tt. With the derates set again, a swap is taken back
when hold at any data pin of its registers falls below ``HOLD_MARGIN``. The
swapped cells keep their origin, so nothing else moves; their two nets are
routed again, antennas are repaired as in the other rounds, and the result
is kept on the same terms as the shift-mode round, with the skew before and
after in ``reports/eco_clock.txt``. The settings live in
``flow/eco_clock.mk``, so a change to them reruns this round and the ones
after it only.

A leaf with a light load gains little from a smaller master. On run 27's
first attempt (build E, the functional round run three times), the decoder
read 2.806 to 3.446 ns at ss, and 26 swaps left it at 2.815 ns and 0.631 ns
of skew: ``clkbuf_16`` to ``clkbuf_4`` took satellite 5's RAM leaf from 2.806
to 2.828 ns. Each leaf still under the floor after the swaps therefore gets
a ``CLOCK_DELAY_MASTER`` (``clkbuf_2``) ahead of it, on its site, in passes
measured again like the swaps: a stage's input loads the leaf's parent less
than the leaf did, which clocks its siblings earlier. A stage is taken out
again when the leaf's latest register would come after the domain's latest,
its output slew passes ``CLOCK_SWAP_SLEW``, or hold at the leaf's registers
falls below ``HOLD_MARGIN``. The decap around the stages is cleared before
they are legalized alone, since with only the fill out legalization found no
room (``DPL-0036``). On build E with one pass, 24 leaves took a stage
(0.10 to 0.19 ns each) and the decoder read 0.586 ns, its earliest register
then on a sibling of seven delayed leaves of the column bank. With passes
(build E2), 24 and then 8 leaves took a stage, the round routed with no
router or antenna violation, and the tree check read the decoder at
3.446 ns and 0.530 ns, the sample domain at 3.055 and 0.480 ns and the ring
at 3.047 and 0.144 ns (CLOCK TREE PASS), with hold at +0.062 ns.

Before it lifts the early leaves, the round splits the slowest buffer on the
way to a domain's latest registers while they arrive after
``CLOCK_LATE_TARGET`` (3.43 ns, the 3.5 ns limit less 50 ps of margin and
20 ps for the round's measure against the tree check's). On run 28's
layout the decoder's latest registers, the check-state RAM write registers,
arrived at 3.513 ns behind satellite 12's third stage, which drove its ten
leaves with 0.354 pF at 0.54 ns of slew and 0.668 ns of delay. A buffer is
split only when its output slew at ss reaches ``CLOCK_SPLIT_SLEW`` (0.30
ns): a copy of it, on the same input net, takes the half of its loads
farthest from it and stands beside the original. Placed at the centre of
its loads instead, the copy's input wire hung on the stage above, and the
decoder's latest register came out at 3.605 ns after routing on run 28's
layout. A cut at the median of the axis along which the loads spread most
served run 28's layout, but on run 30's it kept the leaf beside satellite
7's third stage with the two RAM leaves 1 mm away, whose clock pins then
came last at 3.539 ns. Each antenna diode on the buffer's net goes with the
load nearest to it. Left on the original, the far leaves' diodes kept its
net 1 mm long, and the near leaves' registers came last at 3.503 ns. On a copy of that layout a split of the leaf below the stage,
the buffer with the most loads, made the decoder's latest register 43 ps
later instead. The split is taken back when a path from the registers below
the copy would miss hold by ``HOLD_MARGIN`` with the derates set. Paths into
scan inputs are left out of that test, since the shift-mode round repairs
them: on the copy, the stage's split left 10 ps into a scan input below the
original stage and at least 0.224 ns elsewhere. The round keeps no result
in which a domain over its target comes out with a later latest register or
more skew than before.

The cells below a kept split, on both halves, keep their masters and get no
delay stage. The split's new net has no parasitics until it is routed, so
the round would see the copy's loads too early: in run 29's first pass of
the round it read satellite 12's leaves 1, 2 and 4 at 2.88 ns, swapped and
delayed them, and after routing the RAM clock pins behind leaves 1 and 2
came last at 3.534 ns, where they had been at 3.478 ns. With those cells
left alone, run 29's round read the decoder at 2.934 to 3.452 ns (0.518 ns
of skew) after routing.

Fill removal and ``global_route -start_incremental`` come before the round's
first edit, so that the incremental router sees every new cell and net, as
in the functional round. In run 28 they came after the edits: seven of the
13 delay stages' output nets got no guide and no wire, and sign-off found
them open. After its antenna rounds the round lists each pin of the nets
it touched that its net's wire does not reach, a pin being reached when a
point of the wire lies inside the pin's box (``flow/scripts/wire_reach.tcl``),
and keeps no result with such a pin. On run 28's final layout that list
holds the 14 pins of those seven nets and no pin of any other net.

Shift-mode ECO round
--------------------

``eco_shift.tcl`` (``make eco-shift``, in ``flow/eco_shift.mk``) follows the
functional and clock skew rounds and repairs hold in the scan shift mode alone, with
``constraints/shift.sdc`` and the functional round's extracted wires. One
OpenSTA session cannot hold both modes: ``read_sdc -mode shift`` after
``func.sdc`` stopped with ``smp_valid already has an input delay with a
reference pin, which OpenSTA can't replace or unset``. The slew and load
repair that follows hold repair in ``eco.tcl`` stopped in this round with
``RSZ-0074`` on incomplete guides, so the round repairs hold only. It then
clears fill beside the new cells, legalizes them alone, reroutes the nets
they touch and keeps its result on the same terms as the functional round,
with its figures in ``reports/eco_shift.txt``. Its antenna rounds, like the
functional round's, repair while any net breaks the rule. In a trial on run 17's final
layout it took shift-mode hold from -0.007 to +0.042 ns with 6 hold buffers
(51 cells new or resized, 102 nets rerouted), and a probe with the
functional constraints gave setup +1.100 ns and hold +0.059 ns, as before.

The stage runs again when its inputs change, and also when ``final.odb`` is
no longer the one that it left, since a functional round that runs again
writes ``final.odb`` with the same report.

Hand-off views
--------------

``make views`` writes into ``build/cmmb_sync/views/``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``cmmb_sync.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``)
   * - ``cmmb_sync.v``
     - netlist of the final database
   * - ``cmmb_sync_CORNER.lib``
     - timing model, one session for each corner
   * - ``cmmb_sync_CORNER.spef``
     - parasitics of that corner
   * - ``cmmb_sync_MODE.sdc``
     - constraints of each mode, as read on the built tree

Each timing model is written in a session that holds only its own corner.
With several corners loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at the chip. The model reads the
functional constraints without ``set_driving_cell``, since the chip gives its
own drivers.

Restarting from a checkpoint
----------------------------

Every target rebuilds what it depends on, so ``make route-detail`` after a
change to ``cts.tcl`` runs the tree, global route and detailed route again.
To run one stage alone on its existing checkpoint, call its script with the
settings that make exports, for example:

.. code-block:: sh

   make -n route-detail        # shows the command and its environment
   make route-detail           # reruns from 7_grt.odb if only route_detail.tcl changed

Each stage's log is ``build/cmmb_sync/logs/STAGE.log``. A failed stage leaves
no hash beside its output, so the next make runs it again.
