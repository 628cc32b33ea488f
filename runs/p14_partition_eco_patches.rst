.. ----------------------------------------------------------------------------
.. p14_partition_eco_patches.rst -- ECO route with the held nets' patches, run P14
.. ----------------------------------------------------------------------------

=================================================
Partition ECO Route with Held Patches, Run P14
=================================================

Run P14 ran ``make part-gds THREADS=8`` with the flow of commit ``ebed13c``
on the ECO database of run P13 (``eco_placed.odb``, stamp unchanged, so
only the ECO route, the final stage and the GDS ran), then ``signoff run
signoff/lkf_part.toml -j 4 --record``.

1 Cause
=======

The ECO route holds every unchanged net as a special net in a scratch
session read from DEF, so that the router does not rip it up. The holding
code walked each wire with ``dbWirePathItr``, which returns paths and vias
but no patches (the ``RECT`` shapes that the router adds for minimum area
and enclosure). The scratch router therefore did not see the patches of
the held nets, and ECO-routed wires crossed them. Run P13 signed off with
one LVS short (``net10663`` to ``net10719`` on M4), four DRC spacing rules
and 15 routing rules near ECO-routed nets.

2 Fix
=====

``eco_route_scratch.tcl`` reads the patches from the DEF's net section
(``NEW M4 ( x y ) RECT ( dx1 dy1 dx2 dy2 )``, with ``TAPER`` allowed) and
adds them to each held net's special wire. A line with ``RECT`` that does
not parse stops the stage, and a patch of a net that the block does not
hold stops it too. A DEF with ``STYLE 1`` before the point was refused as
an unread patch, as it must be. On run P13's ``eco_placed.def``:

.. code-block:: text

   patches read from eco_placed.def: 122051 on 40210 nets
   pass 1: held nets 61353, nets to route 1222

3 Route
=======

With the patches in place the router found more conflicts, and two
sessions still ended clean (4,062 s for the stage, peak 20.9 GB):

.. code-block:: text

   pass 1: 6370, 1967, 1670, 273, 119, 100, 90 violations (36 min 26 s)
   pass 1: 80 nets in violations, 42 held nets released
   pass 2: held nets from the last pass, nets to route 1263
   pass 2: 482, 98, 64, 10, 9, 9, 0 violations
   router violations after pass 2: 0

The final stage took 419 s and the GDS 18 s.

4 Sign-off
==========

SIGNOFF FAIL, 22 checks pass. The only failed check is LVS, whose pending
row no longer matches a miss (``nothing fails under the pending row
lkf_part:lvs:*: remove the row``); the row is removed, which leaves the run
OPEN. The following table compares it with run P13.

.. list-table::
   :header-rows: 1

   * - Figure
     - P13
     - P14
   * - LVS
     - 1 short
     - pass
   * - DRC, judged rules
     - M2.S.6 81, M3.S.6 237, M4.S.2 38, M5.S.2 6
     - M2.S.6 93, M3.S.6 251
   * - Routing rules
     - 15 (corner spacing, end-of-line keep-out and spacing)
     - 4 (corner spacing M2 257, M3 721, M4 20, M5 2)
   * - Setup, func, SS
     - -115.5 ps, 145 endpoints
     - -118.2 ps, 148 endpoints, TNS -3.661 ns
   * - Hold, FF
     - -2.7 ps, 2 endpoints
     - -2.7 ps, 2 endpoints
   * - Port-register skew, SS / TT / FF
     - 73.7 / 62.5 / 56.7 ps
     - 73.4 / 62.3 / 56.6 ps
   * - Clock slew, TT
     - 62.8 ps, 4 pins
     - 63.6 ps, 4 pins
   * - Data slew, SS / TT / FF
     - 64 / 26 / 24 pins
     - 86 / 35 / 32 pins

The short and the end-of-line and plain spacing markers are gone. The
corner-to-corner spacing markers are left, between ECO-routed and held
nets. The router may not space its wires' corners against special wires
as it does against regular ones; this was not confirmed. Timing is
unchanged apart from the rerouted nets, since the ECO itself did not run
again. Its estimate of the changed nets without parasitics (section 4 of
run P13) is still open. The DRC deck ran on 57 of the die's 285 windows.
