launch_clock,capture_clock,kind,levels,route_ps,bound_ps,from,to,net
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,484,879,resets.rgmii_rx_hold_TRELLIS_FF_Q,management.echo.byte_crossing.write_reset_TRELLIS_FF_Q.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,484,879,resets.rgmii_rx_hold_TRELLIS_FF_Q,resets.rgmii_rx_release.stages_TRELLIS_FF_Q.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,467,862,resets.rgmii_rx_hold_TRELLIS_FF_Q,resets.rgmii_rx_release.stages_TRELLIS_FF_Q_1.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,470,865,resets.rgmii_tx_hold_TRELLIS_FF_Q,management.echo.byte_crossing.read_reset_TRELLIS_FF_Q.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,470,865,resets.rgmii_tx_hold_TRELLIS_FF_Q,resets.rgmii_tx_release.stages_TRELLIS_FF_Q.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,470,865,resets.rgmii_tx_hold_TRELLIS_FF_Q,resets.rgmii_tx_release.stages_TRELLIS_FF_Q_1.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,732,1127,side_a.entry_crossing.read_gray_TRELLIS_FF_Q,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.read_gray[7]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,745,1140,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_1,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.read_gray[0]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,568,963,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_2,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.entry_crossing.read_gray[1]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,535,930,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_3,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.entry_crossing.read_gray[2]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,575,970,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_4,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.entry_crossing.read_gray[3]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,517,912,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_5,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.entry_crossing.read_gray[4]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,572,967,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_6,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.entry_crossing.read_gray[5]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,546,941,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_7,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.entry_crossing.read_gray[6]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,568,963,side_a.entry_crossing.reader_open_TRELLIS_FF_Q,side_a.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.fetch_LUT4_Z_D[1]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,545,940,side_a.entry_crossing.clear_command_TRELLIS_FF_Q,side_a.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.clear_command
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,444,839,side_a.receiver.manager.receive_hold_TRELLIS_FF_Q,side_a.receiver.receive_reset_sync.first_stage_TRELLIS_FF_Q.LSR,side_a.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,463,858,side_a.receiver.manager.receive_hold_TRELLIS_FF_Q,side_a.receiver.receive_reset_sync.second_stage_TRELLIS_FF_Q.LSR,side_a.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,719,1114,side_b.entry_crossing.read_pointer_TRELLIS_FF_Q_7,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.read_gray[7]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,595,990,side_b.entry_crossing.read_gray_TRELLIS_FF_Q,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.read_gray[0]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,575,970,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_1,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.entry_crossing.read_gray[1]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,527,922,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_2,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.entry_crossing.read_gray[2]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,541,936,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_3,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.entry_crossing.read_gray[3]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,542,937,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_4,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.entry_crossing.read_gray[4]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,729,1124,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_5,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.entry_crossing.read_gray[5]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,520,915,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_6,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.entry_crossing.read_gray[6]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,722,1117,side_b.entry_crossing.clear_command_TRELLIS_FF_Q,side_b.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.clear_command
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,541,936,side_b.entry_crossing.reader_open_TRELLIS_FF_Q,side_b.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.fetch_LUT4_Z_C[1]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,284,679,side_b.receiver.manager.receive_hold_TRELLIS_FF_Q,side_b.receiver.receive_reset_sync.first_stage_TRELLIS_FF_Q.LSR,side_b.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,284,679,side_b.receiver.manager.receive_hold_TRELLIS_FF_Q,side_b.receiver.receive_reset_sync.second_stage_TRELLIS_FF_Q.LSR,side_b.receiver.receive_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,481,876,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.reset_out_TRELLIS_FF_Q.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,481,876,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.stages_TRELLIS_FF_Q.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,481,876,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.stages_TRELLIS_FF_Q_1.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,713,1108,side_a.result_crossing.clear_done_TRELLIS_FF_Q,side_a.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.clear_done
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,576,971,side_a.result_crossing.write_pending_TRELLIS_FF_Q,side_a.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.clear_done_LUT4_B_A[3]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,936,1331,side_a.result_crossing.write_gray_TRELLIS_FF_Q,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D_LUT4_Z_D[0]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,728,1123,side_a.result_crossing.write_gray_TRELLIS_FF_Q_1,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.write_gray[0]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,589,984,side_a.result_crossing.write_gray_TRELLIS_FF_Q_2,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.result_crossing.write_gray[1]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,518,913,side_a.result_crossing.write_gray_TRELLIS_FF_Q_3,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.result_crossing.write_gray[2]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,757,1152,side_a.result_crossing.write_gray_TRELLIS_FF_Q_4,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.result_crossing.write_gray[3]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,731,1126,side_a.result_crossing.write_gray_TRELLIS_FF_Q_5,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D_PFUMX_Z_C0[1]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,565,960,side_a.result_crossing.write_gray_TRELLIS_FF_Q_6,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.result_crossing.write_gray[5]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,609,1004,side_a.result_crossing.write_gray_TRELLIS_FF_Q_7,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.result_crossing.write_gray[6]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,539,934,side_a.result_crossing.write_gray_TRELLIS_FF_Q_8,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_a.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D[0]
$glbnet$core_clock,$glbnet$transmit_a_clock,buffered,1,2359,3060,core_reset_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.core_running
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,451,846,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.reset_out_TRELLIS_FF_Q.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,451,846,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.stages_TRELLIS_FF_Q.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,451,846,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.stages_TRELLIS_FF_Q_1.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,576,971,side_b.result_crossing.write_pending_TRELLIS_FF_Q,side_b.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.clear_done_LUT4_B_A[3]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,771,1166,side_b.result_crossing.clear_done_TRELLIS_FF_Q,side_b.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.clear_done
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,944,1339,side_b.result_crossing.write_gray_TRELLIS_FF_Q,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_PFUMX_Z_C0[1]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,929,1324,side_b.result_crossing.write_gray_TRELLIS_FF_Q_5,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.write_gray[0]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,1021,1416,side_b.result_crossing.write_gray_TRELLIS_FF_Q_7,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.result_crossing.write_gray[4]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,998,1393,side_b.result_crossing.write_gray_TRELLIS_FF_Q_3,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.result_crossing.write_gray[5]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,853,1248,side_b.result_crossing.write_gray_TRELLIS_FF_Q_4,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.result_crossing.write_gray[7]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,745,1140,side_b.result_crossing.write_gray_TRELLIS_FF_Q_2,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_PFUMX_Z_C0_LUT4_Z_2_D_PFUMX_Z_C0[0]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,789,1184,side_b.result_crossing.write_gray_TRELLIS_FF_Q_8,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_PFUMX_Z_C0_LUT4_Z_1_D[1]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,1150,1545,side_b.result_crossing.write_gray_TRELLIS_FF_Q_6,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_PFUMX_Z_C0_LUT4_Z_2_D_PFUMX_Z_C0[3]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,941,1336,side_b.result_crossing.write_gray_TRELLIS_FF_Q_1,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_PFUMX_Z_C0_LUT4_Z_2_D[1]
$glbnet$core_clock,$glbnet$transmit_b_clock,buffered,1,1527,2228,core_reset_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_3.DI,side_a.core_running
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1900,2907,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1637,2644,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1312,2319,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1064,2071,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1483,2490,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,2022,3029,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,891,1898,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1139,2146,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1531,2538,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1818,2825,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,584,1591,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1294,2301,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1487,2494,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1418,2425,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1153,2160,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1422,2429,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1559,2566,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1663,2670,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1170,2177,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,990,1997,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1579,2586,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1828,2835,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1188,2195,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1245,2252,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1756,2763,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1289,2296,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1257,2264,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1446,2453,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,2040,3047,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1936,2943,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1128,2135,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1383,2390,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1806,2813,memory:management.echo.byte_crossing.memory.0.2$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1243,2250,memory:management.echo.byte_crossing.memory.0.5$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,700,1707,memory:management.echo.byte_crossing.memory.0.8$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1248,2255,memory:management.echo.byte_crossing.memory.0.11$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.9_DO_3_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,380,775,management.echo.byte_crossing.write_pending_TRELLIS_FF_Q,management.echo.byte_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.write_pending
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,527,922,management.echo.byte_crossing.clear_done_TRELLIS_FF_Q,management.echo.byte_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.clear_done
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,542,937,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.write_gray[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,561,956,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_5,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.write_gray[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,555,950,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_4,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.write_gray[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,536,931,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_2,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.write_gray[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,528,923,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_6,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.write_gray[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,513,908,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_1,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.write_gray[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,534,929,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_3,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.write_gray[5]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,532,927,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.read_gray[6]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,458,853,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_2,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_1_D_PFUMX_Z_C0[0]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,526,921,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_6,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.read_gray[2]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,572,967,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_1,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_1_D_PFUMX_Z_C0[2]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,516,911,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_4,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.read_gray[5]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,376,771,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_3,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_1_D[0]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,524,919,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_5,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.read_gray[3]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,541,936,management.echo.byte_crossing.clear_command_TRELLIS_FF_Q,management.echo.byte_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.clear_command
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,523,918,management.echo.byte_crossing.reader_open_TRELLIS_FF_Q,management.echo.byte_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.fetch_LUT4_Z_C[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,562,957,side_a.entry_crossing.write_pending_TRELLIS_FF_Q,side_a.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.clear_done_LUT4_D_A[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,520,915,side_a.entry_crossing.clear_done_TRELLIS_FF_Q,side_a.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.clear_done
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,534,929,side_a.entry_crossing.write_gray_TRELLIS_FF_Q,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.write_gray[7]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,661,1056,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_1,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.write_gray[0]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,714,1109,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_2,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.entry_crossing.write_gray[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,563,958,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_3,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.entry_crossing.write_gray[2]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,555,950,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_4,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.entry_crossing.write_gray[3]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,536,931,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_5,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.entry_crossing.write_gray[4]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,801,1196,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_6,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.entry_crossing.write_gray[5]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,538,933,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_7,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.entry_crossing.write_gray[6]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,546,941,side_a.receiver.manager.divider_toggle_TRELLIS_FF_Q,side_a.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q.M,side_a.receiver.presence_divider[3]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,856,1251,side_a.receiver.receiver.lost_TRELLIS_FF_Q,side_a.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.clear_done_LUT4_D_Z[1]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,1006,1401,side_a.receiver.receiver.accepting_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q.M,side_a.accepting
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,513,908,side_a.receiver.receiver.aligned_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_1.M,aligned[0]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,574,969,side_a.receiver.receiver.peer_aligned_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.peer_aligned
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,518,913,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_1,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q.M,side_a.resume_sequence[1]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,710,1105,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_2,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_1.M,side_a.resume_sequence[2]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,523,918,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_3,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_2.M,side_a.resume_sequence[3]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,515,910,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_4,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_3.M,side_a.resume_sequence[4]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,561,956,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_5,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_4.M,side_a.resume_sequence[5]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,523,918,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_6,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_5.M,side_a.resume_sequence[6]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,523,918,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_7,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_6.M,side_a.resume_sequence[7]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,527,922,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_8,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_7.M,side_a.resume_sequence[8]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,518,913,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_8.M,side_a.resume_sequence[0]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,523,918,side_b.entry_crossing.write_pending_TRELLIS_FF_Q,side_b.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.clear_done_LUT4_D_A[1]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,579,974,side_b.entry_crossing.clear_done_TRELLIS_FF_Q,side_b.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.clear_done
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,737,1132,side_b.entry_crossing.write_gray_TRELLIS_FF_Q,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.write_gray[7]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,595,990,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_1,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.write_gray[0]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,718,1113,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_2,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.entry_crossing.write_gray[1]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,779,1174,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_3,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.entry_crossing.write_gray[2]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,575,970,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_4,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.entry_crossing.write_gray[3]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,579,974,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_5,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.entry_crossing.write_gray[4]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,612,1007,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_6,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.entry_crossing.write_gray[5]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,579,974,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_7,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.entry_crossing.write_gray[6]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,735,1130,side_b.receiver.receiver.lost_TRELLIS_FF_Q,side_b.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.clear_done_LUT4_D_Z[1]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,390,785,side_b.receiver.manager.divider_toggle_TRELLIS_FF_Q,side_b.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.receiver.presence_divider[3]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,513,908,side_b.receiver.receiver.accepting_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q.M,side_b.accepting
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,766,1161,side_b.receiver.receiver.aligned_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_1.M,aligned[1]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,734,1129,side_b.receiver.receiver.peer_aligned_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.peer_aligned
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,523,918,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_7,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q.M,side_b.resume_sequence[0]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,532,927,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_8,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_1.M,side_b.resume_sequence[1]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,568,963,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_6,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_2.M,side_b.resume_sequence[2]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,380,775,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_4,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_3.M,side_b.resume_sequence[3]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,520,915,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_4.M,side_b.resume_sequence[4]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,523,918,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_1,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_5.M,side_b.resume_sequence[5]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,518,913,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_5,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_6.M,side_b.resume_sequence[6]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,561,956,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_2,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_7.M,side_b.resume_sequence[7]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,380,775,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_3,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_8.M,side_b.resume_sequence[8]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,579,974,side_a.result_crossing.read_gray_TRELLIS_FF_Q,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.read_gray[8]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,778,1173,side_a.result_crossing.read_gray_TRELLIS_FF_Q_1,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.output_valid_LUT4_B_Z_LUT4_Z_D[1]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,548,943,side_a.result_crossing.read_gray_TRELLIS_FF_Q_2,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.result_crossing.read_gray[1]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,380,775,side_a.result_crossing.read_gray_TRELLIS_FF_Q_3,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.result_crossing.read_gray[2]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,548,943,side_a.result_crossing.read_gray_TRELLIS_FF_Q_4,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.result_crossing.read_gray[3]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,546,941,side_a.result_crossing.read_gray_TRELLIS_FF_Q_5,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.result_crossing.read_gray[4]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,546,941,side_a.result_crossing.read_gray_TRELLIS_FF_Q_6,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.result_crossing.read_gray[5]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,712,1107,side_a.result_crossing.read_gray_TRELLIS_FF_Q_7,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.result_crossing.read_gray[6]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,523,918,side_a.result_crossing.read_gray_TRELLIS_FF_Q_8,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_a.result_crossing.read_gray[7]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,380,775,side_a.result_crossing.clear_command_TRELLIS_FF_Q,side_a.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.clear_command
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,542,937,side_a.result_crossing.reader_open_TRELLIS_FF_Q,side_a.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.output_valid_LUT4_C_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_C[0]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,769,1164,side_b.result_crossing.read_pointer_TRELLIS_FF_Q_8,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.read_gray[8]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,773,1168,side_b.result_crossing.read_gray_TRELLIS_FF_Q_1,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.read_gray[2]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,795,1190,side_b.result_crossing.read_gray_TRELLIS_FF_Q_2,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.result_crossing.read_gray[3]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,568,963,side_b.result_crossing.read_gray_TRELLIS_FF_Q_4,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.result_crossing.read_gray[5]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,568,963,side_b.result_crossing.read_gray_TRELLIS_FF_Q_7,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.result_crossing.read_gray[6]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,747,1142,side_b.result_crossing.read_gray_TRELLIS_FF_Q_5,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.result_crossing.read_gray[1]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,579,974,side_b.result_crossing.read_gray_TRELLIS_FF_Q_3,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.result_crossing.read_gray[4]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,622,1017,side_b.result_crossing.read_gray_TRELLIS_FF_Q,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.result_crossing.read_gray[0]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,714,1109,side_b.result_crossing.read_gray_TRELLIS_FF_Q_6,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_b.result_crossing.read_gray[7]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,606,1001,side_b.result_crossing.clear_command_TRELLIS_FF_Q,side_b.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.clear_command
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,725,1120,side_b.result_crossing.reader_open_TRELLIS_FF_Q,side_b.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.reader_open
