Precoder plan
=============

The precoder sits between the precoding datapath and the antennas of a 32T32R
radio unit. Downlink sub-bands share the carrier with uplink, so our own
transmit leakage reaches our receivers. For each sub-band we estimate the
leakage covariance from snapshots that the receive-side canceller sends, find
its dominant subspace with a short Lanczos run and a Ritz step, and remove that
subspace from every precoder column of the sub-band. The column's norm is then
restored with the gain capped at 4.

The block is built in ASAP7 at 800 MHz as eight hardened partitions and a top.
What is seen at the ports and registers is in :doc:`interface`, and the
arithmetic of the partition in :doc:`arithmetic`.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - SRAMs
   * - partition
     - ``precoder_partition``
     - ``u_partition_0`` .. ``u_partition_7``
     - 26,000
     - 5
   * - top
     - ``precoder_top``
     - 
     - 14,000 of its own
     - none of its own

Clocks are ``clk`` (core, 800 MHz) and ``pclk`` (APB, 100 MHz, asynchronous to
``clk``). The partition has ``clk`` only. Modes are ``func`` and ``shift``. In
``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.

Data flow
---------

* PRG ``p`` (0 to 31) belongs to partition ``p / 4``, which owns a sub-band of
  four adjacent PRGs and one covariance for them.
* Weight frames enter at the south edge, pass the ingress framing check and run
  along the spine to the partition that owns their PRG. Projected frames come
  back along the spine and leave at the south edge in the order in which the
  weight frames completed at the port. An order queue of 32 PRG numbers selects
  the partition whose frame goes next.
* Snapshot frames enter at the west end of the spine and go to the partition
  that ``tuser`` names. The window end follows them in band, so that it reaches
  every partition behind every snapshot of its window.
* APB registers live in ``pclk`` and cross to a register block in ``clk``.
  Configuration reaches the partitions as static signals through the spine.

Partition
---------

All four units of the partition use the shared complex MAC lanes, one unit at a
time, under a small scheduler. ``LANES`` sets the number of lanes (1 to 3). The
RTL builds at every value, and the value chosen at the first synthesis is the
parameter's default.

* MAC lanes. 18 x 18 bit complex multiply, pipelined, into a 40-bit complex
  accumulator that closes in one cycle. Conjugation of either operand is done in
  the partial-product sums, so the most negative operand never overflows.
* Covariance accumulator. For each upper-triangle entry it adds ``conj(s_i)
  s_j >> COV_SHIFT`` into the shadow bank with 32-bit saturation. The first
  snapshot of a window writes without reading, which clears the bank. An upset
  of the accumulator therefore lasts one window at most. This follows
  Technique 1 of "Efficient Structures for the Implementation of Moving Average
  Filters in the Presence of SEUs using System Knowledge" (Section II), applied
  to a windowed sum in place of a recursive average. A window that ends with no
  snapshot gives an empty subspace, without a run.
* Lanczos engine. It starts on the new active bank after the swap. The start
  vector is ``R u_0`` for a fixed dense vector ``u_0``, and on breakdown the run
  restarts from ``R u_m`` orthogonalized against the basis, with a zero coupling
  in the tridiagonal matrix. Each step computes ``w = R v_j`` and reorthogonalizes
  it against every stored vector. At most ``LANCZOS_STEPS`` vectors (8) are kept
  in the basis SRAM.
* Ritz step. Cyclic Jacobi on the tridiagonal matrix keeps the Ritz vectors whose
  Ritz values reach ``NULL_LEVEL`` times the largest and stores ``Q = S S^T``
  (8 x 8 real, in flops). The projector then applies ``x' = x - V Q V^H x``, so
  the start vector's direction and noise directions of the Krylov basis are not
  removed.
* Reciprocal square root. One unit (normalize, seed table, two Newton steps)
  serves the Lanczos steps, the Jacobi rotations and the regularizer. It is
  iterative around one small multiplier, takes 21 cycles, and accepts a new
  request once the previous result is out, because no user needs two at once.
* Projector and regularizer. ``x'`` is kept at 40 bits in the ``w`` register
  file, and only the output stage rounds and wraps it to 16 bits, after the gain
  ``g = min(sqrt(|x|^2 / |x'|^2), 4)``. The cap and the wrap are held in one
  module (``prc_output_stage``), which the later ECO changes.
* Scheduler. A pending run goes first and has the lanes to itself, because it
  rewrites the single basis SRAM. A PRG whose projection has started finishes
  with the old basis. Then the oldest complete weight frame is projected, and
  then a waiting snapshot is accumulated.

Partition memories
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_cov_0``, ``u_cov_1``
     - ``fakeram_256x128``
     - covariance, active and shadow (layout in :doc:`arithmetic`)
   * - ``u_wgt_0``, ``u_wgt_1``
     - ``fakeram_256x128``
     - weights, ping-pong per PRG, address ``{prg, layer, beat}``
   * - ``u_basis``
     - ``fakeram7_128x64``
     - Lanczos vectors, 8 vectors of 16 words

Every SRAM sits behind a wrapper (``sram_256x128``, ``sram_128x64``), which
captures read data in the cycle after the read, because the macro's output is
undefined after a cycle without ``ce_in``. The kit's model of
``fakeram_256x128`` ORs write data into the stored word and ``fakeram7_128x64``
has only a stub, so we simulate with our own models of both, in which a write
replaces the word.

Top
---

* Ingress. Port registers at the pins, a skid buffer on each stream, framing by
  ``tlast`` with the drop rules of :doc:`interface`. The window end is inserted
  into the snapshot stream at the next frame boundary after the slot boundary
  that completes a window.
* Distribution spine. Two broadcast buses (weights and snapshots) run east and
  west along the spine through register slices with registered ready. At each
  partition a drop register merges the two streams frame by frame onto the
  partition's input link. Port register to the farthest partition's input
  register is at most 5 cycles.
* Egress. Each partition's output link runs through register slices to a
  collection stage and an output register at the south pins, in the order of
  the order queue.
* Slot sequencer, APB slave with its crossing, register block and reset control.

Work per slot
-------------

The reference workload per partition and slot is 16 snapshots, one Lanczos run
with its Ritz step and 4 PRGs of 8 layers. The figures below are the cycles
measured in the unit tests at ``LANES`` = 1, the built value, with a full run
of 8 vectors and the slowest Ritz step seen.

.. list-table::
   :header-rows: 1

   * - work
     - cycles at ``LANES`` = 1
   * - 16 snapshots, 537 each
     - 8,600
   * - Lanczos run of 8 vectors
     - 13,500
   * - Ritz step, 8 x 8, slowest case
     - 9,900
   * - 4 PRGs of 8 layers, 6,000 each
     - 24,000
   * - total, against a slot of 400,000
     - 56,000

The bench measures the whole slot on all eight partitions at once
(``FIGURE slot_cycles``). The run records give the measured value, 49,211
cycles in the first run at ``LANES`` = 1, well inside the slot.

Size and ``LANES``
------------------

The first synthesis of the full RTL gave 128,596 cells at ``LANES`` = 1,
160,418 at 2 and 160,159 at 3, against the plan's first estimate of 26,000.
We keep ``LANES`` = 1. The third lane adds nothing because the engine's own
passes take one SRAM word a cycle, which feeds two lanes. The excess came from
storage and port logic (hold multiplexers, resets on data registers, wide read
ports) and a fully pipelined reciprocal square root, not from the arithmetic
that the first estimate counted. After reworking those, the partition
synthesizes to 69,135 cells (run p2).

The planned size is therefore about 69,000 cells for each partition and
28,000 for the top (28,290 in run t2), which is about 580,000 cells and 40
SRAMs as placed. This is above the specification's 52,000 cells for a
partition and inside the 1.5 times that its netlist may hold. We neither pad
nor cut function to move it.

Floorplan
---------

The partition's outline, pin positions and SRAM placements are fixed numbers
in the flow from RTL freeze on, because the ECO must keep all three. They were
derived from the netlist of run p2, which the freeze keeps.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Logic
     - 10,013 um2
     - synthesized cells with scan flops, ABC buffers removed (run p2)
   * - SRAMs
     - 5,979 um2
     - four 16.72 x 84 um and one 16.72 x 21.6 um
   * - Core
     - 184.896 x 166.590 um
     - (10,013 + 5,979) / 0.52 at an aspect of 0.9, rounded up to sites and rows
   * - Die
     - 189.216 x 170.910 um (32,339 um2)
     - core and 8 rows (2.16 um) of margin on each side

The die stays inside the specification's goal of 33,300 um2.

* The SRAMs stand on the south edge, away from the spine, with their lower left
  corners at y = 2.16 um and x = 2.160 (covariance, mirrored), 37.206
  (covariance), 86.238 (basis), 135.216 (weight, mirrored) and 170.316 um
  (weight). Each pair has its pin edges (M4, west edge of an unmirrored macro)
  facing a channel of 18.4 um between them.
* The basis SRAM used to stand at the centre of the core. A macro inside the
  logic splits placement, blocks the lower routing layers and forces the grid
  around it, so it now stands on the south edge halfway between the pairs, and
  the logic above the SRAMs is one block.
* Macros are flush with the core edge or at least 14 um from it, because rows
  shorter than that beside a macro get no taps.
* The 357 signal pins are on the north edge on M5 at a pitch of 0.432 um, in
  the order input link, reset, configuration, test, status and output link
  from west to east, with ``clk`` on the track nearest the centre. The pin
  generator writes them from the RTL's port list, so a port change shows as a
  failed generation rather than a silently moved pin.
* Signals route up to M6. The grid has M1 and M2 rails and M5 and M6 straps,
  and the supply pins are on M6.

The partition's signal pins are on the north edge of its unmirrored layout.
Partitions 4 to 7 form the south row, west to east, placed R0, and 0 to 3 the
north row, placed MX so that their pin edges face south. Both rows thus face
the spine between them. Four partitions and three channels of about 12 um
take 791.9 um, and two rows and a spine of 35.9 um take 377.7 um. The top reads
the partition's outline from its LEF and adds about 5 um of margin, so its die
is 802.2 x 388.0 um (311,255 um2), inside the specification's goal of
320,600 um2. The spine holds all of the top's logic.
Weight ports enter the south edge near the middle, snapshots the west end of
the spine, APB the north edge, and ``clk`` the northeast corner. Signals route
up to M7, and M8 and M9 carry power down to the partitions' M6 pins.

Clocking
--------

From the northeast pin a trunk runs down the east margin to the spine and along
it to the die centre, then a balanced tree along the spine feeds the eight
partition clock pins and the spine's register groups. Each partition has its
own tree from its clock pin.

Every sink of both levels is clocked within one window of 500 ps plus or minus
50 ps, which keeps the insertion delay under the specification's 595 ps and the
skew under 100 ps. The top tree therefore delays the spine's register groups by
about the partitions' internal latency. A top flop clocked at the partition
pins' latency would be that much early against the partition flops and would
fail hold into every drop register. SRAM clock pins are taken off the macro
tree and driven from the leaves of their own clock's register tree.

The partition's tree on LVT buffers put its registers 342 ps behind the clock
pin at SS, which would leave the trunk about 250 ps for some 900 um from the
northeast pin to the farthest partition. On SLVT buffers the same tree gives
284 ps (run p3), so both trees use SLVT buffers, and the top's delay chains
start from that figure.

Clock gates (the ``prc_icg`` wrapper) sit on the lanes, the Lanczos vector
registers, the snapshot register and the spine slices, enabled by activity. The
active reset is ORed into every enable, so that a gated flop with a synchronous
reset is always clocked during reset. Their test enable is ``scan_en``.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
reset synchronizers at the top, which also pass assertion through clocked
stages, so that every flop of a domain sees a reset change on the same edge.
Every other flop uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The partitions get a registered, synchronous ``rst_n`` of
the same pipeline depth.

Inside the partition the reset passes three registered stages: the pin
register, one copy for each unit, and one more copy for each unit or
submodule. Every flop thus leaves reset on the same edge, and no copy drives
more than a few thousand flops. The copies are kept apart in synthesis by a
``keep`` attribute on their always blocks, because Yosys merges registers with
the same input otherwise. Data registers that are always written before they
are read carry no reset.

Each reset is also synchronized into the other clock's domain. Both ends of the
APB handshake are held in reset while either reset is asserted, and the core end
leaves reset only after the ``pclk`` end has cleared its request, so that no
access is replayed or lost. The minimum reset length of 60 ns (6 ``pclk``
periods) covers the synchronizers of both domains and the partition's reset
pipeline.

Power
-----

The specification's static drop is 3% per rail in all. We give each partition
1.0% from its M6 pins and the top 2.0% from the bump sites to the partitions'
pins, because the two drops add. SRAMs count 3.5 mW (256x128) and 1.2 mW
(128x64).

Scan
----

Each partition has 4 chains. Top chains 0 to 7 each pass through one chain of
each of four partitions (chain ``c`` through chain ``c mod 4`` of the row
``c / 4``) and a stretch of the spine, with a lockup latch where a chain enters
a partition and where it leaves one. Chain 8 holds the ``pclk`` flops. Reset
synchronizers stay out of the chains, and ``test_mode`` holds their outputs
released.

Timing budgets
--------------

The Lanczos step's norm and reciprocal square root gate the next
matrix-vector product. This costs cycles, not clock period: the only one-cycle
feedback loops are the 40-bit accumulators. The top's port budgets count from
the mean clock arrival at the top's registers, so the tree's latency does not
eat them. The port registers sit at the pins. The partition's budgets are
derived in :doc:`budgets`.

Flat timing of both levels with extracted parasitics at SS (setup) and FF
(hold), with 5% OCV and 40/8 ps uncertainty, is the sign-off view of the
boundary paths.

RTL freeze
----------

The RTL is frozen at commit ``76b6c24``. The partition's RTL has not
changed since ``e65c67b`` (its timing pass), and the top's last change adds the
scan lockup latches. From the freeze on, the partition's outline, pin
positions and SRAM placements are fixed numbers in the flow (see
`Floorplan`_), CI measures coverage, and a change to the RTL goes through the
ECO process of the next section.

ECO provision
-------------

The ECO (gain cap 2, saturation in place of wrap) touches only the regularizer's
output stage in the partition. All its constants and rounding logic sit in
``prc_output_stage``, and the floorplan keeps free area around it, so that the
patch is a local cone change with outline, pins and SRAM placement unchanged.
