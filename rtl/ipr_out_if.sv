// Output stream port: port register and skid FIFO, with a registered stall back into the pipeline.
// The raw ready pin steers the port register and the skid FIFO in the same cycle, so a beat that was
// not taken stays on the port and one beat a cycle leaves while ready is high. Only the stall is
// registered: it rises early enough that the LAG beats still on their way after it fit in the skid
// FIFO. The valid flop and the last flag take the raw rst_n and fall at the first edge of a reset.
module ipr_out_if #(
  parameter int WIDTH = 41,
  parameter bit LAST = 1'b1,
  parameter int SKID = 2,
  parameter int LAG = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic stall,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int CNT_W = $clog2(SKID + 1);
  localparam int SUM_W = $clog2(SKID + LAG + 2) + 1;

  logic load;
  logic skid_empty;
  logic skid_push;
  logic skid_pop;
  logic next_valid;
  logic [WIDTH-1:0] skid_head;
  logic [WIDTH-1:0] next_data;
  logic [CNT_W-1:0] skid_count;
  logic [SUM_W-1:0] held;

  // port register
  assign load = ~out_valid | out_ready;
  assign skid_empty = skid_count == '0;
  assign skid_pop = load & ~skid_empty;
  assign skid_push = in_valid & ~(load & skid_empty);
  assign next_valid = load ? (~skid_empty | in_valid) : out_valid;

  always_ff @(posedge clk) begin
    out_valid <= rst_n & next_valid;
  end

  assign next_data = skid_empty ? in_data : skid_head;

  // The last flag in the top bit is control state. Besides its reset it loads only with a beat,
  // because the data behind an idle port is never reset and would leave the flag unknown. It clears
  // on the raw rst_n as the valid does, since the port rule holds it low with the valid.
  if (LAST) begin : g_last
    always_ff @(posedge clk) begin
      if (rst || !rst_n) begin
        out_data[WIDTH-1] <= 1'b0;
      end else if (load) begin
        out_data[WIDTH-1] <= next_valid & next_data[WIDTH-1];
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        out_data[WIDTH-2:0] <= next_data[WIDTH-2:0];
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (load) begin
        out_data <= next_data;
      end
    end
  end

  ipr_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(SKID)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(skid_push),
    .push_data(in_data),
    .pop(skid_pop),
    .head(skid_head),
    .count(skid_count)
  );

  // stall for the beats still on their way
  assign held = SUM_W'(next_valid) + SUM_W'(skid_count) + SUM_W'(skid_push) - SUM_W'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= held + SUM_W'(LAG) > SUM_W'(SKID + 1);
    end
  end

endmodule
