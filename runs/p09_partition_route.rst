.. ----------------------------------------------------------------------------
.. p09_partition_route.rst -- partition tree, global and detailed route, run P9
.. ----------------------------------------------------------------------------

=====================================================
Partition Clock Tree and Routing, Run P9
=====================================================

Run P9 took the placed partition of run P8 (RTL of commit ``14db41b``,
placement unchanged) through the clock-tree, global-route and detailed-route
stages of commit ``5237253`` with ``make part-route THREADS=8``. Two trial
trees (P9a, P9b) came first from the same ``placed.odb``, and a third
stopped at its end on ``reset_path``, which OpenSTA does not have
(``unset_path_exceptions`` replaced it).

1 Clock-gate clones and the stall loop
======================================

Run P8 left the stall loop 12.2 ps short of its 160 ps reserve at the A6
clock gate after the tree. The tree builder puts every clock gate on one
macro-level tree and builds a branch of three to four levels below each
gate, so a gate's clock pin sits 190 to 225 ps ahead of its own registers.

The trials changed one thing at a time. The stall-loop report
(``flow/part/report_stall.tcl`` on ``cts.odb``) gave:

=================================================== ============ =========== =========== ==========
Figure                                              P8           P9a         P9b         P9
=================================================== ============ =========== =========== ==========
Gates split into clones of at most 24 registers     none         all 52      41 (not     41
                                                                             V0 to A6)
Stall-loop reserve and margins in repair            no           no          no          yes
Setup after repair, SS (ps)                         -32.7        -24.0       -16.4       -24.0
Hold after repair, SS / FF (ps)                     6.7 / 3.6    6.2 / -5.5  1.2 / -1.3  15.4 / 9.3
Hold buffers                                        1,509        1,005       851         5,414
Stall loop at the gates of V0 to A6 (ps)            147.8        119.1       115.5       208.7
Stall loop at the V0 registers (ps)                 192.9        144.6       223.1       263.6
M5 through the grants to the gather (ps)            97.4         45.7        79.6        79.7
=================================================== ============ =========== =========== ==========

Cloning every gate (P9a) made the loop worse: the stall then reached 19
clones of the A6 gate through two buffers of its own (106 ps), more than the
shallower branches gained. The gates of V0 to A6 therefore stay whole. P9b
still left 115.5 ps, and the path showed why:

.. code-block:: text

   65.4  767.2 v _48513_/Y (NOR2x1_ASAP7_75t_R)
  137.6  904.8 ^ _90074_/Y (INVx1_ASAP7_75t_R)
   16.3  921.1 ^ u_arbiter.u_a6_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  -92.1 1036.6   library setup time

A single INVx1 drove three gate enables with a 229 ps slew, and the gate's
setup time grew with it. The repair never touched it, because the path had
positive slack. The repair stages now hold the loop to the reserve as a
path delay of 777.5 ps from the M5 registers to the gates' enables
(``flow/part/stall_reserve.tcl``, a flow target that sign-off does not
carry), and P9 keeps 208.7 ps at the gates and 263.6 ps at V0.

2 SRAM clock pins
=================

A trial global route of P9b read hold misses of up to -42.3 ps at FF on
the SRAMs' inputs. The SRAMs hung on the nearest ungated leaf net, up to
four on one leaf 20 to 63 um away, and the routed wire to the pin took
156 ps:

.. code-block:: text

   55.5  263.3 ^ clkbuf_leaf_15_clk_regs/Y (BUFx8_ASAP7_75t_L)
  156.0  419.4 ^ g_bank[0].u_bank.u_ram/clk (fakeram_256x64)

Each SRAM now has a BUFx12 of its own beside its clock pin, driven from the
parent net of the nearest ungated leaf. The same SRAM was then clocked at
337 ps at FF with placement parasitics.

3 Margins for global route
==========================

Run P8's setup repair on global-route parasitics took most of the hour's
stage limit, and its hold repair did not finish. The trial route of P9b read
setup 50 ps and hold up to 40 ps worse than the tree stage. P9 therefore
repairs setup to 50 ps and hold to 15 ps at the tree (5,414 hold buffers,
against 851 at 6 ps), and the global-route stage repairs hold only. Setup
that remains is left to the ECO stage on extracted parasitics after
detailed routing.

After global routing (885 s for the stage):

.. code-block:: text

   Total          2596988       1036975           39.93%             0 /  0 /  0
   worst slack max -56.2
   tns max -2387.9
   worst slack min -15.0
   [INFO RSZ-0032] Inserted 78 hold buffers.
   corner SS   setup -56.2 ps   hold 6.5 ps
   corner FF   setup 201.3 ps   hold 6.2 ps

The worst setup paths at the tree start at the range registers of
``u_config`` (36 of 38 endpoints below zero) and end in M4. Those registers
change only while the partition is idle, and their paths now take two
cycles from the ECO stage on (``constraints/lkf_part_func_config.sdc``,
with the testbench assertion of run B4).

4 Detailed route
================

The detailed route of P9's global-route database ran on eight threads, with
peaks of 24.7 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 38171.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 11829.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 40% with 11365 violations.

After the first optimization iteration most violations were on M2: 4,542
end-of-line keep-outs, 1,060 end-of-line spacings and 817 shorts, with 1,180
metal spacings on M3. The first two iterations took 53 and 70 minutes, and
the second optimization iteration was still running when the work of this
pass had to stop, so no ``detail_route.odb``, ECO, fill, GDS or routed view
was written. M2 carries 54% of its derated tracks at global route, and it
is one of three layers that run east to west below the reserved M6 bands.
Moving wiring off M2 before the router (a larger M2 adjustment at global
route, or cell padding in the densest rows) is the next change to judge at
global route.

The following table gives the stages that completed.

=============================== ===================== =====================
Figure                          P8                    P9
=============================== ===================== =====================
Setup after the tree, SS (ps)   -32.7                 -24.0
Hold after the tree, SS (ps)    6.7                   15.4
Stall loop, gates / V0 (ps)     147.8 / 192.9         208.7 / 263.6
Global route overflow           0                     0
Setup at global route (ps)      -83.6 before repair   -56.2, no setup repair
Hold at global route (ps)       -59.2 before repair   +6.5 SS, +6.2 FF
Global-route stage              stopped at 3,600 s    885 s
Detailed route                  not run               38,171 after the
                                                      first pass, 11,829
                                                      after the second,
                                                      not finished
=============================== ===================== =====================
