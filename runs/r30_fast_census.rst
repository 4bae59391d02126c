Run r30: census of the final revision at 833 ps
===============================================

What was run
------------

The routed final revision of release 1.2 (``build/final/flow/final.def``,
byte-identical to run r25's) with sign-off's own extraction of run r25
(``parasitics/SS.spef`` and ``FF.spef``), timed with the fast grade's
constraints (``constraints/mdet_fast_func.sdc`` and
``constraints/mdet_fast_shift.sdc``) by ``scripts/slack_census.tcl`` in
OpenROAD's timer, one session a corner and mode:

.. code-block:: sh

   PLATFORM_DIR=... LAYOUT=build/final/flow/final.def SPEF=.../SS.spef \
   SDC=constraints/mdet_fast_func.sdc CORNER=SS CHECK=max BELOW=0 \
   OUT=build/census/setup_SS_func.txt openroad -exit scripts/slack_census.tcl

and the same for hold at FF below +5 ps in both modes and setup at SS in
the shift mode. Nothing was changed on the layout.

Result
------

- Setup at SS, functional mode: 1,205 endpoints below zero (table below).
- Hold at FF below +5 ps: none in the functional mode, none in the shift
  mode (the hold checks do not depend on the period).
- Setup at SS, shift mode: none below zero.

The script's own record (class, count below zero, worst slack, worst
endpoint; then each class's worst path):

.. code-block:: text

   # corner SS, check max, endpoints below 0 ps, layout final.def, sdc mdet_fast_func.sdc
   class             count     worst  endpoint
   products            372     -79.8  u_mac_array.g_lane[2].u_lane.product_ii[16]$_DFF_P_/D
   complex              48     -74.9  u_mac_array.g_lane[7].u_lane.complex_q[21]$_DFF_P_/D
   accumulators         81     -69.5  u_mac_array.g_lane[4].u_lane.accumulator_q[25]$_DFF_P_/D
   residual             19     -51.3  u_update_unit.error_q[11]$_DFF_P_/D
   z                    20     -61.0  u_update_unit.z_q[14]$_DFF_P_/D
   addend               23     -76.2  u_update_unit.addend_i[7]$_DFF_P_/D
   knots                18     -55.9  u_update_unit.distance_2_q[16]$_DFF_P_/D
   broadcast            18     -73.4  u_update_unit.broadcast_estimate[16]$_DFF_P_/D
   update_other          5     -52.9  u_update_unit.y_4[1]$_DFF_P_/D
   det_out_entries     465     -57.2  u_det_out.g_entry[1].stored[24]$_DFF_P_/D
   stream_outputs        1     -28.4  s_vec_tready
   gram_available       96     -42.3  u_gram_fill.available[35]$_SDFFE_PP0P_/D
   gram_other            3     -20.0  u_gram_fill.bank_state[1]$_SDFFE_PP0P_/D
   vec_in               19     -61.5  u_vec_in.count[2]$_SDFF_PP0_/D
   axil                 14     -53.9  u_axil_regs.dropped[31]$_SDFF_PP0_/D
   sequencer             3     -53.5  u_sequencer.outstanding[2]$_SDFF_PP0_/D
   all                1205
   

The worst path of each class, cells by threshold (start register or port
buffer and end register left out) and the clock arrivals at launch and
capture (the 5% clock derates, late at launch and early at capture, make up
most of the 35 to 45 ps between them):

.. code-block:: text

   products         from u_mac_array.g_lane[2].u_lane.g_column[6].entry[6]$_DFF_P_; 25 gates {'L': 17, 'SL': 6, 'R': 2}; launch/capture clock ['230.8', '191.2']; first SDFHx1_L
   complex          from u_mac_array.g_lane[7].u_lane.product_qi[0]$_DFF_P_; 28 gates {'L': 10, 'SL': 17, 'R': 1}; launch/capture clock ['233.1', '188.9']; first SDFHx1_L
   accumulators     from u_mac_array.g_lane[4].u_lane.accumulator_q[0]$_DFF_P_; 25 gates {'R': 2, 'SL': 6, 'L': 17}; launch/capture clock ['228.7', '191.3']; first SDFHx1_R
   residual         from u_mac_array.selected_sum_q[3]$_DFF_P_; 26 gates {'R': 4, 'L': 5, 'SL': 17}; launch/capture clock ['224.8', '189.9']; first SDFHx1_R
   z                from u_update_unit.error_q[1]$_DFF_P_; 22 gates {'L': 14, 'R': 6, 'SL': 2}; launch/capture clock ['229.9', '193.9']; first SDFHx1_L
   addend           from u_update_unit.change_i[1]$_DFF_P_; 23 gates {'SL': 6, 'L': 6, 'R': 11}; launch/capture clock ['227.4', '193.4']; first SDFHx2_SL
   knots            from u_update_unit.z_q[16]$_DFF_P_; 16 gates {'R': 14, 'L': 2}; launch/capture clock ['229.6', '189.0']; first SDFHx2_R
   broadcast        from u_update_unit.slope_7[8]$_DFF_P_; 26 gates {'SL': 14, 'L': 8, 'R': 4}; launch/capture clock ['225.0', '188.9']; first SDFHx3_SL
   update_other     from u_sequencer.update_step[0]$_DFF_P_; 13 gates {'R': 7, 'L': 6}; launch/capture clock ['229.5', '193.3']; first SDFHx1_R
   det_out_entries  from m_det_tready; 8 gates {'SL': 1, 'R': 7}; launch/capture clock ['227.2', '191.6']; first BUFx3_L
   stream_outputs   from u_clock_reset.u_core_sync.u_second_stage; 6 gates {'SL': 1, 'R': 5}; launch/capture clock ['220.6', '227.2']; first DFFHQNx1_SL
   gram_available   from u_vec_in.read_pointer[1]$_SDFF_PP0_; 16 gates {'SL': 4, 'L': 5, 'R': 7}; launch/capture clock ['219.0', '189.6']; first SDFHx1_SL
   gram_other       from u_vec_in.read_pointer[1]$_SDFF_PP0_; 16 gates {'SL': 4, 'L': 5, 'R': 7}; launch/capture clock ['219.0', '187.3']; first SDFHx1_SL
   vec_in           from s_vec_tdata[192]; 12 gates {'SL': 7, 'L': 4, 'R': 1}; launch/capture clock ['227.2', '185.9']; first HB1xp67_R
   axil             from u_axil_regs.drop_event[0]$_SDFF_PP0_; 25 gates {'R': 4, 'L': 13, 'SL': 8}; launch/capture clock ['217.7', '189.5']; first SDFHx1_R
   sequencer        from m_det_tready; 8 gates {'L': 2, 'SL': 1, 'R': 5}; launch/capture clock ['227.2', '189.8']; first BUFx3_L

The products path (-79.8 ps) ran from a column entry register of lane 2
through the column select (OA222, AND3, AND4, AND3x4 with fanout 9, OR2 with
fanout 12) into the partial products and the full-adder tree to
``product_ii[16]``: 817 ps from the launch clock to D, 17 of its 25 cells
already LVT and 6 SLVT, sized for 941 ps. ``s_vec_tready`` (-28.4 ps) leaves
from the core reset synchronizer's second stage through six cells.

What it decided
---------------

Every loop stage misses by 51 to 80 ps, so work cannot be moved between
them (finding G1): the fast grade is synthesized and repaired at 833 ps, and
its cells are sized and given thresholds for it (design specification,
speed grade section). The port classes miss by 28 to 57 ps, within reach of
the same means; they were judged again on the fast grade's own layout.

The same census on the fast grade's layout of run r32 (endpoints below
+60 ps, sign-off's extraction of that layout) is
``build/census/fast_setup_SS_func.txt`` when rerun; its worst paths:

.. code-block:: text

   products         from u_mac_array.g_lane[2].u_lane.g_column[3].entry[14]$_DFF_P_; 21 gates {'L': 6, 'SL': 13, 'R': 2}; launch/capture clock ['234.8', '182.8']; first SDFHx1_L
   complex          from u_mac_array.g_lane[4].u_lane.product_qq[0]$_DFF_P_; 20 gates {'R': 6, 'L': 7, 'SL': 7}; launch/capture clock ['228.2', '186.1']; first SDFHx1_R
   accumulators     from u_mac_array.g_lane[0].u_lane.accumulator_i[13]$_DFF_P_; 19 gates {'R': 6, 'L': 10, 'SL': 3}; launch/capture clock ['230.0', '191.7']; first SDFHx1_R
   residual         from u_update_unit.y_4[1]$_DFF_P_; 23 gates {'L': 2, 'R': 4, 'SL': 17}; launch/capture clock ['236.6', '190.3']; first SDFHx1_L
   z                from u_update_unit.error_i[1]$_DFF_P_; 22 gates {'L': 11, 'R': 5, 'SL': 6}; launch/capture clock ['229.2', '188.3']; first SDFHx1_L
   addend           from u_update_unit.change_i[0]$_DFF_P_; 21 gates {'L': 10, 'R': 3, 'SL': 8}; launch/capture clock ['226.4', '187.8']; first SDFHx1_L
   knots            from u_update_unit.z_i[16]$_DFF_P_; 17 gates {'L': 11, 'R': 5, 'SL': 1}; launch/capture clock ['226.0', '188.7']; first SDFHx2_L
   broadcast        from u_update_unit.slope_7[9]$_DFF_P_; 22 gates {'SL': 16, 'R': 2, 'L': 4}; launch/capture clock ['225.0', '187.8']; first SDFHx2_SL
   update_other     from u_sequencer.update_step[0]$_DFF_P_; 12 gates {'L': 2, 'SL': 1, 'R': 9}; launch/capture clock ['230.2', '187.1']; first SDFHx1_L
   det_out_entries  from m_det_tready; 8 gates {'L': 3, 'SL': 2, 'R': 3}; launch/capture clock ['223.0', '188.0']; first BUFx6f_SL
   det_out_other    from m_det_tready; 9 gates {'SL': 4, 'R': 3, 'L': 2}; launch/capture clock ['223.0', '187.7']; first BUFx6f_SL
   gram_other       from s_gram_tuser[8]; 5 gates {'R': 5}; launch/capture clock ['223.0', '190.3']; first BUFx2_R
   vec_in           from s_vec_tdata[196]; 9 gates {'SL': 7, 'R': 2}; launch/capture clock ['223.0', '200.9']; first BUFx2_SL
   axil             from u_axil_regs.dropped[0]$_SDFF_PP0_; 22 gates {'R': 7, 'L': 1, 'SL': 14}; launch/capture clock ['222.2', '182.3']; first SDFHx1_R
   weights          from u_clock_reset.u_core_sync.u_second_stage; 10 gates {'SL': 1, 'R': 8, 'L': 1}; launch/capture clock ['222.4', '160.3']; first DFFHQNx1_SL
   sequencer        from m_det_tready; 7 gates {'SL': 2, 'L': 2, 'R': 3}; launch/capture clock ['223.0', '183.5']; first BUFx6f_SL

   # corner SS, check max, endpoints below 60 ps, layout final.def, sdc mdet_fast_func.sdc
   class             count     worst  endpoint
   products            253      40.7  u_mac_array.g_lane[2].u_lane.product_qi[15]$_DFF_P_/D
   complex              19      48.9  u_mac_array.g_lane[4].u_lane.complex_i[14]$_DFF_P_/D
   accumulators         28      45.4  u_mac_array.g_lane[0].u_lane.accumulator_i[25]$_DFF_P_/D
   residual             15      52.5  u_update_unit.error_i[4]$_DFF_P_/D
   z                    15      38.2  u_update_unit.z_i[11]$_DFF_P_/D
   addend               10      45.2  u_update_unit.addend_i[7]$_DFF_P_/D
   knots                 2      50.4  u_update_unit.distance_2_i[15]$_DFF_P_/D
   broadcast            15      45.4  u_update_unit.broadcast_estimate[18]$_DFF_P_/D
   update_other          3      48.9  u_update_unit.y_4[3]$_DFF_P_/D
   det_out_entries      50      51.7  u_det_out.g_entry[2].stored[167]$_DFF_P_/D
   det_out_other         1      55.9  u_det_out.valid$_SDFF_PP0_/D
   gram_other            1      56.0  u_gram_fill.fill_valid$_SDFF_PP0_/D
   vec_in               22      37.2  u_vec_in.newest_open$_SDFFE_PP0P_/D
   axil                  3      55.8  u_axil_regs.dropped[25]$_SDFF_PP0_/D
   weights               2      56.6  u_weight_store.g_macro[0].u_sram.u_clock_gate.g_strong.u_cell/ENA
   sequencer             1      59.6  u_sequencer.outstanding[2]$_SDFF_PP0_/D
   all                 440
   

Hold buffers of the final revision
----------------------------------

Read on the same layout and on release 1.1's final layout (rebuilt from
release 1.1's commit, built in a run folder outside the repository) with ``make
hold-census`` (clock figures at FF, then ``scripts/hold_census.py``) and
``scripts/hold_units.py`` (by the unit of the endpoints behind each
buffer). Release 1.1: 1,978 flow hold buffers; release 1.2: 2,500.

.. code-block:: text

   by endpoint        1.1     1.2   (6_cts / 7_groute / 10_eco in 1.2)
   scan input SI      349     484   185 / 189 / 110
   functional D       827   1,195   342 / 651 / 202
   SRAM input         313     314    61 / 215 /  38
   logic input        486     506   282 / 181 /  43
   by start
   flip-flop          546     628
   input port       1,081   1,287
   logic              351     585

   by unit of the endpoints         1.1     1.2    change
   u_gram_fill                      461     586    +125
   u_det_out                          5     109    +104
   u_mac_array scan inputs          192     271     +79
   u_mac_array                        9      72     +63
   u_vec_in                         331     391     +60
   u_gram_store                     142     187     +45
   other scan inputs                160     212     +52
   u_weight_store                   171     127     -44
   rest (logic only, AXI4-Lite)     507     545     +38

Of the rise of 522, 135 are on scan inputs: release 1.2 put 62 spare
flip-flops into the chains, whose neighbours often sit on other clock
leaves, where 58% of pairs need a buffer (run r11's finding on cross-leaf
pairs). The rest is on functional D pins fed from the stream input ports
(Gram fill +125, det_out from ``m_det_tready`` +104, vector buffer +60,
Gram store +45) and from logic (+234 by start). The census does not show
why the port-fed classes grew: the ports' hold budget (0 ps outside at the
mean arrival) did not change, and the tree's latest arrival at SS fell from
248.0 to 243.4 ps; the cause stays open. For the fast grade the hold buffers
fit: its placed cells and utilization are given in the release history
(section 5), and hold at FF does not depend on the period (no endpoint
below +5 ps at 833 ps on the final revision's layout).
