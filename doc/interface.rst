Vandalia-RAST interface
=======================

Vandalia-RAST is the raster engine of one graphics cluster. It takes
triangles at its west edge, walks them in 8x8-pixel tiles against a
hierarchical Z store and sends quads with 4x MSAA coverage from its east
edge, while a 128-bit attribute bus passes straight through. A preempt request
stops it inside a triangle and saves its state on chip, and a later restore
resumes the triangle and sends again every quad that the pixel dispatcher had
not acknowledged.

This guide describes what you see at the ports and registers, for the
integrator and for the testbench. The beat formats, the coverage rules and the
latencies are defined in the Vandalia-RAST specification, and this guide
refers to its sections by name. Edges are counted as in the specification
(Pipeline and latency): edge 0 is the edge at which a port register samples
an input.

Ports
-----

All ports are synchronous to ``clk``. Every port but ``quad_ready`` and the
scan ports goes straight to or from a register, with only buffers between the
pin and the register. ``quad_ready`` drives the load enables of the east port
registers through logic, and the section Scan describes the scan ports. The
attribute bus has flops only. On the west edge the save area stands between
the pins and the logic, so the west port registers and the credit register
stand just east of it, and the budgets below include the wire across it. The
south edge has no signal pins. Pins on the short edges alternate between M4
and M6, and pins on the north edge are on M5.

The budget of an input is the latest time after the clock edge at which the
signal arrives at the pin. The budget of an output is the time that the
receiving logic needs before the next edge, so the output is at the pin one
period minus the budget after the edge. Both are measured against the mean
clock arrival at the port registers and apply in the functional mode (943 ps
period). Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and
every output to drive 4 fF. In scan shift (10 ns period) every port has a
budget of 3.0 ns, in and out.

=========== =============== === ===== ============ ==============================================
edge, layer port            dir width budget (ps)  meaning
=========== =============== === ===== ============ ==============================================
west, M4/M6 ``prim_valid``  in  1     380          a primitive beat is on ``prim_data``
west, M4/M6 ``prim_data``   in  256   380          primitive beat
west, M4/M6 ``prim_credit`` out 7     380          credits returned in this cycle, 0 to 64
west, M4/M6 ``attr_in``     in  128   420          attribute bus in
east, M4/M6 ``quad_valid``  out 1     380          a quad beat is offered on ``quad_data``
east, M4/M6 ``quad_data``   out 256   380          quad beat
east, M4/M6 ``quad_ready``  in  1     380          the dispatcher takes the offered beat
east, M4/M6 ``ack_valid``   in  1     470          an acknowledge is on ``ack_seq``
east, M4/M6 ``ack_seq``     in  16    470          last acknowledged beat, cumulative
east, M4/M6 ``attr_out``    out 128   420          ``attr_in`` delayed by four cycles
north, M5   ``clk``         in  1                  core clock
north, M5   ``rst_n``       in  1     510          synchronous reset, active low
north, M5   ``reg_req``     in  1     510          register access request
north, M5   ``reg_write``   in  1     510          1 for a write, 0 for a read
north, M5   ``reg_addr``    in  16    510          byte address
north, M5   ``reg_wdata``   in  32    510          write data
north, M5   ``reg_ack``     out 1     510          access done, one cycle
north, M5   ``reg_rdata``   out 32    510          read data, valid with ``reg_ack``
north, M5   ``preempt_req`` in  1     470          preempt request
north, M5   ``preempt_ack`` out 1     470          preempt acknowledge
north, M5   ``scan_en``     in  1     half period  scan shift enable
north, M5   ``scan_in``     in  16    half period  scan chain inputs
north, M5   ``scan_out``    out 16    half period  scan chain outputs, low while ``scan_en`` is low
=========== =============== === ===== ============ ==============================================

Primitive input
---------------

You send each triangle as one beat on ``prim_data`` with ``prim_valid``
high. The beat format is the table in the specification (Primitive beat).
Keep every vertex inside the guard band given there (Coordinates and
numbers), because the engine does not check it.

The port has no ready signal. Instead the engine hands out credits, and the
sender keeps the count. The sender adds the value of ``prim_credit`` to its
count at every edge, and each beat spends one credit. It may launch a beat
only while it holds a credit, and never at two edges in a row, so that at most
one beat arrives every two cycles. A beat that arrives without a credit, or in
the cycle after an accepted beat, is dropped, spends no credit and sets
``ERROR.beat_dropped``. The engine judges each beat against the credits that
the sender held when it launched the beat. A credit that the sender samples at
an edge therefore covers a beat that the engine samples at the next edge or
later, and not one that it samples at that same edge.

The sender holds no credit after reset, after it samples ``preempt_ack``
high, and from the edge at which the register port samples a
``COMMAND.restore`` write. In each case the engine then returns credits in one
count. It returns 64 after reset and after a capture, and 64 - N after a
restore of N records. A refused restore returns the credits that the sender
held at that edge, a credit that the sender sampled at that edge included.
Credits freed after that edge return as usual. If a capture starts before a
refused restore's count has returned, the capture's own 64 credits take its
place.

A credit returns when its primitive retires. Primitives retire in the order
in which they were accepted. A primitive retires when every earlier primitive
has retired, it has been fully rasterized, and its last quad beat has been
acknowledged or it sent no beat at all. A triangle that covers no sample, or
whose tiles are all rejected, therefore retires without an acknowledge of its
own. One acknowledge can retire many primitives, and their credits then
arrive as one count on ``prim_credit``.

Quad output
-----------

The engine offers a beat by raising ``quad_valid`` with the beat on
``quad_data``. The beat format is the table in the specification (Quad
beat). A beat is transferred at the edge that samples ``quad_valid`` and
``quad_ready`` both high. Once ``quad_valid`` is high, it stays high and
``quad_data`` stays steady until that edge. You may hold ``quad_ready`` low
for as long as you need. During a capture this delays ``preempt_ack`` until
every numbered beat is transferred. Sample ``quad_data`` only with
``quad_valid`` high.

Beats leave in the order of their sequence numbers, one number a beat, with
no gap. Every beat holds the quads of one block of one primitive and at least
one lane that is not empty. Sequence numbers start from 0 after reset, wrap at
2^16 and run on without a break across preemption and restore. At most 128
beats are outstanding beyond the held acknowledge. With 128 outstanding, the
engine numbers no new beat until an acknowledge frees room.

Acknowledge
-----------

You acknowledge by raising ``ack_valid`` for a cycle with ``ack_seq`` set to
the number of a beat that you have taken. The acknowledge is cumulative. It
covers every beat up to and including ``ack_seq``, so you need not
acknowledge every beat, and you may acknowledge in any cycle.

The engine holds the last acknowledge that it accepted. An acknowledge is
accepted when ``ack_seq`` lies between the held acknowledge and the last beat
transferred, both included, counted modulo 2^16. A beat transferred at the
edge that samples the acknowledge counts as transferred. Any other acknowledge
is ignored. The held acknowledge stays as it was, nothing retires because of
it, and ``ERROR.ack_range`` is set. An acknowledge equal to the held one is
accepted and changes nothing. After reset, and after each capture, the held
acknowledge and the last beat transferred are both the number just before the
next beat (0xFFFF after reset), so until the next beat only that value is in
range.

The time from an acknowledge to the credits that it frees is given in the
specification (Pipeline and latency).

Attribute bus
-------------

``attr_out`` repeats ``attr_in`` on every bit exactly four cycles later. A
value sampled at edge 0 on ``attr_in`` is sampled at edge 4 on ``attr_out``.
The four stages have no reset and no enable, so ``attr_out`` is unknown
until ``attr_in`` has been driven for four cycles, and it keeps passing data
through reset, capture and restore. The bus has no relation to the other
ports.

Registers
---------

The register port uses a request and acknowledge handshake on ``clk``. You
raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold
all four steady until you sample ``reg_ack`` high. ``reg_ack`` is high for one
cycle, and for a read ``reg_rdata`` is valid in that cycle. You then lower
``reg_req``. The engine starts a new access only after it has sampled
``reg_req`` low, and it answers within 8 cycles of sampling ``reg_req`` high
once it is out of reset. Registers are 32 bits wide at byte addresses that are
multiples of 4. An address not in the table, including one that is not a
multiple of 4, reads 0, ignores writes, and is acknowledged like any other.

========= ============= ====== ========================================================
address   name          access fields
========= ============= ====== ========================================================
0x0000    ID            RO     0x56520001
0x0004    CONTROL       RW     bit 0 depth_greater, reset 0
0x0008    COMMAND       WO     bit 0 restore, bit 1 discard, reads 0
0x000C    STATUS        RO     bit 0 busy, bit 1 saved, bit 2 capturing, bit 3 restoring,
                               bit 4 clearing, bit 5 preempt_pending, bits 22:16 live count
0x0010    ERROR         RW1C   bit 0 beat_dropped, bit 1 ack_range, bit 2 restore_refused
0x0014    PRIM_COUNT    RO     primitives accepted since reset, wraps
0x0018    QUAD_COUNT    RO     non-empty quad records sent since reset, wraps
0x001C    REJECT_COUNT  RO     tiles rejected by the hierarchical Z test since reset, wraps
0x0020    SAVED_COUNT   RO     records saved by the last capture while ``STATUS.saved``
                               is high, otherwise 0
========= ============= ====== ========================================================

Bits that the table does not list read 0 and ignore writes.

``STATUS.busy`` is high while setup holds a beat, any primitive is live in the
store, or a freed credit is on its way to ``prim_credit``. It stays high for
up to 6 cycles after the last acknowledge, so poll it rather than read it
once. It stays low during the start-up clear. Records that a restore reloads
count as live from the end of the reload. ``STATUS.preempt_pending`` is high
while ``preempt_req`` is high and held back because a saved context waits for
its restore, or a restore runs. ``STATUS.saved`` is high from the return of
a capture's credits until a restore ends, a discard or a reset. ``STATUS.capturing`` is
high while a capture runs, from its start until ``preempt_ack`` falls.
``STATUS.restoring`` is high from a restore's start until its credits are
returned, and ``STATUS.clearing`` while the hierarchical Z store is being
cleared.

``PRIM_COUNT`` counts beats accepted at the west port and not records
reloaded by a restore. ``QUAD_COUNT`` counts records transferred at the east
port, so replayed records count again. ``REJECT_COUNT`` counts the tiles
rejected in every pass, replays included.

Scan
----

Every flop is a scan flop in one of 16 chains, chain ``i`` running from
``scan_in[i]`` to ``scan_out[i]``. The chains are stitched in the layout. In
the RTL and in any netlist before stitching, ``scan_out`` is tied low and
``scan_in`` is not used, while ``scan_en`` already drives the test pins of the
clock gates. Keep ``scan_en`` low in the functional mode. In scan shift you
raise ``scan_en`` and clock ``clk`` at 10 ns.

A shift loads the registers through the open clock gates and leaves them in
any state, so reset the engine after it. Lower ``rst_n`` no later than
``scan_en`` and hold it low for 8 cycles. The assertions of the RTL check
nothing while ``scan_en`` is high, nor while ``rst_n`` is low and its reset
has not yet reached the units, so no assertion sees the state that the shift
left.

Each scan flop passes on the complement of what it holds, so a chain of odd
length inverts. With ``scan_en`` high, ``scan_out[i]`` gives the bit that
entered ``scan_in[i]`` as many edges earlier as the chain is long, inverted
where the table says so. The layout's chain file lists every flop in shift
order.

========== ====== =========
chains     flops  inverts
========== ====== =========
0 to 7     817    yes
8 to 15    816    no
========== ====== =========

Each ``scan_out[i]`` is the AND of the last flop of chain ``i`` and
``scan_en``. It therefore shows the chain only in scan shift and is low in
every other cycle, in reset too, although many of the last flops hold data
that the reset does not clear.

=========== ===================================================
``scan_en`` ``scan_out[i]``
=========== ===================================================
high        the last flop of chain ``i``, which passes on its QN
low         0
=========== ===================================================

``scan_out`` follows ``scan_en`` through logic alone, in the same cycle. The
path from ``scan_en`` to ``scan_out`` uses both shift budgets of 3.0 ns and
fits the 10 ns shift period. In the functional mode ``scan_en`` is held low,
so that path is not timed there. The gates are spare cells of the layout,
wired by ECO 1, so a netlist before that ECO shows the last flop in every
cycle and can give an unknown ``scan_out`` after a reset.

Preemption
----------

Handshake
^^^^^^^^^

``preempt_req`` and ``preempt_ack`` form a four-phase handshake. The
requester raises ``preempt_req`` and holds it until it samples
``preempt_ack`` high, then lowers it. The engine lowers ``preempt_ack`` after
it samples ``preempt_req`` low, and no earlier than the edge at which it puts
the credits of the capture on ``prim_credit``. A capture runs until
``preempt_ack`` falls, however long the requester holds ``preempt_req``. The
requester raises the next request only after it has sampled ``preempt_ack``
low. The primitive sender and the pixel dispatcher also watch both signals.

Capture
^^^^^^^

Let ``T`` be the edge at which the engine takes up a request. This is the
edge at which its port register first samples ``preempt_req`` high, or, for a
request held pending, the edge at which the pending state ends. Let ``Ta`` be
the edge at which ``preempt_ack`` rises, so that the other side first samples
it high at ``Ta + 1``. The table gives what each side does.

=============== ====================================================================
side            during a capture
=============== ====================================================================
sender          Launches no beat after the edge at which it samples
                ``preempt_req`` high. Drops its credits when it samples
                ``preempt_ack`` high, and launches again only with credits
                returned after that.
engine, west    Accepts every beat sampled up to edge ``T + 2`` and saves it.
                Drops any later beat, which sets ``ERROR.beat_dropped``. Holds
                ``prim_credit`` at zero from ``T + 1`` until it returns the
                credits after ``Ta + 2``.
engine, east    Stops numbering beats and keeps offering every beat that already
                has a number until it is transferred. ``preempt_ack`` rises
                only after the last of them.
dispatcher      Keeps taking beats until it samples ``preempt_ack`` high. Sends
                no acknowledge after that edge, and then drops every beat that it
                has not acknowledged.
engine, acks    Counts acknowledges sampled up to edge ``Ta + 2``, which can retire
                more of the primitives being saved. After ``Ta + 2`` it writes the
                checkpoint, sets the held acknowledge to the last beat numbered,
                frees every store entry and returns the credits.
=============== ====================================================================

How many beats still get a number after ``T`` depends on the pipeline, so a
testbench must not rely on it. The save area then holds every primitive that
had not retired by ``Ta + 2``, and the checkpoint lies just after the last
acknowledged beat. ``STATUS.saved`` is set and ``SAVED_COUNT`` gives the
number of records N. Because a beat holds exactly one block, no block is
drawn twice and none is lost. Each was either acknowledged before the
capture, or it is sent again after the restore.

An engine that holds no primitive answers a request in the same way and
saves zero records.

Restore
^^^^^^^

You order a restore by writing ``COMMAND.restore`` once the preempting
context has finished. Wait until the sender has every credit back, which shows
that every primitive has retired and no credit is on its way, and stop the
sender. Then read ``STATUS`` until ``saved`` is high and ``busy``,
``capturing`` and ``restoring`` are low, and write the command. The sender's
count drops to zero at the edge at which the register port samples the write.
The engine accepts a restore written in that state. In any other state it
refuses the restore and returns the sender's count, as Meeting cases says.
The replay tests its tiles with ``CONTROL.depth_greater`` as it stands, so
write the preempted context's direction before ``COMMAND.restore``.

While the restore runs, ``prim_credit`` is zero and a beat that arrives is
dropped and sets ``ERROR.beat_dropped``. The input closes a few cycles after
the register port samples the write, so a beat sent just before or after the
write can still be taken. Stop the sender before you write the command, as
the procedure above says. The engine clears the hierarchical Z
store, reloads the N records and returns 64 - N credits, which ends the
restore and clears ``STATUS.saved``. The first record resumes at the
checkpoint, and the others from their start. Replayed beats continue the
sequence numbers from where they stood, and you acknowledge them like any
other. The first replayed beat and the returned credits can come in either
order.

The hierarchical Z store is cleared at the start of a capture and again at a
restore. A restored context can therefore send tiles that an uninterrupted
run would have rejected. Compare it with the reference model, which clears
the store at the same points.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the pin and
passes two more stages, so the engine follows ``rst_n`` three cycles later
when it falls and when it rises. Hold ``rst_n`` low for at least 8 cycles.

=================================== =================================================
output                              in reset
=================================== =================================================
``prim_credit``                     0
``quad_valid``, ``quad_data``       0
``reg_ack``, ``reg_rdata``          0
``preempt_ack``                     0
``attr_out``                        not reset, keeps passing ``attr_in``
``scan_out``                        0 while ``scan_en`` is low
=================================== =================================================

In reset the engine acknowledges no register access and answers no preempt
request. An access that is not acknowledged when the reset starts, or that
starts in the first cycle after it, is held by its requester and answered
once the engine has left reset.

After it leaves reset, the engine clears the hierarchical Z store in 256
cycles, with ``STATUS.clearing`` high, and then returns its credits in one
count. Register accesses are served during the clear.

A reset drops every primitive, the saved context and every beat that has not
been acknowledged, and sets every register to its reset value. The pixel
dispatcher shares the reset. It drops every beat that it has not
acknowledged, and it sends no acknowledge until it has taken a beat after the
reset.

Meeting cases
-------------

The table gives the outcome wherever two requests meet on one register,
resource or cycle. Where the order is free, the table says so, and a
testbench must accept either result.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A register access during a capture or a restore
     - Served as at any other time.
   * - ``COMMAND.restore`` while ``STATUS.busy``, ``STATUS.capturing`` or
       ``STATUS.restoring`` is high, or while ``STATUS.saved`` is low
     - Refused. ``ERROR.restore_refused`` is set, and the engine returns in
       one count the credits that the sender held at the edge at which the
       register port sampled the write. It closes no input, and nothing else
       changes.
   * - ``COMMAND.discard`` with a saved context and no restore running
     - The saved context is dropped and ``STATUS.saved`` falls. This is
       allowed while the engine is busy.
   * - ``COMMAND.discard`` during a restore, or with no saved context
     - Ignored, with no error. A restore runs on to its end.
   * - ``COMMAND`` written with both restore and discard set
     - Handled as a restore alone. The discard bit is ignored.
   * - ``preempt_req`` rises while a saved context waits or a restore runs
     - Held pending with ``preempt_ack`` low and
       ``STATUS.preempt_pending`` high. The capture starts when the restore
       ends or the saved context is discarded, and ``T`` is that edge.
   * - ``preempt_req`` rises in the cycle in which ``COMMAND.restore`` or
       ``COMMAND.discard`` is accepted
     - The command takes effect first, and the request is then handled as if
       it had risen in the next cycle.
   * - ``preempt_req`` high during reset
     - Not answered. If it is still high after reset, the handshake starts
       then, and an engine that holds no primitive saves zero records. If
       the credits of the start-up clear have not been returned by ``T + 1``,
       the sender gets its credits only at the end of the capture.
   * - A primitive beat sampled at edge ``T``, ``T + 1`` or ``T + 2``
     - Accepted and saved.
   * - An acknowledge launched at the edge at which the dispatcher first
       samples ``preempt_ack`` high, so sampled by the engine at ``Ta + 2``
     - Counted, and it can retire more of the primitives being saved.
   * - A quad beat offered with ``quad_ready`` low when ``preempt_req``
       rises
     - It stays offered and is transferred before ``preempt_ack`` rises. Its
       number is not reused.
   * - ``CONTROL.depth_greater`` written while primitives are in flight
     - Order free. Tiles already tested keep the old direction, and which
       of the later tiles take the new one is not defined. Write it only
       while ``STATUS.busy`` is low.
   * - An ``ERROR`` bit set by an event in the cycle in which a write clears
       it
     - The set wins, and the bit stays high.
   * - A counter, ``STATUS`` or ``ERROR`` read while it changes
     - The read takes the value in one cycle of the access, and whether an
       event in that same cycle is included is free. The events are counted
       a few stages inside the engine, so compare a count exactly only while
       the engine is idle, and otherwise check that it never falls behind an
       earlier read.
   * - A reset during a capture or a restore
     - Everything is dropped, including the saved context, and
       ``preempt_ack`` is low. A request still high after reset starts a new
       handshake.
