Integration notes
=================

cmmb_sync is one flat hard block. Its outline is an L, a 3:2 rectangle
without its north-east quarter, and your slot buffer sits in that notch. The
block runs on three clocks that you supply and that are asynchronous to each
other. The power manager stops and restarts the two fast domains through a
request and acknowledge handshake, and the host reaches the registers of both
over the register ring. :doc:`interface` specifies the ports, registers and
protocols. This page gives what your chip must provide around them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 42

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk_sample``
     - 12.5 ns
     - tuner reference
     - sample domain, through its root gate
   * - ``clk_decoder``
     - 13.333 ns
     - system PLL, shared with the slot buffer
     - decoder domain, through its root gate
   * - ``clk_ring``
     - 100 ns
     - host's ring master
     - ring node, never gated

The port budgets below count from the mean arrival of the clock at the
block's registers, not from its clock pin. Balance your clock tree so that
the neighbours' flip-flops see their edge together with that mean arrival,
which is later than the edge at the block's pin by the block's own insertion
delay. The sample and decoder trees include the RAM clock pins, whose
load comes from the RAMs' typical-only Liberty, so their figures are
estimates. The ring's tree reaches no RAM.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28

   * - Root
     - ss_100C_1v60: min, mean, max
     - ff_n40C_1v95: min, mean, max
   * - ``clk_sample``
     - 2.604, 2.819, 3.104 ns (estimate)
     - 0.931, 1.022, 1.139 ns (estimate)
   * - ``clk_decoder``
     - 2.975, 3.125, 3.448 ns (estimate)
     - 1.068, 1.138, 1.266 ns (estimate)
   * - ``clk_ring``
     - 2.944, 3.054, 3.075 ns
     - 1.074, 1.126, 1.136 ns

The figures are arrivals at every register and RAM clock pin of run 30's
final layout, from the views' SPEF of each corner, without OCV derates
(``make insertion-report``; run 30's record). Release 1.2's layout (run 24) had 2.890, 3.070
and 3.479 ns for the sample root, 2.936, 3.255 and 3.471 ns for the decoder
and 3.134, 3.243 and 3.268 ns for the ring at ss.
Every domain meets the specification's 3.5 ns of insertion delay and 0.6 ns
of skew there. The decoder has the least margin: 52 ps of insertion delay at
the check-state RAM write data registers, with 0.473 ns of skew after the
clock skew round of the back end.

Pins and budgets
----------------

Each clock and reset enters with its interface. The pins are spread evenly
within their groups, and the LEF gives every position.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Edge
     - Layer
     - Pins
     - Ports, in order along the edge
   * - west, sample arm only
     - met3
     - 97
     - ``fft_`` and ``smp_`` from the south, then ``clk_sample`` at the
       middle of the sample arm, then ``est_`` at a 5 um pitch with
       ``rst_sample_n`` in their middle
   * - notch, from below
     - met2
     - 54
     - ``clk_decoder`` 10 to 30 um east of the inner corner, then ``sb_``
       from 40 um on at a 6 um pitch, over the upper RAM row's free column
   * - south
     - met2
     - 54
     - ``scan_`` in the channel west of check-state RAM 4, ``clk_ring``,
       ``pm_``, ``ring_`` and ``rst_ring_n`` in the channel east of it,
       and ``byte_`` from 40 um east of posterior RAM 0's west edge at a 10 um
       pitch, with ``rst_decoder_n`` in their middle

Signals use met1 to met4 inside the block, and met5 carries only the supply
straps. The west-edge pins stay on the sample arm, because the south-west
quarter holds decoder RAMs.

The budgets below are the delays outside the block. The minimum input and
output delays are 0, and the block meets hold on that basis. The constraints drive every input from a
``sky130_fd_sc_hd__buf_2`` and load every output with 10 fF. If your drivers
or loads differ, the budgets must be checked again.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Ports
     - Clock
     - Input
     - Output
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - ``clk_sample``
     - 5.6 ns
     -
   * - ``fft_valid``, ``fft_first``, ``fft_i``, ``fft_q``
     - ``clk_sample``
     - 5.0 ns
     -
   * - ``est_``
     - ``clk_sample``
     -
     - 6.3 ns
   * - ``sb_``
     - ``clk_decoder``
     - 5.6 ns
     - 5.6 ns
   * - ``byte_``
     - ``clk_decoder``
     - 6.9 ns
     - 6.9 ns
   * - ``ring_``
     - ``clk_ring``
     - 50 ns
     - 50 ns
   * - ``pm_X_stop_req``, ``pm_X_stop_ack``
     - asynchronous
     - 12.5 ns ``set_max_delay``
     - 12.5 ns ``set_max_delay``
   * - ``scan_in``, ``scan_out`` outside shift
     - chain's domain
     - 2.0 ns
     - 2.0 ns

The ``pm_`` bounds count from the pin, without clock latency, and no hold is
checked on them. Read each acknowledge through a synchronizer of your own. The
chip holds the scan ports quiet outside test, and their 2.0 ns only keeps the
paths timed.

Slot buffer
-----------

The decoder reads each slot from your slot buffer as the Slot buffer section
of :doc:`interface` describes. Your slot buffer must keep these rules.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Because
   * - Raise ``sb_slot_valid`` when a slot is complete and hold it until
       ``sb_slot_ready``.
     - A slot offered while the decoder is stopped or in reset is taken
       only once a running decoder sees it.
   * - Answer each accepted request with one response, in request order,
       within 8 cycles of its acceptance, counting only cycles with
       ``sb_rsp_ready`` high.
     - The decoder has at most 4 requests outstanding and keeps
       ``sb_rsp_ready`` high while any is, and it drains for 40 cycles after
       a reset, which covers 4 responses of 8 cycles.
   * - Keep the slot's storage until ``sb_slot_ready``.
     - The decoder reads the slot again after a reset until then.
   * - Accept ``sb_req_valid``, ``sb_rsp_ready`` and ``sb_slot_ready``
       falling without a transfer.
     - A decoder reset withdraws them at once.
   * - Reset the decoder whenever you reset the slot buffer.
     - The decoder has no time-out for responses that a slot-buffer reset
       forgets.

``sb_slot_ready`` is a one-cycle pulse that releases the slot. The decoder
raises it after the last byte of the slot's fifteenth codeword has been taken
on the byte port, about 0.6 ms after the slot's last response. From the next
cycle you may overwrite the slot and offer the next one. Until the release, a
decoder reset reads the slot again from beat 0 of codeword 0.

The 9.5 ms decoding time of a slot assumes that ``sb_req_ready`` is high when
the decoder requests. At the slowest response that the rules allow, the load
takes about 2,300 cycles a codeword and the slot still fits (Decoder cycle
budget in :doc:`plan`). Cycles with ``sb_req_ready`` low come out of the
remaining margin.

Decoded bytes
-------------

Each codeword leaves as 576 bytes on a valid/ready port, with ``byte_last`` on
byte 575, and codewords leave in slot order. Keep ``byte_ready`` high whenever
you can, because a held byte stalls the unload, the next codeword's load and
so the slot's decoding time. Your receiver must accept ``byte_valid``
falling without a transfer, which a decoder reset causes. After the reset the
slot is read again from codeword 0, so codewords that you have already
received arrive again. Discard what you have received of the slot in progress
when you reset the decoder.

Register ring
-------------

cmmb_sync is one node of the host's register ring. It forwards each byte from
``ring_in_*`` to ``ring_out_*`` exactly 8 ``clk_ring`` cycles later and
answers in the frame's own bytes, so the ring never waits. The frame format,
the status codes and the register map are in :doc:`interface`. The answer
depends on the state of the addressed domain.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Domain
     - Status
     - What happened
   * - running
     - OK or NO_REGISTER
     - the access was done, or no register has that address
   * - closing or stopped as the node sees it, or just restarted (Stop and
       restart in the Interface specification)
     - STOPPED, decided at byte 3
     - nothing was sent to the domain
   * - in reset when the access arrives
     - RESET, in the usual time
     - nothing was done
   * - entering reset during the access
     - RESET, unless the domain answered first
     - a write may or may not have landed
   * - clock halted outside a stop handshake
     - RESET when the answer is due
     - later accesses get BUSY, and a write may land when the clock returns

After a restart the node answers STOPPED until it has seen the domain's
closing flag fall and waited four more ring cycles, so the host must retry an
access answered STOPPED.

Stop and restart
----------------

Each fast domain X (``sample`` or ``decoder``) stops and restarts in these
steps. Each step that crosses between clocks takes two or three cycles of the
receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Event
   * - 1
     - You raise ``pm_X_stop_req``.
   * - 2
     - The domain finishes the transfers in flight on its ports and starts no
       new one. The sample domain drops samples and FFT bins from here until
       it runs again.
   * - 3
     - The domain raises its closing flag. The ring node answers new accesses
       with STOPPED, lets the access in flight end and raises its closed flag.
   * - 4
     - Once it sees the closed flag, the domain raises ``pm_X_stop_ack`` and
       lowers the root gate's enable on one edge of ``clk_X``. The gated
       logic sees that edge and no later one.
   * - 5
     - You lower ``pm_X_stop_req``.
   * - 6
     - Two or three cycles of ``clk_X`` later, on one edge, the domain lowers
       the acknowledge and its closing flag and raises the gate enable. The
       gated clock returns one cycle later.

The gate's latch passes the enable in the low phase of ``clk_X``, so the
root gate closes in the cycle after the acknowledge rises and opens in the
cycle after it falls. While it is closed the domain's outputs keep the values
of its last edge, with no request or byte offered and no one-cycle output
(``sb_slot_ready``, ``est_sync_valid``, ``est_int_valid``) high. At restart
the domain runs from the first edge of its gated clock, at most 5 cycles of
``clk_X`` after the request falls and well within the specification's 16, with
all its state intact, because the gate only froze it. The workload run
measures 3 cycles from the request falling to the acknowledge falling. With
prompt neighbours a stop takes about 1 us (Stop latency in :doc:`plan`).

Your power manager must keep these rules:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Because
   * - Never lower a request before its acknowledge has risen, and never
       raise it again before the acknowledge has fallen.
     - The domain sees the request through a two-stage synchronizer, and
       only the acknowledge tells you that it has seen each change.
   * - Keep ``clk_X`` running from raising the request until the acknowledge
       rises, and from lowering it until the acknowledge falls. Halt
       ``clk_X`` at its source only while the acknowledge is high.
     - The domain finishes, acknowledges and restarts only on its own root
       clock.
   * - After a domain reset with the request high, keep the request high and
       the clock running until the acknowledge rises again.
     - A domain reset drops the acknowledge, and the domain stops again
       after the reset.
   * - Stop the decoder before its slot buffer and byte receiver, and restart
       it after them.
     - The decoder finishes its accepted requests and any offered byte
       before it acknowledges, so a stalled neighbour stalls the stop.

A stop during a beacon search or the first FFT symbol marks the result as
interrupted, and the host should start the search again. The 9.5 ms limit for
a slot is counted in time, so a stop while a slot is decoded delays its bytes
by the length of the stop.

Resets
------

Each reset asserts asynchronously and is released through a two-stage
``reset_sync`` on its own clock, so you may release it at any time. The domain
leaves reset on the second edge of that clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 17 58 25

   * - Reset
     - Clears
     - Clock that must run
   * - ``rst_sample_n``
     - The sample domain, ``est_`` outputs included, and its always-on part:
       closing and the acknowledge fall, the gate opens, and the stop and
       closed synchronizers clear. It holds the register strobe of the
       domain's ring crossing low, but leaves the rest of that crossing
       alone.
     - ``clk_sample``
   * - ``rst_decoder_n``
     - The decoder domain and its always-on part, as above.
       ``sb_req_valid``, ``sb_rsp_ready``, ``sb_slot_ready`` and
       ``byte_valid`` fall at once.
     - ``clk_decoder``
   * - ``rst_ring_n``
     - The ring node, with ``ring_out_*`` at 0 at once, closed flags and the
       node's view of closing set to 1, and the toggles and answer slots
       cleared. Through a ``reset_sync`` on each domain's gated clock, it
       also clears the fast half of both ring crossings.
     - ``clk_ring``

Hold each reset low for at least 500 ns, which is 40 cycles of
``clk_sample``, 37.5 of ``clk_decoder`` and 5 of ``clk_ring``. Every flop that
a reset reaches clears asynchronously, and no part of the stop handshake or of
the ring crossing relies on another clock seeing the reset. The ring node
learns of a domain reset from the fast half's RESET answer. If its
synchronizer misses the fall of closing in a short pulse, the closed flag
simply stays high. The protocol therefore needs only the time for the pulse
to pass the reset tree, which releases every flop within 6 ns of its
synchronizer. The 500 ns is a margin over that, and it is the length at which
the testbench applies every reset. Keep the clock of the table running while
the reset is low and until the domain has left reset, because the fast half
answers an access only on that clock. A fast half whose domain is stopped
leaves the ring reset when the gate opens, and the node answers STOPPED
meanwhile.

Assert ``rst_sample_n``, ``rst_decoder_n`` and ``rst_ring_n`` from a
flip-flop on the reset's own clock, while that clock runs. The outputs that a
reset clears then reach their reset values before the next edge at your
receivers, as :doc:`interface` (Reset assertion at the outputs) gives cycle by
cycle. An asynchronous assertion drops them at any point in the cycle,
including your receivers' sampling edge.

The time from your clock edge to the receivers' setup window is shared
between your reset flip-flop and the block (:doc:`plan`, Reset withdrawal).

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - Reset
     - Outputs
     - Your share at ``ss_100C_1v60``
     - Block's share
     - Counted to
   * - ``rst_sample_n``
     - ``est_``
     - 2.5 ns
     - 3.325 ns
     - setup window at the next ``clk_sample`` edge
   * - ``rst_decoder_n``
     - ``sb_``
     - 2.5 ns
     - 4.833 ns
     - setup window at the next ``clk_decoder`` edge
   * - ``rst_decoder_n``
     - ``byte_``
     - 2.5 ns
     - 3.533 ns
     - setup window at the next ``clk_decoder`` edge
   * - ``rst_ring_n``
     - ``ring_out_``
     - 2.5 ns
     - 44.5 ns
     - setup window at the next ``clk_ring`` edge
   * - ``rst_sample_n``, ``rst_decoder_n``
     - ``pm_X_stop_ack``
     - 2.5 ns
     - 10.0 ns
     - 12.5 ns after your edge, read through your synchronizer

Your share runs from your clock edge, balanced to the block's mean clock
arrival (Clocks above), to the reset pin: your flip-flop's clock to output
and the wire to the pin. A ``dfrtp_1`` takes about 0.9 ns at ss, which leaves
about 1.6 ns of repeated wire, or about 3 mm. The block's metal covers its
whole L up to met5, so place each reset flip-flop on the pin's side:
``rst_sample_n`` by the west edge and ``rst_decoder_n`` south of the block by
the ``byte_`` receivers, which run on ``clk_decoder`` too. A flip-flop by the
slot buffer in the notch would need about 3.2 mm of wire round the block's
east end to reach ``rst_decoder_n``.

The constraints time the reset pins as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Constraint
   * - Reset pin, against its own clock
     - input delay 0.0 ns
   * - Paths from the reset pin
     - ``set_max_delay`` 12.5 ns, without clock latency, and no hold or
       removal, since the synchronizer's two stages absorb the release
   * - Reset assertion to the outputs
     - timed by the project's own check with the clear arcs enabled and your
       2.5 ns share as the pin's input delay (``make check-reset-assertion``);
       sign-off's timer leaves the clear arcs off

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Use
   * - ``scan_mode``
     - Static, high in test. Opens both root gates, deselects the RAMs and
       takes each reset straight from its port.
   * - ``scan_en``
     - Shift enable.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains. Chains 0 to 2 are in the sample domain, 3 to 6 in the
       decoder domain and 7 on the ring.

Shift at 40 ns (25 MHz) with one tester clock on ``clk_sample``,
``clk_decoder`` and ``clk_ring``, and hold the three resets high. The
constraints give every clocked port 10 ns each way in shift, a quarter of the
tester period. The RAMs are not tested through the chains. Scan chains in
:doc:`backend` describes how the chains are built.

Power and the notch
-------------------

The block has one supply pair, ``vccd1`` and ``vssd1``. Its supply pins are
horizontal met5 straps, 1.6 um wide at a 27.2 um pitch for each net, with the
two nets 13.6 um apart. They join vertical met4 straps (1.6 um at 27.14 um)
and the met1 rails of the rows. The straps span the core, so they end 11.04 um
inside the west edge and inside the south arm's east edge, and about 1.6 um
short of the notch's west edge in the sample arm. Met5 is the top layer of
sky130, so you can feed the straps only at their ends, with met5 of your own
at the same pitch. Connect both ends of each strap, which for the sample arm
means from inside the notch as well.

Sign-off holds the block's static drop within 3% of each rail, 48 mV at
1.60 V, at ``ss_100C_1v60`` on the workload run, with ideal supplies on the
met5 pins. It assumes 5 mW for each of the ten RAMs, so the drop rises if the
RAMs draw more in your use. The check passes on run 30's final layout with
0.054% of drop, 0.86 mV, while the block draws 116.6 mW on the workload
(estimate); release 1.2's layout (run 24) read 0.0565% at 137.0 mW. The drop in your grid up to the straps
adds to the block's, so share the limit between the two levels.

The notch holds no rows, grid or wires of the block. The floorplan obstructs
met1 to met5 and placement over it, so that your slot buffer can sit there
with its port facing the ``sb_`` pins below it.

Deliverable views
-----------------

``make views`` builds the hand-off views from the final database,
``build/cmmb_sync/final.odb``, into ``build/cmmb_sync/views/``. Each view is a
make stage of its own and is built again only when its inputs change. The
timing models and parasitics are written one corner to an OpenROAD session,
and the constraints one mode to a session.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File
     - Contents
   * - GDS
     - ``cmmb_sync.gds``
     - A link to ``final.gds``, which the flow streams from the same database
   * - LEF
     - ``cmmb_sync.lef``
     - The abstract: the L's bounding box as its size, the L on the OVERLAP
       layer, signal pins on their edges, supply straps on met5, and
       obstructions on every layer over the L only
   * - Liberty
     - ``cmmb_sync_ss_100C_1v60.lib``, ``cmmb_sync_tt_025C_1v80.lib``,
       ``cmmb_sync_ff_n40C_1v95.lib``
     - A timing model of the block at each corner
   * - Netlist
     - ``cmmb_sync.v``
     - The logical netlist, without taps, decaps, fill or diodes
   * - Netlist
     - ``cmmb_sync_lvs.v``
     - Every cell with its supply pins, as LVS reads the layout
   * - SPEF
     - ``cmmb_sync_CORNER.spef``
     - Parasitics at each corner's RC (maximum, nominal, minimum)
   * - SDC
     - ``cmmb_sync_MODE.sdc``
     - The constraints of ``func``, ``func_sample_stopped``,
       ``func_decoder_stopped``, ``func_both_stopped`` and ``shift``, as
       read on the built tree

The LEF and the three Liberty files of the delivered run are also kept in
``views/`` of the repository. ``make views-commit`` copies them there, and
sign-off's rebuilt check holds them equal to the ones that each run builds.
Their first line names ``flow/scripts/views.tcl`` as the generator.

The outline
~~~~~~~~~~~

A LEF macro has a rectangular size, so the notch is described by the OVERLAP
layer. The OBS section ends with two rectangles on layer OVERLAP that together
cover the L, and every other obstruction is cut to the same two rectangles, so
no shape of the block lies in the notch. The technology LEF of sky130 has no
OVERLAP layer. Read a copy with one added after met5::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

Make builds such a copy as
``build/cmmb_sync/lef/sky130_fd_sc_hd_overlap.tlef``. A reader without the
layer warns and drops the OVERLAP shapes only, and then sees the bounding box
less the obstructions. Whether your placer keeps its cells out of the notch
from the OVERLAP shapes must be checked in your own floorplan (DR21 in
:doc:`design_review`).

The timing models
~~~~~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` from the functional
mode, read without ``set_driving_cell`` and without the OCV derates. Apply
your own drivers and derates at the chip. With the derates read, the model's
setup arcs took the late clock latency, which made the arc of ``byte_ready``
0.39 ns optimistic at ss. A model holds setup and hold arcs at every clocked input, the scan inputs
included, one clock-to-output table at every output, and the insertion delay
at each clock pin. ``scan_en`` and ``scan_mode`` have no arcs, since the
functional mode holds them low. Time the shift mode on the netlist with SPEF.

Two kinds of path are not represented exactly, so check them on the netlist
with SPEF:

* The clock-to-output table is the latest path, so hold at the chip
  against an output is optimistic by up to the figure in the last column of
  the table below.
* ``pm_*`` and ``rst_*`` are bounded by ``set_max_delay
  -ignore_clock_latency``. The model's arcs include the block's clock
  latency, which such a bound must leave out.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views back, and ``make signoff`` runs it. It
compares the abstract with the layout: size, the OVERLAP outline against the
die polygon, every pin's direction, use, layer, shape and edge, and that every
obstruction lies inside the L. It then loads each Liberty file alone in
OpenSTA, compares its pins and directions with the layout, and times every
port's boundary path in the model and in the extracted layout (``final.odb``
with that corner's SPEF, one corner to a session). Both sides read the
functional constraints with every port delay set to 0 against the port's
clock, and without drivers, derates or path exceptions, so that each slack is
the path inside the block. Inputs are judged on setup and hold, outputs on
their latest arrival. A port under a latency-free bound is judged only on
having a path on both sides. The check fails on a missing file, an unparsed
line, a missing section or any mismatch. ``make check-views-bad`` moves one
pin of the abstract by 20 um and drops one setup arc from the ss model, and
the check must fail on each.

The tolerance follows from how the model is built. An input arc is the
layout's own data delay, setup or hold time and clock latency, rounded to
10 fs, so model and layout must agree within 1 ps. An output table is the
port buffer's delay at a single input slew, while the layout uses the slew of
each path. Over the input slews that the constraints allow (up to 1.0 ns), the
delay of a ``sky130_fd_sc_hd__buf_1`` to ``buf_16`` at 12 fF varies by at most
0.415 ns at ss, 0.333 ns at tt and 0.279 ns at ff. The model may read an
output later than the layout by up to that spread. It must not read it
earlier, because an early clock-to-output would hide setup misses at the
chip.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Corner
     - Slacks compared
     - Inputs, model less layout
     - Outputs, model less layout (allowed)
     - Earliest output, model later by (not judged)
   * - ss_100C_1v60
     - 273
     - within 0.0001
     - -0.130 (-0.415)
     - 2.617
   * - tt_025C_1v80
     - 273
     - within 0.0001
     - -0.081 (-0.333)
     - 1.387
   * - ff_n40C_1v95
     - 273
     - within 0.0001
     - -0.060 (-0.279)
     - 0.890

The figures are differences of slack in ns, measured on the layout that the
committed views were built from (run 30's layout; the views' read-back check
in ``make signoff``, run 30's record), so a negative difference means that the model
reads the path later than the layout. At each corner the seven ``pm_*`` and
``rst_*`` ports are judged on their paths only. The RAM macros have a
typical-only Liberty, so any figure that includes a RAM path, in the model
too, is an estimate. The measured figures of the delivered block are in runs/ and the
README.
