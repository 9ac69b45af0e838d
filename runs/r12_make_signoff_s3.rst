make signoff s3: the partition from a clean clone
=================================================

Run s3 is ``make signoff CORES=8`` in a clean clone of commit ``76b6c24``.
Later commits were pulled into the clone while it ran. None of them changed an
input of the partition's stages, whose content stamps therefore stand for
``76b6c24``. The top's stages read the clone at the time they start.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - tool's line
   * - placement repair
     - from -193.5 ps
     - ``0* ... -193.503 -1587.1 ... u_engine.u_lanczos.diagonal_max[27]``
   * - tree, SLVT buffers
     - mean register arrival 286 ps at SS, 177 ps at FF
     - ``Mean clock arrival at the registers: 286.19 ps (slow), 176.65 ps (fast)``
   * - repair after the tree
     - setup +30.3 ps, hold +4.6 ps, 8,205 hold buffers for 5,768 endpoints
     - ``worst slack max 30.34``, ``worst slack min 4.56``
   * - global routing
     - no overflow, 642,730 um, 25% of the resources, 22 minutes
     - ``Total 3503789 883327 25.21% 0 / 0 / 0``
   * - repair at global routing
     - setup from -101.9 to +1.15 ps, hold +6.0 ps
     - ``final ... 1.151 0.0 0.0 0``
   * - antennas after global routing
     - none
     - ``[INFO ANT-0002] Found 0 net violations.``

The constraints' fixes of runs s1 and s2 held: the scan enables are buffered
and timed against the test clock, and the 30 ps kept before global routing
absorbed the 100 ps that p3 lost there. Hold repair after the tree fell from
11,587 buffers (p3, margin 15 ps) to 8,205 (margin 6 ps).

Detailed routing started at 09:00 and its first iteration took about an hour
with 8 threads beside the top trial.

While the run was in detailed routing, the partition's and the top's last
stages were split into a stamp each for the tree, global routing and detailed
routing with the finish. The clone was updated to that commit, and the stamps
of the tree and of global routing were written for the stages that this run
had finished with the same inputs, so that a stopped run goes on from detailed
routing. The first iteration of detailed routing ended with 29,677 violations.

Detailed routing was stopped 20 minutes into its second pass, which ran at
about 75 minutes a pass. The first pass's violations lay on the lower layers
while M5 and M6 carried a tenth of their resources:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   1440      0    322      0    192      0     14      0      0
   Metal Spacing       55      0    701      0   1844      0    550      0    190      0     17
   Recheck             34      0   5107      0   3342      0    846      0    105      0      7
   Short                0      1   2753    113    862     35    370     26     99      2     25
   eolKeepOut           0      0   7896      0   1219      0    899      0     75      0      3

Global routing now derates M2 by 0.55, M3 by 0.40, M4 by 0.25 and M5 and M6 by
0.15 in place of the stock 0.25 on every layer. The run went on from global
routing (run s4 in the table) with the tree's stamp rewritten for the new
stamp hash of the tree, whose inputs had not changed.
