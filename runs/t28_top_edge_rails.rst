.. ----------------------------------------------------------------------------
.. t28_top_edge_rails.rst -- top on the routed partition's views, T28
.. ----------------------------------------------------------------------------

==============================================================
Top on the Routed Partition's Views, with the Band's Rails, T28
==============================================================

1 Run
=====

Run T28 laid the top out again from synthesis, on the views of P16's
final partition database (as ``make signoff`` does), with the flow of
``8717447``. Against T27 (``6b4880b``) that commit changes three things:

* the partitions' macro-grid halo in ``flow/top/pdn.tcl`` falls from 2 um
  to 1 um, so that the band's M5 straps reach its bottom rail, 2.03 um
  above the north partitions;
* the north pins keep 0.24 um from every M5 supply strap's centre line
  (``flow/top/floorplan.tcl``), since pdngen stops a strap one rail short
  of the die's top edge wherever a pin stands within about 0.17 um of it;
  and scan_in[0] to scan_in[7], whose chains all enter at u_part0, move
  from the east end of the north edge to the east end of the west outer
  group;
* the slew repair of the tree and global-route stages runs with the scan
  enable's case analysis lifted, so that the clock-gate clones' test
  enables are buffered.

It ran in a separate checkout and build folder, beside B0's routes, with
copies of P16's final database, GDS and views:

.. code-block:: text

   make top-pdn THREADS=6 PART_DB=build/lkf_part/final.odb -o build/lkf_part/final.odb
   make top-global-route THREADS=6 PART_DB=build/lkf_part/final.odb -o build/lkf_part/final.odb
   make top-route THREADS=6 TOP_ROUTE_THREADS=7 PART_DB=build/lkf_part/final.odb \
        -o build/lkf_part/final.odb -o build/lkf_top/global_route.odb
   make top-gds THREADS=6 PART_DB=build/lkf_part/final.odb -o build/lkf_part/final.odb \
        -o build/lkf_part/final.gds -o build/lkf_top/route.odb -o build/lkf_top/global_route.odb
   make top-views (the same, and -o build/lkf_top/final.odb)

The first floorplan (T28a) had the scan inputs still on the east end of
the edge. Its tree stage read -75.5 ps of setup at SS, worst from
``scan_in[7]`` into ``u_part0/scan_in[7]`` (-17.1 ps for scan_in[2]): on
the final partition's views the path from the port, 150 um east of
u_part0's spine edge, no longer fits the 517.5 ps that the port's budget
leaves. The scan inputs were moved and the top laid out again from the
floorplan (T28b, the run below).

2 Grid
======

The pdn stage now logs the band's M5 straps by their ends. All 70 band
straps of each net run from the band's bottom rail (VDD from 592.627 um,
VSS from 592.897 um) to its top rail (VDD 620.753 um, VSS 620.483 um).
In T27 the VDD straps began at 593.167 um, one rail above the bottom one,
and 25 VDD and 26 VSS straps stopped one rail below the top. The result
blocks of the north edge now span 149.916 to 264.348 um.

The own IR check on T28's global-route database (``make check-ir-top
CORNER=TT TOP_DB=build/lkf_top/global_route.odb``, THREADS=1) passed:
VDD 0.63% and VSS 0.61% of 0.70 V at 717.0 mW, 1.25% and 1.27% with the
partition's own drop (limit 2.5%); T27's final database read VDD 8.39%
and VSS 7.16%.

3 Tree and global route
=======================

=========================== ============= =============
Figure                      T27           T28
=========================== ============= =============
Setup after the tree, SS    -17.9 ps      -28.2 ps
Hold after the tree         +10.1 ps      +10.0 ps
Hold buffers in the tree    46            793
Spine balance, tree stage   -23.3..+14.7  -48.9..+8.7 ps
Wire after the stage (um)   752,673       756,707
Setup after the stage, SS   -50.2 ps      -104.4 ps
Hold after the stage, FF    -10.8 ps      -8.1 ps
Hold buffers in the stage   1,714         654
=========================== ============= =============

Both global routes end with zero overflow. The top's registers arrive at
733.5 ps at SS after T28's tree (T28a: 884.3 ps), the partitions' clock
pins at 409.6 to 410.0 ps.

The worst setup path after the global-route stage runs inside the register
file, from ``u_reg_file.read_range[0]`` through seven buffers to
``u_reg_file.range_value[6]`` (-104.4 ps; TNS -5,817.0 ps at SS). It is a
one-cycle path: the read selects load at the end of the decode cycle and
the value registers at the end of the next. Its launch clock arrives
118.4 ps after its capture clock. The register file's other read paths
follow (read_count, read_field), then the channels' ``tlast`` inputs into
the partitions' ``value_tlast`` at -14 to -21 ps, whose nets the flow
holds.

4 Detailed route
================

The detailed route on M2 to M7 took 2 h 15 min on seven threads (peak
13.3 GB) beside B0's routes and left 1 violation after pass 20:

.. code-block:: text

   18,115  5,149  4,449  529  232  171  151  117  57  53  34
       19     15      4    4    4    2    3    1   1   1

The one left is M2 metal spacing at (205.029, 560.340) um between a pin
of ``u_bitmap_merge.g_buffer[2].data[48]`` and a clock net of that
buffer. 676,734 um of wire, 466,143 vias, no wire on M8, 0 antenna
violations (T27: 3 violations after 21 passes, 2 h 11 min on eight
threads).

5 Sign-off
==========

``signoff run signoff/lkf_top.toml -j 8 --record`` on T28's final top,
with P16's partition views, GDS and sign-off folder (93 min, beside B0's
routes):

.. code-block:: text

   SIGNOFF FAIL lkf_top (not signed off): 17 passed; failed: macros,
   routing, drc, lvs, slack, clocks; open: equiv, rtl, ir, electrical,
   levels

   fail setup/func/SS: -0.22549 ns, u_reg_file.read_range[0]/QN to
        u_reg_file.range_value[6]/D; 248 of 16260 endpoints miss
        (TT: -0.035541 ns, 8 endpoints)
   fail output_setup/func/SS: -0.035494 ns, u_result_out.res_tdata[88]
        to res_tdata[88]; 9 of 564 endpoints miss
   fail hold/func/FF: -0.020436 ns, ch2_tlast to u_part2/value_tlast;
        628 of 16205 endpoints miss (TT: -0.008098 ns, 37 endpoints)
   fail slew/func/SS: 564 pins over; worst
        u_bitmap_merge.g_buffer[4].g_entry[2].entry[2]/D 0.487 ns
        (TT 127, FF 150)
   fail clocks slew/func/TT: 137.94 ps, u_reg_file.increment[6]/CLK;
        2 of 6944 pins over
   fail rules/Short/M4, shorts: VSS to u_load_broadcast._2124_ on M4
        at 119.151 599.928 um (lvs: the same short)
   fail rule/M4.AUX.3: 2 at (119.15, 599.93); rule/M2.S.6: 75;
        rule/M3.S.6: 201
   fail drop/VDD: 1.5743 %, 11 mV at u_part3 (97.875, 76.744)
   fail drop/VSS: 1.0401 %, 7.28 mV at u_part3 (97.875, 78.744)
   fail macros (equiv, rtl): 56 of 1976 macro inputs differ, the
        partitions' scan_in pins
   power 544.45 mW; wire 676,734 um; 33,648 timed endpoints

The failures of macros and of routing's M3 spacing row were only
pending rows under which nothing fails any more: the partition LEF now
matches (the top was laid out on the final partition's views) and T27's
M3 spacing marker is gone. Both rows are removed.

Against T27 the band's rails no longer drop: sign-off's worst VDD node
moves from the band's bottom rail (4.90%) to the middle of u_part3's M6
pin straps (1.57%), where its model draws the partition's whole current.
Output setup improves from -73.4 to -35.5 ps and data slew from 695 to
564 pins at SS (the clock-gate clones' test enables no longer appear).
Setup worsens from -95.8 to -225.5 ps at SS and misses at TT too; the
global route had read -104.4 ps on the same path. Hold at FF stays on
the channel inputs (-20.4 ps against -25.6 ps, 628 endpoints against
248), so the tree's views were not its cause. The router left a short
that its own last count did not show, so LVS, clean on T27, fails on
T28. Of the M3.S.6 markers one lies outside the partitions, in the north
band at (322.83, 600.42) um (the windows' marker files read against the
partitions' placement); the M2.S.6 markers all lie inside them.

6 Own checks
============

One make a target on T28's final top and P16's final partition
(``THREADS=2``):

============================ ========================================
Check                        Result
============================ ========================================
check-scan-top               PASS, 9 chains, 80,264 flops
check-cells-top              PASS
check-utilization-top        PASS, 86.12%
check-ir-top (TT)            PASS, VDD 0.61%, VSS 0.61% (T27: FAIL,
                             8.39% and 7.16%)
check-clocks-top SS          FAIL, 1,360 spine registers early, worst
                             u_spine6.conflict -140.2 ps (T27: -133.1)
check-clocks-top FF          FAIL, 1,119 registers, worst -96.6 ps
                             (T27: -86.2)
check-flat-timing SS         FAIL, setup top_internal -225.5 ps (as
                             the views), top_to_partition -87.2 ps
                             flat against +50.0 ps in the views,
                             partition_internal -57.1 ps; hold passes
check-flat-timing FF         FAIL, hold top_to_partition -19.5 ps
                             (views -20.5 ps), top_internal -7.7 ps,
                             partition_internal -7.0 ps; setup passes
============================ ========================================

The flat setup miss into the partitions at SS runs from
``u_spine3.send_data[20]`` to ``u_part4/u_suffix.open_match[8]/SI``, a
scan input in func mode, which the views time at +50.0 ps.

The spine balance fails as on T27. The tree stage balanced the spine
against the partitions' clock pins at 409.6 to 410.0 ps and the view's
mean register arrival of 339.1 ps. After the route the pins come at
440.8 to 453.0 ps, and the partition's own sign-off puts its mean at
369.6 ps, so the port registers sit 60 to 75 ps later than the tree's
target. Building on the final views did not remove the gap, which lies
between the tree's estimates and the routed, extracted clock.

7 Pending rows
==============

The top's rows in ``signoff/pending`` are keyed to T28's report. A run
of the changed checks with the new rows (``signoff run
signoff/lkf_top.toml --only
macros,routing,lvs,slack,clocks,electrical,equiv,rtl,ir -j 6 --out
build/signoff/lkf_top_confirm``, 35 min) gave macros PASS and every
other one OPEN. DRC was not run again (93 min with the rest); its new row
for M4.AUX.3 is unconfirmed.
