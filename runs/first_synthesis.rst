First full synthesis and the tap count
======================================

The first synthesis of the whole block sets LINEAR_TAPS, which the requirements let us choose between 11 and 19 so that the block comes nearest the planned 37,000 cells. We ran the flow's synthesis (Yosys with read_slang, hierarchical, sky130_fd_sc_hd) on the RTL of commit 4aba5b3 and its front end, with the settings that the placement trial of the detector loop chose: ABC_AREA = 1 and an empty ADDER_MAP_FILE, so that ABC maps adders for delay. A third run kept SYNTH_ARGS = -noabc as well, which the flow first used.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - 11 taps
     - 15 taps
     - 15 taps, -noabc
   * - volterra_eq
     - 12,961
     - 15,820
     - 19,129
   * - eq_adapt
     - 7,997
     - 9,573
     - 12,093
   * - branch_metric
     - 4,618
     - 4,618
     - 5,315
   * - table_adapt
     - 2,678
     - 2,648
     - 3,165
   * - acs
     - 2,186
     - 2,186
     - 3,161
   * - metric_histogram
     - 1,825
     - 1,970
     - 1,922
   * - decision_stage
     - 1,624
     - 1,623
     - 1,622
   * - capture_fifo
     - 1,405
     - 1,407
     - 1,422
   * - best_state
     - 1,397
     - 1,397
     - 2,098
   * - channel_registers
     - 1,181
     - 1,361
     - 1,456
   * - survivor
     - 1,189
     - 1,189
     - 1,189
   * - input_trim
     - 742
     - 742
     - 1,058
   * - axi_slave, register_file, register_bridge, capture_buffer, pattern_correct, top
     - 1,354
     - 1,354
     - 1,426
   * - SRAM wrappers (seven)
     - 35
     - 35
     - 35
   * - Total
     - 41,292
     - 46,023
     - 55,168

Each pair of taps costs about 1,180 cells, in the equalizer and its adaptation. The smallest allowed count is still 4,300 cells over the plan, so the block uses 11 taps. The equalizer and its adaptation take half of the block, where the plan gave them 16,000 cells: the adaptation keeps a 57-sample history and recomputes the six pair products instead of storing them, and both units use carry-save trees that are wider than a plain estimate.

-noabc adds 20% more cells for 0.1 to 0.7 ns on the loop's worst stages (placement trial of the loop), so the flow does without it.

The cases were regenerated at 11 taps, and the bench passed all seven runs on that RTL with a latency of 52 cycles (signoff lock, design and bench).
