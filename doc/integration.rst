Integration notes
=================

These notes are for the chip team that places ``precoder_top`` in the radio
unit SoC. Ports, frames and registers are specified in :doc:`interface`, and
the floorplan and clocking in :doc:`plan`.

Placement and pins
------------------

* The block is a hard macro of about 2:1. ``clk`` enters at the northeast
  corner, toward the SoC's clock generator. Weight ports are on the south edge,
  snapshot ports on the west edge, APB, scan, ``pclk`` and ``presetn`` on the
  north edge, and ``rst_n`` on the east edge.
* Signals route up to M7 inside the block. M8 and M9 carry power, and the SoC
  grid connects to the block's M9 straps.

Clocks and resets
-----------------

* ``clk`` is 800 MHz and ``pclk`` is 100 MHz, asynchronous to ``clk``. Both run
  at 100 MHz in scan shift.
* The block's clock insertion delay is about 500 ps from the ``clk`` pin. Port
  budgets count from the mean clock arrival at the block's port registers, so
  the SoC should balance the block's ``clk`` pin at that latency against the
  registers that drive and receive its streams.
* ``rst_n`` and ``presetn`` may be asserted asynchronously and must each be held
  low for at least 60 ns with both clocks running. A core reset empties the
  streams. A weight frame interrupted by it must be sent again from its first
  beat.

Streams
-------

* The three streams are AXI4-Stream without ``tkeep`` or ``tstrb``. Frames are
  delimited by ``tlast``, so the block realigns after a lost beat or a reset,
  and counts the frames it drops in ``ERR_WGT_FRAMES`` and ``ERR_SNP_FRAMES``.
* The canceller sends the leakage channel ``h`` itself, without a conjugate
  (the leakage at the receiver is ``h^T x``).
* Projected frames leave in the order in which their weight frames completed
  at the port. Each partition holds two frames of each of its PRGs, so a third
  frame of one PRG stalls the weight port until the oldest has left.

Software
--------

* Set ``SLOT_CYCLES`` and ``WINDOW_SLOTS`` before ``CTRL.ENABLE``. The Lanczos
  and Ritz settings can change at any time and take effect at the next run.
* An access while the core is in reset completes with ``apb_pslverr`` and has
  no effect, so software should poll ``ID`` after a core reset.

Test
----

* Scan has 9 chains. Chains 0 to 7 are on ``clk`` and pass through four
  partitions each, chain 8 holds the ``pclk`` flops. ``test_mode`` holds the
  reset synchronizers released.
