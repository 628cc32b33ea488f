.. ----------------------------------------------------------------------------
.. t20_top_m8_route.rst -- the top on M2 to M8, run T20
.. ----------------------------------------------------------------------------

=================================
The Top on M2 to M8, Run T20
=================================

Run T20 took T18's tree (RTL ``4cf0a2c``, partition views and ``PART_DB``
of run P10) through the global-route stage with signal nets on M2 to M8
(commit ``4263390``, the fix of run T19), then through the detailed
route. ``make top-global-route THREADS=6`` of ``4263390`` crashed at the
end of the stage; ``make top-global-route THREADS=6`` of ``6b72e0d`` ran
it again, and ``make top-route THREADS=6`` of the same commit routed it.

1 Global route
==============

.. list-table::
   :header-rows: 1

   * - Figure
     - T20 (M2 to M8)
     - T18 (M2 to M7)
   * - overflow, rounds, time
     - 0, no rip-up round needed, 1 min 19 s
     - 0 after 72 rounds, 58 min 24 s
   * - wire before repair
     - 799,422 um (M8 36,245 of 4,667,540 resource, 0.78%)
     - 899,449 um
   * - slack before repair, SS
     - setup -71.7 ps, hold -3.2 ps
     - setup -5,677.9 ps, hold -887.4 ps
   * - slack before repair, FF
     - setup +195.0 ps, hold -26.9 ps
     - setup -5,066.4 ps, hold -842.9 ps
   * - setup TNS before repair
     - -2,187.9 ps
     - -2,802,724 ps
   * - repair
     - ``repair_design`` 34 buffers on 19 nets; setup repair -71.7 to
       -56.7 ps (64 cells resized); 1,774 hold buffers on placement
       parasitics
     - ``repair_design`` stopped by the stage's limit
   * - after repair, on global-route parasitics
     - setup -69.5 ps SS (TNS -1,030.3 ps), hold +11.9 ps SS and
       -19.0 ps FF; 0 overflow, 807,334 um
     - not reached

The first run of the stage (``4263390``) crashed after the hold repair,
in the incremental route's legalization:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::setOrient(odb::dbOrientType)
    5# dpl::Opendp::updateDbInstLocations()

The hold buffers had been inserted on placement parasitics (commit
``8274aa2``), so the global router had no route for their nets. Since a
whole global route now takes little more than a minute, the stage
legalizes and routes every net again after the repairs (commit
``6b72e0d``), and the second run ended.

After repair, the worst setup path at SS is the channel input budget
``ch0_tvalid`` into ``u_part0/value_tvalid`` (375 ps input delay, the input
buffer, and 100.2 ps of setup in the partition's view against the
partition's clock pin at 343.4 ps). The worst hold path at FF is
``u_part4/bitmap_data[35]`` into ``u_spine4.send_data[35]``, whose clock
arrives 501.5 ps after the source against the partition's 212.4 ps at its
pin and 285.3 ps of clock-to-output in the view. Hold was repaired on
placement parasitics with 20 ps to spare, so this path lost 39 ps from
those estimates to the global route's; which of its clock and data wires
took it was not read.

2 Detailed route
================

``make top-route THREADS=6`` (20 passes at most) gave, per pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - T20 violations
     - time
     - T15 (M2 to M7, 20 um band)
   * - 0
     - 28,172
     - 48 min
     - 28,513
   * - 1
     - 17,208
     - 63 min
     - 12,271
   * - 2
     - stopped at 10% (17,183)
     -
     - 11,877

The table of pass 1 (``DRT-0199``), by layer:

.. code-block:: text

   Viol/Layer     M1    M2   V2    M3   V3    M4   V4   M5  V5   M6  V6  M7  V7   M8
   CutSpcTbl       0     0    0     0  676     0  530    0  58    0  22   0   0    0
   EOL             0   472    0   472    0   543    0  187   0   18   0  21   0    0
   Metal Spacing   3   395    0  1081    0   362    0  154   0   24   0  20   0  152
   Min Step        0     0    0     0    0     0    0    0   0    0   0   0   0  332
   Short           0  1005   69   842   25   944   32  250   3   83   4  34   0  320
   eolKeepOut      0  2133    0  1563    0  2857    0  920   0  131   0  81   0    0

At that rate the route would not converge within its 20 passes, and it
was stopped in pass 2 to give its cores to the two-pass route of run T21,
which repeats T20's passes 0 and 1 on eight threads and leaves a database
with its violations written out. M8 brings violations of its own (min
step 332, shorts 320 after pass 1, against 88 and 86 after pass 0).

3 Two-pass route, run T21
=========================

Run T21 routed a copy of T20's global route with ``TOP_ROUTE_ITERS=1``
(passes 0 and 1) on eight threads. It gave T20's counts again (28,172
after pass 0, 17,208 after pass 1, 5,236 s in all), 0 antenna
violations, and a database that the final stage filled and the GDS stage
streamed with run P10's partition layout (``runs/lkf_top_route.png``).

Its violation report (``route_drc.rpt``), binned by the centre of each
marker:

.. list-table::
   :header-rows: 1

   * - Region
     - Violations
   * - north band (y above 581.9 um)
     - 16,113 (94%)
   * - spine
     - 1,095, of them 1,012 between y 400 and 600 um
   * - elsewhere
     - 0

In the band, x 75 to 250 um holds 15,453 of them (x 100 to 175 um alone
9,492), and x 275 to 405 um 282. The largest kinds there are end-of-line
keep-out on M4 (2,760), M2 (1,929), M3 (1,484) and M5 (899), shorts on M2
(922), M4 (921) and M3 (776), and M3 spacing (884); M8 has 323 min-step
markers and 320 shorts, all in the band.

4 Reading
=========

The global route is now free of overflow with 9% of the resources used,
yet the detailed router fails in one stretch of the band, x 75 to
250 um, around and west of the spine's north end (x 188 to 218 um), while
the band's east third is nearly clean. The cells' distribution along the
band, measured afterwards on T21's global-route database by
``scripts/layout/band_density.tcl`` (standard-cell
area and pins of the cells whose centre lies in the band, per 25 um of
its width, against 25 x 29.892 um):

.. code-block:: text

   x (um)     cell area     pins
     0- 75     3.5-5.8%     676-1,253 per bin
    75-100    35.7%         9,247
   100-125    51.1%        12,769
   125-150    54.6%        14,073
   150-175    45.3%        11,362
   175-200    47.9%        11,941
   200-225    48.8%        13,291
   225-250    39.6%        11,128
   250-275    46.7%        11,327
   275-325    23.9-25.6%    5,417-6,011
   325-400     3.1-16.9%      554-3,740

So the placer (target density 0.50, stopped at an overflow of 0.30, one
free site either side of each cell) left the band's west 75 um and its
east quarter nearly empty and filled x 75 to 275 um to 36 to 55% of
cell area, up to 14,073 pins in 750 um2. The violations follow that
stretch, though not bin for bin: x 175 to 200 and 250 to 275 um carry as
many pins as their neighbours with far fewer violations. The next change belongs to the placement of
the band (its logic spread over the band's whole width), judged by the
detailed router's first passes, since global route no longer sees the
crowding. Not run yet.

5 Placement trials for the band
===============================

Two scratch runs of the top's placement stage of ``6b72e0d`` on T21's
``pdn.odb`` (2 threads each), judged at global placement by
``scripts/layout/band_density.tcl`` on ``place.odb`` against T21's own:

.. list-table::
   :header-rows: 1

   * - Band, cell area per 25 um
     - T21 (density 0.50, overflow 0.30, 1 site padding)
     - overflow 0.10
     - 2 sites padding
   * - x 0 to 75 um
     - 2.6 to 4.5%
     - 1.1 to 2.7%
     - 2.2 to 10.6%
   * - x 75 to 275 um
     - 29.4 to 39.6% (peak 11,240 pins)
     - 3.9 to 28.7%; the placer diverged and went back to round 240 at
       overflow 0.25 (``GPL-0999``), and a third of the band's cell area
       left the band
     - 30.7 to 35.3% (peak 9,952 pins)
   * - x 275 to 400 um
     - 2.4 to 19.0%
     - 1.1 to 1.7%
     - 3.4 to 26.1%

Two sites of padding flatten the band (its peak 11% lower) and fill its
east end, but leave the west 50 um nearly empty; a lower overflow target
is no way. Neither was taken further, and no flow change follows from them
yet.

6 Sign-off and flat timing of T21
=================================

``signoff run signoff/lkf_top.toml -j 10`` on T21's database and GDS (with
run P10's partition layout and views) had not ended when the session
landed: routing and DRC were still running, so it gave no verdict. Its
finished checks: 19 pass (lock, size, structure, design, crossings,
placement, bench, coverage, gatesim, parasitics, grid, corners, macros,
power, mutants, constrained, exceptions, sdc, IR drop); open with rows in
``signoff/pending``: slack (setup -142.4 ps at SS, 328 of 16,233
endpoints, worst ``u_reg_file.read_field[0]`` to ``count_value[12]``;
output setup -23.8 ps; hold -13.9 ps SS, -25.3 ps TT, -31.5 ps FF at 16
endpoints), clocks (clock slew 182.9 ps at TT, 17 pins), LVS (528 shorts
from the route's violations), equivalence and rtl (the ``tool:`` rows on
the partitions' relinked scan inputs, tried again with the same result);
electrical fails, because the pending row on port buffers no longer
matched a miss (the row is removed), besides the data slew (728 pins at
SS, worst ``u_result_out.u_spare_gate.u_icg/SE``).

``make check-flat-timing`` (P10's final partition, T21's top):

.. code-block:: text

   corner SS, mode func
   class                    flat_setup view_setup  flat_hold  view_hold
   top_internal                 -142.4     -142.4      -13.9      -13.9
   top_to_partition              -54.5      -51.6       34.3       63.4
   partition_to_top              276.8      298.4       31.7       55.4
   partition_internal           -152.6          -       27.9          -

   corner FF, mode func
   top_internal                  182.2      204.4      -31.5      -31.5
   top_to_partition              139.8      185.8       -2.8       23.0
   partition_to_top              399.9      418.9      -10.2        1.4
   partition_internal             69.5          -        2.5          -

Against T15 (-198.4 ps setup; boundary hold -105.6 ps at SS), the
setup miss is smaller and the boundary holds at SS pass; at FF the views
still read the boundary hold 26 and 12 ps better than the flat netlist.
