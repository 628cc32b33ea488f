.. ----------------------------------------------------------------------------
.. b04_range_multicycle_assertion.rst -- range registers against the range map
.. ----------------------------------------------------------------------------

===========================================
Range Register Multicycle Check, B4
===========================================

1 Condition
===========

The paths from the range registers of ``lkf_config``
(``u_config.g_range[*]``, fields ``enable``, ``low``, ``high`` and
``delta``) are to be timed as a two-cycle multicycle path, setup 2 and hold
1. A configuration write is applied only while ``sts_idle`` is 1, and the
``cfg_`` inputs act one cycle late (Halibut-LKF Interface Specification,
section 3.3), so the first word after a write should reach M4 several cycles
after the registers change. The exception holds only if no range-map stage
takes a valid word while a changed range value may still be in flight.

``tb/lkf_range_multicycle_check.sv`` is bound into every ``lkf_part``. It
samples at the falling edge of ``clk`` and fails the run when, in a cycle in
which any range register differs from its value in the previous cycle, or in
the cycle after that, either of the following is 1:

================ ==================================================================================
Stage            Loads a valid word at the next rising edge
================ ==================================================================================
M4               ``u_range_map.load && rst_n && (f3_beat.word || f3_beat.extra)``
M5               ``u_range_map.load && rst_n && (u_range_map.m4_word || u_range_map.m4_extra)``
================ ==================================================================================

``u_range_map.load`` is the enable of both stage clock gates, and the word
and extra flags are the stage valid flags, loaded as ``rst_n && flag``. The
failure line names the register, the cycle of the change and the cycle of
the load, in the count of the benches' ``cycle``. At the end of a run each
instance prints the range writes that were applied, the register changes
and the smallest distance from a change to the next M4 load.

The check is not part of ``signoff``'s bench. That bench must not reach
inside ``dut``, and ``signoff`` repeats it on the synthesized and final
netlists and on mutated RTL, where ``u_config.g_range`` and
``u_range_map.load`` do not exist. ``make check-mcp`` therefore builds both
benches from RTL with the check bound in and repeats every run of
``designs/lkf_part.json`` and ``design.json``. At the top the check runs in
all eight partitions.

2 Runs
======

The RTL and benches are those of ``5237253``. The partition level was run
on ``68d40df`` and the top level on the working copy that became
``82a0c91``, with the same checker, at two threads:

.. code-block:: text

   make check-mcp THREADS=2
        test=patterns: 94 range writes, 259 range register changes, closest M4 load 8 edges after one
   PASS range multicycle designs/lkf_part.json: 12 runs, 457 range writes, 968 range register changes, closest M4 load 8 edges after one
        test=reset_core,seed=1: 2996 range writes, 352 range register changes, closest M4 load 23 edges after one
   PASS range multicycle design.json: 9 runs, 11728 range writes, 2560 range register changes, closest M4 load 23 edges after one

Every run of both levels passed with the check in place. The counts are
listed below. Writes count each accepted write to addresses 0 to 7, and
changes count each field that took a new value, so a commit that
rebroadcasts an unchanged range adds writes and no changes.

================================ ============ ============ ============
Figure                           Partition    Top          Required
================================ ============ ============ ============
Bench runs                       12           9            all
Range writes applied             457          11,728       more than 0
Range register changes           968          2,560        more than 0
Closest M4 load after a change   8 edges      23 edges     3 or more
Verilator build at two threads   about 2 min  about 14 min
Runs                             2 s          30 s
================================ ============ ============ ============

No run has writes without changes. ``make check-mcp-part`` is added to
``make ci``, and ``make check-mcp`` to the own checks of ``make signoff``,
because the top's build alone takes most of CI's time at two threads.

The signoff bench, unchanged by this check, still passes:

.. code-block:: text

   signoff run signoff/lkf_part.toml --only lock,design,bench -j 2 --out build/signoff/mcp_bench
   PASS  bench        15 of 15 items passed, 102 s

3 Bad input
===========

``tests/cases/mcp_range_write_busy.patch`` drops ``idle`` from
``register_write`` in a copy of ``rtl/lkf_config.sv``. ``make
check-mcp-bad`` applies it under ``build/checks/multicycle/bad`` and runs
the partition bench's ``random`` run (seed 3), whose noise writes are then
applied while words are in flight. The run stopped on the check before any
bitmap mismatch:

.. code-block:: text

   BENCH FAIL lkf_part_tb.dut.u_range_multicycle_check: u_config.g_range[2].delta changed in cycle 2171, and u_range_map M4 loads a valid word at the end of cycle 2171

The same copy was also given every partition run through
``scripts/multicycle/check_multicycle.py``, which refused all 12. Nine
stopped on the check, one of them (``patterns``) on an M5 load. The runs
``barrier`` (seed 1), ``conflicts`` and ``workload`` failed first on a
bitmap mismatch, because a write that lands between words changes results
without a stage loading inside the window.

``make checks-bad`` now includes ``check-mcp-bad``.

4 Not covered
=============

The closest approach in the partition bench is 8 rising edges, against the
3 that the check requires. Neither bench releases the barrier in the cycle
of the last write, which is the tightest sequence that the interface
allows, so the margin of that case rests on the pipeline depth alone (a
word enters V0 at least one cycle after the change and takes four more
stages to reach M4). The window of review row C4, a write in the cycle in
which ``cfg_stop`` rises, is not produced either. The check runs on RTL with
zero delay and says nothing about the netlists.
