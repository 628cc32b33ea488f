.. ----------------------------------------------------------------------------
.. t12_top_density_050.rst -- top placed at density 0.50, run T12
.. ----------------------------------------------------------------------------

=====================================
Top Placed at Density 0.50, Run T12
=====================================

Run T12 repeated run T11 (``make top-cts THREADS=6``, same ``PART_DB``,
the M6 bands opened) with global placement at a target density of 0.50.

1 Placement and first repair
============================

The first ``repair_design`` inserted 1,449 buffers in 548 nets (1,320 at
0.60, 2,325 at 0.35), and the first setup repair recovered what the spread
cost:

.. code-block:: text

       0* | ... | -451.186 |    -6313.9 |   -54921.9 |    648 | u_load_broadcast.cfg_data\[30\]/D
    final | ... |   -2.313 |       -2.3 |       -2.3 |      1 | u_load_broadcast.cfg_data\[17\]/D

The placer stops at an overflow of 0.30 and left 2,401 cells off the rows,
50 of them more than 100 um from a row: 1,534 over the first row of
partitions just below the north band, 398 in the 2 um halo between the
band's rows and those partitions, 174 in the spine's halo and 294 further
down. By unit they are:

========================= ================ ==============
Unit                      Half of the die  Cells off rows
========================= ================ ==============
``u_bitmap_merge``        east             804
``u_load_broadcast``      west             253
``u_reg_file``            west             213
``u_bitmap_merge``        west             157
``u_result_out``          west             147
``u_result_out``          east             96
========================= ================ ==============

2 Legalization
==============

The resize stage legalizes with a reach of 200 um, since cells also land
over the channels. A scratch legalization of the stitched placement with a
reach of 20 um left 110 cells unplaced (DPL-0036). With 200 um the stage's
first legalization had not ended after 41 minutes, where the whole resize
stage of run T8, at 0.60, took 18 minutes, and the run was stopped.

The resize stage now first moves every cell that lies outside the spine's
and the band's rows to the nearest point of them. On the same stitched
placement the legalization then took 32 seconds:

.. code-block:: text

   max displacement           16.1 u
   legalized HPWL         555820.0 u
   delta HPWL                    1 %

Run T13 takes this into the flow.

3 Sign-off subset
=================

The checks that need no layout were run on the committed RTL and the
synthesized netlist with ``signoff run signoff/lkf_top.toml --only
lock,design,bench,coverage,mutants,size,structure -j 2``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        13 of 13 items passed, 702 s
   PASS  coverage     3 of 3 items passed, 829 s
   PASS  mutants      2 of 2 items passed, 2006 s
   ERROR structure    0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/lkf_top/final.odb

Mutants left the three survivors known from run B2. ``structure`` needs
the final database, which does not exist.

Not run: the tree, global route, detailed route, fill, the final database,
the GDS, ``top-timing`` and the full ``signoff run`` of the top.
