// ----------------------------------------------------------------------------
// qspi_routed.sdf  Host, beam-select and radio pins of a routed design
// ----------------------------------------------------------------------------
(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT qspi_sck\$tr_io/O \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKI (2149:2235:2321) (2149:2235:2321))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.shift_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.address_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.address_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.address_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.phase_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO g_qspi_io\[0\].u_buffer\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO g_qspi_io\[1\].u_buffer\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO g_qspi_io\[2\].u_buffer\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO g_qspi_io\[3\].u_buffer\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_bus/CLKO u_qspi.u_sync_deselect.stage\[0\]_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT g_qspi_io\[0\].u_buffer/O u_qspi.shift_TRELLIS_FF_Q/M (1683:1810:1937) (1683:1810:1937))
        (INTERCONNECT g_qspi_io\[0\].u_buffer/O io_in_LUT4_B/A (1501:1627:1754) (1501:1627:1754))
        (INTERCONNECT g_qspi_io\[1\].u_buffer/O io_in_LUT4_B/B (1190:1350:1510) (1190:1350:1510))
        (INTERCONNECT io_in_LUT4_B/F u_qspi.address_TRELLIS_FF_Q_1/DI (467:558:650) (467:558:650))
        (INTERCONNECT g_qspi_io\[2\].u_buffer/O u_qspi.address_TRELLIS_FF_Q_2/M (1498:1611:1724) (1498:1611:1724))
        (INTERCONNECT g_qspi_io\[3\].u_buffer/O u_qspi.address_TRELLIS_FF_Q_3/M (1489:1616:1743) (1489:1616:1743))
        (INTERCONNECT qspi_cs_n\$tr_io/O u_qspi.phase_TRELLIS_FF_Q/LSR (1504:1604:1704) (1504:1604:1704))
        (INTERCONNECT qspi_cs_n\$tr_io/O g_qspi_io\[0\].u_buffer\$IOL/LSR (780:824:869) (780:824:869))
        (INTERCONNECT qspi_cs_n\$tr_io/O g_qspi_io\[1\].u_buffer\$IOL/LSR (952:1008:1065) (952:1008:1065))
        (INTERCONNECT qspi_cs_n\$tr_io/O g_qspi_io\[2\].u_buffer\$IOL/LSR (952:1008:1065) (952:1008:1065))
        (INTERCONNECT qspi_cs_n\$tr_io/O g_qspi_io\[3\].u_buffer\$IOL/LSR (862:913:965) (862:913:965))
        (INTERCONNECT qspi_cs_n\$tr_io/O u_qspi.u_sync_deselect.stage\[0\]_TRELLIS_FF_Q/M (1712:1829:1947) (1712:1829:1947))
        (INTERCONNECT u_qspi.shift_TRELLIS_FF_Q/Q u_qspi.release_LUT4_Z/A (540:607:675) (540:607:675))
        (INTERCONNECT u_qspi.release_LUT4_Z/F g_qspi_io\[0\].u_buffer\$IOL/TSDATA0 (771:874:977) (771:874:977))
        (INTERCONNECT u_qspi.release_LUT4_Z/F g_qspi_io\[1\].u_buffer\$IOL/TSDATA0 (940:1053:1166) (940:1053:1166))
        (INTERCONNECT u_qspi.release_LUT4_Z/F g_qspi_io\[2\].u_buffer\$IOL/TSDATA0 (940:1053:1167) (940:1053:1167))
        (INTERCONNECT u_qspi.release_LUT4_Z/F g_qspi_io\[3\].u_buffer\$IOL/TSDATA0 (934:1041:1148) (934:1041:1148))
        (INTERCONNECT g_qspi_io\[0\].u_buffer\$IOL/IOLDO g_qspi_io\[0\].u_buffer/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_qspi_io\[0\].u_buffer\$IOL/IOLTO g_qspi_io\[0\].u_buffer/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT g_qspi_io\[1\].u_buffer\$IOL/IOLDO g_qspi_io\[1\].u_buffer/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_qspi_io\[1\].u_buffer\$IOL/IOLTO g_qspi_io\[1\].u_buffer/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT g_qspi_io\[2\].u_buffer\$IOL/IOLDO g_qspi_io\[2\].u_buffer/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_qspi_io\[2\].u_buffer\$IOL/IOLTO g_qspi_io\[2\].u_buffer/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT g_qspi_io\[3\].u_buffer\$IOL/IOLDO g_qspi_io\[3\].u_buffer/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_qspi_io\[3\].u_buffer\$IOL/IOLTO g_qspi_io\[3\].u_buffer/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT radio_sector_id\[6\]\$tr_io/O u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_9/M (1074:1156:1238) (1074:1156:1238))
        (INTERCONNECT radio_sector_id\[4\]\$tr_io/O u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_8/M (1221:1304:1388) (1221:1304:1388))
        (INTERCONNECT radio_sector_id\[3\]\$tr_io/O u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_7/M (1031:1114:1198) (1031:1114:1198))
        (INTERCONNECT radio_sector_id\[5\]\$tr_io/O u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_6/M (1399:1494:1589) (1399:1494:1589))
        (INTERCONNECT radio_sector_id\[7\]\$tr_io/O u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_2/M (1830:1952:2075) (1830:1952:2075))
        (INTERCONNECT radio_sector_id\[2\]\$tr_io/O u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_15/M (2005:2115:2226) (2005:2115:2226))
        (INTERCONNECT radio_sector_id\[1\]\$tr_io/O u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_14/M (1263:1366:1469) (1263:1366:1469))
        (INTERCONNECT radio_sector_id\[0\]\$tr_io/O u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_13/M (1620:1727:1834) (1620:1727:1834))
        (INTERCONNECT radio_sweep_start\$tr_io/O u_sys.u_sync_control.stage\[0\]_TRELLIS_FF_Q/M (2081:2203:2326) (2081:2203:2326))
        (INTERCONNECT radio_frame_start\$tr_io/O u_receive.u_windows.u_frame_start_sync.stage\[0\]_TRELLIS_FF_Q/M (3973:4186:4400) (3973:4186:4400))
        (INTERCONNECT radio_frame_start\$tr_io/O u_sys.u_sync_control.stage\[0\]_TRELLIS_FF_Q_1/M (4135:4356:4577) (4135:4356:4577))
        (INTERCONNECT bs_strobe\$tr_io\$IOL/IOLDO bs_strobe\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_snr\[1\]\$tr_io\$IOL/IOLDO bs_snr\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_snr\[7\]\$tr_io\$IOL/IOLDO bs_snr\[7\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_snr\[6\]\$tr_io\$IOL/IOLDO bs_snr\[6\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_snr\[5\]\$tr_io\$IOL/IOLDO bs_snr\[5\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_snr\[4\]\$tr_io\$IOL/IOLDO bs_snr\[4\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_snr\[3\]\$tr_io\$IOL/IOLDO bs_snr\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_snr\[0\]\$tr_io\$IOL/IOLDO bs_snr\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_snr\[2\]\$tr_io\$IOL/IOLDO bs_snr\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_sector\[7\]\$tr_io\$IOL/IOLDO bs_sector\[7\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_sector\[6\]\$tr_io\$IOL/IOLDO bs_sector\[6\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_sector\[5\]\$tr_io\$IOL/IOLDO bs_sector\[5\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_sector\[4\]\$tr_io\$IOL/IOLDO bs_sector\[4\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_sector\[3\]\$tr_io\$IOL/IOLDO bs_sector\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_sector\[2\]\$tr_io\$IOL/IOLDO bs_sector\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_sector\[1\]\$tr_io\$IOL/IOLDO bs_sector\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT bs_sector\[0\]\$tr_io\$IOL/IOLDO bs_sector\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_sector\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_sector\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_sector\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_sector\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_sector\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_sector\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_sector\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_sector\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_snr\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_snr\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_snr\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_snr\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_snr\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_snr\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_snr\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_snr\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_control.stage\[0\]_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_control.stage\[0\]_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_13/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_14/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_15/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_9/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO bs_strobe\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_receive.u_windows.u_frame_start_sync.stage\[0\]_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$qspi_sck\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_bus)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE io_in_LUT4_B)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.release_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.address_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.address_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.address_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.phase_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.u_sync_deselect.stage\[0\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE g_qspi_io\[0\].u_buffer\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE g_qspi_io\[1\].u_buffer\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE g_qspi_io\[2\].u_buffer\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE g_qspi_io\[3\].u_buffer\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_sck\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_cs_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE g_qspi_io\[0\].u_buffer)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE g_qspi_io\[1\].u_buffer)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE g_qspi_io\[2\].u_buffer)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE g_qspi_io\[3\].u_buffer)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_frame_start\$tr_io)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_sector\[6\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_sector\[7\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_snr\[2\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_snr\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_snr\[3\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_snr\[4\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_snr\[5\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_snr\[6\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_snr\[7\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_receive.u_windows.u_frame_start_sync.stage\[0\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_snr\[1\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_strobe\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_9)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_15)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_14)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_sector.stage\[0\]_TRELLIS_FF_Q_13)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_control.stage\[0\]_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sys.u_sync_control.stage\[0\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_sector\[5\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_sector\[4\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_sector\[3\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_sector\[2\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_sector\[1\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE bs_sector\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_strobe\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_snr\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_snr\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_snr\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_snr\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_snr\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_snr\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_snr\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_snr\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_sector\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_sector\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sweep_start\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_sector\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sector_id\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_sector\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sector_id\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_sector\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sector_id\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_sector\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sector_id\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_sector\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sector_id\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE bs_sector\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sector_id\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sector_id\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE radio_sector_id\[0\]\$tr_io)
    )
)
