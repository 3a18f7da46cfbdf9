// Condor-FTU top-level testbench
`timescale 1ns/1ps

module condor_ftu_tb;

  // Record operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_NOTE = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_FRAME = 8'h10;
  localparam logic [7:0] OP_BEAT = 8'h11;
  localparam logic [7:0] OP_CFG_WRITE = 8'h20;
  localparam logic [7:0] OP_CFG_READ = 8'h21;
  localparam logic [7:0] OP_CFG_RANGE = 8'h22;
  localparam logic [7:0] OP_AHB_RAW = 8'h23;
  localparam logic [7:0] OP_POLL_READY = 8'h24;
  localparam logic [7:0] OP_EMU_READY = 8'h32;
  localparam logic [7:0] OP_DRAIN = 8'h40;
  localparam logic [7:0] OP_RESET = 8'h41;
  localparam logic [7:0] OP_SWEEP = 8'h42;
  localparam logic [7:0] OP_AHB_EARLY = 8'h43;
  localparam logic [7:0] OP_WINDOW = 8'h50;
  localparam logic [7:0] OP_LATENCY = 8'h51;

  localparam int RECORDS = 1 << 16;
  localparam int RING = 4096;
  localparam int MAX_CYCLES = 600000;
  localparam int MAX_ERRORS = 12;
  localparam int LATENCY_LIMIT = 11;
  localparam real MPPS_GOAL = 333.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int AHB_TIMEOUT = 400;
  localparam int AHB_WAIT_LIMIT = 24;
  localparam int RESET_NS = 40;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint cycle = 0;
  longint hcycle = 0;

  // Design ports
  logic [255:0] mac_tdata [4];
  logic [31:0] mac_tkeep [4];
  logic [3:0] mac_tlast = '0;
  logic [3:0] mac_tuser = '0;
  logic [3:0] mac_tvalid = '0;
  logic [3:0] mac_tready;
  logic [255:0] emu_tdata;
  logic [31:0] emu_tkeep;
  logic emu_tlast;
  logic [1:0] emu_tdest;
  logic emu_tvalid;
  logic emu_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [4:0] scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      mac_tdata[p] = '0;
      mac_tkeep[p] = '0;
    end
  end

  condor_ftu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .mac0_tdata(mac_tdata[0]),
    .mac0_tkeep(mac_tkeep[0]),
    .mac0_tlast(mac_tlast[0]),
    .mac0_tuser(mac_tuser[0]),
    .mac0_tvalid(mac_tvalid[0]),
    .mac0_tready(mac_tready[0]),
    .mac1_tdata(mac_tdata[1]),
    .mac1_tkeep(mac_tkeep[1]),
    .mac1_tlast(mac_tlast[1]),
    .mac1_tuser(mac_tuser[1]),
    .mac1_tvalid(mac_tvalid[1]),
    .mac1_tready(mac_tready[1]),
    .mac2_tdata(mac_tdata[2]),
    .mac2_tkeep(mac_tkeep[2]),
    .mac2_tlast(mac_tlast[2]),
    .mac2_tuser(mac_tuser[2]),
    .mac2_tvalid(mac_tvalid[2]),
    .mac2_tready(mac_tready[2]),
    .mac3_tdata(mac_tdata[3]),
    .mac3_tkeep(mac_tkeep[3]),
    .mac3_tlast(mac_tlast[3]),
    .mac3_tuser(mac_tuser[3]),
    .mac3_tvalid(mac_tvalid[3]),
    .mac3_tready(mac_tready[3]),
    .emu_tdata(emu_tdata),
    .emu_tkeep(emu_tkeep),
    .emu_tlast(emu_tlast),
    .emu_tdest(emu_tdest),
    .emu_tvalid(emu_tvalid),
    .emu_tready(emu_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // Vectors
  logic [351:0] vectors [RECORDS];
  string test_name = "workload";
  string case_dir = "tests/cases";
  int errors = 0;

  function automatic logic [7:0] rec_op(int i);
    return vectors[i][351:344];
  endfunction

  function automatic int rec_port(int i);
    return int'(vectors[i][337:336]);
  endfunction

  function automatic logic [15:0] rec_aux(int i);
    return vectors[i][335:320];
  endfunction

  function automatic logic [31:0] rec_a(int i);
    return vectors[i][319:288];
  endfunction

  function automatic logic [31:0] rec_b(int i);
    return vectors[i][287:256];
  endfunction

  function automatic logic [255:0] rec_d(int i);
    return vectors[i][255:0];
  endfunction

  function automatic string rec_text(int i);
    string text = "";
    logic [319:0] d = {rec_a(i), rec_b(i), rec_d(i)};
    for (int k = 39; k >= 0; k--) begin
      if (d[8*k +: 8] != 8'd0) text = {text, string'(d[8*k +: 8])};
    end
    return text;
  endfunction

  // Range check that may wrap past zero
  function automatic logic in_range(logic [31:0] value, logic [31:0] low, logic [31:0] high);
    return low <= high ? (value >= low && value <= high) : (value >= low || value <= high);
  endfunction

  function automatic int popcount32(logic [31:0] value);
    int count = 0;
    for (int k = 0; k < 32; k++) count += int'(value[k]);
    return count;
  endfunction

  function automatic logic [255:0] keep_mask(logic [31:0] keep);
    logic [255:0] mask = '0;
    for (int k = 0; k < 32; k++) mask[8*k +: 8] = {8{keep[k]}};
    return mask;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0d] %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $error("%0d errors", errors);
      $finish;
    end
  endtask

  // Clocks; hclk is offset so that its edges never meet those of clk
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // Reset state seen by the monitors
  logic armed = 1'b0;
  logic in_reset = 1'b1;
  longint reset_start = 0;
  longint release_cycle = -1;
  longint base = 0;

  // MAC drivers
  int queue_rec [4][RING];
  longint queue_offer [4][RING];
  longint queue_resume [4][RING];
  int queue_head [4] = '{0, 0, 0, 0};
  int queue_tail [4] = '{0, 0, 0, 0};
  int frame_rec [4] = '{-1, -1, -1, -1};
  int frame_beat [4] = '{0, 0, 0, 0};
  int frame_beats [4] = '{0, 0, 0, 0};
  longint frame_resume [4] = '{0, 0, 0, 0};
  logic [3:0] frame_cont = '0;
  int cont_start [4] = '{0, 0, 0, 0};
  int cont_bytes [4] = '{0, 0, 0, 0};
  logic [3:0] out_mark = '0;

  // Expected frames on emu_, per port
  int out_rec [4][RING];
  int out_start [4][RING];
  logic out_latency [4][RING];
  longint out_e0 [4][RING];
  int out_head [4] = '{0, 0, 0, 0};
  int out_tail [4] = '{0, 0, 0, 0};

  // Figures and counts
  logic window_on = 1'b0;
  int window_count [4] = '{0, 0, 0, 0};
  longint window_first [4] = '{0, 0, 0, 0};
  longint window_last [4] = '{0, 0, 0, 0};
  real mpps = 0.0;
  logic mpps_seen = 1'b0;
  logic latency_on = 1'b0;
  int latency_max = -1;
  int latency_count = 0;
  int frames_offered = 0;
  int frames_out = 0;
  int beats_out = 0;
  int reads_checked = 0;

  // Drive the four MAC ports
  always @(posedge clk) begin
    automatic int beat_rec;
    automatic logic [31:0] flags;
    automatic int pause_beat;
    automatic int slot;
    for (int p = 0; p < 4; p++) begin

      // take the handshake of the cycle that ends at this edge
      if (mac_tvalid[p] && mac_tready[p] && frame_rec[p] >= 0) begin
        flags = rec_b(frame_rec[p]);
        beat_rec = frame_rec[p] + 1 + frame_beat[p];
        if (rst_n && !in_reset) begin
          if (frame_beat[p] == 0 || (frame_cont[p] && frame_beat[p] == cont_start[p])) begin
            frames_offered++;
            if (frame_cont[p] ? rec_d(frame_rec[p])[65] : flags[1]) begin
              slot = out_tail[p] % RING;
              out_rec[p][slot] = frame_rec[p];
              out_start[p][slot] = frame_beat[p];
              out_latency[p][slot] = flags[2] && !frame_cont[p];
              out_e0[p][slot] = -1;
              out_tail[p]++;
              out_mark[p] = 1'b1;
            end else begin
              out_mark[p] = 1'b0;
            end
          end
          if (!frame_cont[p] && frame_beat[p] == int'(flags[15:8])) begin
            if (out_mark[p]) out_e0[p][(out_tail[p] - 1) % RING] = cycle;
            if (window_on) begin
              if (window_count[p] == 0) window_first[p] = cycle;
              window_last[p] = cycle;
              window_count[p]++;
            end
          end
          if (frame_cont[p]) cont_bytes[p] += popcount32(rec_b(beat_rec));
        end
        frame_beat[p]++;
        if (frame_beat[p] == frame_beats[p]) begin
          frame_rec[p] = -1;
          frame_cont[p] = 1'b0;
        end
      end

      // choose the beat for the next cycle: a beat not taken stays on the bus
      if (!(mac_tvalid[p] && !mac_tready[p] && frame_rec[p] >= 0)) begin
        if (frame_rec[p] < 0 && queue_head[p] != queue_tail[p]) begin
          slot = queue_head[p] % RING;
          if (queue_offer[p][slot] <= cycle + 1) begin
            frame_rec[p] = queue_rec[p][slot];
            frame_resume[p] = queue_resume[p][slot];
            frame_beat[p] = 0;
            frame_beats[p] = int'(rec_aux(frame_rec[p]));
            queue_head[p]++;
          end
        end
        if (frame_rec[p] >= 0) begin
          beat_rec = frame_rec[p] + 1 + frame_beat[p];
          pause_beat = int'(rec_d(frame_rec[p])[7:0]);
          if (rec_b(frame_rec[p])[3] && pause_beat != 0 && frame_beat[p] == pause_beat &&
              cycle + 1 < frame_resume[p]) begin
            mac_tvalid[p] <= 1'b0;
          end else begin
            mac_tvalid[p] <= 1'b1;
            mac_tdata[p] <= rec_d(beat_rec);
            mac_tkeep[p] <= rec_b(beat_rec);
            mac_tlast[p] <= rec_aux(beat_rec)[0];
            mac_tuser[p] <= rec_aux(beat_rec)[1];
          end
        end else begin
          mac_tvalid[p] <= 1'b0;
          mac_tlast[p] <= 1'b0;
          mac_tuser[p] <= 1'b0;
        end
      end
    end
  end

  // Bridge readiness
  int ready_mode = 1;
  int ready_percent = 100;
  int unsigned ready_seed = 1;

  always @(posedge clk) begin
    if (ready_mode == 0) begin
      emu_tready <= 1'b0;
    end else if (ready_mode == 1) begin
      emu_tready <= 1'b1;
    end else begin
      ready_seed = ready_seed * 1103515245 + 12345;
      emu_tready <= ((ready_seed >> 16) % 100) < ready_percent;
    end
  end

  // Check the stream on emu_
  logic in_frame = 1'b0;
  int frame_port = 0;
  int frame_index = 0;
  logic first_seen = 1'b0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [255:0] last_data = '0;
  logic [31:0] last_keep = '0;
  logic last_last = 1'b0;
  logic [1:0] last_dest = '0;

  always @(posedge clk) begin
    automatic int slot;
    automatic int beat_rec;
    automatic int latency;
    automatic logic [255:0] mask;
    automatic int port;
    if (armed && !rst_n && cycle >= reset_start + 4) begin
      if (emu_tvalid || mac_tready != 4'd0) fail("emu_tvalid or mac_tready high in reset");
    end
    if (armed && rst_n && release_cycle >= 0 && cycle < release_cycle + CLEAR_CYCLES) begin
      if (emu_tvalid || mac_tready != 4'd0) begin
        fail($sformatf("emu_tvalid or mac_tready high %0d cycles after reset, before the clear",
                       cycle - release_cycle));
      end
    end
    if (armed && !in_reset) begin
      if (last_valid && !last_ready) begin
        if (!emu_tvalid || emu_tdata != last_data || emu_tkeep != last_keep || emu_tlast != last_last ||
            emu_tdest != last_dest) begin
          fail("emu_ beat changed or withdrawn before emu_tready");
        end
      end
      if (emu_tvalid) begin
        port = int'(emu_tdest);
        if (!in_frame) begin
          if (out_head[port] == out_tail[port]) begin
            fail($sformatf("frame on emu_ for port %0d, none expected", port));
          end else if (!first_seen) begin
            slot = out_head[port] % RING;
            first_seen = 1'b1;
            if (out_latency[port][slot] && latency_on) begin
              latency = int'(cycle - 1 - out_e0[port][slot]);
              latency_count++;
              if (latency > latency_max) latency_max = latency;
            end
          end
        end else if (port != frame_port) begin
          fail($sformatf("port %0d beat inside a frame of port %0d", port, frame_port));
        end
        if (emu_tready && out_head[port] != out_tail[port]) begin
          slot = out_head[port] % RING;
          if (!in_frame) begin
            in_frame = 1'b1;
            frame_port = port;
            frame_index = out_start[port][slot];
          end
          beat_rec = out_rec[port][slot] + 1 + frame_index;
          mask = keep_mask(rec_b(beat_rec));
          if (emu_tkeep != rec_b(beat_rec) || emu_tlast != rec_aux(beat_rec)[0] ||
              ((emu_tdata ^ rec_d(beat_rec)) & mask) != '0) begin
            fail($sformatf("port %0d beat %0d differs from frame record %0d", port, frame_index,
                           out_rec[port][slot]));
          end
          beats_out++;
          frame_index++;
          if (emu_tlast) begin
            in_frame = 1'b0;
            first_seen = 1'b0;
            out_head[port]++;
            frames_out++;
          end
        end
      end
    end
    last_valid <= emu_tvalid;
    last_ready <= emu_tready;
    last_data <= emu_tdata;
    last_keep <= emu_tkeep;
    last_last <= emu_tlast;
    last_dest <= emu_tdest;
  end

  // AHB-Lite master; an AHB reset ends the transfer at once
  logic ahb_aborted = 1'b0;
  logic ahb_read_phase = 1'b0;
  int hreset_edges = 0;
  logic check_hrdata = 1'b0;

  // Check the AHB outputs outside the last cycle of a read and in reset; ahb_hreadyout is left free in reset
  always @(posedge hclk) begin
    hreset_edges <= hresetn ? 0 : hreset_edges + 1;
    if (check_hrdata && armed && !(ahb_read_phase && ahb_hreadyout && !ahb_hresp) && ahb_hrdata != 32'd0 &&
        hresetn) begin
      check_hrdata <= 1'b0;
      fail($sformatf("ahb_hrdata 0x%08h outside the last cycle of a read (hreadyout %0d, hresp %0d, read %0d)", ahb_hrdata, ahb_hreadyout, ahb_hresp, ahb_read_phase));
    end
    if (armed && !hresetn && hreset_edges >= 3 && (ahb_hresp || ahb_hrdata != 32'd0)) begin
      fail($sformatf("AHB outputs not idle in an AHB reset (hreadyout %0d, hresp %0d, hrdata 0x%08h)", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans,
                            output logic [31:0] rdata, output logic error, output int waits);
    int count = 0;
    logic first_error = 1'b0;
    rdata = '0;
    error = 1'b0;
    waits = 0;
    ahb_aborted = 1'b0;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= addr;
    ahb_htrans <= trans;
    ahb_hwrite <= write;
    ahb_hsize <= size;

    // address phase
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout) break;
      count++;
      if (count > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase at 0x%04h never accepted", addr));
        return;
      end
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwdata <= wdata;
    ahb_read_phase = !write && trans[1];

    // data phase
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        ahb_read_phase = 1'b0;
        ahb_hwdata <= '0;
        return;
      end
      if (ahb_hreadyout) break;
      first_error = ahb_hresp;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer at 0x%04h never completed", addr));
        return;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    #0.01;
    ahb_read_phase = 1'b0;
    if (error && !first_error) fail($sformatf("AHB ERROR at 0x%04h without its first cycle", addr));
    if (waits > AHB_WAIT_LIMIT && rst_n && hresetn) begin
      fail($sformatf("AHB transfer at 0x%04h held %0d wait states, more than %0d", addr, waits, AHB_WAIT_LIMIT));
    end
  endtask

  task automatic ahb_read_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                input logic expect_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb_access(1'b0, addr, 32'd0, 3'd2, 2'd2, rdata, error, waits);
    reads_checked++;
    if (expect_error && !error) fail($sformatf("read 0x%04h gave OKAY, expected ERROR", addr));
    if (!expect_error && error) fail($sformatf("read 0x%04h gave ERROR", addr));
    if (!expect_error && !error && ((rdata ^ expected) & mask) != 32'd0) begin
      fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", addr, rdata, expected & mask));
    end
  endtask

  task automatic ahb_write_check(input logic [15:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb_access(1'b1, addr, data, 3'd2, 2'd2, rdata, error, waits);
    if (expect_error != error) begin
      fail($sformatf("write 0x%04h gave %s", addr, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic poll_ready(input int timeout);
    logic [31:0] rdata;
    logic error;
    int waits;
    longint start = cycle;
    forever begin
      ahb_access(1'b0, ADDR_STATUS, 32'd0, 3'd2, 2'd2, rdata, error, waits);
      if (!error && rdata[0]) break;
      if (cycle - start > timeout) begin
        fail("core not ready after reset");
        break;
      end
      repeat (8) @(posedge hclk);
    end
  endtask

  // Drain: every frame sent, every expected frame seen on emu_
  function automatic logic busy();
    logic any = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (queue_head[p] != queue_tail[p] || frame_rec[p] >= 0 || out_head[p] != out_tail[p]) any = 1'b1;
    end
    return any;
  endfunction

  task automatic drain(input int timeout, input int settle);
    int waited = 0;
    while (busy()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        for (int p = 0; p < 4; p++) begin
          if (queue_head[p] != queue_tail[p] || frame_rec[p] >= 0 || out_head[p] != out_tail[p]) begin
            fail($sformatf("drain timed out: port %0d has %0d frames queued and %0d frames not seen on emu_",
                           p, queue_tail[p] - queue_head[p], out_tail[p] - out_head[p]));
          end
        end
        break;
      end
    end
    repeat (settle) @(posedge clk);
    base = cycle;
  endtask

  // Resets
  task automatic flush_core(input logic hold);
    for (int p = 0; p < 4; p++) begin
      out_head[p] = out_tail[p];
      queue_head[p] = queue_tail[p];
      if (frame_rec[p] >= 0) begin
        if (hold) begin
          frame_cont[p] = 1'b1;
          cont_bytes[p] = 0;
        end else begin
          frame_rec[p] = -1;
          mac_tvalid[p] <= 1'b0;
        end
      end
    end
    in_frame = 1'b0;
    first_seen = 1'b0;
  endtask

  task automatic release_core();
    release_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      if (frame_cont[p]) cont_start[p] = frame_beat[p];
    end
  endtask

  task automatic apply_reset(input int kind, input int length_ns, input logic hold);
    @(posedge hclk);
    if (kind[1]) begin
      hresetn <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'd0;
    end
    if (kind[0]) begin
      rst_n <= 1'b0;
      reset_start = cycle;
      in_reset = 1'b1;
      flush_core(hold);
    end
    if (!armed) begin
      #(4.0 * period_ns);
      armed = 1'b1;
      #(real'(length_ns) - 4.0 * period_ns);
    end else begin
      #(real'(length_ns));
    end
    hresetn <= 1'b1;
    rst_n <= 1'b1;
    @(posedge clk);
    if (kind[0]) begin
      release_core();
      in_reset = 1'b0;
    end
    base = cycle;
  endtask

  // AHB reset with a transfer presented as the pin rises, so that the first hclk edge samples it
  task automatic early_access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    int waits = 0;
    @(posedge hclk);
    hresetn <= 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    repeat (16) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout) break;
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwdata <= data;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout) break;
      waits++;
      if (waits > AHB_TIMEOUT) break;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error) fail($sformatf("transfer at 0x%04h as hresetn rose gave ERROR", addr));
    if (write) begin
      ahb_read_check(addr, data, 32'hFFFFFFFF, 1'b0);
    end else if (rdata != data) begin
      fail($sformatf("read of 0x%04h sampled at the first hclk edge after hresetn rose gave 0x%08h, expected 0x%08h",
                     addr, rdata, data));
    end
  endtask

  // Resets across one AHB transfer, started in each cycle of it
  task automatic sweep(input int kind, input logic write, input logic [15:0] addr, input logic [255:0] d);
    logic [31:0] old_value = d[31:0];
    logic [31:0] new_value = d[63:32];
    logic [31:0] reset_value = d[95:64];
    logic [15:0] other_addr = d[111:96];
    logic [31:0] other_value = d[159:128];
    logic [31:0] rdata;
    logic error;
    int waits;
    int length;
    int steps;
    longint start;
    logic done;
    string kind_name;

    // measure one transfer in hclk cycles
    ahb_write_check(addr, old_value, 1'b0);
    start = hcycle;
    ahb_access(write, addr, new_value, 3'd2, 2'd2, rdata, error, waits);
    length = int'(hcycle - start);
    ahb_write_check(addr, old_value, 1'b0);
    steps = kind == 1 ? (length * 5 + 1) / 2 + 3 : length + 2;
    kind_name = write ? "write" : "read";
    $display("[%0d] sweep: reset kind %0d across a %s of %0d hclk cycles, %0d starts", cycle, kind, kind_name,
             length, steps);

    for (int k = 0; k < steps; k++) begin

      // start the transfer and the reset together
      done = 1'b0;
      fork
        begin
          if (kind == 1) begin
            @(posedge clk);
            repeat (k) @(posedge clk);
            rst_n <= 1'b0;
            reset_start = cycle;
            in_reset = 1'b1;
            flush_core(1'b0);
            repeat (RESET_NS) @(posedge clk);
            rst_n <= 1'b1;
            @(posedge clk);
            release_core();
            in_reset = 1'b0;
          end else begin
            @(posedge hclk);
            repeat (k) @(posedge hclk);
            hresetn <= 1'b0;
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'd0;
            if (kind == 3) begin
              rst_n <= 1'b0;
              reset_start = cycle;
              in_reset = 1'b1;
              flush_core(1'b0);
            end
            #(real'(RESET_NS));
            hresetn <= 1'b1;
            if (kind == 3) rst_n <= 1'b1;
            @(posedge clk);
            if (kind == 3) begin
              release_core();
              in_reset = 1'b0;
            end
          end
          done = 1'b1;
        end
        begin
          ahb_access(write, addr, new_value, 3'd2, 2'd2, rdata, error, waits);
          if (!ahb_aborted && !error && !write && rdata != old_value) begin
            fail($sformatf("read across a reset gave 0x%08h, expected 0x%08h", rdata, old_value));
          end
        end
      join
      if (!done) fail("sweep lost its reset");

      // access in the first hclk cycle after the reset
      if (kind[0]) begin
        ahb_read_check(ADDR_ID, 32'd0, 32'd0, 1'b1);
        poll_ready(4000);
        ahb_read_check(addr, reset_value, 32'hFFFFFFFF, 1'b0);
      end else begin
        ahb_access(1'b0, addr, 32'd0, 3'd2, 2'd2, rdata, error, waits);
        reads_checked++;
        if (error) fail("read after an AHB reset gave ERROR");
        else if (rdata != old_value && !(write && rdata == new_value)) begin
          fail($sformatf("reset at cycle %0d of a transfer left 0x%08h at 0x%04h", k, rdata, addr));
        end
      end
      ahb_read_check(other_addr, other_value, 32'hFFFFFFFF, 1'b0);
      ahb_write_check(addr, old_value, 1'b0);
    end
  endtask

  // Egress room run: ports other than the holder send one 64-beat frame each, so the holder keeps one
  // 64-beat frame while a second fills its 128-beat store, and a SYN follows that must wait for room.
  // The holder's mac_tready must stay low for ROOM_STALL_MIN cycles with a beat waiting, well short of
  // the 192 cycles that the other three frames take on emu_.
  localparam int ROOM_BEATS = 64;
  localparam int ROOM_STALL_MIN = 32;
  localparam logic [31:0] ROOM_FLAGS = 32'h0000_0103;
  localparam logic [15:0] ADDR_PORT_COUNT = 16'h0040;
  localparam logic [15:0] SLICE_COMMIT = 16'h0018;
  localparam logic [15:0] SLICE_CLASS_PKT = 16'h0108;
  localparam logic [15:0] SLICE_CLASS_LEVEL = 16'h0400;
  localparam logic [15:0] SLICE_STATS = 16'h0800;
  localparam int ROW_SYN = 35;

  int built = 0;
  int room_port = -1;
  int room_taken = 0;
  int room_sent = 0;
  int room_held = 0;
  int room_stall = 0;
  int room_longest = 0;
  int room_before = 0;
  longint room_first_out = -1;
  longint room_syn = -1;

  // Beat of an IPv4 frame from port and flow: UDP data, or a TCP SYN
  function automatic logic [255:0] room_beat(input int port, input int flow, input logic syn, input int length,
                                             input int beat);
    logic [7:0] head [48];
    logic [255:0] data;
    int b;
    head = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'(16 + port), 8'h02, 8'h00, 8'h00, 8'h00, 8'h01, 8'(flow),
             8'h08, 8'h00, 8'h45, 8'h00, 8'((length - 14) >> 8), 8'(length - 14), 8'h00, 8'(flow), 8'h00, 8'h00,
             8'd64, syn ? 8'd6 : 8'd17, 8'h00, 8'h00, 8'd10, 8'(port), 8'd0, 8'(flow), 8'd192, 8'd168, 8'd1,
             8'd1, 8'h07, 8'(flow), 8'h13, 8'(port), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
             8'h50, 8'h02};

    // Put a UDP header in place of the TCP sequence number
    if (!syn) begin
      head[38] = 8'((length - 34) >> 8);
      head[39] = 8'(length - 34);
      head[46] = 8'h5A;
      head[47] = 8'hA5;
    end
    for (int k = 0; k < 32; k++) begin
      b = 32 * beat + k;
      data[8*k +: 8] = b < 48 ? head[b] : 8'(b * 13 + flow * 7 + port);
    end
    return data;
  endfunction

  // Queue a frame that must pass and appear whole on emu_ (ROOM_FLAGS: passed, sent, header in beat 1)
  function automatic void queue_room(input int port, input longint offer, input int beats, input logic syn,
                                     input int flow);
    int slot = queue_tail[port] % RING;
    queue_rec[port][slot] = built;
    queue_offer[port][slot] = offer;
    queue_resume[port][slot] = 0;
    queue_tail[port]++;
    vectors[built] = {OP_FRAME, 8'(port), 16'(beats), 32'd0, ROOM_FLAGS, 256'd0};
    built++;
    for (int beat = 0; beat < beats; beat++) begin
      vectors[built] = {OP_BEAT, 8'(port), 15'd0, beat == beats - 1, 32'd0, 32'hFFFF_FFFF,
                        room_beat(port, flow, syn, 32 * beats, beat)};
      built++;
    end
  endfunction

  // Follow the holder port's beats, stalls and its SYN
  always @(posedge clk) begin
    if (room_port >= 0 && armed && !in_reset) begin
      if (mac_tvalid[room_port] && mac_tready[room_port]) begin
        if (room_taken == 2 * ROOM_BEATS) room_syn = cycle;
        room_taken++;
      end
      if (emu_tvalid && emu_tready) begin
        if (int'(emu_tdest) == room_port) begin
          if (room_first_out < 0) room_first_out = cycle;
          room_sent++;
        end else if (emu_tlast && room_first_out < 0) begin
          room_before++;
        end
      end
      if (room_taken - room_sent > room_held) room_held = room_taken - room_sent;
      if (mac_tvalid[room_port] && !mac_tready[room_port]) begin
        room_stall++;
        if (room_stall > room_longest) room_longest = room_stall;
      end else begin
        room_stall = 0;
      end
    end
  end

  // One round with the given holder; the port after it sends first, so the holder is served last
  task automatic room_round(input int holder);
    longint start;
    drain(2000, 20);
    start = cycle;
    room_taken = 0;
    room_sent = 0;
    room_held = 0;
    room_stall = 0;
    room_longest = 0;
    room_before = 0;
    room_first_out = -1;
    room_syn = -1;
    room_port = holder;
    $display("[%0d] egress_room: port %0d holds two 64-beat frames, then a SYN", cycle, holder);
    queue_room((holder + 1) % 4, start + 4, ROOM_BEATS, 1'b0, 8 * holder + 1);
    queue_room((holder + 2) % 4, start + 12, ROOM_BEATS, 1'b0, 8 * holder + 2);
    queue_room((holder + 3) % 4, start + 12, ROOM_BEATS, 1'b0, 8 * holder + 3);
    queue_room(holder, start + 12, ROOM_BEATS, 1'b0, 8 * holder + 4);
    queue_room(holder, start + 12, ROOM_BEATS, 1'b0, 8 * holder + 5);
    queue_room(holder, start + 12, 2, 1'b1, 8 * holder + 6);
    drain(4000, 20);
    room_port = -1;

    $display("[%0d] egress_room: port %0d stalled %0d cycles and took its SYN %0d cycles after its first beat left",
             cycle, holder, room_longest, room_syn - room_first_out);
    $display("[%0d] egress_room: port %0d held at most %0d beats between mac_ and emu_", cycle, holder, room_held);
    if (room_before < 3) begin
      fail($sformatf("port %0d sent its first frame after %0d frames of other ports, not 3", holder, room_before));
    end
    if (room_longest < ROOM_STALL_MIN) begin
      fail($sformatf("port %0d stalled at most %0d cycles, so its store never filled", holder, room_longest));
    end
    if (room_syn < 0 || room_first_out < 0 || room_syn <= room_first_out) begin
      fail($sformatf("port %0d took its SYN at cycle %0d, before its first frame began on emu_ at cycle %0d",
                     holder, room_syn, room_first_out));
    end
    if (room_taken != 2 * ROOM_BEATS + 2 || room_sent != room_taken) begin
      fail($sformatf("port %0d took %0d beats and sent %0d, expected %0d", holder, room_taken, room_sent,
                     2 * ROOM_BEATS + 2));
    end
  endtask

  task automatic egress_room();
    logic [15:0] slice_base;
    $display("[%0d] egress_room: reset from the start state", cycle);
    @(posedge clk);
    apply_reset(3, 40, 1'b0);
    poll_ready(2000);
    ahb_read_check(ADDR_ID, 32'h4654_0100, 32'hFFFF_FFFF, 1'b0);
    ahb_read_check(ADDR_STATUS, 32'h0000_0001, 32'h0000_00F1, 1'b0);

    // Give class 0 sixteen packet tokens and no refill in every slice
    for (int s = 0; s < 4; s++) begin
      slice_base = 16'h1000 * 16'(s + 1);
      ahb_write_check(slice_base + SLICE_CLASS_PKT, 32'd16, 1'b0);
      ahb_write_check(slice_base + SLICE_COMMIT, 32'd1, 1'b0);
    end
    for (int holder = 0; holder < 4; holder++) room_round(holder);
    drain(2000, 100);

    // Check that every frame was sent and none discarded, and that each slice counted five data frames
    // and one SYN
    $display("[%0d] egress_room: port counters, token levels and stats rows", cycle);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 5; i++) begin
        ahb_read_check(ADDR_PORT_COUNT + 16'(32 * p + 4 * i), i == 0 ? 32'd6 : 32'd0, 32'hFFFF_FFFF, 1'b0);
      end
    end
    ahb_read_check(ADDR_STATUS, 32'h0000_0001, 32'h0000_00F1, 1'b0);
    for (int s = 0; s < 4; s++) begin
      slice_base = 16'h1000 * 16'(s + 1);
      ahb_read_check(slice_base + SLICE_CLASS_LEVEL, 32'd11, 32'hFFFF_FFFF, 1'b0);
      for (int w = 0; w < 8; w++) begin
        ahb_read_check(slice_base + SLICE_STATS + 16'(4 * w), w == 0 ? 32'd5 : w == 2 ? 32'd10240 : 32'd0,
                       32'hFFFF_FFFF, 1'b0);
      end
      for (int w = 0; w < 8; w++) begin
        ahb_read_check(slice_base + SLICE_STATS + 16'(32 * ROW_SYN + 4 * w), w == 0 ? 32'd1 : w == 2 ? 32'd64 : 32'd0,
                       32'hFFFF_FFFF, 1'b0);
      end
    end
  endtask

  // Follow the records
  initial begin
    automatic int pc = 0;
    automatic logic [31:0] rdata;
    automatic logic error;
    automatic int waits;
    automatic logic [31:0] expected;
    automatic logic [31:0] mask;
    automatic real lowest;
    automatic int port;
    automatic int slot;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    for (int i = 0; i < RECORDS; i++) vectors[i] = '0;
    if (test_name != "egress_room") $readmemh({case_dir, "/top_", test_name, ".hex"}, vectors);
    $display("condor_ftu_tb: run %s", test_name);

    // A run built in the bench leaves an empty record after its own, so the loop below ends at once
    if (test_name == "egress_room") begin
      egress_room();
      pc = built;
    end

    // The register run also holds ahb_hrdata to zero outside the last cycle of each read, and reports the first miss
    check_hrdata = test_name == "regs";

    forever begin
      case (rec_op(pc))
        OP_END: break;
        OP_NOTE: $display("[%0d] %s", cycle, rec_text(pc));
        OP_WAIT: begin
          while (cycle < base + longint'(rec_a(pc))) @(posedge clk);
        end
        OP_FRAME: begin
          port = rec_port(pc);
          slot = queue_tail[port] % RING;
          queue_rec[port][slot] = pc;
          queue_offer[port][slot] = base + longint'(rec_a(pc));
          queue_resume[port][slot] = base + longint'(rec_d(pc)[63:32]);
          queue_tail[port]++;
          pc += int'(rec_aux(pc));
        end
        OP_CFG_WRITE: ahb_write_check(rec_a(pc)[15:0], rec_b(pc), rec_aux(pc)[0]);
        OP_CFG_READ: begin
          expected = rec_b(pc);
          if (rec_aux(pc)[1]) expected = expected + cont_bytes[rec_port(pc)];
          ahb_read_check(rec_a(pc)[15:0], expected, rec_d(pc)[31:0], rec_aux(pc)[0]);
        end
        OP_CFG_RANGE: begin
          ahb_access(1'b0, rec_a(pc)[15:0], 32'd0, 3'd2, 2'd2, rdata, error, waits);
          if (error || !in_range(rdata, rec_b(pc), rec_d(pc)[31:0])) begin
            fail($sformatf("read 0x%04h gave %0d, expected %0d to %0d", rec_a(pc)[15:0], rdata, rec_b(pc),
                           rec_d(pc)[31:0]));
          end
        end
        OP_AHB_RAW: begin
          ahb_access(rec_aux(pc)[0], rec_a(pc)[15:0], rec_b(pc), rec_aux(pc)[3:1], rec_aux(pc)[5:4], rdata,
                     error, waits);
          if (error != rec_aux(pc)[6]) begin
            fail($sformatf("AHB size %0d trans %0d at 0x%04h gave %s", rec_aux(pc)[3:1], rec_aux(pc)[5:4],
                           rec_a(pc)[15:0], error ? "ERROR" : "OKAY"));
          end
          if (rec_aux(pc)[7] && waits != 0) begin
            fail($sformatf("AHB trans %0d took %0d wait states, expected none", rec_aux(pc)[5:4], waits));
          end
          if (((rdata ^ rec_d(pc)[31:0]) & rec_d(pc)[63:32]) != 32'd0) begin
            fail($sformatf("AHB read 0x%04h gave 0x%08h, expected 0x%08h", rec_a(pc)[15:0], rdata,
                           rec_d(pc)[31:0]));
          end
        end
        OP_POLL_READY: begin
          poll_ready(int'(rec_a(pc)));
          base = cycle;
        end
        OP_EMU_READY: begin
          ready_mode = int'(rec_a(pc));
          ready_percent = int'(rec_b(pc));
          ready_seed = rec_d(pc)[31:0];
        end
        OP_DRAIN: drain(int'(rec_a(pc)), int'(rec_aux(pc)));
        OP_RESET: apply_reset(int'(rec_a(pc)), int'(rec_b(pc)), rec_aux(pc)[0]);
        OP_SWEEP: sweep(int'(rec_a(pc)), rec_aux(pc)[0], rec_b(pc)[15:0], rec_d(pc));
        OP_AHB_EARLY: early_access(rec_aux(pc)[0], rec_a(pc)[15:0], rec_b(pc));
        OP_WINDOW: begin
          if (rec_a(pc)[0]) begin
            window_on = 1'b1;
            for (int p = 0; p < 4; p++) window_count[p] = 0;
          end else begin
            window_on = 1'b0;
            lowest = 1.0e9;
            for (int p = 0; p < 4; p++) begin
              if (window_count[p] > 1) begin
                mpps = real'(window_count[p] - 1) * 1000.0 /
                       (real'(window_last[p] - window_first[p]) * period_ns);
                $display("[%0d] workload: port %0d took %0d headers in %0d cycles, %0.1f per us", cycle, p,
                         window_count[p], window_last[p] - window_first[p], mpps);
                if (mpps < lowest) lowest = mpps;
              end else begin
                fail($sformatf("port %0d took no headers in the saturated window", p));
                lowest = 0.0;
              end
            end
            mpps = lowest;
            mpps_seen = 1'b1;
          end
        end
        OP_LATENCY: latency_on = rec_a(pc)[0];
        default: fail($sformatf("unknown record %0d", pc));
      endcase
      pc++;
    end

    drain(40000, 10);
    $display("checked: %0d frames offered, %0d frames and %0d beats on emu_, %0d register reads", frames_offered,
             frames_out, beats_out, reads_checked);
    $display("FIGURE cycles %0d", cycle);
    if (mpps_seen) begin
      $display("FIGURE lookup_mpps %0.1f", mpps);
      if (mpps < MPPS_GOAL) fail($sformatf("lookup rate %0.1f per us is below %0.1f", mpps, MPPS_GOAL));
    end
    if (latency_count > 0) begin
      $display("FIGURE verdict_latency_cycles %0d", latency_max);
      $display("latency: %0d frames measured", latency_count);
      if (latency_max > LATENCY_LIMIT) begin
        fail($sformatf("header to emu_ latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(MAX_CYCLES * 1.0);
    $display("BENCH FAIL watchdog: run did not finish");
    $error("watchdog");
    $finish;
  end

endmodule
