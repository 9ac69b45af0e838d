Partition placement p2 after the timing pass
============================================

Run: ``make place PARTITION_WORK=build/flow/p2 CORES=8`` at commit
``e65c67b`` (LANES = 1), 8 threads. Synthesis gave 69,135 cells and
15,316 um2 with the SRAMs (3,595 more cells than p1, mostly the reset copies,
registered selects and extra pipeline registers). The core came out at
184.9 x 166.6 um.

.. list-table::
   :header-rows: 1

   * - slow corner
     - p1
     - p2
   * - worst setup slack after detailed placement, ps
     - -647.1
     - -262.7
   * - TNS after detailed placement, ps
     - -544,079
     - -19,875
   * - failing endpoints after detailed placement
     - 2,757
     - 238
   * - worst setup slack after placement repair, ps
     - stopped
     - -3.2 (+1.6 in the repair's own view)
   * - TNS after placement repair, ps
     - 
     - -7.6 (11 endpoints)
   * - worst hold slack at FF after placement repair, ps
     - 
     - +0.04
   * - utilization after repair
     - 
     - 54%

The repair log::

       0* | ... | -262.697 | -2810.6 | -19874.8 | 238 | u_engine.u_ritz.port_data[4]
    final | ... |    1.618 |     0.0 |      0.0 |   0 | u_engine.u_ritz.port_data[15]

The remaining worst paths before repair were inside the Ritz step (state
decode into its write-port register, -263 ps), projector into Lanczos
(-167 ps), the frame queue into the input link's count (-126 ps) and the
Lanczos and covariance sequencing (about -100 ps). Repair closed them with
396 resized cells and 3,153 buffers.

The first attempt of the repair stage stopped in our placement report, which
used ``report_worst_slack -corner``. This OpenROAD refuses that flag
(STA-0562). The second stopped there on a variable name that clashed with the
report's per-module table. After both fixes the repair stage was run once
more, alone, on the same detailed placement (``do-3_6_place_repair_timing``),
and its report reads::

   Worst max slack at the slow corner: -3.214429 ps
   Worst min slack at the fast corner: 0.039927 ps
   tns max -7.62

The repair's own figure (+1.6 ps) and the report's (-3.2 ps) differ because
the report reads both corners in one session. Both are inside the goal of
-60 ps. A rerun of the whole placement that was started by mistake and
stopped rewrote the floorplan and first placement databases of this folder
from the same netlist. The repaired database comes from the original detailed
placement of 00:40.

Not checked here: the clock tree (ideal clocks), routing, and the SLVT share.
