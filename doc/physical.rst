Physical design
===============

cmmb_sync is placed and routed flat on an L-shaped die, a 3:2 rectangle less
its north-east quarter, where the chip's slot buffer sits. Ten SRAM macros
take most of the core: the sync RAM in the sample arm to the north-west, and
the nine decoder RAMs in two rows along the south arm. The cells fill the
channels and the strips around the RAMs. This page gives the floorplan, the
power grid and the clock plan as the flow builds them, and the use of the flow
up to placement. :doc:`plan` gives the reasoning behind the regions.

Outline
-------

The flow sizes the outline from the synthesized netlist, after every flop has
been swapped for its scan twin, so that cells, taps and RAMs fill 46% of the
L's core. Taps are estimated at one per 28 um of row (1.64% of the row area)
before the rows exist, and counted afterwards. The die height steps by two
rows and the width by two sites, so that both arms hold whole rows, and the
core is the die inset by 11.04 um at the sides and 10.88 um at the top and
bottom, notch edges included.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells after the scan swap (57,740, scan-enable tree included)
     - 0.478 mm\ :sup:`2`
   * - RAMs, 10 x 683.1 x 416.54 um
     - 2.845 mm\ :sup:`2`
   * - Taps, 60,430 of 1.25 um\ :sup:`2`
     - 0.076 mm\ :sup:`2`
   * - Core of the L
     - 7.402 mm\ :sup:`2`
   * - Utilization at the start
     - 45.92%
   * - Die, outer box
     - 3,884.24 x 2,589.44 um
   * - Notch, north-east quarter
     - 1,942.12 x 1,294.72 um
   * - South arm of the core, height
     - 1,272.96 um
   * - West arm of the core, width
     - 1,920.04 um

Because the RAMs take 2.85 mm\ :sup:`2` of the core, the cells themselves sit
at about 12% of the area left to them, and the outline is set by the RAMs and
their channels rather than by the logic. The plan's 38,000 cells came in at
38,209 after synthesis with the stock ABC script and at 57,345 with the
delay-driven script that the flow uses, for the same cell area (see
`Synthesis`_). The floorplan stage counts the cells of each unit by their
hierarchical names into ``reports/units.txt`` of the build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit (instance)
     - Cells
     - Area (um\ :sup:`2`)
     - Plan
   * - pilot_search (``u_sample.u_pilot``)
     - 20,304
     - 156,478
     - 6,500
   * - ldpc_decoder (``u_decoder.u_decoder``)
     - 20,854
     - 178,444
     - 12,000
   * - correlator (``u_sample.u_correlator``)
     - 6,445
     - 54,833
     - 5,500
   * - peak_unit (``u_sample.u_peak``)
     - 4,624
     - 31,363
     - 3,500
   * - byte_output (``u_decoder.u_bytes``)
     - 2,535
     - 23,629
     - 1,500
   * - slot_deinterleaver (``u_decoder.u_reader``)
     - 1,023
     - 9,325
     - 2,500
   * - ring_node (``u_ring``) and two bridges
     - 897
     - 13,208
     - 2,500
   * - registers of both domains
     - 590
     - 6,652
     - 2,000
   * - domain_control (two), wrappers and scan-enable tree
     - 468
     - 3,884
     - 300
   * - Total
     - 57,740
     - 477,816
     - 36,000

The counts are after the scan swap and with ABC's delay-driven mapping, which
uses about 1.5 times as many, smaller gates as the stock script.

Die and core are drawn as polygons, so the notch holds no rows and no grid.
The flow also puts routing obstructions on met1 to met5 and a placement
blockage over the notch.

RAM placement
-------------

The RAMs are found by master name and sorted by their hierarchical names:
``*sync_ram*`` (1), ``*posterior*`` (4) and ``*check*`` (5). Each is placed in
N, S, FN or FS only, because its met4 supply bars run north to south and must
cross the horizontal met5 straps. In the LEF, port 0's data, mask and
``addr0[1:0]`` are on the south face and its clock, selects and
``addr0[8:2]`` on the lower west face. Port 1's data, clock and
``addr1[1:0]`` are on the north face, ``csb1`` and ``addr1[6:2]`` on the east
face, and ``addr1[8:7]`` on the south face near its east end.

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 46

   * - RAM
     - Orient.
     - Lower-left (um)
     - Reason
   * - check-state 0
     - S
     - 11.04, 736.56
     - upper row, west edge; port 0's west face turned to the channel
   * - check-state 1
     - FS
     - 805.80, 736.56
     - upper row; read face down to the middle channel
   * - check-state 2
     - FN
     - 11.04, 143.16
     - lower row, west edge; port 0's west face turned to the channel
   * - check-state 3
     - N
     - 805.80, 143.16
     - lower row; read face up to the middle channel
   * - check-state 4
     - N
     - 1,600.57, 143.16
     - lower row, between the two blocks; read face up to the middle channel
   * - posterior 0, 1
     - N
     - 2,395.34 and 3,190.10, 143.16
     - lower row; read faces up to the middle channel
   * - posterior 2, 3
     - FS
     - 2,395.34 and 3,190.10, 736.56
     - upper row; read faces down to the middle channel
   * - sync
     - N
     - 164.65, 1,474.86
     - north-west quarter; port 0's south-west corner towards the west pins

The lower row holds five RAMs and spans the core's full width, so the outer
RAMs sit flush with the west and east core edges and the four channels
between the columns share what is left: 111.7 um each. The upper row leaves
its middle column free (905 um between check-state 1 and posterior 2). Every
net between the decoder and the notch edge, the west arm or the upper row's
write faces crosses that row, and with five RAMs in it as well, global route
overflowed by 42,325 over the upper row's RAMs (run 07). Most of that
overflow turned out to be scan links laid across the RAM rows, which run 09
removed; the free column has stayed. Flush placement leaves
no row under 14 um, which would get no tap. The west column of the
check-state block is mirrored, so that both columns of that block turn their
port 0 address faces to the channel between them and only the five port 1
address pins face the edge.

The south arm's height is shared among a bottom strip (132.3 um), the lower
row, the middle channel (176.9 um), the upper row and a top strip under the
notch edge (130.7 um). The middle channel takes both rows' read data and holds
the check-node units. The bottom strip carries the lower row's port 0 pins and
the byte output, and the top strip the upper row's port 0 pins and the
deinterleaver. Every RAM's top edge lies 0.8 um above a multiple of 6.9 um,
where global routing reaches its pins.

Cells keep 2 um from every RAM's sides and 7 um from its top and bottom
faces (``MACRO_HALO``, ``MACRO_HALO_Y``). The global router gives the gcell
row that holds a RAM's top edge no vertical capacity, and cells placed in it
left 92 gcells overflowed by one track over posterior 2 and the sync RAM
(run 09). Soft placement blockages cover the channels
between side-by-side RAMs, so that global placement leaves them to the RAM
pins' wires, while repair buffers may still go there.

Pins
----

Pins are placed by the flow, group by group, at even spacing on the routing
tracks: met3 on the west edge, met2 on the south and notch edges.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Edge
     - Ports, in order
     - Position
   * - west
     - ``smp_``, ``fft_``, ``rst_sample_n``, ``clk_sample``, ``est_``
     - the sample arm only, ``clk_sample`` at its middle (y = 1,942 um)
   * - notch, from below
     - ``clk_decoder``, ``rst_decoder_n``
     - 10 to 30 um east of the inner corner
   * - notch, from below
     - ``sb_``
     - from 40 um east of the inner corner, one pin in 6 um, over the upper
       row's free column
   * - south
     - ``scan_``
     - under the channel west of check-state 4
   * - south
     - ``clk_ring``, ``pm_``, ``ring_``, ``rst_ring_n``
     - under the channel east of check-state 4
   * - south
     - ``byte_``
     - from 40 um east of posterior 0's west edge

Power grid
----------

The block has one supply pair, ``vccd1`` and ``vssd1``, which the cells reach
through VPWR and VGND and the RAMs through their own pins of those names.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - Width, pitch (um)
     - Direction
     - Use
   * - met1
     - 0.48, row pitch
     - east to west
     - rails on every row boundary
   * - met4
     - 1.6, 27.14
     - north to south
     - straps over the cells, cut around the RAMs
   * - met5
     - 1.6, 27.2
     - east to west
     - straps over everything, and the block's supply pins

Met5 carries nothing but these straps. Over each RAM, a macro grid joins the
RAM's met4 ring bars (at both its west and east edges) to every met5 strap
that crosses them. The power stage ends with ``check_power_grid`` on both
nets, which fails on any supply pin that the grid does not reach.

Clock and reset plan
--------------------

Each clock enters with its interface, and each fast domain's root clock gate
(the ``sky130_fd_sc_hd__sdlclkp_4`` inside ``clock_gate``) is placed by the
floorplan at the centre of its region and held there through global
placement: the sample gate at the centre of the west arm, the decoder gate in
the middle channel below the notch's inner corner. The domain's always-on part
follows it. The tree is built in the clock-tree stage, which follows
placement, and the gate drives the first buffer of its tree directly.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Root pin
     - Tree
   * - ``clk_sample``
     - west edge, middle of the sample arm
     - gate near the centre of the north-west quarter; sync RAM clock pins
       balanced with the flops
   * - ``clk_decoder``
     - notch edge, 10 um from the inner corner
     - down the free column of the upper row to the gate in the middle
       channel, then along the south arm
   * - ``clk_ring``
     - south edge, middle
     - ring node and the ring halves of both bridges, near the pin

Each domain must keep its skew within 0.6 ns and its insertion delay within
3.5 ns, RAM clock pins included. Each domain's reset leaves its reset
synchronizer on a buffered tree that must reach every flop within 6 ns; at
placement that tree is the one repair builds.

Scan
----

Synthesis maps plain flops. The floorplan stage swaps each for its scan twin
(``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp``, and so on) before it sizes
the outline, so the scan area counts in the 46%. Until the chains are
stitched, each scan input loops back to its own flop's output. The scan
enables hang on a two-level tree of ``buf_4`` from ``scan_en``: 388 leaves of
at most 24 flops, taken in name order so that each leaf serves one module,
under 17 branches. The root clock gates are the RTL's own ``sdlclkp`` cells.

Synthesis
---------

Yosys reads the RTL with ``read_slang``, keeps the hierarchy through mapping,
and flattens before writing, so every cell name starts with its unit's
instance path. The SRAM and the clock-gate cell are black boxes from Liberty.

Most units are mapped for area: adders get Brent-Kung carry trees, and ABC
runs its stock script against the sample period at the slow corner. Units
whose slack after global placement needs it are mapped for delay instead,
with Kogge-Stone carry trees and ABC's delay-driven ``map`` with gate sizing.
They are listed in ``flow/synth.mk`` as ``DELAY_MAP_UNITS`` and
``FAST_ADDER_UNITS``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Unit
     - Worst setup slack, area-mapped
     - Mapping
   * - ``correlator`` (window sums)
     - -6.490 ns
     - delay, Kogge-Stone
   * - ``cordic_angle``, ``peak_unit``, ``peak_divider``
     - -2.759 ns
     - delay (``cordic_angle`` Kogge-Stone)
   * - ``pilot_power`` (squares)
     - +0.442 ns
     - delay, Kogge-Stone
   * - every other unit
     - +0.983 ns or more
     - area

The slacks are at ss on placement's wire estimates, from a histogram of
endpoint slack per unit and domain, read after global placement with every
unit area-mapped and then with the first three rows mapped for delay. The
decoder domain kept +1.485 ns with every unit area-mapped, against +0.596 ns
with the delay-driven mapping of release 1.2. The pilot power squares are
mapped for delay because 0.44 ns leaves too little for the tree's skew.

The whole design mapped for delay gave 57,579 cells, and mapped for area
40,917 in the same area (419,537 against 421,265 um\ :sup:`2` before the scan
swap). The delay-driven script uses many more and smaller gates, and 7,433
of them are ``clkinv`` and ``clkbuf`` cells used as plain inverters and
buffers.

Every array is mapped to one register per word right after ``proc``, and the
generic passes run with ``-keepdc`` and leave registers out of ``wreduce``.
The memory passes would otherwise join adjacent words of an array into one
wide word, and the netlist's register names would then match other
registers of the RTL. The passes also keep register bits that hold a
constant or repeat another bit, such as the five equal RAM enables of the
check-state memories, so each RAM keeps its own enable flop and every RTL
register has a partner for the rtl check. This gives 9,449 flops and 57,610
cells (run 12), against 9,345 and 57,636 before.

Placement results
-----------------

The placed design is timed with ideal clocks, estimated wires (the kit's
met1 figures for every signal wire), 5% derates and 3% setup uncertainty, in
the functional mode. Paths into and out of the RAMs rest on their typical-only
Liberty view, so every figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - clk_sample
     - clk_decoder
     - clk_ring
   * - Setup WNS at ss_100C_1v60
     - +2.389 ns
     - +1.864 ns
     - +38.894 ns
   * - Setup TNS at ss_100C_1v60
     - 0
     - 0
     - 0
   * - Recovery WNS at ss_100C_1v60
     - +7.222 ns
     - +7.065 ns
     - +93.603 ns
   * - Hold WNS at ff_n40C_1v95
     - +0.119 ns
     - +0.170 ns
     - +0.178 ns

Crossings and asynchronous inputs, bounded at 12.5 ns, have at least 8.09 ns
to spare. The global router's estimate, on met1 to met4 with the derating of
``ROUTE_ADJUSTMENT``, uses 14.8% of the resources and leaves 176 G-cell edges
one or two tracks over capacity. Most lie in the middle channel of the
check-state block and along the top of its upper row (x from 750 to 1,500 um),
where placement put much of the decoder's core. The channels beside the
posterior block carry their RAMs' west, east and south-face pins with a few
edges over at most. The pictures are ``reports/4_place.png``,
``reports/4_place_rudy.png`` and ``reports/4_place_congestion.png``.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Stage, 6 threads
     - Time
   * - synthesis
     - 137 to 200 s
   * - floorplan
     - 10 s
   * - power grid
     - 29 s
   * - global placement
     - 505 s
   * - repair and detailed placement
     - 85 s
   * - congestion and pictures
     - 100 s

Using the flow
--------------

Run the stages with make from the project's root. Each stage reruns only when
the content of one of its inputs changes: a hash of the inputs is kept beside
each output (``1_synth.v.hash``) and compared, so touching a file changes
nothing. Build output goes to ``build/cmmb_sync/``, with logs in ``logs/``,
reports in ``reports/`` and each stage's time in ``logs/stage_times.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Target
     - Output
     - Does
   * - ``synth``
     - ``1_synth.v``
     - Yosys synthesis of the files that design.json lists
   * - ``floorplan``
     - ``2_floorplan.odb``
     - scan swap, outline, RAMs, taps, pins, blockages
   * - ``pdn``
     - ``3_pdn.odb``
     - power grid and its connection check
   * - ``place-global``
     - ``4_1_global.odb``
     - port buffers, fanout repair, timing-driven global placement
   * - ``place``
     - ``4_place.odb``
     - repair of slew, load and long wires, detailed placement, timing
   * - ``place-report``
     - ``reports/4_place_*``
     - global route for congestion, layout pictures
   * - ``ci-place``
     - ``4_1_global.odb``
     - the flow through global placement, then the floorplan check
   * - ``floorplan-check``
     - log
     - holds ``CHECK_DB`` (default ``4_place.odb``) to the floorplan targets
   * - ``floorplan-check-bad``
     - ``bad_floorplan.odb``
     - breaks a placed database on purpose and shows that the check fails
   * - ``early``
     - ``build/signoff/``
     - sign-off's early check of constraints and taps on ``4_1_global.odb``

Settings are by stage: ``flow/synth.mk``, ``flow/floorplan.mk``,
``flow/pdn.mk`` and ``flow/place.mk``, under ``flow/config.mk``, which holds
the kit's and the RAM's views. Each OpenROAD run uses ``THREADS`` (6) threads.
The SRAM has only a typical Liberty view; the flow reads a run-time copy of it
at both corners, without its 0.04 ns pin slew limit, which no cell meets, and
the constraints derate the RAM by 10%.

The global placement stage stops on any warning while the constraints are
read (an object that matches nothing, for one) and on any unconstrained
endpoint that ``check_setup`` finds. Cells that a stage adds (port, fanout and
repair buffers) come without supply connections, so the power stage and both
placement stages connect every supply pin by the grid's rules and stop on any
pin left open. The power stage and detailed placement also run
``check_power_grid`` on both nets, which stops on any pin that the grid does
not reach. The floorplan check fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - outline
     - the die is an L whose box is 3:2
   * - utilization
     - netlist cells, taps and RAMs over the L's core within 1.5 points of
       ``CORE_UTILIZATION``; repair buffers are reported apart
   * - macros
     - ten, each N, S, FN or FS, fixed, on the 5 nm grid, inside the core and
       clear of the notch
   * - channels
     - at least ``MACRO_CHANNEL`` (60 um) between any two RAMs
   * - pins
     - each interface on its edge, ``clk_sample`` within 50 um of the middle
       of the sample arm, ``clk_decoder`` within 50 um of the inner corner
   * - notch
     - no row and no pin in it
   * - routing layers
     - signals on met1 to met4 in the settings, no signal pin above met4
   * - scan
     - no flop without scan
