Run 28f2108: make signoff on a clean checkout of the flow routed in one session
==============================================================================

`make signoff THREADS=8 SIGNOFF_ARGS=--record` ran on a clean clone of commit 28f2108 with build/ empty from 09:18 UTC on 27 December. It built the flow's layout (design D with one routing session, the ECO round in edit sessions and the touch-up repeater; runs/trials_1_3.rst), signed it off, ran the project's scripts on it, and then built the channel reset ECO on it and signed that off with its own configuration.

Every stage database from 4_place.odb to 7_route.odb has the checksum of trial E's, and the ECO round, the touch-up stage and the final stage printed trial E's and trial E2's figures line for line: ECO before -0.020 ns, after +0.045 ns setup and +0.055 ns hold; the touch-up stage's clkbuf_2 at 0.217 ns, two repeaters, 20 nets routed. The layout picture is runs/layout_28f2108.png.

Sign-off of the flow's layout
-----------------------------

``SIGNOFF PASS eq_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 28f2108
   * - setup at ss (func, capture)
     - +0.0164 ns
     - +0.043 ns (u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0])
   * - setup at tt, ff (func)
     - +2.77, +3.73 ns
     - +2.924, +3.822 ns
   * - hold at ff (func)
     - +0.0053 ns
     - +0.0232 ns
   * - hold at ff (shift, capture)
     - +0.0654 ns
     - +0.0515 ns
   * - setup at ss (shift)
     - +1.15 ns
     - +1.097 ns
   * - slew and capacitance
     - none over
     - none over (electrical 28 of 28)
   * - routing, DRC, LVS, antennas
     - clean
     - routing 6 of 6, DRC 3 of 3, LVS 11 of 11, 0 antenna nets
   * - synthesized cells, placed cells
     - 42,989
     - 42,989, 52,034
   * - cell area
     - 502,403 um2
     - 501,761 um2
   * - power on the workload
     - 124.3 mW
     - 124.3 mW
   * - IR drop
     - 0.498%
     - 0.498% (8.97 mV)
   * - wire length
     -
     - 2.74 m (met1 0.97, met2 1.07, met3 0.47, met4 0.24 m)

Equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 16 of 16, bench 18 of 18, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24, clocks 18 of 18 (clock edges at tt 124.5 ps at worst), sdc 32 of 32, constrained 26 of 26, exceptions 3 of 3, goals 5 of 5. runs/signoff.csv holds the run's figures (--record).

Mean port-register latency from sign-off clocks (the port budgets count from it), in ns at ss, tt and ff: clk_ch 2.954, 1.637, 1.086 (func and capture); clk_axi 2.333, 1.276, 0.850 (func); scan_clk 2.907, 1.655, 1.106 (shift).

Project checks on the flow's layout
-----------------------------------

- Clock tree report: CLOCK TREE PASS. At ss: clk_ch 2.855 to 3.311 ns (skew 0.456), clk_sys 2.299 to 2.728 ns (0.429), clk_axi 2.388 to 2.723 ns (0.335), clk_sys with clk_axi 0.429 ns; scan_clk in shift to the clk_ch tree 2.792 to 3.248, to the clk_sys tree 2.883 to 3.312, to the clk_axi tree 2.842 to 3.177 ns, the three 0.520 ns apart; scan_clk in capture to the clk_axi registers 2.842 to 3.177 ns. At ff every insertion is 1.244 ns or less and every skew 0.182 ns or less. Tree slew 0.476 ns at worst over 7,391 tree pins.
- Controllers' simulation (RTL instances): CONTROLLERS PASS, its five negatives fail. Timed on the routed controllers at ss and ff: CONTROLLERS TIMED PASS, its four negatives fail.
- Four-state reset simulation: RESET_X PASS, both negatives fail.
- Scan shift through every chain: SCAN_SHIFT PASS (8 chains), both negatives fail (a shortened chain, swapped flops).
- Hand-off views: **VIEWS CHECK FAIL**. func at ss and ff, shift at ff, capture at ss and ff pass (largest budget difference 0.038 ns). Shift at ss fails on scan_in, the model against the flat block: hold 1.718 against 1.652 ns, setup 15.335 against 15.399 ns, 0.066 and 0.064 ns apart against the check's 0.05 ns. The model of scan_in in shift at ss is 0.066 ns optimistic for hold. The worst flat path is scan_in[1] through its pin buffer and the ECO round's delay cell to u_eq_adapt/history[222]'s scan input, on the clk_ch tree, referenced to u_detector_loop.u_decision_stage/corrected_line[1][67]; the cause of the difference has not been found. The view check's negative passes (the capture model fails in functional mode).

make signoff therefore fails, and no release is made from this run.

The channel reset ECO on this layout
------------------------------------

The ECO (eco/eco.mk) swapped the error flop in place, routed its 9 nets in one edit session with 0 violations and no diode, and ran the final stage. ``SIGNOFF PASS eq_detector_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record``: frozen 12 of 12 against this run's final database with the committed [frozen] table (the flop and the three fill cells beside it), goals 9 of 9 (cells added 0, removed 0, resized 1, moved 0; 9 nets rerouted), DRC 3 of 3, LVS 11 of 11. Setup +0.046 ns at ss, hold +0.023 ns at ff (func) and +0.051 ns (shift), cell area 501,754 um2, power 124.1 mW.

Project checks on the ECO layout and the patched RTL: RESET_X PASS with both negatives failing, SCAN_SHIFT PASS with its negatives failing, CLOCK TREE PASS, CONTROLLERS TIMED PASS with its four negatives failing, and VIEWS CHECK FAIL on the same comparison as the flow's layout (shift at ss, scan_in, 0.066 ns). make signoff ended at 12:51 UTC with exit status 2 (214 minutes).
