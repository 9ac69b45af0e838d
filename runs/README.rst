Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, from the
flow's own reports unless the row says otherwise. Records of the runs that
changed the design are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 8 10 8 8 8 12

   * - run
     - what
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - area, um2
   * - r01
     - ``signoff --only lock,design,bench``, top and partition, LANES = 2
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - r02
     - first synthesis, LANES = 1, 2, 3 (:doc:`r02_synth_lanes`)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,288 / 24,800 / 24,857
   * - r03
     - ``signoff --only mutants``, top (:doc:`r03_mutants_yosys_read`)
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
