.. ----------------------------------------------------------------------------
.. t28e_scan_input_equiv.rst -- top equivalence on the partitions' scan inputs
.. ----------------------------------------------------------------------------

===================================================================
Top Equivalence on the Partitions' Scan Inputs, T28E
===================================================================

1 Miss
======

Since run T15 the top's ``equiv`` and ``rtl`` checks failed on one item,
``macros``: 56 of the 1,976 partition inputs differ from the synthesized
netlist and from the RTL, all of them ``u_partN/scan_in[k]``. The top's
scan stitch links these pins to the top's own chains after placement, so
they are driven by top scan flops in the final netlist. An ``[[inserted]]``
ports entry names only the top's ports, and an entry ``u_part*/scan_in*``
was refused (it matches no port of the final netlist), so both items stood
as ``tool:`` rows with the top's scan shift standing in.

2 Change
========

The ``hold`` key of ``[[inserted]]`` takes instance pins as well as
ports. ``signoff/lkf_top.toml`` and ``signoff/lkf_top_b0.toml`` now hold
``u_part*/scan_in*`` at 0 beside ``scan_en``. The comparison is in
functional mode, where a partition's scan inputs reach only the scan
inputs of flops whose scan enable is 0, so the held pins change no
compared function.

3 Runs
======

Both checks ran on T28's sign-off inputs with the changed configuration
(``signoff run signoff/lkf_top.toml --only equiv,rtl -j 2``, then the
checks that also read ``[[inserted]]``, ``--only
equiv,rtl,gatesim,mutants,crossings -j 3``):

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 113 s
           note: compared only with scan_en = 0, u_part*/scan_in* = 0
   PASS  rtl          6 of 6 items passed, 382 s
   PASS  gatesim      24 of 24 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 1141 s

========================= ======================= =======================
Check                     T28 sign-off            T28E
========================= ======================= =======================
equiv ``macros``          56 of 1,976 differ      pass
rtl ``macros``            56 of 1,976 differ      pass
gatesim                   24 of 24                24 of 24
mutants                   27 of 30, 20 of 20      27 of 30, 20 of 20
========================= ======================= =======================

The mutants keep the three survivors of run B2. The two ``tool:`` rows
``lkf_top:equiv:macros`` and ``lkf_top:rtl:macros`` are removed, since
nothing fails under them any more. The full sign-off of T28 was not run
again, and ``lkf_top_b0`` takes the same entry untried until its own run.
The scan chains themselves stay with the own check ``make
check-scan-top``, which passed on T28.
