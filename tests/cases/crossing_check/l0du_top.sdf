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
        (INTERCONNECT crossing.pll/CLKOS3 \$gbuf\$clk_decision/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_core/CLKO core.receive.source\[0\].memory.payload_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO crossing.reset_core_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO core.output_lanes.lane0_rest_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_decision/CLKO core.decision.preparation.early_value_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_decision/CLKO core.decision.decision.decision_bits_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_decision/CLKO crossing.decision_clock.decision_reset_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_decision/CLKO crossing.decision_clock.decision_lock_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT core.receive.source\[0\].memory.payload_TRELLIS_FF_Q/Q lut/A (2500:2800:3000) (2500:2800:3000))
        (INTERCONNECT lut/F core.decision.preparation.early_value_TRELLIS_FF_Q/DI (400:450:500) (400:450:500))
        (INTERCONNECT lut/F core.output_lanes.lane0_rest_TRELLIS_FF_Q/DI (400:450:500) (400:450:500))
        (INTERCONNECT crossing.reset_core_TRELLIS_FF_Q/Q crossing.decision_clock.decision_reset_TRELLIS_FF_Q/LSR (700:800:900) (700:800:900))
        (INTERCONNECT core.decision.decision.decision_bits_TRELLIS_FF_Q/Q core.output_lanes.lane0_rest_TRELLIS_FF_Q/M (1000:1100:1200) (1000:1100:1200))
        (INTERCONNECT crossing.pll/LOCK crossing.decision_clock.decision_lock_TRELLIS_FF_Q/LSR (600:700:800) (600:700:800))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE xing_clk_p\$tr_io)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE crossing.pll)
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
    (INSTANCE \$gbuf\$clk_decision)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.receive.source\[0\].memory.payload_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE crossing.reset_core_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.decision.decision.decision_bits_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:180:208) (150:180:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.decision.preparation.early_value_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.output_lanes.lane0_rest_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE crossing.decision_clock.decision_reset_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE crossing.decision_clock.decision_lock_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
)
