module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] mac_tdata,
  input  logic [31:0]  mac_tkeep,
  input  logic         mac_tlast,
  input  logic         mac_tuser,
  input  logic         mac_tvalid,
  input  logic         fwd_room,
  input  logic [2:0]   queue_free,
  input  logic         clear_active,
  input  logic         long_header
);
  logic rst;
  ftu_reset_sync u_sync (.clk(clk), .reset_in_n(rst_n), .test_mode(1'b0), .reset(rst));

  logic [255:0] a_fwd_tdata, b_fwd_tdata, a_beat_data, b_beat_data, a_snapshot_high, b_snapshot_high;
  logic [31:0]  a_fwd_tkeep, b_fwd_tkeep, a_beat_keep, b_beat_keep;
  logic [79:0]  a_snapshot_low, b_snapshot_low;
  logic [7:0]   a_header_frame, b_header_frame;
  logic [15:0]  a_length_bytes, b_length_bytes;
  logic a_mac_tready, b_mac_tready, a_fwd_tlast, b_fwd_tlast, a_fwd_tuser, b_fwd_tuser, a_fwd_tvalid, b_fwd_tvalid;
  logic a_beat_first, b_beat_first, a_header_valid, b_header_valid, a_header_runt, b_header_runt;
  logic a_header_third, b_header_third, a_length_valid, b_length_valid, a_length_bad, b_length_bad;

  hdr_capture a (.clk, .rst, .scan_en(1'b0), .mac_tdata, .mac_tkeep, .mac_tlast, .mac_tuser, .mac_tvalid,
    .mac_tready(a_mac_tready), .fwd_tdata(a_fwd_tdata), .fwd_tkeep(a_fwd_tkeep), .fwd_tlast(a_fwd_tlast),
    .fwd_tuser(a_fwd_tuser), .fwd_tvalid(a_fwd_tvalid), .fwd_room, .queue_free, .clear_active,
    .beat_data(a_beat_data), .beat_keep(a_beat_keep), .beat_first(a_beat_first), .long_header,
    .snapshot_low(a_snapshot_low), .snapshot_high(a_snapshot_high), .header_valid(a_header_valid),
    .header_runt(a_header_runt), .header_third(a_header_third), .header_frame(a_header_frame),
    .length_valid(a_length_valid), .length_bytes(a_length_bytes), .length_bad(a_length_bad));
  hdr_capture_mutant b (.clk, .rst, .scan_en(1'b0), .mac_tdata, .mac_tkeep, .mac_tlast, .mac_tuser, .mac_tvalid,
    .mac_tready(b_mac_tready), .fwd_tdata(b_fwd_tdata), .fwd_tkeep(b_fwd_tkeep), .fwd_tlast(b_fwd_tlast),
    .fwd_tuser(b_fwd_tuser), .fwd_tvalid(b_fwd_tvalid), .fwd_room, .queue_free, .clear_active,
    .beat_data(b_beat_data), .beat_keep(b_beat_keep), .beat_first(b_beat_first), .long_header,
    .snapshot_low(b_snapshot_low), .snapshot_high(b_snapshot_high), .header_valid(b_header_valid),
    .header_runt(b_header_runt), .header_third(b_header_third), .header_frame(b_header_frame),
    .length_valid(b_length_valid), .length_bytes(b_length_bytes), .length_bad(b_length_bad));

  // Legal reset: the pin starts low for at least 4 cycles, and every later low pulse lasts
  // at least MIN_LOW cycles (the specification asks for 40)
  localparam int MIN_LOW = `MIN_LOW;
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
    if (low_run != 3'd0 && low_run < 3'(MIN_LOW)) assume (!rst_n);
  end

  // Every output equal once the first reset has acted
  always_comb begin
    if (armed) begin
      assert (a_mac_tready == b_mac_tready);
      assert (a_fwd_tdata == b_fwd_tdata && a_fwd_tkeep == b_fwd_tkeep);
      assert (a_fwd_tlast == b_fwd_tlast && a_fwd_tvalid == b_fwd_tvalid);
      assert (a_fwd_tuser == b_fwd_tuser);
      assert (a_beat_data == b_beat_data && a_beat_keep == b_beat_keep && a_beat_first == b_beat_first);
      assert (a_snapshot_low == b_snapshot_low && a_snapshot_high == b_snapshot_high);
      assert (a_header_valid == b_header_valid && a_header_runt == b_header_runt);
      assert (a_header_third == b_header_third && a_header_frame == b_header_frame);
      assert (a_length_valid == b_length_valid && a_length_bytes == b_length_bytes);
      assert (a_length_bad == b_length_bad);
    end
  end
endmodule
