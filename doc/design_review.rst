Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. A second review of the plan
followed. The table keeps each finding with its failing case, its severity, the
fix or the reason for none, and the bench run or flow run that covers it. Bench
runs are named by their ``+test`` argument (see :doc:`verification`). The
status of each run is in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A partition gets snapshots in one window and none in the next. The bank
       swapped in was last written two windows earlier, or never after
       power-up, so a stale subspace is removed.
     - high
     - Each partition counts the snapshots of its window. A window that ends
       with none gives an empty subspace and no run.
     - bench ``empty_window`` (after windows with snapshots, and from
       power-up)
   * - R2
     - Leakage along a DFT beam orthogonal to the all-ones vector. An all-ones
       start vector finds only {1}, and removing the raw Krylov basis removes
       the start direction and noise directions.
     - high
     - Dense start vectors ``R u_m`` with restarts, and a Ritz step that keeps
       only Ritz vectors above ``NULL_LEVEL`` of the largest. The projector
       applies ``x - V Q V^H x``.
     - bench ``dft_beam`` (with and without a noise floor, broadside column
       passes), model cases
   * - R3
     - ``rst_n`` alone after beat 20 of a 64-beat weight frame. Framing by
       count never realigns, and every later frame is split.
     - high
     - Frames are delimited by ``tlast``. A frame of the wrong length is
       dropped whole and counted, with no output frame.
     - bench ``reset_core`` and ``malformed``
   * - R4
     - After a write leaves both toggles at 1, ``rst_n`` alone clears the core
       end and the held write is replayed. ``presetn`` alone does the reverse.
     - high
     - Each reset is synchronized into the other domain, both ends of the
       handshake are held in reset while either reset is asserted, and
       accesses complete with ``apb_pslverr`` while the core is in reset.
     - bench ``reset_core``, ``reset_apb`` and ``reset_min``
   * - R5
     - The kit's model of ``fakeram_256x128`` ORs write data into the stored
       word, so a clearing write keeps old bits.
     - high
     - Our own models of both macros, in which a write replaces the word.
     - wrapper test ``tests/unit/sram`` (one address written twice, the second
       value read back), and every bench run
   * - R6
     - Top flops clocked about 220 ps ahead of partition flops. Skew is 220 ps
       against 100 ps, and hold fails into every drop register.
     - high
     - Every sink of both levels is clocked within 500 ps plus or minus 50 ps.
       The top tree delays the spine's register groups by the partitions'
       internal latency. Lockup latches where a chain enters and leaves a
       partition.
     - flat timing run and the insertion delay and skew script (not yet run,
       see the run records)
   * - R7
     - A column at 0.6 of full scale with 88% of its energy in the subspace
       wraps when ``x'`` is written back at 16 bits, so the ECO's saturation
       sees a wrong sign.
     - medium
     - ``x'`` stays at 40 bits in the ``w`` register file. Only the output
       stage rounds and wraps (later saturates).
     - bench ``near_subspace``
   * - R8
     - A full run writes nine vectors into an eight-vector basis SRAM, and
       ``v_9`` overwrites ``v_1``.
     - medium
     - ``v_1`` is the first of at most 8 vectors.
     - bench ``full_rank`` (8 vectors kept, checked against the model)
   * - R9
     - With partition sinks at 550 ps, the egress output would miss a 560 ps
       output delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the top's
       registers, and the port registers sit at the pins.
     - the top's sign-off timing run (port budgets and clocks)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Dual-polarized leakage ``A`` on antennas 0 to 15 and ``0.9 A`` on 16 to
       31. A start vector from one column of ``R`` is an eigenvector, the
       residual vanishes and the second direction is never found.
     - high
     - Start from ``R u_0`` for a fixed dense ``u_0``. On breakdown, restart
       from ``R u_m`` orthogonalized against the basis with a zero coupling,
       and stop only when that residual also vanishes or 8 vectors are kept.
       Specified in :doc:`arithmetic` and in the model.
     - bench ``dual_pol`` (both directions removed), model case
   * - S2
     - The snapshot's conjugation was undefined. With ``s = h = [1, j, 0, ...]``
       and ``x = [1, -j, 0, ...]`` the real leakage is 2, while a projector
       that removes ``s^H x`` leaves ``x`` unchanged.
     - high
     - The snapshot is the physical channel ``h`` (leakage ``h^T x``). The
       partition accumulates ``R_ij = conj(s_i) s_j``, whose eigenvectors span
       ``conj(h)``. Specified in :doc:`interface`.
     - bench ``dft_beam`` computes the leakage from ``h`` independently of the
       projector's formula
   * - S3
     - A stalled spine slice behind a closed activity gate is never clocked
       during reset, and its old beat enters the partition after reset.
     - high
     - The active reset is ORed into the enable of every clock gate that drives
       resettable flops.
     - bench ``reset_core`` and ``reset_min`` (reset in mid-traffic with
       stalls), RTL rule in the plan
   * - S4
     - An asynchronous reset used as synchronous data reaches flops of a running
       domain on different edges, so ``apb_pready`` and ``apb_pslverr`` can
       disagree, and the live core end can replay a write.
     - high
     - Resets are captured asynchronously and pass assertion and release
       through clocked stages. The core end of the handshake leaves reset only
       after the ``pclk`` end has cleared its request.
     - bench ``reset_min`` (a reset in each ``pclk`` cycle of a transfer) and
       ``reset_core``
   * - S5
     - A snapshot accepted before a window boundary waits behind projections
       while a separate window-end pulse overtakes it, so the banks swap with a
       count of zero.
     - high
     - The window end travels in band behind every snapshot whose first beat
       was accepted before the boundary, and the partition swaps only after
       they are accumulated. The membership rule is in :doc:`interface`.
     - bench ``window_swap``
