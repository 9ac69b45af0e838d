Integration notes
=================

``precoder_top`` is a hard macro of 802.224 x 387.990 um in ASAP7 that runs at
800 MHz. It holds eight placements of one hardened partition,
``precoder_partition``, in two rows of four, with a spine between the rows that
carries all of the top's own logic. These notes are for the chip team that
places it in the radio unit SoC. Ports, frames and registers are specified in
:doc:`interface`, the floorplan and clocking in :doc:`plan`, and the
partition's port budgets are derived in :doc:`budgets`.

Both levels are ``SIGNOFF PASS`` in run m11, with the clock window across
both levels still open (see `Sign-off state`_), so release 1.0 is not signed
off. The figures below come from
run m1 (see the runs table), a ``make signoff`` from a clean clone of commit ``8d61c03``, unless a
row names another run. m1 reused the routed partition database of run s6 and
signed it off again, and built the top anew on the routed partition's views, so
the top is placed, routed and signed off on the same abstract. The top's
sign-off was run again on the same databases (run m1b) once the pending list
had been updated, and gave the same figures. Every timing and power figure
that involves an SRAM rests on the kit's SRAM model, which has a typical view
only (the constraints derate it by 10%), and is an estimate. Where no run has
measured a figure, the notes say "not measured".

Hand-off
--------

``make handoff`` builds the frozen design and the ECO design (gain cap 2 with
saturation, see :doc:`plan`, ECO provision) and writes each into a folder of its
own, ``build/handoff/frozen`` and ``build/handoff/eco``. The ECO design is the
partition ECO with its outline, pins and SRAM placements unchanged, and the top
rebuilt from the same RTL on the ECO partition's views. ``make handoff
HANDOFF_BUILD=0`` builds nothing and only collects.

Each folder holds the files below and a ``MANIFEST`` that lists every file with
its size and sha256, and the commit it was built from. A design whose files are
not all present and non-empty gets no folder at all, and neither does one whose
flat timing lacks a result from extracted parasitics for any mode and corner,
or whose flat timing is older than its netlists and parasitics. A flat timing
result that fails is handed over with its report.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - folder
     - contents
     - source in the build
   * - ``db``
     - routed databases of the partition and the top
     - ``6_final.odb`` of each level
   * - ``gds``
     - GDS of the partition, and of the top with the partition merged in
     - the partition's views, the top's ``6_final.gds``
   * - ``lef``
     - abstract of the partition
     - the partition's views
   * - ``lib``
     - timing models of the partition at the slow, typical and fast corners
     - the partition's views
   * - ``netlist``
     - netlists of both levels
     - the partition's views, the top's ``6_final.v``
   * - ``spef``
     - extracted parasitics of both levels
     - the partition's views, the top's ``6_final.spef``
   * - ``sdc``
     - the top's constraints, one file for each mode of its sign-off
       configuration (``func`` and ``shift``)
     - ``constraints/``
   * - ``budgets``
     - the partition's constraints for the same modes, which hold its port
       budgets
     - ``constraints/``
   * - ``timing``
     - flat timing of both levels, ``flat_timing.txt``
     - ``make flat-timing``

Note that the constraints read the ``at_mean_arrival`` procedure of the
sign-off command's ``sdc.tcl``, so they load only where it is installed. We
write no abstract or timing model of ``precoder_top`` itself, so the SoC reads
the top as a netlist with its parasitics.

State of the hand-off:

* ``make handoff-frozen HANDOFF_BUILD=0`` has collected the frozen design
  from m11's results in m11's clone: the partition and its views, the top
  and the flat timing of m11, 17 files in all with their sizes and
  checksums in the ``MANIFEST``. Its flat timing passes in all four
  mode-corner pairs.
* ``make handoff-eco HANDOFF_BUILD=0`` has collected the ECO design in
  eco4's clone: the ECO partition (``SIGNOFF PASS`` under the ECO's
  configuration, e11s, and under the partition's own, eco4) with its views,
  whose abstract equals the frozen one, so the outline and pins below hold
  for both designs; the top on it (``SIGNOFF PASS``, eco4t: setup +58.7 ps,
  hold +8.1 ps, 394.18 mW); and its flat timing, which passes in all four
  mode-corner pairs (eco4f), 17 files in all.

Outline and pins
----------------

The top's die is 802.224 x 387.990 um (311,255 um2), as the floorplan step of
m1 prints it. It is the two rows of partitions with channels of 11.664 um, the
spine of 35.910 um and margins of 5.184 um (east and west) and 5.130 um (north
and south). The core is 791.856 x 377.730 um, and top cells stand only in the
spine and the channels. Signals route up to M7. Pins on the north and south
edges are on M7 and those on the east and west edges on M6.

The pin script sets a span for each group of ports, and the pin placer chooses
each pin's place inside it. The table gives both, the placed range from m1's
routed DEF.

.. list-table:: Ports of the top, in um from the lower left corner of the die
   :header-rows: 1
   :widths: 30 8 8 27 27

   * - ports
     - pins
     - edge
     - span set by the pin script
     - placed in m1
   * - ``clk``
     - 1
     - north
     - fixed, over the east margin (northeast corner)
     - x = 799.632
   * - ``s_axis_wgt_*``
     - 139
     - south
     - x from 355.112 to 400.112, west of the south row's middle channel
     - x from 355.152 to 372.816
   * - ``m_axis_prj_*``
     - 139
     - south
     - x from 402.112 to 447.112, east of the same channel
     - x from 429.392 to 447.056
   * - ``s_axis_snp_*``
     - 134
     - west
     - y from 178.040 to 209.950, the west end of the spine
     - y from 178.128 to 209.872
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``, ``test_mode``
     - 103
     - north
     - x from 377.112 to 425.112, over the north row's middle channel
     - x from 377.168 to 425.040
   * - ``rst_n``
     - 1
     - east
     - y from 178.040 to 209.950, the east end of the spine
     - y = 203.728
   * - ``VDD``, ``VSS``
     - 
     - 
     - M9 straps across the die
     - 73 ``VDD`` and 74 ``VSS`` straps, see `Power`_

The partition's LEF gives an outline of 189.216 x 170.910 um (32,339 um2),
fixed since RTL freeze with its pins and SRAM placements. Its 357 signal pins
and ``clk`` are on the north edge of its unmirrored layout, on M5 at a pitch of
0.432 um from x = 17.292 to 171.948 um, in the order input link, reset,
configuration, test, status and output link from west to east. ``clk`` is at
x = 94.620 um, on the track nearest the centre. Its supply pins are 31 M6 straps
each of ``VDD`` and ``VSS``, 0.288 um wide at a pitch of 5.4 um, across the
core from x = 2.160 to 187.056 um. The floorplan step places the partitions so
that both rows face the spine with their pin edges:

.. list-table:: Partition placements in m1, lower left corner in um
   :header-rows: 1

   * - instance
     - row
     - orientation
     - x
     - y
   * - ``u_partition_0`` .. ``u_partition_3``
     - north
     - MX
     - 5.184, 206.064, 406.944, 607.824
     - 211.950
   * - ``u_partition_4`` .. ``u_partition_7``
     - south
     - R0
     - 5.184, 206.064, 406.944, 607.824
     - 5.130

Clock and reset entry
---------------------

``clk`` enters at the northeast corner. A trunk runs down the east margin to
the spine and along it to the die centre, then a balanced tree feeds the eight
partition clock pins and the spine's register groups. ``pclk`` enters on the
north edge with the APB ports and clocks only the APB slave and the
synchronizers on its side of the crossing (92 sinks).

The plan puts every sink of both levels within 500 ps plus or minus 50 ps of
the ``clk`` pin, inside the specification's 595 ps insertion delay and 100 ps
skew. The routed design misses both by far. The die margin under the ``clk``
pin has no rows, so the tree's root stands at the east end of the spine, about
194 um below the pin (run m1), and the trunk and the partition's own tree add
up to more than the 595 ps. At the top's own registers the spread is wider
than at the partitions': the 137 data registers of egress column 2 are clocked
at 933 to 945 ps at SS and 16 of the 40 scan lockup latches at 689.5 ps,
while the other spine registers lie at 736.7 to 884.9 ps (e12, a probe that
listed every spine register's arrival with the clock check's own reading).
The port budgets count from the mean clock arrival at the block's registers, so
the SoC must balance the block's ``clk`` pin against the registers that drive
and receive its streams at the mean arrival below.

.. list-table:: Clock figures, extracted parasitics
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - SS
     - FF
     - run
   * - ``clk`` at the partition clock pins
     - 522 to 534 ps
     - 380 to 390 ps
     - ``make clock-check`` in e12 (m11's databases)
   * - ``clk`` at the partition flops, through the top
     - 740 to 826 ps
     - 517 to 584 ps
     - ``make clock-check`` in e12
   * - ``clk`` at the partition SRAMs, through the top
     - 788 to 817 ps
     - 552 to 573 ps
     - ``make clock-check`` in e12
   * - ``clk`` at the top's own flops
     - 689.5 to 945.1 ps
     - 464.1 to 639.2 ps
     - ``make clock-check`` in e12
   * - insertion delay and skew, every sink of both levels (limits 595 ps and
       100 ps)
     - 945.1 ps, skew 255.7 ps
     - 639.2 ps, skew 175.1 ps
     - ``make clock-check`` in e12
   * - mean ``clk`` arrival at the top's port registers
     - 777.2 ps
     - 515.9 ps
     - sign-off of the top in e12
   * - skew at the top's port registers (limit 62.5 ps)
     - 54.7 ps
     - 50.1 ps
     - sign-off of the top in e12
   * - ``clk`` at the partition's registers behind its own pin, mean
     - 271 ps
     - 170 ps
     - sign-off of the partition in m1 (s6's database)
   * - skew of the partition's own tree
     - 68 ps
     - not reported
     - sign-off of the partition in m1 (s6's database)
   * - ``pclk`` at its flops
     - 72 to 76 ps
     - 43 to 48 ps
     - ``make clock-check`` on m1

``rst_n`` enters on the east edge and ``presetn`` on the north edge. Both may be
asserted asynchronously and must each be held low for at least 60 ns with both
clocks running. They are released inside the block through reset
synchronizers, and the constraints bound each to one core period from its pin
without a hold check. A core reset empties the streams, and a projected frame
in progress leaves without its last beat. The sink learns of it only from the
reset, so the SoC must reset the sink with ``rst_n`` or mark the frame itself.
A weight frame interrupted by the reset must be sent again from its first beat.

Budgets
-------

All port delays count from the mean clock arrival at the registers of the level
concerned, with a minimum of 0. Every input is driven by a BUFx4 and every
output loaded with 5 fF.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 44 28 28

   * - ports
     - ``func``, outside the block
     - ``shift``
   * - ``s_axis_wgt_*`` and ``m_axis_prj_tready`` in
     - 500 ps
     - 5 ns
   * - ``s_axis_wgt_tready`` and ``m_axis_prj_*`` out
     - 560 ps
     - 5 ns
   * - ``s_axis_snp_*`` in
     - 680 ps
     - 5 ns
   * - ``s_axis_snp_tready`` out
     - 560 ps
     - 5 ns
   * - ``apb_*`` in and out
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - 40% of the chain's clock period (500 ps on ``clk``, 4 ns on ``pclk``)
     - 5 ns

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift``
by case analysis. Paths between ``clk`` and ``pclk`` are bounded to 1,250 ps
without a hold check, because they meet only in the APB handshake and the reset
synchronizers.

Each partition's ports get 40% of the period outside the partition, 500 ps in
``func`` and 4,000 ps in ``shift``, in and out alike, for the link, the
configuration, the status, ``rst_n`` and scan. ``scan_en`` and ``test_mode``
are held by case analysis in both modes. These budgets are the same for all
eight placements.

.. list-table:: Timing at the ports
   :header-rows: 1
   :widths: 50 26 24

   * - figure
     - value
     - run
   * - partition alone on its budgets, worst setup at SS and hold at FF
     - +27.5 ps and +2.7 ps
     - sign-off of the partition, run p6 (pfix5's database)
   * - partition's port register skew
     - 16 ps
     - run p6
   * - top alone, worst setup at SS and hold at FF
     - +42.6 ps and +4.7 ps (m5's rebuilt top: +6.9 ps and +3.6 ps; m7's
       in ``runs/signoff.csv``)
     - sign-off of the top, run t8 (m2's top); m5; m7
   * - paths across the partition boundary, both levels flat, ``func``
     - setup +47.6 ps at SS, hold +19.1 ps at FF and +29.4 ps at SS (m5:
       +114.1 ps, +8.7 ps and +37.4 ps; m7: +140.7 ps, +5.2 ps and +37.8 ps)
     - ``make flat-timing`` in m2 (s8); m5; m7

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. The
top's grid has M1 and M2 rails and M5 straps (0.12 um at a pitch of 5.4 um) in
the spine and channels, and M8 and M9 straps across the whole die (1.6 um wide
at a pitch of 10.8 um). The M9 straps are the block's supply pins, and the SoC
connects to them from above. Over each partition, M7 straps cross the
partition's M6 supply pins and the top's M8 straps. Inside the partition the
grid is M1 and M2 rails with M5 and M6 straps, and its SRAMs take their supply
from the M5 straps.

The specification's static drop is 3% per rail in all, shared between the
levels because their drops add. The analysis counts 3.5 mW for each 256x128
SRAM and 1.2 mW for each 128x64. The budget counts from the bump sites over the
block, so any drop in the SoC's grid ahead of those sites is outside it.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 20 30 18 18 14

   * - level
     - share of the drop on each rail
     - ``VDD``
     - ``VSS``
     - run
   * - top
     - 2.0%, from the bump sites to the partitions' M6 pins
     - 1.66% (11.6 mV)
     - 1.61% (11.2 mV)
     - sign-off of the top in m1b
   * - partition
     - 1.0%, from its M6 pins to its cells
     - 0.43% (3.0 mV)
     - 0.30% (2.1 mV)
     - sign-off of the partition in m1 (s6's database)
   * - both, summed
     - 3%
     - 2.10%
     - 1.91%
     - ``make cell-check`` on m1

Both levels meet their shares, and the sum meets the 3% on both rails. The top's
analysis holds the supply ideal at its M9 pin shapes, and its worst drops are
over ``u_partition_5`` (``VDD``) and ``u_partition_1`` (``VSS``).

.. list-table:: Power over the ``workload`` run (78 us) at the typical corner, as sign-off computes it
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - run
   * - one partition, in all
     - 48.8 mW
     - sign-off of the partition in m1 (s6's database)
   * - of which the five SRAMs (estimate)
     - 26.6 mW
     - sign-off of the partition in m1 (s6's database)
   * - of which the clock network
     - 9.6 mW
     - sign-off of the partition in m1 (s6's database)
   * - the block, eight partitions and the top
     - 393.9 mW, each partition counted at the 48.8 mW of its own run
     - sign-off of the top in m1
   * - the top's own cells
     - 3.6 mW
     - sign-off of the top in m1b, the block's figure less the eight
       partitions

Scan and test
-------------

The block has 9 scan chains, all shifted at 100 MHz with ``scan_en`` and
``test_mode`` high. Chains 0 to 7 are on ``clk``. Chain ``c`` passes through
chain ``c mod 4`` of each partition of row ``c / 4`` (chains 0 to 3 through
partitions 0 to 3, chains 4 to 7 through partitions 4 to 7), with a stretch of
spine flops at each end. A lockup latch, open while ``clk`` is low, sits ahead
of every partition that a chain enters and behind the last one it leaves, 40
latches in all. Chain 8 holds the ``pclk`` flops.

.. list-table:: Chains of the routed netlists
   :header-rows: 1
   :widths: 46 30 24

   * - part of a chain
     - length
     - run
   * - one partition chain
     - 3,666 or 3,667 flops
     - ``make scan-shift`` on m1 (s6's netlist)
   * - spine flops of chains 0 to 7
     - 786 to 788 flops each
     - ``make scan-shift`` on m1
   * - chains 0 to 7
     - 15,450 to 15,456 flops and 5 lockup latches each
     - ``make scan-shift`` on m1
   * - chain 8 (``pclk``)
     - 80 flops
     - ``make scan-shift`` on m1

Every chain flushes in the shift simulation of both netlists (30,976 shift
cycles for the top's 123,697 scan flops). A load of the longest chain takes
15,456 cycles, 155 us at 100 MHz. The simulation has no delays. Shift timing
comes from flat timing, which gives +863 ps of setup at SS and misses hold by
0.2 ps at FF on 8 endpoints (see `Flat timing`_). No pattern generation or
capture has been run, so fault coverage is not measured.

``scan_en`` is the test enable of every clock gate. ``test_mode`` holds every
reset synchronizer's output and the partitions' reset copies released, so that
capture does not clear the flops it observes. Reset synchronizers stay out of
the chains. In functional use both must be low.

Streams and software
--------------------

* The three streams are AXI4-Stream without ``tkeep`` or ``tstrb``. Frames are
  delimited by ``tlast``, so the block realigns after a lost beat or a reset,
  and counts the frames it drops in ``ERR_WGT_FRAMES`` and ``ERR_SNP_FRAMES``.
* The canceller sends the leakage channel ``h`` itself, without a conjugate.
* Projected frames leave in the order in which their weight frames completed
  at the port. Holding ``m_axis_prj_tready`` low, or pausing the weight source
  inside a frame, can stall the weight port and then the snapshot port (see
  :doc:`interface`, Where requests meet and Known weaknesses).
* Software sets ``SLOT_CYCLES`` and ``WINDOW_SLOTS`` before ``CTRL.ENABLE``,
  and changes ``COV_SHIFT`` only while no snapshots are sent. An access while
  the core is in reset completes with ``apb_pslverr`` and has no effect, so
  software should poll ``ID`` after a core reset.
* The APB master must not hold an access up through ``presetn``, because the
  slave would perform it again after the release.

Flat timing
-----------

Flat timing reads both levels' routed netlists with their extracted
parasitics, setup and hold at SS and hold at FF, in both modes, with 5% OCV and
40 ps and 8 ps of uncertainty. It is the sign-off view of the paths that cross a
partition boundary. Every loaded driver of both levels was annotated (8,723
unloaded drivers were not), and clocks were propagated.

.. list-table:: ``make flat-timing`` in m2 (s8): pfix5's partition, m2's top
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - mode and corner
     - worst setup, endpoints missing
     - worst hold, endpoints missing
     - across the boundary, setup and hold
     - status
   * - ``func``, SS
     - +27.5 ps
     - -12.9 ps, 1
     - +47.6 ps and +29.4 ps
     - fail
   * - ``func``, FF
     - 
     - +2.6 ps
     - hold +19.1 ps
     - pass
   * - ``shift``, SS
     - +864.8 ps
     - -8.5 ps, 1
     - +4,551 ps and +35.2 ps
     - fail
   * - ``shift``, FF
     - 
     - +3.3 ps
     - hold +19.1 ps
     - pass

Setup is met in every mode, and the boundary paths meet setup and hold in
every mode and corner. The one hold miss, in both modes at SS, is the scan
input ``scan_in[7]`` to ``u_weight_ingress.port_data[23]/SI`` at the top. The
top alone reads +30.2 ps on that path (run t8): the port budgets count from
the mean clock arrival at the registers, which lies 40 ps earlier when the
partitions' registers count, and this register is clocked 204 ps after that
flat mean. Chip integration that drives ``scan_in[7]`` with less than 13 ps of
hold margin at SS against the mean arrival would need it.

.. list-table:: ``make flat-timing`` in m7 and m9 (the same figures): pfix5's partition, the top rebuilt with the 25 ps floor
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - mode and corner
     - worst setup
     - worst hold
     - across the boundary, setup and hold
     - status
   * - ``func``, SS
     - +27.5 ps
     - +15.5 ps
     - +140.7 ps and +37.8 ps
     - pass
   * - ``func``, FF
     - 
     - +2.7 ps
     - hold +5.2 ps
     - pass
   * - ``shift``, SS
     - +870.0 ps
     - +24.5 ps
     - +4,537 ps and +55.0 ps
     - pass
   * - ``shift``, FF
     - 
     - +3.3 ps
     - hold +31.0 ps
     - pass

In m7 the top's flow holds its core inputs' earliest arrival 25 ps before
the top's mean, in place of the budget's 0, so that the flat mean, which
lies earlier, still leaves hold: the flow repairs hold at FF, where the flat
mean lies about 25 ps earlier (m5 held 50 ps, which made BUFx2 chains that
SS setup could not carry and crowded the south pins). The worst hold (+2.7
and +3.3 ps at FF) lies inside a partition. The frozen hand-off is
collected from m11 (see `Hand-off`_).

Sign-off state
--------------

The last ``make signoff`` is m11 (``runs/r31_route_repair_m11.rst``, a clean
clone of ``a87170d``): the partition is ``SIGNOFF PASS`` (28 checks) and the
top is ``SIGNOFF PASS`` (29 checks). At the top, setup is +56.9 ps, hold
+7.85 ps, port skew 54.7 ps at SS against 62.5 ps, clock slew 42.1 ps,
power 394.06 mW and IR drop 1.66% on VDD and 1.61% on VSS; routing, DRC,
LVS, levels and the rest pass. Flat timing across both levels passes as in
the table above (m11 read the same figures as m9 and m7). The clock window
across both levels is not met (689.5 to 945.1 ps, skew 255.7 ps at SS,
against 595 and 100 ps; ``make clock-check``) and stands on the pending
list. Release 1.0 (commit ``8c967b1``) was made with that miss and is not
signed off: each level is ``SIGNOFF PASS`` with ``signoff``'s release bars
(rel2), and the design misses the specification's clock window. The chip team should budget the
partitions' flops and SRAMs as clocked 740 to 826 ps after the top's clock
pin at SS, and the spine's registers 689.5 to 945.1 ps.

Both checks of the layout have limits of their own. DRC runs its deck on a
sample of windows (69 of the partition's 342 and 632 of the top's 3,159), and
LVS traces the metal and vias of the GDS to the cells' pins without extracting
devices, because the kit has no LVS deck. At the top, the partitions are traced
to their pins and not checked inside.
