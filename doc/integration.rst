Integration notes
=================

cmmb_sync is delivered as one flat hard block with an L-shaped outline, a 3:2
rectangle without its north-east quarter. The chip's slot buffer sits in that
notch. The block runs on three clocks that you supply and that are
asynchronous to each other: ``clk_sample`` at 80 MHz, ``clk_decoder`` at
75 MHz (the slot buffer's clock too) and ``clk_ring`` at 10 MHz. The power
manager stops and restarts the two fast domains through a handshake, and the
host reaches the registers of both over the register ring. The ports,
registers and protocols are specified in :doc:`interface`. What follows is what
the chip must do to meet it.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Interface
     - Edge
     - Clock
     - Budget outside the block
   * - ``smp_``
     - west
     - ``clk_sample``
     - input 5.6 ns
   * - ``fft_``
     - west
     - ``clk_sample``
     - input 5.0 ns
   * - ``est_``
     - west
     - ``clk_sample``
     - output 6.3 ns
   * - ``sb_``
     - notch, facing it from below
     - ``clk_decoder``
     - 5.6 ns each way
   * - ``byte_``
     - south
     - ``clk_decoder``
     - 6.9 ns each way
   * - ``ring_``
     - south
     - ``clk_ring``
     - 50 ns each way
   * - ``pm_``
     - south
     - asynchronous
     - bounded by a 12.5 ns ``set_max_delay``
   * - ``scan_``
     - south
     - shift, 40 ns
     - none fixed

Each clock and reset enters with its interface: ``clk_sample`` and
``rst_sample_n`` on the west edge, ``clk_decoder`` and ``rst_decoder_n`` on
the notch edge, and ``clk_ring`` and ``rst_ring_n`` on the south edge.

Each budget is measured from the clock edge at the block's own clock pin. The
block's clock insertion delay, at most 3.5 ns, is inside its share, so
balance your clock tree to the block's clock pins and not to its internal
leaves. The minimum input and output delays are 0, and the block meets hold
on that basis. The constraints drive the inputs with a
``sky130_fd_sc_hd__buf_2`` and load the outputs with 10 fF. If your drivers
or loads differ, the budgets must be checked again. The west-edge pins lie on
the sample arm only, and the LEF gives the pin positions.

Slot buffer
-----------

The decoder reads each slot from your slot buffer as the Slot buffer section
of :doc:`interface` describes. Your slot buffer must meet these obligations:

* Raise ``sb_slot_valid`` when a slot is complete and hold it until
  ``sb_slot_ready``. A slot that completes while the decoder is stopped or in
  reset stays valid until a running decoder takes it.
* Answer each accepted request with one response, in request order,
  within 8 cycles of its acceptance, counting only cycles in which
  ``sb_rsp_ready`` is high. The decoder never has more than 4 requests
  outstanding and keeps ``sb_rsp_ready`` high while any is, so a 4-entry
  response path is enough.
* Keep the slot's storage until ``sb_slot_ready``. It is a one-cycle pulse
  after the last byte of the slot's fifteenth codeword has been taken on the
  byte port, about 0.6 ms after the slot's last response, and you may offer
  the next slot in the following cycle.
* Accept ``sb_req_valid``, ``sb_rsp_ready`` and ``sb_slot_ready`` falling
  without a transfer when the decoder is reset.
* Deliver responses that were still due at a decoder reset as usual. For 40
  cycles after the reset ends the decoder holds ``sb_rsp_ready`` high and
  discards whatever arrives, then reads the slot again from beat 0.

A reset of the slot buffer alone forgets requests that the decoder is still
waiting for, and the decoder has no time-out. Reset the decoder whenever you
reset the slot buffer.

The 9.5 ms decoding time of a slot assumes that ``sb_req_ready`` is high when
the decoder requests. At the slowest response that the protocol allows, the
load takes about 2,300 cycles a codeword and the slot still fits (Decoder
cycle budget in :doc:`plan`). Cycles with ``sb_req_ready`` low come out of the
remaining margin.

Decoded bytes
-------------

Each codeword leaves as 576 bytes on a valid/ready port, bit 8k of the
information bits in ``byte_data[0]`` of byte k, with ``byte_last`` on byte
575. Codewords leave in slot order. Keep ``byte_ready`` high whenever you can,
because a held byte stalls the unload, the next codeword's load and so the
slot's decoding time.

A decoder reset drops ``byte_valid`` at once, and your receiver must accept a
valid that falls without a transfer. After the reset the decoder reads the
offered slot again from beat 0, so codewords that you have already received
can arrive again. When you reset the decoder, discard what you have received
of the slot in progress. The slot is held until its last byte has been taken,
so a decoder reset never loses it.

Register ring
-------------

cmmb_sync is one node of the host's register ring. It forwards each byte from
``ring_in_*`` to ``ring_out_*`` exactly 8 ``clk_ring`` cycles later and
changes only the bytes of frames that it serves. The frame format, the status
codes and the register map are in the Register ring and Registers sections of
:doc:`interface`. An access to a stopped domain is answered STOPPED at once,
and one to a domain in reset is answered RESET in the usual time, so the ring
never waits. If a domain clock halts outside a stop handshake, accesses to
that domain are answered RESET, and a write may still land when the clock
returns.

After a domain restarts, the ring node keeps answering STOPPED until it has
seen the domain's closing flag fall and waited four more ring cycles. That can
last up to about 7 ring cycles after the acknowledge falls, so the host must
retry an access answered STOPPED or wait that long after a restart.

``ring_out_*`` is 0 while ``rst_ring_n`` is low, and the fall is
asynchronous. Reset the next node at the same time, or assert ``rst_ring_n``
synchronously to ``clk_ring``.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer
inside the block, so you may release it at any time. The Resets section of
:doc:`interface` gives what each one clears.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - What you must provide
   * - ``rst_sample_n``
     - 500 ns
     - ``clk_sample`` running, assertion synchronous to ``clk_sample``
   * - ``rst_decoder_n``
     - 500 ns
     - ``clk_decoder`` running, assertion synchronous to ``clk_decoder``
   * - ``rst_ring_n``
     - 500 ns
     - ``clk_ring`` running, assertion synchronous to ``clk_ring`` unless
       the next node is reset with it

Every flop that a reset reaches clears asynchronously, and no other clock
has to see the reset, so the 500 ns is a margin rather than a protocol
limit. Keep a domain's clock running while its reset is low and until the
domain has left reset, or has stopped again if its stop request is still
high, because the domain answers ring accesses and leaves reset only on that
clock.

A decoder reset withdraws ``sb_req_valid``, ``sb_rsp_ready``,
``sb_slot_ready`` and ``byte_valid`` at once, and a sample reset clears the
``est_`` outputs. Assert each fast reset synchronously to its clock while the
clock runs, from a flip-flop on that clock, so that the change cannot land
inside the setup window of the slot buffer, the byte receiver or the
estimate receiver. How much of the cycle the chip's launch may take is still
open (Reset withdrawal in :doc:`plan`).

Stop and restart
----------------

The power manager stops a fast domain X (``sample`` or ``decoder``) by raising
``pm_X_stop_req`` and waiting for ``pm_X_stop_ack``, and restarts it by
lowering the request. The block's root clock gate closes after the
acknowledge and opens again when the request falls. The Stop and restart
section of :doc:`interface` gives the domain's steps. The power manager must
keep these rules:

* Never lower a request before its acknowledge has risen, and never raise it
  again before the acknowledge has fallen.
* Keep ``clk_X`` running from raising the request until the acknowledge
  rises, and from lowering the request until the acknowledge falls. While
  the acknowledge is high you may halt the clock at its source, and at no
  other time.
* A reset of the domain drops the acknowledge even with the request high.
  Keep the request high and the clock running until the acknowledge rises
  again.
* Stop the decoder before its slot buffer and byte receiver, and restart it
  after them. The decoder finishes its accepted requests and any offered
  byte before it acknowledges, so a stalled neighbour stalls the stop.

With prompt neighbours a stop takes about 1 us and a restart at most 16 of
the domain's cycles (Stop latency and Restart latency in :doc:`plan`). A stop
during a beacon search or the first FFT symbol marks the result as
interrupted, and the host should start the search again. Samples and FFT bins
are dropped from the moment the sample domain sees a stop request until it
runs again. The 9.5 ms limit for
a slot is counted in time, not in decoder cycles, so a stop while a slot is
being decoded delays its bytes by the length of the stop.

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
``clk_decoder`` and ``clk_ring``, and hold the three resets high. The RAMs are
deselected in ``scan_mode`` and are not tested through the chains. Scan chains
in :doc:`backend` describes how the chains are built.

Power
-----

The block takes ``vccd1`` and ``vssd1`` on horizontal met5 straps. Met5 is the
top layer of sky130, so you reach the straps only at the block edges, by
abutting your own met5 at the same pitch. Connect both ends of each strap.
The block's static drop is within 3% of each rail, 48 mV at 1.60 V, with 5 mW
for each active RAM, measured from its own supply pins. The drop in your grid
up to those pins adds to it, so budget it separately. The notch holds no rows,
grid or wires of the block.

Deliverable views
-----------------

The repository's Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - View
     - Contents
     - Use
   * - GDS
     - The layout of the block
     - chip assembly and DRC
   * - LEF
     - The abstract, with outline, signal pins, supply straps on met5 and
       obstructions
     - chip floorplan and routing
   * - Liberty
     - A timing model of the block at the sign-off corners (ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95)
     - chip timing
   * - Netlist
     - The gate-level Verilog of the final layout
     - chip simulation and LVS
   * - SPEF
     - The extracted parasitics at each corner's RC (maximum, nominal,
       minimum)
     - chip timing with the netlist
   * - SDC
     - The block's constraints by mode: ``func``,
       ``func_sample_stopped``, ``func_decoder_stopped``,
       ``func_both_stopped`` and ``shift``
     - block timing and the source of the budgets above

The RAM macros have a typical-only Liberty, so any timing figure that
includes a RAM path, in the Liberty model too, is an estimate. The LEF's
macro size is the L's bounding box, and how it keeps the notch free for the
slot buffer is still open (DR21 in :doc:`design_review`). The measured
figures of the delivered block are in runs/ and the README.
