.. ----------------------------------------------------------------------------
.. b09_b0_whole_route.rst -- revision B0 routed whole from its guides, B9
.. ----------------------------------------------------------------------------

=========================================
Revision B0 Routed Whole, Run B9
=========================================

1 Run
=====

Revision B0's ECO route now takes every signal and clock wire off the ECO
database and routes the whole partition from the guides of the ECO's
incremental global route (``flow/part/b0_route.tcl``, ``6b4880b``), since
routing the changed nets alone against held wiring did not converge (runs
B6 and B7).

The ECO ran again on run P16's routed partition (``make part-b0-eco
THREADS=8 -o build/lkf_part/eco.odb``, 1,255 s) with P15's figures: 1,056
cells added (1,028 of them the share logic), none of A0's moved, resized
or removed (1,322 allowed), 1,380 nets changed, 2,644 nets without a wire
after the incremental global route. The route ran as ``make
part-b0-route THREADS=8 -o build/lkf_part_b0/eco_placed.odb -o
build/lkf_part/eco.odb``, with its process's OOM score raised so that the
top's sign-off runs beside it would be kept if memory ran out.

2 Result
========

The route took the wires off 65,251 of 67,895 nets and left 43,499
violations after pass 0 (26 min on eight threads), against 32,749 for
P16's own detailed route. Pass 1 stood at 34,846 at its halfway mark
when the kernel's OOM killer ended the route at 26.8 GB, while the top's
sign-off checks and its scan simulation ran beside it. A first start of
the same route on P15's ECO, on six threads, also read 43,499 after pass
0 and ended in pass 1 when its machine was replaced.

B0 therefore still has no routed database, GDS, views or sign-off. The
route needs the machine to itself or with light company: P16's whole
route peaked at 25.3 GB on seven threads, and this one had reached 26.8
GB.
