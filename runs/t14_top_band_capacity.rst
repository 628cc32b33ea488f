.. ----------------------------------------------------------------------------
.. t14_top_band_capacity.rst -- north band capacity and channel rows, run T14
.. ----------------------------------------------------------------------------

===================================================
North Band Capacity and Edge Channel Rows, Run T14
===================================================

Run T14 traced the overflow that run T13 left in the north band to the
band's horizontal capacity, and the channel inputs' hold miss to the edge
channels without rows. It then ran the top again from the floorplan
(``make top-cts`` and ``make top-global-route``, ``THREADS=6``, the
``PART_DB`` of T13) with rows in the edge channels, the band's gated clock
branches without the non-default rule and new global-route layer
adjustments.

1 Where the overflow lies
=========================

A scratch global route of T13's tree (pin access first, M2 to M7 at 0.25,
five extra iterations, every clock rule taken off) gave the same picture as
in T13:

.. code-block:: text

   M2             1008258        197713           19.61%             5 /  1 / 1031
   M4              946091        180168           19.04%             4 /  0 / 1442
   M6             1081804         80472            7.44%             4 /  1 / 1886
   M7             1676141         45723            2.73%             1 /  2 / 2127
   Total          6899959       1186655           17.20%            16 /  9 / 6685

Its congestion report lists 5,237 gcells (0.57 um square). The following
table gives their overflow by region.

============================================ ========= ========
Region                                       Gcells    Overflow
============================================ ========= ========
North band, x 120 to 240 um                  1,482     2,286
Top of ``u_part0`` and ``u_part4``           3,746     4,363
Spine                                        9         17
============================================ ========= ========

Of the overflow over the partitions, 3,788 lies in gcells without any
capacity on the overflowed layers. These are band nets pushed off the band
into the partitions' blocked layers, mostly at x 120 to 200 um. Within the
partitions' outline only M7 and the reserved M6 bands are free.

2 Demand against capacity
=========================

The band is 19.902 um high. Its horizontal layers give about 22 tracks in
each 0.57 um gcell at an adjustment of 0.25 (M2 six tracks a row, M4 at
0.048 um, M6 at 0.064 um less the supply straps), so about 770 tracks cross
the band. The nets with a pin in the band that span a vertical cut at x
give at least one horizontal crossing each:

============ ========== =================== =======
Cut x (um)   Band only  Band to spine/parts Total
============ ========== =================== =======
100          445        3                   448
140          652        49                  701
160          576        139                 715
180          439        320                 759
200          143        214                 357
220          300        337                 637
============ ========== =================== =======

Between x 140 and 180 um the bounding boxes alone ask for 700 to 760
tracks, before any Steiner branch, local net or detour, against about 770.
These nets are the register file's (246 at x 160), the load broadcast's
(153), the merge's (66) and the result bits (63), with the register file's
and the broadcast's shared nets and 29 gated clock branches. The register
file and the broadcast span x 60 to 300 um at 50 to 68% of the band's rows.
Scan links are not the cause: the median hop from a flop's output to the
next scan input is 1.0 um, and at most 14 nets cross a cut only for their
scan input.

The band was not short of resource as a whole. M4 carried 19% and M6 7%
of their derated resources, so the flat 0.25 held back capacity where the
band needed it. The 910 clock nets with the tree's non-default rule (double
spacing) cost the rest: 587 of them have every pin in the band.

3 Trials at global route
========================

The following table gives the scratch routes of T13's tree (five extra
iterations, same pin access), each judged at global route only.

========================================== ============== ========= ========
Adjustments M2 M3 M4 M5 M6 M7              Clock rules    Overflow  Time
========================================== ============== ========= ========
0.25 everywhere (T13's)                    off            6,685     2 min
0.25 0.25 0.10 0.25 0.00 0.25              off            682       1.5 min
0.25 0.25 0.05 0.25 0.00 0.10              off            318       1.5 min
0.20 0.20 0.05 0.20 0.00 0.10              off            206       1 min
0.20 0.20 0.05 0.20 0.00 0.10              kept           213       21 min
0.25 everywhere, CUGR router               off            36,145    2 min
========================================== ============== ========= ========

With M4 at 0.05 and M6 at 0 the band holds about 27 tracks a gcell, about
930 over its height. With the clock rules kept the router took the rule off
48 nets one at a time, each time starting its iterations again, and took
20 times as long for the same result. What overflow remains lies on single
nets where the band meets the top of ``u_part0``, at x 120 to 180 um.

The stage takes the third setting, which keeps 0.25 on the layers that
carry the cells' pin access (M2, M3 and M5), and takes the rule off the
clock nets whose pins all lie in the band. The die outline stays as frozen:
with these adjustments the band carries its nets.

4 Channel input hold
====================

Hold after T13's tree ended at -29.1 ps (SS) and -10.8 ps (FF) on the
channel inputs. The path has no cell, so only a delay on the net can mend
it, and the budget (a minimum input delay of 0, Halibut-LKF Design
Specification, section 9.2) may not rise:

.. code-block:: text

   673.1  673.1   clock network delay (propagated)
     0.0  673.1 v input external delay
     2.3  675.4 v ch1_tdata[107] (in)
   536.1  536.1   clock network delay (propagated)
   160.4  704.4   library hold time
          -29.1   slack (VIOLATED)

The channel nets cross the 4 um edge channel, which had no rows, and a
delay cell legalized in the spine had cost 450 ps of setup on its net, so
the repair left them alone. The floorplan now lays rows in
both edge channels, 35 sites wide from the die edge to the partitions' halo,
with end caps and the top's rails and straps. A placement blockage keeps
them free of logic until hold repair after the tree, which then puts the
channel nets' delay cells there.

The global placer counts such a blockage as fixed area inside each spine
fence (utilization -8.2%) and diverged (GPL-0305). The place stage lifts
the blockage for global placement only. The blockage first covered the end
caps, which the placement check then read as cells off their rows
(8,648, DPL-0004), so it now leaves them out.

5 Global route
==============

The global-route stage of T14 (``make top-global-route``, the adjustments
of section 3 and 545 band clock nets without the non-default rule) reached
zero overflow after four extra iterations, in 1 min 49 s:

.. code-block:: text

   M2              997946        170581           17.09%             0 /  0 /  0
   M4             1157506        163139           14.09%             0 /  0 /  0
   M6             1537312         76779            4.99%             0 /  0 /  0
   Total          8022621       1079996           13.46%             0 /  0 /  0

Setup at SS on the global-route parasitics was -173.0 ps before the
stage's repair and -75.4 ps after it (388 endpoints, 357 cells resized);
hold was +16.8 ps at SS and -1.5 ps at FF after one hold buffer (129
endpoints found, RSZ-0064). The following table compares T13 and T14.

=============================================== ============== ==============
Figure                                          T13            T14
=============================================== ============== ==============
Global-route overflow                           6,419          0
Hold after the tree, SS (ps)                    -29.1          +9.5
Setup after global-route repair, SS (ps)        not reached    -75.4
Hold after global-route repair, FF (ps)         not reached    -1.5
=============================================== ============== ==============

6 Not run
=========

Detailed route, fill, the final database, the GDS, ``top-timing``, the
clock check, flat timing, scan shift of the routed top and the full
``signoff run`` were not run. The setup miss after global route was not
traced.
