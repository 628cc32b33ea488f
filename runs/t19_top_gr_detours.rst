.. ----------------------------------------------------------------------------
.. t19_top_gr_detours.rst -- detours of the top's global route, run T19
.. ----------------------------------------------------------------------------

==========================================
Detours of the Top's Global Route, Run T19
==========================================

Run T19 looked for the cause of run T18's slack on global-route
parasitics (setup -5,677.9 ps, hold -887.4 ps at SS before repair, against
-38.8 ps and +9.9 ps after the tree). It ran the global-route stage of
``63e8894`` as a scratch script on T18's ``cts.odb`` (same views, same
layer adjustments, same release of the band's non-default rules, 6
threads), stopped before any repair, and wrote the worst paths, each
net's global-route length (``report_wire_length -global_route``) and each
net's half-perimeter from the database. A first scratch session with 20
rip-up rounds in place of 100 gave the comparison.

1 Figures
=========

.. list-table::
   :header-rows: 1

   * - Rounds
     - Overflow
     - Wire (um)
     - Setup SS (ps)
     - Hold SS (ps)
     - Time
   * - 20
     - 146 (M2 39, M4 53, M6 34, M7 19, M5 1)
     - 822,166
     - -363.7
     - -86.1
     - 10 min 48 s
   * - 100 (ended after round 72, as T18)
     - 0
     - 899,449 (T18: 899,449)
     - -5,677.9 (as T18)
     - -887.4 (as T18)
     - 67 min 17 s (beside the partition's ECO route)

With 20 rounds the overflow sits in the north band between x 145 and
155 um and y 591 and 610 um, on horizontal edges, among the nets of the
register file, the load broadcast, the result slice and the merge. Its
worst setup path is the register file's read select (``read_range[0]``
through four buffers of fanout 30 to 42 into ``pattern_value[20]``),
-363.7 ps.

2 The tool's lines
==================

The worst setup path after 72 rounds, at SS (``report_checks -fields
{fanout cap slew}``):

.. code-block:: text

     10  130.5   40.1   75.9 1193.6 ^ wire6023/Y (BUFx16f_ASAP7_75t_R)
              4273.7 1420.0 2613.5 ^ place3753/A (BUFx5_ASAP7_75t_R)
     51  183.6  218.2  800.4 3413.9 ^ place3753/Y (BUFx5_ASAP7_75t_R)
              7830.1 2605.2 6019.1 ^ u_result_out._6322_/A (NOR2x1_ASAP7_75t_L)
     ...
                            -5677.9   slack (VIOLATED)

These are two nets of the output slice's ``spare_valid`` select tree, with
1,420 ps and 2,605 ps of wire. The worst hold path ends on
``u_load_broadcast.position[6]/SI``, whose clock arrives 1,783.9 ps after
the source, against 721.2 ps at the launching register.

3 Reading
=========

Per net, global-route length less half-perimeter:

- 116 nets are more than 300 um longer than their half-perimeter, together
  75,756 um of the 77,283 um that the route grew from 20 rounds to 72. The
  longest detours are 700 to 860 um: ``net3753`` (52 pins, the
  ``spare_valid`` tree above) runs 934.2 um for 81.6 um, ``net7031`` 1,148
  um for 292 um, and register-file and broadcast nets of 2 to 90 pins
  likewise.
- Three clock nets, among them ``clknet_3_5_1_clk_regs`` (772.9 um for
  169.6 um), take the same way, which explains the hold figure.

The partitions block M1 to M6 over their outlines except their reserved
M6 bands, so the only horizontal routes at the top are the 30 um north
band, those M6 bands and the 4 um channels between partition rows. 700 to
860 um is the way from the band down the spine to the first row channel
and back. To clear the last overflow in the band the router moves whole
nets onto that way, and the more rounds it takes, the more nets go. T16
(825,452 um, setup -935.7 ps) had fewer of them; the RTL change of T18 is
not the cause, the band's capacity is.

4 Fix that followed
===================

The top's signal nets may now take M8 (commit ``4263390``): the kit's next
horizontal layer, which the top's grid leaves free and which the
partitions do not block, so that the band's horizontal demand has a layer
across its whole width and over the partitions. The clock stays on M4 to
M7. The platform gives M8 no resistance or capacitance, so the stage sets
the extraction rules' resistance and M7's capacitance (above M8's at
minimum spacing in the rules) for the estimates; sign-off extracts with its
own rules. Run T20 judges it at global route.
