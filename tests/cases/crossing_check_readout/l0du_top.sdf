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
        (INTERCONNECT xing_clk_p\$tr_io/O crossing.pll/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT crossing.pll/CLKOP crossing.pll/CLKFB (500:550:600) (500:550:600))
        (INTERCONNECT crossing.pll/CLKOP \$gbuf\$clk_core/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT crossing.pll/CLKOS2 crossing.sample_now_TRELLIS_FF_Q/CLK (600:650:700) (600:650:700))
        (INTERCONNECT crossing.pll/CLKOS2 crossing.sample_rise_TRELLIS_FF_Q/CLK (600:650:700) (600:650:700))
        (INTERCONNECT osc_25m\$tr_io/O oscillator.memory_pll/CLKI (1800:1900:2000) (1800:1900:2000))
        (INTERCONNECT oscillator.memory_pll/CLKOP oscillator.memory_pll/CLKFB (500:550:600) (500:550:600))
        (INTERCONNECT oscillator.memory_pll/CLKOP \$gbuf\$clk_mem/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_core/CLKO crossing.marker_fall_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO core.derandomizer.write_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO core.derandomizer.write_gray_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO core.derandomizer.frame_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO core.derandomizer.rows.0.0/CLKA (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_mem/CLKO core.derandomizer.rows.0.0/CLKB (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_mem/CLKO core.derandomizer.write_gray_first_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_mem/CLKO core.derandomizer.write_gray_first_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_mem/CLKO memory.mover.data_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT xing_clk_p\$tr_io/O crossing.sample_now_TRELLIS_FF_Q/M (550:600:650) (550:600:650))
        (INTERCONNECT crossing.sample_rise_TRELLIS_FF_Q/Q crossing.marker_fall_TRELLIS_FF_Q/M (600:650:700) (600:650:700))
        (INTERCONNECT core.derandomizer.write_gray_TRELLIS_FF_Q/Q core.derandomizer.write_gray_first_TRELLIS_FF_Q/M (800:850:900) (800:850:900))
        (INTERCONNECT core.derandomizer.write_gray_TRELLIS_FF_Q_1/Q core.derandomizer.write_gray_first_TRELLIS_FF_Q_1/M (1200:1250:1300) (1200:1250:1300))
        (INTERCONNECT core.derandomizer.frame_TRELLIS_FF_Q/Q core.derandomizer.rows.0.0/DIA0 (700:750:800) (700:750:800))
        (INTERCONNECT core.derandomizer.rows.0.0/DOB0 memory.mover.data_TRELLIS_FF_Q/M (800:850:900) (800:850:900))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE xing_clk_p\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE osc_25m\$tr_io)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE crossing.pll)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE oscillator.memory_pll)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_core)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_mem)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE crossing.sample_now_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:210:220))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE crossing.sample_rise_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE crossing.marker_fall_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (200:210:220))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.derandomizer.write_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.derandomizer.write_gray_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.derandomizer.frame_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.derandomizer.write_gray_first_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:210:220))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.derandomizer.write_gray_first_TRELLIS_FF_Q_1)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:210:220))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE memory.mover.data_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:210:220))
    )
  )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE core.derandomizer.rows.0.0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKB DOB0 (4000:4100:4200) (4000:4100:4200))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DIA0) (posedge CLKA) (100:110:120) (0:0:0))
    )
  )
)
