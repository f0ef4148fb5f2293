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
        (INTERCONNECT usb_clkout\$tr_io/O u_detector.u_usb_clock.u_dcca/CLKI (1874:1936:1998) (1874:1936:1998))
        (INTERCONNECT u_detector.u_usb_clock.u_dcca/CLKO sample/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_detector.u_usb_clock.u_dcca/CLKO strobe/CLK (0:0:0) (0:0:0))
        (INTERCONNECT usb_rxf_n\$tr_io/O sample/M (1037:1100:1172) (1037:1100:1172))
        (INTERCONNECT strobe/Q usb_rd_n\$tr_io/I (1023:1100:1190) (1023:1100:1190))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE u_detector.u_usb_clock.u_dcca)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_clkout\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sample)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE strobe)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
)
