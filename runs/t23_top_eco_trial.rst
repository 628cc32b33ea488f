.. ----------------------------------------------------------------------------
.. t23_top_eco_trial.rst -- timing ECO on the routed top, run T23
.. ----------------------------------------------------------------------------

=======================================
Timing ECO on the Routed Top, Run T23
=======================================

Run T23 timed T22R's two-pass route (``route.odb``, 8,468 router
violations left) on its extracted wires and tried timing repair on it,
first in scratch OpenROAD sessions (three threads, not committed) and then
with the new stage ``flow/top/eco.tcl``. The partition views were R1's,
the same as T22R's. The wiring of this route is approximate, so the
figures below measure what the repair can do on this placement and tree,
not a sign-off result.

1 Timing before repair
======================

The extraction ran in a session of its own (``extract_parasitics`` with
the platform's ``rcx_patterns.rules``, 38 s, 0.4 GB), and the timing
session read the SPEF back for SS and FF, with both corners' Liberty and
partition views, the functional SDC and propagated clocks, as the
global-route stage loads them. It reads T22R's flat and view figures
again at SS setup and FF hold:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst (ps)
     - Total (ps)
     - Failing endpoints
   * - setup, SS
     - -146.8
     - -12,680.9
     - 349
   * - hold, FF
     - -27.5
     - -1,698.4
     - 283
   * - hold, SS
     - +14.7
     - 0
     - 0
   * - setup, FF
     - +171.1
     - 0
     - 0

Hold at SS reads +14.7 ps here against +18.1 ps in T22R's flat check, on
``ch0_tvalid`` into ``u_part0``. The ten worst setup endpoints at SS are
the register file's read values and the load broadcast's configuration
word:

.. code-block:: text

   u_reg_file.read_offset[1]                 u_reg_file.pattern_value[7]          -146.8
   u_load_broadcast.position[19]             u_load_broadcast.cfg_data[8]         -130.3
   u_load_broadcast.state[4]                 u_load_broadcast.cfg_data[41]        -126.4
   u_load_broadcast.state[4]                 u_load_broadcast.cfg_data[53]        -117.3
   u_load_broadcast.position[19]             u_load_broadcast.cfg_data[48]        -111.3
   u_load_broadcast.position[19]             u_load_broadcast.cfg_data[34]        -109.0
   u_bitmap_merge.g_buffer[3].read_index[0]  u_bitmap_merge.g_buffer[3].data[56]  -108.1
   u_load_broadcast.state[4]                 u_load_broadcast.cfg_data[39]        -108.1
   u_load_broadcast.position[19]             u_load_broadcast.cfg_data[40]        -104.3
   u_reg_file.read_offset[1]                 u_reg_file.pattern_value[6]          -103.1

The ten worst hold endpoints at FF are the merge buffers into the output
slice and the channel inputs into the partitions:

.. code-block:: text

   u_bitmap_merge.g_buffer[0].data[26]  u_result_out.spare_data[26]   -27.5
   ch0_tvalid                           u_part0/value_tvalid          -24.4
   u_bitmap_merge.g_buffer[0].data[16]  u_result_out.spare_data[16]   -24.2
   ch4_tvalid                           u_part4/value_tvalid          -24.2
   ch0_tlast                            u_part0/value_tlast           -23.9
   ch4_tlast                            u_part4/value_tlast           -23.7
   u_bitmap_merge.g_buffer[0].data[22]  u_result_out.spare_data[22]   -23.6
   u_bitmap_merge.g_buffer[0].data[2]   u_result_out.spare_data[2]    -23.1
   u_bitmap_merge.g_buffer[0].data[23]  u_result_out.res_tdata[23]    -22.6
   ch4_tdata[61]                        u_part4/value_tdata[61]       -22.3

2 The register file's read select
=================================

Synthesis merged equal select registers: ``read_field[0]`` carries the
low offset bit to the control, counter, pattern and range selects (108
registers), and ``read_offset[1]`` also selects the range field.
``read_offset[1]`` drives 557 pins between x 73 and 164 um and y 584 and
611 um of the north band, which reach 76 register inputs (32 control, 21
pattern and 22 range values, and one scan input), and 59 of them failed at
SS. Its buffering is a chain, not a tree:

.. code-block:: text

   stage                  wire in   cell    fanout
   read_offset[1]/QN                   99.7      2    (clock at 872.0 ps)
   place3572     BUFx10       0.3     46.0     30
   wire6550      BUFx24      26.3     54.5     34
   place3567     BUFx12f     77.1     66.3     57
   place3566     BUFx6f      46.8     50.8      4
   wire5934      BUFx24       0.7     37.6     40
   load_slew5933 BUFx16f     15.9     39.1     27
   load_slew5932 BUFx16f     60.1     57.6     28
   _20914_       NAND2x1     42.5     then NAND2, OA211, OA21, OR4, OR3, 262.3 ps in all

From the flop's output to the first mux gate the path takes 621.6 ps:
351.9 ps in seven buffers and 269.7 ps of wire between them. With the same placement on
global-route parasitics (all wires removed in a scratch session and the
top routed globally with the stage's layer adjustments) the same path
reads -57.0 ps, so about 90 ps of the miss is the detailed route's wiring
in the band. The launch side also loses 37.5 ps to the tree: the select
registers are clocked at 872.0 ps, with six ``leaf_delay`` buffers before
``u_select_gate``, and ``pattern_value[7]`` at 766.5 ps, or 834.5 ps with
the pessimism credit. The select registers' D inputs have 430 to 620 ps of setup slack
and 50 to 100 ps of hold slack at SS, so an earlier select clock would
pay, but it changes the frozen tree and was not tried.

The path needs no RTL change. Sizing, VT swaps and a rebuilt chain take
it to +2.9 ps on the stage's estimates (section 3), and copies of ``read_offset[1]`` and
``read_field[0]`` placed among their loads would shorten it further, but
each copy is a new scan flop that must join a chain under the select
gate, which ``repair_timing`` does not do.

3 Repair
========

``repair_timing`` on a wired database takes its net trees and the
estimates of the nets it changes from the global router. The router skips
wired nets and rebuilds them from their guides, and that stopped the
setup repair at its first move (``RSZ-0074``, net3754 reached 1 of 20
pins). With ``global_route -start_incremental`` it stopped after 21
iterations (``GRT-0703``, a pin without a segment). The stage therefore
lets the repair see the top as placed: changed nets get Steiner estimates
and every other net keeps its extracted parasitics.

Setup was repaired with ``-setup_margin 0 -repair_tns 100 -max_passes
100`` and the default move sequence (unbuffer, VT swap, size up, pin
swap, buffer, clone, split), hold with ``-hold_margin 8
-max_buffer_percent 5`` and the ``HB`` delay cells. The channel ports'
nets stay under ``set_dont_touch``, as in the global-route stage. Two
setup variants were run, and both reach the same slack:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup SS worst / total (ps)
     - Hold FF worst / total (ps)
     - Hold SS (ps)
     - Changed cells
   * - before repair (all three)
     - -146.8 / -12,680.9
     - -27.5 / -1,698.4
     - +14.7
     - 
   * - scratch, SLVT free for setup
     - +0.2 / 0
     - -24.4 / -190.5
     - +14.7
     - 43 buffers added, 7 removed, 129 resized (125 to SLVT) and 252
       hold buffers, 421 cells, 169 of them in the band
   * - ``flow/top/eco.tcl``, SLVT barred
     - +0.2 / 0
     - -24.4 / -193.4
     - +14.7
     - 54 buffers added, 12 removed, 7 gates cloned, 22 pin swaps, 114
       resizes (38 larger, 76 VT) and 252 hold buffers, 421 cells, 189
       of them in the band

Setup repair took 57 s and hold repair 10 s in the scratch session, and
the stage took 204 s in all.
The stage bars SLVT, since sizing and buffering reach the same slack.
Its changed cells lie as follows:

.. list-table::
   :header-rows: 1

   * - Change
     - North band
     - Spine
     - Edge channel rows
   * - setup buffers and clones added (61)
     - 29
     - 32
     - 0
   * - resized (114 resizes on 108 cells)
     - 67
     - 41
     - 0
   * - hold buffers (252)
     - 93
     - 29
     - 130

The band holds 189 of the 421 changed cells, 164 of them between x 75 and
250 um, the stretch where the detailed router left most of its
violations. Legalization of the changed cells alone moved them at most
17.8 um, and ``check_placement`` passes. The cells total 1.2% of the top's
34,354 instances (taps and the eight partitions aside).

After the stage's repair the worst setup paths at SS lie in the merge
buffers (``u_bitmap_merge.g_buffer[3].data[47]`` +0.2 ps, a head gate
enable +0.4 ps, ``g_buffer[7].data[51]`` +1.0 ps) and the output slice
(``res_tdata[161]`` +1.3 ps), and the read select reads +2.9 ps
(``read_offset[1]`` to ``range_value[0]``). Hold at FF still misses at 12
endpoints: the ``tvalid`` and ``tlast`` inputs of channels 0, 1, 4 and 5
(-24.4 to -20.3 ps), two clones of the output slice's spare gate enable
from ``res_tready`` (-7.1 and -6.0 ps) and ``ch2_tvalid`` and
``ch3_tvalid`` (-0.6 ps). A channel input is its port buffer and a wire
to the partition pin (15.8 ps at FF), against the view's hold time of
141.7 ps at ``u_part0``'s clock arrival of 337.2 ps, while the input delay
counts from the mean register arrival, 446.2 ps. Their setup slack at SS
is +30.7 to +33.8 ps before repair, and a delay cell that adds 24 ps at FF
adds about twice that at SS, so the repair left them.

4 What the figures rest on
==========================

The changed nets are timed on Steiner estimates without coupling, while
the nets around them keep the extracted wiring of a route with 8,468
violations. On global-route parasitics for every net (scratch session,
all wires removed, the stage's layer adjustments) the same databases
read:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS worst / total (ps)
     - Hold FF worst / total (ps)
     - Worst setup path
   * - ``route.odb``
     - -57.1 / -888.2
     - -21.0 / -283.5
     - ``ch0_tvalid`` into ``u_part0``, read select -57.0
   * - scratch repair, SLVT free
     - -50.0 / -622.0
     - -17.1 / -79.5
     - ``ch1_tvalid`` into ``u_part1``
   * - ``eco_placed.odb``
     - -68.3 / -1,848.2
     - -25.0 / -383.3
     - ``ch1_tvalid`` into ``u_part1``

On these parasitics the read select gains 26.3 ps (-57.0 to -30.7 ps),
against 149.7 ps on the extracted wiring. The worst paths are the channel
inputs, which the repair did not change: each session routes the whole
top again, and on ``eco_placed.odb`` the new global route put
``u_part1``'s clock pin 10.8 ps earlier and the mean register arrival 3.9
ps later than on ``route.odb``, which alone takes ``ch1_tvalid`` from
-53.5 to -68.3 ps. Most of the repair's gain on the extracted wiring is
therefore a gain against the band's detailed wiring, and only a route of
the changed nets and a new extraction can say how much of it holds.

5 What the stage does
=====================

``make top-eco-place`` runs ``flow/top/eco.tcl`` on ``route.odb``: the
extraction session, the repairs above, legalization of the changed cells
only, and ``eco_placed.odb`` with the changed nets' wires removed and
their names in ``eco_nets.txt`` (946 nets). The final stage still reads
``route.odb``. The stage's thread count is ``TOP_ECO_THREADS``, so that
it can run beside a route without changing the stamps of the stages before
it. T23 ran it on T22R's build folder as

.. code-block:: text

   make -o build/lkf_top/route.odb -o build/lkf_part/views/views.stamp \
     top-eco-place TOP_ECO_THREADS=3 PART_DB=build/lkf_part/final.odb

where ``-o`` keeps make from rebuilding the route and the views, whose
stamps were written with T22R's settings.

The changed nets are not routed. The partition's ECO route
(``eco_route.tcl`` and ``eco_route_scratch.tcl``) would serve the top
once it takes the top's layers (M2 to M8 for signals, M4 to M7 for clocks,
M8's resistance) and the partition LEF among its libraries in the scratch
sessions, reads the changed nets from ``eco_nets.txt``, and gets guides
for them. The top's stage writes none, because the incremental global
route stopped on this database (``GRT-0703``). On this route the scratch
sessions would also start from the 8,468 violations that the ECO did not
make, so it waits for a converged top route.

6 Not run
=========

No sign-off, flat timing or route was run on ``eco_placed.odb``. Timing at
TT, slew and capacitance after the repair, the scan chains through the
cloned gates and the clock-pin and port-register checks were not looked
at.
