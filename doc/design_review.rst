.. ----------------------------------------------------------------------------
.. design_review.rst -- review findings, fixes and covering runs
.. ----------------------------------------------------------------------------

==============================
Halibut-LKF Design Review
==============================

Each row below is a case that failed when worked through the implementation
plan, R1 to R13 from the first review and S1 to S4 from a second review that
read the fixed plan and ran nothing, with the fix now in the design and the
testbench run, flow run or check that covers it. C1 to C5 come from a review
of the changes made to the architecture since the plan, which read the RTL,
ran short simulations and timed the placed partition of run P5. C6 and C7
come from reading the top's register stages (Design Specification, section
5.3) against the plan's single-cycle spine.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - M1 rails and M6 straps both run horizontally, so a grid with M5 straps
       only over the SRAMs left every standard-cell row outside them
       unconnected.
     - serious
     - M1 and M2 follow-pins on every row, M5 straps across the whole core and
       M6 straps between the reserved bands (Halibut-LKF Design
       Specification, section 10).
     - CI unconnected-supply check at placement, and the ``signoff`` grid and
       IR checks (not run yet)
   * - R2
     - M5 held a priority select, a 13-bit add, a divide by 3, a bank decode
       and per-bank counts with their maximum, about 36 gate levels or 1.2 to
       1.6 ns at SS against about 840 ps.
     - serious
     - A table layout without division, an index by a per-range delta, a
       bank-equality matrix registered in M5, and a hold in A6 that needs no
       count or maximum (Design Specification, section 2).
     - flow run ``place`` (placed timing at SS by stage, M4 to A6) and
       partition testbench run ``conflicts``
   * - R3
     - B0's seven 11-bit address compares sat ahead of M5's count, 110 to
       160 ps at SS and about 250 gates, against a 90 ps reserve on another
       path.
     - serious
     - With the fix of R2, B0 drops a pair term in M5 when the later slot
       and every requesting slot between share the earlier slot's bank and
       row, from the pair's own address compares and the request bits, with
       the carries formed by a parallel prefix. It adds no flop and nothing
       to M5 to A6 to the hold, where A0 keeps 160 ps (Design Specification,
       sections 9.4 and 11).
     - A0 sign-off slack on those paths; the B0 ECO with placement
       parasitics (run B7: pair terms +41.2 ps at SS, stall loop as A0); B0
       not yet routed
   * - R4
     - Partitions run columns at their own pace, so a write held until each
       one finished its current column applied a new pattern to column k+1 in
       some partitions and the old one in others, or deadlocked the merge.
     - serious
     - A common column barrier at the newest column that any partition has
       begun, taken once the stop has reached every partition and without
       waiting for any to be held, so that one waiting at its column edge
       is let in, and finished by all eight before they are held
       (Halibut-LKF Interface Specification, section 3.3).
     - partition testbench run ``barrier``, top testbench runs ``commit``,
       ``late_commit`` and ``late_pause``
   * - R5
     - A pattern takes several register writes, so applied one at a time a
       column could run with prefix "xbc" while "abc" was being changed to
       "xyz".
     - serious
     - Shadow registers in the top, applied by one COMMIT at the barrier, and
       table writes only while paused, otherwise dropped and flagged
       (Interface Specification, section 5.3).
     - top testbench run ``commit``
   * - R6
     - An empty row had no byte to carry its end flag, so the rows "ab", ""
       and "cd" read as two rows and every later row of the channel moved by
       one bit.
     - serious
     - An empty row is sent as the byte 0xFF with its end flag, one invalid
       code point that matches what an empty string matches (Interface
       Specification, section 2.1).
     - partition testbench run ``directed`` (empty rows at the start, middle
       and end of a word and of a block)
   * - R7
     - The Latin-1 word C4 D6 ... FF gave 16 invalid code points against
       eight request slots, and a word ending F0 9F 98 followed by 16 ASCII
       bytes gave 19 code points in 16 lanes.
     - serious
     - Each maximal invalid subpart is one code point and takes no request
       slot, and a carry lane ahead of the byte lanes holds a split or
       truncated sequence, so a word holds at most 17 code points and eight
       lookups (Design Specification, section 2).
     - partition testbench run ``utf8`` (Latin-1 text, sequences truncated at
       a word end, a string end and ``value_tlast``)
   * - R8
     - A ``reg_rst_n`` during a held write cleared the address and data that
       the core later applied, the late acknowledge completed the host's next
       read, and a 16-cycle core reset (15 ns) could be missed by
       ``reg_clk``.
     - serious
     - The core captures address and data when it accepts a request, each
       reset is synchronized into the other domain, and each reset has a
       minimum length that both domains see (Interface Specification,
       section 1.2, and S4).
     - top testbench run ``resets`` (each reset alone and together, in each
       cycle of a register transfer)
   * - R9
     - A 100-row column left channels 2 to 7 without rows, so result word 0
       waited for their next column, and a padding ``value_tlast`` word after
       a full block produced a second, all-zero bitmap.
     - serious
     - Every channel carries at least one word in every column, and a segment
       without rows gives one beat marked ``bitmap_empty`` (Interface
       Specification, sections 2.3 and 3.2). S1 covers rows that end on a
       block boundary.
     - partition testbench run ``columns`` and top testbench run ``merge``
   * - R10
     - 7,200 scan flops at the area of ``SDFHx1`` take 2,624 of the planned
       3,600 um2 of cells, leaving less than one two-input gate for each
       other cell.
     - serious
     - Cell area re-estimated at about 4,400 um2, which sets the outline and
       die, fixed at RTL freeze from the measured area (Design Specification,
       sections 3 and 5).
     - synthesis area report, then the CI check ``floorplan`` on the fixed
       outline
   * - R11
     - Top spine registers clocked from a partition's tap ran about 190 ps
       ahead of its port registers, which sit behind about 250 ps of its own
       tree, so a ``cfg_`` input missed hold by about 120 ps on about 90 pins
       per partition, seen only in flat timing.
     - serious
     - The spine registers are balanced to each partition's insertion delay
       at each corner, and the partition budgets carry only the residual skew
       (Design Specification, sections 6 and 9.3).
     - flat timing script and the skew and insertion-delay script (not run
       yet)
   * - R12
     - Four SRAMs with a 10 um channel in each pair span about 87 um, not the
       middle third, so each end region is about 35 um wide.
     - minor
     - The region widths are given as they are (Design Specification,
       section 5.1).
     - CI check ``floorplan`` (``scripts/check_floorplan.py``)
   * - R13
     - Eight partitions accept 8,000 words per 1,000 cycles, so a figure
       summed over the channels would pass a merge that served one partition
       at a time.
     - minor
     - The top reports the figure of its slowest channel (Design
       Specification, section 12).
     - top testbench run ``workload``
   * - S1
     - A channel whose rows end on a block boundary before its last word
       closed its segment with a separate empty beat after its last bitmap,
       so in a 64-row column result word 0 left without ``res_tlast`` and no
       later word carried it.
     - serious
     - The partition holds a full bitmap until the next string end or
       ``value_tlast``, so its last bitmap carries ``bitmap_last``. A column
       without rows gives one zero word with ``res_tlast`` (Interface
       Specification, sections 3.2 and 4.1).
     - partition testbench run ``columns`` and top testbench run ``merge``
   * - S2
     - A COMMIT written while CONTROL.PAUSE was 1 waited for a release that
       only a later access could give, while the port served one access at a
       time, so ``reg_ack`` never returned.
     - serious
     - A COMMIT under pause broadcasts the shadow registers and is
       acknowledged with the partitions still held. Only clearing PAUSE
       releases them (Interface Specification, section 5.3).
     - top testbench run ``commit``
   * - S3
     - The channel budgets seemed to leave out the trunk latency, which would
       shift a partition's ``value_`` budget against its own registers.
     - no fault
     - No change needed. Budgets count from the mean clock arrival at the
       registers, which includes the trunk and the tree. The partition's
       budgets are derived against its own registers, and the spine registers
       are balanced to its insertion delay (Design Specification,
       section 9.3).
     - flat timing script (not run yet)
   * - S4
     - A ``reg_rst_n`` in mid-commit dropped the broadcast half way and left
       the partitions with mixed patterns, and a ``rst_n`` in mid-commit
       repeated the commit from cleared shadow registers and loaded blank
       patterns.
     - serious
     - ``reg_rst_n`` alone lets the core finish the commit and discards its
       acknowledge. After ``rst_n`` an interrupted access is acknowledged
       without being performed and flagged in STATUS.CORE_RESET (Interface
       Specification, section 1.2).
     - top testbench run ``resets``
   * - C1
     - After the changes made since the plan (suffix engine, input slice,
       barrier at the port, bank matrix without request bits), STA of run P5
       showed the stall loop short of its reserve: 29.3 ps from
       ``m5_requests`` to ``u_value_in.in_flight``, 134.6 ps at the V0 clock
       gate and 154.8 to 157.3 ps at the D1 to A6 gates, against 160 ps.
     - serious
     - The stall arrived after about nine gate levels, and the V0 counters
       and pointers spent about 310 ps after it. M5 now registers pair terms
       that hold both request bits, and adds the table index by a parallel
       prefix so that M5 is not lengthened. A6 applies the request bits to the
       lanes. The V0 issue counters and flags, the stage flags of D1 to M5
       and the decoder's carried bytes sit behind clock gates, so the hold
       reaches gate enables, the skid control and A6's flags only (Design
       Specification, section 2). Run P6 (commit ``14db41b``) keeps at least
       185.0 ps to every register and 246.7 ps to every gate, M5 itself
       keeps 29.2 ps, and M5 to the gather keeps 135.3 ps. With propagated
       clocks after the tree (run P8), the A6 gate keeps only 147.8 ps,
       because a gate's clock pin lies above the branch it gates. This is
       still open, in ``signoff/pending``.
     - placed STA, runs P6 and P8, the stall-loop report of every placement
       run, and ``flow/part/report_stall.tcl`` after the tree
   * - C2
     - The interface specification still gave ``END_SLOTS`` as 2 after it
       was set to 1, so a word with two string ends cost one cycle there and
       two in the RTL.
     - serious
     - The interface specification now gives 1. The value rests on the rule
       of coming nearest to 28,000 cells, although 2 costs only 343 cells
       more and halves the cycles of rows of eight bytes or less.
     - partition testbench run ``rows``
   * - C3
     - A word that waits in the input slice behind an extra-end beat or a
       credit wait reaches F9 after more than 10 cycles with no conflict.
     - minor
     - The latency is stated for a word that nothing holds, and no alignment
       depends on its exact value (Interface Specification, section 3.5).
     - ``make check-latency``
   * - C4
     - With an empty pipeline, a first word accepted in the cycle in which
       ``cfg_stop`` rises left ``sts_held`` and ``sts_idle`` at 1 for one
       cycle while it sat in the input slice, so a configuration write in
       that cycle applied to a word already accepted.
     - minor
     - The status is specified as valid from the second cycle after a change
       of ``cfg_stop``. The top waits 15 cycles after each change. A
       registered ``held`` and ``idle`` masked by the handshake would remove
       the window.
     - partition testbench run ``barrier`` (the window itself is not tested)
   * - C5
     - A configuration write in the first cycle after a reset was dropped,
       because ``sts_idle`` is still 0 there.
     - minor
     - The interface specification now says a configuration write waits for
       ``sts_idle``.
     - partition testbench run ``reset``
   * - C6
     - Registering the bitmap beat in the spine unit and again in the north
       band puts four cycles between a merge pop and the beat that refills
       it. A merge with a plain ready, or with fewer than four entries a
       partition, would let each partition deliver a beat only every second
       to fourth cycle, below one lane word a cycle.
     - serious
     - Each partition has a head register and a queue of three behind it in
       the north band, and a spine unit sends only against a registered
       credit for a free entry (Design Specification, section 5.3). The
       lowest channel then keeps one beat a cycle.
     - top testbench runs ``merge`` and ``workload`` (1000 lane words per
       1,000 cycles on the lowest channel)
   * - C7
     - The configuration chain down each column delivers a change to
       partition ``p`` after ``2 + (p mod 4)`` cycles, and the status copies
       lag by four more, so a barrier that trusted the copies after the
       plan's two cycles would release a commit before the southern
       partitions had stopped.
     - serious
     - The barrier waits 15 cycles after each change of stop against the
       nine of the longest round trip, and every ``cfg_`` field passes the
       same registers, so a write still reaches each partition one cycle
       ahead of the release after it (Design Specification, section 5.3).
     - top testbench runs ``commit`` and ``registers``
