.. ----------------------------------------------------------------------------
.. p16_partition_clean_build.rst -- partition rebuilt from an empty folder, P16
.. ----------------------------------------------------------------------------

=========================================
Partition Rebuilt in an Empty Folder, P16
=========================================

1 Run
=====

Run P16 built the partition of the mended RTL again from synthesis, in an
empty build folder on a new machine, with the flow of ``6b4880b`` (the
partition flow and RTL of run P15):

.. code-block:: text

   make build/lkf_part/global_route.odb THREADS=8
   make part-route THREADS=7 -o build/lkf_part/global_route.odb
   make part-gds THREADS=8 -o build/lkf_part/detail_route.odb
   make part-abstract PART_DB=build/lkf_part/final.odb THREADS=8 \
        -o build/lkf_part/final.odb

P15 ran the same stages with eight threads to the global route, its
detailed route on twelve and its ECO, final and view stages on eight.

2 Figures
=========

Every figure read so far is P15's:

=================== ====================================================
Stage               P16 (same as P15)
=================== ====================================================
Synthesis           57,033 cells
Placement           setup -2.6 ps, TNS -11.3 ps at SS
Tree                setup -24.8 ps (SS), hold +26.4 ps (SS) and -8.9 ps
                    (FF), 556 hold buffers
Global route        0 overflow, 786,325 um; setup -45.6 ps, hold +10.3 ps
                    (SS) and +6.0 ps (FF)
Detailed route      32,749, 7,933, 6,754, 261, 9, 3, 3 and 0 violations
                    after passes 0 to 7; 642,703 um, 906,035 vias, 0
                    antenna violations
ECO                 4,297 cells changed, 715 nets to route again
=================== ====================================================

The detailed route took 6,986 s on seven threads (P15: 6,380 s on
twelve), at a peak of 25.3 GB; the router's result does not depend on its
thread count, and this run confirms it for the partition.

3 ECO, final and sign-off
=========================

The ECO's route held 66,152 nets and routed the 715 changed ones to 0
violations in two scratch sessions (the first released 10 held nets), as
in P15. The final stage reads setup -57.1 ps at SS, hold +9.4 ps (SS) and
-7.0 ps (FF), 58% utilization; the partition's views were written from
the final database one corner a session.

``signoff run signoff/lkf_part.toml -j 6`` of ``6b4880b`` on the final
database took 20 min and gave SIGNOFF OPEN with 24 checks passing, record
among them (every main figure within 2% of P15's row in
``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF OPEN lkf_part (not signed off): 24 passed; open: routing, drc,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults

   fail setup/func/SS: -0.057104 ns, u_fold.f3_slots[90]/QN to
        u_range_map.m4_delta[63]/D; 90 of 19162 endpoints miss
   fail hold/func/FF, hold/shift/FF: -0.007018 ns, u_suffix.p10_cp[13]/QN
        to u_suffix.p10_cp[63]/SI; 1 of 19162 endpoints miss
   fail slew/func/SS, slew/shift/SS: 1 pins over; worst place11116/A
        0.3247 ns
   fail port_skew/func/SS/clk: 0.10052 ns (TT 0.088158, FF 0.081425),
        u_gather.bank_write[7]/CLK
   fail rule/M2.S.6: 14; rule/M3.S.6: 55
   fail rules/Corner_Spacing/M2: 66; M3: 172; M4: 1

Each miss stands on the pending row that was keyed to it after P15's
run, so the whole run ends OPEN, where P15's ended FAIL on two stale rows
and the record.
