.. ----------------------------------------------------------------------------
.. spec.rst -- design specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==================================
Halibut-LKF Design Specification
==================================

Halibut-LKF is the LIKE filter of a columnar scan accelerator. It tests each
row of a string column against a case-folding UTF-8 pattern of the form
``prefix%suffix`` and returns one bit per row. Eight partitions, one for each
LPDDR5X-8533 x16 channel, each decode, fold and match one 16-byte lane word
per core cycle. The top holds the register port, broadcasts table and pattern
loads, and merges the eight bitmaps in row order onto a 512-bit stream. The
design is built in ASAP7 at 1.067 GHz. What is seen at the ports and
registers is given in the Halibut-LKF Interface Specification and is not
repeated here.

1 Levels and names
==================

The design is hardened at two levels and delivered in two revisions. The
names in the following table are used by the locked limits and the sign-off
configurations, and must be kept.

======================= ==================== =====================================================
Item                    Name                 Notes
======================= ==================== =====================================================
Partition               ``lkf_part``         hardened once, placed eight times as ``u_part0`` to
                                             ``u_part7``
Top                     ``lkf_top``          own cells, the eight partitions and, inside them,
                                             64 SRAMs
Revisions               A0, B0               B0 is an ECO on the routed A0 partition (section 11)
Core clock              ``clk``              channel streams, result stream, partitions
Register-port clock     ``reg_clk``          register port front end, top only
Modes                   ``func``, ``shift``  ``scan_en`` is 0 in ``func`` and 1 in ``shift``
Resets                  ``rst_n``,           active low, one for each clock domain
                        ``reg_rst_n``
Sizing parameter        ``END_SLOTS``        string ends resolved per lane word (section 3)
Sign-off configurations ``lkf_part``,        one in ``signoff/`` for each level and revision,
                        ``lkf_top``,         each including its level's locked limits
                        ``lkf_part_b0``,
                        ``lkf_top_b0``
======================= ==================== =====================================================

2 Partition pipeline
====================

The partition accepts one lane word per cycle. A word costs an extra cycle
for each string end beyond ``END_SLOTS`` and for each cycle that a bank
conflict holds it (Halibut-LKF Interface Specification, section 3.4). The
stages are listed below with the unit that holds each, its floorplan region
(section 5.1) and the work done before the register at its end.

========= ============================= ============ ============================================================
Stage     Unit                          Region       Work
========= ============================= ============ ============================================================
V0        ``lkf_value_in``              west end     input register slice, count of string ends, extra-end
                                                     cycles, credit from the bitmap FIFO
D1        ``lkf_utf8_decode``           west end     byte classes, code-point starts with the carried state
D2        ``lkf_utf8_decode``           west end     prefix sums of the starts, 21-bit code-point assembly,
                                                     carry lane
F3        ``lkf_fold_compact``          west end     ASCII fold, compaction of up to eight valid non-ASCII
                                                     code points into request slots
M4        ``lkf_range_map``             west end     64 range compares (8 slots by 8 ranges), priority select
                                                     of the range's delta
M5        ``lkf_range_map``             middle band  13-bit table index, bank and row, pair terms of the eight
                                                     slots
A6        ``lkf_bank_arbiter``,         middle band  grants, request bits on the lanes, address and enable
          ``lkf_gather``                             registers beside each macro
R7        ``lkf_table_bank`` (8)        SRAM rows    SRAM read
R8        ``lkf_return``                middle band  bank word to request slot, one of three entries, result
                                                     collector
F9        ``lkf_scatter``               east end     folded code points back to their lanes beside the ASCII
                                                     path
P10, P11  ``lkf_prefix_engine``,        east end     per-lane compares against the patterns, segmented scans,
          ``lkf_suffix_engine``                      last 16 code points of each string
E12       ``lkf_end_resolve``           east end     ``END_SLOTS`` end slots per cycle, row result and length
                                                     check
B13       ``lkf_bitmap_pack``           east end     64-row packing, 18-entry output FIFO, ``bitmap_`` port
========= ============================= ============ ============================================================

A word carries 16 byte lanes and a carry lane ahead of them. The carry lane
holds a character split across the previous word, or the one invalid code
point of a sequence that the word's first byte truncates, so a word holds at
most 17 code points. Only valid non-ASCII code points take request slots, and
a word has at most eight of them. ``lkf_config`` holds the range map and both
patterns in flops. The kit's clock gate, the synchronizer flops and the SRAM
are reached only through the wrappers ``lkf_clock_gate``, ``lkf_sync`` and
``lkf_table_bank``.

The table index of a code point is its value plus the range's DELTA in 13
bits, where DELTA is stored as the table base minus the range base. Index
bits [2:0] select the bank, bits [10:3] the row and bits [12:11] the entry,
so no division is needed (Halibut-LKF Interface Specification, section 2.2).

A word taken into the input slice has its folded code points registered at
the end of F9, 10 cycles later, when no conflict holds it. That is 9 cycles
from the V0 register, and the plan's spare cycle is spent on the input slice,
whose two-entry skid buffer keeps ``value_tready`` a register, so that the
stall does not reach the port in the same cycle. The limit is 10 cycles (Halibut-LKF Interface Specification,
section 3.5), so no spare cycle is left. Every stage carries its own word
and extra-beat flags and the top merges bitmaps through FIFOs, so no
alignment depends on the exact figure, but it must stay within the limit.

The stall decision is a one-cycle loop and the main timing risk of the
partition. M5 registers a pair term for each two slots, which is set when
both slots make a request and share a bank. The table index is added by a
parallel prefix, so that the table-limit compare and the request bits are
ready in time for these terms. In A6 the hold is the OR of the pair terms
whose lower slot has not yet been served, and each bank grants its lowest
waiting slot. No count or maximum over the grant decisions is formed. The
request bits are applied to the lanes in A6 rather than in M5.

The hold reaches clock-gate enables and a few flags only, as listed below.

=============================== ===============================================================
Unit                            Loads of the hold
=============================== ===============================================================
``lkf_value_in``                issue gate (issue counters and flags), V0 data gate, skid
                                buffer control, ``value_tready``, ``sts_extra_end``
``lkf_utf8_decode``             carried-bytes gate, D1 and D2 gates
``lkf_fold_compact``            F3 gate
``lkf_range_map``               M4 and M5 gates
``lkf_bank_arbiter``            A6 gate, served flags, A6 word flag, ``sts_conflict``
=============================== ===============================================================

The word and extra-beat flags of D1 to M5 sit behind their stage gates,
which reset also opens. The credit and beat counts of V0 also move while the
pipeline is held, so each is kept as a count taken behind the issue gate and
a count returned outside it, and the count is their difference.

Extra-end cycles are inserted at V0 as empty beats, on each of which
``lkf_end_resolve`` resolves one further end of the word it keeps. Nothing
after A6 stalls. The credit from the bitmap FIFO stops V0 early enough that
the rows in flight always fit. V0 takes a credit at issue for each beat
that a word may push, and can use it again two cycles after the beat leaves
the ``bitmap_`` port. With the sink ready a credit is free again 18 cycles
after its issue, so the FIFO has 18 entries and V0 18 credits, and a run of
one-word segments, each pushing one beat, still issues one word a cycle.

3 Size
======

The planned size is 28,000 cells for each partition and 16,000 for the top,
about 240,000 cells and 64 macros in all. The estimates by unit are listed
below. They are replaced by the counts of the first synthesis.

==================================== ======= ============================================ =======
Partition unit                       Cells   Top unit                                     Cells
==================================== ======= ============================================ =======
input, decoder                       3,600   register port, handshake, shadow registers   4,500
fold, compaction                     3,500   load broadcast, spine registers              2,500
range map                            5,500   bitmap merge, 8 FIFOs, join                  4,500
arbiter, gather, banks               2,000   512-bit output slice                         2,000
return, scatter                      5,000   port buffers, resets, scan control           2,500
prefix, suffix, end slots, bitmap    7,000
configuration                        1,400
==================================== ======= ============================================ =======

About 8,000 of the partition's cells are flops, because every stage carries
the lane word. Counted at the area of the scan flop (``SDFHx1``, 0.36 um2),
with an average of 0.07 um2 for the other cells, the partition's cells take
about 4,400 um2.

``END_SLOTS`` is the number of string ends that ``lkf_end_resolve`` resolves
for each lane word. It was planned at 2 and may be set from 1 to 4. The plan
gave each end slot roughly 3,000 cells, a 16-entry alignment of 21-bit code
points and 16 comparators. The suffix engine instead compares every lane
with all sixteen suffix code points and carries the match state from word to
word, so it keeps no history of code points and an end slot only selects one
row bit (about 100 cells). Built the planned way, the end resolver alone
measured 8,875, 12,880 and 20,686 cells for 1, 2 and 4 slots. The value is
chosen at the first synthesis to bring the partition nearest to 28,000
cells. The measured counts below are the synthesized netlist of the whole
partition, ABC's buffers included, before the floorplan removes about 6,200
of them.

========== ========
END_SLOTS  Cells
========== ========
1          54,060
2          54,403
3          54,511
4          54,594
========== ========

``END_SLOTS`` is 1, the value nearest to the plan, although every value is
far above it. By unit, the range map (about 12,000 cells against 5,500), the
return crossbar and scatter (about 10,400 against 5,000), the suffix engine
(about 17,600) and one output inverter for each of the 8,218 flops, which
map to ``DFFHQN`` with an inverting output, account for most of the excess.
The match block also needs one stage more than planned: rows are registered
in E13 and the bitmap FIFO in B14.

4 Memories
==========

Each partition holds eight ``fakeram_256x64`` macros from the kit, one for
each table bank. Each word holds three 21-bit table entries. The properties
of the macro that the design relies on are listed below.

================== ===============================================================
Property           Value
================== ===============================================================
Organization       256 words of 64 bits, single port
Size               16.72 um by 42 um (702 um2)
Signal pins        all on one 42 um edge, on M4, read data nearest one end,
                   write data in the middle, address, enables and clock nearest
                   the other end
Supply             M4 rails across the macro
Timing view        typical only, used at every corner
Clock to output    218 ps, 240 ps with the 10% derate of section 9.1
================== ===============================================================

Since the macro has only a typical view, every figure that rests on it is an
estimate. This covers the paths into and out of the SRAMs, their power and
the IR drop near them, and reports mark such figures as estimates.

5 Floorplan
===========

5.1 Partition
-------------

The partition outline is a 1.3:1 rectangle at 52% starting utilization, where
utilization is the area of the standard cells (scan flops included, from the
synthesized netlist) and of the macros over the core. The outline follows as
shown below.

============================================ ========================
Quantity                                     Value
============================================ ========================
Standard cells with scan flops (section 3)   about 4,400 um2
SRAMs, 8 x 702 um2                           5,618 um2
Core at 52% utilization                      about 19,000 um2
Outline at 1.3:1                             about 157 um by 121 um
============================================ ========================

These are planning figures. The outline is fixed at RTL freeze from the
measured area, and the die of section 5.2 follows from it.

The partition is described here as it is placed in the west column, where its
long edges run east to west. Those edges are shared with the neighbouring
partitions and carry no pins. The data flow runs from the die-facing west
edge to the spine edge in the east.

The eight SRAMs lie flush with the north and south edges, four on each, in
facing pairs. One macro of each pair is mirrored, so the pins of both face a
channel of about 10 um between them, and the backs of the two pairs abut. A
row of four therefore spans about 87 um in the middle of the length, which
leaves an end region of about 35 um at each side. The read-data pins lie at
the end of each macro nearest the middle band, so the north row is placed
unflipped and the south row flipped about the x axis. Each SRAM input keeps
room for about five hold buffers, and the channels between SRAMs get soft
placement blockages at their mouths.

The regions hold the stages as listed in section 2:

* the west end holds V0 to M4 beside the ``value_`` pins,
* the middle band, about 37 um high between the SRAM rows, holds M5, the
  arbiter, the gather and return crossbars, and the address and data
  registers next to the macro pins, with free rows kept beside M5 and the
  arbiter for B0,
* the east end holds the scatter, the match engines, the pattern flops, the
  bitmap FIFO and the spine-edge pins.

The partition's pins are placed by edge as follows.

=============================== ==================================================================
Edge                            Pins
=============================== ==================================================================
West (die-facing short edge)    ``value_tdata``, ``value_tuser``, ``value_tlast``, ``value_tvalid``,
                                ``value_tready``
East (spine edge)               ``bitmap_``, ``cfg_``, ``sts_``, ``scan_``, ``rst_n``, and ``clk``
                                at the middle of the edge
North and south (long edges)    none
Over the core, on M6            ``VDD``, ``VSS``
=============================== ==================================================================

The partition routes on M1 to M6. One third of the M6 tracks, in evenly
spaced horizontal bands across the whole partition, carries no partition
wiring and is left to top buses that cross the columns.

5.2 Top
-------

The top places two columns of four partitions around a central spine. The
west partitions are placed R0 and the east ones mirrored (MY), so the
``value_`` pins of each face its own die edge, where its channel's pins lie.
The plain channels between partitions, and between a partition and the die
edge, are 4 um wide. The die follows from the partition outline as shown
below.

============ ================================================================= ========
Direction    Make-up                                                           Size
============ ================================================================= ========
East-west    4 um channel, 187.8 um partition, 30 um spine, 187.8 um            413.5 um
             partition, 4 um channel
North-south  4 um channel, four 143.6 um partitions with three 4 um channels,   620.7 um
             30 um north band
============ ================================================================= ========

The north band is 30 um high. At 20 um its rows were 60 to 85% full after
the clock tree and timing repair, and the detailed router could not clear
it (run T15).

The spine holds, beside each partition, its configuration, status and
bitmap registers (``lkf_spine``). The north band holds the barrier, the
bitmap merge with its head buffers, the output slice, the register port and
its synchronizers, next to the result, register, scan, clock and reset pins
on the north edge. The top routes on M1 to M7.

5.3 Top register stages
-----------------------

The spine runs about 580 um from the north band to the southern partitions.
At SS a buffered net of that length takes about 500 ps, which leaves too
little of the cycle for logic at either end. Every signal between the north
band and the spine units is therefore registered on its way, so that no net
between two registers spans more than two partition heights (about 290 um),
and no path runs from the spine through logic in the north band and back.

The configuration leaves ``lkf_load_broadcast`` from an output stage in the
north band, ``cfg_stop`` and the target included, and runs down each column
of spine units. The ``cfg_`` registers of a spine unit drive its own
partition and the spine unit below it, so partition ``p`` sees a change
``2 + (p mod 4)`` cycles after the barrier's state register. Every ``cfg_``
field passes the same registers, so a write still reaches each partition one
cycle ahead of the release that follows it.

Each spine unit registers a bitmap beat taken from its partition and sends it
up the spine in the next cycle. The merge keeps a head buffer for each
partition, a head register with a queue of three entries behind it, and
joins the eight head registers inside the north band. A spine unit sends
only against a credit for a free entry of its head buffer, and the merge
returns one registered credit for each beat that it takes. Four entries
cover the four cycles from a pop to the arrival of the beat that its credit
lets in, so each partition can still deliver one beat in every cycle. The
output slice takes its data from the head registers, and the ``res_``
registers drive the pins with no logic after them.

The register file is spread along the north band as well. It decodes a
captured access into one-cycle write strobes and read selects in the next
cycle, performs it in the cycle after that, and reads through two registered
mux stages, so the address drives only the decode registers.

The register stages of each path are listed below. A count gives the cycles
from the start of the path to its last register.

================================== ============================================== ==================
Path                               Registers                                      Cycles
================================== ============================================== ==================
configuration, barrier to          barrier state, output stage, the spine units   ``2 + (p mod 4)``
partition ``p``                    above ``p`` in its column and its own
status, partition to barrier       spine unit, copy in ``lkf_load_broadcast``     2
conflict and extra-end events      spine unit, copy in ``lkf_reg_file``           2
bitmap beat, ``bitmap_``           spine send register, head buffer, output       3 at the earliest
handshake to ``res_tvalid``        slice
credit, merge pop to               credit register in the merge, count and        2
``bitmap_ready``                   ready in the spine unit
register access, captured          decode strobes and read selects, first read    3
address to acknowledge             stage, read data and acknowledge
core reset to partition ``rst_n``  reset synchronizer, spine unit                 1 after the
                                                                                  synchronizer
================================== ============================================== ==================

The barrier's round trip grows with the chain. A change of stop reaches
partitions 3 and 7 five cycles after the barrier's state register, their
status is valid two cycles later and reaches the copies two cycles after
that, nine cycles in all. The barrier waits 15 cycles after each change
before it trusts the copies. The core reset is not chained. It reaches the
reset register of every spine unit directly, so that all partitions enter
and leave reset in the same cycle.

6 Clocks
========

The clocks are listed below. The core period is the channel rate of
17.07 GB/s over a 16-byte lane word.

============================ ======== ========= ==============================================
Clock                        Mode     Period    Use
============================ ======== ========= ==============================================
``clk``                      func     937.5 ps  channel streams, partitions, result stream
``reg_clk``                  func     10 ns     register port front end, asynchronous to
                                                ``clk``
``clk`` and ``reg_clk``      shift    5 ns      scan shift
============================ ======== ========= ==============================================

``clk`` enters at the north edge and runs down the spine as a balanced trunk
to the ``clk`` pin of each partition. Inside a partition one tree serves the
registers, and the SRAM clock pins hang on it rather than on a separate macro
tree. A partition's port registers sit about 250 ps behind its pin. The top's
registers that talk to a partition are therefore balanced to that
partition's insertion delay at each corner, by delay on their leaf nets after
the tree is built, and the top's other ``clk`` registers are balanced to the
same arrival. Only flat timing shows the skew that remains, so flat timing is
run on every full pass.

``reg_clk`` clocks only the register port's front end. A request crosses into
``clk`` by a four-phase request and acknowledge handshake, each direction
through a two-flop synchronizer. The core side captures the address and data
when it accepts a request, and holds read data in its own registers until
the front end has taken it, so each data crossing is qualified by the
handshake. The crossing paths keep a maximum-delay bound in the constraints
and are not cut by false paths or clock groups.

Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind ``lkf_clock_gate``, with
the test enable on ``scan_en``.

7 Resets
========

What each reset does is specified in the Halibut-LKF Interface Specification,
section 1.2, with its minimum length. Both resets are asynchronous at the top
pins. Each is synchronized in its own domain by a two-flop ``lkf_sync`` and
then acts synchronously, because ASAP7 has no scan flop with an asynchronous
reset. Each is also synchronized into the other domain, so that the other
side of the register-port handshake can act on it. The top passes the
synchronized core reset to the ``rst_n`` pin of each partition through a
register stage in that partition's spine unit. Resets clear control state
only (valid bits, counters, state machines, the carried decoder state), and
a register behind a clock gate that is reset has the reset in its gate
enable.

8 Scan
======

The design has full scan. Synthesis maps flops to ``DFFHQN``, an odb script
swaps them to ``SDFHx1`` after the floorplan, and the chains are stitched by
location after global placement. ``SDFHx1`` has only an inverted output, so a
chain inverts at every stage. Each partition has 8 chains of about 1,000
flops. The top links them with its own flops into 9 chains, one clock domain
to a chain, so no lockup latch is needed. Chains 0 to 7 link one chain of
each partition, in partition order, with the top's ``clk`` flops, and chain 8
holds the ``reg_clk`` flops. In ``shift`` both clocks run at 5 ns and the
clock gates are held open by their test enable.

9 Timing
========

9.1 Corners and margins
-----------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Derates of
5% early and late apply to cells and nets, and 10% to the SRAMs because they
have only a typical view. Clock uncertainty is 30 ps for setup and 8 ps for
hold. That leaves about 840 ps of the core period for clock-to-output, logic,
wire and setup, or about 16 levels of two-input gates at SS. An SRAM read
takes 240 ps of it. Placed timing at SS, with scan flops, clock gates,
derates and uncertainty in, must be within 5% of the period before RTL
freeze.

9.2 Top port budgets
--------------------

The top's port budgets in ``func`` are listed below. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, and every minimum delay is 0.

=================================== ========= ========= =============
Ports                               Input     Output    Clock
=================================== ========= ========= =============
``ch0_`` to ``ch7_``                375 ps    375 ps    ``clk``
``res_``                            420 ps    420 ps    ``clk``
``reg_``                            5 ns      5 ns      ``reg_clk``
=================================== ========= ========= =============

The channel ready outputs return to read buffers at the die edge and take the
same budget as the channel inputs. ``res_tready`` takes the result stream's.
The scan ports are timed in ``shift`` only.

9.3 Partition port budgets
--------------------------

The partition's budgets are derived from the top's, as listed below.

========================================================= ========= ========= =====================================
Ports                                                     Input     Output    Derivation
========================================================= ========= ========= =====================================
``value_tdata``, ``value_tuser``, ``value_tlast``,        400 ps    400 ps    channel budget, the top's port buffer
``value_tvalid`` in, ``value_tready`` out                                     and about 10 um of wire
``cfg_``, ``bitmap_ready``, ``rst_n`` in,                 300 ps    300 ps    spine register and wire, see below
``bitmap_``, ``sts_`` out
========================================================= ========= ========= =====================================

A spine-edge input is launched by a spine register beside the partition. At
SS with the 5% derate, its clock-to-output is about 120 ps (``SDFHx1`` into a
few femtofarads). A buffer and up to about 40 um of wire along the spine edge
add about 70 ps, and the skew left after balancing adds up to about 30 ps.
The sum of about 220 ps is rounded up to 300 ps, which keeps about 80 ps for
detours and hold buffers on these nets. On outputs the outside share is the
wire and buffer to the spine register and its setup time, which is smaller,
and the same 300 ps is kept. Every minimum delay is 0.

Every budget counts from the mean clock arrival at the registers of its
level. At the partition that arrival includes the trunk and the partition's
own tree. At the top it includes the trunk and the delay that balances the
top's registers to the partitions' insertion delay (section 6). A partition's
budgets, taken against its own registers, therefore agree with the top's
budgets taken against the top's registers, as long as that balance holds.
Flat timing of the eight placed partitions with the top checks it.

9.4 Stall loop reserve
----------------------

In A0 the paths from the M5 registers through A6 to the hold keep at least
160 ps of setup slack, which was planned for B0's share logic on them. B0 as
built puts its logic ahead of the M5 registers instead (section 11), so the
reserve stays unused. The placement check lists the worst slack of these
paths to the V0 registers, to each clock gate and to the other registers of
D1 to A6, and of the paths from M5 through the grants to the gather.

9.5 Threshold voltages
----------------------

Synthesis maps to RVT and LVT cells. SLVT cells are used only in timing
repair and make up at most 28% of all cells.

10 Power
========

The power grid of each level is listed below.

=========== ======= ====================================================================
Level       Layer   Structure
=========== ======= ====================================================================
Partition   M1, M2  follow-pins on every standard-cell row
Partition   M5      straps across the whole core, joining the SRAMs' M4 rails where
                    they cross
Partition   M6      straps between the reserved bands, carrying the ``VDD`` and ``VSS``
                    pins
Top         M7      straps joined to the partitions' M6 straps
=========== ======= ====================================================================

Static IR drop is at most 2.5% on each rail. Because the drops of the two
levels add, it is shared as 1.5% inside the partition, from its M6 supply
pins, and 1.0% in the top, from its M7 straps to the partition pins. Each
SRAM counts with 3 mW on top of its Liberty power.

11 Revision B0
==============

In B0 a lookup whose table address equals that of the preceding request slot
shares that slot's read, so doubled letters no longer stall. The request
slots also carry code points that make no request (index 6144 or more, or no
range), and such a slot between two equal lookups does not stop the share
(Halibut-LKF Interface Specification, section 3.4). A run of slots whose
requests all have one bank and row therefore makes one read.

B0 changes only the pair terms that M5 registers. The term of slots ``l`` and
``u`` (``l < u``) is set when both make a request in the same bank, unless
``u`` has the row of ``l`` and every slot between them that makes a request
has it too. Each term is decided from the address compares of its own pairs
(bank and row of all 28 pairs) and the request bits, so no term waits for
the share decision of another slot. A6, the gather and R8 are A0's. A sharing
slot then waits only for the lower slots of its bank outside its run, which
are the slots that the run's first slot waits for, so A0's grant rule grants
the whole run in one cycle, and R8 hands each slot its own entry of the
shared word. B0 adds no flop, and the stall loop and the gather keep A0's
paths.

In the ECO the pair terms are formed again from the M4 registers by a
module of their own (``eco/lkf_b0_share_compare.sv``), because A0's
netlist adds the table index by a ripple of majority cells and leaves its
pair terms about 27 ps of setup slack at SS. The module forms the carries by
a parallel prefix from the propagate terms of A0's adder and an OR gate on
each bit's operands, and drives the D pins of A0's ``m5_conflict``
registers. A0's own pair-term gates stay in place without a load. The change
is about 1,050 cells, against the seven compares and about 120 gates first
planned.

The B0 RTL is a patch in ``eco/`` that make applies to a copy of the RTL, so
A0's RTL and scripts stay as they are and make still rebuilds A0. The ECO is
a scripted stage on the routed A0 partition database, under these rules:

* macros, pins, the power grid and the clock tree stay fixed,
* at most 2% of the standard cells are added, moved or resized,
* new flops join an existing clock-gate leaf and scan chain.

B0's cells are placed in free rows between the M4 registers and M5, and the
stall loop keeps A0's reserve (section 9.4). Data-path hold repair is allowed while the clock
tree is frozen. After the route, cells on paths short of setup and the
drivers of nets over the slew limit may take their SLVT twins, which keep
footprint, pins and wires, and a hold buffer may become a delay cell of its
size or one site smaller where its pins stay reached. A0's own swaps are
taken over first, and any other change of an A0 cell counts as resized. B0 must meet every A0 target in all eight placements. It is
proved equivalent to the B0 RTL, signed off with its own configuration
holding the same limits and a ``[frozen]`` table, and signed off again with
the top.

12 Verification
===============

A Python reference model in ``model/`` gives the bitmap beats and the cycle
cost of every word, for A0 and B0, and the top's merge. A partition testbench
and a top testbench are written from this specification and the Halibut-LKF
Interface Specification independently of the RTL, and check every output
against the model. Each has a sustained ``workload`` run that prints
``FIGURE lane_words_per_kcycle``, the input words accepted per 1,000 cycles
over a conflict-free section with at most ``END_SLOTS`` ends per word, an
always-valid source and an always-ready sink. The top prints the lowest of
the eight channels. The goal is at least 1000. The rest of the run is mixed
text for power activity. The resets are tested alone and together, at their
minimum length, in mid-traffic, from a random state and in each cycle of a
register-port transfer, with an access in the first cycle after each reset
ends.

The ``signoff`` command judges function, logic, timing, layout and the
decks. The project's own scripts cover the rest, as listed below. Static IR
drop needs no script of its own, because ``signoff`` measures each level's
share (1.5% in the partition, 1.0% in the top, section 10) at that level.

========================== ==================================================================
Script                     Check
========================== ==================================================================
scan shift                 a shift simulation through every chain of both levels
reset simulation           a short four-state simulation (Icarus) in which no control output
                           is unknown after reset
flat timing                the eight partitions' netlists with the top, at each corner
floorplan (CI)             utilization, keep-outs, pin sides, macro orientation, scan chains
                           and routing layers of the placed partition
cell mix                   at most 28% SLVT cells (section 9.5), and the standard-cell
                           utilization of each level
skew and insertion delay   spine registers against each partition's insertion delay, at
                           each corner
lookup latency             10 cycles from the input slice to the F9 register (section 2)
range multicycle path      no range-map stage loads a valid word in the cycle in which a range
                           register changes or the next, in every bench run of both levels
end slots                  the partition testbench with ``END_SLOTS`` set to each value from 1
                           to 4 (section 3), on words of 1 to 16 string ends
========================== ==================================================================
