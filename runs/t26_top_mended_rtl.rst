.. ----------------------------------------------------------------------------
.. t26_top_mended_rtl.rst -- top of the mended RTL to global route, T26
.. ----------------------------------------------------------------------------

=======================================
Top of the Mended RTL, Run T26
=======================================

1 Run
=====

The barrier mend changes the top (``lkf_spine`` carries ``sts_in_column``
in place of ``sts_held``), and the partition's new outline of 187.758 x
143.640 um moves every partition, the spine and the pins. Run T26 took the
top from synthesis with ``make top-global-route THREADS=8
PART_DB=build/lkf_part/cts.odb`` of ``fbd6d8f``, so its views came from
run P15's partition after the tree, one corner a session. The floorplan
follows from the partition as before:

.. code-block:: text

   partition width x height (um)    187.758 x 143.640
   spine width (um)                 30.024
   north band height (um)           30.114
   die width x height (um)          413.532 x 620.730

2 Tree and global route
=======================

The tree stage balanced the spine registers to within -30.1..+12.2 ps of
each partition's mean arrival (``cts_balance.rpt``, worst u_part6 at FF)
and ended at -11.0 ps setup and +6.4 ps hold after its repair, six hold
buffers. The global route on M2 to M7 reached zero overflow, and after the
stage's repairs and its second route, 21 rip-up rounds and 769,603 um. The
stage took 1,369 s. The following table compares it with T25E, the last
global route of the old RTL and outline with the same flow.

=========================== ============= =============
Figure                      T25E          T26
=========================== ============= =============
Rip-up rounds               not recorded  21
Wire (um)                   748,421       769,603
Setup after repair, SS      -69.0 ps      -25.7 ps
Hold after repair, FF       -6.7 ps       -11.7 ps
Hold buffers in the stage   884           none
=========================== ============= =============

The worst setup path runs inside the merge, from a buffer's ``closed``
flag to another buffer's data, and loses 88.6 ps to the clock alone:

.. code-block:: text

   911.3  911.3   clock network delay (propagated)
   0.0  911.3 ^ u_bitmap_merge.closed[5]/CLK (SDFHx1_ASAP7_75t_R)
   ...
   79.8 1699.2 ^ u_bitmap_merge._13201_/Y (OA21x2_ASAP7_75t_L)
   822.7 1760.2   clock network delay (propagated)
         -25.7   slack (VIOLATED)

The channel ``tvalid`` inputs, which led T25E, no longer lead: setup repair
ended on ``u_part4/value_tlast`` among 31 endpoints at -32.0 ps before
the second route. Hold repair found 1,957 endpoints and met its margin
with one resize and no buffer on the first route's parasitics; the
second route left -11.7 ps at FF.

3 Detailed route, a first look
==============================

R2's detailed route took 4 h 56 min on 11 threads, longer than this run
could keep the machine, so the route (``make build/lkf_top/route.odb
THREADS=8 TOP_ROUTE_THREADS=4 PART_DB=build/lkf_part/cts.odb -o
build/lkf_top/global_route.odb``) ran on four threads beside P15's route,
ECO and sign-off, only to see whether it converges on M2 to M7. It was
stopped in its ninth pass, when the session ended, and wrote no database.

======= ================ ======================
Pass    T26 (M2 to M7)   R2 (M2 to M8)
======= ================ ======================
0       17,922           20,428
1       5,107            8,468
2       4,833            7,984
3       455              2,781
4       112              1,606
5       50               1,219
6       32               952
7       22               793
8       not ended        709
======= ================ ======================

Pass 0 took 43 min, pass 1 59 min, pass 2 40 min, pass 3 22 min, pass 4 8
min and passes 5 to 7 4 to 8 min each on four threads, at a peak of 11.4
GB. The views of this run come from P15's tree, not its routed database,
so the tree's balance and the boundary hold must be judged again on the
routed partition's views, which re-time the top without rebuilding it.
