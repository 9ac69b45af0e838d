Top clock study k3: port registers balanced against their mean
===============================================================

This is the third study of the top's clock tree, after the trunk study
(:doc:`r19_top_trunk_study`) and k1 (:doc:`r23_top_clock_study_k1`), and the
second attempt at its port skew. k1 found
the cause: each column's delay chain is trimmed to the mean of all its
registers, and the port registers of each column keep their own offset
(snapshot ingress -72 ps, egress output +63 ps behind its gate). Sign-off of
t7 read 81.7 ps against 62.5 ps at SS, 137 of 427 port registers over.

The change (``runs/r25_top_clock_study_k3.patch``, not applied)
----------------------------------------------------------------

On top of k1's gate copies, a section of the tree hook after the column
trims:

* The port registers are the ``clk`` registers that a data port reaches,
  clock gates left out (414).
* Arrivals are read after a global route with the routing stage's layer
  adjustments (``estimate_parasitics -global_routing``), one corner.
* A clock gate whose port registers are on average more than half a delay
  stage late takes its clock one tree level nearer the root at a time, no
  higher than its column's tap. Only ``u_egress.u_output.u_main_gate``
  moved, to ``clock_branch_2_0``.
* A leaf whose port registers are on average more than half a stage early
  gets a BUFx8 in front of those registers alone (``insert_buffer
  -load_pins``) and BUFx2 stages ahead of it, for up to eight rounds with a
  global route each. 93 stages were added.

Runs (copies of m1's placement, ``make do-cts do-5_1_grt``, four threads)
-------------------------------------------------------------------------

* flow1 measured on placement estimates, which read the egress gate on the
  tap about 66 ps late: the balance overshot, worst 89.9 ps, 137 over.
* flow2 measured on global routing. The figures below are on k1's footing
  (global routing, late arrival, one corner a session):

.. list-table::
   :header-rows: 1

   * - 
     - m1
     - k3 (flow2)
   * - port registers' mean, SS
     - 928.7 ps
     - 938.6 ps
   * - worst deviation, SS
     - 75.6 ps (``u_snapshot_ingress.ready``)
     - 50.2 ps (``u_weight_ingress.port_data[96]``)
   * - port registers over 62.5 ps, SS
     - 222
     - 0 (40 over 45 ps)
   * - worst deviation, FF and TT
     - 51.8 ps, -
     - 52.7 ps and 46.0 ps, none over
   * - worst clock pin slew, TT
     - 113.3 ps, 35 pins over 60 ps
     - 80.4 ps at ``u_partition_6/clk``, 1 pin over
   * - setup, SS
     - -71.6 ps
     - -7.5 ps (a scan input, ``port_data[124]/SI``)
   * - hold, FF
     - -1.3 ps
     - -5.0 ps (``u_weight_ingress.port_data[83]/D``)
   * - hold at the weight inputs, FF and SS
     - +2.6 ps, +54.8 ps
     - -5.0 ps, +35.2 ps

On the midpoint of early and late arrival, as the sign-off SDC helper takes
the mean, the worst deviation at SS was 46.9 ps. The groups' offsets at SS
after the change: egress -27 ps, weight ingress +26 ps (+4 to +50),
snapshot ingress +2 ps.

What it leaves open
-------------------

* The limit is met at global routing, with 12 ps to spare; the aim of 45 ps
  is not. Only early leaves are delayed; the late weight-ingress leaves at
  the south edge were not moved earlier.
* The egress gate on the column 2 tap puts a long wire on the net that also
  clocks partitions 2 and 6: 80.4 ps of slew at ``u_partition_6/clk`` and
  those partitions about 18 ps later than the other columns. A buffer of its
  own at the tap for the gate is the next step.
* Hold at the weight inputs at FF went from +2.6 to -5.0 ps, which the
  global-route repair did not mend.
* The tree stage took 32 minutes instead of about 4, for eight global
  routes.
* Not run: detailed routing, extraction, sign-off, equivalence, the scan
  check and shift mode. The partition views were those of pfix3.

The patch is not in the flow: the top's rebuild from its tree, its fix stage
and its sign-off take about four hours, more than this session had left
beside the partition's and top's fix stages. Port skew and clock slew stay in
``signoff/pending`` with t7's figures.
