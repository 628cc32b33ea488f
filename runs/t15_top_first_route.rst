.. ----------------------------------------------------------------------------
.. t15_top_first_route.rst -- first detailed route and sign-off of the top, run T15
.. ----------------------------------------------------------------------------

=================================================
First Detailed Route and Sign-off of the Top, Run T15
=================================================

Run T15 took the top from the global route of run T14 to a routed database,
a GDS and its first full ``signoff run``, with the partition's views, GDS
and database of run P10. All runs used ``THREADS=6`` except sign-off
(``-j 8``).

1 Route stage
=============

``route.tcl`` still passed ``-bottom_routing_layer``, which the router now
refuses:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets its layers with ``set_routing_layers -signal M2-M7
-clock M4-M7``, keeps its database after its last pass with the violation
count beside it, and checks antennas.

2 Twenty-pass route, stopped
============================

``make top-route`` (commit ``6fae9fc``, at most 20 passes) ran pin access
for 5 min 25 s, then:

============ ============ =========== ========
Pass         Violations   Time        Peak
============ ============ =========== ========
0            28,513       59 min 52 s 14.7 GB
1            12,271       80 min 45 s 15.6 GB
2            11,877       47 min 14 s 15.6 GB
============ ============ =========== ========

The third pass of the router's full-grid passes cut only 3% of the
violations. At about 45 minutes a pass it could not end within the
session, so it was stopped in pass 3.

3 Where the violations lie
==========================

A second run of the same stage with ``TOP_ROUTE_ITERS=1`` (commit
``28a4070``, in ``/var/cache`` beside the first) stopped after pass 1 with
the same 12,271 violations (the router repeats itself at a fixed thread
count), in 7,556 s. Its marker file (``route_drc.rpt``) places them:

============================================ ==========
Region                                       Violations
============================================ ==========
North band (y above 580 um)                  6,576
Spine, x 200 to 225 um                       5,695
============================================ ==========

By height, 9,420 lie at y 550 to 600 um and 1,465 at 500 to 550 um; by
width, 5,970 at x 200 to 225 um (the spine) and 4,930 at x 125 to 200 um
(the band over ``u_part0``). No violation lies over the partitions, whose
layers are blocked. The kinds after pass 2: end-of-line keep-out 5,231
(M2 1,893, M4 1,796, M3 1,068), shorts 2,314 (M2 775, M3 747, M4 558),
metal spacing 2,093 and cut spacing 803, many of the shorts against VDD
and VSS straps.

The global route of run T14 reached zero overflow with adjustments of
0.05 on M4 and 0 on M6, so it planned the band and the top of the spine
at nearly every track, while the detailed router also needs room beside
the straps for end-of-line rules and vias. The zero overflow bought at
global route is not realizable in detail. The next run needs room made
in the band and the spine's north end (M4 at 0.15 or more, the spine's
cell density down, or a band a few rows higher) and judged at global
route with those adjustments before a detailed route is started.

4 Final stage, GDS and sign-off
================================

From the routed database of section 3, ``make top-gds`` (fill in 30 s,
GDS in 44 s, the partition's GDS of run P10 merged in) and ``signoff run
signoff/lkf_top.toml -j 8 --record``. The first sign-off of the top found
87 crossings with no entry; the toml now lists the register port's
handshake synchronizers, the held data qualified by them and both reset
synchronizers (Halibut-LKF Design Specification, sections 6 and 7), and a
rerun of the crossings check passed 8 of 8.

The checks as the run printed them (DRC was still running when these
figures were taken; its verdict is in ``signoff/pending`` once known):

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 103 s
   FAIL  equiv        5 of 6 items passed, 234 s
           fail macros: 56 of 1976 macro inputs differ from the synthesised netlist: u_part7/scan_in[0], ...
   FAIL  electrical   6 of 13 items passed, 991 s
           fail slew/func/SS: 963 pins over; worst u_result_out.u_spare_gate.u_icg_clone32/SE 1.307 ns (at most 0.32)
           fail port_buffers: 770 ports meet logic with no buffer or pad between: ch0_tdata[0], ...
   FAIL  slack        22 of 30 items passed, 995 s
           fail setup/func/SS: -0.19839 ns (at least 0), u_load_broadcast.step[1]/QN to u_load_broadcast.cfg_data[17]/D; 950 of 16218 endpoints miss, by 45.57 ns in all
           fail output_setup/func/SS: -0.084105 ns (at least 0), u_result_out.res_tdata[105]/QN to res_tdata[105]; 26 of 564 endpoints miss
           fail hold/func/TT: -0.01582 ns (at least 0), u_spine7.part_cfg_data[9]/QN to u_part7/cfg_data[9]; 295 of 16163 endpoints miss
   FAIL  rtl          5 of 6 items passed, 1430 s
   FAIL  lvs          6 of 7 items passed, 1696 s
           fail shorts: 452 shorts: VDD to VSS to bitmap_data[292] to bitmap_data[293] ...
   FAIL  clocks       14 of 16 items passed, 1722 s
           fail slew/func/TT: 82.748 ps (at most 60), u_spine1.column[0]/CLK; 1 of 6923 pins over
   FAIL  routing      4 of 38 items passed, 1805 s

18 checks passed: lock, size, structure, design, placement, bench,
coverage, grid, gatesim, parasitics, corners, power, macros, IR drop,
mutants, constrained, exceptions and SDC. The IR drop, power and grid
pass on this layout. Equivalence and the RTL check fail only on the 56
partition scan inputs that the top's stitch relinks to its own chains;
``[[inserted]]`` takes only the top's ports, and an entry for the
partitions' pins was refused (``matches no port of the final netlist``),
so the item stands as a ``tool:`` row with the top's scan shift as the
check in its place. ``make check-scan-top`` on the routed top and P10's partition passed:
9 chains, 72,715 flops, each shifted by its own clock (``clk``,
``reg_clk``).

5 Flat timing
=============

``make check-flat-timing`` at SS and FF on the routed top and P10's final
partition, both extracted from their databases (no sign-off parasitics in
that folder). At SS:

.. code-block:: text

   class                    flat_setup view_setup  flat_hold  view_hold
   top_internal                 -198.4     -198.4        4.2       20.0
   top_to_partition             -129.3       33.3     -105.6      -13.4
   partition_to_top               -3.1      319.5      170.0      105.8
   partition_internal           -152.6          -       27.9          -
   all                          -198.4     -198.4     -105.6      -13.4

The views hide two misses at the boundary. Hold from the spine's
configuration registers into the partitions' pattern registers is
-105.6 ps flat against -13.4 ps in the view (``u_spine7.part_cfg_data[9]``
to ``u_part7/u_config.g_pattern[4].g_entry[0].g_kept.prefix_cp[9]``), and
setup from ``ch7_tvalid`` to the value unit's entry gate is -129.3 ps flat
against +33.3 ps. The pattern registers sit 41 to 47 ps late in the
partition's tree (run P13), which the Liberty view folds into one timing
arc per pin.

At FF:

.. code-block:: text

   class                    flat_setup view_setup  flat_hold  view_hold
   top_internal                  104.6      168.2      -12.1      -12.1
   top_to_partition              139.2      198.8      -66.1      -15.2
   partition_to_top              411.4      444.3       86.5       32.7
   partition_internal             69.3          -        2.5          -
   all                            69.3      168.2      -66.1      -15.2

The worst FF hold path runs from ``u_spine2.bitmap_ready`` to
``u_part2/u_bitmap.queued[0]``. The script also failed the FF run for the
partition-to-partition hold class, which it could not resolve among the
worst paths of its group. Both corners were timed on a route with 12,271
violations and on extraction from the databases, not on sign-off's
parasitics, so the figures show where the boundary stands, not its final
slack.

6 Next
======

- Make room for the detailed router in the band and the spine's north end
  and judge it at global route, then route again (section 3).
- A post-route ECO stage for the top, as the partition has, for setup
  (the load broadcast's step counter, the merge's state registers) and for
  the boundary hold that flat timing shows.
- Port buffers on the 770 ports that sign-off finds bare.
