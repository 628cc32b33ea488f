.. ----------------------------------------------------------------------------
.. p11_partition_eco.rst -- ECO on the routed partition, run P11
.. ----------------------------------------------------------------------------

==================================
Partition ECO after Routing, Run P11
==================================

Run P11 took the routed database of run P10 (``detail_route.odb``) through
the ECO stage: timing, slew and clock repair on sign-off's parasitics, then
a detailed route of the changed nets only. It was made with ``THREADS=8``
and the flow of the commit that records it.

1 Parasitics
============

The P10 sign-off run read setup -152.6 ps at SS where the ECO stage's own
timing read +91.1 ps on the same database. Sign-off's SPEF, read into an
OpenROAD session with the SS Liberty alone, gave -152.57 ps on the same path
(``u_suffix.p10_cp[230]`` to ``u_suffix.p11_equal[78]``), so the
difference is in the stage and not in the timer. With SS and FF loaded,
``extract_parasitics`` leaves the session's delays far from the extracted
wires. Written out with ``write_spef`` and read back with ``read_spef
-corner`` for each corner, the same extraction reads sign-off's figure:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``extract_parasitics``, two corners loaded
     - +91.1
     - -14.1
     - +319.6
     - -29.1
   * - the same SPEF read for each corner
     - -152.6
     - -5.5
     - +58.4
     - 0.0
   * - sign-off (func mode)
     - -152.6
     - +10.4
     - not reported
     - +2.5

The flow's hold figures include the shift paths, because the flow leaves
``scan_en`` free. The ECO stage and the final stage now write the SPEF and
read it back for each corner.

2 Repair
========

The port registers (2,022, the registers on paths to and from the ports
other than the clock and ``scan_en``) have a mean arrival of 360.5 ps at SS
and a window of 46.9 ps. Registers more than 40.9 ps late, or the clock gate
above them, take their clock from the input of the buffer that drives them;
the four registers more than 38.9 ps early (``u_decode.d1_*`` and
``d2_*``) each get a ``BUFx2`` on their clock pin:

.. code-block:: text

   clock hop u_scatter.f9_extra/CLK from clknet_leaf_14_clk_regs to clknet_3_6_0_clk_regs (73.1 ps late, 56.6 ps saved)
   clock hop u_config.g_pattern[5].u_suffix_gate.u_icg/CLK from delaynet_0_clk to clknet_leaf_34_clk (56.4 ps late, 28.1 ps saved)
   clock delay on u_decode.d1_extra/CLK (-47.1 ps early)

Thirteen hops were made. The clock pins over 58 ps at SS (60 ps at TT is
the limit) hung on four leaf buffers that the tree had left up to 38 um
from their registers, which move to their registers' centre, and on one
trunk net (``u_bitmap.packed_beat``), which gets its own ``BUFx12`` halfway.

The repairs then ran on the per-corner SPEF: ``repair_design`` (50 slew
violations, 48 buffers), setup with the stall-loop reserve (297 endpoints,
405 cells resized, 284 of them to LVT, 10 buffers, 6 clones), and hold with
an 8 ps margin (74 endpoints from -39.6 ps, 91 buffers). The changed nets
have no parasitics in the session (EST-0027), so the stage's closing
figures (-7.4 ps setup with the reserve, +8.0 ps hold) are estimates.
Cells that kept their place and master were locked for the legalization,
which moved 512 cells by 17.8 um at most. 1,288 nets lost their wires.

3 Routing
=========

Three detailed routes of the changed nets went wrong in the same way:

.. code-block:: text

   Completing 30% with 1281866 violations.

The third kept guides on the changed nets only. A diagnostic route of its
database for one pass ended with 3,334,783 violations after 63 minutes and
reported 2,133 nets that weren't touched as broken (``checkConnectivity
break``, ``pin not visited``). The router's first pass rips up every net in
each region that it works on, and a net without guides can't be routed
again. With guides on every net it did no better. The same kind of route
on P10's own database, with only 12 nets' wires destroyed, read 485
violations at 30%, because few regions were touched.

``flow/part/eco_route.tcl`` therefore holds every net that kept its wire
as a special net, with its shapes as special wires (61,318 nets, 1,527,054
shapes), routes the 1,302 nets without a wire, and puts the held wires back
afterwards. The route then converged, but not to zero:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 6,220
     - 1,867
     - 1,597
     - 209
     - 62
     - 46
     - 46

The first pass took 12 minutes, the six passes 34 minutes. The 46 left are
33 shorts, 9 metal spacing and 4 end-of-line rules, 28 of them on M2, each
between a changed net and a held one, for example three shorts on M3 at
(85.68, 72.47) between ``clknet_0_u_return.r8_clk_clone13`` (the input net
of a moved leaf buffer) and ``bank_read_data[166]``. The router can't move
a held wire, so the stage now releases the held nets named in the first
route's report, with their guides, and routes again.

That run, with the first route capped at six passes, stopped when the
router wrote its pin access points back to the database:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

No ``eco.odb`` was written. A retry on a copy, with ``pin_access`` run
first and ``-no_pin_access`` on the router, read 1,282,743 violations at
30% of its first pass again and was stopped, as did a second retry with
``pin_access`` first and the router's own pin access. The million-violation first
pass therefore follows the pin access points that an ECO session computes
for pins whose nets are already routed. Held as special nets, those pins get
no access points, which is the likely cause of the crash on write-back. It
was not traced further.

4 Not run
=========

The second route, the final stage from ``eco.odb``, the GDS, the routed
views and a sign-off run on the repaired partition were not run. The
partition's sign-off figures stay those of run P10. The ECO stage
(``make part-eco``, split into ``eco.tcl`` up to ``eco_placed.odb`` and
``eco_route.tcl``) was run here as two direct calls of the stage scripts
with make's environment: ``eco.tcl`` with its route section, since removed,
and ``eco_route.tcl`` on the ``eco_placed.odb`` that it wrote. The repair
is the same in both forms of the script.
