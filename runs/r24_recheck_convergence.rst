Recheck rounds that converge (pfix4, rc1, pfix5, tr1)
=====================================================

The fix stage routes its changed nets in a session that holds every other
net as special wiring, and that session does not judge corner spacing and
end-of-line rules between a changed wire and a held one. The recheck rounds
of :doc:`r22_fix_stages` found these markers with the router's checker and
routed both nets at each marker again. Run p5 still had 9 markers after three
rounds. This record follows the rounds to convergence at the partition.

What did not converge (pfix4, rc1)
----------------------------------

* pfix4: ``make partition`` from a clean clone of ``ef7ff31`` (columns
  checked with a 2 um halo, up to eight rounds). Round 1 read the same 51
  markers on changed nets and sent 63 nets. Stopped in round 2, once rc1
  showed why the rounds stall.
* rc1: hand rounds on a copy of p5's spliced database
  (``build/dbg/recheck``, the make's commands, four threads).

  * The check with the halo counted 19 markers on changed nets: sign-off's
    9, one more corner spacing, and 9 markers on two nets alone
    (``_35832_``, ``net4847``: metal spacing and end-of-line keep-out) that
    sign-off's check of the same database did not report. The two-net round
    routed 19 nets again and the next check counted 17 markers, 7 of them
    corner spacing at new places: each round made about as many markers as
    it removed.
  * The single-net markers came in every round. In one 12 x 22 um box they
    came with the platform's 0.57 um gcells and not with gcells of 2.9 or
    4 um. With 2.9 um gcells, a 35 x 35 um box of p5's database read the
    two sign-off markers inside it.
  * One net a marker, the one that the stage or the latest round routed,
    with a routing blockage over the marker in its session: 12 markers on 7
    nets, then 4.
  * With only the current round's blockages the next check read 6 markers,
    all 6 at places of earlier rounds: the nets went back.

The rounds now (``840502e``, ``be878f8``)
-----------------------------------------

* The checker's sessions use 3 um gcells, and a box is at most three 20 um
  tiles of a column (a 24 x 153 um column took 15 GB; a three-tile box
  stays under 8 GB). Two boxes are checked at once.
* One net a marker is routed again: the changed net of the latest list.
  Each marker becomes a blockage 10 nm larger all round, for its round's
  router session and every later one. Where a marker stands on an earlier
  blockage, the marker's other net goes instead.
* Up to eight rounds; a round after a clean check does nothing.

pfix5: the partition's fix stage
--------------------------------

``make partition`` from a clean clone of ``be878f8``, eight threads,
67 minutes in all (18:40 to 19:47).

* ``Routed database: 4 slew, 0 capacitance violations, setup 27.5 ps, hold
  -2.7 ps``; ``Repair: 43 cells added, 0 cells resized``; ``After repair,
  with new nets estimated: 0 slew, 0 capacitance violations, setup 27.5 ps,
  hold 3.0 ps``; ``Changed-net routing: 173 changed nets, 0 unrouted, 0
  violations``, as pfix3.
* Rounds (markers on changed nets, nets routed again, blockages):

  .. list-table::
     :header-rows: 1

     * - round
       - 1
       - 2
       - 3
       - 4
       - 5
       - 6
       - 7
       - 8
     * - markers
       - 46
       - 23
       - 12
       - 4
       - 6
       - 2
       - 1
       - 0
     * - nets routed again
       - 27
       - 10
       - 6
       - 4
       - 2
       - 1
       - 1
       - 
     * - markers on earlier blockages
       - 0
       - 0
       - 7
       - 2
       - 0
       - 0
       - 0
       - 0

  The last markers sat at one crowded place near (172, 125) um, between
  the new buffers' nets ``net550``, ``net554`` and their neighbours. Each
  router session reported 10 to 40 markers against its own blockages,
  which exist only in that session.
* Final report: setup +27.47 ps, 0 slew, 0 capacitance violations.

tr1: rounds on a copy of the top
--------------------------------

Hand rounds on a copy of f3's spliced top (``build/dbg/toprecheck``, four
threads, one box at a time).

* Round 1: ``137 markers on changed nets in 52 boxes, 81 signal nets to
  route again, 615 s``, the count of run t7's sign-off. Router session:
  ``81 changed nets, 0 unrouted, 11 violations, ... 1533 s, peak memory
  16.7 GB``.
* Round 2: ``27 markers on changed nets, 21 signal nets to route again``.
* The router session of round 2 with held wires only within 5 um of the
  changed nets' guides (``ROUTE_WINDOW``): ``Held nets: 35638 made special
  with 266939 shapes, 362729 shapes outside the window left out``; ``21
  changed nets, 0 unrouted, 18 violations, ... 891 s, peak memory 10.5
  GB``. Its passes: the first two 1.9 and 2.8 minutes, passes 3 to 6 and 8
  under 20 s each, the stubborn-tile passes 7 and 9 4.6 and 4.0 minutes on
  18 markers that did not change. The top's rounds now use the window and
  stop after the sixth pass (``4aab976``).

Hand steps
----------

* The partition's fix stamp was renamed from ``fix-1eb17474b5e13f2b`` to
  ``fix-4eb8e638c3d69baa`` after ``scripts/route_changed.tcl`` gained the
  window, which the partition does not set: with ``ROUTE_WINDOW`` unset every
  held wire is kept, as before.
