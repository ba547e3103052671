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
        (INTERCONNECT osc_25m\$tr_io/O oscillator.memory_pll/CLKI (1800:1900:2000) (1800:1900:2000))
        (INTERCONNECT osc_25m\$tr_io/O oscillator.transmit_pll/CLKI (1700:1800:1900) (1700:1800:1900))
        (INTERCONNECT oscillator.memory_pll/CLKOP oscillator.memory_pll/CLKFB (500:550:600) (500:550:600))
        (INTERCONNECT oscillator.memory_pll/CLKOP \$gbuf\$clk_mem/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT oscillator.transmit_pll/CLKOP oscillator.transmit_pll/CLKFB (450:500:550) (450:500:550))
        (INTERCONNECT oscillator.transmit_pll/CLKOP \$gbuf\$clk_tx/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_mem/CLKO memory_lock.stage1_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_mem/CLKO memory.throttle_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_mem/CLKO sdram_clk\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_mem/CLKO memory.mover.flight_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO transmit_lock.stage1_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO phy_mdc_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO rgmii_txd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO ethernet.transmitter.sending_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT oscillator.memory_pll/LOCK memory_lock.stage1_TRELLIS_FF_Q/M (5200:5800:6400) (5200:5800:6400))
        (INTERCONNECT oscillator.memory_pll/LOCK memory.controller.pin_reset_LUT4_Z/D (5300:6000:6700) (5300:6000:6700))
        (INTERCONNECT memory.controller.pin_reset_LUT4_Z/F memory.throttle_TRELLIS_FF_Q/LSR (400:450:500) (400:450:500))
        (INTERCONNECT memory.controller.pin_reset_LUT4_Z/F sdram_clk\$tr_io\$IOL/LSR (1900:2100:2300) (1900:2100:2300))
        (INTERCONNECT oscillator.transmit_pll/LOCK transmit_lock.stage1_TRELLIS_FF_Q/M (4800:5300:5800) (4800:5300:5800))
        (INTERCONNECT oscillator.transmit_pll/LOCK ethernet.tx_pin_reset_LUT4_Z/D (4900:5400:5900) (4900:5400:5900))
        (INTERCONNECT ethernet.tx_pin_reset_LUT4_Z/F phy_mdc_TRELLIS_FF_Q/LSR (300:350:400) (300:350:400))
        (INTERCONNECT ethernet.tx_pin_reset_LUT4_Z/F rgmii_txd\[0\]\$tr_io\$IOL/LSR (1500:1650:1800) (1500:1650:1800))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE osc_25m\$tr_io)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE oscillator.memory_pll)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE oscillator.transmit_pll)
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
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_tx)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE memory.controller.pin_reset_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (200:218:236) (200:218:236))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE ethernet.tx_pin_reset_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (200:218:236) (200:218:236))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE memory_lock.stage1_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:210:220))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE memory.throttle_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (271:347:424) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE sdram_clk\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE memory.mover.flight_TRELLIS_FF_Q)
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
    (INSTANCE transmit_lock.stage1_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:210:220))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE phy_mdc_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (271:347:424) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE rgmii_txd\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE ethernet.transmitter.sending_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:210:220))
    )
  )
)
