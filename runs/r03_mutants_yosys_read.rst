Mutants: the RTL as Yosys reads it fails the bench
==================================================

Run: ``signoff run signoff/precoder_top.toml --only mutants`` at commit
``c4c63ef``.

The mutant check first runs every bench run with no mutant on, on the RTL as
Yosys reads it. Every run failed there, while the same runs pass on the RTL::

   ERROR mutants      0 of 1 items passed, 571 s
   error run: with no mutant on, run test=workload,seed=1 of precoder_top_tb
   does not pass on the RTL as Yosys reads it: BENCH FAIL workload: frame 0
   beat 0: expected ... data 1c201350f730f7b709a2fc9bfa26f985,
   seen ... data 1c2013500000000000000000fa26f985

Elements 1 and 2 of every projected beat came out as zero. The projector
assembles each output beat with ``beat[32*out_count[1:0] +: 32] <= ...``.
Yosys writes that as an indexed part-select with a negative signed base
(``a[$signed(n) +: 96]``), and Verilator 5.046 ignores the negative base. A
four-line test shows it: for ``n = -32`` Verilator returns the word unshifted
and Icarus returns it shifted by 32 bits, as the language defines.

Fix: the RTL writes no register through a part-select whose index is a
run-time signal. The projector's beat assembly uses one enable per element.
The rule is stated for the whole RTL.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench on the RTL as Yosys reads it
     - 0 of 12 runs pass
     - see the run table
