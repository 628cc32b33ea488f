.. ----------------------------------------------------------------------------
.. p13_partition_eco_hops.rst -- ECO with its own extraction and guarded hops, run P13
.. ----------------------------------------------------------------------------

==================================================
Partition ECO with Guarded Clock Hops, Run P13
==================================================

Run P13 ran ``make part-gds THREADS=8`` with the flow of commit
``d129a47`` on the routed database of run P10 (``detail_route.odb``, stamp
unchanged), then ``signoff run signoff/lkf_part.toml -j 8 --record``. It
is the first run of three changes: extraction in a session of its own
(``0503f36``), the repeated release pass of the ECO route (``43a9e3d``) and
the guards on the ECO's clock hops (``d129a47``).

1 Clock hops
============

Run P12 hopped five port registers onto ``clknet_3_6_0_clk_regs``, a net
above the leaves that drives thirteen buffers and no register. Sign-off
then read 183.4 ps of clock slew at TT on ``u_scatter.f9_extra/CLK`` and
hold misses from ``u_scatter.f9_lanes`` into ``u_suffix.p10_cp``
(-27.2 ps at FF). A hop now lands only on a leaf net, one that already
clocks a register or a clock gate, and only where the worst hold slack
from the registers that it clocks (``slack_min`` of their outputs, both
corners loaded) exceeds the delay that it saves by 5 ps.

The stage's own lines:

.. code-block:: text

   port register u_scatter.f9_extra: 73.1 ps late, clknet_3_6_0_clk_regs is above the leaves
   port register u_config.g_pattern[1].g_entry[2].g_kept.prefix_cp[20]: 45.1 ps late, delaynet_10_clk is above the leaves

81 candidates were refused as above the leaves and 42 for their hold
slack; no hop was made. ``delaynet_10_clk`` and ``delaynet_3_clk``, onto
which run P12 moved four clock gates, also drive only buffers. The
registers under them were 41 to 47 ps late against a 46.9 ps window, so
most stay inside it without the hop. The repair otherwise matched run P12:
4 delay buffers on early registers, 5 clock-slew repairs, -152.6 ps setup
before repair and -7.4 ps after it (with the stall reserve), 4,468 cells
changed and 1,216 nets to route.

2 Route
=======

The ECO route ran two scratch sessions from DEF (4,139 s for the stage):

.. code-block:: text

   pass 1: held nets 61353, nets to route 1222
   pass 1: 56 nets in violations, 31 held nets released
   pass 2: held nets from the last pass, nets to route 1252
   pass 2: 0 nets in violations, 0 held nets released
   router violations after pass 2: 0
   wires copied from the scratch route: 1252

The first session's detailed route took 35 minutes 33 seconds (peak
21.1 GB). The second went 324, 73, 45, 17, 17, then 0 violations in its
sixth pass, in 30 minutes 21 seconds (peak 19.7 GB). The final stage (590 s) and
the GDS (28 s) followed.

3 Sign-off
==========

SIGNOFF OPEN, 22 checks pass; open: routing, DRC, LVS, slack, clocks,
electrical, each against its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - P10 (no ECO)
     - P12
     - P13
   * - Setup, func, SS
     - -152.6 ps, 266 endpoints
     - -86.7 ps, 227, TNS -3.595 ns
     - -115.5 ps, 145, TNS -3.701 ns
   * - Hold, FF
     - +2.5 ps
     - -27.2 ps, 133 endpoints
     - -2.7 ps, 2 endpoints (``u_return.r7_lanes[417]`` to
       ``u_return.r8_lanes[445]/SI``)
   * - Port-register skew, SS / TT / FF
     - 73.1 / 63.3 / 58.3 ps
     - 62.8 / 47.8 / pass
     - 73.7 / 62.5 / 56.7 ps (44 / 2 / 2 registers), worst
       ``u_scatter.f9_extra``
   * - Clock slew, TT
     - 85.4 ps, 31 pins
     - 183.4 ps, 9 pins
     - 62.8 ps, 4 pins (``u_return.r8_lanes[160]``)
   * - Data slew, SS / TT / FF
     - 103 / 17 / 7 pins
     - 69 / 24 / 21 pins
     - 64 / 26 / 24 pins, worst ``u_fold.f3_lanes[191]/D`` 0.693 ns
   * - LVS
     - pass
     - 1 short, 11 shapes missing
     - 1 short (``net10663`` to ``net10719``)
   * - DRC
     - pass
     - 7 rules, V1.M2.EN.2 15,768
     - 4 rules: M2.S.6 81, M3.S.6 237, M4.S.2 38, M5.S.2 6
   * - Routing rules
     - pass
     - 16 rules, M2 minimum area 20,275
     - 15 rules: corner spacing M2 269, M3 670, M4 62, M5 4, M6 1;
       end-of-line keep-out and spacing on M2 to M5

The minimum-area and V1 enclosure markers of run P12 are gone, so the
router's patches survive the stage. The spacing markers that are left sit
between a net that the ECO routed and a held net (for example ``_01596_``
and ``net12368`` at 153.855, 44.489 um), which fits the known gap: the
scratch router sees the held nets' paths and vias, not their patches.

4 Diagnosis and next steps
==========================

- Setup is worse after the route than the ECO estimated (-115.5 ps against
  -7.4 ps). The ECO times the changed nets without parasitics, since the
  SPEF read before the repair has none for them, so the repair is
  optimistic exactly where it acted. The next ECO needs parasitics for the
  changed nets (an estimate from the incremental global route) before it
  judges its own result.
- The spacing markers need the held nets' patches in the scratch session,
  or a final check of the copied wires against them.
- ``u_scatter.f9_extra`` and ``u_suffix.p10_extra`` (73.7 ps late at SS) set
  the port skew; with no leaf above them, they need a leaf of their own in
  the tree rather than a hop.
- Run P10's database stays the one that the top uses.
