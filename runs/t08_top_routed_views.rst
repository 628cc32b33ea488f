.. ----------------------------------------------------------------------------
.. t08_top_routed_views.rst -- top on the routed partition's views, run T8
.. ----------------------------------------------------------------------------

===========================================
Top on the Routed Partition's Views, Run T8
===========================================

Run T8 took ``lkf_top`` from synthesis through the clock-tree stage with
``make top-cts THREADS=6``, ``PART_DB`` set to the routed partition of run
P10 (``part-snap/final.odb``, before its ECO) and ``PART_GDS`` to its GDS.
The thread count changed from 4 to 6, so every stage ran again, synthesis
included (24,302 cells, as in T4). Its global route was then started with
``make top-global-route`` and stopped.

1 Partition views
=================

The views were written from the routed database, one corner a session, on
OpenROAD's extraction (``rcx_patterns.rules``). Each session took 87 to 96
seconds. The following table compares them with the views of run T6, which
came from the partition after its tree with placement parasitics.

================================= ========= ========= =========
Figure (ps)                       SS        FF        TT
================================= ========= ========= =========
Mean register arrival, T6         321.3     195.4     not used
Mean register arrival, T8         226.5     132.6     166.4
Longest clock tree path, T8       269.8     158.0     197.7
================================= ========= ========= =========

The routed partition's clock arrives about 95 ps (SS) earlier than its
estimate. The top's register tree was therefore 153.9 ps (SS) and 99.0 ps
(FF) late against the partitions, and the stage put six BUFx4 stages ahead
of the trunk's root, which left 9.4 ps.

The physical stages now take the views as order-only inputs (see
``flow/top.mk``), and the extracted timing of the final database moved to
a stage of its own, ``make top-timing``. A later view with the same pins
and outline re-times the top there and in sign-off, without a new
placement.

2 Scan enable
=============

``scan_en`` is held by case analysis in ``func``, and ``repair_design``
leaves a constant net alone, so the port buffer of the resize stage drove
7,330 loads at global route in T7. The resize stage now releases the case
analysis for its first ``repair_design`` only. The enable became a tree of
125 buffers on 126 nets, 7,067 loads at most 79 to a net, and the global
router's largest net fell to 106 terminals:

.. code-block:: text

   [INFO GRT-0002] Maximum degree: 106

The resize stage inserted 1,320 buffers in 522 nets (1,119 in 495 before)
and ended at -6.9 ps (TNS -6.9 ps, placement parasitics), against +0.5 ps in
T5.

3 Clock tree
============

T6's worst paths came from two causes, each read from the paths of T6's
database:

* The core reset synchronizer's leaf (``clkbuf_leaf_80_clk_regs``) stood
  300 um from its tree buffer, behind three long-wire buffers, and clocked
  ``stage2`` at 910.4 ps against a mean of 693.0 ps. Its launch was late
  into every gate enable that the reset reaches, and its scan neighbour
  ``u_reg_file.decode`` took the hold miss of -31.7 ps.
* The clock pins of the register file's and the merge entries' gates sat
  100 to 125 ps ahead of their registers, the depth of the branch below
  each gate.

The stage now cuts the branch below every clock gate back to one buffer,
sized to BUFx12f (387 gates, 774 buffers removed), not only below the gates
that ``res_tready`` reaches. A leaf more than 12 ps over the balance target
moves onto the input net of the nearest earlier buffer leaf within 60 um,
and the buffers left without a load go. Four leaves moved, and two found no
earlier leaf in reach:

.. code-block:: text

   late leaf clkbuf_leaf_82_clk_regs (744.4 ps) has no earlier leaf within 60 um
   late leaf u_spine1.u_write_gate.u_icg_clone3 (766.5 ps) moved to the net of clkbuf_leaf_34_clk_regs, 16.0 um away
   leaves: 482, target 729.2 ps at SS, 456 delayed with 937 buffers
   leaf arrivals at SS after balance: 713.4 to 828.6 ps

The reset synchronizer left the worst paths. The new worst path started at
``u_spine7.send_valid``, clocked at 872.6 ps, into the merge entries' gates
(-52.4 ps). The spine registers of ``u_part7`` and ``u_part3`` ended up to
90.8 ps late, which run T9 traced to nested leaves.

4 Global route
==============

The global route of this database (``global_route.tcl`` with congestion
allowed and 30 extra iterations) found overflow after its first pass, ran
its 30 iterations, then took the non-default rule off 31 gated-clock root
nets in the north band and began a second round:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_reg_file.table_high_clk

It was stopped after about 35 minutes in that round, so no congestion
table was written. The congestion was read from a scratch session in run
T10.

5 Figures
=========

The following table compares the tree stage with run T6 (SS unless
named, placement parasitics).

=============================================== ============== ==============
Figure                                          T6             T8
=============================================== ============== ==============
Setup after the stage (ps)                      -120.4         -52.4
Setup TNS after the stage (ps)                  -37,725.6      -624.6
Hold after the stage (ps)                       -31.7          -26.6
Spine registers against partitions, SS (ps)     -17.5..+13.4   -25.1..+90.8
Spine registers against partitions, FF (ps)     -15.7..+18.9   -9.0..+76.5
Delay chain stages                              0              6
Standard cells                                  30,188         30,539
SLVT cells                                      0              0
=============================================== ============== ==============

The hold miss that remains is on the channel inputs (``ch2_tdata[107]``
into ``u_part2``, -26.6 ps at SS and -13.3 ps at FF), which the stage
leaves out of repair. The routed partition's view asks for 160.4 ps of
hold after its clock pin at SS, and the channel's minimum input delay of 0
at the mean arrival does not give it.

Not run: detailed route, the clock check, flat timing and sign-off.
