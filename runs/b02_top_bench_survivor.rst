.. ----------------------------------------------------------------------------
.. b02_top_bench_survivor.rst -- top mutant survivors on the pipelined top
.. ----------------------------------------------------------------------------

=============================================
Top Mutant Survivors on the Pipelined Top, B2
=============================================

1 Run
=====

The pipelined top leaves three mutants that no bench run catches. The
mutants check was run again on the tree of ``bc9c5dd``, with the bench
unchanged since run B1:

.. code-block:: text

   signoff run signoff/lkf_top.toml --only lock,design,bench,mutants -j 2 --out build/signoff/tb_mut_before
   PASS  bench        13 of 13 items passed, 829 s
   PASS  mutants      2 of 2 items passed, 1862 s
   survivor 11 (all): rtl/lkf_reg_file.sv:77: u_bitmap_merge.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_reg_file.decode
   survivor 19 (all): rtl/lkf_result_out.sv:43: u_bitmap_merge.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_result_out.spare_valid
   survivor 26 (all): rtl/lkf_suffix_engine.sv:146: bit 7 of 'take[position] & cp_column[bit_index]' stuck at 0 in '|(take[position] & cp_column[bit_index])', in the logic of u_part5.u_suffix.compact_cp (Yosys's $reduce_or, pin A, bit 7 of 17)
   figures: mutants_percent=90.0 control_mutants_percent=100.0

The net named ``u_bitmap_merge.rst_n`` is the synchronized core reset,
which every core unit shares. Each survivor was traced to the ports below.
None of them changes a value that the Halibut-LKF Interface Specification
defines, under any stimulus that it allows, so no bench run was added and
the bench is unchanged.

2 Survivor 11, reset of the register decode stage
=================================================

Without its reset, ``decode`` takes ``accept`` in every core reset cycle.
``accept`` needs ``request_sync``, so the mutant differs only while a
request from the front end is still visible to the core during ``rst_n``.
The front end drops its request once it sees the core reset, which takes at
most these times after ``rst_n`` falls:

.. list-table::
   :header-rows: 1

   * - Step
     - Latest time (ns)
   * - ``core_rst_n`` falls (two ``clk`` flops)
     - 1.9
   * - front end sees the core reset (two ``reg_clk`` flops)
     - 21.9
   * - ``request`` falls at the next ``reg_clk`` edge
     - 31.9
   * - ``request_sync`` falls (two ``clk`` flops), ``decode`` with it
     - 34.7

A core reset lasts at least 45 ns (Interface Specification, section 1.2),
so ``decode`` is 0 again well before the last reset edge and the first
access after the reset runs cycle for cycle as in the design. The only
other state that the mutant touches is the read select registers, loaded
through the select gate while ``decode`` is 1, and every access loads them
again in its own decode cycle before it uses them.

A comparison bench, not kept in the repository, confirmed this on the model
that the mutants check builds, with ``+signoff_mutant=11`` against no
mutant and the same stimulus. Each run made 400 accesses (ID read,
PREFIX_CP write and read, COMMIT), each with a core reset that began 0 to
59.4 ns after ``reg_req`` rose, in 0.6 ns steps, followed by a STATUS read
and clear. ``reg_ack``, ``reg_rdata``, ``res_tvalid`` and two channel
``tready`` outputs were compared at every ``clk`` edge. The
following table gives the outcome for each core reset length.

=================== ======================== ==================================
Core reset (ns)     ``reg_clk`` phase (ns)   Outputs of mutant 11
=================== ======================== ==================================
30                  3.7                      differ
32 to 42, by 2      3.7                      equal
45 (minimum)        0.3, 1.9, 3.7, 5.5,      equal
                    7.9, 9.6
=================== ======================== ==================================

At 30 ns a COMMIT that the reset cuts is performed after it by the mutant.
The partitions are released and STATUS reads 0x0000000A, where the design
reads 0x00000008 and keeps the partitions held. Only a core reset shorter
than the specified minimum shows the mutant, and the specification does not
say what such a reset does, so no test can catch it without assuming
behaviour that is not specified.

3 Survivors 19 and 26
=====================

Survivor 19 drops the reset of ``spare_valid`` in ``lkf_result_out``. The
first reset edge clears ``res_tvalid``, and the next one clears
``spare_valid`` through its own next-state logic. In between, the mutant can
load the spare word into ``res_tdata``, so it differs only in ``res_tdata``
while ``res_tvalid`` is 0. The Interface Specification defines a result word
only while ``res_tvalid`` is 1 (section 4.1), so there is nothing to test.

Survivor 26 holds at 0 the lane 7 term of compacted position 14 in
``lkf_suffix_engine``. In the mutant model that term is the AND of a vector
whose lanes 0 to 13 are the constant 0, because position ``k`` reads only
lanes ``k`` and above. The mutant is equivalent to the design.

4 Result
========

The top catches 27 of 30 mutants over all modules and 20 of 20 in control
logic, against bars of 26 and 14. The three survivors are not observable at
a specified port under specified stimulus, so the pending row for the top's
mutant survivors was removed. Gate-level simulation was not run.
