# Every flop of the three clock trees becomes its scan twin. Scan enable and
# scan data are connected when the chains are stitched after global
# placement, so that neither net pulls the placement together.

set scan_twin {
  sky130_fd_sc_hd__dfxtp_1  sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2  sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4  sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfxbp_1  sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2  sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfrtp_1  sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2  sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4  sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfrtn_1  sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__dfrbp_1  sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2  sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfstp_1  sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2  sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4  sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfsbp_1  sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2  sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfbbp_1  sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__dfbbn_1  sky130_fd_sc_hd__sdfbbn_1
  sky130_fd_sc_hd__dfbbn_2  sky130_fd_sc_hd__sdfbbn_2
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
  sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedfxbp_1
}

# The controllers' own flops run on the raw clocks and stay out of the chains.
set unscanned {^(u_occ_ch|u_occ_sys|u_test_mux_axi)[./]}

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} continue
  set name [$inst getName]
  if {[regexp $unscanned $name]} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  incr swapped
}
puts "SCAN swapped $swapped flops, left $kept controller flops unscanned"
