Top trial t3: scan chains, the trunk and routing on early partition views
==========================================================================

Run t3 took the top with its scan chains (commit ``76b6c24``) through
placement, the clock tree and routing while the partition was still being
routed, to find the faults of the top's own flow early. Its partition views are
not the routed partition's, so its timing figures are estimates.

Placement used views written from p3's placement (frozen pins and outline):

.. code-block:: text

   Scan stitch: 6297 clk flops, 80 pclk flops
   Scan stitch: 40 lockup latches moved to their partition pins
   Scan chain 0: 393 clk flops ahead of the partitions, 393 behind them
   Scan chain 8: 80 pclk flops
   Worst max slack at the slow corner: 5.873191 ps
   Worst min slack at the fast corner: 6.362638 ps

The tree then met three faults of the flow:

* The trunk's SLVT buffer was not in the top's libraries, and creating it
  crashed the tool (signal 11 in ``dbInst::create``). The top now loads SLVT
  cells, and the hook stops with a message on a missing cell.
* Views from a placement without a tree carry the partition's unbuffered clock
  net on the clock pin. The trunk then read 4.7 ns, and the trim of the delay
  chains overflowed on an unclocked pin's arrival of about 1e30. The trim now
  skips such pins and is bounded, and views can be written from a database
  with its tree (``VIEW_PROPAGATED``).
* With views from the tree of run s3 (partition registers about 146 to 330 ps
  behind its clock pin), the trunk brings the clock to the partition pins at
  about 679 ps at SS with LVT trunk buffers (the trial database has no SLVT
  cells), so partition flops sit at about 963 ps against the specification's
  595 ps:

.. code-block:: text

   Clock column 0: registers 931 to 984 ps, partition flops about 963 ps
   Clock column 1: registers 878 to 1057 ps, partition flops about 963 ps
   Clock column 2: registers 901 to 1141 ps, partition flops about 961 ps
   Clock column 3: registers 872 to 1002 ps, partition flops about 960 ps

The trunk runs some 900 um from the northeast pin with repeaters every 60 um
and a balanced split to four columns. It is about 0.75 ps per micrometre, twice
what a repeated M5 wire should give, so the trunk's structure is the first item
of clock closure. After the tree, setup read -590 ps at
``u_apb_slave.data[22]`` and hold repair added 6,071 buffers.

The hook's figure is in doubt. A separate session on the same database
(``4_1_cts.odb``, slow libraries only, the same wire setting, placement
parasitics) reads the partition clock pins at 301 ps, 16 trunk stages of about
19 ps each, with only 2.3 fF on each trunk segment of some 57 um:

.. code-block:: text

   u_partition_0/clk arrival 301.179199
   2.3    8.9   19.3  123.1 ^ clock_trunk_4/Y (BUFx16f_ASAP7_75t_L)

The two sessions differ in the corners loaded (the flow's has both, with both
partition views named alike) and the segment capacitance looks too small for
the wire it stands for, so neither figure is taken as the trunk's. The routed
top's extracted parasitics will decide it.
