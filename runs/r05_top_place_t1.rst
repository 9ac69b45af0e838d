Top placement t1 with the partition's placed views
==================================================

Run: ``make top-place TOP_VIEWS=build/flow/views_p1 TOP_WORK=build/topflow/t1``
at commit ``5aaea47``, 4 threads, 18 minutes. The partition views came from
run p1's placed database (``make views``, one session a corner, the clock
without a driving cell).

The floorplan hook read the partition outline (186.4 x 168.2 um) and made a
die of 791.6 x 382.6 um (2.07:1), with channels of 12 um and the spine
between the rows. The top synthesized to 28,290 cells of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack at SS after placement repair
     - +0.0077 ns
   * - TNS
     - 0
   * - global placement overflow
     - 0.099
   * - worst path
     - ``rst_n`` port to the reset synchronizer's capture flop in ``pclk``

The top's slack leaves out the paths inside the partitions, which the views
hide, and the clocks are ideal. Flat timing across both levels was not run.

Earlier fixes of the top flow, each commented in its configuration: the
routability-driven global placement stalled at 40% overflowed tiles over the
partitions, so it is off; a port register pulled toward the south pins
failed legalization until the detailed placer's displacement limit was
raised.

Run t2 repeated it with the views of the repaired partition p2
(``build/flow/views_p2``) at 8 threads. The die became 802.2 x 388.0 um
(2.07:1), worst setup slack at SS +0.023 ns, TNS 0, overflow 0.0995.
