// Staging buffer model for the formal proofs: all 64 words of the macro, with two of its 256 bit columns.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [1:0] mem [64];
  logic [1:0] read_word;

  // Bits 0 and 128 are kept, one in each half of the word. Every other bit reads as 0.
  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= {wd_in[128], wd_in[0]};
    end
    if (ce_in & ~we_in) begin
      read_word <= mem[addr_in];
    end
  end

  assign rd_out = {127'd0, read_word[1], 127'd0, read_word[0]};

endmodule
