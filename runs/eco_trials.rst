ECO round trials on commit c9f52ee's routed database
===================================================

Two changes to the ECO round were tried on a copy of the routed database of the clean-checkout run of commit c9f52ee (runs/run_c9f52ee.rst), whose own round ended at setup +0.016 ns at ss with no slew miss. Each trial ran the round, the final stage and `signoff run --only slack,electrical,antenna,clocks,routing` on its own output folder, with six or seven threads. The rest of the sign-off was not run on them.

The round reads setup -0.071 ns (one corr_rw_wdata endpoint), hold +0.035 ns and 13 slew pins on that database. Whatever it edits, it then routes every signal net again, so its result moves with its edits.

Useful skew and slack-based delay cells
---------------------------------------

The round gave each register under 0 ns of setup, with 1 ns more slack after it than it missed by, clkbuf_4 cells of its own ahead of its clock (one for every 0.25 ns of the miss plus 0.1 ns), and put a delay cell ahead of a chain's first flop only where shift hold there was under 0.15 ns::

    ECO before: setup -0.071 ns, hold 0.035 ns, 0 antenna nets, 13 slew and capacitance misses
    ECO 1 registers on clk_ch_tree_leaf_72_net, worst setup -0.071 ns: 1 clkbuf_4 ahead of their clock
    ECO scan_in_3: shift hold 0.060 ns at {...corrected_line\[2\]\[67\]$_DFF_P_/SCD}, delay cell ahead of it
    ECO scan_in_2: shift hold 0.044 ns at {...gate_line\[5\]$_DFF_PN0_/SCD}, delay cell ahead of it
    ECO 151 new or changed cells with the diodes, 333 nets on them
    ECO 51195 nets lose their wires; the block is routed again
    ECO 0 routing violations, 0 after the routing stage

The other six chains had 0.227 to 0.413 ns of shift hold and got no delay cell. Partial sign-off::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/ss_100C_1v60: 3 pins over; worst u_volterra_eq/_20377_/A 0.5 ns (at most 0.5)
    FAIL  slack        64 of 66 items passed
            fail setup/func/ss_100C_1v60: -0.073916 ns (at least 0), u_corr_table_1/rw_rdata[2]$_DFFE_PP_/Q to
            u_table_adapt/corr_rw_wdata[3]$_SDFF_PP0_/D; 3 of 13445 endpoints miss, by 0.1715 ns in all
    PASS  antenna, routing, clocks

The skewed register met setup, but the second route lengthened three other corr_rw_wdata paths, and three pins in the equalizer ended just over the slew limit. Neither change was kept in the release flow.

Slack-based delay cells alone
-----------------------------

The same round without the useful skew put delay cells ahead of chains 2 and 3 only (shift hold 0.044 and 0.060 ns; the other chains 0.227 to 0.413 ns) and changed 153 cells with the diodes. Every net was routed again with 0 violations and 0 antenna nets. Partial sign-off::

    PASS  electrical   28 of 28 items passed
    FAIL  slack        64 of 66 items passed
            fail setup/func/ss_100C_1v60: -0.031551 ns (at least 0), u_corr_table_1/rw_rdata[2]$_DFFE_PP_/Q to
            u_table_adapt/corr_rw_wdata[2]$_SDFF_PP0_/D; 1 of 13444 endpoints miss, by 0.03155 ns in all
    PASS  antenna, routing, clocks

Six fewer delay cells changed the second route enough to move one corr_rw_wdata path from +0.016 ns to -0.032 ns. Every hold item of the slack check passed, shift included. The release flow keeps a delay cell on every chain.
