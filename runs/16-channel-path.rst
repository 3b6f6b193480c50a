Satellite chains off the channel (sign-off cut off by a machine stop)
=====================================================================

Run 16 is ``make signoff THREADS=12`` of be72d2a in a clean clone with an
empty build folder. Its one change to run 15's flow is the path of each
satellite chain: of the two L paths from the root gate to a satellite,
``cts.tcl`` takes the one with fewer buffers over RAMs and then the one with
less length inside the channel between the RAM rows (Decoder tree in the
back-end notes). A trial from run 15's scan database to global route (3
threads, global-route parasitics at ss) had moved the decoder's clock pins
from 2.975 to 4.114 ns to 2.968 to 3.587 ns, and decoder hold at global route
from -0.054 to +0.064 ns.

The machine stopped while sign-off's DRC was running, after the flow and
all but five of sign-off's checks had ended. The build folder was lost with
the machine, so this record holds the figures read from the run's logs and
reports while it ran; its sign-off gave no verdict and wrote no record, and
the project's own checks did not run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan
     - 793
     - synthesis 96, floorplan 11, grid 29, global placement 548, detailed
       placement 77, scan 32
   * - tree
     - 386
     - chains along the L path off the channel where one exists
   * - global route
     - 833
     - overflow 0
   * - detailed route
     - 2,537
     - 0 router violations, 2 antenna nets after two rounds, 7,751 diodes
   * - finish
     - 210
     - hold +0.030 ns worst before the round, 244 slew misses (flow's count)
   * - ECO
     - 633
     - 17 cells new or resized, 34 nets rerouted; hold +0.030 to +0.051 ns,
       slew misses 244 to 95; the two antenna nets were not rerouted, so
       no antenna round ran; kept
   * - views
     - about 420
     - one session a corner

After the round, by the flow's extraction at ss (setup) and ff (hold):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Domain
     - Setup (ns)
     - Hold (ns)
     - Run 15
   * - sample
     - +2.323
     - +0.051
     - +2.325 setup
   * - decoder
     - +1.100
     - +0.059
     - +1.130 setup, +0.043 hold
   * - ring
     - +39.145
     - +0.171
     - +39.188 setup

72,992 cells, 47.65% utilization on the L.

Sign-off so far
---------------

``signoff run signoff/cmmb_sync.toml --record`` had ended every check but
drc, levels, goals, faults and record:

- pass: lock, design, size, structure, bench, equiv, coverage, grid,
  crossings, gatesim, mutants, macros, placement, power, parasitics, rtl,
  corners, ir, exceptions, constrained, sdc, routing (1,144 s) and lvs
  (1,831 s);
- open (pending rows): antenna, two nets over the ratio, posterior
  ``write_data[5]`` on met1 (ratio 561.6) and one met3 net at 5,163.6
  against 5,047.3; electrical, 95 slew pins at ss and 57 at tt, the worst
  a diode pin at 2.04 ns; slack, one endpoint in shift mode at ff, -0.009
  ns, from a ring port to ``u_sample_bridge.reg_wdata[6]``, with functional
  hold met in every mode and corner;
- failed: clocks, only on its pending row for port skew, which no longer
  fails (as in run 15); rebuilt, since the committed views were run 13's.

The round repairs antennas only on the nets that it reroutes, and the two
nets over the ratio after detailed route were not among them. Shift-mode
hold is not repaired in the round.

What followed
-------------

The release flow is unchanged from this run. Run 17 built it again on the
new machine to the views (runs/17-release), and the committed views and
pending rows were renewed from it before the release run.
