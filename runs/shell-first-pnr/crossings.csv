launch_clock,capture_clock,kind,levels,route_ps,bound_ps,from,to,net
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,470,865,resets.rgmii_rx_hold_TRELLIS_FF_Q,management.echo.byte_crossing.write_reset_TRELLIS_FF_Q.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,487,882,resets.rgmii_rx_hold_TRELLIS_FF_Q,resets.rgmii_rx_release.stages_TRELLIS_FF_Q.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,487,882,resets.rgmii_rx_hold_TRELLIS_FF_Q,resets.rgmii_rx_release.stages_TRELLIS_FF_Q_1.LSR,resets.rgmii_rx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,472,867,resets.rgmii_tx_hold_TRELLIS_FF_Q,management.echo.byte_crossing.read_reset_TRELLIS_FF_Q.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,463,858,resets.rgmii_tx_hold_TRELLIS_FF_Q,resets.rgmii_tx_release.stages_TRELLIS_FF_Q.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$rgmii_tx_source,direct,0,463,858,resets.rgmii_tx_hold_TRELLIS_FF_Q,resets.rgmii_tx_release.stages_TRELLIS_FF_Q_1.LSR,resets.rgmii_tx_hold
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,764,1159,side_a.entry_crossing.read_gray_TRELLIS_FF_Q,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.read_gray[7]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,458,853,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_1,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.read_gray[0]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,589,984,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_2,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.entry_crossing.read_gray[1]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,534,929,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_3,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.entry_crossing.read_gray[2]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,523,918,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_4,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.entry_crossing.read_gray[3]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,380,775,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_5,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.entry_crossing.read_gray[4]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,380,775,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_6,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.entry_crossing.read_gray[5]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,776,1171,side_a.entry_crossing.read_gray_TRELLIS_FF_Q_7,side_a.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.entry_crossing.read_gray[6]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,603,998,side_a.entry_crossing.reader_open_TRELLIS_FF_Q,side_a.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.fetch_LUT4_Z_C[1]
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,783,1178,side_a.entry_crossing.clear_command_TRELLIS_FF_Q,side_a.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.clear_command
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,443,838,side_a.receiver.manager.receive_hold_TRELLIS_FF_Q,side_a.receiver.receive_reset_sync.first_stage_TRELLIS_FF_Q.LSR,side_a.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_a.receive_clock,direct,0,1118,1513,side_a.receiver.manager.receive_hold_TRELLIS_FF_Q,side_a.receiver.receive_reset_sync.second_stage_TRELLIS_FF_Q.LSR,side_a.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,616,1011,side_b.entry_crossing.read_gray_TRELLIS_FF_Q,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.read_gray[0]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,542,937,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_1,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.read_gray[1]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,523,918,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_2,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.entry_crossing.read_gray[2]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,523,918,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_3,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.entry_crossing.read_gray[3]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,369,764,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_4,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.entry_crossing.read_gray[4]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,519,914,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_5,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.entry_crossing.read_gray[5]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,528,923,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_6,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.entry_crossing.read_gray[6]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,548,943,side_b.entry_crossing.read_gray_TRELLIS_FF_Q_7,side_b.entry_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.entry_crossing.read_gray[7]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,572,967,side_b.entry_crossing.reader_open_TRELLIS_FF_Q,side_b.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.fetch_LUT4_Z_D[1]
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,575,970,side_b.entry_crossing.clear_command_TRELLIS_FF_Q,side_b.entry_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.clear_command
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,290,685,side_b.receiver.manager.receive_hold_TRELLIS_FF_Q,side_b.receiver.receive_reset_sync.first_stage_TRELLIS_FF_Q.LSR,side_b.receiver.receive_hold
$glbnet$core_clock,$glbnet$side_b.receive_clock,direct,0,290,685,side_b.receiver.manager.receive_hold_TRELLIS_FF_Q,side_b.receiver.receive_reset_sync.second_stage_TRELLIS_FF_Q.LSR,side_b.receiver.receive_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,666,1061,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.reset_out_TRELLIS_FF_Q.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,666,1061,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.stages_TRELLIS_FF_Q.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,666,1061,resets.transmit_a_hold_TRELLIS_FF_Q,resets.transmit_a_release.stages_TRELLIS_FF_Q_1.LSR,resets.transmit_a_hold
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,542,937,side_a.result_crossing.write_pending_TRELLIS_FF_Q,side_a.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.clear_done_LUT4_B_A[3]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,546,941,side_a.result_crossing.clear_done_TRELLIS_FF_Q,side_a.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.clear_done
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,718,1113,side_a.result_crossing.write_gray_TRELLIS_FF_Q,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.write_gray[8]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,788,1183,side_a.result_crossing.write_gray_TRELLIS_FF_Q_1,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.write_gray[0]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,820,1215,side_a.result_crossing.write_gray_TRELLIS_FF_Q_2,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_3_D[0]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,550,945,side_a.result_crossing.write_gray_TRELLIS_FF_Q_3,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.result_crossing.write_gray[2]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,548,943,side_a.result_crossing.write_gray_TRELLIS_FF_Q_4,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.result_crossing.write_gray[3]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,1036,1431,side_a.result_crossing.write_gray_TRELLIS_FF_Q_5,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[0]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,545,940,side_a.result_crossing.write_gray_TRELLIS_FF_Q_6,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.result_crossing.write_gray[5]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,745,1140,side_a.result_crossing.write_gray_TRELLIS_FF_Q_7,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.result_crossing.write_gray[6]
$glbnet$core_clock,$glbnet$transmit_a_clock,direct,0,555,950,side_a.result_crossing.write_gray_TRELLIS_FF_Q_8,side_a.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_a.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D[1]
$glbnet$core_clock,$glbnet$transmit_a_clock,buffered,1,1345,2046,core_reset_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_1.DI,side_a.core_running
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,692,1087,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.reset_out_TRELLIS_FF_Q.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,712,1107,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.stages_TRELLIS_FF_Q.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,712,1107,resets.transmit_b_hold_TRELLIS_FF_Q,resets.transmit_b_release.stages_TRELLIS_FF_Q_1.LSR,resets.transmit_b_hold
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,732,1127,side_b.result_crossing.write_pending_TRELLIS_FF_Q,side_b.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.clear_done_LUT4_B_A[3]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,797,1192,side_b.result_crossing.clear_done_TRELLIS_FF_Q,side_b.result_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.clear_done
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,744,1139,side_b.result_crossing.write_gray_TRELLIS_FF_Q,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.write_gray[8]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,754,1149,side_b.result_crossing.write_gray_TRELLIS_FF_Q_1,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.write_gray[0]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,771,1166,side_b.result_crossing.write_gray_TRELLIS_FF_Q_6,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.result_crossing.write_gray[2]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,714,1109,side_b.result_crossing.write_gray_TRELLIS_FF_Q_3,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.result_crossing.write_gray[3]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,754,1149,side_b.result_crossing.write_gray_TRELLIS_FF_Q_2,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D_LUT4_Z_D_PFUMX_Z_C0[2]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,740,1135,side_b.result_crossing.write_gray_TRELLIS_FF_Q_5,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.result_crossing.write_gray[7]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,568,963,side_b.result_crossing.write_gray_TRELLIS_FF_Q_7,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.result_crossing.write_gray[6]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,619,1014,side_b.result_crossing.write_gray_TRELLIS_FF_Q_8,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D_LUT4_Z_D_PFUMX_Z_C0[1]
$glbnet$core_clock,$glbnet$transmit_b_clock,direct,0,910,1305,side_b.result_crossing.write_gray_TRELLIS_FF_Q_4,side_b.result_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_b.result_crossing.clear_done_LUT4_B_Z_PFUMX_ALUT_Z_LUT4_Z_D[0]
$glbnet$core_clock,$glbnet$transmit_b_clock,buffered,1,2695,3396,core_reset_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.core_running
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1627,2634,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1649,2656,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1330,2337,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,897,1904,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1398,2405,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1449,2456,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1050,2057,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,765,1772,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1447,2454,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1566,2573,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,947,1954,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1387,2394,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[4]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1629,2636,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1542,2549,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1291,2298,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,995,2002,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB1@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1300,2307,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1444,2451,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1262,2269,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1113,2120,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[7]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1517,2524,memory:management.echo.byte_crossing.memory.0.2$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1612,2619,memory:management.echo.byte_crossing.memory.0.5$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1222,2229,memory:management.echo.byte_crossing.memory.0.8$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1313,2320,memory:management.echo.byte_crossing.memory.0.11$DPRAM_COMB0@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[8]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1242,2249,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1390,2397,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1349,2356,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1446,2453,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1584,2591,memory:management.echo.byte_crossing.memory.0.0$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1497,2504,memory:management.echo.byte_crossing.memory.0.3$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1275,2282,memory:management.echo.byte_crossing.memory.0.6$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1146,2153,memory:management.echo.byte_crossing.memory.0.9$DPRAM_COMB3@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_7.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[3]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1250,2257,memory:management.echo.byte_crossing.memory.0.1$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1753,2760,memory:management.echo.byte_crossing.memory.0.4$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,1326,2333,memory:management.echo.byte_crossing.memory.0.7$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,memory,2,948,1955,memory:management.echo.byte_crossing.memory.0.10$DPRAM_COMB2@$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,management.echo.byte_crossing.read_data_TRELLIS_FF_Q_8.M,management.echo.byte_crossing.memory.0.8_DO_LUT4_B_Z_PFUMX_BLUT_Z[6]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,380,775,management.echo.byte_crossing.write_pending_TRELLIS_FF_Q,management.echo.byte_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.clear_done_LUT4_C_Z[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,518,913,management.echo.byte_crossing.clear_done_TRELLIS_FF_Q,management.echo.byte_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,management.control_rise_TRELLIS_FF_DI_Q[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,543,938,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.clear_done_LUT4_C_Z_LUT4_C_D_LUT4_Z_D_PFUMX_Z_C0[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,518,913,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_2,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.clear_done_LUT4_C_Z_LUT4_C_D_LUT4_Z_D_PFUMX_Z_C0[2]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,380,775,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_6,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.clear_done_LUT4_C_Z_LUT4_C_D_LUT4_Z_D[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,458,853,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_4,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.write_gray[5]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,518,913,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_1,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.write_gray[1]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,369,764,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_3,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.clear_done_LUT4_C_Z_LUT4_C_D[0]
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,$glbnet$rgmii_tx_source,direct,0,720,1115,management.echo.byte_crossing.write_gray_TRELLIS_FF_Q_5,management.echo.byte_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.write_gray[0]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,772,1167,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.read_gray[6]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,623,1018,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_6,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_D_PFUMX_Z_C0[2]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,572,967,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_2,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,management.echo.byte_crossing.read_gray[3]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,791,1186,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_5,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,management.echo.byte_crossing.read_gray[4]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,716,1111,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_1,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_D_PFUMX_Z_C0[0]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,575,970,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_4,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,management.echo.byte_crossing.read_gray[1]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,568,963,management.echo.byte_crossing.read_gray_TRELLIS_FF_Q_3,management.echo.byte_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,management.echo.byte_crossing.fetch_LUT4_Z_D_LUT4_Z_D[1]
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,582,977,management.echo.byte_crossing.clear_command_TRELLIS_FF_Q,management.echo.byte_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,management.echo.byte_crossing.clear_command
$glbnet$rgmii_tx_source,$glbnet$rgmii_rx_clock$TRELLIS_IO_IN,direct,0,532,927,management.echo.byte_crossing.reader_open_TRELLIS_FF_Q,management.echo.byte_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,management.echo.byte_crossing.fetch_LUT4_Z_C[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,767,1162,side_a.entry_crossing.clear_done_TRELLIS_FF_Q,side_a.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.clear_done
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,755,1150,side_a.entry_crossing.write_pending_TRELLIS_FF_Q,side_a.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.clear_done_LUT4_D_A[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,930,1325,side_a.entry_crossing.write_gray_TRELLIS_FF_Q,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.entry_crossing.write_gray[7]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,765,1160,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_1,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.write_gray[0]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,819,1214,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_2,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.entry_crossing.write_gray[1]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,819,1214,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_3,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.entry_crossing.write_gray[2]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,886,1281,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_4,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.entry_crossing.write_gray[3]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,888,1283,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_5,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.entry_crossing.write_gray[4]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,761,1156,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_6,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.entry_crossing.write_gray[5]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,721,1116,side_a.entry_crossing.write_gray_TRELLIS_FF_Q_7,side_a.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.entry_crossing.write_gray[6]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,520,915,side_a.receiver.manager.divider_toggle_TRELLIS_FF_Q,side_a.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q.M,side_a.receiver.presence_divider[3]
$glbnet$side_a.receive_clock,$glbnet$core_clock,direct,0,966,1361,side_a.receiver.receiver.lost_TRELLIS_FF_Q,side_a.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.entry_crossing.clear_done_LUT4_D_Z[1]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,523,918,side_a.receiver.receiver.peer_aligned_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q.M,side_a.peer_aligned
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,519,914,side_a.receiver.receiver.aligned_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_2.M,aligned[0]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,784,1179,side_a.receiver.receiver.accepting_TRELLIS_FF_Q,side_a.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.accepting
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,712,1107,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_1,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q.M,side_a.resume_sequence[1]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,612,1007,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_2,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_1.M,side_a.resume_sequence[2]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,572,967,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_3,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_2.M,side_a.resume_sequence[3]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,518,913,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_4,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_3.M,side_a.resume_sequence[4]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,729,1124,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_5,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_4.M,side_a.resume_sequence[5]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,527,922,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_6,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_5.M,side_a.resume_sequence[6]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,561,956,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_7,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_6.M,side_a.resume_sequence[7]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,458,853,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q_8,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_7.M,side_a.resume_sequence[8]
$glbnet$side_a.receive_clock,$glbnet$transmit_a_clock,direct,0,715,1110,side_a.receiver.receiver.resume_sequence_TRELLIS_FF_Q,side_a.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_8.M,side_a.resume_sequence[0]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,548,943,side_b.entry_crossing.write_pending_TRELLIS_FF_Q,side_b.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.clear_done_LUT4_D_A[1]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,735,1130,side_b.entry_crossing.clear_done_TRELLIS_FF_Q,side_b.entry_crossing.read_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.clear_done
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,974,1369,side_b.entry_crossing.write_gray_TRELLIS_FF_Q,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.write_gray[7]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,656,1051,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_1,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.entry_crossing.write_gray[0]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,575,970,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_2,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.entry_crossing.write_gray[1]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,763,1158,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_3,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.entry_crossing.write_gray[2]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,722,1117,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_4,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.entry_crossing.write_gray[3]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,774,1169,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_5,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.entry_crossing.write_gray[4]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,778,1173,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_6,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.entry_crossing.write_gray[5]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,548,943,side_b.entry_crossing.write_gray_TRELLIS_FF_Q_7,side_b.entry_crossing.write_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.entry_crossing.write_gray[6]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,1004,1399,side_b.receiver.receiver.lost_TRELLIS_FF_Q,side_b.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q.M,side_b.entry_crossing.clear_done_LUT4_D_Z[1]
$glbnet$side_b.receive_clock,$glbnet$core_clock,direct,0,369,764,side_b.receiver.manager.divider_toggle_TRELLIS_FF_Q,side_b.receiver.manager.receive_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.receiver.presence_divider[3]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,519,914,side_b.receiver.receiver.accepting_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q.M,side_b.accepting
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,711,1106,side_b.receiver.receiver.aligned_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_1.M,aligned[1]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,576,971,side_b.receiver.receiver.peer_aligned_TRELLIS_FF_Q,side_b.transmitter.transmitter.level_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.peer_aligned
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,576,971,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_4,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q.M,side_b.resume_sequence[5]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,729,1124,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_1.M,side_b.resume_sequence[0]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,791,1186,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_5,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_2.M,side_b.resume_sequence[7]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,622,1017,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_8,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_3.M,side_b.resume_sequence[6]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,523,918,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_7,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_4.M,side_b.resume_sequence[8]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,712,1107,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_1,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_5.M,side_b.resume_sequence[1]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,732,1127,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_2,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_6.M,side_b.resume_sequence[2]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,720,1115,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_6,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_7.M,side_b.resume_sequence[3]
$glbnet$side_b.receive_clock,$glbnet$transmit_b_clock,direct,0,728,1123,side_b.receiver.receiver.resume_sequence_TRELLIS_FF_Q_3,side_b.transmitter.transmitter.resume_capture_TRELLIS_FF_Q_8.M,side_b.resume_sequence[4]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,576,971,side_a.result_crossing.read_gray_TRELLIS_FF_Q,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.read_gray[8]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,534,929,side_a.result_crossing.read_gray_TRELLIS_FF_Q_1,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.read_gray[0]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,527,922,side_a.result_crossing.read_gray_TRELLIS_FF_Q_2,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_a.result_crossing.read_gray[1]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,548,943,side_a.result_crossing.read_gray_TRELLIS_FF_Q_3,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_a.result_crossing.read_gray[2]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,546,941,side_a.result_crossing.read_gray_TRELLIS_FF_Q_4,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_a.result_crossing.read_gray[3]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,535,930,side_a.result_crossing.read_gray_TRELLIS_FF_Q_5,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_a.result_crossing.read_gray[4]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,572,967,side_a.result_crossing.read_gray_TRELLIS_FF_Q_6,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_a.result_crossing.read_gray[5]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,376,771,side_a.result_crossing.read_gray_TRELLIS_FF_Q_7,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_a.result_crossing.read_gray[6]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,523,918,side_a.result_crossing.read_gray_TRELLIS_FF_Q_8,side_a.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_a.result_crossing.read_gray[7]
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,562,957,side_a.result_crossing.clear_command_TRELLIS_FF_Q,side_a.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_a.result_crossing.clear_command
$glbnet$transmit_a_clock,$glbnet$core_clock,direct,0,709,1104,side_a.result_crossing.reader_open_TRELLIS_FF_Q,side_a.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_a.result_crossing.fetch_LUT4_Z_D_LUT4_Z_D[1]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,802,1197,side_b.result_crossing.read_pointer_TRELLIS_FF_Q,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.read_gray[8]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,736,1131,side_b.result_crossing.read_gray_TRELLIS_FF_Q_4,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.read_gray[2]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,819,1214,side_b.result_crossing.read_gray_TRELLIS_FF_Q,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_2.M,side_b.result_crossing.read_gray[3]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,741,1136,side_b.result_crossing.read_gray_TRELLIS_FF_Q_5,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_3.M,side_b.result_crossing.read_gray[5]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,783,1178,side_b.result_crossing.read_gray_TRELLIS_FF_Q_2,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_4.M,side_b.result_crossing.read_gray[6]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,720,1115,side_b.result_crossing.read_gray_TRELLIS_FF_Q_6,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_5.M,side_b.result_crossing.read_gray[1]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,665,1060,side_b.result_crossing.read_gray_TRELLIS_FF_Q_1,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_6.M,side_b.result_crossing.read_gray[4]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,663,1058,side_b.result_crossing.read_gray_TRELLIS_FF_Q_7,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_7.M,side_b.result_crossing.read_gray[0]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,603,998,side_b.result_crossing.read_gray_TRELLIS_FF_Q_3,side_b.result_crossing.read_pointer_crossing.first_stage_TRELLIS_FF_Q_8.M,side_b.result_crossing.read_gray[7]
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,768,1163,side_b.result_crossing.clear_command_TRELLIS_FF_Q,side_b.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q.M,side_b.result_crossing.clear_command
$glbnet$transmit_b_clock,$glbnet$core_clock,direct,0,827,1222,side_b.result_crossing.reader_open_TRELLIS_FF_Q,side_b.result_crossing.write_side_levels.first_stage_TRELLIS_FF_Q_1.M,side_b.result_crossing.reader_open
