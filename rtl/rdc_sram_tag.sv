// Tag array, 64 words of 64 bits, one read and one write port.
module rdc_sram_tag (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);
endmodule
