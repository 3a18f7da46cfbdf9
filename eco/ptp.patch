--- a/rtl/ctrl_match.sv
+++ b/rtl/ctrl_match.sv
@@ -10,12 +10,22 @@
   input  logic        tcp_fin,
   input  logic        tcp_syn,
   input  logic        tcp_rst,
+  input  logic        ptp_udp,
   output logic [3:0]  control
 );
 
-  // Take the first kind that matches, in priority order
+  // Match PTP by EtherType, or by UDP port 319 or 320 on either side, which
+  // the parser registers as one flag at E2 (ptp_udp)
+  logic ptp;
+
+  assign ptp = (ethertype == 16'h88F7) | ptp_udp;
+
+  // Take the first kind that matches, in priority order. PTP comes first
+  // because gPTP frames go to 01:80:C2:00:00:0E, which is link-local.
   always_comb begin
-    if (ethertype == 16'h0806)
+    if (ptp)
+      control = CONTROL_PTP;
+    else if (ethertype == 16'h0806)
       control = CONTROL_ARP;
     else if (ethertype == 16'h8808)
       control = CONTROL_MAC_CONTROL;
--- a/rtl/flow_classifier.sv
+++ b/rtl/flow_classifier.sv
@@ -17,6 +17,7 @@
   input  logic                     parsed_rst,
   input  logic [15:0]              lo_port,
   input  logic [15:0]              hi_port,
+  input  logic                     parsed_ptp_udp,
 
   // Active class rules
   input  logic [32*NUM_CLASSES-1:0] class_rule0,
@@ -50,6 +51,7 @@
     .tcp_fin    (parsed_fin),
     .tcp_syn    (parsed_syn),
     .tcp_rst    (parsed_rst),
+    .ptp_udp    (parsed_ptp_udp),
     .control    (control)
   );
 
--- a/rtl/flow_slice.sv
+++ b/rtl/flow_slice.sv
@@ -126,6 +126,7 @@
   logic [127:0] hi_address;
   logic [15:0]  lo_port;
   logic [15:0]  hi_port;
+  logic         parsed_ptp_udp;
 
   // Classification
   logic [4:0]   frame_class;
@@ -243,7 +244,8 @@
     .lo_address        (lo_address),
     .hi_address        (hi_address),
     .lo_port           (lo_port),
-    .hi_port           (hi_port)
+    .hi_port           (hi_port),
+    .parsed_ptp_udp    (parsed_ptp_udp)
   );
 
   flow_classifier #(
@@ -262,6 +264,7 @@
     .parsed_rst        (parsed_rst),
     .lo_port           (lo_port),
     .hi_port           (hi_port),
+    .parsed_ptp_udp    (parsed_ptp_udp),
     .class_rule0       (class_rule0),
     .class_rule1       (class_rule1),
     .default_class     (default_class),
--- a/rtl/ftu_pkg.sv
+++ b/rtl/ftu_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [3:0] CONTROL_TCP_RST = 4'd8;
   localparam logic [3:0] CONTROL_TCP_FIN = 4'd9;
   localparam logic [3:0] CONTROL_TCP_SYN = 4'd10;
+  localparam logic [3:0] CONTROL_PTP = 4'd11;
 
   // Stats rows
   localparam logic [5:0] ROW_ARP = 6'd32;
@@ -42,6 +43,7 @@
   localparam logic [5:0] ROW_REFUSED = 6'd42;
   localparam logic [5:0] ROW_RUNT = 6'd43;
   localparam logic [5:0] ROW_BAD = 6'd44;
+  localparam logic [5:0] ROW_PTP = 6'd48;
 
   // Slice register word addresses
   localparam logic [9:0] REG_INFO = 10'h000;
@@ -75,6 +77,7 @@
       CONTROL_ICMPV6: row = ROW_ICMPV6;
       CONTROL_TCP_RST: row = ROW_TCP_RST;
       CONTROL_TCP_FIN: row = ROW_TCP_FIN;
+      CONTROL_PTP: row = ROW_PTP;
       default: row = ROW_TCP_SYN;
     endcase
     return row;
--- a/rtl/hdr_parser.sv
+++ b/rtl/hdr_parser.sv
@@ -31,7 +31,8 @@
   output logic [127:0] lo_address,
   output logic [127:0] hi_address,
   output logic [15:0]  lo_port,
-  output logic [15:0]  hi_port
+  output logic [15:0]  hi_port,
+  output logic         parsed_ptp_udp
 );
 
   // L4 header positions 14 + 4k for k = 5 to 17 (bytes 34 to 82)
@@ -282,6 +283,16 @@
     field_destination_port <= destination_port;
   end
 
+  // PTP over UDP: port 319 or 320 on either side. The protocol reads zero for
+  // every frame but IPv4 and IPv6, so the compare needs no L3 check. It reads
+  // the E1 fields beside the pair ordering, so that the control match at E2
+  // sees one flag.
+  logic field_ptp_udp;
+
+  assign field_ptp_udp = (field_protocol == 8'd17)
+                       & ((field_source_port == 16'd319) | (field_source_port == 16'd320)
+                          | (field_destination_port == 16'd319) | (field_destination_port == 16'd320));
+
   // Order the pairs canonically, lower address and port first
   assign swap = {field_source_address, field_source_port} > {field_destination_address, field_destination_port};
 
@@ -300,6 +311,7 @@
       parsed_fin <= 1'b0;
       parsed_syn <= 1'b0;
       parsed_rst <= 1'b0;
+      parsed_ptp_udp <= 1'b0;
     end else begin
       parsed_valid <= field_valid;
       parsed_runt <= field_runt;
@@ -313,6 +325,7 @@
       parsed_fin <= field_flags[0];
       parsed_syn <= field_flags[1];
       parsed_rst <= field_flags[2];
+      parsed_ptp_udp <= field_ptp_udp;
     end
   end
 
