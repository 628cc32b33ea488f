.. ----------------------------------------------------------------------------
.. t22_top_gate_stitch.rst -- the band's scan links and layers, run T22
.. ----------------------------------------------------------------------------

=================================================
The Band's Scan Links and Layers, Run T22
=================================================

Run T21's detailed route failed in the north band between x 75 and
250 um. Run T22 read what fills that stretch, changed the scan stitch, the
placement padding and the global router's layer adjustments, and routed
the top again from its placement on R1's partition (``PART_DB`` of R1's
``final.odb``, views written from it one corner a session).

1 What fills the band
=====================

Cells whose centre lies in the band between x 100 and 175 um on T21's
global-route database (a scratch session, not committed): 1,128 um2 of
cells and 38,204 pins, of which the register file holds 622 um2 and
20,813 pins (1,414 ``SDFHx1``), and hold buffers (``HB4xp67``) 876 cells,
89 um2 and 3,504 pins.

Of T21's 3,527 hold buffers, about 2,700 drive a scan input (``SI``): in
the band 1,046 on the register file's flops, 631 on the merge buffers' and
440 on the output slice's. ``scripts/layout/scan_link_hold.tcl`` follows
each band flop's scan input back to the previous flop of its chain:

.. code-block:: text

   T21  band scan links, same clock gate:        793 plain,     6 buffered
   T21  band scan links, different clock gate:  1553 plain,  2203 buffered

A link inside one clock gate needs a hold buffer almost never; a link
between two gates more often than not, since the gates' branches of the
tree differ in delay and the scan input is a direct wire. The stitch
walked each chain's share of the band by nearest neighbour alone, so 82%
of its links crossed a gate.

2 Changes
=========

``928a440``:

* ``flow/top/scan_stitch.tcl``: the nearest-neighbour walk finishes the
  flops of one clock net (one gate, before the tree) before it steps to
  another. On R1's placement the links between gates fall from 4,534 to
  490, and the scan wire (Manhattan, flop to flop) grows from 16.9 to
  34.8 mm.
* ``flow/top/place.tcl``: two free sites a side in global placement in
  place of one (placement trial in the T20 record: the band's peak 11%
  lower).

``248e42b``:

* ``flow/top/global_route.tcl``: M4 keeps 0.25 (was 0.10), M6 0.20 (was
  0.05), M7 0.10 (was 0.05). T20 reached zero overflow without rip-up, so
  the band's horizontal wiring can leave M4 for M6 and M8; the router's
  worst layer in T21 was M4 (4,706 of 17,208 violations after pass 1).

3 Runs
======

T22 ran ``make top-global-route THREADS=8 PART_DB=build/lkf_part/final.odb``
of ``928a440`` in a copy of R1's build folder; synthesis and the
partition did not rerun, the views were written again from R1's
``final.odb`` (one corner a session) and the top ran from its floorplan.
Variant A is that commit's global route; variant B is the same tree with
the adjustments of ``248e42b`` (run from the working tree before that
commit, with the same content).

.. list-table::
   :header-rows: 1

   * - Figure
     - T21 (T20's global route)
     - T22 A
     - T22 B
   * - band peak at placement (25 um bins)
     - 38.1% of cell area, 11,001 pins (R1's placement, same flow)
     - 36.2%, 10,107 pins
     - as A
   * - hold buffers, tree stage / global-route stage
     - 1,161 / 1,774 (R1 tree; T20 global route)
     - 1,200 / 376
     - 1,200 / 377
   * - band scan links between gates, buffered
     - 2,203 of 3,756
     - not counted
     - 692 of 978 (3,438 links inside a gate, 29 buffered)
   * - band peak after global route
     - 54.6% of cell area, 14,073 pins
     - 48.2%, 12,315 pins
     - as A (same placement)
   * - overflow, wire
     - 0, 807,334 um
     - 0, 788,133 um
     - 0, 789,904 um
   * - setup / hold after the stage's repair (SS; FF hold)
     - -69.5 / +11.9; -19.0 (T20)
     - -64.6 / +12.8; -27.0
     - -51.1 / +18.8; -15.6
   * - guides against tracks, band peak (x 125 to 150 um): M2, M3, M4,
       M6, M8 (``scripts/layout/band_guides.tcl``)
     - 63%, 70%, 88%, 64%, 51%
     - 58%, 65%, 81%, 59%, 37%
     - 59%, 65%, 74%, 58%, 49%
   * - detailed route, pass 0: at 80% of the pass / at its end
       (``DRT-0199``)
     - 19,984 / 28,172
     - 16,206 / stopped
     - 14,235 / 20,428

Variant A's route was stopped at 80% of pass 0, since B, on the same
placement, was ahead at every tenth of the pass.

4 A region adjustment for the band
==================================

A third variant kept more of M2 to M6 back inside the band alone
(``set_global_routing_region_adjustment`` over the band: M2 0.60, M3
0.55, M4 0.50, M5 0.35, M6 0.25) on T22's tree. The router's resource
table then read M6 at 43,503,412 reduced of 1,631,807 (-2,565.97%), and it
went into rip-up rounds; with M2 to M4 alone it took 169,000 of M2's
870,000, far more than the band's share of the die, and again went into
rip-up rounds (eight when it was stopped). Neither reached the detailed
route; the region adjustments are not taken into the flow.

5 Detailed route
================

Variant B went on with ``make top-route THREADS=8 TOP_ROUTE_THREADS=8
PART_DB=build/lkf_part/final.odb`` (20 passes at most). The router now
converges, which no top route did before (``DRT-0199`` after each pass):

.. list-table::
   :header-rows: 1

   * - Pass
     - T22 B
     - time
     - T20 / T21
   * - 0
     - 20,428
     - 30 min
     - 28,172
   * - 1
     - 8,468
     - 48 min
     - 17,208
   * - 2
     - 7,984
     - 30 min
     - stopped
   * - 3
     - 2,781
     - 22 min
     -
   * - 4
     - 1,606
     - 14 min
     -
   * - 5
     - 1,219
     - 11 min
     -
   * - 6
     - 952
     - 10 min
     -
   * - 7
     - 793
     - 9 min
     -
   * - 8
     - 709
     - 10 min
     -
   * - 9
     - 616
     - 10 min
     -
   * - 10
     - 431
     - 9 min
     -
   * - 11
     - 209
     - 15 min
     -
   * - 12
     - 139
     - 13 min
     -

The table of pass 1, by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7     V7     M8
   CutSpcTbl            0      0      0      0    324      0    242      0     12      0     10      0      0      0
   EOL                  0    285      0    235      0    242      0     65      0     10      0      2      0      0
   Metal Spacing        2    272      0    846      0    159      0     53      0     10      0      2      0     47
   Min Step             0      0      0      0      0      0      0      0      0      0      0      0      0    106
   Short                0    455     38    398      7    350      7     82      1     17      0      6      0     90
   eolKeepOut           0   1257      0    764      0   1238      0    303      0     45      0      9      0      0

Against T21's pass 1, end-of-line keep-out on M4 fell from 2,857 to 1,238
and on M2 from 2,133 to 1,257, and M8's min-step and short markers from
332 and 320 to 106 and 90. From pass 3 on the count falls every pass.
The run was in pass 13 of at most 20 when the session landed, which ends
it; no database of it was written.

Run T22R, in a third copy of the same build folder, ran ``make top-gds
THREADS=8 TOP_ROUTE_ITERS=1 TOP_ROUTE_THREADS=7
PART_DB=build/lkf_part/final.odb`` from B's global route (the flow of
``248e42b``): passes 0 and 1 (5,568 s, 8,468 violations as B), fill, and
the GDS with R1's partition layout (``runs/lkf_top_route.png``). It is a
database for the own checks on the new chains, not a route to sign off.

6 Own checks on T22R
====================

``make check-scan-top`` (T22R's ``final.odb`` and R1's partition
``final.odb``): ``PASS scan shift lkf_top: 9 chains, 72736 flops, at
least 301 bits a chain, each chain shifted by its own clock (clk,
reg_clk)``. The chains walked one clock gate at a time shift as the
stitch's chain list says.

``make check-flat-timing CORNER=SS``:

.. code-block:: text

   corner SS, mode func
   class                    flat_setup view_setup  flat_hold  view_hold
   top_internal                 -146.8     -146.8       18.1       18.1
   top_to_partition              -68.2      -34.8       37.4       46.8
   partition_to_top              264.1      257.7       44.3       64.4
   partition_internal           -118.2          -       19.7          -
   partition_to_partition            ?          -          ?          -
   all                          -146.8     -146.8       18.1       18.1

The worst top path is the register file's read select again
(``u_reg_file.read_offset[1]`` to ``pattern_value[7]``), the worst
boundary path ``ch7_tvalid`` into ``u_part7``'s value_in entry, and
inside the partitions P14's -118.2 ps. Hold at SS passes in every class.

``make check-flat-timing CORNER=FF``:

.. code-block:: text

   corner FF, mode func
   class                    flat_setup view_setup  flat_hold  view_hold
   top_internal                  139.9      142.3      -27.5      -27.5
   top_to_partition              154.7      219.1       -5.9        2.7
   partition_to_top              404.0      398.3       -9.7        1.6
   partition_internal            243.7          -       -2.7          -
   partition_to_partition            ?          -          ?          -
   all                           139.9      142.3      -27.5      -27.5

Hold at FF misses inside the top (``u_bitmap_merge.g_buffer[0].data[26]``
to ``u_result_out.spare_data[26]``) and across both boundaries by 5.9 and
9.7 ps, where the views read +2.7 and +1.6 ps: the flat netlist still
reads the boundaries 8 to 11 ps worse than the views, as in T21 (26 and
12 ps). The top has no ECO stage that would take these after the route.
