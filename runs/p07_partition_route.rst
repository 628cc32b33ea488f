.. ----------------------------------------------------------------------------
.. p07_partition_route.rst -- partition clock tree and routing, run P7
.. ----------------------------------------------------------------------------

===========================================
Partition Clock Tree and Routing, Run P7
===========================================

Run P7 took ``lkf_part`` from the synthesized netlist of run P5 (commit
``ab15772``, ``END_SLOTS`` 1) through placement, clock tree and routing
with ``THREADS=8``. It changed the placement, added the clock-tree, route,
GDS and view stages, and decided the order of the stages in the middle band.

1 Congestion at placement
=========================

The congestion estimate of P5 gave 1,522 overflow on 1,259 gcell edges,
1,479 of it horizontal. It lay in a column of gcells from x = 70 um to
110 um over the whole height, over the SRAM rows as well as the middle band.
Over an SRAM only M6 runs east to west, and a third of its tracks are
reserved. The nets named in the report were mostly ``bank_read_data``.
Full global routing of P5 did not converge: with an adjustment of 0.25 it
was still in its 13th extra iteration after 25 minutes, and with 0.10 in
its 10th, and both runs were stopped.

The median x of each unit's registers in P5 showed the cause. The return
crossbar (26.6 um) and the scatter (30.0 um) had been placed in the west end
beside the decoder, so all 512 read-data bits ran west over the SRAM rows,
and the 416-bit lane pipeline ran east again to the match engines.

The placement now seeds the registers of each stage in the region that the
floorplan gives it: V0 to M4 in the west end, M5, A6 and R8 in the middle
band, F9 to B13 in the east end. They are held there for the initial
placement, which places the logic between them, and are free for the main
placement. The estimate then fell to 7 overflow on 6 gcell edges, and full
global routing finished with none.

The following table compares the placements.

============================================ ====================== ==================
Figure                                       P5                     P7
============================================ ====================== ==================
Placed WNS at SS (ps)                        -1.8                   -2.5
Placed TNS at SS (ps)                        -10.6                  -6.1
Congestion estimate, 5 rip-up rounds         1,522 on 1,259 edges   7 on 6 edges
Full global route                            not converged          0 overflow
Median x of ``u_return`` registers (um)      26.6                   47.7
Median x of ``u_scatter`` registers (um)     30.0                   81.8
============================================ ====================== ==================

2 Clock tree
============

The tree uses BUFx4, BUFx8 and BUFx12 in LVT on M5 wire, with the SRAM
clock pins taken off the net and hung afterwards on the nearest ungated
leaf (10 to 31 um from its driver). The tree builder's dummy loads stopped
it with ``CTS-0118``, so they are off. ``-balance_levels`` changed nothing.
After the tree and repair at placement parasitics:

.. code-block:: text

   corner SS   setup -15.8 ps   hold 6.2 ps   setup skew 235.5 ps
   corner FF   setup 179.5 ps   hold 3.0 ps   setup skew 150.9 ps
   [INFO RSZ-0032] Inserted 3027 hold buffers.
   SLVT cells: 0 of 58324 (0.0%)

The reported skew lies between a register at 358.9 ps and a clock gate's
clock pin at 153.5 ps. It shows in the clock-gate enables, where the worst
setup path ends.

3 Global route
==============

Global routing with an adjustment of 0.25 on M2 to M6 used 39% of the
derated resources with no overflow (M2 53%, M3 51%, M4 33%, M5 25%, M6 26%).
Repair on the routed parasitics gave:

.. code-block:: text

   before repair   setup -151.4 ps   hold -92.4 ps
   corner SS       setup   -7.3 ps   hold  -0.9 ps
   corner FF       setup  243.6 ps   hold -55.5 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold misses are shift paths into ``u_suffix.p10_cp[336]`` to ``[342]``.
Their leaf buffer ``clkbuf_leaf_61_u_suffix.p10_clk`` sits at y = 46 um,
64 um from its parent in the north channel, and takes 129 ps at FF on the
routed estimate, so these flops are clocked late.

4 Detailed route
================

The first detailed route left 37,526 violations after its first pass
(14,748 of them end-of-line keep-outs on M2) and was stopped by the stage's
one-hour limit during its second pass. The detailed route now has a limit of
five hours. An adjustment of 0.55 on M2 and 0.40 on M3 was tried to move
wiring off M2, but the global route was still in its 29th extra iteration
after 20 minutes and was stopped, because M2 is one of only three layers
that run east to west.
