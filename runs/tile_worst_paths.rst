Worst paths of the signed-off tile
==================================

Excerpts of the sign-off command's timing reports (build/signoff/signal_tile/timing/),
from the passing whole run recorded in tile_signoff_whole.rst. Times in ns.

Setup, func, SS
---------------

.. code-block:: text

   Startpoint: accumulator_q[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: accumulator_q[19]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    6.3637    0.0536    0.0237    0.0237 ^ clk (in)
        1    2.3278    0.0136    0.0358    0.0596 ^ delaybuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.5886    0.0119    0.0257    0.0853 ^ delaybuf_1_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2721    0.0106    0.0245    0.1098 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   13.6932    0.0244    0.0300    0.1398 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2    3.8391    0.0133    0.0332    0.1730 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       18   33.5733    0.0463    0.0406    0.2136 ^ clkbuf_3_0__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
        8    6.8749    0.0176    0.0412    0.2549 ^ clkbuf_leaf_84_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0180    0.0015    0.2564 ^ accumulator_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    4.0351    0.0549    0.0816    0.3379 v accumulator_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    1.3333    0.0168    0.0375    0.3755 v _4197_/Y (OA31x2_ASAP7_75t_L)
        3    3.0599    0.0231    0.0389    0.4144 v _4198_/Y (OA22x2_ASAP7_75t_L)
        2    1.4568    0.0146    0.0324    0.4468 v _4200_/Y (OA21x2_ASAP7_75t_L)
        2    2.6836    0.0225    0.0338    0.4805 v _4204_/Y (OA31x2_ASAP7_75t_L)
        2    2.2429    0.0200    0.0392    0.5197 v _4205_/Y (MAJx2_ASAP7_75t_L)
        2    2.2705    0.0200    0.0384    0.5581 v _4206_/Y (MAJx2_ASAP7_75t_L)
        2    2.1233    0.0194    0.0381    0.5962 v _4207_/Y (MAJx2_ASAP7_75t_L)
        2    2.4314    0.0208    0.0387    0.6350 v _4208_/Y (MAJx2_ASAP7_75t_L)
        2    2.4451    0.0209    0.0392    0.6742 v _4209_/Y (MAJx2_ASAP7_75t_L)
        2    1.9244    0.0186    0.0378    0.7120 v _4210_/Y (MAJx2_ASAP7_75t_L)
        2    2.2503    0.0200    0.0379    0.7499 v _4211_/Y (MAJx2_ASAP7_75t_L)
        2    2.4842    0.0210    0.0391    0.7890 v _4212_/Y (MAJx2_ASAP7_75t_L)
        2    2.3529    0.0205    0.0390    0.8280 v _4213_/Y (MAJx2_ASAP7_75t_L)
        3    3.0147    0.0233    0.0408    0.8688 v _4214_/Y (MAJx2_ASAP7_75t_L)
        2    1.6614    0.0179    0.0377    0.9065 v _4215_/Y (MAJx2_ASAP7_75t_L)
        2    2.7973    0.0217    0.0353    0.9418 v _4219_/Y (OA21x2_ASAP7_75t_L)
        2    2.1683    0.0197    0.0389    0.9807 v _4220_/Y (MAJx2_ASAP7_75t_L)
        4    3.6084    0.0258    0.0423    1.0229 v _4221_/Y (MAJx2_ASAP7_75t_L)
        1    0.5337    0.0139    0.0363    1.0592 ^ _4222_/Y (XNOR2x2_ASAP7_75t_L)
        1    0.9574    0.0139    0.0233    1.0825 ^ _4223_/Y (AND2x2_ASAP7_75t_L)
        1    0.6258    0.0133    0.0398    1.1223 v _4224_/Y (XNOR2x2_ASAP7_75t_L)
                       0.0133    0.0000    1.1223 v accumulator_q[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1223   data arrival time
                                 0.9430    0.9430   clock clk (rise edge)
                                 0.0000    0.9430   clock source latency
        2    5.7786    0.0491    0.0196    0.9626 ^ clk (in)
        1    2.0352    0.0130    0.0314    0.9941 ^ delaybuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2961    0.0116    0.0228    1.0169 ^ delaybuf_1_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.9796    0.0103    0.0218    1.0387 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   12.5232    0.0229    0.0266    1.0653 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2    4.0234    0.0134    0.0278    1.0931 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       11   19.9054    0.0315    0.0311    1.1242 ^ clkbuf_3_5__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
       10    5.8527    0.0156    0.0321    1.1563 ^ clkbuf_leaf_24_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0157    0.0005    1.1568 ^ accumulator_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.1288   clock uncertainty
                                 0.0175    1.1463   clock reconvergence pessimism
                                -0.0189    1.1275   library setup time
                                           1.1275   data required time
   -------------------------------------------------------------------------------------
                                           1.1275   data required time
                                          -1.1223   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0052   slack (MET)

Hold, func, FF
--------------

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: weight_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    6.2534    0.0233    0.0108    0.0108 ^ clk (in)
        4   12.6226    0.0129    0.0188    0.0296 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
       13   27.2258    0.0206    0.0215    0.0510 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
        4    7.8411    0.0102    0.0269    0.0780 ^ clkbuf_leaf_17_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3655    0.0108    0.0127    0.0907 ^ g_coef_lane[10].u_lane/u_store/g_class[3].g_slot[2].u_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
        2    2.7575    0.0068    0.0142    0.1048 ^ clkbuf_0_g_coef_lane[10].u_lane/u_store/g_class[3].g_slot[2].byte_clk/Y (BUFx12_ASAP7_75t_L)
        4    2.5802    0.0066    0.0133    0.1182 ^ clkbuf_1_1__f_g_coef_lane[10].u_lane/u_store/g_class[3].g_slot[2].byte_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0067    0.0003    0.1184 ^ g_coef_lane[10].u_lane/u_store/g_class[3].g_slot[2].coefficient_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1184 v input external delay
        1    0.5584    0.0048    0.0009    0.1193 v scan_in[2] (in)
        1    9.4554    0.0276    0.0151    0.1344 v scan_port_buf1902/Y (BUFx2_ASAP7_75t_L)
                       0.0404    0.0097    0.1441 v weight_q[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1441   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    6.8237    0.0251    0.0129    0.0129 ^ clk (in)
        4   13.7631    0.0137    0.0213    0.0343 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
       16   36.1693    0.0262    0.0271    0.0614 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   11.4144    0.0120    0.0234    0.0848 ^ clkbuf_leaf_32_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5468    0.0119    0.0151    0.0999 ^ u_weight_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
        2    4.1350    0.0075    0.0163    0.1162 ^ clkbuf_0_weight_clk/Y (BUFx12_ASAP7_75t_L)
        4    3.6895    0.0072    0.0156    0.1318 ^ clkbuf_1_0__f_weight_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0072    0.0002    0.1320 ^ weight_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1400   clock uncertainty
                                 0.0000    0.1400   clock reconvergence pessimism
                                 0.0026    0.1426   library hold time
                                           0.1426   data required time
   -------------------------------------------------------------------------------------
                                           0.1426   data required time
                                          -0.1441   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0015   slack (MET)
