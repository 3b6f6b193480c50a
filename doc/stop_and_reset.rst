Stop and reset protocol
=======================

Each fast domain (sample and decoder) runs on a gated copy of its root clock.
A small always-on part, ``domain_control``, stays on the ungated root. It holds
the domain's reset synchronizer, the synchronizers for the stop request and for
the ring node's closed flag, the closing and acknowledge registers and the
enable of the root clock gate. The ring node, on ``clk_ring``, holds a closed
flag for each domain and the ring half of each register crossing. The fast half
of each crossing (``ring_bridge_fast``) runs on the gated clock next to the
domain's registers.

Three flags carry the handshake between the two clocks. You can find them in
the netlist under these names.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Flag
     - Driven on
     - Read on
     - Meaning
   * - ``stop_request``
     - root, after 2 flops
     - gated logic
     - ``pm_X_stop_req`` as the domain sees it
   * - ``idle``
     - gated logic
     - root
     - The domain has finished its port transfers and starts no new one
   * - ``closing``
     - root
     - ring, after 2 flops
     - The domain is idle and wants to stop
   * - ``closed``
     - ring
     - root, after 2 flops
     - The node has no access in flight to the domain and will start none

Stopping and restarting
-----------------------

A stop runs through the states below. The domain moves on only on its own root
clock, and the node only on ``clk_ring``, so each arrow across the table takes
two or three cycles of the receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 42

   * - Domain state
     - ``stop_request``
     - ``closing``
     - Ack
     - Gate
     - What happens
   * - Running
     - 0
     - 0
     - 0
     - open
     - Ports and ring accesses are served.
   * - Finishing
     - 1
     - 0
     - 0
     - open
     - The gated logic completes the transfers in flight on its ports, starts
       no new one and then raises ``idle``. Ring accesses are served.
   * - Closing
     - 1
     - 1
     - 0
     - open
     - The node sees ``closing``, answers new accesses with STOPPED, lets the
       access in flight complete and then raises ``closed``. The domain still
       serves that access.
   * - Stopped
     - 1
     - 1
     - 1
     - closed
     - The domain has seen ``closed``. The acknowledge rises and the gate
       enable falls on the same root edge, so the gated logic sees that edge
       and no later one.

When you lower ``pm_X_stop_req``, the domain sees it two or three root cycles
later. On the next root edge it lowers ``closing`` and the acknowledge and
raises the gate enable. The clock gate's latch takes the enable in the low
phase, so the gated clock returns one cycle later. The gated logic already sees
``stop_request`` low at that first edge and runs from it.

The node keeps its own state for each domain. It moves on every ring cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Node state
     - ``closed``
     - Answer to an access
     - Leaves when
   * - Open
     - 0
     - started (OK or NO_REGISTER), or BUSY while one is in flight
     - ``closing`` is seen high. Nothing more is started.
   * - Draining
     - 0
     - STOPPED
     - The access in flight has been answered (``closed`` then rises), or
       ``closing`` is seen low (back to Open).
   * - Closed
     - 1
     - STOPPED
     - ``closing`` is seen low. ``closed`` falls and the guard starts.
   * - Guard
     - 0
     - STOPPED
     - Four ring cycles have passed (to Open), or ``closing`` is seen high
       again (back to Closed, since nothing was started).

An access that the node starts while the domain is in reset is answered
RESET by the fast half within the usual time.

The guard
~~~~~~~~~

The guard covers a quick second stop. Suppose the power manager raises the
request again just after a restart. The domain can raise ``closing`` while its
synchronizer still shows the ``closed`` flag of the last stop, acknowledge on
that stale flag and close its gate. The node, which has already lowered
``closed``, must not start an access in that window.

Take the ring edge at which ``closed`` falls as time 0. A domain can use the
stale flag only if ``closing`` was already high one root cycle before its
synchronizer took the fall, which is at most one crossing delay (12.5 ns) plus
one root period (13.3 ns) after time 0. The rise then reaches the node's first
synchronizer flop by about 40 ns, so the node sees ``closing`` high in ring
cycle 2, or in cycle 3 if that flop resolves late. The guard blocks ring
cycles 0 to 3, and the node starts nothing while it sees ``closing`` high, so
no access can reach the stopped domain. That leaves one ring cycle of margin
in the worst case and two in the usual one.

The same guard follows a ring reset. ``closed`` and the node's ``closing``
synchronizer both reset to 1, so the node lowers ``closed`` only after it has
seen ``closing`` low for a running domain, and a domain that stops while the
ring is in reset acknowledges on the reset value of ``closed``.

Restart latency
~~~~~~~~~~~~~~~

The specification allows 16 of the domain's own cycles from the clock's return
to running.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after ``pm_X_stop_req`` falls
     - Root cycles
   * - Request seen through the stop synchronizer
     - 2 to 3
   * - ``closing`` and acknowledge low, gate enable high
     - 1
   * - First edge of the gated clock
     - 1
   * - Gated logic sees ``stop_request`` low
     - 0 (at that edge)
   * - Total from the request, at most
     - 5
   * - From the clock's return to running
     - 1, against 16

No state is reloaded, because the gate only froze it. The ring answers
STOPPED for a while longer, because the node needs two or three ring cycles to
see ``closing`` low and then holds the guard for four more. The Interface
specification (Stop and restart) gives the first access that is served again.

Resets
------

Each of the three resets asserts asynchronously and is released through a
``reset_sync`` in its own clock. The fast half of each register crossing has
its own ``reset_sync`` on the gated clock, cleared by ``rst_ring_n``, so a ring
reset clears it even while its clock is stopped. In ``scan_mode`` every
``reset_sync`` passes its port reset straight through, and the clock gates are
held open.

A domain reset does not clear the fast half. The fast half answers every
request exactly two cycles after it takes it, and it reports RESET when the
domain's ``reg_ack`` is missing in that cycle. The acknowledge is missing when
the domain was in reset as the request arrived, or entered reset before it
answered, because the reset holds ``reg_req`` and ``reg_ack`` low. The toggles
of the crossing therefore never move on a domain reset. This is deliberate.
If the domain reset cleared the acknowledge toggle, the node could see the
cleared toggle one cycle before it saw the reset, whenever the two
synchronizers resolved differently, and would take it for the acknowledge of
an access that was never done.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Part
     - ``rst_sample_n`` or ``rst_decoder_n``
     - ``rst_ring_n``
     - Afterwards
   * - Domain's ``closing``, acknowledge
     - 0
     - unchanged
     - A request still high stops the domain again.
   * - Domain's gate enable
     - 1 (gate open)
     - unchanged
     - The gated clock runs, so the domain can leave reset.
   * - Domain's stop and ``closed`` synchronizers
     - 0
     - unchanged
     - After a domain reset the domain waits for a ``closed`` raised after its
       own ``closing``, or for a stale one inside the guard.
   * - Fast half of the crossing
     - unchanged, ``reg_req`` held low
     - cleared, except the request's synchronizer, its copy, the held word
       and the held answer. The copy loads 0 on ``clk_X`` until
       ``ring_ready`` rises.
     - Takes the node's first access after the reset, also one sent while
       ``clk_X`` was stopped, once the clock runs. Idle once it has
       answered.
   * - Node's ``closed`` and ``closing`` synchronizer
     - not reset, sees ``closing`` fall
     - 1
     - Guard before the first access.
   * - Node's request toggle and answer slots
     - unchanged
     - cleared
     - Idle.
   * - Access in flight
     - answered RESET, or OK if the domain answered before the reset
     - lost with its frame
     - A write answered RESET may or may not have landed.
   * - Ring pipeline and ``ring_out_*``
     - unchanged
     - 0
     - Frames that were inside are lost. The master must send them again.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every flop that a reset reaches clears asynchronously, and no part of the stop
handshake or of the ring relies on another clock seeing the reset. The fast
half learns of a domain reset from the missing ``reg_ack``, which any pulse
that reaches the domain's flops produces, and the node learns of it from the
fast half's answer. A domain reset also lowers ``closing``. If the node sees
that, it lowers ``closed`` and runs its guard. If it misses a short pulse,
``closed`` simply stays high. In either case a domain that stops again after
the reset is covered as in `The guard`_. The protocol therefore needs no more
than the minimum pulse width of the reset pins, and the 500 ns minimum given
in Resets of the interface specification is ample for it.

``clk_X`` must run through its own reset, because the fast half answers an
access only on that clock. The gate opens during a domain reset for the same
reason.

The strobe from the fast half to the domain's registers (``reg_req``) is
cleared by the domain reset only, and the held word by no reset. The fast half
sees a new request where its synchronizer's output differs from the copy taken
one edge later (``request_taken``). These flops have no reset, because two
clears that arrive at slightly different times would show a request for one
edge, and the strobe would repeat the last access. The ring reset reaches the
strobe only through ``ring_ready``, two flops that it clears and that rise
two edges after the fast half's ``reset_sync`` releases, and that clear can
only hold the strobe low. A ring reset with no access in flight therefore makes no register access.
One that lands on the edge at which the fast half takes a request gives either
that request's strobe, after one flop of settling time, or none. The held word
loads at that edge whatever the reset does, so the strobe always carries it
whole. ``ring_ready`` also covers the node's request toggle, which the reset
clears, until the change has passed the synchronizer, which takes at most four
edges.

While ``ring_ready`` is low, the copy loads 0 at each edge of ``clk_X``. This
is a load on the clock, not a reset, so it cannot show a request for one edge.
The copy therefore leaves the ring reset equal to the node's cleared toggle,
whatever the toggle was before. If the node has sent no access since the
reset, the fast half sees no request. If ``clk_X`` was stopped while the node
sent one (`Ring timing`_), the toggle is already 1, so the fast half takes the
access at the first edge after ``ring_ready`` has risen, the fifth edge
after the clock returns. That access then ends, and
the node serves later accesses and can raise ``closed`` again.

Ring timing
-----------

Every byte leaves the node exactly 8 ring cycles after it enters, whatever
happens to the access that it belongs to, so the ring never waits. A frame's
answer is written into its own bytes as they leave. The node decides on an
access when byte 3 of a served frame is in its first pipeline stage, that is
in the fourth cycle after byte 0 was on ``ring_in_data``. It either answers at
once (STOPPED, RESET or BUSY) or starts the access. Reads and writes start at
the same point, so a write followed at once by a read of the same domain
never meets BUSY.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Ring cycle
     - Event, counted from byte 0 on ``ring_in_data`` in cycle 0
   * - 4
     - Byte 3 enters. The node decides.
   * - 5
     - Request toggle and held data change at the start of the cycle.
   * - 5
     - Fast half synchronizes the toggle, strobes the register, holds the
       answer and toggles back (under 93 ns).
   * - 6 and 7
     - Acknowledge synchronizer in the ring clock
   * - 8
     - Answer written at the start of the cycle. Byte 0 leaves with its done
       bit set.
   * - 10 and 11
     - Read data leaves in bytes 2 and 3.
   * - 12
     - Status leaves in byte 4.

The fast half's time is the crossing delay, at most 12.5 ns, then up to one
period to the first synchronizer edge and one more for the second flop, one
cycle to capture the request, one register cycle and one cycle to hold the
answer. With the decoder's 13.333 ns period that is at most 12.5 + 5 x 13.333,
about 79 ns. Another 12.5 ns brings the acknowledge toggle to the node, so it
arrives 92 ns after the ring edge, ahead of the next edge less the 3 ns setup
uncertainty. The answer is then in place at the start of cycle 8. A read needs
it in cycle 10 and a write in cycle 12, so reads keep two ring cycles of margin
and writes four. If the node's first acknowledge flop resolves late, one more
cycle is spent and reads still keep one. The simulation measures exactly three
ring cycles from the request toggle to the answer for every access.

Two frames that follow each other decide at least five cycles apart, and an
access ends four cycles after its decision (five if the first acknowledge flop
resolves late), so BUSY can come only after a frame that was cut short at
byte 4 by a new frame marker. The new frame, decided four cycles after the
cut one, is served, or answered BUSY if the first acknowledge flop resolves
late. A served frame cut before byte 3 starts no access and passes unchanged
apart from its done bit.

If ``clk_X`` stops outside the handshake, an access to the domain cannot end.
The node answers RESET for it unless the domain's acknowledge reaches the
node's first acknowledge flop by the ring edge that starts cycle 8 for a read,
or cycle 10 for a write. It answers BUSY to later accesses and lets the access
end when the clock returns. A write can then land after its RESET answer,
which the meaning of RESET allows.
