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
        (INTERCONNECT u.count_TRELLIS_FF_Q/Q u.sum_LUT4_Z/A (1020:1020:1020) (1020:1020:1020))
        (INTERCONNECT u.count_TRELLIS_FF_Q/Q u.count_TRELLIS_FF_Q/DI (305:305:305) (305:305:305))
        (INTERCONNECT u.count_TRELLIS_FF_Q/Q v.copy_TRELLIS_FF_Q_0/DI (680:680:680) (680:680:680))
        (INTERCONNECT u.count_TRELLIS_FF_Q/Q v.copy_TRELLIS_FF_Q_1/DI (690:690:690) (690:690:690))
        (INTERCONNECT u.count_TRELLIS_FF_Q/Q v.copy_TRELLIS_FF_Q_2/DI (700:700:700) (700:700:700))
        (INTERCONNECT u.count_TRELLIS_FF_Q/Q v.copy_TRELLIS_FF_Q_3/DI (700:700:700) (700:700:700))
        (INTERCONNECT u.count_TRELLIS_FF_Q/Q v.copy_TRELLIS_FF_Q_4/DI (710:710:710) (710:710:710))
        (INTERCONNECT u.count_TRELLIS_FF_Q/Q v.copy_TRELLIS_FF_Q_5/DI (720:720:720) (720:720:720))
        (INTERCONNECT u.flag_TRELLIS_FF_Q/Q u.sum_LUT4_Z/B (640:640:640) (640:640:640))
        (INTERCONNECT u.flag_TRELLIS_FF_Q/Q u.flag_TRELLIS_FF_Q/DI (305:305:305) (305:305:305))
        (INTERCONNECT u.flag_TRELLIS_FF_Q/Q w.late_TRELLIS_FF_Q_0/DI (1600:1600:1600) (1600:1600:1600))
        (INTERCONNECT u.flag_TRELLIS_FF_Q/Q w.late_TRELLIS_FF_Q_1/DI (1620:1620:1620) (1620:1620:1620))
        (INTERCONNECT u.flag_TRELLIS_FF_Q/Q w.late_TRELLIS_FF_Q_2/DI (1640:1640:1640) (1640:1640:1640))
        (INTERCONNECT u.flag_TRELLIS_FF_Q/Q w.late_TRELLIS_FF_Q_3/DI (1660:1660:1660) (1660:1660:1660))
        (INTERCONNECT u.flag_TRELLIS_FF_Q/Q w.late_TRELLIS_FF_Q_4/DI (1680:1680:1680) (1680:1680:1680))
        (INTERCONNECT u.flag_TRELLIS_FF_Q/Q w.late_TRELLIS_FF_Q_5/DI (1700:1700:1700) (1700:1700:1700))
        (INTERCONNECT u.sum_LUT4_Z/F v.hold_TRELLIS_FF_Q/DI (700:700:700) (700:700:700))
      )
    )
  )
)
