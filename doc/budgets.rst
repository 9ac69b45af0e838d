Partition port budgets
======================

The partition is hardened once and placed eight times along the spine, so its
ports are timed alone against budgets that stand for the top's side of each
boundary path. This note derives those budgets from the top's floorplan in the
plan. The constraints of both modes of ``precoder_partition`` use them.

Boundary paths
--------------

Every input of the partition is registered at its pin and every output comes
from a flop at its pin. On the top's side the input link is driven by the
partition's drop register in the spine and the output link is taken by the
first egress slice. Both sit in the spine about one slice away from the pins
they serve.

* The spine's register slices are one partition pitch apart, 139 um plus a
  12 um channel. The partition's pins spread over its 139 um north edge.
* The spine is about 36 um high, so a spine flop lies up to about 18 um from
  the pin edge.
* The longest boundary wire is therefore about 150 um along the spine plus
  18 um across it, about 170 um.

Every sink of both levels is clocked within 500 ps plus or minus 50 ps of the
top's clock pin. The port delays count from the mean clock arrival at the
partition's registers, so a spine flop can launch up to 50 ps after that mean,
or capture up to 50 ps before it.

Setup estimate at SS
--------------------

We timed a DFFHQNx2 launch through two BUFx4 stages of 85 um each (15 fF of M5
wire at 0.17 fF/um) into a DFFHQNx2, with the LVT Liberty at SS.

.. list-table::
   :header-rows: 1

   * - part of the path
     - input link, ps
     - output link, ps
   * - spine clock against the partition's mean
     - 50
     - 50
   * - spine flop clock to output
     - 60
     - 
   * - 170 um in two buffered segments, with wire RC
     - 135
     - 135
   * - spine flop setup
     - 
     - 23
   * - 5% late derate on the above
     - 10
     - 10
   * - top's side in all
     - 255
     - 218
   * - partition's side: flop at the pin, port buffer, hold buffers, setup
     - about 100
     - about 100

With the 1,250 ps period and 40 ps of setup uncertainty, 1,210 ps are shared
out. The partition's side needs about 100 ps, and the top's side about 255 ps.

Budgets
-------

We give the top's side about twice its estimate, 500 ps (40% of the period),
because the top is placed after the partition is frozen and its wires may
detour around the partition corners and the channels. The partition keeps
710 ps for a path that needs about 100 ps, so its registered ports never set
its clock.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay outside, max
     - delay outside, min
   * - ``in_data``, ``in_user``, ``in_valid``, ``in_kind``, ``in_last``, ``in_drop``, ``out_ready``
     - in
     - 40% of the period
     - 0
   * - ``in_ready``, ``out_data``, ``out_user``, ``out_last``, ``out_valid``
     - out
     - 40% of the period
     - 0
   * - ``cfg_*``, ``rst_n``
     - in
     - 40% of the period
     - 0
   * - ``status_*``
     - out
     - 40% of the period
     - 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40% of the period
     - 0

In the functional mode this is 500 ps and in the shift mode 4,000 ps.
``rst_n`` is a registered synchronous input from the top's reset pipeline and
is timed like the link. ``scan_en`` and ``test_mode`` are held by case
analysis in both modes.

The minimum delays are 0. A spine flop can launch up to 50 ps before the mean,
and its fastest path to the pin (32 ps clock to output at FF and a short wire)
can then arrive before the mean. Only the top sees the spine flop's real clock
arrival, so the top repairs hold on its side of the boundary. Flat timing of
both levels checks the result.

Ports are driven by a BUFx4 and loaded with 5 fF, as at the top.
