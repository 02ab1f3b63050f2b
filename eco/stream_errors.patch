diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 6ef524f..78834ce 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -121,6 +121,7 @@ module reg_port (
   logic is_depol_valid;
   logic is_depol;
   logic is_channel;
+  logic is_stream_errors;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -139,6 +140,7 @@ module reg_port (
       is_depol_valid <= 1'b0;
       is_depol       <= 1'b0;
       is_channel     <= 1'b0;
+      is_stream_errors <= 1'b0;
     end else if (state == IDLE) begin
       is_id          <= (address == 10'h000);
       is_control     <= (address == 10'h001);
@@ -155,6 +157,7 @@ module reg_port (
       is_depol_valid <= (address == 10'h010);
       is_depol       <= (address[9:5] == 5'h01);
       is_channel     <= (address[9:8] == 2'b01);
+      is_stream_errors <= (address == 10'h00b);
     end
   end
 
@@ -254,6 +257,7 @@ module reg_port (
   logic [31:0] report_element;
   logic [31:0] read_value;
   logic [31:0] response;
+  logic [15:0] stream_errors;
 
   always_comb begin
     case (address[1:0])
@@ -275,7 +279,8 @@ module reg_port (
                     | ({32{is_valid}}       & valid_sets)
                     | ({32{is_report}}      & report_element)
                     | ({32{is_depol_valid}} & {24'd0, depol_valid})
-                    | ({32{is_depol}}       & depol_rdata);
+                    | ({32{is_depol}}       & depol_rdata)
+                    | ({32{is_stream_errors}} & {16'd0, stream_errors});
 
   always_comb begin
     if (state == WINDOW) begin
@@ -423,6 +428,23 @@ module reg_port (
 
   assign loaded = &written;
 
+  // STREAM ERRORS
+
+  // A failing beat in the cycle of a clearing write is counted after the clear
+  logic clear_stream_errors;
+
+  assign clear_stream_errors = register_write & is_stream_errors;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      stream_errors <= 16'd0;
+    end else if (clear_stream_errors) begin
+      stream_errors <= {15'd0, stream_error};
+    end else if (stream_error & (stream_errors != 16'hffff)) begin
+      stream_errors <= stream_errors + 16'd1;
+    end
+  end
+
   // CYCLES
 
   logic [15:0] elapsed;
diff --git a/tb/bench_host.svh b/tb/bench_host.svh
index 8cb18f7..67e6aa0 100644
--- a/tb/bench_host.svh
+++ b/tb/bench_host.svh
@@ -64,6 +64,7 @@
   function automatic void host_acknowledged();
     host_ack_cycle = cycle;
     host_rdata = reg_rdata;
+    if (host_we && reg_rdata != 0) fail($sformatf("write to 0x%03x acknowledged with reg_rdata 0x%08x", host_address, reg_rdata));
     if (host_we) model_write(host_address, host_wdata, host_raise_cycle);
     else model_read(host_address, reg_rdata, cycle);
     if (host_event) begin
@@ -152,7 +153,7 @@
       end
       HOST_HOLD: begin
         host_scramble();
-        if (!host_we && reg_ack && reg_rdata != host_rdata) fail("reg_rdata changed while reg_ack was high");
+        if (reg_ack && reg_rdata != host_rdata) fail("reg_rdata changed while reg_ack was high");
         host_counter--;
         if (host_counter == 0) begin
           reg_req = 0;
@@ -162,7 +163,7 @@
       end
       HOST_WAIT_DROP: begin
         if (reg_ack) begin
-          if (!host_we && reg_rdata != host_rdata) fail("reg_rdata changed while reg_ack was high");
+          if (reg_rdata != host_rdata) fail("reg_rdata changed while reg_ack was high");
           if (cycle - host_drop_cycle > 6) begin
             fail("reg_ack still high 6 cycles after reg_req fell");
             finish_run();
diff --git a/tb/bench_models.svh b/tb/bench_models.svh
index 95f29af..be44c99 100644
--- a/tb/bench_models.svh
+++ b/tb/bench_models.svh
@@ -153,12 +153,26 @@
   int channel_written_count;
   longint last_stream_error;
 
+  // STREAM ERROR COUNT
+  // Edges are numbered by the cycle in which the bench first sees their result. A beat
+  // taken in cycle c is handshaken at edge c + 1 and counted at edge c + 3, and a request
+  // acknowledged in cycle a has its reg_ack rise at edge a.
+  int model_stream_errors;
+  longint count_edges [$];
+
+  function automatic void count_until(longint last_edge);
+    while (count_edges.size() != 0 && count_edges[0] <= last_edge) begin
+      void'(count_edges.pop_front());
+      if (model_stream_errors < 'hffff) model_stream_errors++;
+    end
+  endfunction
+
   function automatic bit model_loaded();
     return channel_written_count == 256;
   endfunction
 
   function automatic bit listed_address(int address);
-    if (address <= ADDRESS_PILOT) return 1;
+    if (address <= ADDRESS_STREAM_ERRORS) return 1;
     if (address >= ADDRESS_REPORT && address <= ADDRESS_DEPOL_VALID) return 1;
     if (address >= ADDRESS_DEPOL && address < ADDRESS_DEPOL + 32) return 1;
     if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 256) return 1;
@@ -188,6 +202,8 @@
       channel_written[i] = 0;
     end
     channel_written_count = 0;
+    model_stream_errors = 0;
+    count_edges.delete();
   endfunction
 
   // expected read data, with the bits that the model can't predict masked out
@@ -223,6 +239,10 @@
       value = model_valid;
       if (model_busy) mask[window_set] = 0;
     end
+    else if (address == ADDRESS_STREAM_ERRORS) begin
+      count_until(cycle - 1);
+      value = model_stream_errors;
+    end
     else if (address >= ADDRESS_REPORT && address < ADDRESS_REPORT + 4) value = model_report[address - ADDRESS_REPORT];
     else if (address == ADDRESS_DEPOL_VALID) begin
       for (int k = 0; k < 8; k++) value[k] = depol_valid[k];
@@ -284,6 +304,12 @@
     else if (address == ADDRESS_SCALE) model_scale = data[15:0];
     else if (address == ADDRESS_SHIFT) model_shift = data[2:0];
     else if (address == ADDRESS_PILOT) tracker_apply(data[2:0], model_shift);
+    else if (address == ADDRESS_STREAM_ERRORS) begin
+      // a beat counted at the edge of the clear stays counted
+      count_until(cycle - 1);
+      model_stream_errors = 0;
+      count_until(cycle);
+    end
     else if (address >= ADDRESS_REPORT && address < ADDRESS_REPORT + 4) model_report[address - ADDRESS_REPORT] = data;
     else if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 256) begin
       if (model_busy) model_sticky[ERR_ACCESS] = 1;
diff --git a/tb/bench_stream.svh b/tb/bench_stream.svh
index c8b8956..4070afd 100644
--- a/tb/bench_stream.svh
+++ b/tb/bench_stream.svh
@@ -150,6 +150,7 @@
       vector_error = 1;
       model_sticky[ERR_STREAM] = 1;
       last_stream_error = cycle;
+      count_edges.push_back(cycle + 3);
       if (irq_rise_until < cycle + 40) irq_rise_until = cycle + 40;
     end
     if (tag != vector_tag) vector_tag = -1;
diff --git a/tb/bench_tests.svh b/tb/bench_tests.svh
index ca4f1da..19e0ab7 100644
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -734,6 +734,366 @@
     read_status(status);
   endtask
 
+  // STREAM ERROR COUNT
+  // Faults of the beat in the given position: bit 0 a wrong beam number, bit 1 the
+  // other set, bit 2 TLAST inverted.
+  function automatic void push_faulty_vector(int set, int position, int faults);
+    /*verilator unroll_disable*/
+    for (int beam = 0; beam < 8; beam++) begin
+      int user_beam;
+      int user_set;
+      bit last;
+      user_beam = beam;
+      user_set = set;
+      last = beam == 7;
+      if (beam == position) begin
+        if (faults[0]) user_beam = (beam + 5) % 8;
+        if (faults[1]) user_set = set ^ 16;
+        if (faults[2]) last = !last;
+      end
+      push_beat(random_symbols(), user_set, user_beam, last, -1);
+    end
+  endfunction
+
+  function automatic string fault_names(int faults);
+    string names;
+    names = "";
+    if (faults[0]) names = "beam";
+    if (faults[1]) names = names == "" ? "set" : {names, " and set"};
+    if (faults[2]) names = names == "" ? "TLAST" : {names, " and TLAST"};
+    return names;
+  endfunction
+
+  // Beam 0 with TLAST high fails a check in every position of the beat counter and
+  // never leaves the block discarding, so every one of these beats is counted.
+  function automatic void push_failing_beats(int set, int count);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < count; i++) push_beat(random_symbols(), set, 0, 1, -1);
+  endfunction
+
+  // keeps the source valid in every cycle
+  task automatic stream_failing_beats(input int set, input int count);
+    int left;
+    int chunk;
+    left = count;
+    while (left > 0) begin
+      if (queue_data.size() < 32) begin
+        chunk = left < 64 ? left : 64;
+        push_failing_beats(set, chunk);
+        left -= chunk;
+      end
+      @(posedge clk);
+    end
+    wait_drained();
+  endtask
+
+  // beats in error at beam numbers 1 to count, with the counter left at count + 1
+  function automatic void push_partial_vector(int set, int count);
+    push_beat(random_symbols(), set, 0, 0, -1);
+    /*verilator unroll_disable*/
+    for (int beam = 1; beam <= count; beam++) push_beat(random_symbols(), set, (beam + 5) % 8, 0, -1);
+  endfunction
+
+  function automatic void push_vector_end(int set, int first_beam);
+    /*verilator unroll_disable*/
+    for (int beam = first_beam; beam < 8; beam++) push_beat(random_symbols(), set, beam, beam == 7, -1);
+  endfunction
+
+  function automatic string edge_phrase(int offset);
+    if (offset < 0) return "one edge before";
+    if (offset > 0) return "one edge after";
+    return "at";
+  endfunction
+
+  task automatic expect_count(input int expected, input string after);
+    logic [31:0] value;
+    register_read(ADDRESS_STREAM_ERRORS, value);
+    if (value != expected) fail($sformatf("STREAM_ERRORS reads 0x%08x after %s, expected 0x%08x", value, after, expected));
+  endtask
+
+  // A request to STREAM_ERRORS and a beat in error at beam number position, placed so
+  // that the beat is counted offset edges after the edge at which reg_ack rises.
+  task automatic timed_request(input bit we, input int set, input int position, input int offset, output logic [31:0] value);
+    longint meeting;
+    while (queue_data.size() != 0 || source_holding) @(posedge clk);
+    if (offset < 0) begin
+      push_beat(random_symbols(), set, (position + 5) % 8, 0, -1);
+      wait_cycles(-offset);
+      register_access(we, ADDRESS_STREAM_ERRORS, random_word(), value);
+    end
+    else begin
+      fork
+        register_access(we, ADDRESS_STREAM_ERRORS, random_word(), value);
+        begin
+          wait_cycles(offset);
+          push_beat(random_symbols(), set, (position + 5) % 8, 0, -1);
+        end
+      join
+    end
+    meeting = last_stream_error + 3 - host_ack_cycle;
+    if (we && host_ack_cycle - host_raise_cycle != 3) begin
+      fail($sformatf("reg_ack of a write to STREAM_ERRORS rose %0d edges after reg_req was first sampled high, expected 2",
+                     host_ack_cycle - host_raise_cycle - 1));
+    end
+    else if (meeting != offset) fail($sformatf("bench fault: the beat is counted %0d edges after reg_ack rises, %0d planned", meeting, offset));
+  endtask
+
+  // A STATUS write of ERR_STREAM alone and a beat in error at beam number position, placed
+  // so that the beat sets ERR_STREAM offset edges after the edge at which reg_ack rises
+  task automatic timed_status_clear(input int set, input int position, input int offset);
+    logic [31:0] value;
+    longint meeting;
+    while (queue_data.size() != 0 || source_holding) @(posedge clk);
+    if (offset < 0) begin
+      push_beat(random_symbols(), set, (position + 5) % 8, 0, -1);
+      wait_cycles(-offset);
+      register_access(1, ADDRESS_STATUS, 32'h0000_0008, value);
+    end
+    else begin
+      fork
+        register_access(1, ADDRESS_STATUS, 32'h0000_0008, value);
+        begin
+          wait_cycles(offset);
+          push_beat(random_symbols(), set, (position + 5) % 8, 0, -1);
+        end
+      join
+    end
+    meeting = last_stream_error + 3 - host_ack_cycle;
+    if (meeting != offset) fail($sformatf("bench fault: ERR_STREAM is set %0d edges after reg_ack rises, %0d planned", meeting, offset));
+  endtask
+
+  task automatic test_error_count();
+    int expected;
+    int count_before;
+    logic [31:0] value;
+    logic [31:0] status;
+    longint start;
+    int single_faults [12][2] = '{'{1, 0}, '{1, 7}, '{2, 3}, '{2, 7}, '{4, 0}, '{4, 5},
+                                  '{4, 7}, '{3, 6}, '{5, 2}, '{6, 1}, '{6, 7}, '{7, 4}};
+    logic [31:0] clear_values [7] = '{32'h0, 32'hffff_ffff, 32'h0000_ffff, 32'hffff_0000,
+                                      32'h0000_0001, 32'h8000_0000, 32'h0000_0008};
+    wait_ready();
+    note("zero after reset and after clean vectors");
+    expect_count(0, "reset");
+    source_gap_percent = 30;
+    /*verilator unroll_disable*/
+    for (int v = 0; v < 8; v++) push_random_vector(v % 2 == 0 ? 4 : 9);
+    wait_drained();
+    source_gap_percent = 0;
+    expect_count(0, "clean vectors");
+
+    note("one beat in error in each vector, failing one, two or three checks");
+    expected = 0;
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 2; round++) begin
+      source_gap_percent = round == 0 ? 0 : 35;
+      /*verilator unroll_disable*/
+      foreach (single_faults[i]) begin
+        push_random_vector(4);
+        push_faulty_vector(4, single_faults[i][1], single_faults[i][0]);
+        wait_drained();
+        expected++;
+        expect_count(expected, $sformatf("%s wrong on beam %0d", fault_names(single_faults[i][0]), single_faults[i][1]));
+      end
+    end
+    source_gap_percent = 0;
+
+    note("several beats in error in one vector, and the beats dropped after it");
+    // beam 0 on the other set puts beams 1 to 7 in error
+    push_faulty_vector(4, 0, 2);
+    wait_drained();
+    expected += 7;
+    expect_count(expected, "a vector whose beam 0 carries another set");
+    push_failing_beats(4, 8);
+    wait_drained();
+    expected += 8;
+    expect_count(expected, "eight beats of beam 0 with TLAST");
+    // Without beam 3 the counter meets beams 4 to 7 and the next beam 0 (five beats
+    // in error), and that vector's beams 1 to 7 are dropped.
+    push_malformed(0, 4, 0);
+    push_random_vector(4);
+    push_random_vector(4);
+    wait_drained();
+    expected += 5;
+    expect_count(expected, "a dropped beat");
+    // a repeated beam 5 puts the repeat and beam 6 in error, and beam 7 is dropped
+    push_malformed(1, 4, 0);
+    push_random_vector(4);
+    wait_drained();
+    expected += 2;
+    expect_count(expected, "a repeated beat");
+    push_faulty_vector(4, 2, 1);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 24; i++) push_beat(random_symbols(), random_below(32), 1 + random_below(7), random_word() & 1, -1);
+    push_random_vector(4);
+    wait_drained();
+    expected += 1;
+    expect_count(expected, "24 dropped beats of any beam but 0");
+
+    note("a write of any value clears the count");
+    foreach (clear_values[i]) begin
+      push_faulty_vector(4, i, 1 + i);
+      push_random_vector(4);
+      wait_drained();
+      expected++;
+      expect_count(expected, "a vector with one beat in error");
+      register_write(ADDRESS_STREAM_ERRORS, clear_values[i]);
+      expected = 0;
+      expect_count(0, $sformatf("a write of 0x%08x", clear_values[i]));
+    end
+    register_write(ADDRESS_STREAM_ERRORS, random_word());
+    expect_count(0, "a write with the count at zero");
+
+    note("requests to the addresses one bit away and to STATUS leave the count");
+    push_partial_vector(4, 3);
+    push_vector_end(4, 4);
+    wait_drained();
+    expected = 3;
+    /*verilator unroll_disable*/
+    for (int b = 0; b < 10; b++) begin
+      int other;
+      other = ADDRESS_STREAM_ERRORS ^ (1 << b);
+      if (other != ADDRESS_PILOT) register_write(other, random_word());
+      register_read(other, value);
+    end
+    expect_count(expected, "writes one address bit away");
+    wait_cycles(40);
+    register_write(ADDRESS_STATUS, 32'hffff_ffff);
+    expect_count(expected, "a STATUS write of all ones");
+
+    note("a read sees a beat counted at the edge before its reg_ack rises, not one at that edge");
+    /*verilator unroll_disable*/
+    for (int offset = -1; offset <= 0; offset++) begin
+      push_partial_vector(4, 2);
+      wait_drained();
+      expected += 2;
+      expect_count(expected, "two beats in error");
+      timed_request(0, 4, 3, offset, value);
+      if (value != (offset < 0 ? expected + 1 : expected)) begin
+        fail($sformatf("STREAM_ERRORS reads 0x%08x with a beat counted %s the edge at which reg_ack rose, expected 0x%08x",
+                       value, edge_phrase(offset), offset < 0 ? expected + 1 : expected));
+      end
+      push_vector_end(4, 4);
+      wait_drained();
+      expected++;
+      expect_count(expected, "the rest of the vector");
+    end
+
+    note("a clear at the edge before, at and after the one that counts a beat in error");
+    /*verilator unroll_disable*/
+    for (int offset = -1; offset <= 1; offset++) begin
+      register_write(ADDRESS_STREAM_ERRORS, random_word());
+      count_before = 3 + offset;
+      push_partial_vector(4, count_before);
+      wait_drained();
+      expect_count(count_before, $sformatf("%0d beats in error", count_before));
+      timed_request(1, 4, count_before + 1, offset, value);
+      push_vector_end(4, count_before + 2);
+      wait_drained();
+      expected = offset < 0 ? 0 : 1;
+      expect_count(expected, $sformatf("a clear with a beat counted %s the edge at which reg_ack rose", edge_phrase(offset)));
+      wait_cycles(40);
+      read_status(status);
+      if (!status[ERR_STREAM]) fail("ERR_STREAM clear after a beat in error that met a clear of STREAM_ERRORS");
+      clear_status();
+    end
+
+    note("a STATUS clear of ERR_STREAM at the edge before, at and after the one at which a beat in error sets it");
+    /*verilator unroll_disable*/
+    for (int offset = -1; offset <= 1; offset++) begin
+      /*verilator unroll_disable*/
+      for (int beam = 0; beam < 3; beam++) push_beat(random_symbols(), 4, beam, 0, -1);
+      wait_drained();
+      clear_status();
+      wait_cycles(40);
+      read_status(status);
+      if (status[ERR_STREAM]) fail("ERR_STREAM set before the timed beat in error");
+      timed_status_clear(4, 3, offset);
+      push_vector_end(4, 4);
+      wait_drained();
+      wait_cycles(40);
+      read_status(status);
+      if (status[ERR_STREAM] != (offset >= 0)) begin
+        fail($sformatf("ERR_STREAM reads %0d after a beat in error that sets it %s the edge at which a STATUS clear's reg_ack rose, expected %0d",
+                       status[ERR_STREAM], edge_phrase(offset), offset >= 0));
+      end
+      clear_status();
+    end
+
+    note("ERR_STREAM and reg_irq do not follow the count or its clear");
+    wait_cycles(10);
+    if (reg_irq) fail("reg_irq high with STATUS clear");
+    register_write(ADDRESS_STREAM_ERRORS, 32'hffff_ffff);
+    wait_cycles(10);
+    if (reg_irq) fail("reg_irq rose on a write to STREAM_ERRORS");
+    read_status(status);
+    push_faulty_vector(4, 5, 4);
+    push_random_vector(4);
+    wait_drained();
+    wait_cycles(40);
+    if (!reg_irq) fail("reg_irq low after a beat in error");
+    expect_count(1, "a beat in error");
+    register_write(ADDRESS_STREAM_ERRORS, 32'hffff_ffff);
+    wait_cycles(10);
+    if (!reg_irq) fail("reg_irq fell on a write to STREAM_ERRORS");
+    read_status(status);
+    if (!status[ERR_STREAM]) fail("ERR_STREAM cleared by a write to STREAM_ERRORS");
+    expect_count(0, "a write of all ones");
+    clear_status();
+
+    note("65,535 beats in error at one a cycle stop the count at 0xFFFF");
+    start = cycle;
+    stream_failing_beats(4, 65534);
+    note($sformatf("65,534 beats in %0d cycles", cycle - start));
+    expect_count(16'hfffe, "65,534 beats in error");
+    push_failing_beats(4, 1);
+    wait_drained();
+    expect_count(16'hffff, "65,535 beats in error");
+    push_failing_beats(4, 1);
+    wait_drained();
+    expect_count(16'hffff, "65,536 beats in error");
+    stream_failing_beats(4, 1000);
+    expect_count(16'hffff, "66,536 beats in error");
+    wait_cycles(40);
+    clear_status();
+    wait_cycles(10);
+    if (reg_irq) fail("reg_irq high after STATUS was cleared");
+    push_failing_beats(4, 1);
+    wait_drained();
+    wait_cycles(40);
+    if (!reg_irq) fail("reg_irq low after a beat in error with STREAM_ERRORS at 0xFFFF");
+    read_status(status);
+    if (!status[ERR_STREAM]) fail("ERR_STREAM clear after a beat in error with STREAM_ERRORS at 0xFFFF");
+    expect_count(16'hffff, "a beat in error at 0xFFFF");
+    register_write(ADDRESS_STREAM_ERRORS, 32'h0001_0000);
+    expect_count(0, "a clear at 0xFFFF");
+    push_failing_beats(4, 7);
+    wait_drained();
+    expect_count(7, "seven beats in error after the clear");
+    push_failing_beats(4, 1000);
+    wait_drained();
+    expect_count(1007, "1,000 more");
+
+    note("reset with the count above 1,000, the last beat in error due to be counted after reset is asserted");
+    push_failing_beats(4, 8);
+    while (queue_data.size() != 0 || source_holding) @(posedge clk);
+    start_reset(MINIMUM_RESET);
+    while (rst_n) @(posedge clk);
+    expect_count(0, "reset");
+    if (host_raise_cycle != reset_high_edge) fail("bench fault: the read was not raised in the first cycle after reset");
+    wait_ready();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 12; i++) push_beat(random_symbols(), random_below(32), 1 + random_below(7), random_word() & 1, -1);
+    push_random_vector(4);
+    wait_drained();
+    expect_count(0, "beats dropped after reset");
+    push_faulty_vector(4, 6, 1);
+    wait_drained();
+    expect_count(1, "a beat in error after reset");
+    wait_cycles(40);
+    read_all_registers();
+  endtask
+
   // RESET
   // A request raised in the first cycle after reset. Call it while rst_n is low.
   task automatic first_request(input int kind);
diff --git a/tb/precoder_tb.sv b/tb/precoder_tb.sv
index 654f149..4f0e789 100644
--- a/tb/precoder_tb.sv
+++ b/tb/precoder_tb.sv
@@ -25,6 +25,7 @@ module precoder_tb;
   localparam int ADDRESS_ACTIVE = 'h008;
   localparam int ADDRESS_VALID = 'h009;
   localparam int ADDRESS_PILOT = 'h00A;
+  localparam int ADDRESS_STREAM_ERRORS = 'h00B;
   localparam int ADDRESS_REPORT = 'h00C;
   localparam int ADDRESS_DEPOL_VALID = 'h010;
   localparam int ADDRESS_DEPOL = 'h020;
@@ -237,8 +238,8 @@ module precoder_tb;
   bit started = 0;
 
   initial begin
-    string tests [12] = '{"workload", "refresh", "errors", "registers", "during_refresh", "tracker",
-                          "stream_errors", "reset", "held_request", "paused_vector", "random", "power_up"};
+    string tests [13] = '{"workload", "refresh", "errors", "registers", "during_refresh", "tracker",
+                          "stream_errors", "error_count", "reset", "held_request", "paused_vector", "random", "power_up"};
     bit known;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
@@ -338,6 +339,14 @@ module precoder_tb;
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "error_count") begin
+      test_error_count();
+      end_test();
+    end
+  end
+
   initial begin
     wait (started);
     if (test_name == "reset") begin
