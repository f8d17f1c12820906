Worst paths of the width-6 layout
=================================

Excerpts of the timing reports of the full sign-off run ``signoff-w6-eco3``
(commit 034bfdf, final database after three ECO rounds). The middle stages
of the clock trees are left out. Worst slack per mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow corner
     - hold, worst corner
   * - func
     - -0.406 ns, u_derotator.pin_index_q[9] to u_derotator.cos_value_q[14]
       (99 of 12,780 endpoints miss)
     - +0.038 ns (fast), u_bank_writer.bank_write_enable[0] to u_bank0_q.u_sram/A_WEN
   * - scan
     - +11.523 ns, scan_en to a clock gate's SCE in the estimate queue
     - -0.060 ns (fast), soft_ready to u_soft_fifo.u_read_side.soft_valid
       (2 of 19,045 endpoints miss)

Slack per mode and corner
-------------------------

Worst setup and hold slack in ns, from the same run's report. Only func setup
at the slow corner and scan hold at the fast corner miss.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow_1p08V_125C
     - -0.406
     - +0.175
   * - func
     - typ_1p20V_25C
     - +1.872
     - +0.105
   * - func
     - fast_1p32V_m40C
     - +2.702
     - +0.038
   * - scan
     - slow_1p08V_125C
     - +11.523
     - +0.115
   * - scan
     - typ_1p20V_25C
     - +14.519
     - +0.009
   * - scan
     - fast_1p32V_m40C
     - +16.251
     - -0.060

Func setup, slow corner
-----------------------

The sine-table lookup in the derotator runs through a sg13g2_buf_1 fanout
buffer and a sg13g2_a221oi_1 at 0.9 ns of slew, which the ECO's own
extraction (nominal RC) did not show as critical.

.. code-block:: text

   Startpoint: u_derotator.pin_index_q[9]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk_smp)
   Endpoint: u_derotator.cos_value_q[14]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_smp)
   Path Group: clk_smp
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_smp (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.2397    0.0534    0.0251    0.0251 ^ clk_smp (in)
        1  112.1529    0.0614    0.1335    0.1586 ^ clk_smp_port_buffer/X (sg13g2_buf_16)
        2   54.6094    0.2103    0.3514    0.5099 ^ u_clk_smp_mux.u_mux/X (sg13g2_mux2_2)
        1   17.9405    0.0378    0.1885    0.6984 ^ clkbuf_regs_0_clk_smp/X (sg13g2_buf_16)
        2   68.9996    0.0463    0.1191    0.8175 ^ clkbuf_0_clk_smp_root_regs/X (sg13g2_buf_16)
        8   35.6401    0.0367    0.1395    2.0423 ^ clkbuf_leaf_279_clk_smp_root_regs/X (sg13g2_buf_16)
                       0.0368    0.0023    2.0446 ^ u_derotator.pin_index_q[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        2   80.2196    0.4215    0.6343    2.6789 v u_derotator.pin_index_q[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8   81.8703    0.4264    0.5400    3.2189 v fanout22364/X (sg13g2_buf_1)
        7   42.0637    0.3396    0.4492    3.6681 ^ _170889_/Y (sg13g2_nor2_2)
        7   32.8652    0.2330    0.3427    4.0108 v _170891_/Y (sg13g2_inv_1)
        4   14.7287    0.2367    0.2782    4.2890 ^ _170893_/Y (sg13g2_nor2_1)
        2   23.3375    0.2533    0.3248    4.6139 v _170929_/Y (sg13g2_nand2_1)
        6   28.5911    0.2232    0.3017    4.9155 ^ _170931_/Y (sg13g2_nand2_1)
        5   25.7630    0.1703    0.2498    5.1653 v _170933_/Y (sg13g2_inv_1)
        4   43.5253    0.5729    0.5377    5.7030 ^ _170996_/Y (sg13g2_nor2_1)
        1    3.1033    0.1278    0.2378    5.9409 v _171397_/Y (sg13g2_o21ai_1)
        2   42.6069    0.8968    0.8074    6.7482 ^ _171401_/Y (sg13g2_a221oi_1)
        2   26.6493    0.5092    0.5925    7.3407 v _171435_/Y (sg13g2_o21ai_1)
        2   18.0534    0.3393    0.4135    7.7543 ^ _171437_/Y (sg13g2_nor2_1)
        2    6.9658    0.0999    0.1530    7.9073 v _171439_/Y (sg13g2_inv_1)
        2   15.5610    0.3945    0.3343    8.2416 ^ _171441_/Y (sg13g2_nor3_1)
        1    2.9437    0.1567    0.1989    8.4405 v _171452_/Y (sg13g2_a21oi_1)
        2   11.0788    0.1953    0.2083    8.6488 ^ _171454_/Y (sg13g2_nor2_1)
        1    3.3395    0.0816    0.1233    8.7721 v _171563_/Y (sg13g2_nand2_1)
        1   36.5274    0.2588    0.2452    9.0173 ^ _171567_/Y (sg13g2_nand4_1)
                       0.2589    0.0055    9.0227 ^ u_derotator.cos_value_q[14]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           9.0227   data arrival time
   
                                 7.2720    7.2720   clock clk_smp (rise edge)
                                 0.0000    7.2720   clock source latency
        1   18.2397    0.0534    0.0227    7.2947 ^ clk_smp (in)
        1  112.1529    0.0614    0.1208    7.4155 ^ clk_smp_port_buffer/X (sg13g2_buf_16)
        2   54.6094    0.1881    0.3179    7.7334 ^ u_clk_smp_mux.u_mux/X (sg13g2_mux2_2)
        1   17.9405    0.0365    0.1635    7.8969 ^ clkbuf_regs_0_clk_smp/X (sg13g2_buf_16)
        2   68.9996    0.0463    0.1071    8.0040 ^ clkbuf_0_clk_smp_root_regs/X (sg13g2_buf_16)
        8   33.4590    0.0358    0.1221    9.0991 ^ clkbuf_leaf_316_clk_smp_root_regs/X (sg13g2_buf_16)
                       0.0358    0.0003    9.0994 ^ u_derotator.cos_value_q[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2190    8.8804   clock uncertainty
                                 0.1338    9.0143   clock reconvergence pessimism
                                -0.3971    8.6171   library setup time
                                           8.6171   data required time
   -------------------------------------------------------------------------------------
                                           8.6171   data required time
                                          -9.0227   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.4056   slack (VIOLATED)

Scan hold, fast corner
----------------------

soft_ready's delay chain is cut short by its functional setup slack, so the
path from the pin to soft_valid misses by 60 ps.

.. code-block:: text

   Startpoint: soft_ready (input port clocked by scan_clk)
   Endpoint: u_soft_fifo.u_read_side.soft_valid$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by scan_clk)
   Path Group: scan_clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock scan_clk (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 ^ input external delay
        1    2.8049    0.0136    0.0015    0.0015 ^ soft_ready (in)
        1    3.6780    0.0179    0.0780    0.0795 ^ port_delay_soft_ready_6/X (sg13g2_dlygate4sd1_1)
        1    4.4005    0.0195    0.0808    0.1602 ^ port_delay_soft_ready_5/X (sg13g2_dlygate4sd1_1)
        1    1.9873    0.0140    0.0770    0.2372 ^ port_delay_soft_ready_4/X (sg13g2_dlygate4sd1_1)
        1    3.4720    0.0174    0.0778    0.3150 ^ port_delay_soft_ready_3/X (sg13g2_dlygate4sd1_1)
        1    2.3438    0.0148    0.0769    0.3919 ^ port_delay_soft_ready_2/X (sg13g2_dlygate4sd1_1)
        1    2.7516    0.0158    0.0768    0.4687 ^ port_delay_soft_ready_1/X (sg13g2_dlygate4sd1_1)
        1   27.3164    0.0808    0.2807    0.7494 ^ port_delay_soft_ready_0/X (sg13g2_dlygate4sd3_1)
        1   21.8211    0.0194    0.0685    0.8178 ^ hold22701/X (sg13g2_buf_8)
        2   11.4921    0.0203    0.0280    0.8458 v _167192_/Y (sg13g2_nor2_2)
        3   18.3006    0.0290    0.0289    0.8747 ^ _167197_/Y (sg13g2_inv_2)
        1    3.5516    0.0306    0.0411    0.9158 v _240694_/Y (sg13g2_a21oi_1)
                       0.0306    0.0003    0.9161 v u_soft_fifo.u_read_side.soft_valid$_DFFE_PN0P_/D (sg13g2_sdf
                                           0.9161   data arrival time
   
                                 0.0000    0.0000   clock scan_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   19.2560    0.0230    0.0114    0.0114 ^ scan_clk (in)
        3  267.5128    0.0430    0.0585    0.0699 ^ scan_clk_port_buffer/X (sg13g2_buf_16)
        1   20.3915    0.0472    0.0848    0.8104 ^ u_clk_fec_mux.u_mux/X (sg13g2_mux2_2)
        4  115.3240    0.0281    0.0669    0.8772 ^ clkbuf_0_clk_fec_root/X (sg13g2_buf_16)
        8   44.1859    0.0178    0.0638    1.0210 ^ clkbuf_leaf_25_clk_fec_root/X (sg13g2_buf_16)
                       0.0182    0.0032    1.0242 ^ u_soft_fifo.u_read_side.soft_valid$_DFFE_PN0P_/CLK (sg13g2_s
                                 0.0500    1.0742   clock uncertainty
                                 0.0000    1.0742   clock reconvergence pessimism
                                -0.0978    0.9764   library hold time
                                           0.9764   data required time
   -------------------------------------------------------------------------------------
                                           0.9764   data required time
                                          -0.9161   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0603   slack (VIOLATED)
