Worst paths of run signoff-clean
================================

Excerpts of sign-off's reports (build/signoff/icecap_crx/timing/MODE/CORNER/) on the final database of run ``signoff-clean``, launch clock tree left out. Capacitance in fF, times in ns.

Setup, func, slow corner
------------------------

.. code-block:: text

   Startpoint: u_derotator.sample_q_q[25]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk_smp)
   Endpoint: u_derotator.real_part_q[74]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_smp)
   Path Group: clk_smp
   Path Type: max
   
                       0.0700    0.0198    2.0862 ^ u_derotator.sample_q_q[25]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        6  161.8873    0.5301    0.7362    2.8224 ^ u_derotator.sample_q_q[25]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        4   30.5493    0.0924    0.4500    3.2724 ^ place22228/X (sg13g2_buf_4)
        3   17.1897    0.2444    0.2104    3.4828 v _148228_/Y (sg13g2_nand2_1)
        2    9.5396    0.1765    0.2572    3.7400 ^ _148233_/Y (sg13g2_xnor2_1)
        2   10.8043    0.1791    0.2847    4.0247 ^ _148235_/X (sg13g2_xor2_1)
        2   13.6947    0.2196    0.3134    4.3380 ^ _148255_/X (sg13g2_xor2_1)
        2    8.6761    0.1253    0.2208    4.5588 v _148262_/Y (sg13g2_xnor2_1)
        2    8.2962    0.1157    0.2176    4.7764 v _148264_/Y (sg13g2_xnor2_1)
        2    8.6324    0.1224    0.2161    4.9925 v _148266_/Y (sg13g2_xnor2_1)
        1    3.1084    0.0734    0.1820    5.1746 v _148321_/Y (sg13g2_xnor2_1)
        2    8.4892    0.0708    0.0888    5.2634 ^ _148323_/Y (sg13g2_inv_1)
        3   13.7406    0.1595    0.1120    5.3754 v _148325_/Y (sg13g2_a21oi_1)
        2    6.9664    0.1601    0.2295    5.6049 ^ _148396_/Y (sg13g2_o21ai_1)
        2  101.6061    0.6628    0.6691    6.2740 ^ _149268_/Y (sg13g2_nor2b_2)
        2    8.3547    0.2095    0.3470    6.6210 v _149270_/X (sg13g2_xor2_1)
        2   13.7293    0.0946    0.2877    6.9086 v _149343_/X (sg13g2_a21o_1)
        1    4.3661    0.0493    0.0664    6.9750 ^ _149351_/Y (sg13g2_nand2_2)
        2    9.7470    0.1102    0.1242    7.0992 v _149355_/Y (sg13g2_nand2_1)
        1    4.2304    0.0630    0.0852    7.1844 ^ _149359_/Y (sg13g2_nand2_1)
        2   10.4360    0.1285    0.1369    7.3213 v _149360_/Y (sg13g2_o21ai_1)
        1    4.3748    0.0626    0.0914    7.4127 ^ _149368_/Y (sg13g2_nand2_1)
        2   10.6991    0.1198    0.1375    7.5502 v _149372_/Y (sg13g2_nand2_1)
        1    4.3067    0.0617    0.0885    7.6387 ^ _149380_/Y (sg13g2_nand2_1)
        2    8.7475    0.1025    0.1223    7.7610 v _149384_/Y (sg13g2_nand2_1)
        1    6.7813    0.0774    0.0968    7.8578 ^ _149388_/Y (sg13g2_nand2_1)
        2   24.0493    0.1391    0.1567    8.0145 v _149390_/Y (sg13g2_nand2b_2)
        1   43.8343    0.6869    0.6297    8.6442 ^ _149394_/Y (sg13g2_o21ai_1)
                       0.6870    0.0060    8.6503 ^ u_derotator.real_part_q[74]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           8.6503   data arrival time
   ...
                                -0.2190    8.8908   clock uncertainty
                                 0.0834    8.9742   clock reconvergence pessimism
                                -0.5134    8.4608   library setup time
                                           8.4608   data required time
   -------------------------------------------------------------------------------------
                                           8.4608   data required time
                                          -8.6503   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.1895   slack (VIOLATED)

Hold, scan, fast corner
-----------------------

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
                                 0.0000    0.0000 v input external delay
        1    2.4752    0.0109    0.0012    0.0012 v scan_in[5] (in)
        1    2.4050    0.0121    0.0854    0.0866 v port_delay_scan_in_5__3/X (sg13g2_dlygate4sd1_1)
        1    2.6450    0.0125    0.0864    0.1730 v port_delay_scan_in_5__2/X (sg13g2_dlygate4sd1_1)
        1    2.3029    0.0243    0.2320    0.4049 v port_delay_scan_in_5__1/X (sg13g2_dlygate4sd3_1)
        1    4.2584    0.0281    0.2418    0.6467 v port_delay_scan_in_5__0/X (sg13g2_dlygate4sd3_1)
        1  187.4550    0.0822    0.0753    0.7221 v port_buffer_scan_in_5_/X (sg13g2_buf_4)
                       0.2091    0.0917    0.8138 v u_vv_estimator.u_queue.g_entry[13].value_q[8]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   ...
                                 0.0000    1.1505   clock reconvergence pessimism
                                -0.1287    1.0219   library hold time
                                           1.0219   data required time
   -------------------------------------------------------------------------------------
                                           1.0219   data required time
                                          -0.8138   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.2081   slack (VIOLATED)
