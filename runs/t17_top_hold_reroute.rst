.. ----------------------------------------------------------------------------
.. t17_top_hold_reroute.rst -- hold repair on global-route parasitics, run T17
.. ----------------------------------------------------------------------------

==================================================
Hold Repair on Global-Route Parasitics, Run T17
==================================================

Run T17 repeated run T16's global-route stage from T16's tree database
(``make top-global-route THREADS=6``, ``PART_DB`` of run P10, RTL of
``ec3a473``), to carry it through hold repair to the detailed route. The
stage did not end, and it was stopped twice. Nothing was routed in detail.

1 Global route and setup repair
===============================

The global route and the setup repair repeated T16's figures exactly,
as the pinned thread count should give:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:24:12
   slack global route     clk -935.7 (SS setup)  -100.0 (SS hold)
                          clk -727.4 (FF setup)  -198.7 (FF hold)
   repair_timing  final   -265.676   122 endpoints  u_result_out.u_output_gate.u_icg_clone3/ENA
   [INFO RSZ-0046] Found 2018 endpoints with hold violations.
           0 |  ... | -198.706 | -827.174 | u_reset_ctrl.u_reg_running.stage1/SI

2 Hold repair that does not end
===============================

With 20 ps of hold margin, 2,018 endpoints need delay. After an hour the
repair had printed nothing past its first line, on one core. A stack
sample of the running process showed where the time goes:

.. code-block:: text

   grt::Graph2D::updateCongestionHistory
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairHold::makeHoldDelay

On global-route parasitics each hold buffer has its nets rerouted at once,
and the reroute runs the router's rip-up rounds (100 in this stage) as
soon as it meets an overflow. After 100 rounds the band has no track to
spare, so a buffer can add one.

The stage was changed to give the repairs' reroutes 5 rounds, with the
full 100 again for the incremental route after legalization, and run
again from the tree. After 20 minutes in hold repair the samples showed
the same path, now in ``grt::FastRouteCore::check2DEdgesUsage`` and
``getOverflow2Dmaze``: each reroute also walks the whole grid for its
overflow count, so the cost per buffer stays high whatever the rounds.
The run was stopped.

3 Fix
=====

Hold is now repaired on placement parasitics, with the clock wires
estimated on M5 as in the tree stage, where the same repair took a few
seconds (31 buffers after the tree). The incremental route after
legalization then routes the buffers, and the stage reports setup and hold
on global-route parasitics again, so that what the repair did not see is
read before the detailed route. Setup repair stays on global-route
parasitics with the 5 rounds. Run T18 is the first to use it.

Not done: the hold repair on global-route parasitics was not run to its
end, so how many buffers it would have placed, and in how long, is not
known.
