.. ----------------------------------------------------------------------------
.. b10_b0_route_padding.rst -- B0's whole route, stopped; padding and a full
.. global route for the next, B10 and B11
.. ----------------------------------------------------------------------------

===================================================================
Revision B0 Routed Whole, Runs B10 and B11
===================================================================

1 Run B10
=========

Run B10 repeated run B9's whole-partition route of revision B0 on P16's
ECO database (``make part-b0-route THREADS=8 -o
build/lkf_part_b0/eco_placed.odb -o build/lkf_part/eco.odb`` of
``fda4c2f``, the route script of ``6b4880b``), this time beside the top's
run T28 only. Its peak was 26.0 GB. It read these violations after
passes 0 to 8, about 25 minutes a pass at first and 10 at the end:

.. code-block:: text

   43,499  15,424  13,693  5,009  4,076  3,803  3,484  3,337  3,246

P16's own route of the same partition read 32,749, 7,933, 6,754, 261, 9,
3, 3 and 0 after passes 0 to 7. The route was stopped in pass 9, 3 h 8
min after its start, as not converging; it wrote no database.

2 Causes
========

Two things differ between B0's route and the A0 route stage, both read
from the scripts:

* ``flow/part/b0_eco.tcl`` legalized the 1,056 new cells with a placement
  padding of 0, so that they abut each other and A0's cells. The A0 flow
  keeps one site free on either side of every cell from its global-route
  stage on, because the detailed route of run P9 left most of its
  violations at M2 end-of-line keep-outs between the pin accesses of
  abutting cells.
* The guides that B10 routed from came from the ECO's incremental global
  route, for the 1,380 changed nets, and from A0's global route for the
  rest. The incremental route ran without the layer adjustments of the A0
  stage (M2 0.4, M3 0.35, M4 to M6 0.2), and A0's guides do not allow for
  the new cells' pins.

A0's own ECO also placed its cells without padding: a check of P16's
ECO database with a padding of one site on every cell reports 122
padding failures (``check_placement``, DPL-0011).

3 Changes
=========

``6b26e3b`` gives every new cell of the B0 ECO one site of padding on
either side (``dpl::set_padding_inst``) and leaves A0's cells locked and
unpadded. The B0 route stage (``flow/part/b0_route.tcl``) now takes every
signal and clock wire off, runs ``pin_access`` and a full global route
with the A0 stage's adjustments and 100 congestion iterations, and then
the detailed route as before.

4 Run B11
=========

Run B11 ran the ECO and the route of ``6b26e3b`` on P16's ECO database
(``make part-b0-route THREADS=10 -o build/lkf_part/eco.odb -o
build/lkf_part/scan_chains.txt -o build/lkf_part_b0/delta.done``). The
ECO (1,338 s) added 1,056 cells and moved, resized or removed none of
A0's (1,322 allowed), changed 1,380 nets, and left 2,554 nets without a
wire after its incremental global route (2,644 without the padding). The
legalization with the padding moved the new cells 9,540.5 um in all from their starting places, 17.9 um at most; the legalization after sizing 4.0 um at most.

The first start of the route was stopped in its global route after 14
minutes, to make the global route a stage of its own (``cd23d85``), and
the route was started again from the ECO's database (``-o
build/lkf_part_b0/eco_placed.odb`` as well). The global route took the
wires off 65,341 of 67,895 nets and reached zero overflow after 49
rounds (32 min 25 s), with 844,734 um of wire and M2 to M6 at 59.4%,
60.0%, 44.5%, 35.0% and 31.2% of their capacity. P16's own global route
took 16 rounds to 786,325 um, at 58.2%, 57.1%, 41.6%, 30.3% and 27.4%.
The stage wrote ``build/lkf_part_b0/eco_global_route.odb``. The detailed
route from it read 35,956 violations after pass 0 (38 min on ten
threads beside the top's sign-off, peak 23.7 GB), against B10's 43,499
and P16's 32,749. The kernel's OOM killer ended it at 24.0 GB in pass 1,
at 20%, while the top's flat timing check and a sign-off run of the top
(run T28) ran beside it. The next run starts from the global route's
database, with the machine nearly to itself.
