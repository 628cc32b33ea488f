.. ----------------------------------------------------------------------------
.. t27_top_route_clean_build.rst -- top of the mended RTL, routed, T27
.. ----------------------------------------------------------------------------

=======================================
Top of the Mended RTL Routed, Run T27
=======================================

1 Run
=====

Run T27 built the top of the mended RTL from synthesis in an empty build
folder, beside the partition's run P16, with the flow of ``6b4880b``
(the top flow as in run T26):

.. code-block:: text

   make top-synth THREADS=8
   make top-global-route THREADS=8 PART_DB=build/lkf_part/cts.odb \
        -o build/lkf_part/cts.odb
   make top-route THREADS=8 TOP_ROUTE_THREADS=8 PART_DB=build/lkf_part/cts.odb \
        -o build/lkf_top/global_route.odb -o build/lkf_part/cts.odb
   make top-gds THREADS=8 PART_DB=build/lkf_part/final.odb \
        -o build/lkf_top/route.odb -o build/lkf_part/final.odb

The top's views came from P16's partition after its tree, one corner a
session (SS mean register arrival 329.2 ps, FF 200.1 ps), for every stage
from the floorplan to the route. The GDS merges P16's final partition
layout.

2 Tree and global route
=======================

T27 does not repeat T26 from the placement on, although the top flow and
RTL are the same. T26's top was placed in a build folder whose earlier
partition views are not recorded, T27's with the tree's views from the
start; the cause of the difference is not traced further.

=========================== ============= =============
Figure                      T26           T27
=========================== ============= =============
Setup after the tree, SS    -11.0 ps      -17.9 ps
Hold after the tree         +6.4 ps       +10.1 ps
Hold buffers in the tree    6             46
Spine balance, tree stage   -30.1..+12.2  -23.3..+14.7 ps
Rip-up rounds (two routes)  21            5 and 4
Wire after the stage (um)   769,603       752,673
Setup after the stage, SS   -25.7 ps      -50.2 ps
Hold after the stage, FF    -11.7 ps      -10.8 ps
Hold buffers in the stage   none          1,714
Stage time                  1,369 s       276 s
=========================== ============= =============

The worst setup path after the global-route stage runs inside the merge,
from ``u_bitmap_merge.g_buffer[1].valid`` to the enable of a clone of
buffer 1's entry clock gate (-50.2 ps), with the same register's fanout
into buffer 2's data next (-31.1 ps). The worst hold path at FF runs from
``u_part0/bitmap_data[48]`` into ``u_spine0.send_data[48]`` (-10.8 ps).
The stage's hold repair on the first route met its 20 ps margin at no
endpoint and put 1,714 buffers on the channel inputs into the partitions'
value ports (``u_part2/value_tdata[111]`` first); T26's first route left
them all above the margin.

3 Detailed route
================

The detailed route on M2 to M7 ran its passes 0 to 20 in 2 h 11 min on
eight threads (peak 17.7 GB) and left 3 violations. R2's route on M2 to
M8 left 13 after pass 19; T26's trial was stopped in pass 8.

======= ============ ============ ==============
Pass    T27          T26 (trial)  R2 (M2 to M8)
======= ============ ============ ==============
0       16,613       17,922       20,428
1       4,552        5,107        8,468
2       3,908        4,833        7,984
3       600          455          2,781
4       184          112          1,606
5       106          50           1,219
6       45           32           952
7       36           22           793
8       27           not ended    709
9       27                        616
10      9                         431
11      9                         209
12      1                         139
13      1                         133
14      1                         116
15      1                         88
16      1                         55
17      4                         69
18      3                         14
19      3                         13
20      3
======= ============ ============ ==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 675561 um.
   Total number of vias = 454465.

   violation type: Metal Spacing
     srcs: net:u_bitmap_merge._1128_ net:VSS
     bbox = (205.5450, 550.2430) - (205.5600, 550.2440) on Layer M3
   violation type: Metal Spacing
     srcs: net:VSS net:clknet_0_u_bitmap_merge.g_buffer\[6\].g_entry\[2\].entry_clk_clone1
     bbox = (205.6270, 551.8890) - (205.6550, 551.9160) on Layer M2
   violation type: Metal Spacing
     srcs: net:VSS net:clknet_0_u_bitmap_merge.g_buffer\[6\].g_entry\[2\].entry_clk_clone1
     bbox = (205.6320, 551.8890) - (205.7790, 551.9160) on Layer M2

All three are spacing to ``VSS`` in the spine beside ``u_part0``, none a
short. The route uses no layer above M7. The final stage (fill, 810,475
filler cells) took 16 s, and its picture is ``runs/lkf_top_route.png``.

4 Views and sign-off
====================

``make top-views`` (``THREADS=8``, with ``-o`` on both levels' final
databases and the partition's GDS) wrote the routed top's abstract (1,799
pins), its SPEF from one extraction and its Liberty at SS, FF and TT, one
corner a session with the partition's final views, on clock propagation
and the extracted parasitics. The A0 hand-off folder ``build/views/a0``
(GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of both modes of
both levels) was then filled by make from these files.

``signoff run signoff/lkf_top.toml -j 8 --record`` ran on the final top
beside the partition's sign-off (run P16), which started two minutes
earlier and ended eighteen minutes into the top's run. It took 65 min
(DRC alone 3,924 s on 530 of 2,646 windows) and gave SIGNOFF FAIL with 18
checks passing (lock, size, design, structure, crossings, placement,
coverage, bench, gatesim, grid, parasitics, corners, power, mutants,
constrained, exceptions, sdc, goals):

.. code-block:: text

   SIGNOFF FAIL lkf_top (not signed off): 18 passed; failed: macros,
   routing, drc, lvs, slack, clocks, levels; open: equiv, rtl, ir,
   electrical

   fail setup/func/SS: -0.095785 ns, u_reg_file.read_count[2]/QN to
        u_reg_file.count_value[5]/D; 262 of 16269 endpoints miss
   fail output_setup/func/SS: -0.07339 ns, u_result_out.res_tdata[104]
        to res_tdata[104]; 17 of 564 endpoints miss
   fail hold/func/FF: -0.025591 ns, ch2_tlast to u_part2/value_tlast;
        248 of 16214 endpoints miss (TT: -0.012346 ns, 9 endpoints)
   fail slew/func/SS: 695 pins over; worst
        u_result_out.u_spare_gate.u_icg_clone9/SE 0.776 ns (TT, FF: 310)
   fail lef/lkf_part: 10 differences from the LEF that the layout was
        made with: the obstructions on LVTN, LVTP, RVTN, RVTP, M1 and 5 more
   fail rules/Metal_Spacing/M3: 1, VSS and u_bitmap_merge._1128_ at
        205.553 550.244 um
   fail rule/M2.S.6: 75; rule/M3.S.6: 202
   fail drop/VDD: 4.8999 %, 34.3 mV at wire6789 (116.262, 592.65)
   fail macros (equiv, rtl): 56 of 1976 macro inputs differ, the
        partitions' scan_in pins
   fail lkf_part: no run of its own has judged this GDS

The route is LVS clean for the first time (R2: 3 shorts), port skew passes
at every corner (R2: 50.1 ps at TT, 54.1 ps at FF), and no net uses M8
(R2: 1,583). Against R2, setup improves from -140.7 to -95.8 ps and hold
at FF from -28.2 to -25.6 ps, while hold now misses at TT too (9
endpoints, all channel inputs). Of the 45 pending rows, 14 no longer
matched a miss (the LVS short, both port-skew rows, M8, the router's
violations of R2 and the M4 and M8 DRC rules), and three misses had no
row: hold at TT, the partition LEF and the levels check. The DRC markers
of M2.S.6 and M3.S.6 all lie inside the partitions' outlines (the
windows' marker files read against the placement of the eight
partitions), as in R2.

The levels check failed because the top's run read the partition's
sign-off folder when it started, while P16's run was still writing it;
power then counted the top's own cells alone (9.80 mW), and the IR
analysis drew that power. ``signoff run --only levels,power,ir -j 3
--record`` in a folder of its own, after P16's run had ended, counted
each partition with the 66.72 mW of its own run (see below).

The IR drop that the first run found is the top's own grid. Every node
below 0.693 V (1,982 of 858,017) lies on one rail, the north band's
bottom VDD rail at y 592.65 um, from x 23 to 380 um. The top's M5 straps
stop at y 593.167 um, where the partitions' 2 um grid halo ends (``u_part0``
and ``u_part4`` end at 590.616 um), so that rail reaches M5 only through 7
via stacks (read from the final database's special wiring). Whether
R2's layout had the same gap was not looked at. A top grid whose M5 straps reach the band's first
rail, or a band that starts one row higher, needs a new top layout.

With each partition counted at the 66.72 mW of its own run, power is
543.6 mW (written to ``runs/signoff.csv``), levels is OPEN (the
partition's OPEN), and the IR check reads 4.90% on VDD at the same band
rail node and 1.04% on VSS at ``u_part3`` (97.875, 78.744) um, the middle
of that partition's M6 pin straps, where the analysis draws a macro's
current (R2: 2.29%).

5 Pending rows
==============

The top's rows were keyed again to this run's misses: the 14 rows under
which nothing failed were removed, the rows for setup, output setup, hold
at FF, slew, the M3 spacing marker, both DRC rules and the two ``tool:``
rows of equivalence and RTL now quote T27, and rows were added for hold at
TT and the partition LEF. The IR row became two, VDD and VSS, neither a
``tool:`` row any more: VDD is the top's own grid, and on VSS the own
check that stood in for the tool's macro-pin model fails as well (section
6). The free rows ``top_hold`` and ``top_tree_setup``, whose
figures came from T13 to T16, were removed, since the keyed rows give the
routed top's misses, and ``top_route`` now quotes T27.

With the new rows, ``signoff run signoff/lkf_top.toml --only
macros,routing,lvs,slack,clocks,electrical,equiv,rtl,ir,levels,power -j 6``
in a folder of its own on the same databases gave PASS for LVS, clocks
and power and OPEN for the other eight, none FAIL (SIGNOFF PARTIAL, as
``--only`` gives). DRC was not run again (65 min); its only failing items
beyond the two keyed rules were the three rows since removed.

6 Own checks
============

The top's own checks ran one make a target on T27's final top, P16's
final partition and both levels' sign-off folders (``PART_DB`` and
``TOP_DB`` the final databases, ``THREADS=2``, with ``-o`` on both final
databases and GDS files), of ``6b4880b``:

.. code-block:: text

   PASS scan shift lkf_top: 9 chains, 80264 flops, at least 301 bits a
        chain, each chain shifted by its own clock (clk, reg_clk)
   PASS cells lkf_top: SLVT share lkf_top 0.00%, whole design 0.00%,
        standard-cell utilization 13.99%
   PASS utilization lkf_top: utilization 86.14% (no target at this level)
   FAIL ir lkf_top: VDD 8.39% is above the lkf_top share of 1.0%; VSS
        7.16% is above the lkf_top share of 1.0%; VDD 9.01% in both levels
        is above 2.5%; VSS 7.82% in both levels is above 2.5%
   FAIL clocks lkf_top SS: 1360 spine registers beyond 30 ps of their
        partition's mean arrival, worst u_spine6.part_cfg_addr[3]/CLK
        (u_part6) -133.1 ps
   FAIL clocks lkf_top FF: 1360 spine registers beyond 30 ps of their
        partition's mean arrival, worst u_spine2.send_data[0]/CLK
        (u_part2) -86.2 ps

The IR check's worst nodes lie on the north band's edge rails: VDD at
(132.813, 592.65) um on the bottom rail that the M5 straps do not reach,
VSS at ``output4407`` (182.439, 620.46) um on the top rail, which 49 of the
band's 71 VSS M5 straps reach and 22 stop 0.5 um short of. On R2 the same
check passed (0.69% and 0.64%), so the sign-off VSS row is no longer a
``tool:`` row: the top's grid misses on both rails.

The spine registers are early at both corners: the partitions' clock pins
arrive at 405.8 to 425.9 ps at SS, 29 to 49 ps later than at the tree
stage, and sign-off's partition mean of 369.6 ps lies 40.4 ps above the
tree view's 329.2 ps, which together move the partitions' port registers
to 775 to 796 ps, against spine registers balanced to about 706 ps.

The flat timing check (``make check-flat-timing CORNER=SS`` and ``FF``)
ran last, on the same netlists and sign-off parasitics:

.. code-block:: text

   corner SS, mode func
   class                    flat_setup view_setup  flat_hold  view_hold
   top_internal                  -95.8      -95.8       32.0       32.0
   top_to_partition             -136.5      -19.1       17.1       18.1
   partition_to_top              243.3      235.2       47.9       73.7
   partition_internal            -57.1          -       25.6          -

   corner FF, mode func
   top_internal                  149.1      175.3       -4.6       -4.6
   top_to_partition              146.5      235.3      -26.8      -25.7
   partition_to_top              403.8      373.6       14.4       25.7
   partition_internal            219.7          -       -7.0          -

Both corners fail. The flat setup miss into the partitions at SS
(``scan_in[7]`` into ``u_part0/u_value_in.column[5]/SI`` in func, -136.5
ps) is far beyond the views' -19.1 ps; the flat hold miss at FF runs from
``u_spine6.part_cfg_data[6]`` into ``u_part6``'s pattern registers.

7 Top ECO
=========

The top's ECO stage ran on T27's route as ``make top-eco-place
TOP_ECO_THREADS=2 THREADS=8 PART_DB=build/lkf_part/final.odb -o
build/lkf_top/route.odb -o build/lkf_part/final.odb -o
build/lkf_part/final.gds`` (271 s). On its own extraction of the route
it read setup -95.8 ps at SS (TNS -8,170.8 ps) and hold -39.9 ps at FF
(TNS -3,818.4 ps, worst at ``u_part2/value_tlast``); after its repair, with
the changed nets on estimates, setup -6.8 ps and hold -39.9 ps at FF (TNS
-416.8 ps), since the stage leaves the channel inputs' port nets as they
are. It added 507 cells, resized 73 and removed 8 (71 of them in the
north band), and left 1,225 nets to route again.

Its route (``make top-eco-route TOP_ECO_THREADS=8``, same ``-o`` options
and ``-o build/lkf_top/eco_placed.odb``) took those nets and the 2 nets
of the route's violations, held the other 33,401 nets as special wiring
with 60,699 patches, and counted these violations in its scratch
sessions:

======== ======== ================================================
Session  Nets     Violations after each iteration
======== ======== ================================================
1        1,227    2,197, 636, 433, 171, 94, 79, 78 (71 nets; 43 held
                  nets released)
2        1,270    790, 437, 373, 264, 212, 183, 165, 157, 156, 149,
                  116, 111, 86, 74, 68, 68, 45, 199, 127, 74, 66 (56
                  nets; 34 held nets released)
3        1,304    705, 471, 468, 339, 265, 246, 187, 172, 167, 154,
                  108, 98, 96, 92, 80, 79, 79, 606, then stopped
======== ======== ================================================

It was stopped in its third session, so it wrote no
``eco_route.odb``, and the final stage still reads the route.
