module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         ready,
  input  logic [15:0]  now,
  input  logic [127:0] packet_level,
  input  logic [127:0] session_level,
  input  logic         stats_read_done,
  input  logic [31:0]  stats_read_data
);
  localparam int N = 8;
  logic rst;
  ftu_reset_sync u_sync (.clk(clk), .reset_in_n(rst_n), .test_mode(1'b0), .reset(rst));

  logic a_cfg_ready, b_cfg_ready, a_req, b_req, a_sweep, b_sweep, a_load, b_load;
  logic [31:0] a_cfg_rdata, b_cfg_rdata;
  logic [5:0] a_row, b_row;
  logic [2:0] a_word, b_word;
  logic [4:0] a_class, b_class;
  logic [15:0] a_tp, b_tp, a_rp, b_rp;
  logic [14:0] a_ft, b_ft, a_ct, b_ct;
  logic [32*N-1:0] a_r0, b_r0, a_r1, b_r1;
  logic [24*N-1:0] a_pk, b_pk, a_ss, b_ss;
  logic [43:0] a_access, b_access;

  slice_regs #(.NUM_CLASSES(N)) a (.clk, .rst, .scan_en(1'b0), .cfg_sel, .cfg_write, .cfg_addr, .cfg_wdata,
    .cfg_ready(a_cfg_ready), .cfg_rdata(a_cfg_rdata), .ready, .now, .packet_level, .session_level,
    .stats_read_request(a_req), .stats_read_row(a_row), .stats_read_word(a_word), .stats_read_done,
    .stats_read_data, .default_class(a_class), .sweep_enable(a_sweep), .time_prescale(a_tp),
    .flow_timeout(a_ft), .close_timeout(a_ct), .refill_prescale(a_rp), .class_rule0(a_r0),
    .class_rule1(a_r1), .class_packet(a_pk), .class_session(a_ss), .level_load(a_load), .debug_access(a_access));
  slice_regs_mutant #(.NUM_CLASSES(N)) b (.clk, .rst, .scan_en(1'b0), .cfg_sel, .cfg_write, .cfg_addr, .cfg_wdata,
    .cfg_ready(b_cfg_ready), .cfg_rdata(b_cfg_rdata), .ready, .now, .packet_level, .session_level,
    .stats_read_request(b_req), .stats_read_row(b_row), .stats_read_word(b_word), .stats_read_done,
    .stats_read_data, .default_class(b_class), .sweep_enable(b_sweep), .time_prescale(b_tp),
    .flow_timeout(b_ft), .close_timeout(b_ct), .refill_prescale(b_rp), .class_rule0(b_r0),
    .class_rule1(b_r1), .class_packet(b_pk), .class_session(b_ss), .level_load(b_load), .debug_access(b_access));

  // Legal reset as in the hdr_capture proof
  logic [2:0] step = 3'd0;
  logic [2:0] low_run = 3'd0;
  logic [3:0] rst_run = 4'd0;
  logic armed = 1'b0;
  always_ff @(posedge clk) begin
    if (step != 3'd7) step <= step + 3'd1;
    low_run <= rst_n ? 3'd0 : (low_run == 3'd7 ? 3'd7 : low_run + 3'd1);
    rst_run <= rst ? (rst_run == 4'd15 ? 4'd15 : rst_run + 4'd1) : 4'd0;
    if (rst_run >= 4'd4) armed <= 1'b1;
  end
  always_comb begin
    if (step < 3'd4) assume (!rst_n);
    if (low_run != 3'd0 && low_run < 3'd2) assume (!rst_n);
  end

  // Legal register bus: the three fields held from cfg_sel until cfg_ready, one access open at a time.
  // An access that a reset edge of the slice catches is lost, and the bus is free after that edge.
  logic open = 1'b0;
  logic held_write;
  logic [9:0] held_addr;
  logic [31:0] held_wdata;
  always_ff @(posedge clk) begin
    if (rst)
      open <= 1'b0;
    else if (cfg_sel)
      open <= 1'b1;
    else if (a_cfg_ready)
      open <= 1'b0;
    if (cfg_sel) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end
  always_comb begin
    if (open && !a_cfg_ready) begin
      assume (!cfg_sel);
`ifndef FREE_BUS
      assume (cfg_write == held_write && cfg_addr == held_addr && cfg_wdata == held_wdata);
`endif
    end
  end

  always_comb begin
    if (armed) begin
      assert (a_access == b_access);
      assert (a_cfg_ready == b_cfg_ready && a_cfg_rdata == b_cfg_rdata);
      assert (a_req == b_req && a_row == b_row && a_word == b_word);
      assert (a_class == b_class && a_sweep == b_sweep && a_tp == b_tp && a_rp == b_rp);
      assert (a_ft == b_ft && a_ct == b_ct && a_load == b_load);
      assert (a_r0 == b_r0 && a_r1 == b_r1 && a_pk == b_pk && a_ss == b_ss);
    end
  end
endmodule
