# ANTENNAS ON THE ROUTED WIRES
# Diodes go in against the detailed routes, and the router mends those nets
# in the same session. On the second pass five rounds left 87, 9, 4, 3, 2 and
# 2 nets at 8 to 15 minutes a round, so the rounds stop after three or when
# one gains nothing. The routing stage and the ECO round both run them.
proc antenna_rounds {label drc_report} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set previous -1
  for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas]
    puts "$label antenna round $round: $antenna_nets nets"
    if {$antenna_nets == 0 || $antenna_nets == $previous} break
    set previous $antenna_nets
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    check_placement -verbose
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  }
}
