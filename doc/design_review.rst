Vandalia-RAST design review
===========================

The plan of Vandalia-RAST was reviewed against the requirements before any
design work started. Each review was given only the requirements and the plan,
worked concrete cases through it by hand and ran no flow. Rows DR-1 to DR-11
come from the first reviews, and rows R2-1 to R2-6 from a second review of the
same plan. Every case held for the plan and is settled in the
specification. Rows C-1 to C-5 list the changes that the specification makes
to the plan's architecture, each with the case that it answers, and rows M-1
to M-6 the faults that the protocol models found in the specification's first
wording. No target was eased. The save area holds no depth bounds, although
the requirements list Z bounds among the saved state, for the reason given in
RC-1. The changes in rows C-1 to C-5 were then reviewed on their own against
the requirements and the plan, by the same method as the plan. Each change was
worked through concrete cases and corner cases, its cost was recomputed from
the RTL and the run records, and its coverage was checked. Rows RC-1 to RC-8
give what that review found. It found no fault in the RTL of the five
changes, and it found gaps in their coverage and faults in the documents.
Release 1.1 gates the clocks of the SRAMs and of most register banks, as
the specification's section Clock gating describes. That change was reviewed
by the same method, from the requirements, the plan and the specification,
with the RTL read to check the specification's claims. Rows G-1 to G-5 give
what it found. It found no functional fault: every gate's enable equals the
bank's earlier load condition. Rows G-6 and G-7 come from a later reading of
route_08's clock report and Liberty check against the release record's
claims. Release 1.2's spare cells, ECO 1, west end and clock hand-off were
reviewed by the same method from the scripts, the documents and the outputs
of route_11 and eco1_01, without running a flow, and rows E-1 to E-11 give
what that review found. It found no fault in ECO 1's function. Rows E-12
and E-13 come from comparing route_11's placed and final DEFs while the
floorplan check was brought to row E-10's fix. Rows E-14 and E-15 come from
the own checks and a sign-off run of the first layout with fixed spare
clusters, which release 1.4 replaced.

The last column names what covers each row. A ``+test=`` name is a run of
the top-level testbench. The message model and the retire and capture model
are the Murphi models of the preemption protocol. A row that nothing covers
so far says so.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - row
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Two triangles of a mesh share a tile. The second reads the Z word in
       the cycle in which the first writes it, so one single-port macro gets a
       read and a write at once, and the second write erases the first update
       and the other tile of the word.
     - high
     - The two macros of a bank split on the group checkerboard. The write
       follows the read by one cycle, a read of the word being written takes
       the written value, and a read of another word of that macro stalls the
       walker one cycle.
     - ``+test=mesh``, compared quad for quad with the reference model,
       rejects included. The walker stall on its own is not covered yet.
   * - DR-2
     - One cumulative acknowledge ends four one-quad triangles, and one credit
       a pulse misses the acknowledge-to-credit bound. Sixty-four triangles
       rejected whole send no beat, get no acknowledge and hold every credit
       for ever.
     - high
     - ``prim_credit`` is a count from 0 to 64. The retire compare checks
       every entry each cycle, so any prefix retires at once, and a
       primitive with no beat retires once it is done and all before it have
       retired.
     - ``+test=retire``, with ``ack_credit_cycles`` for a multi-primitive
       acknowledge, long runs of rejected triangles and a deadlock watchdog.
   * - DR-3
     - Triangle (104,0), (0,208), (208,208). A serpentine walk from the box
       corner spends six groups on empty columns, and the first quad leaves
       after 21 cycles. The quad path and the acknowledge path were also
       counted by different rules.
     - high
     - The walk starts at the group holding the top vertex and covers its row
       outward with one saved return cursor. One counting rule serves every
       latency, which puts the first quad at edge 16. Blocks outside the
       triangle's bounding box are culled, so a triangle inside one block
       leaves at edge 16 wherever it lies. A larger triangle leaves later
       when the fine rasterizer meets uncovered blocks or tiles first, so
       small triangles beyond one block miss the bound of 17 by up to two
       cycles. The miss stays open on sign-off's pending list.
     - ``+test=workload``, ``first_quad_cycles`` on this triangle, on a
       small one, on 256 triangles inside one block at random places, which
       give 16 cycles, and on 256 small triangles at random places whose
       first walked group holds a covered sample, which give 19.
       Thin triangles near the top vertex are not covered yet.
   * - DR-4
     - At 12 pixels a cycle the 16 quads of a tile do not divide into three
       lanes, so the best rate is 0.889 of the lanes, under 0.9.
     - medium
     - ``PIXELS_PER_CYCLE`` is 16 or 8, and the quad port stays 256 bits at
       either size.
     - The elaboration check, which rejects any other value and was seen to
       fail at 12.
   * - DR-5
     - One large triangle holds the retire queue while 63 more fill the
       store. A preemption saves all 64, and the preempting context starts
       without a credit, so it never ends and the restore is never ordered.
     - high
     - At ``preempt_ack`` every entry is freed and the sender gets 64 credits.
       A restore of N records returns 64 - N to a sender that starts from
       zero.
     - ``+test=preempt_full``, and the message model.
   * - DR-6
     - Acknowledges that the dispatcher sends in the cycles before it sees
       ``preempt_ack`` lie after a checkpoint taken earlier, so their quads
       are sent twice.
     - high
     - The dispatcher sends no acknowledge after it samples ``preempt_ack``
       high and drops every beat that it has not acknowledged. The engine
       counts every acknowledge up to that point and writes the header last.
     - The message model, and ``+test=preempt_edges`` with acknowledges in
       every cycle around ``preempt_ack``.
   * - DR-7
     - A triangle still in setup, or one whose tiles were all rejected so far,
       has no quad to checkpoint on, so it and its credit are lost. A saved
       partly filled beat reloaded into the packer repeats its quads.
     - high
     - The checkpoint is the position after the last acknowledged beat and
       can be the start of a primitive. Setup drains into the store, every
       primitive not yet retired is saved, and the packer restarts empty.
     - ``+test=preempt_points``, preempting in setup and after whole
       rejection, and the retire and capture model.
   * - DR-8
     - The preempted context was acknowledged to 4,990 and the preempting one
       to 25,000. Reloading 4,991 at the restore puts it behind the held
       acknowledge, so restored beats count as acknowledged before delivery.
     - medium
     - Sequence numbers are not reloaded. Replayed beats continue the
       numbering, and the held acknowledge is set to the last beat numbered.
     - ``+test=preempt_long``, with more than 20,000 beats in the preempting
       context and a run across the 16-bit wrap.
   * - DR-9
     - Four 64-bit quad records fill the 256-bit port and leave no room for
       the sequence number, and at 8 pixels a cycle the port would shrink to
       128 bits.
     - medium
     - A beat is a 16-bit sequence number and four 60-bit records at either
       size, and a record with zero coverage is an empty lane.
     - Every testbench run, which decodes each beat by the quad beat table
       of the specification.
   * - DR-10
     - The targets ask for timing met at 943 ps in both modes, while scan
       shift runs at 100 MHz with 3.0 ns port budgets that cannot fit 943 ps.
     - medium
     - Shift is timed at 10 ns as its mode states, and the project's own
       report also times the flop-to-flop shift paths at 943 ps.
     - A flow run, by that report at every full run.
   * - DR-11
     - A clock spine over 480 um with leaf trees comes to 250 to 280 ps of
       insertion, over the plan's 250 ps.
     - low
     - The insertion target is 300 ps. Port registers stay within 5% of the
       period of the mean arrival.
     - A flow run, by the clock tree's insertion and port-register arrival
       report.
   * - R2-1
     - Beat 49 is the last acknowledged. The dispatcher launches
       ``ack_seq`` = 50 at the edge at which ``preempt_ack`` rises, and the
       engine samples it one edge later. Counting only acknowledges sampled
       before the rise leaves the header at 49, and beat 50 is drawn twice.
     - high
     - Acknowledges sampled up to ``Ta + 2`` count. Only then is the
       checkpoint found, the header written and the preempting context
       started.
     - ``+test=preempt_edges``, and the message model.
   * - R2-2
     - Beats up to 110 were sent and 105 acknowledged when the capture
       started. The held acknowledge stays at 105 until a restore, and the
       preempting context's first 64 triangles cover no sample, so none
       retires behind beat 110 and the engine hangs with a full store.
     - high
     - At the end of the capture the held acknowledge is set to the last
       beat numbered and the replay window is emptied.
     - ``+test=preempt_pending``, with 64 invisible triangles after the
       capture, and the message model.
   * - R2-3
     - The sender holds 20 credits when ``preempt_req`` rises and, having no
       ready signal to stop it, sends triangle P a few cycles later. P is
       either dropped or lost when every entry is freed, and it is missing
       after the restore.
     - high
     - The sender launches nothing after it samples ``preempt_req`` high,
       and the engine accepts and saves every beat sampled up to ``T + 2``.
     - ``+test=preempt_pending``, with beats at ``T``, ``T + 1`` and
       ``T + 2``, and the message model.
   * - R2-4
     - Beat 111 waits at the east port with ``quad_ready`` low when
       ``preempt_req`` rises. Withdrawing it breaks valid/ready and leaves a
       gap in the numbers, and keeping it lets the dispatcher take an old
       beat in the new context.
     - high
     - The engine numbers no more beats and transfers every numbered beat
       before ``preempt_ack`` rises. The dispatcher keeps taking beats until
       it samples ``preempt_ack`` high.
     - ``+test=preempt_pending``, with ``quad_ready`` low when
       ``preempt_req`` rises, and the message model.
   * - R2-5
     - A second preemption comes before the first context is restored. Its
       records and header overwrite the first context's, and two full
       contexts do not fit in the save area.
     - high
     - A request stays pending with ``preempt_ack`` low while a saved context
       waits or a restore runs, shown by ``STATUS.preempt_pending``.
       ``COMMAND.discard`` drops a saved context.
     - ``+test=preempt_pending``, and the message model.
   * - R2-6
     - The engine alone is reset with beats 100 to 109 unacknowledged. After
       reset it sends beats 0 to 3, and the dispatcher's late acknowledge of
       109 retires them before delivery, so a later capture loses them.
     - high
     - The dispatcher shares the reset, drops every beat that it has not
       acknowledged and sends no acknowledge before its first beat after
       reset. Sequence numbers start from 0, and the acknowledge range check
       of C-4 ignores such an acknowledge.
     - ``+test=reset``, and the message model run with a reset in
       mid-traffic.
   * - C-1
     - The plan saved partly filled quads and the acknowledged part of the
       checkpoint block. With a beat that could end inside a block, the saved
       part and the regenerated part would overlap on replay.
     - medium
     - Every beat holds exactly one block, so the checkpoint always falls on
       a block boundary, and the header holds only group, tile and block. No
       partly filled quad is saved.
     - ``+test=preempt_full``, with the checkpoint inside a large triangle,
       and the retire and capture model.
   * - C-2
     - Recomputing the walker's edge values at the checkpoint tile with the
       setup multipliers puts a multiplexer in front of them, on the
       first-quad path, where no stage can be added.
     - medium
     - The walker replays the first record's walk without sending groups up
       to the checkpoint group, which costs at most one cycle for each group
       of that record. Setup gets no extra input.
     - ``+test=preempt_full`` and ``+test=preempt_long``, whose checkpoints
       lie deep in large triangles, and the walker's unit bench with random
       resume points. The restore time is not covered yet (RC-3).
   * - C-3
     - The plan saved the checkpoint tile's tested Z bounds. The store is
       cleared at restore and the checkpoint tile goes to the fine rasterizer
       without a test, so the saved bounds would never be read, and writing
       them back would need a path from the save area into a Z bank.
     - low
     - The save area keeps no depth bounds. The checkpoint tile is not tested
       again, and every other tile is tested against the cleared store.
     - ``+test=preempt_full``, compared with the reference model, which
       clears the store at the same points.
   * - C-4
     - The plan took every acknowledge. A stale or corrupt one beyond the last
       beat sent retires primitives whose quads were never delivered, as after
       a reset of the engine alone (R2-6).
     - medium
     - An acknowledge is accepted only between the held acknowledge and the
       last beat transferred, modulo 2^16. Any other is ignored and sets
       ``ERROR.ack_range``.
     - The quad output's unit bench, with acknowledges beyond the last beat
       transferred, behind the held one, equal to it and for a beat still
       offered, and ``+test=reset`` with a stale acknowledge after reset.
   * - C-5
     - The plan laid the two save-area macros on their side against the north
       edge. In that orientation their M4 pins turn across the M4 tracks next
       to the macros' own supply stripes, and global routing found no access
       to any of their 267 pins (DRT-0073). Upright in the middle of the
       strip they left 884 horizontal tracks for 1,366 nets (GRT-0116).
       Upright at the west end, every signal net of both macros still leaves
       their shared channel on M6 across the eastern macro, beside the west
       pins' nets, and two of five placements of route_09's scripts left
       M6 shorts over it. The primitive input's port registers were not
       held and spread from the west edge to 150 um, some of them west of
       the save area.
     - high
     - The save area stands upright at the west end, both macros facing a
       shared channel. The 392 west port registers stand in the column just
       east of it, so only the pins' own nets cross it. At global routing the
       eastern macro's worst M6 demand fell from 892 on route_09 and 861 on
       spares_01 to 838 of its 1,117 usable tracks on route_10, and its
       gcells with every M6 track taken from 1,530 and 1,415 to 158 of
       4,410. Turned to face east, the
       eastern macro took a further 69 to 128 tracks off (run west_both),
       fewer than its 257 own nets, but it overflowed the first
       global route by 47 to 470 gcell edges at the save area's north-west
       corner and needed the store moved 2.7 um east. It stays facing the
       channel. The save-area bus has no latency bound and no station
       (RC-7). The held registers leave each west input's wire across the
       save area to a hold buffer beside its pin. On route_10 one such net
       missed sign-off's slew limit (370.5 ps against 320 ps) through a
       HB1xp67 buffer of the ECO stage's hold repair, which lacked the
       flow's dont-use list. route_11 sets the list and passes.
     - Five placer seeds of each arrangement routed in detail (run record
       "West end of the strip"): route_09's scripts left 50 to 61
       violations over the eastern macro in two of them, the held
       registers in none. ``make m6-crossing`` measures the M6 demand, and the
       floorplan check in CI requires the save area upright, west of the
       store, with its pins facing each other, and the 392 west port
       registers in their column.
   * - M-1 to M-6
     - The protocol models found six faults in the first wording of the
       specification: the checkpoint read before the last acknowledge that
       counts had retired its primitive, a credit in flight at a restore, a
       second request stalling the preempting context, a restored primitive
       captured again before its first beat, and a primitive marked done
       before its last beat was numbered.
     - high
     - The checkpoint is read at Ta + 5, busy covers the credit path, a
       request must wait for STATUS.saved to fall, a restored record keeps its
       checkpoint as its start, and done is set when the last beat is
       numbered. Each counterexample is a run that must fail in the models.
     - The message model and the retire and capture model (``make model``),
       and ``+test=preempt_edges``, ``+test=preempt_pending`` and
       ``+test=preempt_points``.
   * - RC-1
     - The requirements list in-progress tile coverage, Z bounds and partly
       filled quads among the state written to the save area. After C-1 and
       C-3 the save area holds none of them as such, and the specification
       did not say how each item is met.
     - medium
     - The specification maps each item. The walker cursor is the checkpoint
       group, whose values the replay regenerates exactly. The checkpoint
       tile and block give the tile's delivered coverage. A partly filled
       quad cannot occur, because a beat is one block. Z bounds are not
       saved. The store is cleared at restore and the checkpoint tile is not
       tested again, so saved bounds would never be read, and a missing update
       can only cost rejections. Writing them back would put a second source
       on a Z bank's write data, the worst setup path.
     - The specification, sections Checkpoint and Restore.
   * - RC-2
     - A primitive's last beat is acknowledged while its end mark waits at
       the outstanding limit, and the capture drops the end mark. The
       checkpoint then follows the last block, and the restored walk must send
       only the end mark. A capture at the limit takes its checkpoint from the
       evicted window entry. No run of the bench reached either case, and the
       quad output's unit bench ran the second only at 16 pixels a cycle.
     - medium
     - None in the RTL, which handles both by reading. Two runs are added at
       the chosen size.
     - ``+test=preempt_points``, with two runs whose end mark waits at the
       outstanding limit, acknowledged at T + 2 and at Ta + 2, and two
       captures at the limit at 8 pixels a cycle whose checkpoint comes from
       the evicted entry. Each replay is compared with the model. The quad
       output's unit bench (``make unit``) runs the capture at the limit at 8
       and at 16 pixels a cycle, and checks that the window entry holds the
       newer beat and that the checkpoint comes from the evicted copy.
   * - RC-3
     - A restore of 64 records whose checkpoint lies in the last group of a
       window-sized triangle sends its first beat about 1,168 cycles after the
       restore by reading the RTL, against about 265 when the clear hides the
       walk. The specification gave no bound, and it said that the walker
       stalls until the clear ends, while it fast-forwards during the clear.
     - low
     - The specification says that the walker fast-forwards during the clear
       and holds only its first group. No requirement bounds the restore
       time. The bench measures it.
     - ``+test=preempt_long`` prints ``FIGURE restore_first_beat_cycles``.
       On the RTL of commit ee894d0 it read 1,072 cycles for a restore of 64
       records whose checkpoint lies 924 groups deep, and 268 to 317 cycles
       for the other restores, which the clear sets.
   * - RC-4
     - A capture arrives while the walker still fast-forwards to the
       checkpoint of a restored record. The record has sent no beat, so the
       checkpoint must be the restore point.
     - low
     - None in the RTL. The stop clears the walk, the sequencer drops the
       resume point, and the quad output gives the restore point as the
       record's start.
     - ``+test=preempt_long``, which restores a context whose checkpoint
       lies 924 groups deep and captures again 227 and 627 cycles after the
       restore, before any replayed beat, then restores once more and
       compares the replay with the model.
   * - RC-5
     - The C-4 row named ``+test=retire`` for acknowledges out of range, but
       that run sends none. No run of the bench checked that
       ``ERROR.ack_range`` stays low through the preemption runs, which would
       show that a legal acknowledge is never refused.
     - low
     - The C-4 row names the benches that contain the cases. Every
       preemption and retire run reads ``ERROR`` at its end and requires
       zero.
     - Every run of the bench but ``+test=reset`` reads ``ERROR`` at its
       end and requires zero. ``+test=reset`` and the quad output's unit
       bench send acknowledges out of range.
   * - RC-6
     - The specification set the held acknowledge to "the live count minus
       one" at the end of a capture and at a restore, and ``STATUS`` uses the
       same words for the number of live primitives.
     - low
     - The specification says the number of the last beat numbered, as the
       interface guide and the RTL do.
     - The specification, sections Capture and Restore.
   * - RC-7
     - The C-5 row called the save-area bus pipelined. The RTL drives the
       save-area macros' address, enable and write data straight from the
       sequencer's registers near the middle of the strip, so one cycle spans
       more than half the strip. The requirements ask for the stations and
       routed delays of every bus over a quarter of the strip.
     - medium
     - No station. On route_10 the header segment from ``u_quad_out.head``
       keeps +81.6 ps of setup slack at the slow corner and the sequencer's
       segment +158.5 ps, against +77.9 and +111.6 ps on route_09 and +50.7
       and +140.6 ps on spares_01. At global routing the header segment kept
       +24.6 to +60.4 ps over five placer seeds. The least slack of any bus
       segment on route_10 is +36.0 ps, on the tile bus. A station beside the macros would cost a cycle for each
       copy word and reload read and an RTL change, which these margins do
       not call for.
     - ``make bus-report`` on route_10 (bus plan, Save-area bus) for setup,
       and sign-off's slack check on route_10, which passed setup and hold
       in both modes at every corner.
   * - RC-8
     - Upright at the west end, the save area leaves 1,055 tracks for 1,016
       crossing nets only with no global-routing reserve on M6. The runs end
       with a few overflowing global-routing edges. The macros are 84 um tall
       in an 87.75 um core, so they fit only while the standard cells stay
       above about 9,500 um2. The specification placed them against the
       south edge, while the flow centres them.
     - low
     - The specification's floorplan gives the save area's position, centred
       and 8 um from the west core edge, the core-height condition and the
       routing margin. The history of the choice stays in row C-5. The
       finding's track count was an estimate. Measured from the route guides
       of route_10, each save-area macro has 1,117 usable M6 tracks, and the
       worst gcell column over the eastern one needs 838 of them.
     - The specification, sections Floorplan and West end, the floorplan
       check in CI, ``make m6-crossing`` and the routed runs in runs/.
   * - G-1
     - With the first gate cell, ICGx1 of the RVT library, each gated branch
       added one slow gate to the tree. The clock report read 294.1 ps of
       insertion at SS against the 300 ps limit, and the mean arrival at the
       port registers rose by about 42 ps. A top balanced to release 1.0's
       latency would then launch 42 ps early into the block's ports and miss
       hold on short paths.
     - medium
     - The gate cell is ICGx3 of the LVT library, like the rest of the tree.
       The integration notes give release 1.1's latencies, and the timing
       models were built again.
     - The clock report and sign-off's clocks check of release 1.1, the
       latency table of the integration notes.
   * - G-2
     - The specification said each SRAM gate hangs so that the macro is
       clocked with the registers that launch into it and capture from it,
       while the flow looks only for the nearest ungated leaf. The floorplan
       section still named a clock buffer beside each macro.
     - low
     - The specification states the rule that the flow builds and why the
       tree balances that leaf with the gated banks. The stale sentence is
       gone.
     - The clock report of release 1.1, which gives each macro's arrival
       from the registers' mean.
   * - G-3
     - A mutant that holds a gate's enable at 1 loads a bank in cycles whose
       value nothing reads, so no port changes and no test can catch it.
     - low
     - None in the design. Sign-off's mutants check proves such mutants
       unobservable and draws others in their place.
     - Sign-off's mutants check of release 1.1.
   * - G-4
     - The specification said every gated register is written whenever its
       gate is open, that only banks loading in few cycles are gated, and
       that a macro sees an edge only when accessed. The queue entries, slot
       groups and reloaded words keep a load condition behind their gate, the
       replay window is enabled in 93% of cycles, and reset and scan shift
       open every gate.
     - low
     - The specification says each of these as it is.
     - The specification, sections Memories and Clock gating.
   * - G-5
     - The gate cell was an RVT cell, while the plan builds the tree in LVT.
     - low
     - As G-1.
     - As G-1.
   * - G-6
     - The release record said that every SRAM came within 5.4 ps before the
       registers' mean, but route_08's clock report put Z bank 0's macros
       48 to 51 ps and the store's 24 ps after it, against the requirement
       that each SRAM be clocked close to the registers that launch into it
       and capture from it.
     - medium
     - The clock repair times the tree and moves each SRAM gate along its
       leaf's chain until the macro lies within 20 ps of its registers'
       mean arrival, as the section Clock gating states. The release layout
       became route_09, and the record is corrected.
     - The clock report of route_09, which gives each macro's arrival, and
       the run record "Timing models and SRAM clocks of release 1.1".
   * - G-7
     - The Liberty check missed by up to 4.02 ps on ``quad_ready``, and the
       release record blamed the model's single setup figure for each
       input. The cause was that the place-and-route tool times gate inputs
       that carry one signal as switching together, and sign-off's timer
       does not.
     - low
     - The timing-model sessions time each input on its own, and the record
       is corrected.
     - The Liberty check of route_09.
   * - E-1
     - The spare flops are plain ``DFFHQNx1`` cells, while every other flop
       is a scan flop. An ECO that adds a stage with a spare flop leaves a
       flop on no chain, and the floorplan check's ``scan_flops`` test skips
       every spare cell, so nothing would say so.
     - medium
     - Open. The next base layout should take a scan flop with SI and SE
       tied as its spare flop, and the check should count a used spare flop
       as a plain one. Until then an ECO that uses a spare flop must stitch
       no chain and must say that the block is no longer full scan.
     - Nothing so far.
   * - E-2
     - The specification moved a used spare flop's clock pin onto the
       nearest leaf net, but 358 of the 464 leaf nets lie behind a clock
       gate, and for 78 of the 114 spare flops the nearest register is
       gated. A stage added there would see edges only while that gate is
       open.
     - medium
     - The specification (Spare flops and the clock tree) now names the
       nearest ungated leaf, and a gated one only where the new flop loads
       under that gate's enable.
     - The specification. No ECO has used a spare flop yet.
   * - E-3
     - The six clusters along the north pins hold 12 AND2 cells for 16 scan
       outputs. Four of ECO 1's gates lie 37.9 to 47.1 um from their port
       buffers, and afterwards no free AND2 lies within 40 um of
       ``scan_out[8]`` or ``reg_rdata[31]``. The floorplan check measures the
       reach to any cluster, not to a free cell of the kind needed.
     - medium
     - Open for the next base layout: closer north clusters or more
       two-input gates in them, and a reach check on free cells of each kind.
     - Nothing so far.
   * - E-4
     - The ECO's sign-off configuration had the base's power bound as its one
       goal, and no frozen item holds the wires of untouched nets, so a
       router that ripped up neighbouring nets would have passed.
     - medium
     - ``signoff/vrast_eco1.toml`` now bounds ``nets_rerouted`` at 48 and the
       cells added, removed, moved and resized at 0.
     - Sign-off's goals check of eco1_01.
   * - E-5
     - The shift SDC view holds ``scan_en`` high by case analysis, so a top
       that times the scan outputs with it never times ``scan_en`` through
       the gates to ``scan_out``. The ECO script's comment puts that path at
       about 0.1 ns, and the shift timing reads 483 ps at SS.
     - low
     - The integration notes (Timing models) say to time the path with the
       case removed and give about 0.5 ns, as the script's comment now
       does. The shift timing is the figure to use.
     - The project's shift timing of eco1_01, 16 paths, +3,489.0 ps.
   * - E-6
     - The ECO pairs scan outputs with spares greedily, nearest pair first,
       which leaves ``scan_out[10]`` 47.1 um from its gate. An assignment
       that minimizes the longest distance keeps all 16 within 29.5 um.
     - low
     - ECO 1 now takes the smallest bound within which every scan output
       finds a spare of its own. On route_14 the longest pair is 29.3 um.
     - The ECO stage's report of each gate's distance and the shift timing
       of eco1_04.
   * - E-7
     - The interface guide gave no chain length and did not say which chains
       invert, so the expected scan stream could not be written from it.
     - low
     - The interface guide (Scan) gives each chain's length and polarity.
     - The scan shift simulation of eco1_01.
   * - E-8
     - Row C-5 and the bus plan's Open points still called route_10's slew
       miss open and blamed the wrong repair step.
     - low
     - Both now give the cause, the ECO stage's missing dont-use list, and
       route_11's pass.
     - Sign-off's electrical check of route_11 and eco1_01.
   * - E-9
     - The specification gave three clusters by the east port registers,
       where the floorplan check counts two, and the west column's south
       band has no cluster, so its southmost register lies 49.8 um from one.
     - low
     - The specification (Spare cells) says where the port clusters stand.
       A cluster on every band of both columns is open for the next base.
     - The floorplan check's ``spare_reach`` line.
   * - E-10
     - The floorplan check accepts west port registers from 51.1 um, 2 um
       outside the column that the specification gives, and its list of
       spare kinds lacks ``xor2``.
     - low
     - The check takes the column from the placed DEF's region
       ``west_ports``, fails unless the region is the specified column,
       tests each register's whole cell box against it and requires
       ``xor2`` in every cluster.
     - ``make check-floorplan`` on the base placement of release 1.2, and
       ``make check-floorplan-bad``, whose new cases put one register
       1.5 um into the save area's halo and one 0.7 um over the column's
       east edge, widen the region over the halo, remove it, and take the
       XOR2 cell out of every cluster. Before the fix the check passed
       every one of them except the removed region, which failed only its
       ``spare_reach`` line.
   * - E-11
     - The ECO's run record gave its judged DRC markers only, while the
       stock-class markers rose from 85,350 to 85,359.
     - low
     - The record gives both counts.
     - Sign-off's DRC check of route_11 and eco1_01.
   * - E-12
     - The specification says that no repair step moves a spare cell, but
       detailed placement does. Between route_11's global placement and its
       final layout, 583 of the 1,140 spare cells moved more than 0.5 um.
       The clusters at the west end moved most, ``spare_002`` by 32.5 um
       and ``spare_003`` and ``spare_004`` by 12 to 15 um, each moving as a
       whole.
     - low
     - The spare step now puts each cluster on the sites of its two rows,
       clear of their tap cells, fills both rows within the cluster's width
       and fixes the cells, so no later step moves them. The candidates and
       the 8 um rule are unchanged and the same 57 clusters come out. On
       route_14 and eco1_04 the floorplan check passes both spare lines.
     - The floorplan check on the final layouts of release 1.5.
   * - E-13
     - The placement step's comment says that repair buffers join no
       group, but the repair steps put a new buffer into its driver's
       group. In route_11 the group ``west_ports`` holds 692 hold buffers
       and 133 repair buffers beside its 392 registers, all kept inside the
       8 um column, and ``east_ports`` holds 89.
     - low
     - The buffers stay in the groups. The placement step's comment and the
       specification's section West end now say so, and give route_14's
       count of 577 hold buffers and 132 repair buffers in
       ``west_ports``. Its timing and routing are signed off with them.
     - Sign-off of route_14 and eco1_04.
   * - E-14
     - The repair after the clock tree moved a gate of the east port's
       load enables onto the net of ``quad_ready``, past the port's
       buffer. Sign-off's electrical check failed the port, which met
       logic with no buffer.
     - medium
     - Every port net is held before that repair, and the step stops if a
       port already meets logic. Release 1.3's layout had kept the buffer
       by chance.
     - Sign-off's electrical check of route_14 and eco1_04.
   * - E-15
     - The tree builder pads an early branch with buffers of fanout one,
       and after routing the padded west port registers came 30 to 36 ps
       after the registers' mean, the latest of the block. With the spare
       clusters fixed they reached 301.3 ps, over the 300 ps insertion
       limit, so the clock report failed.
     - medium
     - After the tree, the layout removes padding buffers above a branch
       more than 15 ps after the mean. On route_13 one buffer went. On
       route_14 no padded branch lay that late, so none went. Its insertion
       delay is 285.7 ps, and every port register lies within 15.1 ps of the
       mean.
     - The clock report of route_14 and eco1_04.
