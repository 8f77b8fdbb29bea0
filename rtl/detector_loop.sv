// Pattern correction, branch metrics and Viterbi detector with the decision record.
module detector_loop (
  input  logic          clk,
  input  logic          rst_n,

  // EQUALIZED SAMPLE
  input  logic [9:0]    eq_sample,
  input  logic          eq_gate,
  input  logic          eq_frame,

  // CONTROL
  input  logic          correction_enable,
  input  logic          init_done,
  input  logic          level_adapt_enable,
  input  logic [2:0]    level_step,
  input  logic          level_write,
  input  logic [3:0]    level_index,
  input  logic [9:0]    level_wdata,
  output logic [159:0]  branch_levels,

  // CORRECTION TABLE READ PORTS
  input  logic          active_table,
  output logic [8:0]    table_address,
  output logic          table_read_0,
  output logic          table_read_1,
  input  logic [31:0]   table_rdata_0,
  input  logic [31:0]   table_rdata_1,

  // MEMORY TEST READS OF THE TABLES' R PORTS
  input  logic          memory_test,
  input  logic [8:0]    test_row,
  input  logic          test_read_0,
  input  logic          test_read_1,
  output logic [31:0]   table_word,

  // DECISIONS
  output logic          dec_bit,
  output logic          dec_gate,
  output logic          dec_frame,

  // DECISION RECORD
  output logic          decision_gate,
  output logic          decision_frame,
  output logic [8:0]    decision_index,
  output logic [10:0]   decision_error,
  output logic [9:0]    decision_sample,
  output logic [7:0]    decision_metric_diff
);

  logic [2:0]   best_label;
  logic [8:0]   loop_index;
  logic [9:0]   loop_sample;
  logic [9:0]   corrected_sample;
  logic [127:0] branch_metrics;
  logic [119:0] path_metrics;
  logic [9:0]   decisions;
  logic [7:0]   metric_diff;
  logic [3:0]   decision_branch;
  logic         decision_branch_valid;
  logic [9:0]   decision_corrected;

  // LOOP STAGES 1 TO 3
  pattern_correct u_pattern_correct (
    .clk               (clk),
    .rst_n             (rst_n),
    .eq_sample         (eq_sample),
    .best_label        (best_label),
    .active_table      (active_table),
    .correction_enable (correction_enable),
    .init_done         (init_done),
    .table_address     (table_address),
    .table_read_0      (table_read_0),
    .table_read_1      (table_read_1),
    .table_rdata_0     (table_rdata_0),
    .table_rdata_1     (table_rdata_1),
    .memory_test       (memory_test),
    .test_row          (test_row),
    .test_read_0       (test_read_0),
    .test_read_1       (test_read_1),
    .table_word        (table_word),
    .loop_index        (loop_index),
    .loop_sample       (loop_sample),
    .corrected_sample  (corrected_sample)
  );

  branch_metric u_branch_metric (
    .clk                (clk),
    .rst_n              (rst_n),
    .corrected_sample   (corrected_sample),
    .branch_metrics     (branch_metrics),
    .level_adapt_enable (level_adapt_enable),
    .level_step         (level_step),
    .update_gate        (decision_gate),
    .update_valid       (decision_branch_valid),
    .update_branch      (decision_branch),
    .update_sample      (decision_corrected),
    .level_write        (level_write),
    .level_index        (level_index),
    .level_wdata        (level_wdata),
    .branch_levels      (branch_levels)
  );

  // LOOP STAGE 4
  acs u_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .branch_metrics (branch_metrics),
    .path_metrics   (path_metrics),
    .decisions      (decisions),
    .metric_diff    (metric_diff)
  );

  best_state u_best_state (
    .clk          (clk),
    .path_metrics (path_metrics),
    .best_label   (best_label)
  );

  // SURVIVOR AND DECISION STAGE
  survivor u_survivor (
    .clk          (clk),
    .rst_n        (rst_n),
    .decisions    (decisions),
    .detector_bit (dec_bit)
  );

  decision_stage u_decision_stage (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .eq_gate               (eq_gate),
    .eq_frame              (eq_frame),
    .loop_index            (loop_index),
    .loop_sample           (loop_sample),
    .corrected_sample      (corrected_sample),
    .metric_diff           (metric_diff),
    .detector_bit          (dec_bit),
    .dec_gate              (dec_gate),
    .dec_frame             (dec_frame),
    .decision_gate         (decision_gate),
    .decision_frame        (decision_frame),
    .decision_index        (decision_index),
    .decision_sample       (decision_sample),
    .decision_error        (decision_error),
    .decision_metric_diff  (decision_metric_diff),
    .decision_branch       (decision_branch),
    .decision_branch_valid (decision_branch_valid),
    .decision_corrected    (decision_corrected)
  );

endmodule
