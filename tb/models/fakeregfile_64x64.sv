// Simulation model of the fakeregfile_64x64 1R1W register file, pins as in its LEF
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 64;
  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [WORDS];

  // Power-up contents
  // With +sram_seed=N the array starts from contents drawn from N and the instance name, as
  // silicon powers up with arbitrary contents, but repeatable. Without it the array starts as
  // the simulator leaves it.
  function automatic logic [31:0] mix(logic [31:0] value);
    value = (value ^ (value >> 16)) * 32'h7feb352d;
    value = (value ^ (value >> 15)) * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  initial begin : power_up
    int unsigned seed;
    string name;
    logic [31:0] hash;
    if ($value$plusargs("sram_seed=%d", seed)) begin
      name = $sformatf("%m");
      hash = 32'h811c9dc5;
      for (int i = 0; i < name.len(); i++)
        hash = (hash ^ 32'(name.getc(i))) * 32'h01000193;
      hash = mix(hash ^ mix(seed));
      for (int a = 0; a < WORDS; a++)
        for (int k = 0; k < WIDTH / 32; k++)
          memory[a][32*k +: 32] = mix(hash ^ 32'(WIDTH / 32 * a + k));
      $display("power-up contents of %m from sram seed %0d", seed);
    end
  end

  // write the bits whose mask bit is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // A read of the word written at the same edge returns the old contents. The Liberty does not
  // define that case, so the design must not rely on it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
