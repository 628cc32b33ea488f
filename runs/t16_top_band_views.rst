.. ----------------------------------------------------------------------------
.. t16_top_band_views.rst -- taller north band, port buffers and routed views, run T16
.. ----------------------------------------------------------------------------

======================================================
Taller North Band, Port Buffers and Views, Run T16
======================================================

Run T16 took the causes of run T15's unrouted layout and of its boundary
misses into the top flow and ran it again from the floorplan
(``make top-global-route THREADS=6``, ``PART_DB`` of run P10, flow of the
commit that records it). Several attempts stopped on the way; each is
listed with its fix.

1 Where T15's router failed
===========================

T15's marker file, binned by place, put the violations in two spots. In
the band above ``u_part0`` (x 120 to 180 um, y 580 to 600 um) the rows were
60 to 85% full in the top 10 um and 25 to 57% below, against 41% for the
band as a whole. In the spine, from y 480 um north, the bitmap merge sat in
the middle 10 um of the spine at 47%, with the spine fences beside it at 6
to 16%. Most markers were on M2 to M4 (end-of-line keep-out 5,310, shorts
2,288, spacing 2,233), which is pin access and local wiring rather than
the through traffic of the global route.

2 Changes
=========

The following table lists each change and the reason for it.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - North band 30 um instead of 20 um (die 405.432 x 611.820 um)
     - band rows 60 to 85% full after the tree and repair (T15)
   * - Global placement with one free site each side of a cell
     - end-of-line keep-outs between neighbouring cells' pins (T15); the
       legalizer takes no padding, since with the spine fences it crashed
       in its padding check (signal 11 in
       ``dpl::PlacementDRC::checkPadding``)
   * - ``buffer_ports`` on every port
     - sign-off's port_buffers found 770 ports without a buffer (T15)
   * - Channel port buffers placed in the edge channel rows beside their
       ports, then fixed and kept at their size
     - the row mover took them to the spine, 190 um from their ports, and
       ``ch1_tvalid`` lost 140 ps (-136.7 ps after the tree)
   * - Global-route adjustments M2 0.40, M3 0.35, M4 0.10, M5 0.20, M6 0.05,
       M7 0.05 and 100 rounds of rip-up
     - as in the partition for M2 and M3; see section 4
   * - Hold repair at global route with 20 ps to spare (was 6)
     - T15's spine configuration paths missed hold by 13 to 16 ps after
       the route, worst at TT, which the flow does not repair
   * - Partition views from extracted parasitics read back as SPEF, with a
       57 ps (SS, TT) or 40 ps (FF) edge at the clock pin
     - section 3
   * - Top timing stage reads its extracted SPEF back
     - section 3

3 Partition views without wire parasitics
=========================================

``part_views.tcl`` ran ``extract_parasitics`` and then
``write_timing_model``. ``extract_parasitics`` alone gives the timer no
wire parasitics: every wire delay read 0.0, and the clock pin's
capacitance was 2.3 fF against 17.7 fF with the SPEF. The SPEF that the
same extraction writes is identical to the one that the flat check reads.
With the SPEF read back, the SS hold value at ``cfg_data[9]`` rose from
206.5 ps to 257.7 ps (fall), and the mean register arrival of the views
changed:

.. code-block:: text

   corner   P10 views before   P10 views with SPEF
   SS       226.5 ps           332.3 ps
   FF       132.6 ps           201.4 ps

The top balances its spine registers to that arrival (review row R11), so
every top tree since run T8 was balanced about 100 ps early at SS. With
the new views the tree stage reads:

.. code-block:: text

   partition corner   pin_ps  part_ps arrival_ps  spine  mean_ps early_ps  late_ps
   u_part0  SS        372.3    332.3      704.6    170     +6.5     -4.2    +17.0
   top registers at SS: mean arrival 709.9 ps

Two smaller parts of the flat-against-view gap were measured in a scratch
session and are not taken into the views: ``write_timing_model`` sets the
session's derates aside, and the top derates the view's delay arcs but not
its check values, which leaves a hold value about 24 ps short at SS; and a
20 ps data edge at the input pins would lower the value by about 7 ps.
The top's own timing stage had the same extraction fault and now reads its
SPEF back too.

4 Global route
==============

With 0.20 on M4 to M6 and 0.15 on M7, the global route left 794 overflow:
354 horizontal in the band between x 100 and 200 um and 296 vertical on
M7 over ``u_part0`` next to it, where band nets spilled. M4 at 0.10, M6 at
0.05 and M7 at 0.05 then left 13:

.. code-block:: text

   M5             1034403        274722           26.56%             0 /  1 /  1
   M6             1347431         93998            6.98%             1 /  0 /  2
   M7             2248814         93325            4.15%             0 /  1 / 10
   Total          7843084       1298868           16.56%             1 /  2 / 13

Ten of those are one clock net (``net7312``, from a wire buffer in the
spine at y 438 um to one in the band) routed on M7 up a gcell column over
``u_part0`` that the top's supply straps fill. The stage now takes 100
rounds of rip-up, as the partition's does.
With 100 rounds the same settings reached zero overflow (16.4% of the
derated resources used, 825,452 um of wire).

5 Timing at global route
========================

The tree stage read setup -21.2 ps (TNS -265.7 ps) and hold -18.1 ps at
one endpoint (``u_reg_file.count_value[1]/SI``) with placement
parasitics. On global-route parasitics the picture changed:

.. code-block:: text

   before repair   setup SS -935.7 ps, FF -727.4 ps; hold SS -100.0 ps, FF -198.7 ps
   repair_design   34,363 nets examined
   repair_timing   0*  -324.940   588 endpoints  u_result_out.u_output_gate.u_icg_clone3/ENA
                   final -265.676 122 endpoints

The worst path ends on the enables of the output slice's clock gates,
which ``res_tready`` reaches within the cycle along the whole band. The
band is half as high again and ``res_tready`` now has a port buffer, and
the clones of the gate are spread over the longer band. The stage's
setup repair works on the worst path for ten passes only. Detailed
routing was not started with this miss. The next step is a structural one
for that enable (a registered ready with a skid buffer in the output
slice, or gate clones placed in a column beside the port), since repair
moved it by 59 ps only.

6 Attempts that stopped
=======================

The following table lists the attempts that stopped on the way and the fix
that followed each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Stop
     - Fix
   * - resize
     - signal 11 in ``dpl::PlacementDRC::checkPadding`` with
       ``set_placement_padding -global`` and the spine fences
     - padding in global placement only
   * - tree (by reading)
     - setup -136.7 ps on ``ch1_tvalid``: its buffer sat in the spine at
       x 189.9 um, 190 um from its port
     - channel port buffers placed beside their ports and fixed; run
       stopped in global route
   * - resize
     - DPL-0004, 1,176 cells off their rows: the fixed port buffers under
       the edge channels' placement blockages
     - blockages rebuilt around the buffers' rows
   * - resize
     - 1,176 port buffers without supply pins: ``global_connect`` passes
       over cells under ``set_dont_touch``
     - buffers released for ``global_connect``
   * - global route
     - 794, then 13 overflow
     - adjustments, then 100 rounds (section 4)
   * - global route
     - RSZ-3009 in hold repair on ``ch5_tuser[14]``, whose only load is a
       fixed buffer under ``set_dont_touch``
     - channel port nets held as well

7 Not run
=========

The detailed route, the final stage, the GDS, sign-off and flat timing
were not run on T16. Flat timing with the new views was measured only on
T15's route in a scratch session (section 3). The hold repair of the
global-route stage with its 20 ps margin was still running when this
record was written; its figures are in the run table once known.
