Partition p3: the frozen floorplan through the tree and global routing
======================================================================

Run p3 took the netlist of p2 onto the frozen outline, pins and SRAM
placements (plan, Floorplan), with the basis SRAM on the south edge, and ran
on through the clock tree and global routing at 8 threads. It was stopped in
the antenna check of global routing. What it showed went into the flow before
``make signoff`` started from a clean checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - tool's line
   * - floorplan
     - 51.9% of the frozen core
     - ``Partition cells 10013 um2, SRAMs 5979 um2: 51.9% of the frozen core``
   * - placement repair
     - WNS -2.2 ps at SS, hold +0.27 ps at FF, 54%
     - ``Worst max slack at the slow corner: -2.191802 ps``
   * - tree, SLVT buffers
     - mean register arrival 284 ps at SS, 175 ps at FF
     - ``Mean clock arrival at the registers: 283.8 ps (slow), 174.8 ps (fast)``
   * - repair after the tree
     - setup +0.30 ps, hold -23.1 ps, 11,587 hold buffers, 56%
     - ``[INFO RSZ-0046] Found 10296 endpoints with hold violations.``
   * - global routing
     - no overflow, 645,014 um, 25% of the resources
     - ``Total 3503849 883033 25.20% 0 / 0 / 0``
   * - repair at global routing
     - WNS -101 ps at the first round, 20 rounds in 10 minutes
     - ``0* ... -101.405 -1201.3 -9554.3 251``

Findings
--------

* The largest routed net had 14,841 pins: ``scan_en``, unbuffered to every
  scan flop. The functional SDC held it by case analysis, and the flow's repair
  skips such nets. The SDC now holds ``scan_en`` and ``test_mode`` only outside
  the flow, and gives both an input delay. The first ``make signoff`` then
  stopped at placement on our own check for unconstrained endpoints (14,840,
  the scan enables), which the input delays close.
* The tree on LVT buffers (a hook test on p2's placement) put the registers
  342 ps behind the clock pin at SS. SLVT buffers give 284 ps, which leaves the
  top's trunk about 300 ps of the 595 ps allowed.
* Hold repair after the tree took 11,587 buffers for 10,296 endpoints, nearly
  all scan inputs (``SI``) joined straight to the previous flop's output, and
  stopped 23 ps short on one of them. The hold margin drops from 15 to 6 ps.
  The chains may need ordering by clock branch, which is open.
* Setup lost about 100 ps from the tree's estimate to global routing, and the
  repair there was slow. Placement and the tree now keep 30 ps of margin, and
  the repair at global routing aims at zero for the worst fifth of the
  endpoints.
* The antenna check after global routing had not ended after 45 minutes
  (stack in ``ant::AntennaChecker::Impl::checkAntennas``), most likely on the
  ``scan_en`` net. The run was stopped there. The kit has no antenna diode
  (``GRT-0246``), so repair can only hop layers.

The SRAM clock pins rejoined leaves of their own clock's tree
(``u_wgt_1/u_ram/clk on clknet_leaf_434_clk_regs under clk``). A hook test on
p2 had shown the earlier hook putting two SRAMs behind a snapshot beat's clock
gate.
