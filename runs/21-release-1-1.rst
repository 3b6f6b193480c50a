Release run of 1.1
==================

Run 21 is the release run of 1.1: ``make signoff THREADS=12`` of 48e50f7 in a
clean clone with an empty build folder, run once without a stop. It started at
16:41 and ended at 19:06 (2 h 25 min): 80 minutes of flow to the views and
picture, 54 of sign-off and 10 of the project's own checks. The RTL,
constraints and flow are run 20's (flow at ca99ffc, sign-off at ed93c29); the
commits after ed93c29 change records and documents only.

Every stage gave run 20's results. The ECO rounds' reports equal run 20's line
for line except the fill times, the views equal the committed ones (sign-off's
rebuilt check), and ``--record`` left ``runs/signoff.csv`` unchanged, so every
recorded figure is run 20's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan
     - 551
     - 57,600 cells after synthesis, 9,449 scan flops
   * - tree
     - 312
     - as run 20
   * - global route
     - 637
     - overflow 0
   * - detailed route
     - 1,503
     - 0 router violations
   * - finish
     - 148
     - as run 20
   * - functional and shift-mode ECO rounds
     - 998 and 410
     - as run 20: 39 repeaters on 13 nets, antenna rounds 3, 1, 0 nets
   * - views and picture
     - about 260
     - one session a corner and a mode

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cmmb_sync: 31 passed; not applicable: frozen, levels, record
   make signoff: every part passed

Every check passed: lock, rebuilt, design, size, structure, bench, equiv,
coverage (lines 99.43%, branches 98.58%), grid, macros, gatesim, antenna,
mutants (90.0% of all, 100% of control), crossings, power (136.1 mW at ss,
estimate), placement, parasitics, electrical (46 of 46), slack (111 of 111;
setup +1.144 ns, hold +0.049 ns in shift mode at ff), rtl, corners, ir
(0.057%), clocks, constrained, exceptions, sdc, routing, lvs (10 of 10), drc
(0 markers, 3,121 s), goals and faults (3 of 3).

The project's own checks, as they printed their verdicts:

.. code-block:: text

   SCAN PASS
   XPROP PASS
   CLOCK TREE PASS
   floorplan check: all passed
   VIEWS READBACK PASS
   check-scan-bad: the broken chain fails, as it must
   check-xprop-bad: the unreset register fails the run, as it must
   check-tree-bad: the tightened targets fail, as they must
   check-views-bad: the moved pin fails, as it must
   check-views-bad: the dropped setup arc fails, as it must

The tree check measured 3.291 and 0.358 ns (sample), 3.425 and 0.564 ns
(decoder) and 2.599 and 0.079 ns (ring) of insertion delay and skew at ss, and
reset release within 3.600, 4.209 and 0.709 ns. ``make insertion-report`` on
this build gave the figures of the integration notes (Clocks).

Release bars
------------

``signoff run signoff/cmmb_sync.toml --release --out build/signoff_release`` on
the same build:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmmb_sync: 32 passed; not applicable: frozen, levels

It refused nothing and failed nothing. Against ``make signoff``'s run it adds
one check, ``record``, which compares the build's figures with
``runs/signoff.csv`` (21 of 21 items), so 32 checks pass where ``make
signoff`` counted 31. The pending list's project row ``reset_to_output`` was
not refused. The other 31 checks gave the same items as in ``make signoff``
(drc 3,133 s). The run took 53 minutes.

What stays open
---------------

The project's own pending row ``reset_to_output`` is not a sign-off check, and
sign-off's verdicts do not cover it: a fast reset's assertion reaches the
``sb_``, ``byte_`` and ``est_`` outputs through the registers' clears, which
sign-off's timer does not time. On this layout the block takes 6.08 ns to
``est_timing[16]`` and 5.44 ns to ``byte_last`` at ss (run 20's probe), which
leaves the chip's reset flip-flop 0.12 ns. Release 1.2 changes the design for
it.
