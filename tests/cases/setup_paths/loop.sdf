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
        (INTERCONNECT clk\$tr_io/O \$gbuf\$core/CLKI (100:150:200) (100:150:200))
        (INTERCONNECT clk\$tr_io/O pll/CLKI (50:50:50) (50:50:50))
        (INTERCONNECT \$gbuf\$core/CLKO unit.count_TRELLIS_FF_Q/CLK (10:15:20) (10:15:20))
        (INTERCONNECT \$gbuf\$core/CLKO unit.total\[1\]_TRELLIS_FF_Q_3/CLK (30:40:50) (30:40:50))
        (INTERCONNECT \$gbuf\$core/CLKO unit.total\[2\]_TRELLIS_FF_Q/CLK (0:5:10) (0:5:10))
        (INTERCONNECT \$gbuf\$core/CLKO unit.table.0.0/CLKA (20:30:40) (20:30:40))
        (INTERCONNECT pll/CLKOP sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT din\$tr_io/O unit.count_TRELLIS_FF_Q/DI (900:1000:1100) (900:1000:1100))
        (INTERCONNECT sample_TRELLIS_FF_Q/Q unit.count_TRELLIS_FF_Q/M (80:90:100) (80:90:100))
        (INTERCONNECT sample_TRELLIS_FF_Q/Q unit.total_LUT4_Z_1/A (1900:2000:2100) (1900:2000:2100))
        (INTERCONNECT unit.count_TRELLIS_FF_Q/Q unit.count_LUT4_Z/A (100:120:140) (100:120:140))
        (INTERCONNECT unit.count_TRELLIS_FF_Q/Q unit.total_LUT4_Z_1/C (50:50:50) (50:50:50))
        (INTERCONNECT unit.count_LUT4_Z/F unit.total_LUT4_Z_1/B (20:25:30) (20:25:30))
        (INTERCONNECT unit.total_LUT4_Z_1/F unit.total\[1\]_TRELLIS_FF_Q_3/DI (50:60:70) (50:60:70))
        (INTERCONNECT unit.total\[2\]_TRELLIS_FF_Q/Q unit.total\[1\]_TRELLIS_FF_Q_3/LSR (600:650:700) (600:650:700))
        (INTERCONNECT unit.table.0.0/DOA0 unit.total\[2\]_TRELLIS_FF_Q/M (100:110:120) (100:110:120))
        (INTERCONNECT unit.total\[1\]_TRELLIS_FF_Q_3/Q unit.table.0.0/ADA0 (50:60:70) (50:60:70))
        (INTERCONNECT unit.total_LUT4_Z_1/F unit.count_LUT4_Z/B (20:25:30) (20:25:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE din\$tr_io)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$core)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (100:110:120) (100:110:120))
      )
    )
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE unit.count_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE unit.total\[1\]_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (10:20:30) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (10:20:30) (213:222:232))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE unit.total\[2\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE unit.count_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:160:170) (150:160:170))
        (IOPATH B F (150:160:170) (150:160:170))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE unit.total_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:160:170) (150:160:170))
        (IOPATH B F (150:160:170) (150:160:170))
        (IOPATH C F (150:160:170) (150:160:170))
      )
    )
    )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE unit.table.0.0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKA DOA0 (4000:4050:4100) (4000:4050:4100))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge ADA0) (posedge CLKA) (202:202:202) (5:5:5))
      (SETUPHOLD (negedge ADA0) (posedge CLKA) (202:202:202) (5:5:5))
    )
    )
)
