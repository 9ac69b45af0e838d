Partition s6 and top trial t5 on a new machine
==============================================

The build folder of runs s5 and t4 was gone, so the partition was rebuilt
from synthesis (``make partition CORES=11``, commits ``8b737cc`` and
``e1fb9df``). It carries the fixes that s5's sign-off asked for: a buffer on
each ``scan_out`` port, slew and cap margins of 20%, a 15 ps setup margin at
global routing, and detailed routing bounded at five passes with a reroute
stage for the remaining markers. The top was built beside it on views written
from the partition's clock-tree database (run t5), so that it could route
while the partition did.

Partition to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global placement
     - 5 min
     - scan chains of 3,666 to 3,667 flops, each ``scan_out`` through a new
       BUFx2 (the tie had no port buffer)
   * - placement repair
     - 20 min
     - ``Worst max slack at the slow corner: -5.246803 ps``, fast-corner hold
       +0.05 ps, TNS -113 ps
   * - tree, hold margin 15 ps
     - 6 min
     - ``[INFO RSZ-0032] Inserted 11514 hold buffers.``,
       ``[WARNING RSZ-0064] Unable to repair all hold checks within margin.``,
       ``worst slack min -18.78``
   * - tree, hold margin 6 ps
     - 5 min
     - 7,689 hold buffers, setup +29.5 ps, hold +4.1 ps, mean clock arrival at
       the registers 284.1 ps (SS) and 175.2 ps (FF)
   * - global routing
     - 10 min
     - no overflow, 640,771 um, 27.7% of the resources (M2 47%, M3 38%);
       setup +16.0 ps, hold +6.0 ps, 390 more hold buffers

The 15 ps hold margin was meant to clear the 13 scan inputs that s5's
sign-off read 3.5 ps short at FF. Repair stuck at one scan input
(``u_input_link/pin_beat[73]/SI``) for its last 10,000 iterations and left
-18.8 ps, so the margin went back to 6 ps and the few scan-input misses are
left to a fix stage on the routed database. Placement does not read the hold
margin (``REMOVE_ABC_BUFFERS`` skips the floorplan repair, and the placement
repair calls ``repair_timing`` without margins), so the placement of the first
attempt was kept under the new stamp.

Partition detailed routing
--------------------------

Eleven threads. Each pass ran three times faster than in s5:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - elapsed
   * - 0
     - 22,579 (s5: 22,898)
     - 23 min
   * - 1
     - 2,702
     - 32 min
   * - 2
     - 1,723
     - 23 min
   * - 3
     - 80
     - 
   * - 4
     - 13
     - 
   * - 5
     - 6
     - 4 min

Peak memory was 31.0 GB. The reroute stage then took the six nets at the
remaining markers, removed the wires of five and called the router again. On
a routed database the router's first pass still visits the whole block
(about 18 minutes), so the reroute costs a full pass, not a few minutes.
Because it runs inside the routing step, stopping it would lose the routing
too. It should run as a step of its own on the saved database.
