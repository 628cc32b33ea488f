.. ----------------------------------------------------------------------------
.. s01_top_scan_shift.rst -- top scan shift on the stitched netlist, run S1
.. ----------------------------------------------------------------------------

=====================================
Top Scan Shift, Stitched Netlist, S1
=====================================

Run S1 is the first shift simulation of ``lkf_top`` with its stitched chains.
It read run-time copies of ``build/lkf_top/scan_stitch.odb`` (run T4's
placement after the scan stitch) and ``build/lkf_part/placed.odb``, both from
a build of the tree of commit ``bc9c5dd`` made with ``THREADS=8``. The stage
stamps hold that thread count, so the databases were held as built with
make's ``-o``::

   make check-scan LEVEL=top THREADS=1 -o build/lkf_top/scan_stitch.odb -o build/lkf_part/placed.odb

The scripts are those of commit ``af06807``. The netlists of the top and of
the partition are written from the databases and simulated together in
Verilator, so every chain passes through the eight partition instances.

Result
======

Every chain shifted its own length with the polarity that its flop count
gives, with every bit compared after the chain had filled. Chains 0 to 7
ran with ``clk`` alone and chain 8 with ``reg_clk`` alone, and the traced
order equals the stitch's chain lists, with each ``u_partN`` element
expanded from the partition's list. The check still failed, on chain 0:

.. code-block:: text

   FAIL: chain 0: net scan_out[0]13292 of lkf_part has 2 drivers (_93252_/L, output13292/Y)
   FAIL: 63634 flops on chains (63634 distinct) of 72715 scan flops
   FAIL scan shift lkf_top: 2 of its items failed, see build/checks/scan_top.rpt

The trace of chain 0 stops at that net, so its 9,081 flops are missing from
the count in the second line. Its simulation showed a 9,081-flop inverted
shift all the same. The table below gives each chain as simulated, from the
run on the renamed tie net described in the next section, which agrees with
this run on every chain.

===== =========== ====== ======== ======== =====
Chain Clock       Flops  Inverted Compared Wrong
===== =========== ====== ======== ======== =====
0     ``clk``     9,081  yes      302      0
1     ``clk``     9,077  yes      306      0
2     ``clk``     9,078  no       305      0
3     ``clk``     9,076  no       307      0
4     ``clk``     9,082  no       301      0
5     ``clk``     9,077  yes      306      0
6     ``clk``     9,078  no       305      0
7     ``clk``     9,075  yes      308      0
8     ``reg_clk`` 91     yes      9,292    0
===== =========== ====== ======== ======== =====

Each of chains 0 to 7 holds one 1,028-flop chain of every partition and 851
to 858 top flops. All 72,715 scan flops are on a chain, and no flop or latch
is left without scan. The partition alone (``make check-scan LEVEL=part``
on the same ``placed.odb``) failed chain 0 for the same net, and its other
seven chains of 1,028 flops passed.

Second driver on the partition's scan_out[0]
============================================

Verilator reported the same fault while it built the model:

.. code-block:: text

   %Warning-MULTIDRIVEN: build/checks/scan_top/lkf_part.v:53:15: Bit [0] of signal 'scan_out' have multiple combinational drivers.
   217447 |  TIELOx1_ASAP7_75t_R _93252_ (.L(scan_out[0]));

Synthesis ties every ``scan_out`` low, each through its own buffer from
one tie cell. The floorplan
removes the buffers, which merges the tie net into the port's net under the
name ``scan_out[0]``. For chain 0 the tie also drives the D input of 18
flops whose data is constant. The partition's stitch moves the port onto the
chain's last net and sweeps the old net only when nothing else loads it, so
this tie net kept its loads and the name ``scan_out[0]``. The port buffer
added later drives a new net, ``scan_out[0]13292``. In the database the two
nets are apart, but the written netlist names the tie net after the port and
adds ``assign scan_out[0] = \scan_out[0]13292``, which joins the tie to the
port. Verilator picks one driver, so the shift passed. In a simulation of this
netlist the 18 flops would see chain 0's output in function mode.

The stitch now renames such a net ``scan_tie_N`` before the sweep (commit
``3c25e72``). The partition flow has not been rerun with it. The same
rename applied to a run-time copy of ``placed.odb`` gave a netlist without
the warning. On it the partition passed ``make check-scan-part`` (the
rename given as ``SCAN_EDIT``), and the top passed the same steps run by
hand, as the table below shows.

=========================== ============================ ==============================
Figure                      As built (``bc9c5dd``)       Tie net renamed (run-time copy)
=========================== ============================ ==============================
Drivers on ``scan_out[0]``  2 (tie and port buffer)      1
MULTIDRIVEN warnings        1                            0
Top, chains passing         8 of 9                       9 of 9
Partition, chains passing   7 of 8                       8 of 8
=========================== ============================ ==============================

The check before this run judged the top's ``place.odb``, which still holds
the synthesized links, and tied ``clk`` and ``reg_clk`` together, so a
chain with a flop of the other clock would have shifted. Its bad inputs now
include a tie on ``scan_out[5]`` of the partition and the top's last flop
of chain 1 moved to ``reg_clk``, and the check refuses both.

Not checked
===========

The databases are placed, not routed, and the top has no ``placed.odb``
(run T4), so the chains after resizing, the clock tree and routing are not
simulated. Shift-mode timing and capture are not part of this check. One
Verilator build of the top took 3,057 s on one thread, 2,711 s of it in
Verilator's own conversion.
