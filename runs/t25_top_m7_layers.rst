.. ----------------------------------------------------------------------------
.. t25_top_m7_layers.rst -- the top back on M2 to M7, runs T25 to T25C
.. ----------------------------------------------------------------------------

=============================================
The Top Back on M2 to M7, Runs T25 to T25C
=============================================

R2's sign-off found 1,583 of the top's nets with wiring on M8:

.. code-block:: text

   fail top_layer: 1583 nets above M7: _000_ on M8 at 125.648 600.516 um,
        cfg_data[15] on M8 at 193.680 586.996 um, ...

The specification gives the top M1 to M7. Runs T20 to R2 let the top's
signal nets take M8 in the global-route, route and ECO stages, to clear the
north band's overflow (run T19), and no run before R2 reached this check.
The flow is back on M2 to M7 (``adbfb6c``), and ``make check-top-layers``
in CI holds the layer settings of every top stage to M7. It failed on the
flow before that commit and fails on ``tests/cases/top_route_m8.tcl``. The
runs below look for the band capacity that M8 gave.

1 Runs
======

Each run used ``make top-global-route`` with the partition of R1 and its
views, make told to leave the synthesized netlist and the views.

* T25: the global-route stage of ``adbfb6c``'s layers on R2's tree (the
  stage alone, ``THREADS=8``).
* T25B: the same layers and a 40 um north band (die 10 um taller), from the
  floorplan (``THREADS=4``).
* T25C: the same layers, the 30 um band, and the result stream's pins in
  two blocks of four-track pitch beside ``clk`` instead of along the whole
  north edge, from the floorplan (``THREADS=4``).

2 Results
=========

The table gives each global route next to T22's variant B (R2's global
route, M2 to M8). Slack is the global-route stage's own, on global-route
parasitics at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Rounds to zero overflow
     - Wire (um)
     - Router time
     - Setup SS before / after repair (ps)
     - Hold FF before / after repair (ps)
   * - T22 B (M2 to M8)
     - 0
     - 784,805
     - 1 min 1 s
     - -51.1 after
     - -15.6 after
   * - T25
     - 60
     - 853,125
     - 56 min 46 s
     - -3,608.4 / not reached
     - -1,070.5 / not reached
   * - T25B (40 um band)
     - more than 30, stopped in round 30 after about 80 min
     - not reached
     - not reached
     - not reached
     - not reached
   * - T25C (result pins beside clk)
     - 3
     - 742,448
     - 1 min 39 s
     - -102.4 / -113.7
     - -17.8 / -30.8

T25's route is T19's again: the band's overflow goes out through the
channels between partition rows, and the detours cost 3.6 ns. T25 was
stopped in the stage's repairs and T25B in its rip-up rounds, since a
taller band alone did not clear the overflow in the time that T25C took to
reach the end of its stage.

T25C needs no detour. With the 512 result pins spread along the 405 um
edge, the output slice's port registers followed them, and the data,
enables and clock gates of the slice ran the length of the band. Beside
``clk`` the band carries less than with M8 before (742,448 um of wire
against 784,805 um), and M6 and M7 are used at 6.1% and 2.9%.

3 T25C's timing
===============

The stage's setup repair left 272 endpoints at SS and its hold repair put
in 1,131 buffers (T22: 377), and setup after repair reads -113.7 ps, from
the register file's address decode:

.. code-block:: text

   u_reg_file.addr[6]/CLK                       927.5   clock arrival
   u_reg_file.addr[6]/QN        SDFHx1   126.2  1053.7
   hold9905/Y                   HB4xp67  122.9  1177.3
   hold8686/Y                   BUFx4     39.9  1217.5
   u_reg_file._20222_/Y         INVx1     16.0  1234.3
   hold8687/Y                   HB4xp67  121.7  1356.2
   u_reg_file._20233_/Y         AND2x2    71.7  1428.1
   hold8688/Y                   HB4xp67  158.4  1587.3
   u_reg_file._20235_/Y         NAND2x1  120.9  1708.8
   u_reg_file._22166_/Y         NOR2x1    72.8  1783.1
   u_reg_file.prefix_write[15]/CLK              776.5   clock arrival
   slack                                       -113.7

Three hold cells carry 403 ps of the path, and the launching register is
clocked 151 ps after the capturing one, so the hold repair padded a path
whose setup it then broke. The hold at FF before repair (-17.8 ps) and
after it (-30.8 ps) point the same way. The address registers hang below the register
file's capture gate, whose branch leaves the tree's leaf at 462.6 ps and
reaches the gate at 892.6 ps, through a wire buffer of 198.7 ps and three
of the tree's ``leaf_delay`` buffers:

.. code-block:: text

   clkbuf_leaf_109_clk/Y    BUFx8     54.3   462.6
   max_length6776/Y         BUFx16f   32.5   495.1
   wire6775/Y               BUFx12    57.4   552.5
   wire6774/Y               BUFx16f  198.7   751.2
   leaf_delay_6951/Y        BUFx4     49.5   800.7
   leaf_delay_7622/Y        BUFx4     26.6   827.3
   leaf_delay_7623/Y        BUFx4     28.8   856.1
   u_capture_gate.u_icg/GCLK ICGx1    36.5   892.6
   u_reg_file.addr[6]/CLK                    927.5

The write strobes are clocked at 776.5 ps. The leaf delay buffers are the
tree stage's own balancing of the gated branch. The capture gate stands
at (51.2, 604.3) um in the band's west part, but its leaf,
``clkbuf_leaf_109_clk``, stands in the spine at (199.8, 358.6) um, at the
height of the second partition row, so its clock runs about 400 um up the
spine and along the band through the wire buffers at (189.9, 436.9) and
(107.6, 584.0) um. The tree stage's database already has it so, with the
repair's wire buffers in place; in R2's tree the same gate, then at
(22.5, 605.1) um, hung from buffers in the band at x 86 to 149 um. Why
the tree builder hung it from a spine leaf in T25C was not traced.

A trial of the tree stage (run T25D, not kept) moved every leaf whose
tree buffer stood more than 100 um away, behind the repair's wire buffers,
onto the input net of the nearest leaf at or below the balance target
within 60 um. It found no such leaf within 60 um of the capture gate, nor
of three register leaves of the band's west part, whose tree buffers all
stand over 100 um away, and the five leaves it did move hung from one
spine buffer and were moved onto each other's nets. The stage was stopped
before the global route. The west part of the band needs leaves of its
own from the tree builder, not a pull after it.

Run T25E pulled such a leaf onto the nearest buffer leaf within 60 um
whose own tree buffer stands within 100 um, whatever its arrival, and left
the balance below to even them out (``9edca97``, ``make
top-global-route THREADS=4`` from T25C's placement). Eleven leaves moved,
four band-west register leaves among them; the capture gate again found
no such leaf. After the global-route stage's repair (zero overflow, 748,421
um) setup reads -69.0 ps at SS, now on the channel ``tvalid`` inputs into
the partitions, hold +17.6 ps at SS and -6.7 ps at FF, with 884 hold
buffers (T25C: -113.7 ps, -30.8 ps, 1,131).

4 What followed
===============

The result pins' placement went into the flow (``1d62301``), and the leaf
pull of T25E into the tree stage (``9edca97``). The detailed route was not
started on T25C or T25E: setup at -113.7 ps after the stage's repair
is not near enough, and T22's -51.1 ps ended at -140.7 ps after R2's
route. The register file's clock skew and the hold repair on it come
first.

5 Not done
==========

No detailed route, extraction or sign-off of a top on M2 to M7 exists.
T25B's tree and placement were not looked at. The 40 um band would change
the top's outline, and T25C keeps the outline (405.432 x 611.820 um).
