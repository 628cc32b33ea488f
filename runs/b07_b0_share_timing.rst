.. ----------------------------------------------------------------------------
.. b07_b0_share_timing.rst -- B0 pair terms off A0's index ripple, B7
.. ----------------------------------------------------------------------------

=====================================
Revision B0 Share Timing, Run B7
=====================================

1 Cause
=======

In run B6 the share flags missed setup by 153.1 ps at SS with placement
parasitics. The B0 patch formed each share flag from the M5 pair terms and
request bits, so the decision sat behind the table index and the table-limit
compare. A0's netlist adds the index by a ripple of 11 majority cells, and
B6's worst path ran through it:

.. code-block:: text

        3    8.8  117.2  138.9  539.6 v u_range_map.m4_delta[52]/QN (SDFHx1_ASAP7_75t_R)
        2    2.1   20.6   44.6  589.7 v _51672_/Y (OR2x2_ASAP7_75t_L)
        2    2.0   21.4   37.4  627.3 v _51679_/Y (MAJx2_ASAP7_75t_L)
        4    5.3   34.6   46.0  987.8 v _67750_/Y (MAJx2_ASAP7_75t_L)
       12   11.7   81.8   63.2 1147.7 ^ _90505_/Y (AND3x2_ASAP7_75t_L)
        1    2.8   21.9   30.5 1392.2 ^ b0_share_665/Y (OR4x2_ASAP7_75t_L)
                                -153.1   slack (VIOLATED)

Ten majority cells lie between ``_51679_`` and ``_67750_``, and four gates
of the share logic after ``_90505_``. The gather missed by 38.6 ps because
each sharing slot's grant waited for the reader's grant, which rippled
through the slots below it in front of A0's grant logic.

2 Fix
=====

The B0 patch (``cdfc918``) now changes only the pair terms in M5. The term of
slots ``l`` and ``u`` is left out when ``u`` has the bank and row of ``l`` and
so does every slot between them that makes a request. Each term needs only
its own address compares and the request bits. A sharing slot then waits
only for the slots that its run's first slot waits for, so A0's own grant
rule grants the run in one cycle, and the share flags, the held-back
requests and the reader's grant ripple are gone. A6 and the gather are A0's.
The design specification, section 11, gives the rule.

In the ECO, ``lkf_b0_share_compare`` drives the D pins of the 28
``m5_conflict`` registers. It forms the index again from the M4 registers,
with a parallel prefix, so that nothing waits for A0's ripple. A first
version (working copy, not committed) that read the M4 registers directly
gave -88.7 ps into the pair terms and pulled A0's request bits from +63.3 to
-12.8 ps, because the weak SDFHx1 outputs took up to seven new loads
(``m4_delta[56]`` drove 16.5 fF with a 263 ps slew). The module now takes
the propagate term of each bit from the XOR or XNOR gate that A0's adder
already has on the two operands, and adds only an OR gate beside it for the
generate term, so each operand net gets one small load. Thirteen terms that
A0 keeps inverted get an inverter, and bit 11, which A0 splits between the
entry bit and the table-limit compare, gets an XOR gate of its own. After
legalization the new cells are sized on placement parasitics at SS with
every A0 cell dont_touch and no cell added (``repair_timing -setup_margin
40``, VT and size moves only).

A carry-free test of the 28 address equalities (carry-save reduction of
A + B - C - D and a zero test) was mapped in a scratch session: 3,351
cells for the compares alone, against 1,236 allowed for the whole ECO, so
it was not used.

3 Results
=========

The ECO stage (``make -o build/lkf_part/eco.odb part-b0-synth part-b0-eco
THREADS=3``) wrote the database with these lines:

.. code-block:: text

   propagate terms: 13 restored by an inverter, 8 formed by an own XOR gate
   lkf_b0_share_compare: 1028 cells inserted
   [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
   ECO cells: added 1049, moved 0, resized 0, removed 0, total 1049 of 1236 allowed (2% of 61825)
   nets changed by the ECO: 1373
   nets without a wire after the incremental global route: 2990

The slacks below come from ``flow/part/b0_report_timing.tcl`` with placement
parasitics and ``scan_en`` held at 0, on A0's ``eco.odb``, on B6's
``eco_placed.odb`` (kept aside in the build folder) and on B7's. The script
now reports the pair terms and the request registers, and no longer the
share flags. B6's share-flag rows are taken from run B6.

========================================= ========== ========== ==========
Worst slack (ps)                          A0         B6         B7
========================================= ========== ========== ==========
M5 to the stall-loop clock gates, SS      205.6      122.4      205.6
M5 to the V0 to A6 registers, SS          262.6      179.4      262.6
M5 to the gather registers, SS            78.4       -38.6      78.4
M5 to the A6 grant registers, SS          417.8      279.8      417.8
Into the share flags, SS                  none       -153.1     none
Into the M5 pair terms, SS                26.6       3.4        41.2
Into the M5 request registers, SS         63.3       63.3       60.1
Whole partition, SS setup                 -15.3      -153.1     -15.3
M5 to the stall-loop clock gates, FF hold 160.6      161.9      160.6
Into the M5 pair terms, FF hold           43.8       52.9       50.7
Whole partition, FF hold                  -24.0      -24.0      -24.0
Share-flag scan links, FF hold            none       22.8       none
Cells added                               none       541        1,049
Flops added                               none       7          0
========================================= ========== ========== ==========

The partition's worst setup path is A0's again (``u_value_in.taken_credits[2]``),
and its worst hold path is A0's SRAM address pin.

4 Checks
========

``make bench-part-b0 THREADS=3`` passed 12 of 12 runs. The conflicts run
took 699 of 700 cycles in its timed section with 309 conflict cycles, and
the workload run 1,000 lane words per 1,000 cycles, as in B5. ``make
bench-part THREADS=3`` passed lock, design, bench, coverage (481 of 481
lines, 126 of 126 branches) and mutants (30 of 30, 20 of 20), with the
conflicts run at 741 of 746 cycles, so A0 is unchanged.

``signoff run --only equiv`` on ``eco_placed.odb`` (a copy of
``signoff/lkf_part_b0.toml`` in the build folder with ``files.odb`` pointed
at it) proved the ECO netlist equal to the B0 RTL synthesized by ``make
part-b0-synth``: 8,224 of 8,224 registers' next states, clocks and resets,
81 of 81 outputs and 600 of 600 macro inputs. The register count is A0's,
since B0 adds no flop. ``--only structure,rtl`` on the same database passed
too: no latch, loop, constant output, unread input or undriven net, although
A0's own pair-term gates now drive nothing, and 8,701 of 8,721 register next
states proved equal to the B0 RTL, while the other 20 (A0's
``u_prefix.p10_tail`` bits) rest on 64 random runs of 20,000 cycles, which
found no difference. The testbench of ``make check-latency``, built by its
command with the files of ``designs/lkf_part_b0.json`` in a scratch folder,
gave ``LATENCY 10 cycles (limit 10)`` on the B0 RTL, and ``make
check-latency THREADS=3`` gave the same on A0's.

5 Route
=======

``make -o build/lkf_part/eco.odb -o build/lkf_part_b0/eco_placed.odb
part-b0-route THREADS=3`` was run once, with its processes stopped past
14 GB resident or 90 minutes. Its first scratch pass held 60,606 nets and
routed the 2,990 nets left without a wire (1,373 changed by the ECO, the
rest dropped by its incremental global route, B6: 1,091). The resident size
of all its processes, sampled every 30 s, grew as follows:

=============== =============
Elapsed (min)   Resident (GB)
=============== =============
2.4             3.5
4.9             7.0
7.4             10.0
9.9             10.1
12.4            10.1
14.9            12.8
17.4            12.8
19.9            12.8
22.4            14.0
22.9            14.1
=============== =============

The router's own lines for its first pass, timed from the start of the
detailed route:

.. code-block:: text

   Completing 10% with 0 violations.      elapsed time = 00:02:43, memory = 7005.82 (MB).
   Completing 30% with 8286 violations.   elapsed time = 00:05:34, memory = 9889.52 (MB).
   Completing 50% with 8286 violations.   elapsed time = 00:11:41, memory = 12457.10 (MB).
   Completing 60% with 16926 violations.  elapsed time = 00:16:45, memory = 12828.87 (MB).
   Completing 80% with 23955 violations.  elapsed time = 00:20:20, memory = 13869.46 (MB).

The run was stopped at 22.9 minutes with 14.1 GB resident, in pass 0 at 80%,
so B0 still has no routed database.

6 Not done
==========

The route of the changed nets did not finish, so there is no routed or
final B0 database, no extracted timing, GDS, ``[frozen]`` result or sign-off
with the top. The slacks above rest on placement parasitics, and the pair
terms keep 41.2 ps of them against the route's wires. The incremental global
route of the ECO stage leaves more nets without a wire than it changes
(2,990 against 1,373), and those make up more than half of what the scratch
route must carry.
A0's partition misses (-15.3 ps setup at SS, -24.0 ps hold at FF) are
unchanged and stay with A0.

The route was run once more with room for 24 GB (``make -o
build/lkf_part/eco.odb -o build/lkf_part_b0/eco_placed.odb part-b0-route
THREADS=3``). Its first scratch session peaked at 16.0 GB and counted
30,854, 21,567, 20,626 and 17,955 violations after passes 0 to 3, the
last pass taking about 70 minutes, and it was stopped after 2 h 25 min.
The 1,617 nets whose wires the ECO's incremental global route dropped,
beyond the 1,373 that it changed, are routed again with the ECO's nets
and likely make up much of that count.
