// Output port under random ready, with a source that obeys the registered stall after LAG cycles
module tb_out_if #(
  parameter int SKID = 2,
  parameter int LAG = 2
);

  localparam int WIDTH = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  logic in_valid;
  logic [WIDTH-1:0] in_data;
  logic stall;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  ipr_out_if #(
    .WIDTH(WIDTH),
    .LAST(1'b1),
    .SKID(SKID),
    .LAG(LAG)
  ) dut (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .stall(stall),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  int errors = 0;
  int sent = 0;
  int received = 0;
  int offer_percent = 100;
  int ready_percent = 100;
  logic offer = 1'b0;
  logic [WIDTH-1:0] counter = '0;
  logic [WIDTH-1:0] expected [$];
  logic was_stuck = 1'b0;
  logic [WIDTH-1:0] stuck_data;
  logic mark_last = 1'b0;
  logic reset_edge = 1'b0;

  // With LAG 2 the source is a register loaded while the stall is low, as the reconstruction
  // register is; with LAG 1 it is a handshake on the inverted stall.
  if (LAG == 2) begin : g_register
    always @(posedge clk) begin
      offer <= !stall && !rst && ($urandom_range(99) < offer_percent);
      counter <= counter + 1'b1;
      in_data <= counter | {mark_last, (WIDTH - 1)'(0)};
    end
    assign in_valid = offer;
  end else begin : g_handshake
    logic [WIDTH-1:0] data_q = '0;
    always @(posedge clk) begin
      if (!offer || !stall) begin
        offer <= !rst && ($urandom_range(99) < offer_percent);
        data_q <= counter | {mark_last, (WIDTH - 1)'(0)};
        counter <= counter + 1'b1;
      end
    end
    assign in_valid = offer & ~stall;
    assign in_data = data_q;
  end

  always @(posedge clk) begin
    if (!rst && in_valid) begin
      expected.push_back(in_data);
      sent++;
    end
    if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $error("beat %0d out with none expected", received);
        errors++;
      end else begin
        if (out_data !== expected[0]) begin
          $error("beat %0d: got %h, expected %h", received, out_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      received++;
    end
    if (was_stuck && rst_n && (!out_valid || out_data !== stuck_data)) begin
      $error("a beat that was not taken left the port");
      errors++;
    end
    if (rst_n && !out_valid && out_data[WIDTH-1] !== 1'b0) begin
      $error("last flag set on an idle port");
      errors++;
    end
    if (reset_edge && out_data[WIDTH-1] !== 1'b0) begin
      $error("last flag set after a clock edge with rst_n low");
      errors++;
    end
    reset_edge <= !rst_n;
    was_stuck <= out_valid && !out_ready;
    stuck_data <= out_data;
    if (dut.skid_count > SKID) begin
      $error("skid FIFO over depth");
      errors++;
    end
    out_ready <= $urandom_range(99) < ready_percent;
  end

  initial begin
    int start;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // full rate
    repeat (20) @(posedge clk);
    start = received;
    repeat (100) @(posedge clk);
    if (received - start != 100) begin
      $error("full rate: %0d beats in 100 cycles", received - start);
      errors++;
    end

    // random ready
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent = 95 - 15 * phase;
      offer_percent = 40 + 12 * phase;
      repeat (2000) @(posedge clk);
    end

    // reset with a last beat on the port that is not taken
    mark_last = 1'b1;
    ready_percent = 100;
    repeat (10) @(posedge clk);
    ready_percent = 0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    if (out_valid !== 1'b1 || out_data[WIDTH-1] !== 1'b1) begin
      $error("no last beat held on the port before the reset");
      errors++;
    end
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    if (out_valid !== 1'b0 || out_data[WIDTH-1] !== 1'b0) begin
      $error("valid %b, last flag %b after the first reset edge", out_valid, out_data[WIDTH-1]);
      errors++;
    end
    mark_last = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (out_valid !== 1'b0 || dut.out_data[WIDTH-1] !== 1'b0) begin
      $error("valid or last flag set at the end of reset");
      errors++;
    end
    @(negedge clk);
    expected.delete();
    rst_n = 1'b1;
    ready_percent = 100;
    repeat (200) @(posedge clk);
    offer_percent = 0;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d beats lost", expected.size());
      errors++;
    end

    $display("out_if SKID %0d LAG %0d: %0d beats sent, %0d received, %0d errors", SKID, LAG, sent,
             received, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
