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
        (INTERCONNECT \$gbuf\$u_detector.clk_core/CLKO launch/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$u_detector.clk_core/CLKO capture/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch/Q gate/A (40:45:50) (40:45:50))
        (INTERCONNECT gate/F reset\$broadcast_dcca/CLKI (30:35:40) (30:35:40))
        (INTERCONNECT reset\$broadcast_dcca/CLKO capture/LSR (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE gate)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (141:155:170) (141:155:170))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE reset\$broadcast_dcca)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture)
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (0:0:0) (600:620:640))
    )
  )
)
