.. ----------------------------------------------------------------------------
.. t09_top_nested_leaves.rst -- top tree with nested leaves, run T9
.. ----------------------------------------------------------------------------

=======================================
Top Tree with Nested Leaves, Run T9
=======================================

Run T9 repeated the tree stage of run T8 (``make top-cts THREADS=6``, same
``PART_DB`` and placement) with one change to the leaf balance.

1 Cause
=======

In T8 the spine registers of ``u_part7`` and ``u_part3`` ended up to 91 ps
late. A probe of T8's database showed why. ``clkbuf_3_0_0_clk_regs``, a
tree buffer near the south end of the spine, drives some registers
directly as well as further leaf buffers. It was therefore a leaf of its
own, and the balance put four stages ahead of it. Those stages delayed
every leaf below it, and each of those had already been given its own
stages from the arrivals before any stage was placed:

.. code-block:: text

     2.0  clkbuf_2_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    28.4  leaf_delay_5782/Y (BUFx4_ASAP7_75t_L)
    24.2  leaf_delay_6247/Y (BUFx4_ASAP7_75t_L)
    24.2  leaf_delay_6248/Y (BUFx4_ASAP7_75t_L)
    26.4  leaf_delay_6249/Y (BUFx4_ASAP7_75t_L)
    21.6  clkbuf_3_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    84.7  leaf_delay_5816/Y (BUFx4_ASAP7_75t_L)
    31.6  clkbuf_leaf_72_clk_regs/Y (BUFx8_ASAP7_75t_L)
   1701.0 ^ u_spine7.send_valid$_SDFF_PN0_/CLK

2 Fix
=====

A buffer leaf that also drives tree buffers or gates is now delayed on its
registers' pins alone, so the leaves below it keep their arrival.

3 Result
========

The spine registers of ``u_part7`` came back within -36.4..+6.7 ps at SS.
Those of ``u_part3`` stayed up to 79.8 ps late, from one leaf
(``clkbuf_leaf_74_clk_regs``, three registers) with six stages, the first
of them 49.9 ps after legalization against about 23 ps for the others. The
stage counts a leaf's stages from the step of its first one before
legalization, so this leaf overshot the target (729.2 ps) by 80 ps. Run
T10 trims such leaves after legalization.

The following table gives the stage's figures (SS unless named, placement
parasitics).

=============================================== ============== ==============
Figure                                          T8             T9
=============================================== ============== ==============
Setup after the stage (ps)                      -52.4          -30.8
Setup TNS after the stage (ps)                  -624.6         -238.3
Hold after the stage (ps)                       -26.6          -26.9
Leaf arrivals after balance, SS (ps)            713.4..828.6   692.1..818.3
Spine registers against partitions, SS (ps)     -25.1..+90.8   -45.8..+79.8
Spine registers against partitions, FF (ps)     -9.0..+76.5    -13.1..+58.3
=============================================== ============== ==============

The worst setup path is now ``scan_in[3]`` into ``u_part0`` (-30.8 ps), a
port budget of 420 ps into the partition's scan input. Hold still ends on
the channel inputs.

Not run: global route of this database.
