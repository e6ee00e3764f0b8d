// Simulation model of the fakeram_256x128 single-port SRAM, pins as in its LEF
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int WORDS = 256;
  localparam int WIDTH = 128;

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

  // The Liberty has one read arc from clk and says nothing of a read during a write. We let rd_out
  // show the word just written after a write cycle and hold while ce_in is low. The design never
  // uses rd_out after a write cycle.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= wd_in;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
