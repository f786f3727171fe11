module dram_model #(
  parameter int LATENCY = 40
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    awid,
  input  logic [39:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic          awvalid,
  output logic          awready,
  input  logic [255:0]  wdata,
  input  logic [31:0]   wstrb,
  input  logic          wlast,
  input  logic          wvalid,
  output logic          wready,
  output logic [3:0]    bid,
  output logic [1:0]    bresp,
  output logic          bvalid,
  input  logic          bready,
  input  logic [3:0]    arid,
  input  logic [39:0]   araddr,
  input  logic [7:0]    arlen,
  input  logic          arvalid,
  output logic          arready,
  output logic [3:0]    rid,
  output logic [255:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast,
  output logic          rvalid,
  input  logic          rready
);

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          beats;
    longint      due;
  } burst_t;

  // 32-byte words by address bits [39:5]
  logic [255:0] memory [logic [34:0]];
  burst_t       writes [$];
  burst_t       responses [$];
  burst_t       reads [$];
  longint       now = 0;
  int           beat = 0;
  int           accepted_writes = 0;
  int           accepted_reads = 0;

  // the next read bursts are answered with SLVERR on every beat
  int           error_reads = 0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    rvalid = 1'b0;
  end

  function automatic logic [255:0] word(input logic [39:0] address);
    return memory.exists(address[39:5]) ? memory[address[39:5]] : '0;
  endfunction

  task automatic preload(input logic [39:0] address, input logic [255:0] data);
    memory[address[39:5]] = data;
  endtask

  always @(posedge clk) begin
    now <= now + 1;
    awready <= $urandom_range(0, 3) != 0;
    wready <= $urandom_range(0, 3) != 0;
    arready <= $urandom_range(0, 3) != 0;
  end

  // a write takes its address, then its beats in address order, then gives its response
  always @(posedge clk) begin
    if (!rst_n) begin
      writes.delete();
      responses.delete();
      bvalid <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        writes.push_back('{awid, awaddr, int'(awlen) + 1, 0});
        accepted_writes++;
      end
      if (wvalid && wready) begin
        burst_t head;
        logic [255:0] old;
        if (writes.size() == 0) begin
          $display("ERROR %0t: W beat before its address", $time);
        end else begin
          head = writes[0];
          old = word(head.address);
          for (int i = 0; i < 32; i++) begin
            if (wstrb[i]) old[8*i +: 8] = wdata[8*i +: 8];
          end
          memory[head.address[39:5]] = old;
          writes[0].address = head.address + 40'd32;
          writes[0].beats = head.beats - 1;
          if ((head.beats == 1) != wlast) begin
            $display("ERROR %0t: wlast %b with %0d beats left", $time, wlast, head.beats);
          end
          if (head.beats == 1) begin
            head.due = now + LATENCY;
            responses.push_back(head);
            void'(writes.pop_front());
          end
        end
      end
      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end else if (!bvalid && responses.size() > 0 && responses[0].due <= now) begin
        burst_t head;
        head = responses.pop_front();
        bvalid <= 1'b1;
        bid <= head.id;
        bresp <= 2'b00;
      end
    end
  end

  // reads are answered in order, after the latency
  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      rvalid <= 1'b0;
      beat = 0;
    end else begin
      if (arvalid && arready) begin
        reads.push_back('{arid, araddr, int'(arlen) + 1, now + LATENCY});
        accepted_reads++;
      end
      if (!rvalid || rready) begin
        if (reads.size() > 0 && reads[0].due <= now) begin
          rvalid <= 1'b1;
          rid <= reads[0].id;
          rdata <= word(reads[0].address + 40'(32 * beat));
          rresp <= 2'b00;
          if (error_reads > 0) begin
            rresp <= 2'b10;
          end
          rlast <= beat == reads[0].beats - 1;
          if (beat == reads[0].beats - 1) begin
            if (error_reads > 0) begin
              error_reads--;
            end
            void'(reads.pop_front());
            beat = 0;
          end else begin
            beat++;
          end
        end else begin
          rvalid <= 1'b0;
          rid <= 'x;
          rdata <= 'x;
          rresp <= 'x;
          rlast <= 'x;
        end
      end
    end
  end

endmodule
