.. ----------------------------------------------------------------------------
.. r02_signoff_top_route.rst -- make signoff with the top's full route, R2
.. ----------------------------------------------------------------------------

=================================================
Sign-off Run with the Top's Full Route, Run R2
=================================================

Run R2 is ``make signoff THREADS=8 TOP_ROUTE_THREADS=11
SIGNOFF_PART_JOBS=3`` of ``7422b2d`` (own checks of ``7a6b3c4``) in a copy
of run T22's build folder: R1's partition through its final database, GDS
and views, and T22's variant B top through its global route. The inputs
of every stage up to the top's global route have the same content at
these commits as in T22, so make took them as built and started at the
top's detailed route. The partition's sign-off ran beside the route.

1 Partition sign-off
====================

``signoff run signoff/lkf_part.toml -j 3`` gave R1's and P14's result,
item for item:

.. code-block:: text

   SIGNOFF OPEN lkf_part (not signed off): 24 passed; open: routing, drc,
     slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
     levels, faults

2 Top detailed route
====================

The router's thread count does not change its result: with 11 threads
it gave T22's counts pass for pass (DRT-0199), at about three quarters of
the time in the early passes. From pass 7 on the router keeps only about
two threads busy, so the late passes take 14 to 20 minutes whatever the
thread count.

The counts after each pass (DRT-0199) and the pass times (elapsed):

====== ============ ========== ====== ============ ==========
Pass   Violations   Time (min) Pass   Violations   Time (min)
====== ============ ========== ====== ============ ==========
0      20,428       23.2       10     431          10.7
1      8,468        31.9       11     209          14.6
2      7,984        23.8       12     139          13.8
3      2,781        19.5       13     133          17.8
4      1,606        12.3       14     116          21.6
5      1,219        11.3       15     88           17.0
6      952          10.3       16     55           9.5
7      793          11.7       17     69           17.5
8      709          10.8       18     14           2.5
9      616          11.5       19     13           0.9
====== ============ ========== ====== ============ ==========

The stage took 17,746 s (4 h 56 min) and left 13 violations, 712,513 um of
wire and 491,191 vias. Every one of the 13 lies in the north band's top
two microns (y 597.4 to 600.2 um) between x 91 and 157 um, under the top's
supply straps:

.. code-block:: text

   Lef58EolKeepOut        4   M2 (91.5, 597.4), M4 (157.0, 598.6)
   Lef58SpacingEndOfLine  1   M2 (91.5, 597.4)
   Metal Spacing          5   M3, M4; three against VDD or VSS
   Short                  3   M2 (148.9, 598.4), M3 (152.4, 599.1), (146.2, 599.1)

One short is between ``VDD`` and ``net6131``. The final stage (fill) took
40 s and the GDS 50 s, with R1's partition layout merged in. The picture in
``runs/lkf_top_route.png`` is the final stage's ``route.png``.


3 Top final, GDS and sign-off
=============================

``signoff run signoff/lkf_top.toml -j 8`` started on the final database
beside the own checks. Its first checks, as printed:

.. code-block:: text

   PASS  lock, size, structure, design, crossings, bench, placement,
         coverage, grid, gatesim, parasitics, corners, power, macros
   OPEN  equiv   5 of 6   56 partition scan_in pins (tool: row)
   OPEN  rtl     5 of 6   the same 56 pins (tool: row)
   OPEN  slack   26 of 30 setup/func/SS -140.7 ps, 327 of 16,286 endpoints,
                          11.92 ns; u_load_broadcast.position[19] to
                          cfg_data[8]; output setup -59.5 ps (12 of 564);
                          hold FF -28.2 ps in func and shift (82 endpoints),
                          g_buffer[0].data[26] to spare_data[26]; hold at
                          SS (+26.6 ps) and TT passes
   OPEN  electrical 7 of 13  data slew over 0.32 ns at 758 pins (SS), 253
                          (TT), 239 (FF); worst 0.958 ns on the scan
                          enable of u_result_out's spare clock gate

Later in the same run, mutants passed, LVS found exactly the router's
three shorts and nothing else, and IR drop failed, new against T21:

.. code-block:: text

   OPEN  lvs  6 of 7   shorts: 3 shorts: VDD to net6131, net3582 to
                       net6512, net7159 to u_reg_file._1312_
   FAIL  ir   0 of 2   drop/VDD 2.1259 % (at most 1), 14.9 mV at u_part3
                       drop/VSS 2.2861 % (at most 1), 16 mV at u_part7

T21's analysis of the top read 8.28 mW in all on ``VDD``, this one
546 mW, with each of the eight partitions counted at the 66.58 mW of its
own sign-off run. So the top's grid had not yet been judged with the
partitions' current, and with it the drop at the south partitions is
twice the top's 1.0% share. The cause in the grid is not traced.

Flat timing (``make check-flat-timing`` with ``TOP_SIGNOFF=none``, so the
top's parasitics come from its own extraction, and the partition's from
its sign-off run), against the views in the same session:

================= ========== ========== ========== ==========
Class             SS setup   views      FF hold    views
================= ========== ========== ========== ==========
top internal      -140.7     -140.7     -28.2      -28.2
top to partition  -67.0      -33.6      -5.4       +3.2
partition to top  +264.7     +258.3     -7.9       +3.3
inside partitions -118.2     none       -2.7       none
================= ========== ========== ========== ==========

Hold at SS passes in every class (+19.7 ps inside the partitions, +26.6 ps
in the top). The worst paths: ``ch7_tvalid`` into ``u_part7``'s
``value_in`` (setup, as T22R), ``u_spine3.bitmap_ready`` into ``u_part3``
(FF hold) and ``u_part2``'s ``p11_equal[229]`` into the scan input of
``u_spine2.send_data[36]`` (FF hold). The register file's read select of
T22R (-146.8 ps) no longer leads; the load broadcast's ``cfg_data`` select
does, at -140.7 ps.


4 Top verdict
=============

The first sign-off run was still in its routing and DRC checks when the
session that started it ended. The same configuration was run again on the
same final database (``signoff run signoff/lkf_top.toml -j 10``, 1 h 56 min,
15.5 GB), with signoff 1.6d:

.. code-block:: text

   SIGNOFF FAIL lkf_top (not signed off): 19 passed; failed: ir, drc, clocks,
   record; open: equiv, rtl, routing, lvs, slack, electrical, levels

Every figure of the first run came out the same. The checks that had not
ended before:

.. code-block:: text

   FAIL  clocks   port_skew/func/TT 50.1 ps (at most 46.9), 16 of 521 port
                  registers; FF 54.1 ps, 24; worst u_result_out.res_tdata[13]
   OPEN  routing  the router's 13 violations, and top_layer: 1583 nets above M7
   FAIL  drc      M2.S.6 293, M3.S.6 805, M4.S.1 2, M8.S.4 6, M8.S.5 545
                  (509 of 2,542 windows)
   ERROR record   runs/signoff.csv has no row for lkf_top

Clock slew passes now, so its pending row went. All M2.S.6 and M3.S.6
markers lie inside the eight partitions (21 to 147 in each copy), the
partition's own corner-spacing markers. M4.S.1 is the router's end-of-line
violation at (157.04, 598.60) um. The 551 M8 markers lie in the north band.

The routing check's ``top_layer`` item is the important finding. The
specification gives the top M1 to M7, and since run T20 the top's
global-route, route and ECO stages have let signal nets take M8 (commit
``4263390``), to clear the north band's overflow. No earlier run reached
this item: T15 routed on M2 to M7, and T21's run did not reach its routing
check. The floorplan check reads only the placement stage's layers. R2's
top therefore breaks the layer limit, and its figures stand for a layout
that cannot be kept. The flow is back on M2 to M7 from ``adbfb6c``, and CI
holds every top stage's layer settings to M7 (``make check-top-layers``,
seen to fail on the flow before that commit and on a route stage with M8).

``ir`` is now a ``tool:`` row. The voltage file puts each partition at its
centre on M1. The analysis ties a macro's supply pin to the centre of each
of its pin shapes and draws the macro's whole current there, so each of a
partition's M6 straps (181.5 um by 0.288 um) carries 2.5 mA each way from
its middle through 4.1 um of M6 to the nearest M7 strap: 13.8 mV of the
14.9 mV. The partition draws that current through its M5 straps every
5.4 um. ``make check-ir-top`` now places sinks there with equal shares of
each partition's power (``scripts/ir/partition_sinks.tcl``), and on the
same database reads:

======================== ========== ==========
Analysis                 VDD        VSS
======================== ========== ==========
signoff, 66.58 mW a part 2.13%      2.29%
own check, 66.58 mW      0.69%      0.64%
own check, 88.2 mW       0.69%      0.64%
======================== ========== ==========

The own check's worst point is the north band's top row (x 133 um) in
both, so the partitions' share no longer leads. With the partition's own
drop (0.69% and 0.85%), the sum is 1.38% and 1.49% against 2.5%.

``record`` asks for the top's figures in ``runs/signoff.csv``. They were
written by ``signoff run --record`` with only the checks that give them
(size, bench, placement, parasitics, power, slack, exceptions, routing,
goals) on the same database.

5 Own checks
============

``make checks`` on R2's final databases, with R2's sign-off folders
(``THREADS=8 TOP_ROUTE_THREADS=11``; the route's thread count had to match
its stamp, see section 6):

.. code-block:: text

   PASS scan shift lkf_part: 8 chains, 8224 flops
   PASS scan shift lkf_top: 9 chains, 72736 flops (clk, reg_clk)
   PASS cells lkf_part: SLVT 0.00%; lkf_top: SLVT 0.00%, whole design 0.00%
   PASS utilization lkf_part: 52.00% at the start, 57.66% now
   PASS ir lkf_part: VDD 0.69%, VSS 0.85%; lkf_top: VDD 0.69%, VSS 0.64%
   PASS clocks lkf_part SS and FF
   FAIL clocks lkf_top SS: 1241 spine registers beyond 30 ps, worst
        u_spine3.send_valid -126.4 ps; FF: 537, worst -64.4 ps
   FAIL flat timing SS: setup top_internal -140.7, top_to_partition -67.0,
        partition_internal -118.2 ps

The spine registers sit at 703 to 793 ps at SS, the partitions' clock
pins at 457 to 491 ps, and the partition's mean register arrival in its
sign-off run is 370.5 ps. The tree stage balanced them against the view's
339.5 ps and pins at 451 to 452 ps, so part of the shift is the view and
part the route.

6 Not done
==========

The 13 router violations have no ECO route on this database. Flat
timing at FF, the latency, four-state and multicycle checks were run
after the figures above were taken, and the README gives them. Run R2
did not start from a clean checkout: its partition and the top up to
global route are R1's and T22's, whose inputs matched these commits'
content. The first ``make checks`` after the sign-off run ran with the
default router thread count, so make found the route's stamp changed and
started the 20-pass route again; it was stopped before it wrote anything,
the stamp was written again with ``TOP_ROUTE_THREADS=11`` and the route
database was touched, but the route's log in the build folder is now
that of the stopped run.
