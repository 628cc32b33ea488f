.. ----------------------------------------------------------------------------
.. t05_top_placement.rst -- top placement passing its checks, run T5
.. ----------------------------------------------------------------------------

=================================
Top Placement Legalized, Run T5
=================================

Run T5 placed ``lkf_top`` with ``make top-place THREADS=4`` from the tree
of commit ``670e1ac``. Make rebuilt the partition's placement and views at
``THREADS=4`` from the same tree, so the views have ideal clocks and
placement parasitics, as in run T4. The stage wrote ``placed.odb``, the
placement check passed, and setup at SS ended at +0.5 ps.

1 Cause
=======

Run T4 stopped in the placement check after legalization:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (40).
   [ERROR DPL-0033] detailed placement checks failed.

A session that repeated T4's repair on a copy of T4's scan-stitched
database and then legalized it reproduced the refusal with eight cells,
all of them spine-unit cells in their own fence:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (8).
    u_spine2._559_
    u_spine2._607_
    u_spine2._733_
    u_spine3._616_
    u_spine5._618_
    u_spine6._617_
    u_spine6._620_
    u_spine7._617_

None of them lies outside its fence. Each sits in the highest row that
fits wholly inside the fence, with its top edge 0.07 to 0.26 um below the
fence's top edge. The check tests a cell against its region through the
row index of the cell, which it takes as the cell's height above the core
edge divided by the row height, and then looks that index up in the
legalizer's table of rows. The top's core started at the die edge (y = 0),
while the lowest row is at 0.27 um, so every index read one row too high.
For a cell in the top row of a fence, the row above crosses the fence edge,
and the check refuses it. The legalizer itself places by the table and was
right.

The same legalized placement passed the check once the core's lower edge
was moved to the lowest row, with nothing else changed. The floorplan now
starts the core there. The die, the rows, the partitions, the fences and
the pins are unchanged, and the floorplan check still passes.

2 Legalization
==============

With the check passing, the first legalization showed what it costs.
Global placement stops at an overflow of 0.30 and leaves cells over the
partitions and in the channels, which have no rows. The legalizer also
keeps every cell outside a group out of the fences, which are only 5%
full (364 cells, 74 um2 in 1,415 um2 each), so the spine's free rows are
the 6 um strip down its middle. In the diagnosis session, 2,164 cells moved
more than 10 um, most of them from over a partition into the spine or the
north band. Setup fell from +0.4 ps to -114.5 ps:

.. code-block:: text

   max displacement          142.4 u
       0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -114.461 | -140.1 | -179.6 | 11 | u_result_out.res_tdata\[89\]/D
    final |  3 | 17 |  1 | 0 | 1 | -0.0% |    0.466 |    0.0 |    0.0 |  0 | u_load_broadcast.cfg_data\[30\]/D

The resize stage therefore runs ``repair_design`` and ``repair_timing``
again on the legal places, which adds 175 buffers, and legalizes once
more. That second legalization moves cells 0.2 um on average and 71.4 um
at most. Setup at SS then ends at +0.5 ps with no negative slack.

3 Results
=========

The table below compares the two runs.

=========================================== ==================== ====================
Figure                                      T4                   T5
=========================================== ==================== ====================
Setup at SS after the first repair (ps)     +0.3                 +0.4
Setup at SS after the first legalization    not read             -114.5 ps
Setup at SS, placed (ps)                    not written          +0.5, TNS 0.0
Largest legalization move (um)              128.2                142.4, then 71.4
Placement check                             refused (DPL-0008)   passes
Floorplan check (``check-top-floorplan``)   not run              passes, no fence
                                                                 cell outside
Hold at SS, ideal clocks (ps)               not read             -9.9
Standard cells placed, without taps         not written          26,229 (136 ICG)
Top cells from synthesis                    24,302               24,302
=========================================== ==================== ====================

The worst placed paths are the configuration broadcast
(``u_load_broadcast.cfg_data[30]``, +0.5 ps) and the merge's head buffers
(+14.2 ps). Every spine unit keeps at least 98 ps.

Not run: the cell mix and scan checks on this database, and everything
after placement. Hold is left to the stages after the clock tree.
