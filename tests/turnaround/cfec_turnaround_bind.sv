// ============================================================================
// cfec_turnaround_bind.sv : turnaround monitor in every lane
// ============================================================================

bind cfec_lane cfec_turnaround_monitor u_turnaround_monitor (
  .clk        (core_clk),
  .rst_n      (core_rst_n),
  .rxf_valid  (rxf_valid),
  .rxf_flit   (rxf_flit),
  .rxf_status (rxf_status),
  .push_head  (u_tx_stage.push_head),
  .push_flush (u_tx_stage.push_flush),
  .load_a     (u_tx_stage.load_a),
  .load_b     (u_tx_stage.load_b),
  .shift      (u_tx_stage.shift)
);
