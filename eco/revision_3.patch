diff --git a/rtl/core_regs.v b/rtl/core_regs.v
--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -27,7 +27,7 @@
 );
 
     localparam [23:0] IDENTITY = 24'h4F5200;
-    localparam [7:0] REVISION = 8'h01;
+    localparam [7:0] REVISION = 8'h03;
     localparam [31:0] LANE_COUNT = LANES;
 
     localparam [2:0] DRAIN = 3'd0;
@@ -95,6 +95,7 @@
     reg        writable;
     reg [31:0] register_value;
     wire [7:0] revision;
+    reg        clear_on_read;
 
     // revision ties
     // Each bit of the revision comes from a tie cell of its own, which the layout
@@ -127,10 +128,9 @@
                 writable = 1'b0;
                 register_value = {IDENTITY, revision};
             end
-            4'd1: begin
-                writable = 1'b0;
-                register_value = LANE_COUNT;
-            end
+            // CONFIG: LANES in bits 2:0, read-only; CLEAR_ON_READ in bit 8,
+            // writable from revision 3
+            4'd1: register_value = LANE_COUNT | {23'd0, clear_on_read, 8'd0};
             4'd2: register_value = det_floor;
             4'd4: register_value = {16'd0, count_crossing};
             4'd5: register_value = {16'd0, count_unpaired};
@@ -146,12 +146,14 @@
     wire table_hit;
     wire access_error;
     wire register_write;
+    wire register_read;
 
     assign register_hit = register_space & known;
     assign table_hit = table_space & lane_present;
     assign access_error = ~aligned | ~(register_hit | table_hit) | (register_hit & copy_write & ~writable);
     assign start = (state == DECODE);
     assign register_write = start & register_hit & aligned & copy_write & writable;
+    assign register_read = start & register_hit & aligned & ~copy_write;
 
     // handshake and access
     reg [31:0] lane_read_data;
@@ -253,6 +255,21 @@
             det_floor <= copy_write_data;
     end
 
+    // clear on read
+    // A CONFIG write sets CLEAR_ON_READ from bit 8 of its data and ignores the
+    // other bits. With the bit at 1, a counter read clears the counter at the
+    // edge at which the read data is taken, which is the edge that leaves DECODE.
+    wire        read_clear;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            clear_on_read <= 1'b0;
+        else if (register_write & (copy_address[5:2] == 4'd1))
+            clear_on_read <= copy_write_data[8];
+    end
+
+    assign read_clear = rst_n & register_read & clear_on_read;
+
     // event counters, behind one register stage
     reg [10:0] event_stage;
 
@@ -267,6 +284,7 @@
         .clk   (clk),
         .rst_n (rst_n),
         .clear (register_write & (copy_address[5:2] == 4'd4)),
+        .read_clear(read_clear & (copy_address[5:2] == 4'd4)),
         .amount(event_stage[0]),
         .count (count_crossing)
     );
@@ -275,6 +293,7 @@
         .clk   (clk),
         .rst_n (rst_n),
         .clear (register_write & (copy_address[5:2] == 4'd5)),
+        .read_clear(read_clear & (copy_address[5:2] == 4'd5)),
         .amount(event_stage[2:1]),
         .count (count_unpaired)
     );
@@ -283,6 +302,7 @@
         .clk   (clk),
         .rst_n (rst_n),
         .clear (register_write & (copy_address[5:2] == 4'd6)),
+        .read_clear(read_clear & (copy_address[5:2] == 4'd6)),
         .amount(event_stage[3]),
         .count (count_dropped)
     );
@@ -291,6 +311,7 @@
         .clk   (clk),
         .rst_n (rst_n),
         .clear (register_write & (copy_address[5:2] == 4'd7)),
+        .read_clear(read_clear & (copy_address[5:2] == 4'd7)),
         .amount(event_stage[5:4]),
         .count (count_format)
     );
@@ -299,6 +320,7 @@
         .clk   (clk),
         .rst_n (rst_n),
         .clear (register_write & (copy_address[5:2] == 4'd8)),
+        .read_clear(read_clear & (copy_address[5:2] == 4'd8)),
         .amount(event_stage[9:6]),
         .count (count_overflow)
     );
@@ -307,6 +329,7 @@
         .clk   (clk),
         .rst_n (rst_n),
         .clear (register_write & (copy_address[5:2] == 4'd9)),
+        .read_clear(read_clear & (copy_address[5:2] == 4'd9)),
         .amount(event_stage[10]),
         .count (count_degenerate)
     );
diff --git a/rtl/event_counter.v b/rtl/event_counter.v
--- a/rtl/event_counter.v
+++ b/rtl/event_counter.v
@@ -4,6 +4,7 @@
     input  wire             clk,
     input  wire             rst_n,
     input  wire             clear,
+    input  wire             read_clear,
     input  wire [WIDTH-1:0] amount,
     output reg  [15:0]      count
 );
@@ -12,10 +13,13 @@
 
     assign sum = {1'b0, count} + {{17-WIDTH{1'b0}}, amount};
 
-    // an event in the cycle of a clear is dropped
+    // an event in the cycle of a write's clear is dropped; an event in the
+    // cycle of a read's clear is the first one counted after it
     always @(posedge clk) begin
         if (!rst_n || clear)
             count <= 16'd0;
+        else if (read_clear)
+            count <= {{16-WIDTH{1'b0}}, amount};
         else if (sum[16])
             count <= 16'hffff;
         else
diff --git a/tb/overlap_refit_checks.sv b/tb/overlap_refit_checks.sv
--- a/tb/overlap_refit_checks.sv
+++ b/tb/overlap_refit_checks.sv
@@ -29,6 +29,61 @@
     .depth        (bench.dut.u_stub_b.DEPTH)
   );
 
+  // counter clears, with the events that meet them
+  counter_clear_check #(.WIDTH(1)) check_crossing (
+    .clk       (bench.dut.u_regs.u_crossing.clk),
+    .rst_n     (bench.dut.u_regs.u_crossing.rst_n),
+    .clear     (bench.dut.u_regs.u_crossing.clear),
+    .read_clear(bench.dut.u_regs.u_crossing.read_clear),
+    .amount    (bench.dut.u_regs.u_crossing.amount),
+    .count     (bench.dut.u_regs.u_crossing.count)
+  );
+
+  counter_clear_check #(.WIDTH(2)) check_unpaired (
+    .clk       (bench.dut.u_regs.u_unpaired.clk),
+    .rst_n     (bench.dut.u_regs.u_unpaired.rst_n),
+    .clear     (bench.dut.u_regs.u_unpaired.clear),
+    .read_clear(bench.dut.u_regs.u_unpaired.read_clear),
+    .amount    (bench.dut.u_regs.u_unpaired.amount),
+    .count     (bench.dut.u_regs.u_unpaired.count)
+  );
+
+  counter_clear_check #(.WIDTH(1)) check_dropped (
+    .clk       (bench.dut.u_regs.u_dropped.clk),
+    .rst_n     (bench.dut.u_regs.u_dropped.rst_n),
+    .clear     (bench.dut.u_regs.u_dropped.clear),
+    .read_clear(bench.dut.u_regs.u_dropped.read_clear),
+    .amount    (bench.dut.u_regs.u_dropped.amount),
+    .count     (bench.dut.u_regs.u_dropped.count)
+  );
+
+  counter_clear_check #(.WIDTH(2)) check_format (
+    .clk       (bench.dut.u_regs.u_format.clk),
+    .rst_n     (bench.dut.u_regs.u_format.rst_n),
+    .clear     (bench.dut.u_regs.u_format.clear),
+    .read_clear(bench.dut.u_regs.u_format.read_clear),
+    .amount    (bench.dut.u_regs.u_format.amount),
+    .count     (bench.dut.u_regs.u_format.count)
+  );
+
+  counter_clear_check #(.WIDTH(4)) check_overflow (
+    .clk       (bench.dut.u_regs.u_overflow.clk),
+    .rst_n     (bench.dut.u_regs.u_overflow.rst_n),
+    .clear     (bench.dut.u_regs.u_overflow.clear),
+    .read_clear(bench.dut.u_regs.u_overflow.read_clear),
+    .amount    (bench.dut.u_regs.u_overflow.amount),
+    .count     (bench.dut.u_regs.u_overflow.count)
+  );
+
+  counter_clear_check #(.WIDTH(1)) check_degenerate (
+    .clk       (bench.dut.u_regs.u_degenerate.clk),
+    .rst_n     (bench.dut.u_regs.u_degenerate.rst_n),
+    .clear     (bench.dut.u_regs.u_degenerate.clear),
+    .read_clear(bench.dut.u_regs.u_degenerate.read_clear),
+    .amount    (bench.dut.u_regs.u_degenerate.amount),
+    .count     (bench.dut.u_regs.u_degenerate.count)
+  );
+
   // resets that fall while the core holds a table write waiting for its lane
   localparam logic [2:0] TABLE_STATE = 3'd3;
   int waiting_at_apb_reset = 0;
@@ -40,6 +95,12 @@
   always @(negedge bench.core_rst_n)
     if (bench.dut.u_regs.state === TABLE_STATE && bench.dut.u_regs.table_write === 1'b1) waiting_at_core_reset++;
 
+  // The bench sees a clearing read lost to an APB reset only by the count that it leaves, so the clear is shown here.
+  always @(posedge bench.dut.u_regs.clk)
+    if (bench.presetn === 1'b0 && bench.dut.u_regs.read_clear === 1'b1)
+      $display("read of %h cleared a count of %0d while presetn was low, at %0.3f ns", bench.dut.u_regs.copy_address,
+               bench.dut.u_regs.register_value[15:0], $realtime);
+
   final begin
     $display("table writes waiting for their lane when presetn fell: %0d", waiting_at_apb_reset);
     $display("table writes waiting for their lane when core_rst_n fell: %0d", waiting_at_core_reset);
@@ -76,3 +137,35 @@
   final $display("write queue %m: %0d writes waited behind another", waited);
 
 endmodule
+
+module counter_clear_check #(
+  parameter WIDTH = 1
+) (
+  input logic             clk,
+  input logic             rst_n,
+  input logic             clear,
+  input logic             read_clear,
+  input logic [WIDTH-1:0] amount,
+  input logic [15:0]      count
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  int met = 0;
+
+  read_clear_restarts: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                        read_clear && !clear |=> count == 16'($past(amount)))
+    else $error("counter %m: a read's clear did not restart the count from the event at its edge");
+
+  write_clear_drops: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) clear |=> count == 16'd0)
+    else $error("counter %m: a write's clear kept a count");
+
+  always @(posedge clk)
+    if (rst_n === 1'b1 && read_clear === 1'b1 && clear !== 1'b1 && amount != 0) begin
+      met++;
+      $display("counter %m: a read's clear met an event of %0d at %0.3f ns", amount, $realtime);
+    end
+
+  final $display("counter %m: %0d read clears met an event", met);
+
+endmodule
diff --git a/tb/overlap_refit_tb.sv b/tb/overlap_refit_tb.sv
--- a/tb/overlap_refit_tb.sv
+++ b/tb/overlap_refit_tb.sv
@@ -9,7 +9,7 @@
   localparam logic [15:0] CONFIG_ADDRESS    = 16'h0004;
   localparam logic [15:0] DET_FLOOR_ADDRESS = 16'h0008;
   localparam logic [15:0] COUNTER_ADDRESS   = 16'h0010;
-  localparam logic [31:0] ID_VALUE          = 32'h4F52_0001;
+  localparam logic [31:0] ID_VALUE          = 32'h4F52_0003;
   localparam real         PCLK_PERIOD       = 10.0;
   localparam real         PCLK_FIRST_RISE   = 8.3;
   localparam real         EDGE_MARGIN       = 0.3;
@@ -1427,7 +1427,7 @@
       apb_write(finder_traffic::table_address(WEIGHT, lane, 7), traffic.random64(), 1);
     end
     apb_write(ID_ADDRESS, 32'h1234_5678, 1);
-    apb_write(CONFIG_ADDRESS, 32'h7, 1);
+    apb_write(CONFIG_ADDRESS, 32'h7, 0);
 
     // none of them had an effect
     apb_expect(ID_ADDRESS, ID_VALUE);
@@ -1990,10 +1990,576 @@
     check_counters("empty crossings");
   endtask
 
+  // clear on read
+  localparam logic [31:0] CLEAR_ON_READ = 32'h0000_0100;
+
+  string counter_names [6] = '{"CROSSINGS", "UNPAIRED", "DROPPED", "FORMAT", "OVERFLOW", "DEGENERATE"};
+  bit    clear_on_read = 0;
+
+  // events that a sweep moves against an access, and the counter each one goes to
+  int    event_counter [7] = '{FORMAT, FORMAT, CROSSINGS, UNPAIRED, DROPPED, OVERFLOW, DEGENERATE};
+  string event_names [7] = '{"one format error", "two format errors", "a crossing", "two discarded frames",
+                             "a dropped crossing", "an overflowing crossing", "a degenerate merge"};
+  // The windows hold the offset whose event meets the clear edge, which is 0, or -28 for a degenerate merge because
+  // its refit ends 28 cycles after the crossing.
+  int    sweep_first [7] = '{-3, -3, -3, -3, -3, -3, -31};
+  int    sweep_last [7] = '{2, 2, 2, 2, 2, 2, -26};
+  int    read_edge [7];
+
+  function automatic int event_amount(int kind);
+    if (kind == 1 || kind == 3) return 2;
+    if (kind == 5) return 8 - 2 * lanes;
+    return 1;
+  endfunction
+
+  function automatic logic [15:0] counter_address(int which);
+    return COUNTER_ADDRESS + 16'(4 * which);
+  endfunction
+
+  function automatic logic [31:0] config_value();
+    return 32'(lanes) | (clear_on_read ? CLEAR_ON_READ : 32'd0);
+  endfunction
+
+  task automatic write_config(logic [31:0] value);
+    apb_write(CONFIG_ADDRESS, value, 0);
+    clear_on_read = value[8];
+    apb_expect(CONFIG_ADDRESS, config_value());
+  endtask
+
+  // every counter against the model while no event is on its way
+  task automatic read_counters(string where);
+    logic [31:0] value;
+    for (int i = 0; i < 6; i++) begin
+      apb_read(counter_address(i), value, 0);
+      if (value !== model.counters[i])
+        fail($sformatf("%s: %s reads %0d, model %0d", where, counter_names[i], value, model.counters[i]));
+      if (clear_on_read) model.clear_counter(i);
+    end
+  endtask
+
+  // each counter read twice in a row, so that a read that clears another counter shows too
+  task automatic read_each_twice(string where);
+    logic [31:0] value;
+    for (int i = 0; i < 6; i++) begin
+      for (int pass = 0; pass < 2; pass++) begin
+        apb_read(counter_address(i), value, 0);
+        if (value !== model.counters[i])
+          fail($sformatf("%s: read %0d of %s gave %0d, model %0d", where, pass + 1, counter_names[i], value,
+                         model.counters[i]));
+        if (clear_on_read) model.clear_counter(i);
+      end
+    end
+  endtask
+
+  task automatic clear_counter(int which);
+    apb_write(counter_address(which), traffic.random64(), 0);
+    model.clear_counter(which);
+  endtask
+
+  // crossings that move every counter
+  function automatic void mixed_traffic(int crossings);
+    for (int k = 0; k < crossings; k++) begin
+      int bx = traffic.next_bx();
+      int base = finder_traffic::max2(traffic.first_free_both() + 12, traffic.last_reference + 22);
+      case (k % 6)
+        0: begin
+          traffic.plain_frames(traffic.pick(1, 4));
+          traffic.send_crossing(bx, traffic.pick(-21, 21), traffic.pick(0, 8), RANDOM_LAYOUT);
+        end
+        1: begin
+          traffic.plain_frames(2);
+          traffic.add_word(traffic.pick(0, 1), traffic.reserved_word());
+          traffic.send_crossing(bx, traffic.pick(-10, 10), 0, RANDOM_LAYOUT);
+        end
+        2: begin
+          traffic.overflow_frames(traffic.pick(0, 3));
+          traffic.send_crossing(bx, traffic.pick(-15, 15), 0, RANDOM_LAYOUT);
+        end
+        3: begin
+          void'(traffic.degenerate_frames(0));
+          traffic.send_crossing(bx, traffic.pick(-3, 3), traffic.pick(0, 8), RANDOM_LAYOUT);
+        end
+        4: begin
+          traffic.plain_frames(1);
+          traffic.send_at(bx, bx ^ 12'h800, base, base, LATE_LAYOUT);
+        end
+        default: begin
+          traffic.plain_frames(1);
+          traffic.send_at(bx, bx, base, base, LATE_LAYOUT);
+          bx = traffic.next_bx();
+          traffic.plain_frames(1);
+          traffic.send_at(bx, bx, base + 12, base + 12, LATE_LAYOUT);
+        end
+      endcase
+    end
+  endfunction
+
+  // traffic whose event the model counts at the given input slot
+  function automatic void place_event(int kind, int slot);
+    int bx = traffic.next_bx();
+    case (kind)
+      0: traffic.put_slot(0, slot, {1'b1, traffic.reserved_word()});
+      1: begin
+        traffic.put_slot(0, slot, {1'b1, traffic.reserved_word()});
+        traffic.put_slot(1, slot, {1'b1, traffic.reserved_word()});
+      end
+      2: begin
+        traffic.plain_frames(1);
+        traffic.send_at(bx, bx, slot, slot, LATE_LAYOUT);
+      end
+      3: begin
+        traffic.plain_frames(1);
+        traffic.send_at(bx, bx ^ 12'h800, slot, slot, LATE_LAYOUT);
+      end
+      4: begin
+        traffic.plain_frames(1);
+        traffic.send_at(bx, bx, slot - 12, slot - 12, LATE_LAYOUT);
+        bx = traffic.next_bx();
+        traffic.plain_frames(1);
+        traffic.send_at(bx, bx, slot, slot, LATE_LAYOUT);
+      end
+      5: begin
+        traffic.overflow_frames(traffic.pick(0, 3));
+        traffic.send_at(bx, bx, slot, slot, LATE_LAYOUT);
+      end
+      default: begin
+        void'(traffic.degenerate_frames(0));
+        traffic.send_at(bx, bx, slot, slot, LATE_LAYOUT);
+      end
+    endcase
+  endfunction
+
+  // A pclk edge a quarter period of clk_core before a rising edge, late enough that traffic can still be placed
+  // from lead slots after the slot sampled at that rising edge, which is returned in slot.
+  function automatic int timed_setup_edge(int lead, output int slot);
+    int edge_number = pclk_edge + 3;
+    forever begin
+      edge_number = pclk_edge_at_core_phase(edge_number, core_period / 4);
+      slot = int'($floor(pclk_edge_time(edge_number) / core_period + 0.5)) - 1;
+      if (slot + lead >= traffic.first_free_both()) return edge_number;
+      edge_number++;
+    end
+  endfunction
+
+  // One event a trial, each one input slot later, against a counter access whose setup edge keeps one phase to
+  // clk_core, so that the access clears at one fixed offset. A read misses the event from that offset on, and a
+  // write drops the event there and counts the next.
+  task automatic sweep(int kind, bit write, output int edge_offset);
+    int    which = event_counter[kind];
+    int    expected = event_amount(kind);
+    int    edge_slot = 0;
+    int    edge_value = 0;
+    real   edge_setup = 0;
+    string seen = "";
+    string label = $sformatf("%s sweep, %s, CLEAR_ON_READ %0d", write ? "write" : "read", event_names[kind],
+                             clear_on_read);
+
+    edge_offset = 1 << 30;
+    wait_idle(10);
+    clear_counter(which);
+    for (int offset = sweep_first[kind]; offset <= sweep_last[kind]; offset++) begin
+      int          setup_edge;
+      int          slot;
+      int          counted_before;
+      int          ticket;
+      logic [31:0] taken;
+      logic [31:0] after;
+      bit          missed;
+
+      wait_idle(10);
+      setup_edge = timed_setup_edge(sweep_first[kind] - 32, slot);
+      place_event(kind, slot + offset);
+      counted_before = model.totals[which];
+      apb_post_at(setup_edge, counter_address(which), write, traffic.random64(), ticket);
+      wait (apb_completed > ticket);
+      if (apb_result_error[ticket]) fail($sformatf("%s: PSLVERR at offset %0d", label, offset));
+      taken = apb_result_data[ticket];
+      wait_idle(10);
+      apb_read(counter_address(which), after, 0);
+      if (model.totals[which] - counted_before != expected || model.count_edge[which] != slot + offset)
+        fail($sformatf("bench: %s: the model counted %0d at input slot %0d, planned %0d at %0d", label,
+                       model.totals[which] - counted_before, model.count_edge[which], expected, slot + offset));
+
+      if (write) begin
+        missed = after === 0;
+        if (!missed && after !== expected)
+          fail($sformatf("%s: offset %0d reads %0d after the write", label, offset, after));
+        if (!missed && edge_offset == 1 << 30) edge_offset = offset - 1;
+        if (missed && edge_offset != 1 << 30)
+          fail($sformatf("%s: offset %0d dropped after a later one counted", label, offset));
+        seen = {seen, $sformatf(" %0d", after)};
+      end else begin
+        missed = taken === 0;
+        if (!missed && taken !== expected) fail($sformatf("%s: offset %0d read %0d", label, offset, taken));
+        if (clear_on_read ? taken + after !== expected : after !== expected)
+          fail($sformatf("%s: offset %0d read %0d and then %0d, of %0d events", label, offset, taken, after, expected));
+        if (missed && edge_offset == 1 << 30) begin
+          edge_offset = offset;
+          edge_slot = slot + offset;
+          edge_value = after;
+          edge_setup = pclk_edge_time(setup_edge);
+        end
+        if (!missed && edge_offset != 1 << 30)
+          fail($sformatf("%s: offset %0d read after a later one missed", label, offset));
+        seen = {seen, $sformatf(" %0d/%0d", taken, after)};
+      end
+      if (!clear_on_read || write) apb_write(counter_address(which), traffic.random64(), 0);
+      model.clear_counter(which);
+    end
+
+    $display("%s: offsets %0d to %0d gave%s", label, sweep_first[kind], sweep_last[kind], seen);
+    // Later steps time their reads by the offset found, so a sweep that misses gives them the nominal one.
+    if (edge_offset <= sweep_first[kind] - (write ? 1 : 0) || edge_offset >= sweep_last[kind] + (write ? 0 : 1)) begin
+      fail($sformatf("bench: %s did not reach the access's clear edge", label));
+      edge_offset = kind == 6 ? -28 : 0;
+    end else if (!write && clear_on_read) begin
+      $display("%s: the read set up at %0.3f ns met the event of input slot %0d (offset %0d) at its clear edge,",
+               label, edge_setup, edge_slot, edge_offset);
+      $display("  read 0 and then %0d", edge_value);
+    end
+  endtask
+
+  // APB reset in a clearing read
+  // The core takes the read and clears the counter, and presetn falls before the completion reaches the requester,
+  // which serves the read again after the reset. The count of the first read is lost. Trials put the first access
+  // cycle at edge A or A + 1, and the last two place an event after the first clear.
+  task automatic apb_reset_in_read();
+    int kinds [4] = '{1, 2, 3, 5};
+    int totals [6];
+    int sums [6];
+    int lost [6];
+
+    write_config(CLEAR_ON_READ);
+    wait_idle(10);
+    for (int i = 0; i < 6; i++) begin
+      clear_counter(i);
+      totals[i] = model.totals[i];
+      sums[i] = 0;
+      lost[i] = 0;
+    end
+    mixed_traffic(6);
+    wait_idle(10);
+
+    foreach (kinds[trial]) begin
+      int          kind = kinds[trial];
+      int          which = event_counter[kind];
+      int          first_access = trial % 2;
+      int          later = trial >= 2 ? event_amount(kind) : 0;
+      int          since = pclk_edge;
+      int          setup_edge;
+      int          slot;
+      int          clear_slot;
+      int          ticket;
+      logic [31:0] value;
+      logic [31:0] after;
+
+      // A read served again with the first read's data would pass if the two counts were equal.
+      while (model.counters[which] == 0 || model.counters[which] == later) begin
+        place_event(kind, finder_traffic::max2(traffic.first_free_both() + 40, traffic.last_reference + 22));
+        wait_idle(10);
+      end
+      lost[which] = model.counters[which];
+      setup_edge = timed_setup_edge(read_edge[kind] - 20, slot);
+      clear_slot = slot + read_edge[kind];
+      if (later != 0) place_event(kind, clear_slot + 12);
+      apb_post_at(setup_edge, counter_address(which), 0, 0, ticket);
+
+      // presetn falls 3 ns before the setup edge, or 1 ns after it
+      #(pclk_edge_time(setup_edge) + (first_access == 1 ? -3.0 : 1.0) - $realtime);
+      fork
+        reset_apb();
+      join_none
+
+      // The model takes the lost read's clear a few edges after the core does, and well before the event.
+      while (model.edge_count <= clear_slot + 4) @(negedge clk_core);
+      model.clear_counter(which);
+      wait (apb_completed > ticket);
+      await_apb_release(since);
+      if (apb_result_start[ticket] != apb_fall_edge + first_access || apb_result_end[ticket] <= apb_rise_edge + 2)
+        fail($sformatf("bench: the read ran from pclk edge A + %0d to R + %0d, planned A + %0d to after R + 2",
+                       apb_result_start[ticket] - apb_fall_edge, apb_result_end[ticket] - apb_rise_edge, first_access));
+      if (model.counters[which] != later)
+        fail($sformatf("bench: the model counted %0d %s after the first read, planned %0d", model.counters[which],
+                       counter_names[which], later));
+
+      value = apb_result_data[ticket];
+      if (apb_result_error[ticket] || value !== later)
+        fail($sformatf("%s read served again after an APB reset: PSLVERR %b, data %0d, expected the %0d counted since",
+                       counter_names[which], apb_result_error[ticket], value, later));
+      sums[which] += value;
+      model.clear_counter(which);
+
+      apb_read(CONFIG_ADDRESS, after, 0);
+      if (after !== config_value())
+        fail($sformatf("CONFIG reads %h after an APB reset with CLEAR_ON_READ 1, expected %h", after, config_value()));
+
+      wait_idle(10);
+      apb_read(counter_address(which), after, 0);
+      if (after !== model.counters[which])
+        fail($sformatf("%s reads %0d after the read served again, model %0d", counter_names[which], after,
+                       model.counters[which]));
+      sums[which] += after;
+      model.clear_counter(which);
+      $display("APB reset in a read of %s, first access cycle at pclk edge A + %0d, completed at R + %0d:",
+               counter_names[which], first_access, apb_result_end[ticket] - apb_rise_edge);
+      $display("  %0d counted before the read, the read served again gave %0d and the next read %0d", lost[which],
+               value, after);
+    end
+
+    // The reads add up to every event but those of the lost reads.
+    wait_idle(10);
+    for (int i = 0; i < 6; i++) begin
+      logic [31:0] value;
+      apb_read(counter_address(i), value, 0);
+      sums[i] += value;
+      model.clear_counter(i);
+      if (sums[i] != model.totals[i] - totals[i] - lost[i])
+        fail($sformatf("APB resets in clearing reads: %s reads add up to %0d, the model counted %0d with %0d lost",
+                       counter_names[i], sums[i], model.totals[i] - totals[i], lost[i]));
+    end
+  endtask
+
+  // core reset in a clearing read
+  // The pin falls in the setup phase, before the core sees the request, and then in the access phase, after the
+  // core has taken the read and cleared the counter.
+  task automatic core_reset_in_read();
+    int    counters [2] = '{DROPPED, DEGENERATE};
+    string phases [2] = '{"setup", "access"};
+
+    for (int phase = 1; phase <= 2; phase++) begin
+      int          which = counters[phase - 1];
+      int          since;
+      int          ticket;
+      logic [31:0] value;
+      string       label = $sformatf("a read of %s met by a core reset in its %s phase", counter_names[which],
+                                     phases[phase - 1]);
+
+      write_config(CLEAR_ON_READ);
+      mixed_traffic(6);
+      wait_idle(10);
+      for (int i = 0; i < 6; i++)
+        if (model.counters[i] == 0) fail($sformatf("bench: the traffic left %s at 0", counter_names[i]));
+
+      since = pclk_edge;
+      ticket = apb_post(counter_address(which), 0, 0);
+      wait (apb_phase == phase);
+      reset_core();
+      wait (apb_completed > ticket);
+      await_core_release(since);
+      if (apb_result_end[ticket] <= core_fall_edge) fail($sformatf("bench: %s ended before the reset", label));
+      if (apb_result_error[ticket] !== 1'b1 || apb_result_data[ticket] !== 32'd0)
+        fail($sformatf("%s: PSLVERR %b, data %h, expected PSLVERR and 0", label, apb_result_error[ticket],
+                       apb_result_data[ticket]));
+      $display("%s: access phase from pclk edge A + %0d, PSLVERR %b and data %h at A + %0d", label,
+               apb_result_start[ticket] - core_fall_edge, apb_result_error[ticket], apb_result_data[ticket],
+               apb_result_end[ticket] - core_fall_edge);
+
+      // reset values, then running counts
+      pclk_cycles(3);
+      clear_on_read = 0;
+      apb_read(CONFIG_ADDRESS, value, 0);
+      if (value !== config_value())
+        fail($sformatf("CONFIG reads %h after %s, expected %h", value, label, config_value()));
+      for (int i = 0; i < 6; i++) begin
+        apb_read(counter_address(i), value, 0);
+        if (value !== 0) fail($sformatf("%s reads %0d after %s", counter_names[i], value, label));
+      end
+      traffic.place_frame(0, traffic.first_free(0) + 1, 0, EARLY_LAYOUT);
+      traffic.place_frame(1, traffic.first_free(1) + 1, 0, EARLY_LAYOUT);
+      mixed_traffic(6);
+      wait_idle(10);
+      read_each_twice($sformatf("after %s", label));
+    end
+  endtask
+
+  task automatic run_clear_on_read();
+    int          pt_bins [$] = '{1, 7};
+    logic [31:0] value;
+    logic [31:0] config_writes [$] = '{32'h0000_0100, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FEFF, 32'h0000_0107,
+                                       32'h0000_01F8, 32'h8000_0000, 32'h0000_0101, 32'h5A5A_A5A5};
+    logic [15:0] misaligned [$] = '{16'h0005, 16'h0006, 16'h0007, 16'h0011, 16'h0016, 16'h001B, 16'h001D, 16'h0022,
+                                    16'h0027};
+    logic [15:0] unmapped [$] = '{16'h000C, 16'h0028, 16'h002C, 16'h0030, 16'h003C, 16'h0040, 16'h0104, 16'h1010,
+                                  16'h8010, 16'hFFD0};
+    int          sums [6];
+    int          totals [6];
+    int          reads;
+    int          in_stream;
+    int          base;
+    int          setup_edge;
+    int          slot;
+    int          ticket;
+    int          since;
+
+    // reset value, and writes of CONFIG
+    apb_expect(CONFIG_ADDRESS, 32'(lanes));
+    foreach (config_writes[i]) write_config(config_writes[i]);
+    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);
+
+    // every counter read at each setting of the bit
+    write_config(0);
+    mixed_traffic(12);
+    wait_idle(10);
+    for (int i = 0; i < 6; i++)
+      if (model.counters[i] == 0) fail($sformatf("bench: the traffic left %s at 0", counter_names[i]));
+    read_each_twice("CLEAR_ON_READ 0");
+    write_config(CLEAR_ON_READ);
+    read_each_twice("CLEAR_ON_READ 1");
+    mixed_traffic(6);
+    wait_idle(10);
+    read_counters("CLEAR_ON_READ 1, after more traffic");
+    read_counters("CLEAR_ON_READ 1, read again");
+
+    // Accesses that get PSLVERR, and reads of other registers, clear nothing, nor change the bit.
+    for (int setting = 0; setting < 2; setting++) begin
+      write_config(setting == 1 ? CLEAR_ON_READ : 32'd0);
+      mixed_traffic(6);
+      wait_idle(10);
+      apb_write(ID_ADDRESS, ~config_value(), 1);
+      foreach (misaligned[i]) begin
+        apb_read(misaligned[i], value, 1);
+        apb_write(misaligned[i], ~config_value(), 1);
+      end
+      foreach (unmapped[i]) begin
+        apb_read(unmapped[i], value, 1);
+        apb_write(unmapped[i], ~config_value(), 1);
+      end
+      write_det_floor(~config_value());
+      apb_expect(DET_FLOOR_ADDRESS, ~config_value());
+      write_det_floor(1);
+      apb_expect(ID_ADDRESS, ID_VALUE);
+      table_check(GEOMETRY, lanes - 1, 5);
+      apb_expect(CONFIG_ADDRESS, config_value());
+      read_each_twice($sformatf("after refused accesses, CLEAR_ON_READ %0d", setting));
+    end
+
+    // a write clears at both settings
+    for (int setting = 0; setting < 2; setting++) begin
+      write_config(setting == 1 ? CLEAR_ON_READ : 32'd0);
+      mixed_traffic(6);
+      wait_idle(10);
+      for (int i = 0; i < 6; i++) clear_counter(i);
+      read_counters($sformatf("after write clears, CLEAR_ON_READ %0d", setting));
+    end
+
+    // the access's clear edge, one event at a time
+    write_config(CLEAR_ON_READ);
+    for (int kind = 0; kind < 7; kind++) sweep(kind, 0, read_edge[kind]);
+    write_config(0);
+    begin
+      int edge_offset;
+      sweep(1, 0, edge_offset);
+      if (edge_offset != read_edge[1]) fail("a read with CLEAR_ON_READ 0 took its data at another edge");
+      sweep(1, 1, edge_offset);
+      if (edge_offset != read_edge[1]) fail("an event at the edge of a write's clear, CLEAR_ON_READ 0, was not dropped");
+      write_config(CLEAR_ON_READ);
+      sweep(1, 1, edge_offset);
+      if (edge_offset != read_edge[1]) fail("an event at the edge of a write's clear, CLEAR_ON_READ 1, was not dropped");
+    end
+
+    // two format errors at every edge, read back to back
+    wait_idle(10);
+    clear_counter(FORMAT);
+    base = traffic.first_free_both() + 8;
+    for (int i = 0; i < 600; i++) begin
+      traffic.put_slot(0, base + i, {1'b1, traffic.reserved_word()});
+      traffic.put_slot(1, base + i, {1'b1, traffic.reserved_word()});
+    end
+    totals[FORMAT] = model.totals[FORMAT];
+    sums[FORMAT] = 0;
+    in_stream = 0;
+    while (traffic.drive_count < base + 600) begin
+      int from = traffic.drive_count;
+      apb_read(counter_address(FORMAT), value, 0);
+      sums[FORMAT] += value;
+      if (from >= base + 8 && traffic.drive_count < base + 592) in_stream++;
+    end
+    wait_idle(10);
+    apb_read(counter_address(FORMAT), value, 0);
+    sums[FORMAT] += value;
+    model.clear_counter(FORMAT);
+    $display("steady format errors: %0d reads inside the stream, %0d errors read of %0d", in_stream,
+             sums[FORMAT], model.totals[FORMAT] - totals[FORMAT]);
+    if (sums[FORMAT] != model.totals[FORMAT] - totals[FORMAT])
+      fail($sformatf("steady format errors: the reads add up to %0d of %0d errors", sums[FORMAT],
+                     model.totals[FORMAT] - totals[FORMAT]));
+    if (in_stream < 3) fail("bench: fewer than three reads lay within the stream of format errors");
+
+    // reads of every counter under traffic
+    for (int i = 0; i < 6; i++) begin
+      clear_counter(i);
+      totals[i] = model.totals[i];
+      sums[i] = 0;
+    end
+    reads = 0;
+    mixed_traffic(60);
+    while (traffic.drive_count < traffic.last_reference + 52) begin
+      int which = traffic.pick(0, 5);
+      apb_read(counter_address(which), value, 0);
+      sums[which] += value;
+      reads++;
+    end
+    wait_idle(10);
+    for (int i = 0; i < 6; i++) begin
+      apb_read(counter_address(i), value, 0);
+      sums[i] += value;
+      model.clear_counter(i);
+      $display("reads under traffic: %s read %0d of %0d", counter_names[i], sums[i], model.totals[i] - totals[i]);
+      if (sums[i] != model.totals[i] - totals[i])
+        fail($sformatf("reads under traffic: %s reads add up to %0d, the model counted %0d", counter_names[i], sums[i],
+                       model.totals[i] - totals[i]));
+      if (model.totals[i] == totals[i]) fail($sformatf("bench: the traffic left %s at 0", counter_names[i]));
+    end
+    $display("reads under traffic: %0d reads", reads);
+
+    // A saturated FORMAT is read while two errors come at every edge, and the ten edges from its clear edge on are
+    // counted after the clear.
+    setup_edge = timed_setup_edge(read_edge[1] - 32800, slot);
+    base = slot + read_edge[1] - 32790;
+    for (int i = 0; i < 32800; i++) begin
+      traffic.put_slot(0, base + i, {1'b1, traffic.reserved_word()});
+      traffic.put_slot(1, base + i, {1'b1, traffic.reserved_word()});
+    end
+    apb_post_at(setup_edge, counter_address(FORMAT), 0, 0, ticket);
+    wait (apb_completed > ticket);
+    if (apb_result_error[ticket] || apb_result_data[ticket] !== 32'h0000_FFFF)
+      fail($sformatf("saturated FORMAT read: PSLVERR %b, data %h", apb_result_error[ticket], apb_result_data[ticket]));
+    wait_idle(10);
+    apb_expect(counter_address(FORMAT), 20);
+    apb_expect(counter_address(FORMAT), 0);
+    model.clear_counter(FORMAT);
+
+    // An APB reset keeps the bit, and a core reset clears it.
+    since = pclk_edge;
+    @(posedge pclk);
+    #3.0;
+    reset_apb();
+    await_apb_release(since);
+    pclk_cycles(3);
+    apb_expect(CONFIG_ADDRESS, config_value());
+    since = pclk_edge;
+    reset_core();
+    await_core_release(since);
+    pclk_cycles(3);
+    clear_on_read = 0;
+    apb_expect(CONFIG_ADDRESS, config_value());
+    traffic.place_frame(0, traffic.first_free(0) + 1, 0, EARLY_LAYOUT);
+    traffic.place_frame(1, traffic.first_free(1) + 1, 0, EARLY_LAYOUT);
+    mixed_traffic(6);
+    wait_idle(10);
+    read_each_twice("after a core reset");
+
+    // resets in a clearing read
+    apb_reset_in_read();
+    core_reset_in_read();
+  endtask
+
   // startup
   initial begin
     automatic int seed = 1;
     logic [31:0]  data;
+    string        tests [$];
+    int           start = 0;
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2026,23 +2592,32 @@
     traffic.place_frame(1, traffic.first_free(1) + 1, 0, EARLY_LAYOUT);
     $display("run %s, seed %0d, %0d lanes, clk_core period %0.3f ns", test_name, seed, lanes, core_period);
 
-    case (test_name)
-      "workload": run_workload();
-      "random": run_random(seed);
-      "skew": run_skew();
-      "last": run_last();
-      "degenerate": run_degenerate();
-      "overflow": run_overflow();
-      "errors": run_errors();
-      "apb": run_apb();
-      "resets": run_resets();
-      "between": run_between();
-      "empty": run_empty();
-      default: fail($sformatf("no test named %s", test_name));
-    endcase
-
-    wait_idle(20);
-    check_counters("end of run");
+    // Tests can be chained in one run, as in apb,clear_on_read, because sign-off takes twelve runs at most.
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (tests[i]) begin
+      case (tests[i])
+        "workload": run_workload();
+        "random": run_random(seed);
+        "skew": run_skew();
+        "last": run_last();
+        "degenerate": run_degenerate();
+        "overflow": run_overflow();
+        "errors": run_errors();
+        "apb": run_apb();
+        "resets": run_resets();
+        "between": run_between();
+        "empty": run_empty();
+        "clear_on_read": run_clear_on_read();
+        default: fail($sformatf("no test named %s", tests[i]));
+      endcase
+      wait_idle(20);
+      check_counters(i == tests.size() - 1 ? "end of run" : {"end of ", tests[i]});
+    end
     finish_run();
   end
 
diff --git a/tb/refit_model.sv b/tb/refit_model.sv
--- a/tb/refit_model.sv
+++ b/tb/refit_model.sv
@@ -86,6 +86,8 @@
     bit          geometry_known [256];
     bit          weight_known [256];
     int          counters [6];
+    int          totals [6];
+    int          count_edge [6];
     int          table_misses;
 
     int          edge_count;
@@ -124,6 +126,10 @@
       pin_one = 0;
       pin_two = 0;
       last_merges = -1;
+      for (int i = 0; i < 6; i++) begin
+        totals[i] = 0;
+        count_edge[i] = -1;
+      end
       clear_core();
     endfunction
 
@@ -144,7 +150,10 @@
       scheduled.delete();
     endfunction
 
+    // totals run on through clears and saturation
     function void count(int which, int amount);
+      totals[which] += amount;
+      count_edge[which] = edge_count;
       counters[which] += amount;
       if (counters[which] > 65535) counters[which] = 65535;
     endfunction
diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=degenerate",
       "+test=overflow",
       "+test=errors",
-      "+test=apb",
+      "+test=apb,clear_on_read",
       "+test=resets",
       "+test=between",
       "+test=empty"
