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

@TOP_RESULT@

4 Not done
==========

@NOT_DONE@
