launch_clock,capture_clock,kind,levels,route_ps,bound_ps,from,to,net
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,467,862,resets.rgmii_rx_hold_TRELLIS_FF_Q,management.echo.byte_crossing.write_reset_TRELLIS_FF_Q.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,484,879,resets.rgmii_rx_hold_TRELLIS_FF_Q,resets.rgmii_rx_release.stages_TRELLIS_FF_Q.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,484,879,resets.rgmii_rx_hold_TRELLIS_FF_Q,resets.rgmii_rx_release.stages_TRELLIS_FF_Q_1.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,487,882,resets.rgmii_tx_hold_TRELLIS_FF_Q,management.echo.byte_crossing.read_reset_TRELLIS_FF_Q.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,470,865,resets.rgmii_tx_hold_TRELLIS_FF_Q,resets.rgmii_tx_release.stages_TRELLIS_FF_Q.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,487,882,resets.rgmii_tx_hold_TRELLIS_FF_Q,resets.rgmii_tx_release.stages_TRELLIS_FF_Q_1.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,548,943,side_a.entry_crossing.read_gray_TRELLIS_FF_Q,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.read_gray[7]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,369,764,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_1,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.read_gray[0]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,513,908,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_2,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.entry_crossing.read_gray[1]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,520,915,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_3,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.entry_crossing.read_gray[2]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,369,764,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_4,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.entry_crossing.read_gray[3]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,390,785,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_5,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.entry_crossing.read_gray[4]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,546,941,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_6,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.entry_crossing.read_gray[5]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,542,937,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_7,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.entry_crossing.read_gray[6]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,548,943,side_a.entry_crossing.reader_open_TRELLIS_FF_Q,side_a.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.fetch_LUT4_Z_D[1]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,745,1140,side_a.entry_crossing.clear_command_TRELLIS_FF_Q,side_a.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.clear_command
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,444,839,side_a.receiver.manager.receive_hold_TRELLIS_FF_Q,side_a.receiver.receive_reset_sync.first_stage_TRELLIS_FF_Q.LSR,side_a.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,444,839,side_a.receiver.manager.receive_hold_TRELLIS_FF_Q,side_a.receiver.receive_reset_sync.second_stage_TRELLIS_FF_Q.LSR,side_a.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,383,778,side_b.entry_crossing.read_gray_TRELLIS_FF_Q,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.read_gray[0]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,732,1127,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_1,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.read_gray[1]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,522,917,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_2,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.entry_crossing.read_gray[2]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,528,923,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_3,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.entry_crossing.read_gray[3]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,529,924,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_4,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.entry_crossing.read_gray[4]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,576,971,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_5,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.entry_crossing.read_gray[5]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,579,974,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_6,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.entry_crossing.read_gray[6]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,522,917,side_b.entry_crossing.read_pointer_TRELLIS_FF_Q_7,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.entry_crossing.read_gray[7]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,568,963,side_b.entry_crossing.clear_command_TRELLIS_FF_Q,side_b.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.clear_command
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,768,1163,side_b.entry_crossing.reader_open_TRELLIS_FF_Q,side_b.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.fetch_LUT4_Z_C[1]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,434,829,side_b.receiver.manager.receive_hold_TRELLIS_FF_Q,side_b.receiver.receive_reset_sync.first_stage_TRELLIS_FF_Q.LSR,side_b.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,671,1066,side_b.receiver.manager.receive_hold_TRELLIS_FF_Q,side_b.receiver.receive_reset_sync.second_stage_TRELLIS_FF_Q.LSR,side_b.receiver.receive_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,482,877,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.reset_out_TRELLIS_FF_Q.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,482,877,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.stages_TRELLIS_FF_Q.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,482,877,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.stages_TRELLIS_FF_Q_1.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,772,1167,side_a.result_crossing.clear_done_TRELLIS_FF_Q,side_a.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.clear_done
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,776,1171,side_a.result_crossing.write_pending_TRELLIS_FF_Q,side_a.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.clear_done_LUT4_B_A[3]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,644,1039,side_a.result_crossing.write_gray_TRELLIS_FF_Q,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D[0]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,731,1126,side_a.result_crossing.write_gray_TRELLIS_FF_Q_1,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.write_gray[0]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,735,1130,side_a.result_crossing.write_gray_TRELLIS_FF_Q_2,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.result_crossing.write_gray[1]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,735,1130,side_a.result_crossing.write_gray_TRELLIS_FF_Q_3,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.result_crossing.write_gray[2]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,775,1170,side_a.result_crossing.write_gray_TRELLIS_FF_Q_4,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.result_crossing.write_gray[3]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,980,1375,side_a.result_crossing.write_gray_TRELLIS_FF_Q_5,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.result_crossing.write_gray[4]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,856,1251,side_a.result_crossing.write_gray_TRELLIS_FF_Q_6,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.result_crossing.write_gray[5]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,729,1124,side_a.result_crossing.write_gray_TRELLIS_FF_Q_7,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.result_crossing.write_gray[6]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,924,1319,side_a.result_crossing.write_gray_TRELLIS_FF_Q_8,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_a.result_crossing.write_gray[7]
$glbnet$core_clock,$glbnet$transmit_a_clock,buffered,1,895,1596,core_reset_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q.DI,side_a.core_running
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,621,1016,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.reset_out_TRELLIS_FF_Q.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,784,1179,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.stages_TRELLIS_FF_Q.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,695,1090,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.stages_TRELLIS_FF_Q_1.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,965,1360,side_b.result_crossing.clear_done_TRELLIS_FF_Q,side_b.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.clear_done
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,561,956,side_b.result_crossing.write_pending_TRELLIS_FF_Q,side_b.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.clear_done_LUT4_B_A[3]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,729,1124,side_b.result_crossing.write_gray_TRELLIS_FF_Q,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.write_gray[8]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,832,1227,side_b.result_crossing.write_gray_TRELLIS_FF_Q_6,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.write_gray[1]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,518,913,side_b.result_crossing.write_gray_TRELLIS_FF_Q_2,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.result_crossing.write_gray[2]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,719,1114,side_b.result_crossing.write_gray_TRELLIS_FF_Q_8,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.result_crossing.write_gray[4]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,924,1319,side_b.result_crossing.write_gray_TRELLIS_FF_Q_7,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.result_crossing.write_gray[5]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,578,973,side_b.result_crossing.write_gray_TRELLIS_FF_Q_4,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.result_crossing.write_gray[6]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,539,934,side_b.result_crossing.write_gray_TRELLIS_FF_Q_5,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.result_crossing.write_gray[7]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,523,918,side_b.result_crossing.write_gray_TRELLIS_FF_Q_1,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D[0]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,735,1130,side_b.result_crossing.write_gray_TRELLIS_FF_Q_3,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_b.result_crossing.write_gray[3]
$glbnet$core_clock,$glbnet$transmit_b_clock,buffered,1,2893,3594,core_reset_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.core_running
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1693,2700,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1290,2297,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1119,2126,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1247,2254,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1884,2891,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1994,3001,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1336,2343,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1227,2234,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1519,2526,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1472,2479,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1217,2224,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1031,2038,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1293,2300,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1375,2382,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1140,2147,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1076,2083,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1426,2433,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1331,2338,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,551,1558,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1113,2120,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1560,2567,memory:management.echo.byte_crossing.memory.0.2$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1465,2472,memory:management.echo.byte_crossing.memory.0.5$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,892,1899,memory:management.echo.byte_crossing.memory.0.8$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1084,2091,memory:management.echo.byte_crossing.memory.0.11$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1613,2620,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1245,2252,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1079,2086,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1111,2118,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1895,2902,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1556,2563,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1060,2067,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1418,2425,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1517,2524,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1592,2599,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,994,2001,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,823,1830,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,516,911,management.echo.byte_crossing.write_pending_TRELLIS_FF_Q,management.echo.byte_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.write_pending
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,519,914,management.echo.byte_crossing.clear_done_TRELLIS_FF_Q,management.echo.byte_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.clear_done
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,523,918,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.write_gray[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,380,775,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_3,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.write_gray[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,519,914,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_4,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.write_gray[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,519,914,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_5,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.write_gray[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,513,908,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_6,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.write_gray[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,369,764,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_2,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.write_gray[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,380,775,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_1,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.write_gray[1]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,527,922,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_D_PFUMX_Z_C0[0]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,572,967,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_1,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.read_gray[0]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,575,970,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_6,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_D_PFUMX_Z_C0[2]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,589,984,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_5,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.read_gray[5]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,519,914,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_3,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_D[0]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,513,908,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_2,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.read_gray[3]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,595,990,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_4,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.read_gray[2]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,383,778,management.echo.byte_crossing.clear_command_TRELLIS_FF_Q,management.echo.byte_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.clear_command
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,575,970,management.echo.byte_crossing.reader_open_TRELLIS_FF_Q,management.echo.byte_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.fetch_LUT4_Z_C[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,582,977,side_a.entry_crossing.clear_done_TRELLIS_FF_Q,side_a.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.clear_done
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,732,1127,side_a.entry_crossing.write_pending_TRELLIS_FF_Q,side_a.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.clear_done_LUT4_D_A[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,735,1130,side_a.entry_crossing.write_gray_TRELLIS_FF_Q,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.write_gray[7]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,744,1139,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_1,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.write_gray[0]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,784,1179,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_2,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.entry_crossing.write_gray[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,735,1130,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_3,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.entry_crossing.write_gray[2]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,675,1070,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_4,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.entry_crossing.write_gray[3]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,513,908,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_5,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.entry_crossing.write_gray[4]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,827,1222,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_6,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.entry_crossing.write_gray[5]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,1151,1546,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_7,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.entry_crossing.write_gray[6]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,758,1153,side_a.receiver.receiver.lost_TRELLIS_FF_Q,side_a.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.clear_done_LUT4_D_Z[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,527,922,side_a.receiver.manager.divider_toggle_TRELLIS_FF_Q,side_a.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.receiver.presence_divider[3]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,568,963,side_a.receiver.receiver.aligned_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_1.M,aligned[0]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,576,971,side_a.receiver.receiver.peer_aligned_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.peer_aligned
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,656,1051,side_a.receiver.receiver.accepting_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.accepting
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,579,974,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_1,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q.M,side_a.resume_sequence[1]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,709,1104,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_2,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_1.M,side_a.resume_sequence[2]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,712,1107,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_3,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_2.M,side_a.resume_sequence[3]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,544,939,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_4,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_3.M,side_a.resume_sequence[4]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,390,785,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_5,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_4.M,side_a.resume_sequence[5]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,713,1108,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_6,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_5.M,side_a.resume_sequence[6]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,562,957,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_7,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_6.M,side_a.resume_sequence[7]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,574,969,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_8,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_7.M,side_a.resume_sequence[8]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,728,1123,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_8.M,side_a.resume_sequence[0]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,458,853,side_b.entry_crossing.clear_done_TRELLIS_FF_Q,side_b.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.clear_done
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,520,915,side_b.entry_crossing.write_pending_TRELLIS_FF_Q,side_b.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.clear_done_LUT4_D_A[1]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,729,1124,side_b.entry_crossing.write_gray_TRELLIS_FF_Q,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.write_gray[7]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,380,775,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_1,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.write_gray[0]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,535,930,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_2,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.entry_crossing.write_gray[1]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,713,1108,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_3,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.entry_crossing.write_gray[2]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,562,957,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_4,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.entry_crossing.write_gray[3]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,532,927,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_5,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.entry_crossing.write_gray[4]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,532,927,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_6,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.entry_crossing.write_gray[5]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,535,930,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_7,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.entry_crossing.write_gray[6]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,528,923,side_b.receiver.manager.divider_toggle_TRELLIS_FF_Q,side_b.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q.M,side_b.receiver.presence_divider[3]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,522,917,side_b.receiver.receiver.lost_TRELLIS_FF_Q,side_b.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.clear_done_LUT4_D_Z[0]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,782,1177,side_b.receiver.receiver.accepting_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q.M,side_b.accepting
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,523,918,side_b.receiver.receiver.aligned_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_1.M,aligned[1]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,801,1196,side_b.receiver.receiver.peer_aligned_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.peer_aligned
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,517,912,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_7,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q.M,side_b.resume_sequence[0]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,376,771,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_8,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_1.M,side_b.resume_sequence[1]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,376,771,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_4,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_2.M,side_b.resume_sequence[2]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,516,911,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_2,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_3.M,side_b.resume_sequence[3]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,826,1221,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_4.M,side_b.resume_sequence[4]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,376,771,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_1,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_5.M,side_b.resume_sequence[5]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,523,918,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_6,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_6.M,side_b.resume_sequence[6]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,525,920,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_5,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_7.M,side_b.resume_sequence[7]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,517,912,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_3,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_8.M,side_b.resume_sequence[8]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,835,1230,side_a.result_crossing.read_gray_TRELLIS_FF_Q,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.read_gray[8]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,380,775,side_a.result_crossing.read_gray_TRELLIS_FF_Q_1,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.read_gray[0]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,734,1129,side_a.result_crossing.read_gray_TRELLIS_FF_Q_2,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.result_crossing.read_gray[1]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,574,969,side_a.result_crossing.read_gray_TRELLIS_FF_Q_3,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.result_crossing.read_gray[2]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,661,1056,side_a.result_crossing.read_gray_TRELLIS_FF_Q_4,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.result_crossing.read_gray[3]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,736,1131,side_a.result_crossing.read_gray_TRELLIS_FF_Q_5,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.result_crossing.read_gray[4]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,604,999,side_a.result_crossing.read_gray_TRELLIS_FF_Q_6,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.result_crossing.read_gray[5]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,542,937,side_a.result_crossing.read_gray_TRELLIS_FF_Q_7,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.result_crossing.read_gray[6]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,578,973,side_a.result_crossing.read_gray_TRELLIS_FF_Q_8,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_a.result_crossing.read_gray[7]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,513,908,side_a.result_crossing.reader_open_TRELLIS_FF_Q,side_a.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.reader_open
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,589,984,side_a.result_crossing.clear_command_TRELLIS_FF_Q,side_a.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.clear_command
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,978,1373,side_b.result_crossing.read_pointer_TRELLIS_FF_Q_8,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.read_gray[8]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,767,1162,side_b.result_crossing.read_gray_TRELLIS_FF_Q_1,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.read_gray[2]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,736,1131,side_b.result_crossing.read_gray_TRELLIS_FF_Q_5,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.result_crossing.read_gray[3]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,735,1130,side_b.result_crossing.read_gray_TRELLIS_FF_Q_3,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.result_crossing.read_gray[5]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,765,1160,side_b.result_crossing.read_gray_TRELLIS_FF_Q_7,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.result_crossing.read_gray[6]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,801,1196,side_b.result_crossing.read_gray_TRELLIS_FF_Q,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.result_crossing.read_gray[1]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,735,1130,side_b.result_crossing.read_gray_TRELLIS_FF_Q_2,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.result_crossing.read_gray[4]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,745,1140,side_b.result_crossing.read_gray_TRELLIS_FF_Q_4,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.result_crossing.read_gray[0]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,745,1140,side_b.result_crossing.read_gray_TRELLIS_FF_Q_6,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_b.result_crossing.read_gray[7]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,528,923,side_b.result_crossing.clear_command_TRELLIS_FF_Q,side_b.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.clear_command
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,532,927,side_b.result_crossing.reader_open_TRELLIS_FF_Q,side_b.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.reader_open
