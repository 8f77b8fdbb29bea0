Placement trial of the detector loop
====================================

Before the rest of the block existed, we synthesized, placed and timed the decision-to-correction loop on its own to see whether its four stages and the one-cycle add-compare-select close at the slow corner. The trial held pattern_correct, branch_metric, acs, best_state and survivor, with both correction tables as sky130_sram_2kbyte_1rw1r_32x512_8 macros. The survivor was included because the ACS decisions drive its path multiplexers in the same cycle. The decision stage was left out.

Setup
-----

- A throwaway wrapper registered every port of the loop. These registers stand for the equalizer output register, the channel control registers and the first and last registers of the decision stage. The read-write ports of the tables were tied inactive.
- OpenROAD-flow-scripts on sky130hd through clock tree synthesis and global routing, four threads, placement density 0.6. Synthesis and timing used sky130_fd_sc_hd__ss_100C_1v60 and the typical SRAM Liberty, derated by 10%, so every figure that passes through a table is an estimate.
- Constraints: 12.195 ns, setup uncertainty 0.366 ns, 5% early and late derate on cells and nets, 2.0 ns on the wrapper ports.
- Every flop was replaced by its scan equivalent (scan_replace) right after the floorplan, so the scan multiplexer and the larger setup time (0.68 to 0.74 ns for sdfrbp_1) are in every path.
- Die 1010 x 1365 um. Table 0 sits at (120, 100) in R0 and table 1 at (120, 846.5) in MX, so both read ports face a 330 um channel, as in column 1 of the floorplan. The core ends 196 um east of the tables, where the gap to column 2 would end. Inputs enter on the west edge and outputs leave on the east edge, both at channel height.

Per-stage timing came from our own OpenSTA script on the database after the tree (placement parasitics) and after global routing (global-route parasitics), with propagated clocks. It reports the worst setup path into the endpoints of each stage.

Results
-------

The first run used the flow's default synthesis, which maps every adder onto a ripple chain of sky130_fd_sc_hd__fa_1 cells at about 0.9 ns a bit, and a best-state search built as a plain tree with two compares in each cycle. It missed by up to 3.5 ns::

    best state, second cycle           slack  -3.544  u_best_state.middle_metric[0]$_DFF_P_/Q -> u_best_state.best_label[0]$_DFF_P_/D
    4 ACS metrics                      slack  -2.279  u_acs.path_metrics[96]$_DFF_PN0_/Q -> u_acs.path_metrics[88]$_DFF_PN0_/D

We changed two things:

- The best-state search now makes only one compare in each cycle. The first cycle registers the five pair winners. The second cycle resolves the tree ((0,1),(2,3)),4 of those winners from all ten of their compares made at once, which gives the same winner as the tree for any metrics. With the default synthesis the search then came within 0.6 ns, but the ACS, the branch metrics and the level update still missed by 1.0 to 1.3 ns (first column below).
- Synthesis runs with ABC_AREA = 1 and an empty ADDER_MAP_FILE, so ABC builds the adders for delay.

With both, every stage closes after global routing with at least 0.85 ns. Adding SYNTH_ARGS = -noabc gained 0.1 to 0.7 ns on the ACS, the branch metrics and the level update for 38% more cells, and we did not keep it.

.. list-table:: Worst setup slack per stage (ns), after the tree unless the column says global route
   :header-rows: 1

   * - Stage
     - Default synthesis
     - ABC_AREA, no adder map
     - Same, global route
     - Same, with -noabc
   * - 1: index to table address pins
     - 7.76
     - 7.20
     - 7.09
     - 7.25
   * - 1: table select to csb1
     - 9.40
     - 8.92
     - 8.90
     - 8.64
   * - 2: read data to select register
     - 3.20
     - 3.41
     - 3.41
     - 3.22
   * - 3: correction and branch metrics
     - -1.24
     - 1.80
     - 0.92
     - 2.08
   * - 4: ACS metrics
     - -1.01
     - 2.31
     - 1.15
     - 3.03
   * - 4: ACS decisions to survivor
     - -1.26
     - 2.10
     - 0.85
     - 2.36
   * - Best state, first cycle
     - 0.05
     - 4.79
     - 3.87
     - 4.15
   * - Best state, second cycle
     - -0.57
     - 4.25
     - 3.33
     - 4.28
   * - Level update
     - -1.07
     - 2.03
     - 1.32
     - 2.14

.. list-table:: Cells in the trial, macros included
   :header-rows: 1

   * - Synthesis
     - After synthesis
     - After the tree
     - Flops
   * - Default
     - 6,145
     - 8,124
     - 969
   * - ABC_AREA, no adder map
     - 8,576
     - 8,987
     - 969
   * - Same, with -noabc
     - 11,824
     - 12,363
     - 969

The flow's own reports agree with the table::

    default synthesis, after the tree:   tns max -409.16   worst slack max -1.11
    ABC_AREA, after global routing:      tns max 0.00      worst slack max 0.85
    Total           577764         37051            6.41%             0 /  0 /  0

Global routing had no overflow and left met5 unused.

The two stages that the plan names as hazards have room. Stage 1 is only the slicer compare in front of the address pins, and it closed with 7.1 ns although the registers of pattern_correct ended up spread from the bottom band to the top band. In stage 2 the read data leaves dout1 0.48 ns after the falling edge at the macro clock pin, about 6.6 ns after the rising edge, and the flow buffered the dout1 nets::

    6.10    6.10   clock clk (fall edge)
    0.48    8.22 v u_corr_table_0.u_sram/dout1[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.53    9.37 v _12623_/X (sky130_fd_sc_hd__a22o_1)
            3.41   slack (MET)

The thinnest margins are in the ACS loop and in stage 3. The ACS to survivor path has 9.3 ns of logic after the clock-to-output delay, mostly on size-1 cells, because the flow stops upsizing once a path meets timing.

Cells per unit
--------------

A hierarchical synthesis of the whole detector_loop with the same settings (plain flops, before scan) gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - pattern_correct
     - 201
   * - branch_metric
     - 4,514
   * - acs
     - 2,174
   * - best_state
     - 1,312
   * - survivor
     - 1,189
   * - decision_stage
     - 1,609
   * - detector_loop
     - 10,999

Only 234 of the 320 survivor flops remain after synthesis. The survivors of states 3 and 4, and those of states 5 and 6, are always equal, and the oldest bits of states far from state 0 never reach the output. The decision stage is almost all delay-line flops.

Not checked
-----------

- Hold at the fast corner. The flow repaired hold at the slow corner only, mostly on the wrapper inputs.
- Slew at the SRAM pins. The run-time copy of the SRAM Liberty has the 0.04 ns pin limit removed.
- Detailed routing and extracted parasitics.
- The equalizer and the decision stage were absent, so the eq_sample register and the level-update registers were placed freely. In the block, stage 1 and the level update depend on where those registers land. The placer put the loop near the middle of the channel (x from 200 to 730 um), west of the gap to column 2.
