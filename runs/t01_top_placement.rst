.. ----------------------------------------------------------------------------
.. t01_top_placement.rst -- first top placement, run T1
.. ----------------------------------------------------------------------------

============================
Top Placement, Run T1
============================

Run T1 placed ``lkf_top`` on commit ``92c9593`` with the views of the placed
partition of run P5 (placement parasitics, one session a corner). The die is
405.540 um by 601.830 um: two columns of four partitions of 183.762 um by
141.480 um, a 30.024 um spine, a 19.902 um north band and 4 um channels.
The west column is placed R0 and the east column MY. Placement ended with:

.. code-block:: text

   worst setup slack at SS: -384.0 ps
   total negative slack at SS: -109698.8 ps
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The worst path of each unit shows three causes, all in the top's RTL
structure rather than in the flow:

.. code-block:: text

   u_spine7        -384.0  u_load_broadcast.step[2]/QN   u_spine7.part_cfg_data[28]/D
   u_spine3        -383.9  u_load_broadcast.step[2]/QN   u_spine3.part_cfg_data[28]/D
   u_result_out    -160.6  u_spine7.read_ptr[0]/QN       u_result_out.res_tdata[507]/D
   u_load_broadcast -115.5 u_load_broadcast.step[1]/QN   u_load_broadcast.cfg_target[5]/D
   u_bitmap_merge   -91.0  u_spine7.write_ptr[2]/QN      u_bitmap_merge.closed[6]/D
   outputs          -57.8  u_result_out.res_tdata[142]/QN res_tdata[142]
   u_part0..7        51.9  ch0_tvalid                    u_part0/value_tvalid

The broadcast leaves ``u_load_broadcast`` through its step decode and
travels about 600 um down the spine to the southern spine registers in the
same cycle, so it needs a register in the north band and one part-way down
the spine. The merge reads the FIFO heads of all eight spine units, the
farthest 600 um away, and returns the pops in one cycle, so the FIFO heads
need a registered copy in the north band with credit back to the spine. The
result slice's flops must sit next to the north-edge pins. These are RTL and
placement changes for the next pass. The channel ports meet their 375 ps
budgets with 51.9 ps to spare against the partition view.

Not run: clock tree, hold repair, routing. The top's own flops are not yet
swapped to scan flops or chained.
