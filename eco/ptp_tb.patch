--- a/tb/flow_slice_tb.sv
+++ b/tb/flow_slice_tb.sv
@@ -755,6 +755,409 @@
     check_row(ROW_REFUSED, 0, 1);
   endtask
 
+  // PTP frames built in the bench, each queued with its verdict and stats row
+  localparam logic [47:0] MAC_PTP = 48'h011B_1900_0000;
+  localparam logic [47:0] MAC_STATION = 48'h0200_0000_0010;
+  localparam logic [47:0] MAC_PEER_DELAY = 48'h0180_C200_000E;
+  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
+  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
+  localparam logic [15:0] TYPE_PTP = 16'h88F7;
+  localparam logic [7:0] PROTO_TCP = 8'd6;
+  localparam logic [7:0] PROTO_UDP = 8'd17;
+  localparam logic [7:0] TCP_SYN = 8'h02;
+  localparam logic [9:0] REG_CLASS_RULE0 = 10'h040;
+  localparam logic [9:0] REG_CLASS_PKT = 10'h042;
+  localparam int ROW_SYN = 35;
+  localparam int ROW_LINK_LOCAL = 41;
+  localparam int ROW_RUNT = 43;
+  localparam int ROW_BAD = 44;
+  localparam int ROW_PTP = 48;
+  localparam int FRAME_BYTES = 2304;
+
+  logic [7:0] frame_bytes [FRAME_BYTES];
+  int frame_length = 0;
+  int frame_l3 = -1;
+  int frame_l4 = -1;
+  int frame_flow = 0;
+  longint frame_offer = 0;
+  longint row_count [64][4];
+
+  // Write a field of count bytes in network order
+  function automatic void put_field(input int at, input logic [159:0] value, input int count);
+    for (int k = 0; k < count; k++) frame_bytes[at + k] = value[8 * (count - 1 - k) +: 8];
+  endfunction
+
+  // Build a frame in frame_bytes: Ethernet with up to three tags, then IPv4 or IPv6 with a UDP or TCP header, or a
+  // PTP message header for any other EtherType. Extra header bytes are IPv4 options or, for IPv6, a hop-by-hop
+  // header in front of the L4 header. Every byte of the array is written, so the lanes past the frame's end carry
+  // junk with the port fields intact.
+  function automatic void build_frame(input logic [47:0] destination, input int tags, input logic [15:0] ethertype,
+                                      input logic [7:0] protocol, input logic [15:0] source_port,
+                                      input logic [15:0] destination_port, input int extra, input int length);
+    int at = 12;
+    logic [15:0] tpid;
+    frame_flow++;
+    frame_length = length;
+    frame_l3 = -1;
+    frame_l4 = -1;
+    for (int b = 0; b < FRAME_BYTES; b++) frame_bytes[b] = 8'(b * 37 + frame_flow * 11 + 5);
+    put_field(0, 160'(destination), 6);
+    put_field(6, {32'h0200_0000, 16'(frame_flow)}, 6);
+
+    // Add the tags, TPID 0x88A8 or 0x8100 by the bits of the flow number
+    for (int t = 0; t < tags; t++) begin
+      tpid = frame_flow[t % 2] ? 16'h88A8 : 16'h8100;
+      put_field(at, {tpid, 16'(100 + t)}, 4);
+      at += 4;
+    end
+    put_field(at, ethertype, 2);
+    at += 2;
+
+    // Add the L3 and L4 headers
+    if (ethertype == TYPE_IPV4) begin
+      frame_l3 = at;
+      put_field(at, {4'd4, 4'(5 + extra / 4), 8'h00, 16'(length - at), 16'(frame_flow), 16'h0000, 8'd64, protocol,
+                     16'h0000}, 12);
+      put_field(at + 12, {16'h0A01, 16'(frame_flow), 32'hC0A8_0101}, 8);
+      for (int k = 20; k < 20 + extra; k++) frame_bytes[at + k] = 8'h01;
+      frame_l4 = at + 20 + extra;
+    end else if (ethertype == TYPE_IPV6) begin
+      frame_l3 = at;
+      put_field(at, {32'h6001_2345, 16'(length - at - 40), extra > 0 ? 8'd0 : protocol, 8'd64}, 8);
+      put_field(at + 8, {16'hFD00, 96'd0, 16'(frame_flow)}, 16);
+      put_field(at + 24, {16'hFD00, 96'd0, 16'h0001}, 16);
+      if (extra > 0) put_field(at + 40, {protocol, 8'(extra / 8 - 1), 48'd0}, 8);
+      for (int k = 48; k < 40 + extra; k++) frame_bytes[at + k] = 8'h00;
+      frame_l4 = at + 40 + extra;
+    end else begin
+      put_field(at, {8'h00, 8'h02, 16'd44}, 4);
+    end
+    if (frame_l4 >= 0 && protocol == PROTO_UDP) begin
+      put_field(frame_l4, {source_port, destination_port, 16'(length - frame_l4), 16'h0000}, 8);
+      put_field(frame_l4 + 8, {8'h00, 8'h02, 16'd44}, 4);
+    end else if (frame_l4 >= 0 && protocol == PROTO_TCP) begin
+      put_field(frame_l4, {source_port, destination_port, 32'h0102_0304, 32'd0, 8'h50, TCP_ACK, 16'hFFFF, 32'd0},
+                20);
+    end
+  endfunction
+
+  // Set the TCP flags of the built frame
+  function automatic void set_tcp_flags(input logic [7:0] flags);
+    frame_bytes[frame_l4 + 13] = flags;
+  endfunction
+
+  // Turn the built IPv4 frame into a fragment
+  function automatic void set_fragment(input logic [15:0] flags_offset);
+    put_field(frame_l3 + 6, flags_offset, 2);
+  endfunction
+
+  // Give the built IPv4 UDP frame its own source address and ports
+  function automatic void set_tuple(input logic [31:0] source, input logic [15:0] source_port,
+                                    input logic [15:0] destination_port);
+    put_field(frame_l3 + 12, source, 4);
+    put_field(frame_l4, {source_port, destination_port}, 4);
+  endfunction
+
+  // Queue the built frame gap cycles after the one before, with its verdict, and count it in its stats row
+  function automatic void send(input logic pass, input int row, input logic bad, input int gap);
+    logic [255:0] data;
+    logic [31:0] keep;
+    int beats = (frame_length + 31) / 32;
+    int header_beat = frame_l4 + 14 > 64 ? 2 : 1;
+    int record = built;
+    int valid;
+    if (header_beat > beats - 1) header_beat = beats - 1;
+    frame_offer += gap;
+    vectors[built] = {OP_FRAME, 8'd0, 16'(beats), 32'd0, 8'd0, 8'(frames_built), 8'(header_beat), 7'd0, pass,
+                      256'd0};
+    built++;
+    for (int beat = 0; beat < beats; beat++) begin
+      valid = frame_length - 32 * beat > 32 ? 32 : frame_length - 32 * beat;
+      keep = valid == 32 ? 32'hFFFF_FFFF : (32'd1 << valid) - 32'd1;
+      for (int k = 0; k < 32; k++) data[8*k +: 8] = frame_bytes[32 * beat + k];
+      vectors[built] = {OP_BEAT, 8'd0, 14'd0, bad && beat == beats - 1, beat == beats - 1, 32'd0, keep, data};
+      built++;
+    end
+    queue_rec[queue_tail % RING] = record;
+    queue_offer[queue_tail % RING] = frame_offer;
+    queue_resume[queue_tail % RING] = 0;
+    queue_tail++;
+    frames_built++;
+    row_count[row][pass ? 0 : 2] += 1;
+    row_count[row][pass ? 1 : 3] += longint'(frame_length);
+  endfunction
+
+  // Start a part of a PTP run from reset. Frame numbers and flows start again from zero, so a part builds the same
+  // frames whichever part ran before it.
+  task automatic ptp_start(input string name);
+    $display("[%0d] %s: reset", cycle, name);
+    to_falling_edge();
+    prs_level = 2'd0;
+    fwd_room = 1'b1;
+    apply_reset(40, 1'b0);
+    poll_ready();
+    for (int row = 0; row < 64; row++) row_count[row] = '{0, 0, 0, 0};
+    frames_built = 0;
+    frame_flow = 0;
+    frame_offer = cycle + 10;
+  endtask
+
+  // Let the frames queued so far go before the next group starts
+  task automatic ptp_step(input string text);
+    drain(int'(frame_offer - cycle) + 4000, 0);
+    $display("[%0d] %s", cycle, text);
+    frame_offer = cycle + 10;
+  endtask
+
+  // Let the frames go, then check every stats row against the frames sent
+  task automatic ptp_rows(input string name);
+    logic [63:0] word;
+    drain(int'(frame_offer - cycle) + 4000, 80);
+    $display("[%0d] %s: %0d frames sent, checking all 64 stats rows", cycle, name, frames_built);
+    for (int row = 0; row < 64; row++) begin
+      for (int w = 0; w < 8; w++) begin
+        word = row_count[row][w / 2];
+        check_register(REG_STATS + 10'(8 * row + w), word[32 * (w % 2) +: 32]);
+      end
+    end
+    $display("[%0d] %s: row 48 holds %0d passed frames, %0d bytes", cycle, name, row_count[ROW_PTP][0],
+             row_count[ROW_PTP][1]);
+  endtask
+
+  // PTP over Ethernet, untagged and behind one or two tags, at lengths from 60 bytes
+  task automatic ptp_ether_part();
+    int lengths [6] = '{60, 64, 65, 96, 131, 250};
+    ptp_start("ptp_ether");
+    for (int tags = 0; tags < 3; tags++) begin
+      ptp_step($sformatf("ptp_ether: EtherType 0x88F7 behind %0d tags, six lengths", tags));
+      for (int i = 0; i < 6; i++) begin
+        build_frame(i % 2 ? MAC_PTP : MAC_STATION, tags, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, lengths[i]);
+        send(1'b1, ROW_PTP, 1'b0, i < 3 ? 12 : 0);
+      end
+    end
+
+    // Peer delay messages go to a link-local address, and PTP takes them ahead of the link-local kind
+    ptp_step("ptp_ether: peer delay messages to 01:80:C2:00:00:0E");
+    for (int tags = 0; tags < 3; tags++) begin
+      build_frame(MAC_PEER_DELAY, tags, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, 68);
+      send(1'b1, ROW_PTP, 1'b0, 10);
+    end
+
+    // Alternate PTP and ordinary frames back to back
+    ptp_step("ptp_ether: PTP between ordinary frames, back to back");
+    for (int i = 0; i < 12; i++) begin
+      build_frame(MAC_PTP, i % 3, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, 64 + 8 * i);
+      send(1'b1, ROW_PTP, 1'b0, 0);
+      build_frame(MAC_STATION, i % 3, TYPE_IPV4, PROTO_UDP, 16'(2000 + i), 16'd4000, 0, 64);
+      send(1'b0, 0, 1'b0, 0);
+    end
+    ptp_rows("ptp_ether");
+  endtask
+
+  // PTP over UDP on IPv4 and IPv6, ports 319 and 320 as destination and as source
+  task automatic ptp_udp_part();
+    logic [15:0] ptp_port;
+    logic [39:0] bucket;
+    logic [39:0] hash;
+    int filler;
+    logic [15:0] types [2] = '{TYPE_IPV4, TYPE_IPV6};
+    ptp_start("ptp_udp");
+
+    // Fill the bucket of a PTP flow with eight other flows while the table is empty. A ninth ordinary flow is
+    // refused and counted in the refused row, while the refused PTP frame still passes and counts in the PTP row.
+    ptp_step("ptp_udp: PTP refused by a full bucket");
+    bucket = tuple_hash(32'h0A03_0001, 32'hC0A8_0101, 16'd40000, 16'd319, PROTO_UDP);
+    filler = 0;
+    for (int i = 0; filler < 9; i++) begin
+      hash = tuple_hash(32'h0A04_0000 + 32'(i), 32'hC0A8_0101, 16'd20000, 16'd4000, PROTO_UDP);
+      if (hash[39:32] == bucket[39:32]) begin
+        build_frame(MAC_STATION, filler % 3, TYPE_IPV4, PROTO_UDP, 16'd0, 16'd0, 0, 80);
+        set_tuple(32'h0A04_0000 + 32'(i), 16'd20000, 16'd4000);
+        send(1'b0, filler < 8 ? 0 : ROW_REFUSED, 1'b0, 8);
+        filler++;
+      end
+    end
+    for (int i = 0; i < 2; i++) begin
+      build_frame(MAC_PTP, 1, TYPE_IPV4, PROTO_UDP, 16'd0, 16'd0, 0, 90);
+      set_tuple(32'h0A03_0001, 16'd40000, 16'd319);
+      send(1'b1, ROW_PTP, 1'b0, 8);
+    end
+
+    // Every version, tag count and port side
+    for (int version = 0; version < 2; version++) begin
+      for (int tags = 0; tags < 3; tags++) begin
+        ptp_step($sformatf("ptp_udp: %s behind %0d tags, ports 319 and 320 as destination and source",
+                           version ? "IPv6" : "IPv4", tags));
+        for (int i = 0; i < 4; i++) begin
+          ptp_port = i % 2 ? 16'd320 : 16'd319;
+          if (i < 2) build_frame(MAC_PTP, tags, types[version], PROTO_UDP, 16'(40000 + i), ptp_port, 0, 86 + 10 * i);
+          else build_frame(MAC_STATION, tags, types[version], PROTO_UDP, ptp_port, 16'(50000 + i), 0, 86 + 10 * i);
+          send(1'b1, ROW_PTP, 1'b0, tags == 1 ? 0 : 10);
+        end
+        build_frame(MAC_STATION, tags, types[version], PROTO_UDP, 16'd319, 16'd320, 0, 128);
+        send(1'b1, ROW_PTP, 1'b0, 10);
+        build_frame(MAC_STATION, tags, types[version], PROTO_UDP, 16'd320, 16'd319, 0, 128);
+        send(1'b1, ROW_PTP, 1'b0, 10);
+      end
+    end
+
+    // Ports in the third beat, IPv4 with options and IPv6 behind tags
+    ptp_step("ptp_udp: ports in the third beat");
+    build_frame(MAC_PTP, 2, TYPE_IPV4, PROTO_UDP, 16'd41000, 16'd319, 40, 140);
+    send(1'b1, ROW_PTP, 1'b0, 10);
+    build_frame(MAC_PTP, 2, TYPE_IPV4, PROTO_UDP, 16'd320, 16'd41001, 40, 140);
+    send(1'b1, ROW_PTP, 1'b0, 10);
+    build_frame(MAC_PTP, 1, TYPE_IPV4, PROTO_UDP, 16'd41002, 16'd320, 36, 120);
+    send(1'b1, ROW_PTP, 1'b0, 10);
+    build_frame(MAC_PTP, 2, TYPE_IPV6, PROTO_UDP, 16'd41003, 16'd320, 0, 96);
+    send(1'b1, ROW_PTP, 1'b0, 10);
+
+    // A frame that ends inside the UDP header keeps its source port, and its destination port reads as zero
+    ptp_step("ptp_udp: source port 320 in a frame that ends after it");
+    build_frame(MAC_STATION, 2, TYPE_IPV6, PROTO_UDP, 16'd320, 16'd9, 0, 64);
+    send(1'b1, ROW_PTP, 1'b0, 10);
+
+    // PTP and ordinary UDP interleaved back to back
+    ptp_step("ptp_udp: PTP and ordinary UDP back to back");
+    for (int i = 0; i < 16; i++) begin
+      build_frame(MAC_STATION, i % 3, types[i % 2], PROTO_UDP, i % 4 < 2 ? 16'(3000 + i) : 16'(319 + i % 2),
+                  i % 4 < 2 ? 16'(319 + i % 2) : 16'(3000 + i), 0, 64 + 4 * i);
+      send(1'b1, ROW_PTP, 1'b0, 0);
+      build_frame(MAC_STATION, i % 3, types[(i + 1) % 2], PROTO_UDP, 16'(3100 + i), 16'(3200 + i), 0, 64 + 4 * i);
+      send(1'b0, 0, 1'b0, 0);
+    end
+    ptp_rows("ptp_udp");
+  endtask
+
+  // Frames close to PTP that must stay ordinary, each group followed by a true PTP frame
+  task automatic ptp_near_part();
+    logic [15:0] near;
+    logic [15:0] types [2] = '{TYPE_IPV4, TYPE_IPV6};
+    ptp_start("ptp_near");
+
+    // UDP ports one bit away from 319 and 320, 318 and 321 among them
+    ptp_step("ptp_near: UDP ports one bit away from 319 and 320");
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      for (int i = 0; i < 2; i++) begin
+        near = (i ? 16'd320 : 16'd319) ^ (16'd1 << bit_index);
+        build_frame(MAC_STATION, bit_index % 3, types[i], PROTO_UDP, bit_index % 2 ? near : 16'd5000,
+                    bit_index % 2 ? 16'd5000 : near, 0, 96);
+        send(1'b0, 0, 1'b0, 8);
+      end
+    end
+    build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_UDP, 16'd318, 16'd321, 0, 96);
+    send(1'b0, 0, 1'b0, 8);
+    build_frame(MAC_STATION, 1, TYPE_IPV6, PROTO_UDP, 16'd321, 16'd318, 0, 96);
+    send(1'b0, 0, 1'b0, 8);
+    build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_UDP, 16'd5000, 16'd319, 0, 96);
+    send(1'b1, ROW_PTP, 1'b0, 8);
+
+    // EtherTypes one bit away from 0x88F7, 0x88F6 among them
+    ptp_step("ptp_near: EtherTypes one bit away from 0x88F7");
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      build_frame(MAC_PTP, bit_index % 3, TYPE_PTP ^ (16'd1 << bit_index), 8'd0, 16'd0, 16'd0, 0, 64);
+      send(1'b0, 0, 1'b0, 8);
+    end
+    build_frame(MAC_PEER_DELAY, 1, TYPE_PTP ^ 16'h0001, 8'd0, 16'd0, 16'd0, 0, 64);
+    send(1'b1, ROW_LINK_LOCAL, 1'b0, 8);
+    build_frame(MAC_PTP, 1, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, 64);
+    send(1'b1, ROW_PTP, 1'b0, 8);
+
+    // TCP on the PTP ports, a SYN among them
+    ptp_step("ptp_near: TCP to and from ports 319 and 320");
+    for (int i = 0; i < 8; i++) begin
+      build_frame(MAC_STATION, i % 3, types[i % 2], PROTO_TCP, i < 4 ? 16'(6000 + i) : 16'(319 + i % 2),
+                  i < 4 ? 16'(319 + i % 2) : 16'(6000 + i), 0, 96);
+      send(1'b0, 0, 1'b0, 8);
+    end
+    build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_TCP, 16'd6100, 16'd319, 0, 96);
+    set_tcp_flags(TCP_SYN);
+    send(1'b1, ROW_SYN, 1'b0, 8);
+    build_frame(MAC_STATION, 2, TYPE_IPV6, PROTO_UDP, 16'd319, 16'd6101, 0, 96);
+    send(1'b1, ROW_PTP, 1'b0, 8);
+
+    // Where the parser leaves the ports zero or finds no EtherType 0x88F7
+    ptp_step("ptp_near: fragments, hop-by-hop header, third tag, port cut short");
+    build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_UDP, 16'd7000, 16'd319, 0, 96);
+    set_fragment(16'h2000);
+    send(1'b0, 0, 1'b0, 8);
+    build_frame(MAC_STATION, 1, TYPE_IPV4, PROTO_UDP, 16'd320, 16'd7001, 0, 96);
+    set_fragment(16'h0010);
+    send(1'b0, 0, 1'b0, 8);
+    build_frame(MAC_STATION, 0, TYPE_IPV6, PROTO_UDP, 16'd7002, 16'd319, 8, 112);
+    send(1'b0, 0, 1'b0, 8);
+    build_frame(MAC_PTP, 3, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, 64);
+    send(1'b0, 0, 1'b0, 8);
+
+    // The destination port's low byte (0x3F) lies past the frame's end, on a lane outside tkeep
+    build_frame(MAC_STATION, 2, TYPE_IPV6, PROTO_UDP, 16'd7003, 16'd319, 0, 65);
+    send(1'b0, 0, 1'b0, 8);
+    build_frame(MAC_STATION, 2, TYPE_IPV6, PROTO_UDP, 16'd7004, 16'd319, 0, 66);
+    send(1'b1, ROW_PTP, 1'b0, 8);
+
+    // Runts and bad frames keep their own rows, ahead of the PTP row
+    ptp_step("ptp_near: PTP runt and PTP frames with tuser");
+    build_frame(MAC_PTP, 0, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, 30);
+    send(1'b0, ROW_RUNT, 1'b0, 8);
+    build_frame(MAC_PTP, 1, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, 90);
+    send(1'b1, ROW_BAD, 1'b1, 8);
+    build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_UDP, 16'd7005, 16'd320, 0, 100);
+    send(1'b1, ROW_BAD, 1'b1, 8);
+    build_frame(MAC_STATION, 1, TYPE_IPV6, PROTO_UDP, 16'd319, 16'd7006, 0, 100);
+    send(1'b1, ROW_PTP, 1'b0, 8);
+    ptp_rows("ptp_near");
+  endtask
+
+  // PTP kept at every pressure level beside a class thinned by packet tokens and a selected TCP session
+  task automatic ptp_pressure_run();
+    logic [15:0] types [2] = '{TYPE_IPV4, TYPE_IPV6};
+    int plain_passed;
+    ptp_start("ptp_pressure");
+
+    // Class 0 (UDP by default) gets two packet tokens, class 1 (TCP) one session token, neither refills
+    write_register(REG_CLASS_RULE0 + 10'd4, {16'd0, PROTO_TCP, 8'h03});
+    write_register(REG_CLASS_PKT, 32'd2);
+    write_register(REG_CLASS_SES + 10'd4, 32'd1);
+    for (int level = 0; level < 4; level++) begin
+      $display("[%0d] ptp_pressure: level %0d, PTP between UDP frames of a two-token class and TCP sessions", cycle,
+               level);
+      to_falling_edge();
+      prs_level = 2'(level);
+      write_register(REG_COMMIT, 32'd1);
+      repeat (8) @(posedge clk);
+      frame_offer = cycle + 10;
+      plain_passed = 0;
+
+      // Back to back: ordinary UDP, PTP of each kind, a new TCP session twice, a second new session
+      for (int i = 0; i < 6; i++) begin
+        build_frame(MAC_STATION, i % 3, types[i % 2], PROTO_UDP, 16'(8000 + 16 * level + i), 16'd4000, 0, 96 + i);
+        send(level < 3 && plain_passed < 2, 0, 1'b0, 0);
+        if (level < 3 && plain_passed < 2) plain_passed++;
+        case (i % 3)
+          0: build_frame(MAC_PTP, i % 3, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, 90 + i);
+          1: build_frame(MAC_PTP, i % 3, types[i % 2], PROTO_UDP, 16'd9000, 16'(319 + i % 2), 0, 110 + i);
+          default: build_frame(MAC_STATION, i % 3, types[i % 2], PROTO_UDP, 16'(319 + i % 2), 16'd9000, 0, 130 + i);
+        endcase
+        send(1'b1, ROW_PTP, 1'b0, 0);
+      end
+      build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_TCP, 16'(9100 + level), 16'd443, 0, 96);
+      send(1'b1, 1, 1'b0, 0);
+      frame_flow--;
+      build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_TCP, 16'(9100 + level), 16'd443, 0, 96);
+      send(1'b1, 1, 1'b0, 0);
+      build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_TCP, 16'(9200 + level), 16'd443, 0, 96);
+      send(1'b0, 1, 1'b0, 0);
+      build_frame(MAC_PTP, 2, TYPE_PTP, 8'd0, 16'd0, 16'd0, 0, 200);
+      send(1'b1, ROW_PTP, 1'b0, 0);
+      drain(4000, 20);
+
+      // Check that PTP took no packet token, so the class holds what the UDP frames left
+      check_register(REG_CLASS_LEVEL, {16'd0, level < 3 ? 16'd0 : 16'd2});
+      check_register(REG_CLASS_LEVEL + 10'd1, 32'd0);
+    end
+    ptp_rows("ptp_pressure");
+  endtask
+
   // Follow the records
   initial begin
     automatic int pc = 0;
@@ -768,7 +1171,9 @@
     if ($value$plusargs("cases=%s", case_dir)) begin
     end
     for (int i = 0; i < RECORDS; i++) vectors[i] = '0;
-    if (test_name != "sweep" && test_name != "expire") $readmemh({case_dir, "/slice_", test_name, ".hex"}, vectors);
+    if (test_name != "sweep" && test_name != "expire" && test_name != "ptp_pressure") begin
+      $readmemh({case_dir, "/slice_", test_name, ".hex"}, vectors);
+    end
     $display("flow_slice_tb: run %s", test_name);
 
     // A run built in the bench leaves an empty record after its own, so the loop below ends at once
@@ -780,6 +1185,10 @@
       sweep_run();
       pc = built;
     end
+    if (test_name == "ptp_pressure") begin
+      ptp_pressure_run();
+      pc = built;
+    end
 
     forever begin
       case (rec_op(pc))
@@ -844,6 +1253,15 @@
       pc++;
     end
 
+    // Follow the PTP vectors with the frames that the bench builds, placed after the last record read
+    if (test_name == "ptp") begin
+      drain(20000, 10);
+      built = pc + 1;
+      ptp_ether_part();
+      ptp_udp_part();
+      ptp_near_part();
+    end
+
     drain(20000, 10);
     $display("checked: %0d verdicts, %0d forwarded beats, %0d register reads", verdicts_checked, beats_checked,
              reads_checked);
--- a/tb/condor_ftu_tb.sv
+++ b/tb/condor_ftu_tb.sv
@@ -1598,6 +1598,272 @@
              back_to_back_waits);
   endtask
 
+  // PTP runs: frames built in the bench, each with its verdict, its fate at the egress and its stats row
+  localparam logic [47:0] MAC_PTP = 48'h011B_1900_0000;
+  localparam logic [47:0] MAC_STATION = 48'h0200_0000_0010;
+  localparam logic [47:0] MAC_PEER_DELAY = 48'h0180_C200_000E;
+  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
+  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
+  localparam logic [15:0] TYPE_PTP = 16'h88F7;
+  localparam logic [7:0] PROTO_TCP = 8'd6;
+  localparam logic [7:0] PROTO_UDP = 8'd17;
+  localparam logic [15:0] SLICE_CLASS_SES = 16'h010C;
+  localparam int ROW_RUNT = 43;
+  localparam int ROW_BAD = 44;
+  localparam int ROW_PTP = 48;
+  localparam int FRAME_BYTES = 2304;
+
+  logic [7:0] frame_bytes [FRAME_BYTES];
+  int frame_length = 0;
+  int frame_l4 = -1;
+  int frame_flow = 0;
+  longint frame_offer [4] = '{0, 0, 0, 0};
+  longint row_count [4][64][4];
+  int port_count [4][5];
+
+  // Write a field of count bytes in network order
+  function automatic void put_field(input int at, input logic [159:0] value, input int count);
+    for (int k = 0; k < count; k++) frame_bytes[at + k] = value[8 * (count - 1 - k) +: 8];
+  endfunction
+
+  // Build a frame in frame_bytes: Ethernet with up to two tags, then IPv4 or IPv6 with a UDP or TCP header, or a
+  // PTP message header for any other EtherType
+  function automatic void build_frame(input logic [47:0] destination, input int tags, input logic [15:0] ethertype,
+                                      input logic [7:0] protocol, input logic [15:0] source_port,
+                                      input logic [15:0] destination_port, input int length);
+    int at = 12;
+    logic [15:0] tpid;
+    frame_flow++;
+    frame_length = length;
+    frame_l4 = -1;
+    for (int b = 0; b < FRAME_BYTES; b++) frame_bytes[b] = 8'(b * 37 + frame_flow * 11 + 5);
+    put_field(0, 160'(destination), 6);
+    put_field(6, {32'h0200_0000, 16'(frame_flow)}, 6);
+
+    // Add the tags, TPID 0x88A8 or 0x8100 by the bits of the flow number
+    for (int t = 0; t < tags; t++) begin
+      tpid = frame_flow[t % 2] ? 16'h88A8 : 16'h8100;
+      put_field(at, {tpid, 16'(100 + t)}, 4);
+      at += 4;
+    end
+    put_field(at, ethertype, 2);
+    at += 2;
+
+    // Add the L3 and L4 headers
+    if (ethertype == TYPE_IPV4) begin
+      put_field(at, {8'h45, 8'h00, 16'(length - at), 16'(frame_flow), 16'h0000, 8'd64, protocol, 16'h0000}, 12);
+      put_field(at + 12, {16'h0A02, 16'(frame_flow), 32'hC0A8_0101}, 8);
+      frame_l4 = at + 20;
+    end else if (ethertype == TYPE_IPV6) begin
+      put_field(at, {32'h6001_2345, 16'(length - at - 40), protocol, 8'd64}, 8);
+      put_field(at + 8, {16'hFD00, 96'd0, 16'(frame_flow)}, 16);
+      put_field(at + 24, {16'hFD00, 96'd0, 16'h0001}, 16);
+      frame_l4 = at + 40;
+    end else begin
+      put_field(at, {8'h00, 8'h02, 16'd44}, 4);
+    end
+    if (frame_l4 >= 0 && protocol == PROTO_UDP) begin
+      put_field(frame_l4, {source_port, destination_port, 16'(length - frame_l4), 16'h0000}, 8);
+      put_field(frame_l4 + 8, {8'h00, 8'h02, 16'd44}, 4);
+    end else if (frame_l4 >= 0 && protocol == PROTO_TCP) begin
+      put_field(frame_l4, {source_port, destination_port, 32'h0102_0304, 32'd0, 8'h50, 8'h10, 16'hFFFF, 32'd0}, 20);
+    end
+  endfunction
+
+  // Queue the built frame on a port gap cycles after the one before, and count it in its stats row and in the
+  // port counter that the egress uses for it
+  function automatic void send(input int port, input logic pass, input int row, input logic bad, input int gap);
+    logic [255:0] data;
+    logic [31:0] keep;
+    int beats = (frame_length + 31) / 32;
+    int header_beat = frame_l4 + 14 > 64 ? 2 : 1;
+    int slot = queue_tail[port] % RING;
+    int valid;
+    logic sent = pass && !bad && beats <= 64;
+    if (header_beat > beats - 1) header_beat = beats - 1;
+    frame_offer[port] += gap;
+    queue_rec[port][slot] = built;
+    queue_offer[port][slot] = frame_offer[port];
+    queue_resume[port][slot] = 0;
+    queue_tail[port]++;
+    vectors[built] = {OP_FRAME, 8'(port), 16'(beats), 32'd0, 16'd0, 8'(header_beat), 6'd0, sent, pass, 256'd0};
+    built++;
+    for (int beat = 0; beat < beats; beat++) begin
+      valid = frame_length - 32 * beat > 32 ? 32 : frame_length - 32 * beat;
+      keep = valid == 32 ? 32'hFFFF_FFFF : (32'd1 << valid) - 32'd1;
+      for (int k = 0; k < 32; k++) data[8*k +: 8] = frame_bytes[32 * beat + k];
+      vectors[built] = {OP_BEAT, 8'(port), 14'd0, bad && beat == beats - 1, beat == beats - 1, 32'd0, keep, data};
+      built++;
+    end
+    row_count[port][row][pass ? 0 : 2] += 1;
+    row_count[port][row][pass ? 1 : 3] += longint'(frame_length);
+    port_count[port][!pass ? 1 : bad ? 2 : beats > 64 ? 3 : 0]++;
+  endfunction
+
+  task automatic ptp_start(input string name);
+    $display("[%0d] %s: reset from the start state", cycle, name);
+    @(posedge clk);
+    apply_reset(3, 40, 1'b0);
+    poll_ready(2000);
+    for (int p = 0; p < 4; p++) begin
+      for (int row = 0; row < 64; row++) row_count[p][row] = '{0, 0, 0, 0};
+      port_count[p] = '{0, 0, 0, 0, 0};
+      frame_offer[p] = cycle + 10;
+    end
+  endtask
+
+  // Let the frames go, then read back every stats row of every slice and the port counters
+  task automatic ptp_counts(input string name);
+    logic [63:0] word;
+    logic [15:0] slice_base;
+    int latest = 0;
+    for (int p = 0; p < 4; p++) if (int'(frame_offer[p] - cycle) > latest) latest = int'(frame_offer[p] - cycle);
+    drain(latest + 8000, 100);
+    $display("[%0d] %s: reading the port counters and all 64 stats rows of each slice over AHB", cycle, name);
+    for (int p = 0; p < 4; p++) begin
+      for (int i = 0; i < 5; i++) begin
+        ahb_read_check(ADDR_PORT_COUNT + 16'(32 * p + 4 * i), port_count[p][i], 32'hFFFF_FFFF, 1'b0);
+      end
+    end
+    for (int s = 0; s < 4; s++) begin
+      slice_base = 16'h1000 * 16'(s + 1);
+      for (int row = 0; row < 64; row++) begin
+        for (int w = 0; w < 8; w++) begin
+          word = row_count[s][row][w / 2];
+          ahb_read_check(slice_base + SLICE_STATS + 16'(32 * row + 4 * w), word[32 * (w % 2) +: 32], 32'hFFFF_FFFF,
+                         1'b0);
+        end
+      end
+      $display("[%0d] %s: slice %0d row 48 pass %0d frames %0d bytes, drop %0d frames %0d bytes", cycle, name, s,
+               row_count[s][ROW_PTP][0], row_count[s][ROW_PTP][1], row_count[s][ROW_PTP][2], row_count[s][ROW_PTP][3]);
+    end
+  endtask
+
+  // Force a pressure level and read it back from PRESSURE
+  task automatic force_level(input int level);
+    ahb_write_check(ADDR_PRS_FORCE, 32'(4 + level), 1'b0);
+    ahb_read_check(ADDR_PRESSURE, 32'(level), 32'h3, 1'b0);
+    repeat (8) @(posedge clk);
+  endtask
+
+  // Every kind of PTP frame and its near misses on all four ports, with no tokens, then the counts over AHB
+  task automatic ptp_stats_run();
+    logic [15:0] types [2] = '{TYPE_IPV4, TYPE_IPV6};
+    logic [15:0] ptp_port;
+    ptp_start("ptp_stats");
+    force_level(0);
+    for (int p = 0; p < 4; p++) begin
+      $display("[%0d] ptp_stats: port %0d gets %0d PTP frames, near misses, a runt, a bad and an oversize frame",
+               cycle, p, 25 + p);
+
+      // PTP over Ethernet, no, one and two tags
+      for (int i = 0; i < 6 + p; i++) begin
+        build_frame(MAC_PTP, i % 3, TYPE_PTP, 8'd0, 16'd0, 16'd0, 60 + 17 * i + p);
+        send(p, 1'b1, ROW_PTP, 1'b0, i % 2 ? 0 : 6);
+      end
+
+      // Peer delay to a link-local address is PTP all the same
+      build_frame(MAC_PEER_DELAY, p % 3, TYPE_PTP, 8'd0, 16'd0, 16'd0, 68);
+      send(p, 1'b1, ROW_PTP, 1'b0, 6);
+
+      // PTP over UDP, both versions, destination and source port
+      for (int i = 0; i < 16; i++) begin
+        ptp_port = i % 2 ? 16'd320 : 16'd319;
+        if (i % 4 < 2) build_frame(MAC_PTP, i % 3, types[i / 8], PROTO_UDP, 16'(40000 + i), ptp_port, 90 + 9 * i);
+        else build_frame(MAC_STATION, i % 3, types[i / 8], PROTO_UDP, ptp_port, 16'(50000 + i), 90 + 9 * i);
+        send(p, 1'b1, ROW_PTP, 1'b0, i % 3 ? 0 : 8);
+      end
+
+      // Near misses, dropped in class 0 for want of tokens
+      build_frame(MAC_STATION, p % 3, TYPE_IPV4, PROTO_UDP, 16'd5000, 16'd318, 96);
+      send(p, 1'b0, 0, 1'b0, 4);
+      build_frame(MAC_STATION, p % 3, TYPE_IPV6, PROTO_UDP, 16'd321, 16'd5000, 96);
+      send(p, 1'b0, 0, 1'b0, 4);
+      build_frame(MAC_PTP, p % 3, TYPE_PTP ^ 16'h0001, 8'd0, 16'd0, 16'd0, 96);
+      send(p, 1'b0, 0, 1'b0, 4);
+      build_frame(MAC_STATION, p % 3, types[p % 2], PROTO_TCP, 16'd5001, 16'd319, 96);
+      send(p, 1'b0, 0, 1'b0, 4);
+
+      // A runt is dropped. A bad PTP frame and one of 2,049 bytes or more pass, but the egress discards them,
+      // while one of 2,048 bytes is sent.
+      build_frame(MAC_PTP, 0, TYPE_PTP, 8'd0, 16'd0, 16'd0, 24 + p);
+      send(p, 1'b0, ROW_RUNT, 1'b0, 4);
+      build_frame(MAC_PTP, 1, TYPE_PTP, 8'd0, 16'd0, 16'd0, 150);
+      send(p, 1'b1, ROW_BAD, 1'b1, 4);
+      build_frame(MAC_STATION, 2, TYPE_IPV4, PROTO_UDP, 16'd320, 16'd6000, 2049 + p);
+      send(p, 1'b1, ROW_PTP, 1'b0, 4);
+      build_frame(MAC_STATION, 2, TYPE_IPV6, PROTO_UDP, 16'd6001, 16'd319, 2048);
+      send(p, 1'b1, ROW_PTP, 1'b0, 4);
+    end
+    ptp_counts("ptp_stats");
+  endtask
+
+  // PTP whole on emu_ at every forced pressure level, beside UDP of a two-token class and TCP sessions
+  task automatic ptp_pressure_run();
+    logic [15:0] types [2] = '{TYPE_IPV4, TYPE_IPV6};
+    logic [15:0] slice_base;
+    int plain_passed;
+    int latest;
+    ptp_start("ptp_pressure");
+
+    // Class 0 (UDP by default) gets two packet tokens, class 1 (TCP) one session token, neither refills
+    for (int s = 0; s < 4; s++) begin
+      slice_base = 16'h1000 * 16'(s + 1);
+      ahb_write_check(slice_base + SLICE_CLASS_RULE0 + 16'h0010, {16'd0, PROTO_TCP, 8'h03}, 1'b0);
+      ahb_write_check(slice_base + SLICE_CLASS_PKT, 32'd2, 1'b0);
+      ahb_write_check(slice_base + SLICE_CLASS_SES + 16'h0010, 32'd1, 1'b0);
+    end
+    for (int level = 0; level < 4; level++) begin
+      drain(8000, 20);
+      $display("[%0d] ptp_pressure: level %0d forced, four ports send PTP between thinned UDP and TCP sessions", cycle,
+               level);
+      force_level(level);
+      for (int s = 0; s < 4; s++) ahb_write_check(16'h1000 * 16'(s + 1) + SLICE_COMMIT, 32'd1, 1'b0);
+      for (int p = 0; p < 4; p++) begin
+        frame_offer[p] = cycle + 10;
+        plain_passed = 0;
+        for (int i = 0; i < 6; i++) begin
+          build_frame(MAC_STATION, i % 3, types[(i + p) % 2], PROTO_UDP, 16'(8000 + 16 * level + i), 16'd4000,
+                      96 + 32 * i + p);
+          send(p, level < 3 && plain_passed < 2, 0, 1'b0, 0);
+          if (level < 3 && plain_passed < 2) plain_passed++;
+          case ((i + p) % 3)
+            0: build_frame(MAC_PTP, i % 3, TYPE_PTP, 8'd0, 16'd0, 16'd0, 90 + 40 * i);
+            1: build_frame(MAC_PTP, i % 3, types[i % 2], PROTO_UDP, 16'd9000, 16'(319 + i % 2), 110 + 40 * i);
+            default: build_frame(MAC_STATION, i % 3, types[i % 2], PROTO_UDP, 16'(319 + i % 2), 16'd9000,
+                                 130 + 40 * i);
+          endcase
+          send(p, 1'b1, ROW_PTP, 1'b0, 0);
+        end
+        build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_TCP, 16'(9100 + level), 16'd443, 96);
+        send(p, 1'b1, 1, 1'b0, 0);
+        frame_flow--;
+        build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_TCP, 16'(9100 + level), 16'd443, 160);
+        send(p, 1'b1, 1, 1'b0, 0);
+        build_frame(MAC_STATION, 0, TYPE_IPV4, PROTO_TCP, 16'(9200 + level), 16'd443, 96);
+        send(p, 1'b0, 1, 1'b0, 0);
+        build_frame(MAC_PTP, 2, TYPE_PTP, 8'd0, 16'd0, 16'd0, 640);
+        send(p, 1'b1, ROW_PTP, 1'b0, 0);
+      end
+      latest = 0;
+      for (int p = 0; p < 4; p++) if (int'(frame_offer[p] - cycle) > latest) latest = int'(frame_offer[p] - cycle);
+      drain(latest + 8000, 100);
+
+      // Check that PTP took no packet token, so each class 0 holds what its UDP frames left
+      for (int s = 0; s < 4; s++) begin
+        slice_base = 16'h1000 * 16'(s + 1);
+        ahb_read_check(slice_base + SLICE_CLASS_LEVEL, level < 3 ? 32'd0 : 32'd2, 32'hFFFF_FFFF, 1'b0);
+        ahb_read_check(slice_base + SLICE_CLASS_LEVEL + 16'd4, 32'd0, 32'hFFFF_FFFF, 1'b0);
+      end
+    end
+    ptp_counts("ptp_pressure");
+  endtask
+
+  // Runs whose PTP frames the bench builds itself
+  function automatic logic ptp_bench_run(input string name);
+    return name == "ptp_stats" || name == "ptp_pressure";
+  endfunction
+
   // Follow the records
   initial begin
     automatic int pc = 0;
@@ -1615,7 +1881,9 @@
     if ($value$plusargs("cases=%s", case_dir)) begin
     end
     for (int i = 0; i < RECORDS; i++) vectors[i] = '0;
-    if (test_name != "egress_room" && test_name != "expire") $readmemh({case_dir, "/top_", test_name, ".hex"}, vectors);
+    if (test_name != "egress_room" && test_name != "expire" && !ptp_bench_run(test_name)) begin
+      $readmemh({case_dir, "/top_", test_name, ".hex"}, vectors);
+    end
     $display("condor_ftu_tb: run %s", test_name);
 
     // A run built in the bench leaves an empty record after its own, so the loop below ends at once
@@ -1627,6 +1895,13 @@
       egress_room();
       pc = built;
     end
+    if (ptp_bench_run(test_name)) begin
+      case (test_name)
+        "ptp_stats": ptp_stats_run();
+        default: ptp_pressure_run();
+      endcase
+      pc = built;
+    end
 
     // The register run also holds ahb_hrdata to zero outside the last cycle of each read, and reports the first miss
     check_hrdata = test_name == "regs";
