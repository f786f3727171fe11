--- a/tb/sq_axi_memory.sv
+++ b/tb/sq_axi_memory.sv
@@ -47,6 +47,9 @@
   output int            ring_batches_written,
   output int            error_responses,
   output longint        last_segment_write_edge,
+  output int            first_error_choices,
+  output logic [32*ERROR_CHOICES-1:0] first_error_values,
+  output logic          first_error_final,
   output logic          idle
 );
 
@@ -92,6 +95,39 @@
   bit table_r_hold = 0;
   localparam longint HELD = 64'h7fff_ffff_ffff_ffff;
 
+  // injected errors: the next transfers of each kind of AXI_ERRORS[61:59] are answered with an error, and
+  // while hold_errors is set their responses wait for release_held_error()
+  int error_next[6] = '{0, 0, 0, 0, 0, 0};
+  bit hold_errors = 0;
+
+  // The first error since reset as the ports show it. Every completion is noted until the first error is
+  // decided, with the edges at which the region's completion register can load it: a word read exactly
+  // one edge after its R beat, a write from two edges after its B, and a segment read from three edges
+  // after its last R beat up to SEGMENT_WINDOW edges later, since it waits for its beat 15 to leave for
+  // the banks. The choices are the errors that no other error certainly precedes.
+  localparam int SEGMENT_WINDOW = 256;
+
+  typedef struct packed {
+    longint handshake;
+    longint early;
+    longint late;
+    logic [31:0] field;
+    logic [3:0] id;
+    logic [2:0] kind;
+    logic error;
+  } completion_t;
+
+  completion_t completions[$];
+  bit completions_changed = 0;
+  int errors_noted = 0;
+  longint choices_latest = 0;
+  string choices_text = "";
+  logic [31:0] error_fields[$];
+  longint error_edges[$];
+  int first_error_decisions = 0;
+  int first_error_ambiguous = 0;
+  int first_error_widest = 0;
+
   // DRAM contents, one 32-byte line an entry
   logic [255:0] lines[logic [34:0]];
 
@@ -288,6 +324,15 @@
     previous_aw = 0;
     previous_w = 0;
     previous_ar = 0;
+    completions.delete();
+    completions_changed = 0;
+    errors_noted = 0;
+    choices_latest = 0;
+    error_fields.delete();
+    error_edges.delete();
+    first_error_choices = 0;
+    first_error_values = '0;
+    first_error_final = 1'b0;
   endfunction
 
   initial begin
@@ -419,6 +464,12 @@
       transfer.error_beats[between(0, int'(arlen))] = 1'b1;
     if (chance(r_error_percent))
       transfer.error_beats[int'(arlen)] = 1'b1;
+    if (error_next[error_kind(int'(transfer.request.kind), 0)] > 0) begin
+      error_next[error_kind(int'(transfer.request.kind), 0)]--;
+      transfer.error_beats[int'(arlen) / 2] = 1'b1;
+      if (hold_errors)
+        transfer.due = HELD;
+    end
     r_queue.push_back(transfer);
   endfunction
 
@@ -518,6 +569,12 @@
       transfer.due = HELD;
     transfer.resp = chance(b_error_percent) ? 2'b10 : 2'b00;
     transfer.error_beats = '0;
+    if (error_next[error_kind(int'(transfer.request.kind), 1)] > 0) begin
+      error_next[error_kind(int'(transfer.request.kind), 1)]--;
+      transfer.resp = 2'b11;
+      if (hold_errors)
+        transfer.due = HELD;
+    end
     b_queue.push_back(transfer);
   endfunction
 
@@ -589,6 +646,191 @@
     return count;
   endfunction
 
+  // held injected errors of writes or of reads go out from the next edge; returns how many were held
+  function automatic int release_held_error(bit write);
+    int count;
+    count = 0;
+    for (int i = 0; i < b_queue.size(); i++)
+      if (write && b_queue[i].due == HELD && b_queue[i].resp != 0) begin
+        b_queue[i].due = edge_count;
+        count++;
+      end
+    for (int i = 0; i < r_queue.size(); i++)
+      if (!write && r_queue[i].due == HELD && r_queue[i].error_beats != 0) begin
+        r_queue[i].due = edge_count;
+        count++;
+      end
+    return count;
+  endfunction
+
+  function automatic int held_errors();
+    int count;
+    count = 0;
+    foreach (b_queue[i])
+      if (b_queue[i].due == HELD && b_queue[i].resp != 0)
+        count++;
+    foreach (r_queue[i])
+      if (r_queue[i].due == HELD && r_queue[i].error_beats != 0)
+        count++;
+    return count;
+  endfunction
+
+  // nothing in flight but held responses
+  function automatic bit only_held_left();
+    if (aw_queue.size() != 0 || w_data.size() != 0 || w_index != 0 || b_busy || r_busy)
+      return 0;
+    foreach (b_queue[i])
+      if (b_queue[i].due != HELD)
+        return 0;
+    foreach (r_queue[i])
+      if (r_queue[i].due != HELD)
+        return 0;
+    return 1;
+  endfunction
+
+  // first error
+
+  function automatic int error_kind(int kind, bit write);
+    case (kind)
+      KIND_SEGMENT: return write ? ERROR_SEGMENT_WRITE : ERROR_SEGMENT_READ;
+      KIND_TABLE: return write ? ERROR_TABLE_WRITE : ERROR_TABLE_READ;
+      default: return write ? ERROR_RING_WRITE : ERROR_RING_READ;
+    endcase
+  endfunction
+
+  // 0 word read, 1 segment read, 2 write: the region's order for completions waiting at one edge
+  function automatic int completion_rank(logic [2:0] kind);
+    case (int'(kind))
+      ERROR_TABLE_READ, ERROR_RING_READ: return 0;
+      ERROR_SEGMENT_READ: return 1;
+      default: return 2;
+    endcase
+  endfunction
+
+  function automatic void note_completion(request_t request, bit write, bit error);
+    completion_t entry;
+    entry.handshake = edge_count;
+    entry.early = 0;
+    entry.late = 0;
+    entry.id = request.id;
+    entry.kind = 3'(error_kind(int'(request.kind), write));
+    entry.error = error;
+    entry.field = {1'b1, !write, entry.kind, request.id, request.address[33:11]};
+    if (error && error_fields.size() < 64) begin
+      error_fields.push_back(entry.field);
+      error_edges.push_back(edge_count);
+    end
+    if (first_error_final)
+      return;
+    if (error)
+      errors_noted++;
+    completions.push_back(entry);
+    completions_changed = 1;
+
+    // before the first error, a completion this old can no longer delay another
+    if (errors_noted == 0)
+      while (completions.size() != 0 && completions[0].handshake < edge_count - 4 * SEGMENT_WINDOW)
+        void'(completions.pop_front());
+  endfunction
+
+  // completions other than write index that may take the completion register between its earliest edge
+  // and edge last: word reads due then, segment reads whose window meets that span, and writes of a lower
+  // ID that may wait then
+  function automatic int competitors(int index, longint last);
+    int count;
+    longint early;
+    count = 0;
+    early = completions[index].early;
+    foreach (completions[j]) begin
+      if (j == index)
+        continue;
+      case (completion_rank(completions[j].kind))
+        0: if (completions[j].early >= early && completions[j].early <= last) count++;
+        1: if (completions[j].early <= last && completions[j].late >= early) count++;
+        default:
+          if (completions[j].id < completions[index].id && completions[j].early <= last
+              && (j > index || completions[j].late >= early))
+            count++;
+      endcase
+    end
+    return count;
+  endfunction
+
+  // a write waits only while another completion is taken, so it has completed once the edges from its
+  // earliest outnumber those that others may take
+  function automatic longint write_latest(int index);
+    longint last;
+    last = completions[index].early;
+    while (last - completions[index].early + 1 <= competitors(index, last)) begin
+      last++;
+      if (last - completions[index].early > 4096) begin
+        fail("first error: no bound for a write's completion");
+        break;
+      end
+    end
+    return last;
+  endfunction
+
+  // a completes before b for certain, also when both may wait at one edge
+  function automatic bit completes_before(int a, int b);
+    if (completions[a].late < completions[b].early)
+      return 1;
+    if (completions[a].late != completions[b].early)
+      return 0;
+    if (completion_rank(completions[a].kind) != completion_rank(completions[b].kind))
+      return completion_rank(completions[a].kind) < completion_rank(completions[b].kind);
+    return completion_rank(completions[a].kind) == 2 && completions[a].id < completions[b].id;
+  endfunction
+
+  function automatic void decide_first_error();
+    int chosen[$];
+    bit beaten;
+    foreach (completions[i]) begin
+      case (completion_rank(completions[i].kind))
+        0: begin
+          completions[i].early = completions[i].handshake + 1;
+          completions[i].late = completions[i].handshake + 1;
+        end
+        1: begin
+          completions[i].early = completions[i].handshake + 3;
+          completions[i].late = completions[i].handshake + 3 + SEGMENT_WINDOW;
+        end
+        default: begin
+          completions[i].early = completions[i].handshake + 2;
+          completions[i].late = completions[i].handshake + 2;
+        end
+      endcase
+    end
+    foreach (completions[i])
+      if (completion_rank(completions[i].kind) == 2)
+        completions[i].late = write_latest(i);
+
+    foreach (completions[i]) begin
+      if (!completions[i].error)
+        continue;
+      beaten = 0;
+      foreach (completions[j])
+        if (j != i && completions[j].error && completes_before(j, i))
+          beaten = 1;
+      if (!beaten)
+        chosen.push_back(i);
+    end
+    if (chosen.size() > ERROR_CHOICES)
+      fail($sformatf("first error: %0d errors may be the first, more than the bench compares", chosen.size()));
+    first_error_choices = chosen.size();
+    first_error_values = '0;
+    choices_latest = 0;
+    choices_text = "";
+    foreach (chosen[k]) begin
+      if (k < ERROR_CHOICES)
+        first_error_values[32*k +: 32] = completions[chosen[k]].field;
+      if (completions[chosen[k]].late > choices_latest)
+        choices_latest = completions[chosen[k]].late;
+      choices_text = {choices_text, $sformatf(" %h (edges %0d to %0d)", completions[chosen[k]].field,
+                                              completions[chosen[k]].early, completions[chosen[k]].late)};
+    end
+  endfunction
+
   function automatic void match_writes();
     while (aw_queue.size() != 0 && w_data.size() != 0) begin
       if (w_index == 0) begin
@@ -647,6 +889,7 @@
     endcase
     if (b_active.resp != 0)
       error_responses++;
+    note_completion(b_active.request, 1, b_active.resp != 0);
     writes_outstanding--;
     b_busy = 0;
   endfunction
@@ -661,6 +904,7 @@
     end
     if (r_active.error_beats != 0)
       error_responses++;
+    note_completion(r_active.request, 0, r_active.error_beats != 0);
     page = r_active.request.address[39:11];
     case (int'(r_active.request.kind))
       KIND_SEGMENT: begin
@@ -811,6 +1055,24 @@
       awready <= chance(aw_ready_percent);
       wready <= chance(w_ready_percent);
       arready <= chance(ar_ready_percent);
+
+      // A completion noted from here on comes after every choice, and the block has written the field.
+      if (completions_changed && errors_noted != 0) begin
+        decide_first_error();
+        completions_changed = 0;
+      end
+      if (!first_error_final && errors_noted != 0 && edge_count >= choices_latest + 2) begin
+        first_error_final = 1'b1;
+        first_error_decisions++;
+        if (first_error_choices > 1) begin
+          first_error_ambiguous++;
+          $display("first error: %0d errors complete too close to tell their order:%s", first_error_choices,
+                   choices_text);
+        end
+        if (first_error_choices > first_error_widest)
+          first_error_widest = first_error_choices;
+        completions.delete();
+      end
     end
     idle = aw_queue.size() == 0 && w_data.size() == 0 && b_queue.size() == 0 && !b_busy
            && r_queue.size() == 0 && !r_busy && writes_outstanding == 0 && reads_outstanding == 0
--- a/tb/sq_tb.sv
+++ b/tb/sq_tb.sv
@@ -74,6 +74,9 @@
   int ring_batches_written;
   int error_responses;
   longint last_segment_write_edge;
+  int first_error_choices;
+  logic [32*ERROR_CHOICES-1:0] first_error_values;
+  logic first_error_final;
 
   dakara_sq dut (
     .clk(clk),
@@ -152,6 +155,9 @@
     .ring_batches_written(ring_batches_written),
     .error_responses(error_responses),
     .last_segment_write_edge(last_segment_write_edge),
+    .first_error_choices(first_error_choices),
+    .first_error_values(first_error_values),
+    .first_error_final(first_error_final),
     .dram_enable(dram_enable),
     .table_base(table_base),
     .ring_base(ring_base),
@@ -209,6 +215,9 @@
     .ring_batches_written(ring_batches_written),
     .error_responses(error_responses),
     .last_segment_write_edge(last_segment_write_edge),
+    .first_error_choices(first_error_choices),
+    .first_error_values(first_error_values),
+    .first_error_final(first_error_final),
     .idle(dram_idle)
   );
 
@@ -223,6 +232,7 @@
   // run settings
   real period_ns = 0.938;
   string test_name = "";
+  string then_name = "";
   int seed = 1;
   longint watchdog_cycles = 200000;
   longint cycle = 0;
@@ -1235,6 +1245,7 @@
 
   task automatic test_power();
     int waited;
+    int mark;
     setup_dram(512);
     fast_dram();
     memory.r_latency_min = 60;
@@ -1243,6 +1254,10 @@
     for (int q = 0; q < queues; q++)
       write_register(queue_register(q, FIELD_QCONFIG), 64'h0000_0201);
 
+    // errors ahead of the power-down, whose first must stay through it
+    memory.error_next[ERROR_RING_READ] = 1;
+    memory.error_next[ERROR_SEGMENT_WRITE] = 1;
+
     // power-down with refills, spills and write-backs in flight
     shared_set_fill(600);
     wait_accepted(40000, "deep traffic");
@@ -1258,15 +1273,23 @@
     end
     if (waited >= 20000)
       fail("power: no moment with refills, spills and write-backs in flight");
+    if (memory.error_fields.size() == 0)
+      fail("power: no error ahead of the power-down");
+    mark = traffic.axi_errors_seen.size();
+    read_register(REG_AXI_ERRORS);
     power_down(20000);
     read_register(REG_STATUS);
+    read_register(REG_AXI_ERRORS);
     traffic.push_beats(2, 40);
     cycles(2000);
+    read_register(REG_AXI_ERRORS);
     power_up(2000);
     read_register(REG_STATUS);
+    read_register(REG_AXI_ERRORS);
     wait_drained(60000, "traffic after power-up");
     wait_quiet(20000, "power");
     check_registers("registers after power-up");
+    check_first_error_held(mark, 5, "power: AXI_ERRORS across the power-down");
 
     // core reset while the region is off, with pwr_ack following pwr_req in reset
     traffic.all_qready(0);
@@ -1303,15 +1326,20 @@
       fail("pwr_ack high after a core reset with pwr_req low");
     cycles(400);
     setup_dram(512);
+    memory.error_next[ERROR_SEGMENT_READ] = 1;
     deep_traffic(400);
     cycles(2000);
     traffic.all_qready(1);
     wait_drained(60000, "DRAM traffic after power-on");
     wait_quiet(20000, "power-on");
+    mark = traffic.axi_errors_seen.size();
     check_registers("registers after power-on");
     if (segment_writes == 0)
       fail("power: no spill after power-on");
     idle_power_cycles();
+    traffic.push_packet(OP_READ, REG_AXI_ERRORS, {draw(), draw()}, FLAG_QUIET);
+    wait_drained(4000, "AXI_ERRORS after the idle power cycles");
+    check_first_error_held(mark, 2, "power: AXI_ERRORS across the idle power cycles");
     $display("power: %0d power-downs, %0d power-ups", power_downs, power_ups);
   endtask
 
@@ -1646,6 +1674,172 @@
     check_registers("churn registers");
   endtask
 
+  // first error since reset
+
+  string error_names[6] = '{"segment write", "segment read", "page table entry read", "page table entry write",
+                            "ring batch read", "ring batch write"};
+
+  // AXI_ERRORS at a quiet point, on all 64 bits
+  task automatic expect_axi_errors(string what, int count, logic [31:0] first);
+    traffic.push_packet(OP_READ, REG_AXI_ERRORS, {draw(), draw()}, FLAG_QUIET);
+    wait_drained(20000, what);
+    if (traffic.axi_errors_value !== {first, 32'(count)})
+      fail($sformatf("%s: AXI_ERRORS %h, expected first error %h and %0d errors", what, traffic.axi_errors_value,
+                     first, count));
+  endtask
+
+  // the reads of AXI_ERRORS from index mark on give one first error
+  task automatic check_first_error_held(int mark, int reads, string what);
+    logic [31:0] first;
+    if (traffic.axi_errors_seen.size() - mark != reads) begin
+      fail($sformatf("%s: %0d reads of AXI_ERRORS answered, expected %0d", what,
+                     traffic.axi_errors_seen.size() - mark, reads));
+      return;
+    end
+    first = traffic.axi_errors_seen[mark][63:32];
+    if (!first[31])
+      fail($sformatf("%s: AXI_ERRORS %h holds no first error", what, traffic.axi_errors_seen[mark]));
+    if (memory.first_error_final && memory.first_error_choices == 1 && first !== memory.first_error_values[31:0])
+      fail($sformatf("%s: AXI_ERRORS[63:32] %h, the first error at the ports %h", what, first,
+                     memory.first_error_values[31:0]));
+    for (int i = mark + 1; i < traffic.axi_errors_seen.size(); i++)
+      if (traffic.axi_errors_seen[i][63:32] !== first)
+        fail($sformatf("%s: AXI_ERRORS[63:32] %h in read %0d, %h in the first", what,
+                       traffic.axi_errors_seen[i][63:32], i - mark + 1, first));
+  endtask
+
+  // traffic that gives transfers of a kind, up to a quiet point
+  task automatic transfers_of(int kind);
+    case (kind)
+      ERROR_SEGMENT_WRITE, ERROR_SEGMENT_READ: begin
+        traffic.all_qready(0);
+        cycles(4);
+        traffic.push_beats(0, 1400);
+        wait_accepted(20000, "queue 0 spilling");
+        traffic.all_qready(1);
+      end
+      ERROR_TABLE_READ, ERROR_TABLE_WRITE: begin
+        shared_set_fill(600);
+        wait_accepted(40000, "map traffic");
+        traffic.all_qready(1);
+      end
+      ERROR_RING_WRITE: begin
+        traffic.all_qready(0);
+        cycles(4);
+        traffic.push_beats(3, 9000);
+        wait_accepted(60000, "deep queue");
+        traffic.set_qready(3, 1, 0);
+      end
+      default: ;
+    endcase
+    wait_drained(60000, $sformatf("%s traffic", error_names[kind]));
+    wait_quiet(20000, $sformatf("%s traffic", error_names[kind]));
+  endtask
+
+  // A B error on a segment write and an R error whose last beat comes at the same edge. A word read completes
+  // at the next edge, ahead of the write; a segment read completes once its beat 15 has left for the banks,
+  // after the write. Both responses are held until the traffic settles with nothing else in flight.
+  task automatic errors_at_one_edge(int read_kind);
+    int waited;
+    int read_error;
+    logic [31:0] expected;
+    core_reset(4, 0);
+    expect_axi_errors($sformatf("after rst_n, ahead of the B error and the %s error", error_names[read_kind]), 0, 0);
+    setup_dram(512);
+    fast_dram();
+    wait_quiet(20000, "pool filled");
+    traffic.all_qready(0);
+    cycles(4);
+
+    // for a segment read, queue 0 refills while queue 1 spills
+    if (read_kind == ERROR_SEGMENT_READ) begin
+      traffic.push_beats(0, 1400);
+      wait_accepted(20000, "queue 0 spilling");
+      traffic.set_qready(0, 1, 0);
+    end
+    memory.hold_errors = 1;
+    memory.error_next[ERROR_SEGMENT_WRITE] = 1;
+    memory.error_next[read_kind] = 1;
+    traffic.push_beats((read_kind == ERROR_SEGMENT_READ) ? 1 : 0, 1400);
+    waited = 0;
+    while (memory.held_errors() < 2 && waited < 40000) begin
+      @(posedge clk);
+      waited++;
+    end
+    waited = 0;
+    while (!(memory.only_held_left() && traffic.pending.size() == 0) && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (memory.held_errors() != 2 || !memory.only_held_left())
+      fail($sformatf("first error: %0d errors held, %0s", memory.held_errors(),
+                     memory.only_held_left() ? "nothing else in flight" : "other transfers in flight"));
+
+    // the write's B goes out with the read's last beat
+    void'(memory.release_held_error(0));
+    if (read_kind == ERROR_SEGMENT_READ)
+      cycles(15);
+    void'(memory.release_held_error(1));
+    memory.hold_errors = 0;
+    cycles(10);
+    traffic.all_qready(1);
+    wait_drained(60000, "traffic after the errors at one edge");
+    wait_quiet(20000, "traffic after the errors at one edge");
+    if (memory.error_fields.size() != 2 || memory.error_edges[0] != memory.error_edges[1]
+        || memory.error_fields[0][30] == memory.error_fields[1][30]) begin
+      fail($sformatf("first error: %0d errors, not a B and an R at one edge", memory.error_fields.size()));
+      return;
+    end
+    read_error = memory.error_fields[0][30] ? 0 : 1;
+    expected = memory.error_fields[read_kind == ERROR_SEGMENT_READ ? 1 - read_error : read_error];
+    expect_axi_errors($sformatf("B error and %s error at one edge", error_names[read_kind]), 2, expected);
+    $display("first_error: B error %h and %s error %h at edge %0d, AXI_ERRORS %h",
+             memory.error_fields[1 - read_error], error_names[read_kind], memory.error_fields[read_error],
+             memory.error_edges[0], traffic.axi_errors_value);
+  endtask
+
+  task automatic test_first_error();
+    logic [31:0] first;
+
+    // each kind of transfer gives the first error after its own reset
+    for (int kind = 0; kind < 6; kind++) begin
+      core_reset(4, 0);
+      expect_axi_errors($sformatf("after rst_n, ahead of the %s error", error_names[kind]), 0, 0);
+      memory.error_next[kind] = 1;
+      setup_dram(512);
+      fast_dram();
+      transfers_of(kind);
+      if (memory.error_next[kind] != 0 || memory.error_fields.size() != 1) begin
+        fail($sformatf("first error: no %s was answered with an error (%0d errors)", error_names[kind],
+                       memory.error_fields.size()));
+        memory.error_next[kind] = 0;
+        continue;
+      end
+      first = memory.error_fields[0];
+      if (first[29:27] != 3'(kind))
+        fail($sformatf("first error: the memory gives kind %0d to a %s", first[29:27], error_names[kind]));
+      expect_axi_errors($sformatf("%s error", error_names[kind]), 1, first);
+      $display("first_error: %s error, AXI_ERRORS %h", error_names[kind], traffic.axi_errors_value);
+    end
+
+    // later errors count, and the ring batch write stays the first
+    memory.error_next[ERROR_SEGMENT_WRITE] = 2;
+    memory.error_next[ERROR_SEGMENT_READ] = 1;
+    transfers_of(ERROR_SEGMENT_WRITE);
+    if (memory.error_fields.size() != 4)
+      fail($sformatf("first error: %0d errors after three later ones", memory.error_fields.size()));
+    expect_axi_errors("three later errors", memory.error_fields.size(), first);
+    $display("first_error: three later errors, AXI_ERRORS %h", traffic.axi_errors_value);
+
+    // jtag_trst_n alone leaves the field
+    jtag.assert_trst(55.0);
+    jtag.release_trst();
+    expect_axi_errors("after jtag_trst_n", memory.error_fields.size(), first);
+
+    errors_at_one_edge(ERROR_RING_READ);
+    errors_at_one_edge(ERROR_SEGMENT_READ);
+  endtask
+
   // spilled segments as the W channel shows them: a 16-beat burst is a segment, and its first beat
   // names the queue and position
   bit spill_watch = 0;
@@ -1892,6 +2086,7 @@
       "mbist": test_mbist();
       "latency": test_latency();
       "churn": test_churn();
+      "first_error": test_first_error();
       "far_first": begin
         setup_dram(512);
         fast_dram();
@@ -1901,7 +2096,19 @@
       "workload_miss": workload(1, 2048);
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
+
+    // Sign-off takes twelve runs at most, so a further test can follow the first in one run.
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("then test %s", then_name);
+      case (then_name)
+        "first_error": test_first_error();
+        default: fail($sformatf("unknown test '%s'", then_name));
+      endcase
+    end
     cycles(20);
+    if (memory.first_error_decisions != 0)
+      $display("%s: first error decided %0d times, %0d of them among more than one error (at most %0d)", test_name,
+               memory.first_error_decisions, memory.first_error_ambiguous, memory.first_error_widest);
     $display("%s: %0d cycles", test_name, cycle);
     finish_run();
   end
--- a/tb/sq_tb_pkg.sv
+++ b/tb/sq_tb_pkg.sv
@@ -47,6 +47,7 @@
   localparam int CHECK_STATUS_BITS = 4;
   localparam int CHECK_LEARN = 5;
   localparam int CHECK_MOVING = 6;
+  localparam int CHECK_FIRST_ERROR = 7;
   localparam int CHECK_END = 255;
 
   // ingress entry kinds
@@ -72,8 +73,19 @@
     longint low;
     longint second;
     int counter;
+    bit count_exact;
+    bit unset_allowed;
   } reply_expect_t;
 
+  // kinds of transfer in AXI_ERRORS[61:59]
+  localparam int ERROR_SEGMENT_WRITE = 0;
+  localparam int ERROR_SEGMENT_READ = 1;
+  localparam int ERROR_TABLE_READ = 2;
+  localparam int ERROR_TABLE_WRITE = 3;
+  localparam int ERROR_RING_READ = 4;
+  localparam int ERROR_RING_WRITE = 5;
+  localparam int ERROR_CHOICES = 8;
+
   // queue count of the design, read from the ID register at the start of a run
   int queues = 16;
 
--- a/tb/sq_traffic.sv
+++ b/tb/sq_traffic.sv
@@ -21,6 +21,9 @@
   input  int                 ring_batches_written,
   input  int                 error_responses,
   input  longint             last_segment_write_edge,
+  input  int                 first_error_choices,
+  input  logic [32*ERROR_CHOICES-1:0] first_error_values,
+  input  logic               first_error_final,
   output logic               dram_enable,
   output logic [39:0]        table_base,
   output logic [39:0]        ring_base,
@@ -88,6 +91,10 @@
   reply_expect_t vector_replies[$];
   int replies_seen;
 
+  // AXI_ERRORS as last read
+  logic [63:0] axi_errors_value = '0;
+  logic [63:0] axi_errors_seen[$];
+
   // egress checks
   longint edge_count = 0;
   longint release_edge = 0;
@@ -439,6 +446,15 @@
       result.check = CHECK_FIELDS;
     if (result.check == CHECK_WINDOW_EMPTY)
       result.value_mask = 64'h0003_ffff_0003_ffff;
+
+    // [63:32] holds the first error since reset, 0 only while it may not have completed. At a quiet point
+    // every transfer has completed, also a refill whose beats have all left.
+    if (address == REG_AXI_ERRORS && (!exact || first_error_choices != 0)) begin
+      result.check = CHECK_FIRST_ERROR;
+      result.value_mask = '1;
+      result.count_exact = exact;
+      result.unset_allowed = !exact && !first_error_final;
+    end
     return result;
   endfunction
 
@@ -543,6 +559,11 @@
       fail($sformatf("reply %h, expected %h", data, expected.reply));
       return;
     end
+    if (expected.counter == int'(REG_AXI_ERRORS) && expected.reply[3:0] == OP_READ
+        && expected.reply[23:16] == STATUS_DONE) begin
+      axi_errors_value = value;
+      axi_errors_seen.push_back(value);
+    end
     case (expected.check)
       CHECK_EXACT:
         if (value != expected.reply[127:64])
@@ -572,10 +593,32 @@
         if ((value & ~expected.value_mask) != 0 || !moving_register_ok(expected, value))
           fail($sformatf("register %04h read %h, outside what traffic allows (appended %0d, dequeued %0d when read)",
                          expected.counter, value, expected.low, expected.second));
+      CHECK_FIRST_ERROR: begin
+        if (expected.count_exact && value[31:0] != expected.reply[95:64])
+          fail($sformatf("AXI_ERRORS read %h, expected %0d errors", value, expected.reply[95:64]));
+        if (value[63:32] == 0 ? !expected.unset_allowed : !first_error_allowed(value[63:32]))
+          fail($sformatf("AXI_ERRORS read %h, expected [63:32] %s", value,
+                         first_error_text(expected.unset_allowed)));
+      end
       default: fail("bad reply check");
     endcase
   endfunction
 
+  function automatic bit first_error_allowed(logic [31:0] value);
+    for (int k = 0; k < first_error_choices && k < ERROR_CHOICES; k++)
+      if (first_error_values[32*k +: 32] == value)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic string first_error_text(bit unset_allowed);
+    string text;
+    text = unset_allowed ? "0" : "";
+    for (int k = 0; k < first_error_choices && k < ERROR_CHOICES; k++)
+      text = {text, (text == "") ? "" : " or ", $sformatf("%h", first_error_values[32*k +: 32])};
+    return (text == "") ? "nonzero with no error seen" : text;
+  endfunction
+
   // counters and positions read in mid-traffic lie between their values at the read and at the reply
   function automatic bit moving_register_ok(reply_expect_t expected, logic [63:0] value);
     int queue;
--- a/model/sq_model.py
+++ b/model/sq_model.py
@@ -62,6 +62,10 @@
 DRAM_REGISTERS = (PT_BASE, RING_BASE, RING_SIZE, RING_HEAD, RING_TAIL)
 QCONFIG_MASK = 0xF01
 
+# kinds of transfer in AXI_ERRORS[61:59]; the reads come back on R, the writes on B
+SEGMENT_WRITE, SEGMENT_READ, TABLE_READ, TABLE_WRITE, RING_READ, RING_WRITE = range(6)
+READ_KINDS = (SEGMENT_READ, TABLE_READ, RING_READ)
+
 # reply check kinds in the vector files
 CHECK_EXACT = 0
 CHECK_WINDOW_EMPTY = 1
@@ -115,6 +119,14 @@
     }
 
 
+def first_error_field(kind, tag, address):
+    """AXI_ERRORS[63:32] for an error on a transfer of this kind, AXI ID and DRAM address."""
+    if kind not in range(6) or not 0 <= tag < 16:
+        raise ValueError(f"no transfer of kind {kind} with ID {tag}")
+    channel = 1 if kind in READ_KINDS else 0
+    return (1 << 31) | (channel << 30) | (kind << 27) | (tag << 23) | ((address >> 11) & ((1 << 23) - 1))
+
+
 class Unspecified(Exception):
     """A request whose outcome interface.rst leaves open."""
 
@@ -127,6 +139,7 @@
     def reset(self):
         self.registers = {address: 0 for address in WRITE_MASKS}
         self.counters = {address: 0 for address in COUNTERS}
+        self.first_error = 0
         self.enable = [1] * self.queues
         self.lookahead = [8] * self.queues
         self.contents = [[] for _ in range(self.queues)]
@@ -164,6 +177,19 @@
     def count(self, counter, amount=1):
         self.counters[counter] = (self.counters[counter] + amount) & MASK32
 
+    # DRAM completions, in the order in which the region completes them
+
+    def completion(self, kind, tag, address, error):
+        """A transfer completed; an error counts, and the first since reset is kept."""
+        field = first_error_field(kind, tag, address)
+        if error:
+            self.count(AXI_ERRORS)
+            if not self.first_error:
+                self.first_error = field
+
+    def axi_errors(self):
+        return self.counters[AXI_ERRORS] | (self.first_error << 32)
+
     # egress
 
     def egress(self, queue):
@@ -237,6 +263,8 @@
         if address in COUNTERS:
             if not self.quiet():
                 raise Unspecified("counter moves with traffic")
+            if address == AXI_ERRORS:
+                return self.axi_errors()
             return self.counters[address]
         queue, field = divmod(address - QUEUE_BASE, 4)
         if field == QCONFIG:
@@ -476,10 +504,56 @@
     except Unspecified:
         pass
     assert Model(12).ingress(12, 0) == make_reply(OP_DROPPED, 0, NO_QUEUE, 12)
+
+    # AXI_ERRORS: the count, and the first error since reset, which later errors leave alone
+    model = Model()
+    assert model.read(AXI_ERRORS) == 0
+    model.completion(SEGMENT_WRITE, 3, 0x12_3456_7800, error=False)
+    assert model.read(AXI_ERRORS) == 0
+    model.completion(TABLE_READ, 9, 0x40_0000_1004, error=True)
+    first = (1 << 31) | (1 << 30) | (TABLE_READ << 27) | (9 << 23) | 0x000002
+    assert model.read(AXI_ERRORS) == 1 | (first << 32)
+    model.completion(RING_WRITE, 15, 0xFF_FFFF_FFE0, error=True)
+    model.completion(SEGMENT_READ, 0, 0x8_0000_0600, error=True)
+    assert model.read(AXI_ERRORS) == 3 | (first << 32)
+    reply = model.ingress(CONFIG_QID, make_packet(OP_READ, 4, AXI_ERRORS))
+    assert split_reply(reply)["value"] == 3 | (first << 32)
+    assert model.ingress(CONFIG_QID, make_packet(OP_WRITE, 5, AXI_ERRORS, 0)) == \
+        make_reply(OP_WRITE, 5, READ_ONLY)
+    assert model.read(AXI_ERRORS) >> 32 == first
+    model.reset()
+    assert model.read(AXI_ERRORS) == 0
+    fields = {kind: first_error_field(kind, 5, 0x3_FFFF_F800) for kind in range(6)}
+    assert [fields[kind] >> 30 & 1 for kind in range(6)] == [0, 1, 1, 0, 1, 0]
+    assert all(fields[kind] >> 27 & 7 == kind and fields[kind] >> 23 & 0xF == 5
+               and fields[kind] & 0x7FFFFF == 0x7FFFFF for kind in range(6))
+    # address bits above [33:11] do not fit the field
+    assert first_error_field(RING_READ, 1, 1 << 34) & 0x7FFFFF == 0
+    for kind in range(6):
+        model = Model()
+        model.completion(kind, kind + 2, 0x1000 * (kind + 1), error=True)
+        model.completion((kind + 1) % 6, 0, 0, error=True)
+        assert model.read(AXI_ERRORS) == 2 | first_error_field(kind, kind + 2, 0x1000 * (kind + 1)) << 32
+    try:
+        first_error_field(6, 0, 0)
+        raise AssertionError("a seventh kind of transfer was accepted")
+    except ValueError:
+        pass
     case = config_case(12)
     assert case.expected and len(case.stimulus) > len(case.expected) // 2
     drops = sum(1 for _, reply in case.expected if reply & 0xF == OP_DROPPED)
     assert drops >= 20
+
+    # the vectors have no DRAM, so every AXI_ERRORS read gives 0 in all 64 bits
+    replay = Model(12)
+    errors_read = []
+    for flags, qid, data in case.stimulus:
+        if flags & FLAG_QUIET:
+            replay.drain()
+        reply = replay.ingress(qid, data)
+        if qid == CONFIG_QID and data & 0xF == OP_READ and (data >> 16) & 0xFFFF == AXI_ERRORS:
+            errors_read.append(split_reply(reply))
+    assert len(errors_read) >= 2 and all(read["status"] == DONE and read["value"] == 0 for read in errors_read)
     print("model self-test: 1 passed, 0 failed")
 
 
--- a/tests/own/dram_model.sv
+++ b/tests/own/dram_model.sv
@@ -47,6 +47,9 @@
   int           accepted_writes = 0;
   int           accepted_reads = 0;
 
+  // the next read bursts are answered with SLVERR on every beat
+  int           error_reads = 0;
+
   initial begin
     awready = 1'b0;
     wready = 1'b0;
@@ -134,8 +137,14 @@
           rid <= reads[0].id;
           rdata <= word(reads[0].address + 40'(32 * beat));
           rresp <= 2'b00;
+          if (error_reads > 0) begin
+            rresp <= 2'b10;
+          end
           rlast <= beat == reads[0].beats - 1;
           if (beat == reads[0].beats - 1) begin
+            if (error_reads > 0) begin
+              error_reads--;
+            end
             void'(reads.pop_front());
             beat = 0;
           end else begin
--- a/tests/own/sw_off_tb.sv
+++ b/tests/own/sw_off_tb.sv
@@ -510,6 +510,16 @@
     status = data[15:0];
   endtask
 
+  // AXI_ERRORS[63:32] holds the first error since reset in the always-on order tracker; it is read through
+  // the configuration port, so that the check holds for the netlists too
+  task automatic check_first_error(input string when, input logic [31:0] expected);
+    logic [63:0] value;
+    read_register(16'h0017, value);
+    if (value[63:32] !== expected) begin
+      fail($sformatf("%s: AXI_ERRORS[63:32] %h, expected %h", when, value[63:32], expected));
+    end
+  endtask
+
   // the region goes off by the handshake, then its outputs become unknown
   task automatic power_down();
     pwr_req <= 1'b1;
@@ -536,6 +546,7 @@
     logic [63:0] value;
     logic [15:0] bist_status;
     int spilled;
+    logic [31:0] first_error;
 
     isolation_off = $test$plusargs("isolation_off");
     region_random = $test$plusargs("region_random");
@@ -598,13 +609,16 @@
       @(posedge clk);
     end
     $display("cycle %0d: %0d dram writes", cycle, u_dram.accepted_writes);
+    check_first_error("no error yet", 32'd0);
 
     // off while its consumer resumes and refills are wanted, with resident traffic going on
     consuming = '1;
     sending = 4'b1110;
     wait_cycles(20);
     power_down();
+    check_first_error("region off, no error yet", 32'd0);
     wait_cycles(800);
+    check_first_error("region off for 800 cycles, no error yet", 32'd0);
     sending = '0;
     wait_cycles(300);
     read_register(16'h0002, value);
@@ -616,14 +630,24 @@
       fail($sformatf("bist status %h while off: expected region fail bits 1 and region not powered", bist_status));
     end
 
+    check_first_error("region off ahead of power-up, no error yet", 32'd0);
+
     // on again, so that refills bring queue 0 back in order
+    u_dram.error_reads = 1;
     power_up();
     drain_queues(3000);
+    read_register(16'h0017, value);
+    first_error = value[63:32];
+    if (value[31:0] !== 32'd1 || first_error[31:30] !== 2'b11) begin
+      fail($sformatf("AXI_ERRORS %h after one read error", value));
+    end
 
     // a core reset while off leaves the region off and the acknowledge high
     sending = 4'b1110;
     power_down();
+    check_first_error("region off with a first error", first_error);
     wait_cycles(300);
+    check_first_error("region off 300 cycles with a first error", first_error);
     sending = '0;
     while (in_valid) @(posedge clk);
     @(negedge clk);
@@ -637,6 +661,7 @@
     if (pwr_ack !== 1'b1) begin
       fail("pwr_ack fell after a core reset while off");
     end
+    check_first_error("core reset while off", 32'd0);
     sending = '1;
     wait_cycles(400);
     drain_queues(600);
@@ -644,6 +669,7 @@
     if (value[2:1] !== 2'b10) begin
       fail($sformatf("status %h after reset while off", value));
     end
+    check_first_error("still off after the core reset", 32'd0);
 
     $display("%0d cycles, %0d dram writes, %0d dram reads, %0d errors", cycle, u_dram.accepted_writes,
              u_dram.accepted_reads, errors);
