Interface of the precoder
=========================

The precoder takes precoder weights from the precoding datapath, removes the
dominant transmit leakage subspace of each sub-band from every column, restores
the column's norm under a gain cap of 4 and returns the projected weights. The
leakage subspace of each sub-band is estimated from snapshots that the
receive-side canceller sends. Software sets it up over APB.

This note says what is seen at the ports and registers of ``precoder_top`` and
of ``precoder_partition``, fully enough to verify the block from it. The
arithmetic of the partition is in :doc:`arithmetic`, and the reference model in
``model/`` implements it bit for bit. The ECO design differs only in the
regularizer's output, with a gain cap of 2 and saturation in place of the wrap
("Partition ECO: gain cap 2 and output saturation", Arithmetic). Its ports,
registers and every rule below are those of the frozen design.

Ports of the top
----------------

All stream ports are AXI4-Stream without ``tkeep`` or ``tstrb``. A transfer
takes place on a rising edge of ``clk`` with ``tvalid`` and ``tready`` both
high. The ``tready`` outputs come from registers and never depend on ``tvalid``
in the same cycle. ``m_axis_prj_tvalid`` stays high and the beat stays steady
until the beat is taken. An input port accepts a beat in every cycle while the
partitions take their beats at the rate of the input link (see `Partition
ports`_), so a burst of frames to idle partitions passes the port without a
wait.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - clock
     - use
   * - ``clk``
     - in
     - 
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``s_axis_wgt_tdata[127:0]``
     - in
     - ``clk``
     - weight beat, four 16-bit complex elements
   * - ``s_axis_wgt_tvalid``, ``s_axis_wgt_tready``
     - in, out
     - ``clk``
     - handshake
   * - ``s_axis_wgt_tlast``
     - in
     - ``clk``
     - last beat of a weight frame
   * - ``s_axis_wgt_tuser[7:0]``
     - in
     - ``clk``
     - ``{L-1, p}``: layers minus one (bits 7:5) and PRG (bits 4:0)
   * - ``m_axis_prj_tdata[127:0]``
     - out
     - ``clk``
     - projected weight beat
   * - ``m_axis_prj_tvalid``, ``m_axis_prj_tready``
     - out, in
     - ``clk``
     - handshake
   * - ``m_axis_prj_tlast``, ``m_axis_prj_tuser[7:0]``
     - out
     - ``clk``
     - copied from the weight frame
   * - ``s_axis_snp_tdata[127:0]``
     - in
     - ``clk``
     - snapshot beat, four 16-bit complex elements
   * - ``s_axis_snp_tvalid``, ``s_axis_snp_tready``
     - in, out
     - ``clk``
     - handshake
   * - ``s_axis_snp_tlast``
     - in
     - ``clk``
     - last beat of a snapshot frame
   * - ``s_axis_snp_tuser[2:0]``
     - in
     - ``clk``
     - target partition
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - scan shift enable and test mode, both low in functional mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - ``clk``, ``pclk``
     - scan chains 0 to 7 on ``clk``, chain 8 on ``pclk``

Element format
--------------

An element is a 16-bit complex number in two's complement, real part in the low
half and imaginary part in the high half of its 32-bit lane. A 128-bit beat
holds four elements, element ``k`` of the beat in bits ``32k+31:32k``. A column
of 32 antennas takes 8 beats, antenna ``4b+k`` in element ``k`` of beat ``b``.
Full scale is 32768, so an element value ``v`` stands for ``v / 32768``.

Weight frames
-------------

A weight frame carries one PRG ``p`` (0 to 31) with ``L`` layers (1 to 8), as
``8L`` beats, layer-major. ``tuser`` is ``{L-1, p}`` and is read from the first
beat of the frame. ``tlast`` is set on beat ``8L`` alone. PRG ``p`` belongs to
partition ``p / 4``.

A weight frame is well formed when ``tlast`` comes exactly on beat ``8L``.
Otherwise it is dropped whole:

* ``tlast`` before beat ``8L``: the frame ends there and is dropped;
* no ``tlast`` on beat ``8L``: the frame is dropped, and the beats that follow
  are discarded up to and including the next ``tlast``.

A dropped frame gives no output frame and adds one to ``ERR_WGT_FRAMES``.
Every beat of a dropped frame is accepted at the port.

For each well-formed weight frame, the precoder sends one projected frame on
``m_axis_prj`` with the same length, ``tuser`` and ``tlast`` position. Column
``l`` of the output is the projection of column ``l`` of the input (see the
plan). Projected frames leave in the order in which their weight frames
completed at the port (the cycle of their ``tlast`` transfer), whatever their
partitions.

A partition holds two frames of each of its PRGs: one being projected or sent,
and one being received. A third frame of a PRG waits at the head of the
partition's input link until the last beat of the oldest frame of the PRG has
left the partition. At that point at most 6 beats of that frame are still in
the top's egress. Frames of other PRGs wait behind it, since the port is one
stream.

Snapshot frames
---------------

A snapshot frame is one leakage vector ``s`` over the 32 transmit antennas, as 8
beats in the element format. ``tuser[2:0]`` is the target partition, read from
the first beat. ``tlast`` is set on beat 8 alone. A frame with ``tlast`` on any
other beat is dropped as a weight frame is, and adds one to
``ERR_SNP_FRAMES``.

The canceller reports the leakage channel ``h`` as the snapshot itself, so that
our transmit vector ``x`` reaches our own receiver as ``h^T x``, without a
conjugate. The partition accumulates the covariance ``R = sum conj(s) s^T``
(entry ``R_ij = conj(s_i) s_j``), whose dominant eigenvectors span the
conjugated channels. Removing them from ``x`` sets ``h^T x`` to zero.

A snapshot frame belongs to the window in which its first beat is accepted at
the port. The port takes a window end one cycle after the window's last slot
ends, so a frame whose first beat is accepted in the first cycle of the next
window still belongs to the window before. The window end travels to each
partition behind every snapshot accepted before it, so that no accepted
snapshot moves to a later window.

Slots and windows
-----------------

Once ``CTRL.ENABLE`` is set, the slot sequencer counts ``SLOT_CYCLES`` cycles
of ``clk`` a slot, and a window is ``WINDOW_SLOTS`` slots. The first slot starts
in the cycle after the write that sets ``ENABLE`` takes effect. Clearing
``ENABLE`` stops the count, and setting it again starts a new slot and a new
window, with ``SLOT_COUNT`` at 1 and ``WINDOW_COUNT`` at 0. The partitions see
only window ends, so the snapshots that they took after the last window end
before a stop count in the first window that ends after the restart.

At the end of each window every partition, in order behind the snapshots of
that window:

1. finishes the snapshots of the window;
2. swaps its covariance banks, so that the window's sum becomes active and the
   other bank will be cleared by the first snapshot of the next window;
3. runs the Lanczos engine and the Ritz step on the new active bank, unless the
   window had no snapshot, in which case the subspace becomes empty;
4. from then on, projects every PRG whose projection has not yet started with
   the new subspace.

Before the first window ends, the subspace is empty and columns leave unchanged
apart from the rounding of the regularizer.

A weight frame is projected whole, with the subspace in force when its
projection starts. Once a partition has taken a window end, its run goes ahead
of every projection that has not started. Which subspace a weight frame near a
window end gets is therefore free, with one exception. A frame that completes at
the port after a read of ``PART_STATUS[n]`` of its partition has returned the
window's snapshot count is projected with the new subspace. The count changes on
the edge on which the partition takes the window end, and after that edge no
projection starts before the run. Software can tell the new count from the
last one only when they differ.

Registers
---------

The APB3 slave decodes ``apb_paddr[11:2]``. Every register is 32 bits wide,
reads of unused bits and of unmapped addresses return 0, and writes to them are
ignored. An access to an unmapped address completes without error. Reset values
hold after ``rst_n``. ``presetn`` alone does not change them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 12 42

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ENABLE``: run the slot sequencer
   * - 0x004
     - ``SLOT_CYCLES``
     - RW
     - 400000
     - bits 23:0, cycles a slot; values below 64 act as 64
   * - 0x008
     - ``WINDOW_SLOTS``
     - RW
     - 1
     - bits 7:0, slots a window; 0 acts as 1
   * - 0x00C
     - ``COV_SHIFT``
     - RW
     - 8
     - bits 4:0, right shift of each snapshot product
   * - 0x010
     - ``LANCZOS_STEPS``
     - RW
     - 8
     - bits 3:0, most basis vectors kept; 0 acts as 1, above 8 as 8
   * - 0x014
     - ``BREAKDOWN_LEVEL``
     - RW
     - 0x0010
     - bits 15:0, breakdown threshold in units of ``2^-16``
   * - 0x018
     - ``NULL_LEVEL``
     - RW
     - 0x0800
     - bits 15:0, Ritz value threshold in units of ``2^-16``
   * - 0x020
     - ``ERR_WGT_FRAMES``
     - RO, any write clears
     - 0
     - bits 15:0, dropped weight frames, saturating
   * - 0x024
     - ``ERR_SNP_FRAMES``
     - RO, any write clears
     - 0
     - bits 15:0, dropped snapshot frames, saturating
   * - 0x028
     - ``SLOT_COUNT``
     - RO
     - 0
     - bits 31:0, slots started since ``ENABLE`` was last set
   * - 0x02C
     - ``WINDOW_COUNT``
     - RO
     - 0
     - bits 31:0, windows ended since ``ENABLE`` was last set
   * - 0x040 + 4n
     - ``PART_STATUS[n]``
     - RO
     - 0
     - partition n: bits 3:0 vectors ``K`` of the last run, bits 7:4 kept Ritz
       vectors, bit 8 busy, bits 31:16 snapshots of the last ended window
   * - 0x0FC
     - ``ID``
     - RO
     - 0x50524301
     - fixed value

A value outside the range that acts reads back as written. The write data of
``ERR_*_FRAMES`` is ignored, so writing 0 clears the counter as well as writing
1 does. Busy in ``PART_STATUS[n]`` is set while the partition's engine has a
command, a run waits for the engine, a complete weight frame waits for
projection or a complete snapshot waits to be accumulated. It is registered and
follows those conditions by one cycle. Frames that are projected and waiting to
leave do not set it. A snapshot that is still on the input link does not set
it, so busy can be clear for about 8 cycles between two snapshots.

The configuration registers (``COV_SHIFT``, ``LANCZOS_STEPS``,
``BREAKDOWN_LEVEL``, ``NULL_LEVEL``) reach the partitions as static signals.
Each partition samples ``COV_SHIFT`` at the start of every snapshot and the
others at the start of every Lanczos run, so a change takes effect at the next
snapshot or run. ``SLOT_CYCLES`` and ``WINDOW_SLOTS`` are read at each slot
boundary.

APB behaviour
-------------

Every access takes at least 6 ``pclk`` cycles, setup phase included, because it
crosses into the core clock and back. ``apb_pready`` is low until the result is
known and is high for one cycle. A write takes effect in the core once, apart
from the case under `Known weaknesses`_. Accesses are carried out in the order
in which they are issued, since APB allows one at a time.

While the core is in reset, an access completes with ``apb_pslverr`` high,
``apb_prdata`` 0 and no effect. An access that completes on one of the first
four ``pclk`` edges after the fall of ``rst_n`` may complete normally, and the
reset then clears what it wrote. One that completes later, up to the fourth
``pclk`` edge after the rise, completes with ``apb_pslverr`` high, because both
changes reach the APB side through a synchronizer. An access whose setup phase
starts in the first ``pclk`` cycle after ``rst_n`` rises completes with
``apb_pslverr`` high, and one that starts 8 or more ``pclk`` cycles after the
rise completes normally. Between those two, either outcome may be seen.

Where requests meet
-------------------

Wherever two requests can meet on one register, port or memory, the tables give
the outcome, the RTL that decides it (module and signal) and the test that
checks it. A test is a run of the top-level testbench (``window_swap``, see
:doc:`verification`) or a part of the unit tests of the top (top unit, *error
counters*) and of the partition (partition unit). The partition's unit test
fails unless every contention named in its rows occurs.

A write takes effect in the core cycle in which the register block performs it,
which the APB side sees only to within the access.

.. list-table:: Registers and APB
   :header-rows: 1
   :widths: 22 38 22 18

   * - requests
     - outcome
     - RTL
     - test
   * - write to ``ERR_*_FRAMES`` and a drop of the same kind in one cycle
     - the write clears the counter, then the drop is counted, so it reads 1
     - ``prc_registers``: ``weight_clear``, ``weight_errors`` (and the
       snapshot pair)
     - top unit, *error counters*
   * - drop while ``ERR_*_FRAMES`` is 0xFFFF
     - the counter holds 0xFFFF
     - ``prc_registers``: ``weight_errors``
     - top unit, *error counters*
   * - read of a register in the cycle in which it changes
     - the value before that cycle's update, because read data is sampled at
       the edge that performs the read
     - ``prc_registers``: ``data``, ``read_value``, ``perform``
     - not tested in that cycle
   * - read of ``PART_STATUS[n]`` while the partition updates it
     - every field comes from one register beside the partition, one cycle
       behind its status pins. ``K`` shows when the Lanczos run ends and the
       kept count when the Ritz step ends, and busy clears one cycle after the
       kept count shows. The snapshot count changes in the cycle in which the
       window end is taken, one cycle before busy shows the run that it starts
       (see `Known weaknesses`_).
     - ``precoder_top``: ``station[n].u_status``; ``precoder_partition``:
       ``vectors_out``, ``rank_out``; ``prc_engine``: ``vectors_q``,
       ``kept_q``; ``prc_scheduler``: ``status_busy``, ``status_snapshots``
     - ``full_rank``, ``near_subspace`` (values after the run); the cycle of
       the change is not tested
   * - write clearing ``CTRL.ENABLE`` performed in the last cycle of a window
     - the stop wins over the boundary. No window end is sent, and
       ``SLOT_COUNT`` and ``WINDOW_COUNT`` hold.
     - ``prc_slot_sequencer``: ``stop``, ``boundary``
     - top unit, *slot sequencer*
   * - write clearing ``CTRL.ENABLE`` in any cycle after that
     - the window end of that boundary is still sent
     - ``prc_slot_sequencer``: ``window_pulse``
     - not tested in the cycle after the boundary
   * - write setting ``CTRL.ENABLE`` while it is set
     - no effect, the counts run on
     - ``prc_slot_sequencer``: ``start``
     - not tested
   * - write to ``SLOT_CYCLES`` during a slot
     - each slot takes the value held in the cycle before it starts, so the
       running slot keeps its length and a write performed in a boundary cycle
       applies from the slot after the next
     - ``prc_slot_sequencer``: ``slot_reload``, ``cycles_left``
     - not tested during a slot
   * - write to ``WINDOW_SLOTS`` during a window
     - compared at every slot boundary with the slots that have ended in the
       window, so a value at or below that count ends the window at the next
       boundary
     - ``prc_slot_sequencer``: ``window_done``, ``slots_done``
     - not tested during a window
   * - write to ``COV_SHIFT``, ``LANCZOS_STEPS``, ``BREAKDOWN_LEVEL`` or
       ``NULL_LEVEL`` during a snapshot or run
     - the snapshot or run keeps the values it started with. A snapshot or run
       whose command issues on the third ``clk`` edge after the edge that
       performs the write, or later, uses the new value, and one that issues
       earlier the old. A window's snapshots can thus be summed with different
       shifts.
     - ``precoder_top``: ``column[c].u_configuration``;
       ``precoder_partition``: ``cov_shift_pin`` and the other pin registers;
       ``prc_scheduler``: ``issue_snapshot``, ``issue_run``
     - ``full_rank`` (``LANCZOS_STEPS`` during a run); top unit,
       *registers* (values at the partition pins)
   * - a second APB access while one is in progress
     - not possible under APB. The slave takes the next access only after
       ``apb_pready``, one request crosses at a time, and the core end takes a
       request only when none is pending.
     - ``prc_apb_slave``: ``state``, ``send``; ``prc_registers``: ``accept``,
       ``pending``
     - top unit, *registers* (each write once)
   * - access while the core is in reset
     - completes with ``apb_pslverr`` high, ``apb_prdata`` 0 and no effect
     - ``prc_apb_slave``: ``error``, ``core_rst_n``, ``link_up``
     - ``reset_core``; top unit, *core reset in mid-traffic*
   * - access while ``presetn`` is low
     - ``apb_pready`` can still rise on the first two ``pclk`` edges after
       ``presetn`` falls and is low from the third. The access is abandoned
       (see `Resets`_)
     - ``prc_apb_slave``: ``rst_n``; ``prc_registers``: ``end_rst_n``
     - ``reset_apb``, ``reset_min``

.. list-table:: Streams, spine and partitions
   :header-rows: 1
   :widths: 22 38 22 18

   * - requests
     - outcome
     - RTL
     - test
   * - beats on both input ports in one cycle
     - independent. Each port has its own port register, framing and skid
       queue, and takes a beat in every cycle while its spine moves.
     - ``prc_weight_ingress``, ``prc_snapshot_ingress``: ``ready``
     - ``workload``, ``backpressure`` (no wait in the fill phases)
   * - weight and snapshot frames for one partition
     - merged frame by frame onto its input link and never interleaved.
       Between frames a waiting stream is taken at once, and when both wait,
       the stream that did not send the last frame goes first.
     - ``prc_drop_register``: ``locked``, ``choose_snapshot``,
       ``prefer_snapshot``
     - top unit, *random traffic*
   * - a stream that pauses inside a frame for partition ``n``
     - partition ``n``'s input link stays with that frame. A frame or window
       end of the other stream for partition ``n`` that reaches the head of its
       spine waits, and since each spine delivers in order, every beat behind
       it waits too, up to ``tready`` low at the other port.
     - ``prc_drop_register``: ``locked``; ``prc_spine_slice``: ``pop``
     - ``backpressure`` (gaps in ``tvalid``); the hold on the other stream is
       not checked
   * - window end at the port and the first beat of a snapshot frame
     - the frame belongs to the window before when its first beat is accepted
       on or before the edge that ends the first cycle of the next window
       (`Snapshot frames`_)
     - ``prc_snapshot_ingress``: ``ended_count``, ``port_tag``,
       ``marker_due``
     - ``window_swap``; top unit, *random traffic*
   * - window ends while the snapshot stream stops inside a frame, or while
       the snapshot spine is stalled
     - they wait in order. Up to 255 wait, and a later one is counted in
       ``WINDOW_COUNT`` but reaches no partition.
     - ``prc_snapshot_ingress``: ``pending_count``, ``out_in_frame``
     - ``malformed`` (window ends of 20 empty windows reach every partition);
       the limit of 255 is not tested
   * - window end at a partition whose snapshot register is in use, or whose
       previous run has not started
     - it waits at the head of the input link until the snapshot has been
       accumulated and the run has started
     - ``prc_ingress``: ``window_end_ready``
     - partition unit
   * - weight frame and window end at one partition
     - the order is free (see `Slots and windows`_)
     - ``prc_drop_register``; ``prc_scheduler``: ``issue_run``,
       ``issue_project``
     - ``window_swap`` (either subspace accepted for that frame)
   * - window end during a projection
     - the projection finishes with the old subspace, and the run then goes
       ahead of every projection that has not started
     - ``prc_scheduler``: ``run_waiting``; ``prc_engine``: ``owner``
     - ``window_swap``
   * - run, projection and snapshot pending at once
     - one at a time: the run, then the oldest complete weight frame, then the
       snapshot. A snapshot waits while any complete weight frame waits for
       projection.
     - ``prc_scheduler``: ``issue_run``, ``issue_project``,
       ``issue_snapshot``
     - partition unit (one command at a time, none while the engine is busy)
   * - snapshot frame for a partition whose snapshot register is in use
     - it waits at the head of the partition's input link until the previous
       snapshot has been accumulated, and the snapshot stream waits behind it
     - ``prc_ingress``: ``snapshot_ready``; ``prc_scheduler``:
       ``snapshot_free``
     - ``long_window`` (256 snapshots a partition, sent as fast as the port
       takes them)
   * - a third weight frame of one PRG
     - it waits at the head of its partition's input link until the oldest
       frame of the PRG has left the partition (`Weight frames`_), and then
       takes its first beat in the first cycle in which neither the engine nor
       the egress uses its weight bank. The weight port stops after the few
       beats that the registers between it and the partition hold. Snapshots
       and window ends for that partition that arrive behind the frame wait
       too, so the snapshot spine fills and ``s_axis_snp_tready`` goes low as
       well.
     - ``prc_ingress``: ``weight_ready``, ``slot_busy``; ``prc_egress``:
       ``free_valid``
     - ``backpressure``; partition unit
   * - 32 well-formed weight frames completed at the port whose collection by
       the egress has not started
     - ``s_axis_wgt_tready`` goes low within 3 cycles of the last one's
       ``tlast``, before another frame can complete, since a well-formed frame
       has at least 8 beats. It rises on the second edge after the egress
       takes the oldest.
     - ``prc_order_fifo``: ``full``; ``prc_weight_ingress``: ``ready``
     - top unit, *order queue full*
   * - projected frames ready in several partitions
     - they leave in the order of completion at the port. A later frame waits
       even when its partition could send it.
     - ``prc_top_egress``: ``current``, ``order_pop``
     - every run (output compared in order), ``backpressure``
   * - ``m_axis_prj_tready`` low
     - the beat is held steady, projected frames stay in their partitions, and
       then the rows above on the third frame and the full order queue apply
     - ``prc_top_egress``: ``u_output``
     - ``backpressure``
   * - engine, egress and ingress on one weight bank in one cycle
     - the engine goes first, then the egress, then the ingress. The others
       wait while a user ahead of them holds the bank, and no access is lost.
       The engine's read data is held when the egress reads the same bank
       right after it. A frame's slot is
       written only while it is free and read out only after its projection,
       so two users never meet on one word.
     - ``precoder_partition``: ``engine_hit_0``, ``egress_hit_0``,
       ``ingress_hit_0`` (and bank 1), ``engine_held``
     - partition unit (all three pairs)
   * - weight frames arriving during a snapshot or run
     - they are written into free slots meanwhile, since runs and snapshots use
       only the covariance and basis memories
     - ``precoder_partition``: weight bank ports
     - ``workload``
   * - window with no snapshot
     - the banks swap without a run, and ``K`` and the kept count become 0
     - ``prc_scheduler``: ``run_waiting_empty``; ``prc_engine``:
       ``run_empty``
     - ``empty_window``
   * - malformed frame at a partition (``in_drop``)
     - a weight frame's beats are written into a free slot and the slot is
       released, and a snapshot is not marked complete. Neither is counted or
       processed.
     - ``prc_ingress``: ``slot_drop``, ``snapshot_complete``
     - ``malformed``
   * - counters at their limits
     - ``ERR_*_FRAMES`` and the snapshot count of ``PART_STATUS[n]`` hold at
       0xFFFF, ``SLOT_COUNT`` and ``WINDOW_COUNT`` wrap at 2^32
     - ``prc_registers``, ``prc_scheduler``: ``snapshot_count``,
       ``prc_slot_sequencer``
     - top unit, *error counters*; ``long_window`` (bit 8 of the snapshot
       count); the wrap is not tested

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block. Each must be held low for at least 6 ``pclk`` periods (60 ns) with both
clocks running, which is the minimum length. A shorter pulse is captured and
stretched inside the block, but is not supported. The reset order of the APB
crossing relies on ``clk`` running at more than twice the frequency of
``pclk`` (it runs at 8 times). The core end sees the ``pclk`` end leave service
three ``clk`` edges after it does, and must do so before the request that the
``pclk`` end clears one ``pclk`` cycle later reaches it through two ``clk``
stages (``prc_apb_slave``, ``end_rst_n`` and ``live``; ``prc_registers``,
``end_rst_n`` and ``live``).

``rst_n`` alone (core reset):

* every register of the core clock domain returns to its reset value: the
  ingress, spine, egress and order queue are emptied, every partition drops its
  frames, snapshots, covariance sums and subspace, and the registers above take
  their reset values;
* no stream port accepts a beat (``s_axis_*_tready`` low) and
  ``m_axis_prj_tvalid`` is low from the third ``clk`` edge after ``rst_n``
  falls. The assertion passes two synchronizer stages first, so a beat may
  still be taken on the first two edges, and it belongs to a frame that the
  reset interrupts (``prc_reset_sync``; ``precoder_top``,
  ``core_early_rst_n``). After ``rst_n`` rises, the partitions' ``rst_n``
  pins rise on the seventh ``clk`` edge and their flops leave reset on the
  tenth. The input ports can take their first beat on the 13th edge, or on the
  14th when the rise meets the synchronizer's capture edge
  (``prc_reset_control``, ``station_rst_n`` and ``stream_enable``);
* a projected frame in progress on ``m_axis_prj`` ends without its last beat,
  and the sink must discard it;
* a weight frame interrupted at the port by the reset is not completed. The
  source must restart it from its first beat. Beats before the next ``tlast``
  are taken as a frame of their own and dropped when malformed;
* the APB side completes accesses with ``apb_pslverr`` high, as above, and
  keeps its state.

Tests: ``reset_core``, ``reset_min``, and the top unit's *core reset in
mid-traffic* and *resets in each cycle of a transfer*. The unit test also fails
when the ports open less than 4 cycles after the partitions leave reset.

``presetn`` alone (APB reset):

* the APB slave and both ends of the clock crossing return to idle, and an
  access in progress is abandoned. When the master keeps that access up through
  the reset, the slave takes it again after the release (see `Known
  weaknesses`_);
* the core keeps its registers, streams and partitions running;
* an access whose setup phase starts in the first ``pclk`` cycle after
  ``presetn`` rises completes normally, after a longer wait.

Tests: ``reset_apb``, ``reset_min``, and the top unit's *APB reset in
mid-traffic* and *resets in each cycle of a transfer*.

Both together act as each does alone (``reset_min``).

Partition ports
---------------

``precoder_partition`` is hardened once and placed eight times. It runs on
``clk`` alone and gets a registered ``rst_n``, synchronous and active low.
``rst_n`` is held low for at least 48 ``clk`` cycles. ``in_ready`` is low from
the fourth ``clk`` edge after ``rst_n`` falls to the fourth after it rises.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - port
     - dir
     - use
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset
   * - ``in_data[127:0]``, ``in_user[7:0]``
     - in
     - input link data and ``tuser`` of the frame
   * - ``in_valid``, ``in_ready``
     - in, out
     - input link handshake
   * - ``in_kind``
     - in
     - 0 for weights, 1 for snapshots and window ends
   * - ``in_last``
     - in
     - last beat of a frame
   * - ``in_drop``
     - in
     - with ``in_last``: the frame is malformed and must be discarded
   * - ``out_data[127:0]``, ``out_user[7:0]``, ``out_last``
     - out
     - output link data, ``tuser`` and last beat
   * - ``out_valid``, ``out_ready``
     - out, in
     - output link handshake
   * - ``cfg_cov_shift[4:0]``, ``cfg_lanczos_steps[3:0]``, ``cfg_breakdown_level[15:0]``, ``cfg_null_level[15:0]``
     - in
     - static configuration
   * - ``status_vectors[3:0]``, ``status_rank[3:0]``, ``status_busy``, ``status_snapshots[15:0]``
     - out
     - status for ``PART_STATUS``
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

A window end reaches the partition in band, as a one-beat frame on the input
link with ``in_kind`` = 1, ``in_last`` = 1 and ``in_user[7]`` = 1. A snapshot
beat has ``in_user[7]`` = 0. Every partition gets every window end. The
partition reads ``in_user`` on the first beat of a frame only: bit 7 when
``in_kind`` is 1, and for a weight frame the whole byte, which it returns as
``out_user``.

The input link carries whole frames of one kind, at one beat per cycle at
most. The spine moves a beat onto the link in every cycle in which it holds one
for the partition and ``in_ready`` is high. The partition keeps ``in_ready``
high while its input queue is not full, and the queue accepts a beat in every
such cycle. An idle partition, with no frame, snapshot or run in progress,
empties the queue as fast as it fills and takes a whole frame in as many cycles
as the frame has beats. A partition whose queue is full may hold ``in_ready``
low at any beat. ``in_drop`` comes only with ``in_last``. A frame with
``in_drop`` has at most 8L beats, L from its first beat, or 8 for a snapshot.
``out_last`` marks the last beat of each projected frame, and ``out_user`` is
the frame's ``tuser``. The partition sends its frames in the order in which
their last beats arrived, and keeps ``out_valid`` high and the beat steady
until it is taken.

Known weaknesses
----------------

The RTL is frozen, so we list these rather than change it. Each gives the
outcome at the ports, the RTL that causes it and why we count it a weakness.

* **APB write performed twice across** ``presetn``. The slave starts an access
  from ``apb_psel`` alone, without waiting for a setup phase, so that it can
  pick up an access that was in progress while it was in reset
  (``prc_apb_slave``, state ``IDLE``). When ``presetn`` falls after the core
  has performed a write and the master holds the access up through the reset,
  the write is performed again after the release. For a configuration register
  this is harmless, but a second clear of ``ERR_*_FRAMES`` loses the drops
  counted between the two. The plan requires that neither side replays or
  loses an access. No test shows it, because the testbenches abandon their
  access when they assert ``presetn``.
* ``apb_penable`` **is not read**. The same choice leaves ``apb_penable``,
  ``apb_paddr[1:0]`` and ``apb_pwdata[31:24]`` unread (sign-off's structure
  check lists 11 unread inputs). A master that follows APB3 sees no
  difference, but a ``psel`` without an access phase would be taken as an
  access.
* ``PART_STATUS[n]`` **shows the new snapshot count with the old** ``K``. In
  the cycle after a partition takes a window end, its status shows the window's
  snapshot count with busy clear and ``K`` and the kept count of the previous
  run, whenever the partition was otherwise idle (``prc_scheduler``,
  ``status_busy`` is registered from ``run_waiting`` one cycle after
  ``status_snapshots`` changes). A read in that cycle cannot tell that the run
  has not started. The rule under `Slots and windows`_ still holds, but
  software that polls for the window's result must read again. The next read
  comes at least 6 ``pclk`` cycles later and shows busy set, or the result of
  a run that has ended.
* **One stream can hold the other.** Both spines deliver in order to all
  partitions, and a partition's input link stays with one frame until its last
  beat (``prc_spine_slice``, ``prc_drop_register``). A stall at one partition,
  a paused weight source or ``m_axis_prj_tready`` held low can therefore stop
  the snapshot port, and a snapshot held at the port moves to the next window.
  The requirements sum snapshots over a fixed window, which the canceller can
  then no longer rely on.
* **Snapshots wait behind every pending projection.** Projection has strict
  priority over snapshot accumulation (``prc_scheduler``,
  ``issue_snapshot``). A partition that is sent weight frames faster than it
  projects them never accumulates a snapshot, never takes its window end, and
  through the row above holds the snapshot port. Only the traffic of a slot
  (4 PRGs a partition in the reference workload) bounds the wait.
* **Window ends beyond 255 are lost.** When the snapshot stream stops inside a
  frame for 255 windows, later window ends are counted in ``WINDOW_COUNT`` but
  reach no partition, so two or more windows are summed as one
  (``prc_snapshot_ingress``, ``pending_count``). ``WINDOW_COUNT`` then no
  longer matches the partitions' windows.
* ``COV_SHIFT`` **applies per snapshot, not per window.** A write during a
  window sums that window's snapshots with two shifts (``prc_scheduler``,
  ``cov_shift`` at ``issue_snapshot``), and software cannot align a write with
  a partition's window end. The error lasts one window.
