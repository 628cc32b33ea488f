.. ----------------------------------------------------------------------------
.. b08_barrier_short_segments.rst -- late-channel barrier and short segments, B8
.. ----------------------------------------------------------------------------

==================================================
Late-Channel Barrier and Short Segments, Run B8
==================================================

1 Barrier with one channel late
===============================

The top bench's new runs ``late_commit`` and ``late_pause`` hold channel 0
idle while channels 1 to 7 run into a column of 188 words (3,000 one-byte
rows each), then write COMMIT or CONTROL.PAUSE = 1, and raise channel 0's
``tvalid`` 500 core cycles after the request. On the RTL of ``eff01a2``
both runs stopped on the bench's bounded wait:

.. code-block:: text

   BENCH FAIL 23162.503 ns: COMMIT with channel 0 late: no reg_ack 20000
   cycles after channel 0 raised tvalid; words accepted: 0 38 38 38 38 38 38 38

The barrier's STOP state raised ``cfg_stop`` with no target and waited for
``sts_held`` from all eight partitions. Partition 0, between columns, was
held at once, and partitions 1 to 7 could not finish their column because
the merge needs partition 0's beats of the same blocks, so none of them was
ever held. Since ``e724e1c`` the barrier waits only for the stop to settle
(15 cycles against the 9 of the longest round trip), from which point no
partition begins a segment, and takes as target the largest sum of
``sts_column`` and ``sts_in_column``, which ``lkf_spine`` now carries in
place of ``sts_held``. Partitions behind the target, held ones included,
then run up to it. With the mend channels 1 to 7 stop at 94 words, COMMIT
returns with 194 words taken on every channel and column 1 on the new
configuration, and PAUSE returns with all eight held at column count 1
(188 words). Both runs pass, as every earlier top run does.

2 Segments of one to four words
===============================

The partition bench's ``workload`` run now times four more sections with
``bitmap_ready`` and ``value_tvalid`` at 1: 60 one-word segments, then 30
two-word, 20 three-word and 15 four-word segments, each word one row. The
top bench has a new run ``short`` (40 one-word columns on every channel,
then sets of two to four words), and its ``workload`` run adds the 40
one-word columns. The following table gives the cycles that each section
took, for 60 words at the partition and 40 on each channel at the top,
against one word a cycle.

================================== ============ ============
Section                            ``eff01a2``  ``e724e1c``
================================== ============ ============
Partition, 1-word segments         256          60
Partition, 2-word segments         143          60
Partition, 3-word segments         91           60
Partition, 4-word segments         67           60
Top, 1-word columns, each channel  166          40
Top, 2-word columns                80           40
Top, 3-word columns (39 words)     51           39
Top, 4-word columns                44           40
``FIGURE lane_words_per_kcycle``   234 / 240    1000 / 1000
================================== ============ ============

Every tlast word pushes a final beat, and V0 took a bitmap FIFO credit at
issue for each such push. The credit came back one cycle after the beat
left the port, 18 cycles after the issue, and there were four. Since
``6132693`` the FIFO holds 18 beats (the output register and a ring of 17
clock-gated entries) and V0 has 18 credits. With 17 of each, 600 one-word
segments took 635 cycles in a directed simulation (one cycle lost every 18
words), with 18 they took 600. The lookup latency stays at 10 cycles
(``make check-latency``). The partition grows by 941 flops and 2,834 cells
at synthesis (54,199 to 57,033), which moved its outline (run P15).

3 Checks
========

On the merged RTL: ``signoff run --only lock,design,bench`` passes 15 of 15
partition runs and 16 of 16 top runs, and ``bench-part-b0`` 15 of 15, each
with ``bench_lane_words_per_kcycle`` 1000. Mutants and coverage at the
partition: 30 of 30 and 20 of 20, 100% of lines and branches. At the top
27 of 30 and 20 of 20, 100% of lines and 99.58% of branches; the three
survivors are those of run B2. The top bench now takes ``+rev=B0``
(``a6a73f6``), so ``lkf_top_b0`` passes its 16 bench runs, and a B0 run
that expects A0's counts fails at its first read of CONFLICT_COUNT[0].

Not checked: the barrier's target when the column count wraps past 255,
and the Interface Specification's statement that the sum of ``sts_column``
and ``sts_in_column`` stays constant from the second cycle after
``cfg_stop`` rises, which has no monitor in the partition bench.
