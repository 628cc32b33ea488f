.. ----------------------------------------------------------------------------
.. b06_b0_eco.rst -- revision B0 ECO on the routed A0 partition, B6
.. ----------------------------------------------------------------------------

=====================================
Revision B0 ECO, Run B6
=====================================

1 Method
========

The B0 logic is small beside the partition, and its inputs already exist in
A0's routed database (``build/lkf_part/eco.odb``, after A0's ECO and its
route). The ECO therefore maps only the new logic and inserts it by script.
``flow/part/b0_delta_synth.tcl`` maps two modules alone with the partition's
cells, dont_use list and ABC script:

* ``lkf_b0_share_compare`` (M5 side): the 28 row compares, gated by the
  request bits between, into seven share flags, 397 cells. Its inputs are
  the D nets of the A0 ``m5_conflict`` and ``m5_requests`` registers.
* ``lkf_b0_grant_follow`` (A6 side): each pair term masked by the share
  flag of its upper slot, and for slots 1 to 7 the request that the A0
  grant logic reads, held back until the reader's grant, 153 cells.

``flow/part/b0_eco.tcl`` then edits the database. It adds the seven
``u_range_map.m5_share`` scan flops (SDFHx1, as their neighbours) on the
clock leaf and scan enable of the pair term of their slot and the slot
below, and stitches them into chain 5 after ``u_range_map.m5_conflict[1]``,
with the chain file updated (8,231 flops). Every functional load of a pair
term takes the masked term at its own polarity, found through A0's buffers
and inverters with scan inputs left on the chain. A request bit feeds both
the lane lookup flags and the grant. Each of its loads is sorted by the
registers that its cone reaches, and only the grant's loads (one gate per
slot) take the held-back request. Cells of outputs that no load reads are
dropped (16). New cells go to the mean place of the cells that they meet
and are legalized with every A0 cell locked.

2 Results
=========

The B0 RTL was synthesized with A0's script for the equivalence check, by
the command of ``make part-b0-synth``. The ECO stage wrote
``eco_placed.odb``:

.. code-block:: text

   lkf_b0_share_compare: 397 cells inserted
   lkf_b0_grant_follow: 153 cells inserted
   ECO cells: added 541, moved 0, resized 0, removed 0, total 541 of 1236 allowed (2% of 61825)
   nets changed by the ECO: 696
   nets without a wire after the incremental global route: 1091

``make -o build/lkf_part/eco.odb part-b0-eco THREADS=1`` then ran both
stages again from their stamps (8 s and 206 s) and wrote a database with
the same SHA-256. The legalizer moved the new cells by at most 6.4 um. ``signoff run
signoff/lkf_part_b0.toml --only equiv``, with ``files.odb`` pointed at
``eco_placed.odb`` for the run, proved the ECO netlist equal to the B0 RTL
synthesized by A0's script: 8,231 of 8,231 registers' next states, 81 of 81
outputs and 600 of 600 macro inputs. The route leaves the netlist as it is.

``flow/part/b0_report_timing.tcl`` gave these slacks with placement
parasitics, scan_en held at 0, and ``flow/part/report_stall.tcl`` gave the
same figures at SS. The A0 column is the same script on A0's
``eco.odb``.

========================================= ========== ==========
Worst slack (ps)                          A0         B0
========================================= ========== ==========
M5 to the stall-loop clock gates, SS      205.6      122.4
M5 to the V0 to A6 registers, SS          262.6      179.4
M5 to the gather registers, SS            78.4       -38.6
M5 to the A6 grant registers, SS          417.8      279.8
Into the share flags, SS                  none       -153.1
Whole partition, SS setup                 -15.3      -153.1
M5 to the stall-loop clock gates, FF hold 160.6      161.9
Whole partition, FF hold                  -24.0      -24.0
Share-flag scan links, FF hold            none       22.8
========================================= ========== ==========

The stall loop keeps 122.4 ps. The share flags miss by 153.1 ps. Their
inputs come from M4's index adder, which is mapped as a ripple of 11 MAJ
cells, so ``m5_conflict`` reaches its D pin 40 ps before the setup edge,
and the compare and OR behind it add four gates. The gather misses by
38.6 ps, through the reader's grant ripple in front of A0's grant logic.

3 A trial that was not kept
===========================

The pair masks were mapped as a module of their own, with the share
registers storing the flag inverted so that the stall loop sees one gate.
The stall loop then kept 141.7 ps, but the two other modules came out of
ABC slower: -194.9 ps into the share flags and -77.6 ps at the gather.
The first form was kept.

4 Not done
==========

The route was started three times with A0's ``eco_route.tcl`` on B0's
folder, by the command of ``make part-b0-route``. It routes every net
without a wire, 1,091 of them: 696 that the ECO changed and 395 whose wires
the incremental global route dropped. Its scratch session, which holds
every routed net as a special net, grew past 7.7 GB in its first pass each
time (8.1 GB at 30% on two threads, 6.2 GB at 10% and rising on one) and
was stopped. Two copies of the scratch session that kept only part of the
partition were tried and not kept. One kept a window around the nets to
route, which covered the whole partition, because those nets reach across
it (``scan_tie_0``, 19 pins, has guides 138.5 um wide). The other kept the
5 um bins within 3 um of their guides (417 of 1,073 bins, 32,222 held nets
instead of 62,020) and still passed 7.7 GB at 10% of its first pass, so
holding fewer nets did not bring the session under that.

There is no routed B0 database yet, so there is no final stage, GDS or
extracted timing, and the ``[frozen]`` table has not been run. Neither
miss above is repaired. The share flags need the request bits earlier at
M5, which comes from M4's index adder, an A0 ripple of MAJ cells.
