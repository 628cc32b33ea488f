.. ----------------------------------------------------------------------------
.. integration.rst -- hand-off views and chip integration notes
.. ----------------------------------------------------------------------------

=================================
Halibut-LKF Integration Notes
=================================

Halibut-LKF reaches chip integration as one hard macro, ``lkf_top``, in ASAP7.
It contains eight hardened partitions (``lkf_part``) with their 64 SRAMs, and
is delivered in revisions A0 and B0, which have the same outline, pins and
power grid. Ports, registers and behaviour are specified in the Halibut-LKF
Interface Specification. Floorplan, clocks and budgets are derived in the
Halibut-LKF Design Specification.

1 Views
=======

Each revision has a full set of views for both levels. ``make views`` writes
them to ``build/views/a0/`` and ``build/views/b0/``, named after the level
(``lkf_top`` or ``lkf_part``) as listed below.

========== ============================= ===================================================
View       File                          Notes
========== ============================= ===================================================
GDS        ``LEVEL.gds``                 merged layout with the partitions (section 7 on the
                                         SRAMs)
LEF        ``LEVEL.lef``                 abstract with pins and obstructions
Liberty    ``LEVEL_SS.lib``,             timing model for each corner, written from an SDC
           ``LEVEL_TT.lib``,             without a driving cell on the clock ports, one
           ``LEVEL_FF.lib``              corner to a session
Netlist    ``LEVEL.v``                   final netlist, scan chains stitched
SPEF       ``LEVEL.spef``                one extraction, since the kit has one set of rules
SDC        ``LEVEL_func.sdc``,           the committed constraints of each mode
           ``LEVEL_shift.sdc``
========== ============================= ===================================================

The Liberty models leave out the driving cell of the clock ports, which the
timing model would otherwise count into every arc. The integrator's own
clock driver takes its place in chip-level timing. Each corner's model is
written in a session with that corner alone, so that each carries its own
clock-to-output delays.

2 Pins and budgets
==================

The top's pins are placed by edge as listed below, with their budgets in
``func``. Each channel's pins lie on the die edge beside the partition that
they feed. Budgets count from the mean clock arrival at the top's registers
(section 5). Every port is specified with ``BUFx4_ASAP7_75t_R`` as its driver
and 4 fF of load, and every minimum delay is 0.

================================ ============ ============= ======================================
Pins                             Edge         Clock         Budget in ``func``
================================ ============ ============= ======================================
``ch0_`` to ``ch3_``             west         ``clk``       375 ps input and output delay
``ch4_`` to ``ch7_``             east         ``clk``       375 ps input and output delay
``res_``                         north        ``clk``       420 ps input and output delay
``reg_``                         north        ``reg_clk``   5 ns input and output delay
``scan_``                        north        both          timed in ``shift`` only
``clk``, ``reg_clk``             north        \-            \-
``rst_n``, ``reg_rst_n``         north        \-            asynchronous
``VDD``, ``VSS``                 M7 straps    \-            \-
================================ ============ ============= ======================================

The channel ready outputs return to the read buffers at the die edge and
take the channel budget. ``res_tready`` takes the result stream's.

3 Clocks and resets
===================

``clk`` and ``reg_clk`` are asynchronous to each other, and no phase
relation between them is needed. Each drives a tree inside the top from its
north-edge pin.

Both resets are asynchronous at the pins. They may be asserted and released
at any time relative to either clock, alone or together, and are
synchronized inside the top. Each must be held for at least the minimum
length given in the Halibut-LKF Interface Specification, section 1.2. A
single chip reset may drive both if it meets that length. After ``rst_n``
the channels accept no words until the first COMMIT completes, so the
start-up software must commit a configuration before any column is sent.

4 Scan
======

The top has 9 scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains
0 to 7 run on ``clk`` and pass through one chain of each partition in
partition order. Chain 8 runs on ``reg_clk``. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 5 ns. ``scan_en`` also holds the
clock gates open. The scan flops have an inverted output, so each chain
inverts at every stage and the value at ``scan_out`` depends on the parity
of the chain length. The chain lists written at scan stitching give the
order and length of each chain. The chains need no lockup latches, because
each stays in one clock domain.

Chain ``k`` of the top (``k`` from 0 to 7) is stitched in the order below.
The top's ``clk`` flops are shared out by place, so each chain takes an
eighth of the north band and an eighth of each spine strip.

===== =========================================================================
Step  Segment
===== =========================================================================
1     ``scan_in[k]``, then chain ``k`` of ``u_part0``
2     the chain's band of the spine strip beside ``u_part0``
3     chain ``k`` and spine band of ``u_part1`` to ``u_part7`` in turn, as in
      steps 1 and 2
4     the chain's strip of the north band, ending beside ``scan_out[k]``
5     ``scan_out[k]``
===== =========================================================================

The chains end in the north band, because the scan outputs keep the result
stream's budget in ``func``.

Chain 8 holds every ``reg_clk`` flop, from ``scan_in[8]`` to ``scan_out[8]``.
In every chain the first stage of a synchronizer is followed directly by its
second stage, so no chain ends on a first stage and no first stage drives
another flop.

5 Clock balance
===============

The budgets of section 2 count from the mean clock arrival at the top's
registers, which lies after the trunk and the partitions' insertion delay,
not at the ``clk`` pin. The Liberty models carry this delay in their arcs.
The chip clock tree must deliver ``clk`` to the channel read buffers and to
the NoC bridge so that their registers are balanced to that arrival, since
the 375 ps and 420 ps budgets leave no room for an unbalanced insertion
delay. The ``reg_clk`` budgets are loose enough that the register port's
host needs no balance beyond its own timing closure.

6 Power and routing
===================

The top's grid has M7 straps, which are its ``VDD`` and ``VSS`` pins and
which the chip grid joins. Inside the top the M7 straps are joined to the
partitions' supply pins on M6. The static IR-drop limit of 2.5% is shared
between the partitions and the top down from the top's M7 straps. The drop
of the chip grid to those straps is outside it and must be budgeted at chip
level. Each SRAM counts with 3 mW on top of its Liberty power in that
analysis.

The partitions route on M1 to M6 and leave a third of the M6 tracks over
them, in evenly spaced horizontal bands, to the top's buses that cross a
column. The top routes on M1 to M7, so chip-level routes cross it only above
M7.

7 Estimates
===========

The SRAMs have a typical view only, which serves every corner with a 10%
derate. Every figure that rests on it is an estimate: the paths into and out
of the SRAMs at every corner, the SRAMs' power, and the IR drop near them.
The README marks such figures.

The kit provides no GDS layout for ``fakeram_256x64``, only its LEF
abstract. The GDS therefore holds each SRAM as a cell reference without
layout, and the chip's memory layout must be merged in its place.

8 Rebuilding
============

Every view is built from a clean checkout of the repository and the
installed tools. The make targets are listed below. The README gives the
current status of each revision, including any target not yet met.

================== ==========================================================================
Target             Result
================== ==========================================================================
``make synth``     synthesized netlists and area reports of both levels
``make place``     floorplan, scan swap, power grid and global placement of the partition,
                   with placed timing by stage and the floorplan and supply checks
``make signoff``   every level of both revisions rebuilt to GDS, the ECO included, then the
                   ``signoff`` command on each, and the project's own checks on A0 (hours,
                   outside CI)
``make views``     the views of section 1 for both revisions
``make eco``       the B0 partition, from the ``eco/`` patch applied to a copy of the RTL and
                   the ECO script run on the routed A0 partition database
================== ==========================================================================
