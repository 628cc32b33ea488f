.. ----------------------------------------------------------------------------
.. t18_top_broadcast_select.rst -- one-hot broadcast select at global route, run T18
.. ----------------------------------------------------------------------------

==================================================
One-Hot Broadcast Select at Global Route, Run T18
==================================================

Run T18 built the top from synthesis to global route with the RTL and flow
of ``8274aa2`` (``make top-global-route THREADS=6``, ``PART_DB`` of run
P10, the partition views of T16 copied into an empty build folder). Its
one RTL change is the load broadcast's configuration select (commit
``4cf0a2c``), and its one flow change from T17 is the hold repair on
placement parasitics. The global-route stage ran into its two-hour limit
in ``repair_design``, so the hold change was not reached and nothing was
routed in detail.

1 The RTL change and its reason
===============================

Run T15's sign-off gave the top's worst setup path at SS:

.. code-block:: text

   slack max setup  -0.198393  u_load_broadcast.cfg_data[17]/D  u_load_broadcast.step[1]/QN

``step`` counts the broadcast addresses and its low bits selected one of 21
configuration words for 64 bits, through nine buffers of fanout (533 ps
from the register's output to the first gate of the select). A one-hot
copy of the broadcast position now selects the word, 21 registers that
each drive one word's 64 AND gates. ``make bench-top`` passed on it (bench
13 of 13, mutants 2 of 2, coverage 3 of 3; the same three known survivors).

2 Figures
=========

.. list-table::
   :header-rows: 1

   * - Stage
     - T18
     - T16 (same flow before the hold change, RTL of ``ec3a473``)
   * - synthesis to tree
     - 34 s synthesis; tree 595 s
     - as recorded in T16
   * - setup after the tree (placement parasitics, SS)
     - -38.8 ps, TNS -412.8 ps (14 endpoints); worst
       ``u_result_out.spare_data[507]/SI``
     - -21.2 ps, TNS -265.7 ps
   * - hold after the tree
     - +9.9 ps after 31 hold buffers
     - -18.1 ps at one endpoint
   * - clock latency spread at SS (``cts_timing.rpt``)
     - 402.0 to 830.5 ps
     - not compared
   * - global route
     - 0 overflow after 100 rounds, 58 min 24 s, 899,449 um
     - 0 overflow, 24 min 12 s (T17), 825,452 um
   * - slack on global-route parasitics before repair
     - setup -5,677.9 ps SS, -5,066.4 ps FF; hold -887.4 ps SS,
       -842.9 ps FF; TNS -2,802,724 ps
     - setup -935.7 ps SS, -727.4 ps FF; hold -100.0 ps SS, -198.7 ps FF;
       TNS -32,303 ps
   * - ``repair_design`` on global-route parasitics
     - not ended: the stage's 7,200 s limit stopped it (exit 124)
     - 80 buffers on 38 nets, seconds

The global route ran alongside the partition's detailed route of the
clean-checkout ``make signoff`` run (8 threads), which accounts for part
of its time, not for its slack.

3 Reading
=========

Setup and hold on global-route parasitics are both several nanoseconds
and hundreds of picoseconds out, while the placement parasitics after the
tree gave -38.8 ps and +9.9 ps. A hold miss of that size points to clock
nets (the clock's launch and capture branches disagree by far more than
any data path), not to the configuration select. The stage released the
non-default rule on 599 band clock nets (T16: 512). A scratch session
that routes T18's tree database with 10 rounds of rip-up and reports the
worst paths on its parasitics was started to find the nets (section 4).

Not done: the cause of the -5,677.9 ps is not found, and the RTL change has
not been judged at global route against T16, since the two global routes
are not comparable until it is.

A read of the clock nets in T18's and T16's tree databases (bounding box
of each clock net's pins, an odb script outside the flow) found one net
that T16 does not have: ``clknet_leaf_91_clk``, whose leaf buffer at
(205.0, 209.0) um drives four of the spine's leaf delay buffers at y 67,
74, 342 and 352 um, 285 um of spine for five pins. T16's longest clock net
is a two-pin trunk net of 230 um. Whether that net explains the misses was
not checked.

4 Scratch session
=================

The scratch session (T18's ``cts.odb``, the stage's layer adjustments,
``global_route -allow_congestion -congestion_iterations 10``, then
``report_checks`` on global-route parasitics) ran into its own 3,000 s
limit while the router was still taking the non-default rule off band
clock nets one by one (``GRT-0273`` on ``clknet_0_u_reg_file.*`` nets),
without the band release of the stage. It reported no path. The stage now writes the worst setup and hold path
of each corner to ``global_route_unrepaired_SS.rpt`` and ``_FF.rpt``
before any repair, so that a repair that does not end still leaves them
to read; that change has not run yet.
