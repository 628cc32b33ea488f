.. ----------------------------------------------------------------------------
.. t11_top_band_density.rst -- M6 bands and placement density, run T11
.. ----------------------------------------------------------------------------

=============================================
M6 Bands and Placement Density, Run T11
=============================================

Run T11 took the two fixes of run T10 into ``make top-cts THREADS=6``
(same ``PART_DB``): the partition's abstract with its reserved M6 bands
opened, and global placement at a target density of 0.35 instead of 0.60.
The abstract changed, so the views and every stage from the floorplan ran
again. The run was stopped in the resize stage.

1 M6 bands
==========

``part_lef.tcl`` cuts the abstract's M6 blockage around the partition's own
M6 routing obstructions, which its floorplan places every 96 tracks:

.. code-block:: text

   M6 blockage cut to 24 pieces around 23 reserved bands

Each band is 2.048 um high, one every 6.144 um, and the partition's M6
supply straps lie between them. The global router's M6 resources rose from
607,084 to 1,081,804 (derated). The rest of the abstract is unchanged.

2 Placement at 0.35
===================

The band's cells spread over its whole length, at 26 to 31% of the rows
in every 20 um stretch and 3,200 to 5,000 pins each, against up to 68%
and 9,536 pins at 0.60. A scratch global route of the stitched placement,
before any repair, left no overflow in the north band. Its overflow lay
over the partitions on M7, from the nets that the resize and tree stages
buffer (``scan_en``, the gated clocks).

The placer also left 1,990 cells off the rows, 433 of them more than
100 um from any row, in the channels and over the die's edges. The resize
stage then found setup far worse than at 0.60 and could not recover it:

.. code-block:: text

       0* | ... | -801.137 |   -27101.6 |  -539286.5 |   2074 | u_load_broadcast.cfg_data\[53\]/D
    final | ... | -271.479 |   -19793.6 |  -201352.0 |   1800 | u_bitmap_merge.g_buffer\[6\].last/D

Its first legalization, which must bring the 1,990 cells onto rows within
200 um, had not ended after 25 minutes, and the run was stopped there.

3 Density 0.50
==============

A scratch placement of the same database at 0.50 (``THREADS=4``) put the
band's middle at 39 to 44% of the rows with 5,000 to 6,700 pins a stretch,
and left 2,431 cells off the rows but only 50 of them more than 100 um from
a row. A scratch global route of it, before any repair, left 97 overflow in
the north band and again its M7 overflow over the partitions. Run T12
places at 0.50.

4 Figures
=========

The following table compares the placements (placement parasitics, SS).

=============================================== ============== ============== ==============
Figure                                          0.60 (T8, T10) 0.35 (T11)     0.50 (scratch)
=============================================== ============== ============== ==============
Band rows used, middle stretches                52..68%        26..31%        39..44%
Pins per 20 um of band, most                    9,536          4,995          6,746
Cells more than 100 um from a row (placed)      not counted    433            50
Buffers from the first repair_design            1,320          2,325          not run
Setup after the first repair (ps)               +0.1           -271.5         not run
North band overflow, scratch route              9,620 (T10)    0              97
=============================================== ============== ============== ==============

The band figures at 0.60 were counted on T10's tree, the others after
placement. The first repair's setup at 0.60 is T8's.
Not run: the tree, global route and anything later on T11.
