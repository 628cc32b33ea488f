.. ----------------------------------------------------------------------------
.. interface.rst -- ports, registers and visible behaviour
.. ----------------------------------------------------------------------------

=====================================
Halibut-LKF Interface Specification
=====================================

Halibut-LKF filters string columns with a case-folding UTF-8 ``LIKE`` pattern
of the form ``prefix%suffix``. Eight partitions (``lkf_part``), one for each
memory channel, each take one 16-byte lane word per core cycle and return one
bit per row. The top (``lkf_top``) holds the register port, broadcasts table
and pattern loads, and merges the eight bitmaps in row order onto a 512-bit
stream. This document gives everything that is seen at the ports and
registers of both levels. The reference model in ``model/`` implements it.

1 Clocks and resets
===================

1.1 Clocks
----------

The design has two clocks. They are asynchronous to each other.

=========== ========== ============================================================
Clock       Period     Use
=========== ========== ============================================================
``clk``     937.5 ps   core clock: channel streams, result stream, partitions
``reg_clk`` 10 ns      register port front end (top only)
=========== ========== ============================================================

In scan shift mode (``scan_en`` = 1) both clocks run at 5 ns.

1.2 Resets
----------

Both resets are active low and asynchronous at the top pins. Each is
synchronized in its own domain by two flops and then acts synchronously. Each
is also synchronized into the other domain. A reset must stay asserted for at
least 48 ``clk`` cycles and at least 4 ``reg_clk`` cycles, whichever is
longer (45 ns with the periods above), so that both domains and the
partitions see it.

The following table gives what each reset does when it is asserted alone.

================ =========================================================================
Reset            Effect
================ =========================================================================
``rst_n``        Clears the core domain: partitions, shadow and active configuration,
                 pause, commit and barrier state, merge FIFOs, counters and the result
                 slice. Channel ``tready`` and ``res_tvalid`` are 0 during reset. A
                 register access that the core had not acknowledged when the reset began
                 is acknowledged after the reset ends without being performed (reads
                 return 0), and STATUS.CORE_RESET is set. A request raised within
                 three ``reg_clk`` cycles after ``rst_n`` falls may be either cut in
                 this way or performed after the reset. New accesses wait until the
                 reset has ended. Table contents are not cleared.
``reg_rst_n``    Clears the ``reg_clk`` front end. ``reg_ack`` is 0 during reset. A
                 request that the core has already taken is completed in the core,
                 including a commit and its release, and its acknowledge is discarded. A
                 request still in the synchronizer when the reset begins is not
                 performed. The core keeps running and keeps its configuration.
both             Everything above. After both end, the design is in its reset state.
================ =========================================================================

After ``rst_n`` the partitions are held (channel ``tready`` is 0) until the
first COMMIT completes, so no row is matched against an unloaded pattern.

At the partition, ``rst_n`` is synchronous to ``clk`` and is driven by the top
through one register stage. A partition in reset drives ``value_tready``,
``bitmap_valid``, ``sts_idle`` and ``sts_held`` to 0 and ignores ``cfg_valid``.
The first stream beat or register request after a reset may come in the
first cycle after the reset ends. A partition configuration write waits for
``sts_idle`` (section 3.3), which rises no earlier than the second cycle.

2 Function
==========

2.1 Rows and matching
---------------------

A row is a string of bytes. Its last byte carries the string-end flag. The
bytes are decoded as UTF-8 (RFC 3629): well-formed sequences give their code
point. Each maximal subpart of an ill-formed sequence, as defined for U+FFFD
substitution in the Unicode Standard (section 3.9), gives one invalid code
point. These cases give invalid code points:

* a stray continuation byte (each one alone),
* the bytes C0, C1 and F5 to FF (each one alone),
* a lead byte followed by fewer continuations than it needs, or by a byte that
  is not allowed in that position (E0 needs A0 to BF next, ED needs 80 to 9F,
  F0 needs 90 to BF, F4 needs 80 to 8F), which gives one invalid code point for
  the lead and the valid continuations that follow it,
* a sequence that a string end cuts, which gives one invalid code point ending
  at the flagged byte,

A sequence that is still open at the end of a ``tlast`` word is padding, as
section 2.3 states. An invalid code point needs no lookup and never equals a
pattern code point.

Each code point is then folded. Code points 0x41 to 0x5A fold to 0x61 to 0x7A
and other ASCII code points are unchanged. A valid code point of 0x80 or more
is compared with the eight ranges of the range map. The lowest-numbered
enabled range with ``LO <= cp <= HI`` gives the table index
``(cp + DELTA) mod 8192``. If the index is below 6144 the folded code point is
the table entry at that index, otherwise the code point is unchanged. A code
point that no range holds is unchanged.

A row matches when all three of these hold:

* the first ``PREFIX_LEN`` folded code points equal ``PREFIX_CP[0]`` onward,
* the last ``SUFFIX_LEN`` folded code points equal ``SUFFIX_CP[0]`` onward
  (``SUFFIX_CP[0]`` is the first code point of the suffix in text order),
* the row has at least ``PREFIX_LEN + SUFFIX_LEN`` code points.

An empty pattern part always matches. Pattern code points are compared as
written, so the host writes them folded. An empty row is sent as the single
byte 0xFF with its end flag. It decodes to one invalid code point, so it
matches exactly when both pattern lengths are 0.

2.2 Table layout
----------------

The table holds 6144 folded code points in eight banks of 256 words. Each word
holds three 21-bit entries. For table index ``i``, bits [2:0] select the bank,
bits [10:3] the word and bits [12:11] the entry: entry 0 is word bits [20:0],
entry 1 bits [41:21], entry 2 bits [62:42]. Word bit 63 is unused. The table
address of a lookup is its bank and word (``i[10:0]``, bank in bits [2:0] and
word in bits [10:3]). ``TABLE_ADDR`` and ``cfg_addr`` of a table write use the
same layout. The table is loaded by
words (section 5.3). Its contents are unknown after power-up and are not
cleared by a reset.

2.3 Columns, segments and blocks
--------------------------------

Rows are dealt to the channels in blocks of 64 in rotation. Block ``b`` of
channel ``c`` holds rows ``(8b + c) * 64`` onward, and its bitmap is bits
``64c`` to ``64c + 63`` of result word ``b``. Bit ``k`` of a bitmap is row
``k`` of the block. A column is one pass over a string column. On each
channel it is a segment, a run of lane words that ends with a ``tlast`` word.
Every channel carries at least one word in every column. Bytes after the last
string end of a segment are padding. A decoder state that is still open at the
end of a segment is discarded.

3 Partition ports (``lkf_part``)
================================

All partition ports are synchronous to ``clk``. Every output is driven by a
flop. The following table lists them.

======================= ===== ===== ===============================================================
Port                    Dir   Width Description
======================= ===== ===== ===============================================================
``clk``                 in    1     core clock
``rst_n``               in    1     synchronous reset, active low
``value_tdata``         in    128   lane word, byte ``k`` at bits ``8k+7:8k``, byte 0 first in text
``value_tuser``         in    16    bit ``k`` set: byte ``k`` is the last byte of a string
``value_tlast``         in    1     last word of the segment
``value_tvalid``        in    1     word valid
``value_tready``        out   1     word accepted when both are 1
``bitmap_data``         out   64    bitmap of one block, bit ``k`` = row ``k``
``bitmap_last``         out   1     last bitmap of the segment
``bitmap_empty``        out   1     the segment has no rows (with ``bitmap_last``, data 0)
``bitmap_valid``        out   1     bitmap valid
``bitmap_ready``        in    1     bitmap taken when both are 1
``cfg_valid``           in    1     configuration write
``cfg_table``           in    1     1: table write, 0: register write
``cfg_addr``            in    11    table word address, or register index (section 3.3)
``cfg_data``            in    64    write data
``cfg_stop``            in    1     hold at the next column boundary
``cfg_target_valid``    in    1     ``cfg_target`` is valid
``cfg_target``          in    8     column count at which to hold
``sts_idle``            out   1     held and empty: configuration writes are applied
``sts_held``            out   1     held at a column boundary
``sts_in_column``       out   1     a segment has begun and its ``tlast`` word is not yet accepted
``sts_column``          out   8     count of ``tlast`` words accepted, modulo 256
``sts_conflict``        out   1     pulse: a cycle lost to a bank conflict
``sts_extra_end``       out   1     pulse: a cycle lost to a string end beyond ``END_SLOTS``
``scan_en``             in    1     scan shift enable
``scan_in``             in    8     scan chain inputs
``scan_out``            out   8     scan chain outputs (0 until the chains are stitched)
======================= ===== ===== ===============================================================

3.1 Value stream
----------------

The value stream is AXI4-Stream. A word is accepted in each cycle in which
``value_tvalid`` and ``value_tready`` are both 1. A word costs one cycle, plus
one cycle for each string end beyond ``END_SLOTS`` (1), plus one cycle for
each cycle that the bank arbiter holds it (section 3.4). With a source that is
always valid, a sink that is always ready and no such extra cycles, the
partition accepts one word in every cycle. ``value_tready`` may also be 0
while the bitmap FIFO has no room for the rows in flight, and while the
partition is held. The input slice holds up to two words, so a stall does
not reach ``value_tready`` in the same cycle. A hold at the column barrier
does: no first word of a new segment is accepted while the partition is held.

3.2 Bitmap stream
-----------------

Each block of 64 rows gives one bitmap beat, in row order. A full bitmap is
held until the next string end or the ``tlast`` word of the segment, so that
the last bitmap of every segment carries ``bitmap_last``. Bits above the last
row of a segment are 0. A segment without rows gives one beat with
``bitmap_last`` and ``bitmap_empty`` set and data 0. So every segment gives
exactly one beat with ``bitmap_last``.

3.3 Configuration and the column barrier
----------------------------------------

The partition counts the ``tlast`` words that it accepts (``sts_column``).
It is inside a column from the first accepted word of a segment until it
accepts the ``tlast`` word. ``sts_column`` and ``sts_in_column`` change in
the cycle after the edge that accepts the word. With ``cfg_stop`` at 1, the partition accepts no
first word of a new segment while ``cfg_target_valid`` is 0, or while
``sts_column`` equals ``cfg_target``. It then reports ``sts_held``. Since the
``cfg_`` inputs act one cycle late, a word may still be accepted in the cycle
in which ``cfg_stop`` rises, and ``sts_held`` and ``sts_idle`` are valid from
the second cycle after a change of ``cfg_stop``. When also
every accepted word has left the pipeline, and its bitmaps have been taken, it
reports ``sts_idle``. With ``cfg_target_valid`` at 0, the sum of
``sts_column`` and ``sts_in_column`` no longer changes from the second cycle
after ``cfg_stop`` rises. It is the count at the end of the newest column that
the partition has begun.

The top uses this in three steps. It asserts ``cfg_stop`` and waits until
the stop has reached every partition and their status has returned. It then
sets ``cfg_target`` to the largest sum of ``sts_column`` and
``sts_in_column`` among the eight (counted modulo 256) and asserts
``cfg_target_valid``. It does not wait for ``sts_held`` first, because a
partition held before the first word of a column would keep the others from
finishing that column, as the merge needs its bitmaps (section 4.1).
Partitions that are behind, held ones included, then finish their columns up
to that count and stop. When all eight report ``sts_idle``, the top sends its
writes and releases them by clearing ``cfg_stop`` and ``cfg_target_valid``.

A configuration write is applied only while ``sts_idle`` is 1, and is
ignored at other times. ``sts_idle`` in the cycle of ``cfg_valid`` decides.
Writes are not allowed in the two cycles after a change of ``cfg_stop``. So a table write never meets a lookup. The
configuration registers, by ``cfg_addr`` with ``cfg_table`` at 0, are listed
below. Addresses not listed are ignored. A change of ``cfg_stop``,
``cfg_target_valid`` or ``cfg_target`` acts on ``value_tready`` from the
following cycle.

=========== ========================================================================
cfg_addr    Data
=========== ========================================================================
0 to 7      range ``r``: [20:0] LO, [41:21] HI, [54:42] DELTA, [55] enable
8           [4:0] PREFIX_LEN (0 to 16), [12:8] SUFFIX_LEN (0 to 16)
16 to 21    PREFIX_CP[3k] to [3k+2] at [20:0], [41:21], [62:42], ``k = cfg_addr - 16``
24 to 29    SUFFIX_CP in the same way, ``k = cfg_addr - 24``
=========== ========================================================================

Entries beyond index 15 (the high entries of addresses 21 and 29) are
ignored. A length above 16 is taken as 16. After reset every range is
disabled and both lengths are 0.

3.4 Bank conflicts and stalls
-----------------------------

The valid code points of 0x80 or more that a range holds with an index below
6144 are lookups, padding included. A word has at most eight lookups, taken in text order into
request slots 0 to 7. Each bank serves one slot a cycle, the lowest waiting
slot first. A word whose lookups use a bank ``m`` times is held ``m - 1``
extra cycles, so its cost is ``1 + max(0, ends - END_SLOTS) + max(0, m - 1)``,
where ``m`` is the largest number of lookups of the word in one bank. ``sts_conflict`` pulses once for each extra cycle of
a conflict, and ``sts_extra_end`` once for each extra-end cycle.

In revision B0, a lookup whose table address equals that of the slot before
it shares that slot's read. It does not count against its bank, and is served
in the same cycle as the slot before it. A run of equal addresses in
consecutive slots costs one read. In revision A0 every lookup counts.

3.5 Lookup latency
------------------

A lane word's folded code points are registered 10 cycles after it is loaded
into the partition's input register (the input slice), when nothing holds it:
no bank conflict, no extra-end beat of an earlier word and no wait for bitmap
credit. Each such hold adds its cycles. The limit is 10 cycles.

4 Top ports (``lkf_top``)
=========================

Every output is driven by a flop. The following table lists the top's ports.

======================= ===== ===== ====================================================
Port                    Dir   Width Description
======================= ===== ===== ====================================================
``clk``                 in    1     core clock
``reg_clk``             in    1     register port clock
``rst_n``               in    1     core reset, asynchronous, active low
``reg_rst_n``           in    1     register port reset, asynchronous, active low
``chN_tdata``           in    128   channel ``N`` (0 to 7) lane word, as ``value_tdata``
``chN_tuser``           in    16    string-end flags, as ``value_tuser``
``chN_tlast``           in    1     last word of the channel's segment
``chN_tvalid``          in    1     word valid
``chN_tready``          out   1     word accepted
``res_tdata``           out   512   result word: bits ``64c+63:64c`` from channel ``c``
``res_tlast``           out   1     last result word of the column
``res_tvalid``          out   1     result word valid
``res_tready``          in    1     result word taken
``reg_req``             in    1     register request
``reg_we``              in    1     1: write, 0: read
``reg_addr``            in    16    register index
``reg_wdata``           in    32    write data
``reg_ack``             out   1     acknowledge
``reg_rdata``           out   32    read data, valid while ``reg_ack`` is 1
``scan_en``             in    1     scan shift enable
``scan_in``             in    9     chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
``scan_out``            out   9     scan chain outputs
======================= ===== ===== ====================================================

Channel ``N`` feeds partition ``N`` directly, so the channel ports behave as
the partition's value port (section 3.1).

4.1 Result stream
-----------------

The top emits result word ``b`` of a column once every partition has given
its bitmap for block ``b`` or has closed its segment. A partition that has
closed its segment contributes zeros. ``res_tlast`` is set on the word after
which all eight partitions have closed their segments. A column in which no
channel has a row gives one zero word with ``res_tlast``. A partition that
has moved on to the next column waits in its FIFO. ``res_tvalid`` stays 1
until the word is taken and the word does not change meanwhile.

A partition gives no more than 23 bitmap beats more than another partition
in the same column. Its channel is held before a further beat, so the host
must feed the eight channels side by side.

5 Register port
===============

5.1 Protocol
------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and
raises ``reg_req``, and keeps them steady until ``reg_ack`` is 1. The top
raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a
read. The host then lowers ``reg_req``, and the top lowers ``reg_ack``. The
next request may be raised in the cycle after ``reg_ack`` falls. The port
takes the request's address and data when it accepts the request, so later
changes on the host side cannot reach the core.

5.2 Register map
----------------

Registers are 32 bits wide and addressed by index. Reads of unlisted
addresses return 0 and writes to them are ignored, and both are acknowledged.
The following table lists the registers.

========= ================== ====== ======================================================
Index     Name               Access Description
========= ================== ====== ======================================================
0x0000    ID                 RO     0x4C4B4601
0x0001    CONTROL            RW     [0] PAUSE
0x0002    COMMIT             WO     any write applies the shadow registers (section 5.3), reads 0
0x0003    STATUS             RO/W1C see below
0x0004    TABLE_ADDR         RW     [10:0] table word address
0x0005    TABLE_DATA_LO      RW     table word bits [31:0]
0x0006    TABLE_DATA_HI      RW     table word bits [63:32], a write also writes the table, all
                                    32 bits read back as written
0x0010+4r RANGE_LO[r]        RW     [20:0] LO, [31] enable (r = 0 to 7)
0x0011+4r RANGE_HI[r]        RW     [20:0] HI
0x0012+4r RANGE_DELTA[r]     RW     [12:0] DELTA
0x0030    PREFIX_LEN         RW     [4:0] 0 to 16
0x0031    SUFFIX_LEN         RW     [4:0] 0 to 16
0x0040+i  PREFIX_CP[i]       RW     [20:0] (i = 0 to 15)
0x0050+i  SUFFIX_CP[i]       RW     [20:0] (i = 0 to 15)
0x0060+c  CONFLICT_COUNT[c]  RC     cycles lost to bank conflicts on channel ``c``
0x0068+c  EXTRA_END_COUNT[c] RC     cycles lost to extra string ends on channel ``c``
0x0070    RESULT_COUNT       RC     result words sent
0x0071    COLUMN_COUNT       RC     result words sent with ``res_tlast``
========= ================== ====== ======================================================

After ``rst_n`` every register reads 0, except ID and STATUS.CORE_RESET.
Unused bits read as 0. A length above 16 is stored as 16 and reads back as
16. RC counters are read only, saturate at 0xFFFFFFFF, and are cleared by any
write. STATUS has these bits:

===== ================== =======================================================================
Bit   Name               Meaning
===== ================== =======================================================================
0     PAUSED             CONTROL.PAUSE is 1 and all partitions are held and idle at the barrier
1     CONFIGURED         a COMMIT has completed since the core reset
2     TABLE_DROPPED      a table write came while not paused and was dropped (W1C), cleared by
                         ``rst_n``
3     CORE_RESET         an access was cut by a core reset and not performed (W1C), kept
                         through ``rst_n``, cleared by ``reg_rst_n``
===== ================== =======================================================================

Write 1 to clear bits 2 and 3. The other bits ignore writes.

5.3 Commit and pause
--------------------

Range and pattern writes go to shadow registers, which are read back as
written. They take effect only through COMMIT. A COMMIT write runs the column
barrier (section 3.3): the top takes the newest column that any partition has
begun, lets every partition finish it, holds all eight there, broadcasts the
shadow registers and releases them. ``reg_ack`` for the COMMIT returns after
the release. So every column runs with one complete configuration in all
partitions.

Writing CONTROL.PAUSE to 1 runs the same barrier and holds the partitions
there. ``reg_ack`` returns once all are held and idle (section 3.3), so it can
wait for ``res_tready``. Writing it to 0 releases them,
and ``reg_ack`` returns after the release. While paused, a COMMIT broadcasts
the shadow registers and returns ``reg_ack`` with the partitions still held.
Only clearing PAUSE releases them. This lets tables and ranges change together:
set PAUSE, write the tables, write the ranges, COMMIT, clear PAUSE.

A write to TABLE_DATA_HI writes ``{TABLE_DATA_HI, TABLE_DATA_LO}`` to table
word TABLE_ADDR in all eight partitions if PAUSE is 1 and the partitions are
held. Otherwise the table is not written and STATUS.TABLE_DROPPED is set. The
register itself is written either way.

5.4 Accesses that meet
----------------------

The following table gives the outcome wherever two requests can meet on one
address or resource.

================================================ ============================================================================================
Case                                             Outcome
================================================ ============================================================================================
two lookups of one word in one bank              served in slot order, one a cycle (A0)
two lookups of one address in adjacent slots     one read serves both in B0, one a cycle in A0
table write against a lookup                     cannot meet, since a table write needs the barrier
range or pattern write during a column           goes to the shadow register, used after COMMIT
COMMIT while partitions are in different columns the newest begun column is finished by all, and the new values apply from the next column on
COMMIT while paused                              applied at once, and the partitions stay held
PAUSE clear while a COMMIT is pending            cannot meet, since the port serves one access at a time
counter increment and clearing write             the write wins, and the increment of that cycle is lost
partitions ending a column at different words    shorter segments contribute zeros, and ``res_tlast`` is on the last word of the longest
register access and ``rst_n``                    see section 1.2
register access and ``reg_rst_n``                see section 1.2
================================================ ============================================================================================

6 Scan
======

In shift mode ``scan_en`` is 1, both clocks run at 5 ns and each chain shifts
one bit a cycle. Scan flops have an inverting output, so a chain inverts at
every stage. Chains 0 to 7 link one chain of each partition, in partition
order, with the top's own ``clk`` flops. Chain 8 holds the ``reg_clk`` flops.
With ``scan_en`` at 0 the scan ports have no effect, and ``scan_out`` has no
defined value.
