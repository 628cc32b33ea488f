.. ----------------------------------------------------------------------------
.. t13_top_snap_route.rst -- top at density 0.50 with cells snapped, run T13
.. ----------------------------------------------------------------------------

==============================================
Top at Density 0.50 with Cells Snapped, Run T13
==============================================

Run T13 continued run T12 from its placement (``make top-cts THREADS=6``,
same ``PART_DB``, M6 bands opened, density 0.50) with the resize stage that
first moves off-row cells onto the rows, then ran the global-route stage
with ``make top-global-route``.

1 Resize
========

The resize stage moved 4,591 cells onto the spine's and the band's rows
before its first legalization, which then moved no cell more than 20.6 um.
The whole stage took 561 seconds (1,090 in T8). Its second legalization,
of the cells that the second repair added, moved one cell 100.8 um, and
setup ended at -43.6 ps (TNS -577.4 ps), from ``u_spine7.send_data[44]``
into ``u_bitmap_merge.g_buffer[7].data[44]``.

2 Tree
======

The tree stage cut back 428 gated branches, moved no late leaf and trimmed
48 leaf stages after legalization:

.. code-block:: text

   leaves: 531, target 727.6 ps at SS, 481 delayed with 995 buffers
   leaf stages taken out again: 48; leaf arrivals at SS after balance: 710.2 to 739.6 ps

Every spine register now lies within 30 ps of its partition's arrival at
both corners, -21.1..+4.2 ps at SS and -8.0..+23.0 ps at FF. Setup after
the stage is -55.4 ps (TNS -3,142.8 ps), from the merge buffers' state
registers into the merge entries' gate enables, which the spread placement
lengthened. Hold ends at -29.1 ps on the channel inputs.

3 Congestion
============

A scratch global route of T13's tree, set up as in run T10 (five extra
iterations, the clock nets' non-default rules removed), left 6,419
overflow against 42,083 on T10's tree:

.. code-block:: text

   M2             1008258        195773           19.42%             4 /  1 / 971
   M4              946091        180824           19.11%             4 /  0 / 1604
   M6             1081804         80503            7.44%             4 /  0 / 1663
   M7             1676141         45113            2.69%             1 /  3 / 1956
   Total          6899959       1184837           17.17%            14 /  9 / 6419

The congestion report lists 4,987 gcells with 6,404 overflow between them:
2,394 in the north band and 3,985 over the partitions just below it, most
of it from x 100 to 200 um, west of the spine's top, and 25 in the spine.

The global-route stage itself (``make top-global-route``, 30 extra
iterations with the non-default rules kept) found overflow after its first
pass, ran its 30 iterations in about 27 minutes, then took the rule off
one gated-clock root net in the north band and began a second round:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_reg_file.g_pattern\[13\].suffix_clk
   [INFO GRT-0102] Start extra iteration 1/30

It was stopped there, after 36 minutes, to leave time for the records, so
the stage wrote no congestion table and no database. Where T8's stage took
the rule off 31 root nets after its first round, T13's took it off one.

5 Figures
=========

The following table compares the tree stage with runs T10 and T6 (SS
unless named, placement parasitics).

=============================================== ============== ============== ==============
Figure                                          T6             T10            T13
=============================================== ============== ============== ==============
Placement density                               0.60           0.60           0.50
Setup after resize (ps)                         +0.5 (T5)      -6.9 (T8)      -43.6
Setup after the tree (ps)                       -120.4         -22.5          -55.4
Setup TNS after the tree (ps)                   -37,725.6      -105.3         -3,142.8
Hold after the tree (ps)                        -31.7          -27.4          -29.1
Spine registers against partitions, SS (ps)     -17.5..+13.4   -45.8..+3.6    -21.1..+4.2
Spine registers against partitions, FF (ps)     -15.7..+18.9   -13.1..+20.4   -8.0..+23.0
Scratch global route overflow                   not routed     42,083         6,419
Standard cells                                  30,188         30,392         31,136
=============================================== ============== ============== ==============

Not run: detailed route, fill, the final database, the GDS, the layout
picture, ``top-timing``, the clock check on T13, flat timing, scan shift
of the routed top and the full ``signoff run``.
