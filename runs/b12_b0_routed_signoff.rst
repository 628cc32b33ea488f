.. ----------------------------------------------------------------------------
.. b12_b0_routed_signoff.rst -- B0 routed whole and signed off, B12 to B14, T28B
.. ----------------------------------------------------------------------------

=====================================================================
Revision B0 Routed Whole and Signed Off, Runs B12 to B14 and T28B
=====================================================================

1 Run B12
=========

Run B12 was the detailed route of revision B0 from B11's global-route
database (``make part-b0-route THREADS=10 -o build/lkf_part/eco.odb -o
build/lkf_part/scan_chains.txt -o build/lkf_part_b0/delta.done -o
build/lkf_part_b0/eco_placed.odb -o build/lkf_part_b0/eco_global_route.odb``
of ``cd23d85``), with nothing heavy beside it for its first passes. It
converged in eight passes, 1 h 48 min on ten threads, at a peak of
26.5 GB:

.. code-block:: text

   B12   35,956   9,426   8,307   407   27   4   4   0
   B10   43,499  15,424  13,693  5,009  4,076  3,803  3,484  3,337  3,246 (stopped)
   P16   32,749   7,933   6,754   261    9   3   3   0

The routed partition has 686,515 um of wire (P16: 642,703 um), 956,623
vias (P16: 906,035) and 0 antenna violations. The final stage, the GDS
and the views of both revisions' top followed (``make part-b0-final
part-b0-views``, then ``make top-b0-gds top-b0-views``).

2 Names of the new cells
========================

The final stage read its own SPEF back with 730 STA-1650 and STA-1648
warnings, and sign-off's power and IR checks stopped on the same names
("the parasitics do not fit the layout"). All are the 96 cells
``b0_share_g_index[i].g_generate[j].u_generate`` of the share module.
The database keeps the brackets of a flat name escaped
(``u_config.g_range\[1\].low\[16\]``), as read_verilog leaves A0's
names, while ``flow/part/b0_eco.tcl`` created its cells with the
brackets bare. OpenRCX then writes names that OpenSTA cannot find when
it reads the file back, and the coupling capacitance at those pins was
dropped. A scratch session on B12's database that escaped the 96 names,
extracted and read the SPEF back gave no warning. The ECO now creates
its cells and nets with escaped names. For the sign-off below, B12's
routed database was renamed so by a scratch script (96 cells, no net,
no shape changed), and the final stage, GDS and views were made again
from it (run B12R).

3 Sign-off of B12R
==================

``signoff run signoff/lkf_part_b0.toml -j 4 --record`` gave SIGNOFF FAIL
with 26 checks passing, among them frozen, equiv, rtl, LVS, routing,
DRC, IR, power (67.248 mW), gatesim and mutants. Before the rename the
same run had also failed power, IR and parasitics on the names above.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 526 pins over; worst u_config.g_range[1].low[16]/D 1.867 ns
                      capacitance/func/SS: 1 pin over; b0_share_1374/Y 24.25 fF (at most 23.04)
   FAIL  slack        setup/func/SS: -0.59066 ns, cfg_data[16] to u_config.g_range[1].low[16]/D; 382 of 19162
                      hold/*/FF: -0.089837 ns, u_config.g_range[6].delta[9]/QN to u_config.g_range[7].delta[9]/SI; 126
   FAIL  clocks       port_skew/func/SS/clk: 0.10841 ns, u_config.g_range[7].delta[6]/CLK; 50 of 1903
                      slew/func/TT: 298.57 ps, u_config.g_range[7].delta[6]/CLK; 12 of 9165 pins

=================== ================= =====================
Figure              P16 (A0)          B12R (B0)
=================== ================= =====================
setup SS            -57.1 ps (90)     -590.7 ps (382)
setup TT / FF       met               -427.4 / -300.2 ps
hold FF             -7.0 ps (1)       -89.8 ps (126)
slew pins SS        1                 526
port skew SS        100.5 ps          108.4 ps
clock slew TT       met               298.6 ps (12 pins)
DRC                 M2.S.6, M3.S.6    pass
router corners      M2 to M4          pass
wire                642,703 um        686,515 um
=================== ================= =====================

4 Causes
========

The misses come from the route, not from the share logic. The worst net,
from ``place13952`` at (113.0, 22.1) um to the eight ``low[16]``
registers at x 20 to 40 um, has 293 resistor segments and 16.2 kOhm in
B12R's SPEF against 38 and 2.2 kOhm in P16's, and its guides wander from
y 0 to 95.8 um and to the east edge in one-gcell steps on M2 and M3.
Against P16's SPEF, 367 nets carry more than 1.5 times their capacitance
and 15 more than five times, among them the leaf clock net
``clknet_3_2__leaf_u_range_map.m4_clk`` (5.7 times); total net
capacitance rose from 121.7 to 131.7 pF.

Two things in B11's global route lead there. It reached zero overflow
only after 49 rounds against P16's 16. The share module's 1,056 cells
bring the 5 um bins around (45 to 75, 40 to 55) um to 79 to 92% of their
area, 17 to 26 points of it new cells, and the extra rounds are the likely
source of the detours (not traced net by net).
And it ran without the clocks defined: the router reported "Found 0
clock nets" (P16: 1,684), so the tree's nets were routed as signals on
any layer, with no priority, which the clock slew, port skew and the
hold misses at ``u_config.g_range[7]`` (98 ps on its last leaf wire at
FF) show.

5 Run B13
=========

Run B13 tried the route of run B10 again, the whole partition from the
guides of the ECO's incremental global route, now with B11's padded new
cells (``flow/part/b0_route.tcl`` of ``fda4c2f`` on B11's
``eco_placed.odb``, a scratch run on eight threads). After passes 0 and 1
it read 43,369 and 14,909 violations, against B10's 43,499 and 15,424, so
the padding alone changes little on those guides. It was stopped in pass
2, to free the memory for the sign-off of B0's top.

6 Run B14
=========

Run B14 ran the ECO with escaped names and a global route that read the
constraints first (``make part-b0-global-route THREADS=10 -o
build/lkf_part/eco.odb -o build/lkf_part/scan_chains.txt -o
build/lkf_part_b0/delta.done`` with that change to
``flow/part/b0_global_route.tcl``). The ECO gave B11's counts (1,056
cells added, none of A0's changed, 1,380 nets). The router found 1,684
clock nets, as P16's did, and routed them first on M4 to M6, but the
signals then did not fit: after 78 rounds it stopped with 25 overflows
(M3 3, M4 9, M5 11, M6 2) and 853,547 um (GRT-0116), so B14 has no
database. A second try with the capacities of M2 to M6 raised by a tenth
(adjustments 0.3, 0.25 and 0.15, a scratch copy of the stage) was still
short of zero overflow after 68 rounds, when the router took the
non-default rule off a clock net and began its rounds again; it had not
ended when this record was written. The committed stage is therefore
B11's, which reaches zero overflow but routes the tree as signals.

7 Top of revision B0, T28B
==========================

``signoff run signoff/lkf_top_b0.toml -j 4 --record`` ran on T28's top
layout with B12R's partition merged in (``make top-b0-gds top-b0-views``)
and the partitions' scan inputs held as in run T28E. Its misses are T28's
own (output setup, slew, clock slew at two pins, the M4 short in routing
and LVS, IR in sign-off's model) and those that B12R's views bring in:

.. code-block:: text

   FAIL  slack    setup/func/SS: -0.39113 ns, u_spine0.part_cfg_data[16]/QN to u_part0/cfg_data[16]; 264 of 16260
                  hold/func/FF: -0.074449 ns, u_spine4.part_cfg_data[52]/QN to u_part4/cfg_data[52]; 365 of 16205
   FAIL  macros   lef/lkf_part: 12 differences from the LEF that the layout was made with

B12R's LEF differs from A0's in its obstructions alone: they start at y
0.091 um rather than 0.133 um, and cover SLVTN and SLVTP as well, since
the ECO's sizing of the share module chose 326 SLVT cells. The top's
figures equal T28's where the partition does not enter (equiv, rtl,
gatesim and mutants pass).

8 Not run
=========

The own checks of ``make signoff`` (scan shift, flat timing, clock
balance, IR split) were not run on B0. No timing ECO ran on B12R: the
[frozen] limit leaves 266 cells beside the share module's 1,056, and the
misses sit on detoured wires that a reroute, not a cell, mends.
