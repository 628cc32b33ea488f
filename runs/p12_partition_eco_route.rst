.. ----------------------------------------------------------------------------
.. p12_partition_eco_route.rst -- ECO route from DEF sessions, run P12
.. ----------------------------------------------------------------------------

=========================================
Partition ECO Route from DEF, Run P12
=========================================

Run P12 ran ``make part-eco THREADS=8`` on the routed database of run P10
(``detail_route.odb``, stamp unchanged), then ``make part-gds`` from the
ECO's database and ``signoff run signoff/lkf_part.toml -j 8 --record``. The
ECO stage (``eco.tcl``) ran unchanged from run P11 and made the same repair:
13 clock hops, 4 delay buffers, 50 slew repairs, 297 setup endpoints, and
1,288 nets without wires. Its closing estimate was -7.4 ps setup (with the
stall reserve) and +13.0 ps hold at SS.

1 Route
=======

Run P11's route stopped with signal 11 when the router wrote pin access
points back into the ECO's database. ``eco_route.tcl`` now writes that
database as DEF with its guides and routes in scratch sessions read from
the DEF, which have no stored access points. The first pass holds every
wired net as a special net and routes the rest. It wrote back without a
crash:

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
   * - First session
     - 6,201
     - 1,938
     - 1,662
     - 229
     - 85
     - 58
     - 54

A release of the held nets named in those violations inside the same
session failed at once:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net _01163_

The release therefore runs in a second session, read from the first
session's DEF, where the 42 released nets get their guides again. Its
first try read the guides before the release, so the released nets (then
still special) got none, were left unrouted, and the copy refused them
(``routed net _01163_ has no scratch wire to copy``). With the release ahead
of the guides, the second session routed 1,331 nets in 20 passes (485, 119,
64, 20, 18, 18, then 1 from pass 6 on), 30 minutes and 20.7 GB at the peak.
Its wires were copied into the ECO's database with ``dbWire::append`` from
a second chip read from the DEF, and each copy was compared with its source
shape by shape. The first session's results were reused by the hash of its
inputs. That hash was written by hand for the first session, which had run
before the reuse was added, and again after an edit that touched only the
second session's branch of the script.

The one violation left is a short on M3 at (72.97, 66.52) between
``net8484``, which was released, and ``net8443``, which was held in both
sessions because the first session's report did not name it. The stage now
repeats the release for up to four sessions (commit ``43a9e3d``), which has
not run.

2 Sign-off
==========

Sign-off gave SIGNOFF FAIL. The table compares it with run P10.

.. list-table::
   :header-rows: 1

   * - Item
     - P10 (no ECO)
     - P12 (ECO)
   * - Setup, func, SS
     - -152.6 ps, 266 endpoints
     - -86.7 ps, 227 endpoints, TNS -3,595 ps
   * - Hold, func, SS / TT / FF
     - pass (+2.5 ps FF)
     - -4.8 / -19.9 / -27.2 ps (5 / 55 / 133 endpoints)
   * - Data slew over 320 ps, SS / TT / FF
     - 103 / 17 / 7 pins
     - 69 / 24 / 21 pins
   * - Port-register skew, SS / TT / FF (limit 46.9 ps)
     - 73.1 / 63.3 / 58.3 ps
     - 62.8 / 47.8 / pass ps (336 / 10 / 0 registers)
   * - Clock slew at TT (limit 60 ps)
     - 85.4 ps, 31 pins
     - 183.4 ps, 9 pins (``u_scatter.f9_extra/CLK``)
   * - LVS
     - pass
     - 1 short (``net8443`` to ``net8484``), 11 shapes missing from the GDS
   * - DRC (judged rules)
     - pass
     - 7 rules, 15,768 V1 enclosure markers on M2
   * - Routing rules
     - pass
     - 16 rules, 20,275 M2 minimum-area markers

The worst setup path is still in the suffix compare
(``u_suffix.p10_cp[268]`` to ``u_suffix.p11_equal[29]``). The new hold misses run from ``u_scatter.f9_lanes`` into
``u_suffix.p10_cp``: the ECO's clock hops made some capture registers late.
The worst clock slew is on ``u_scatter.f9_extra``, the register that the
ECO hopped to a trunk net.

3 Patches
=========

The DRC and routing markers lie on nets that the ECO did not touch. The
router's patches were counted in each database by their wire opcodes:

.. code-block:: text

   build/lkf_part/detail_route.odb nets 62452 rects 128752
   build/lkf_part/eco_placed.odb   nets 61318 rects 0
   build/lkf_part/eco.odb          nets 62609 rects 7810

The ECO stage writes its database after ``extract_parasitics``, which
drops the patches of every wire. The 7,810 left are those of the 1,331
nets routed again. The shape-by-shape comparison of the copy did not see
this, because the wire path iterator does not return patches. ``eco.tcl``
now extracts in a session of its own. Run on a copy of P10's
``detail_route.odb`` (stage script called directly, ``THREADS=8``), it made
the same repair (-7.4 ps setup, +13.0 ps hold at SS, 1,288 nets to route)
and kept the patches:

.. code-block:: text

   eco_placed.odb nets 61318 rects 121931

The scratch sessions still hold each untouched net by the shapes of its
wire path, which leave the patches out, so the router does not see them as
obstacles. A conflict between a held patch and a new wire would show only
in sign-off's DRC.

4 Not run
=========

The repeated release, the ECO stage with its separate extraction, a final
database with the patches kept, the routed views of P12 and flat timing on
them were not run. The partition views used by the top remain run P10's.
