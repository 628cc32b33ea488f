.. ----------------------------------------------------------------------------
.. t24_top_eco_route.rst -- ECO route of the routed top, run T24
.. ----------------------------------------------------------------------------

=====================================
ECO Route of the Routed Top, Run T24
=====================================

Run T24 took run R2's full detailed route of the top (``route.odb``, 13
router violations) through the timing ECO and the new ECO route stage
(``flow/top/eco_route.tcl`` with ``eco_route_scratch.tcl``), in a copy of
R2's build folder. The ECO route did not converge. Its second scratch
session was stopped after 62 minutes with 4,844 violations, so there is no
``eco_route.odb`` and no final database, GDS or sign-off of the ECO. The
first session's wiring (1,298 violations) was timed as an estimate.

Every OpenROAD session ran on six threads. Make was told to leave the
route, the partition views and the partition GDS (``-o``), whose stamps
were written with R2's settings.

1 ECO placement
===============

The timing ECO ran unchanged from run T23 on R2's route, with the
command below of ``7694b00`` (196 s, 2.3 GB peak):

.. code-block:: text

   make -o build/lkf_top/route.odb -o build/lkf_part/views/views.stamp \
     top-eco-place TOP_ECO_THREADS=6 THREADS=8 TOP_ROUTE_THREADS=11 \
     PART_DB=build/lkf_part/final.odb

Its own extraction reads R2's sign-off figures again before the repair.
The following table gives the stage's slack on extracted parasitics, with
the changed nets on Steiner estimates after the repair.

.. list-table::
   :header-rows: 1

   * - Check
     - Before repair (ps)
     - After repair (ps)
   * - setup, SS, worst / total
     - -140.7 / -12,805.0
     - +0.5 / 0
   * - hold, FF, worst / total
     - -28.2 / -1,774.6
     - -25.1 / -187.3
   * - hold, SS
     - +14.0
     - +14.0
   * - setup, FF
     - +170.3
     - +180.1

The repair added 59 setup buffers, 7 clones and 278 hold buffers, removed
11 buffers, resized 114 cells (119 moves, 39 to larger cells and 80
threshold-voltage swaps) and swapped pins on 24. Of the 458 added and resized cells, 207 lie in the
north band (y from 581.9 um), 168 of them at x below 200 um, where R2's
router left its violations. The stage left 1,040 nets without wires. Hold
at FF still misses at 13 channel inputs into their partitions (``tvalid``
and ``tlast`` of channels 0 to 5, and ``ch6_tvalid``), whose port nets the
stage leaves untouched.

2 ECO route stage
=================

The stage reads ``eco_placed.odb`` and the 1,040 names in
``eco_nets.txt``, and releases the signal nets named in
``route_drc.rpt``. Five of R2's 11 violating signal nets were already
ECO nets, and the other six lost their wires.

``global_route -start_incremental`` followed by ``-end_incremental``
routed no net on R2's route with 11 wires removed (scratch sessions, not
kept), whether the wires were removed before or between the two calls
(``GRT-0014 Routed nets: 0``).
The incremental router routes only nets whose pins moved inside its own
session, and the ECO changed the netlist in the session before. The stage
therefore runs a plain ``global_route`` with the global-route stage's
layers and adjustments. It routes only nets without a wire and counts
every other net's wiring as used capacity. On ``eco_placed.odb`` it routed
the 1,046 nets in 45 s, 30,468 um, without overflow.

The detailed route follows the partition's ECO route. A DEF session holds
every wired net as special wiring with its patches (35,266 nets, 66,598
patches on 24,080 of them) and routes the rest from their guides, and each
later session releases the held nets named in the last one's violations.
The partition LEF is read with the kit's, and signals take M2 to M8 and
clocks M4 to M7. Wires are copied back shape by shape. The stage stops
with an error if a net stays unrouted or if violations remain after the
last session. In the second case it writes ``eco_route_violations.odb``
beside its output, so that the final stage never takes it.
``TOP_ECO_ROUTE_PASSES`` (default 4) sets the number of sessions.

3 Route
=======

The stage ran as

.. code-block:: text

   make -o build/lkf_top/route.odb -o build/lkf_part/views/views.stamp \
     -o build/lkf_part/final.gds top-eco-route TOP_ECO_THREADS=6 THREADS=6 \
     TOP_ROUTE_THREADS=11 PART_DB=build/lkf_part/final.odb

of ``c597666``. The table below gives the router's count after each
iteration (DRT-0199) and the iteration's elapsed time.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Session 1, 1,046 nets
     - 6,000
     - 3,110
     - 2,771
     - 1,864
     - 1,515
     - 1,394
     - 1,298
   * - Time (min)
     - 14.0
     - 14.1
     - 4.5
     - 5.9
     - 4.9
     - 5.1
     - 4.6
   * - Session 2, 1,558 nets
     - 9,366
     - 6,025
     - 5,266
     - 4,844
     - stopped
     -
     -
   * - Time (min)
     - 14.9
     - 15.3
     - 5.7
     - 21.5
     -
     -
     -

The first session took 57 minutes with pin access, at 12.1 GB. Its report
named 638 nets, and the second session released 512 held nets and routed
1,558. After 62 minutes it was still at 4,844 violations, 8 to 13% fewer
per iteration, and it was stopped. The stage had run 2 h 0 min and peaked
at 12.4 GB resident. The machine's load was about 21 on 15 cores
throughout, which slowed the later iterations.

The first session's 1,298 violations lie in the north band, 1,295 of them
above y 550 um and 1,264 at x below 200 um:

.. code-block:: text

   Short 535, Lef58EolKeepOut 438, Metal Spacing 145, Lef58SpacingEndOfLine 90,
   Lef58CutSpacingTable 30, Cut Short 25, Recheck 18, Min Step 15, Cut Spacing 2
   M2 521, M3 386, M4 115, M5 53, M6 39, M7 27, M8 100

Of these, 1,137 are between a held net and a routed one, 70 between two
routed nets and 52 against ``VDD`` or ``VSS``. 906 lie within 3 um in x
and 2 um in y of a changed cell's origin. The ECO placed its cells into
the stretch of the band that R2's router needed 20 passes and five hours to
close, and their pins sit under held M2 and M3 wiring. Releasing the
neighbours does not clear it. The second session, with 512 more nets to
route there, started from more violations than the first and fell more
slowly. All 11 of R2's violating signal nets are still named in the first
session's report.

Run with ``TOP_ECO_ROUTE_PASSES=1`` (``ed6353d``), the stage reused the
first session by its hash, copied the 1,046 wires, found no unrouted net
and no antenna violation (ANT-0001, ANT-0002), wrote
``eco_route_violations.odb`` and stopped with ``1298 router violations
left after pass 1`` (72 s, 1.5 GB).

A scratch session (not kept) then read that wiring from DEF with every net
as a regular net and ran only the router's violation-driven iterations,
through its single-step mode (``detailed_route -single_step_dr`` and
``drt::step_dr`` with rip-up mode DRC), so that held and new nets could
both move near the violations without a sweep of the whole die. It kept
the wiring (715,946 um) but repaired nothing. The router holds no
violation markers until a full iteration has checked the die, so the step
found no region to work on (5 min, 2.8 GB). Two more sessions ran
``drt::check_drc`` ahead of the steps to give the router its markers. Over
the whole die it grew to 26.0 GB within a minute and was stopped, and over
the band alone (x 0 to 260 um, y 540 to 620 um) it passed 15.5 GB and was
stopped again, so this path was left.

4 Timing on the first session's wiring
======================================

``flow/top/timing.tcl`` was run by hand at SS and FF on
``eco_route_violations.odb`` and, for the same script's baseline, on R2's
``route.odb``, each with ``BUILD_DIR`` set to a folder that links it as
``final.odb`` (about 90 s and 1.1 GB a corner). Failing endpoints were
counted from a summary report on the same SPEF. The wiring has 1,298
violations in the band where the worst paths run, so the ECO column is an
estimate. The table compares the two.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 ``route.odb``
     - ECO, first session's wiring
   * - Router violations
     - 13
     - 1,298
   * - Setup, SS, worst / total (ps)
     - -140.7 / -12,805.0
     - -187.3 / -11,449.7
   * - Setup, SS, failing endpoints
     - 355
     - 262
   * - Hold, FF, worst / total (ps)
     - -28.2 / -1,774.6
     - -20.7 / -148.6
   * - Hold, FF, failing endpoints
     - 132
     - 8
   * - Hold, SS (ps)
     - +14.0
     - +20.3
   * - Setup, FF (ps)
     - +170.3
     - +147.6
   * - Cells changed
     - none
     - 344 added, 114 resized, 11 removed

The hold repair holds on routed wires, and the eight misses left are the
``tvalid`` and ``tlast`` inputs of channels 0, 1, 4 and 5 (-20.7 to
-16.3 ps). The setup repair does not. The worst path is again the
register file's read select, ``read_offset[1]`` to ``pattern_value[7]``,
at -187.3 ps, where the stage's estimate had every path at +0.5 ps or
better. Its buffer chain
now takes 176.8 ps at ``place3567`` (``BUFx16f``) and 120.7 ps at
``load_slew5932``, which the repair judged on Steiner estimates without
coupling. Of the 262 failing endpoints, 59 start at the load broadcast's
``position``, 53 in the merge buffers, 37 at ``read_offset`` and 36 at the
output slice's ``spare_valid``. The routed nets total 27,353 um against
the global route's 30,468 um, so the loss is not in detours of the ECO
nets as a whole.

5 Not run
=========

No ECO route reached zero violations, so the chain through ``final.odb``,
GDS, ``make top-timing`` and the sign-off run on the ECO was not run.
Timing at TT, slew, capacitance and the scan chains through the clones
were not looked at. ``make top-gds TOP_ECO=0`` with the same ``-o`` flags
rebuilt R2's final database and GDS from ``route.odb`` with the new
``final.tcl`` (1 min 24 s, 1.6 GB), at the byte sizes of R2's, so the
build folder's ``final.odb`` is R2's again. A make with ``TOP_ECO=1`` in
that folder will start the ECO route's four sessions anew.

The stage ran with signal nets on M2 to M8, the layers of R2's route. Its
scripts now set M2 to M7 like the rest of the top's flow, since the top
may not use M8 (run T25), and that form has not been run.
