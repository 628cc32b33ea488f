.. ----------------------------------------------------------------------------
.. t10_top_leaf_trim_congestion.rst -- leaf trim and congestion, run T10
.. ----------------------------------------------------------------------------

=============================================
Leaf Trim and North Band Congestion, Run T10
=============================================

Run T10 repeated the tree stage of run T9 (``make top-cts THREADS=6``, same
placement) with a trim of the leaf balance after legalization. Its
database then served to read the congestion that run T8's global route had
not reported.

1 Leaf trim
===========

After legalization, a leaf more than 12 ps over the target loses its newest
stage, round by round, while it has one. T10 took 55 stages out again:

.. code-block:: text

   leaf stages taken out again: 55; leaf arrivals at SS after balance: 692.1 to 747.7 ps

The following table gives the stage's figures (SS unless named, placement
parasitics).

=============================================== ============== ==============
Figure                                          T9             T10
=============================================== ============== ==============
Setup after the stage (ps)                      -30.8          -22.5
Setup TNS after the stage (ps)                  -238.3         -105.3
Hold after the stage (ps)                       -26.9          -27.4
Leaf arrivals after balance, SS (ps)            692.1..818.3   692.1..747.7
Spine registers against partitions, SS (ps)     -45.8..+79.8   -45.8..+3.6
Spine registers against partitions, FF (ps)     -13.1..+58.3   -13.1..+20.4
Standard cells                                  30,509         30,392
=============================================== ============== ==============

No spine register is late any more, but at SS a few are up to 45.8 ps
(``u_part3``) and 36.4 ps (``u_part7``) early, beyond the 30 ps of review
row R11. The worst setup paths are ``scan_in[3]`` into ``u_part0``
(-22.5 ps) and ``u_load_broadcast.step`` into its ``cfg_data`` registers
(-15.2 ps). Hold still ends on the channel inputs (-27.4 ps).

2 Congestion
============

Global route was run on a copy of T10's database in a scratch session
(layers M2 to M7 at an adjustment of 0.25 as in the stage, congestion
allowed, five extra iterations, the clock nets' non-default rules removed
so that the router would not restart). It ended with 42,083 overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1008224        218547           21.68%             8 /  1 / 20783
   M3             1261283        485671           38.51%             1 /  9 / 7339
   M4              946091        191285           20.22%             8 /  0 / 8261
   M6              607084         75788           12.48%             6 /  0 / 3801
   Total          5315191       1255777           23.63%            24 / 17 / 42083

The congestion report lists 16,639 gcells with 29,290 overflow between
them. Of that, 9,620 lay in the north band and 19,514 over the partitions
just below it, where no layer but M7 is free, and 156 in the spine. The worst 20 um tiles lay at y 540 to 600 um and
x 120 to 260 um, around the top of the spine.

Two causes were found:

* The partition's abstract blocked all of M6, although the partition keeps
  a third of its M6 tracks free in 23 horizontal bands for the top's buses
  (Halibut-LKF Design Specification, section 5.1). Horizontal top wiring
  thus had only the north band, 19.9 um high.
* The placer had packed the band's logic into its middle. The cells of the
  band stood at 52 to 68% of the rows from x 80 to 300 um, with about 9,000
  pins in each 20 um stretch of the band, against 0.5 to 27% at its ends.

With the bands opened in a copy of the abstract and the same placement,
the scratch route still left 31,181 overflow, most of it again around the
top of the spine. The placement is therefore the main cause, and run T11
places the top at a target density of 0.35 instead of 0.60, with the
bands opened in ``part_lef.tcl``.

3 Clock check
=============

``make check-clocks LEVEL=top CORNER=SS ESTIMATE=1`` was run on a copy of
T10's database with the routed partition as ``PART_DB``. It reads every
partition clock pin at 507.5 to 507.7 ps, as the stage does, but takes the
partition's register arrival as 366.3 ps, from estimated parasitics and
the SDC's BUFx4 on ``clk``, where the view's session reads 226.5 ps on the
extraction of the routed partition:

.. code-block:: text

   PASS clocks lkf_part SS: port registers 326.7 to 413.0 ps after clk, all registers 366.3 ps on average (plan about 250 ps)
   FAIL clocks lkf_top SS: 1360 spine registers beyond 30 ps of their partition's mean arrival, worst u_spine3.send_valid$_SDFF_PN0_/CLK (u_part3) -185.6 ps

Against the check's partition arrival, every spine register is 136 to
186 ps early. The check and the view session still disagree on the
partition's own arrival, as in run T6 (then by 44.9 ps), now by 139.8 ps.
The FF run of the check was not made.

Not run: the global-route stage on this database, detailed route.
