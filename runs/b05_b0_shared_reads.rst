.. ----------------------------------------------------------------------------
.. b05_b0_shared_reads.rst -- revision B0 RTL and its bench, B5
.. ----------------------------------------------------------------------------

=====================================
Revision B0 Shared Reads, Run B5
=====================================

1 Change
========

Revision B0 lets a lookup share the read of the lookup before it when both
address the same bank and row. The B0 RTL is ``eco/lkf_part_b0.patch``,
which ``make b0-rtl`` applies with no fuzz to a copy of ``rtl/`` in
``build/b0``. ``make bench-part-b0`` runs lock, design and bench on it with
``designs/lkf_part_b0.json``, which adds ``+rev=B0`` to every bench run, so
the bench takes the model's B0 conflict and extra-cycle figures.

The patch touches three files. ``lkf_range_map`` registers
``m5_share[7:1]`` beside ``m5_conflict``, behind the M5 gate and without
reset, as its neighbours. ``lkf_bank_arbiter`` drops a sharing slot's pair
terms from the hold, so the stall stays a flat OR of register terms, and
grants a sharing slot with the nearest lower slot that reads for itself
(``reader_grant``). ``lkf_part`` only connects ``m5_share``. R8 and the
gather need no change, because a sharing slot's grant picks its own entry
from the shared word and two grants on one bank carry the same row.

2 The first patch and the new vectors
=====================================

The first patch compared each slot with slot ``k - 1`` only (seven
compares). The request slots also hold code points that make no request
(index 6144 or more, or no range), while the Halibut-LKF Interface
Specification, section 3.4, takes only lookups into the slots, so a
non-requesting slot between two equal lookups stopped the share in the RTL
and not in the model. No vector reached that case, so the first patch passed
all 12 runs. The conflicts vectors then gained 13 words with kana, CJK,
emoji, Armenian, ASCII and invalid bytes between equal lookups, two of them
with a carried character (``8a4bbec``), and a model test for the case
(``faff10d``). On them the first patch failed:

.. code-block:: text

   run/test=conflicts,rev=B0: BENCH FAIL test=conflicts cycle=2834 phase=0:
     timed section took 711 cycles, the word costs allow 700

The patch now compares each slot's row with every lower slot's (28 pairs,
reusing the pair terms' bank compare) and takes the nearest lower slot with
a request (``9d51299``, ``015901b``).

3 Results
=========

Bench runs of ``make bench-part-b0 THREADS=2`` and ``make bench-part
THREADS=2`` on the 405-word conflicts vectors (the first patch's 323 pulses
come from its conflicts binary run once with the timed bound lifted):

================================ ==================== ================ ==============
Run                              First patch          Patch of 015901b A0 (8a4bbec)
================================ ==================== ================ ==============
Bench runs passing (of 12)       12 old, 11 new words 12               12
Conflicts timed section (cycles) 711 of 700           699 of 700       741 of 746
``sts_conflict`` pulses          323, model 309       309              355
Workload lane words per kcycle   1000                 1000             1000
================================ ==================== ================ ==============

The A0 run of ``8a4bbec`` also passed coverage (481 of 481 lines, 126 of
126 branches) and mutants (30 of 30, 20 of 20). ``git diff`` of ``rtl/``
against A0 is empty.

Unit synthesis of the two changed modules alone (Yosys and ABC with the
partition's delay script, ASAP7 SS, OpenSTA at 937.5 ps; scratch scripts in
the build folder, not committed):

================================= ======== =========== ===========
Figure                            A0       First patch 015901b
================================= ======== =========== ===========
``lkf_range_map`` cells           12,404   12,554      12,832
``lkf_range_map`` flops           1,324    1,331       1,331
``lkf_bank_arbiter`` cells        1,812    1,828       1,855
Share logic alone (cells)         none     76          314
Worst path into M5 (ps / gates)   569.1/13 559.9/13    585.3/15
================================= ======== =========== ===========

A chain that carries the nearest requesting slot's bank and row upward
(637.4 ps) and a parallel-prefix form (605.3 ps) were slower, because they
put the late request bits in front of muxes and a compare. A SAT miter in
Yosys showed the pairwise form equal to the chain form.

4 Not done
==========

The change is about 320 cells against the 120 gates first planned. Its
effect on A0's 160 ps stall-loop reserve and on the M5-to-gather paths is
not measured, since B0 has not been placed. The ECO stage on the routed A0
partition, B0's ``[frozen]`` table and its sign-off with the top are not
started.
