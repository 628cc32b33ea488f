.. ----------------------------------------------------------------------------
.. p01_p04_partition_placement.rst -- partition placed timing, runs P1 to P4
.. ----------------------------------------------------------------------------

==========================================
Partition Placement, Runs P1 to P4
==========================================

The partition was taken through global placement at 937.5 ps from its first
full synthesis. The target for this stage is placed timing within 5% of the
period at SS with scan flops, clock gates, OCV and uncertainty, that is a
worst slack no worse than -47 ps.

P1 and P2
=========

P1 placed the first RTL and reported ``worst slack max -266.6`` and
``tns max -52325.1`` at the end of timing-driven global placement. P2, on the
working copy just before ``8d0e34f``, gave the worst path per unit after port buffering and
``repair_design``:

.. code-block:: text

   u_value_in   -156.8  cfg_target[6]  -> u_value_in.column[1]/D
   u_gather     -127.6  cfg_target[6]  -> u_gather.bank_enable[4]/D
   u_config     -158.3  cfg_target[6]  -> u_config.suffix_length[0]/D
   u_range_map   -64.3  u_range_map.m4_cp[40]/QN -> u_range_map.m5_same_bank[26]/D

The ``cfg_target`` paths ran from the 300 ps input budget through the
barrier compare and ``idle`` into every configuration register's load
enable and into the table write. Configuration writes were changed to
qualify on the registered ``sts_idle``, which the interface specification
already names, and M5 was changed to register bank equality alone, with the
arbiter applying the request bits (commit ``b607af7``).

P3
==

The column barrier had been moved to the port in ``8d0e34f``, so that a held
partition takes no first word of a new segment. P3 showed the cost:

.. code-block:: text

   u_value_in   -273.9  value_tvalid -> u_value_in.value_tready/D

The next ``value_tready`` was computed through the accept, the column
increment and the target compare, about 15 gates after the 400 ps input
budget. It is now prepared for both outcomes of the handshake from registers
and the ``cfg_`` inputs, and the handshake only selects between them.

P4
==

P4 also added ``repair_timing -setup`` after ``repair_design``, with SLVT
allowed in that step only. It found 218 violating endpoints and ended with:

.. code-block:: text

   [INFO RSZ-0051] Resized 43 instances: 9 up, 0 up match, 0 down, 34 VT
   worst slack max -3.8
   tns max -19.0

No SLVT cell was used. The stall loop keeps at least 180 ps at the clock-gate
enables of V0 to M5 (236 ps at D1 to M5 and A6, 180 ps at V0), and 291 ps
from M5 to the arbiter's ``served`` register, against the 160 ps that B0
needs. M5 to the gather's address and enable registers keeps 59 ps, which
B0's grant of a sharing slot also lengthens.

=========================== ========== ==========
Figure                      P1         P4
=========================== ========== ==========
WNS (ps)                    -266.6     -3.8
TNS (ps)                    -52,325    -19.0
Violating endpoints         not read   0 above -47 ps
SLVT cells                  0          0
=========================== ========== ==========

Not checked at this stage: hold, clock skew, detailed routing. The
global-route estimate rose from 150 overflowed edges in P3 to 1,979 in P4,
so routability is the next item for the partition.
