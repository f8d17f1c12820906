Worst paths of run signoff-make
===============================

Excerpts of sign-off's reports (build/signoff/icecap_crx/timing/MODE/CORNER/) on the final database of run ``signoff-make``, each cut between its first lines and its required time (the capture clock tree and, for setup, the last data cells are left out). Capacitance in fF, times in ns.

Setup, func, slow corner
------------------------

.. code-block:: text

   Startpoint: soft_ready (input port clocked by clk_fec)
   Endpoint: u_soft_fifo.u_read_side.buffer_count[1]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_fec)
   Path Group: clk_fec
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_fec (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 3.6000    3.6000 v input external delay
        1    4.2282    0.0290    0.0052    3.6052 v soft_ready (in)
        1    3.6614    0.0342    0.2383    3.8434 v port_delay_soft_ready_9/X (sg13g2_dlygate4sd1_1)
        1    2.2250    0.0278    0.2355    4.0789 v port_delay_soft_ready_8/X (sg13g2_dlygate4sd1_1)
        1    3.3224    0.0325    0.2363    4.3152 v port_delay_soft_ready_7/X (sg13g2_dlygate4sd1_1)
        1    2.4977    0.0290    0.2357    4.5509 v port_delay_soft_ready_6/X (sg13g2_dlygate4sd1_1)
        1    6.1735    0.0455    0.2490    4.7998 v port_delay_soft_ready_5/X (sg13g2_dlygate4sd1_1)
        1    2.5463    0.0293    0.2437    5.0435 v port_delay_soft_ready_4/X (sg13g2_dlygate4sd1_1)
        1    3.1169    0.0317    0.2363    5.2798 v port_delay_soft_ready_3/X (sg13g2_dlygate4sd1_1)
        1    4.0844    0.0360    0.2418    5.5216 v port_delay_soft_ready_2/X (sg13g2_dlygate4sd1_1)
        1    3.3851    0.0327    0.2414    5.7631 v port_delay_soft_ready_1/X (sg13g2_dlygate4sd1_1)
        1    2.8450    0.0585    0.6173    6.3804 v port_delay_soft_ready_0/X (sg13g2_dlygate4sd3_1)
        1    9.7702    0.0445    0.1368    6.5172 v hold24178/X (sg13g2_buf_2)
        2   60.3010    0.0605    0.1431    6.6603 v port_buffer_soft_ready/X (sg13g2_buf_8)
        4   23.9150    0.3978    0.3936    7.0539 ^ _167546_/Y (sg13g2_o21ai_1)
        1    4.2463    0.0561    0.2309    7.2848 ^ rebuffer24642/X (sg13g2_buf_1)
        1    4.4301    0.0438    0.1155    7.4002 ^ rebuffer24641/X (sg13g2_buf_1)
        1    4.9168    0.0462    0.1110    7.5112 ^ rebuffer24640/X (sg13g2_buf_1)
        1    4.7311    0.0452    0.1115    7.6227 ^ rebuffer24639/X (sg13g2_buf_1)
        1    3.8169    0.0400    0.1066    7.7293 ^ rebuffer24638/X (sg13g2_buf_1)
        1    5.4726    0.0493    0.1115    7.8407 ^ rebuffer24637/X (sg13g2_buf_1)
        2    8.9074    0.0463    0.1270    7.9677 ^ rebuffer24635/X (sg13g2_buf_2)
        1    6.1139    0.1371    0.1376    8.1054 v _167553_/Y (sg13g2_nand3_1)
        3   13.7101    0.0708    0.0974    8.2028 ^ _167555_/Y (sg13g2_inv_2)
        1    2.7926    0.1038    0.0981    8.3009 v _223828_/Y (sg13g2_o21ai_1)
                                           8.1889   data required time
   -------------------------------------------------------------------------------------
                                           8.1889   data required time
                                          -8.4263   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.2374   slack (VIOLATED)

Hold, scan, typical corner
--------------------------

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by scan_clk)
   Endpoint: u_vv_estimator.u_queue.g_entry[13].value_q[8]$_DFF_P_
             (rising edge-triggered flip-flop clocked by scan_clk)
   Path Group: scan_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock scan_clk (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 ^ input external delay
        1    2.4626    0.0197    0.0020    0.0020 ^ scan_in[5] (in)
        1    2.3828    0.0223    0.1137    0.1157 ^ port_delay_scan_in_5__3/X (sg13g2_dlygate4sd1_1)
        1    2.6519    0.0232    0.1156    0.2313 ^ port_delay_scan_in_5__2/X (sg13g2_dlygate4sd1_1)
        1    2.2632    0.0320    0.3344    0.5657 ^ port_delay_scan_in_5__1/X (sg13g2_dlygate4sd3_1)
        1    4.2949    0.0390    0.3454    0.9111 ^ port_delay_scan_in_5__0/X (sg13g2_dlygate4sd3_1)
        1  212.4555    0.2122    0.1692    1.0803 ^ port_buffer_scan_in_5_/X (sg13g2_buf_4)
                       0.3050    0.1065    1.1868 ^ u_vv_estimator.u_queue.g_entry[13].value_q[8]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           1.1868   data arrival time
                                 0.0000    0.0000   clock scan_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.0281    0.0335    0.0159    0.0159 ^ scan_clk (in)
        3  346.3747    0.0785    0.0963    0.1122 ^ scan_clk_port_buffer/X (sg13g2_buf_16)
        1   20.4773    0.0290    0.2498    0.3619 ^ u_clk_smp_mux_scan_pad_0/X (sg13g2_buf_16)
                                -0.2184    1.4219   library hold time
                                           1.4219   data required time
   -------------------------------------------------------------------------------------
                                           1.4219   data required time
                                          -1.1868   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.2351   slack (VIOLATED)
