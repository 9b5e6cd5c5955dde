// Register slice with a registered ready toward its source and outputs from flops.
module rdc_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int RESET_LOW = 0         // low data bits cleared by reset
) (
  input  logic             clk,
  input  logic             port_rst,      // clears out_valid; rst where the output is internal
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,      // from a flop, low in reset
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,     // from a flop, low in reset
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take_in;
  logic             out_open;
  logic             out_load;
  logic             spare_load;
  logic             spare_valid_next;

  assign take_in = in_valid & in_ready;
  assign out_open = ~out_valid | out_ready;
  assign out_load = out_open & (spare_valid | take_in);
  assign spare_load = take_in & ~out_open;
  assign spare_valid_next = spare_load | (spare_valid & ~out_open);

  // CONTROL
  logic control_clk;

  rdc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (port_rst | in_valid | out_valid | spare_valid | ~in_ready),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (port_rst)
      out_valid <= 1'b0;
    else
      out_valid <= out_load | (out_valid & ~out_ready);
  end

  // DATA
  logic out_clk;
  logic spare_clk;

  // The out_ready input selects the load but never opens a gate.
  rdc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((rst & (RESET_LOW > 0)) | spare_valid | take_in),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  rdc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  logic [WIDTH-1:0]         out_next;
  logic [WIDTH-1:RESET_LOW] out_held;

  assign out_next = spare_valid ? spare_data : in_data;

  always_ff @(posedge out_clk) begin
    if (out_open) begin
      out_held <= out_next[WIDTH-1:RESET_LOW];
    end
  end

  // Control bits in the data word (such as a last flag) must be known after reset.
  if (RESET_LOW > 0) begin : g_reset_low
    logic [RESET_LOW-1:0] out_low;

    always_ff @(posedge out_clk) begin
      if (rst) begin
        out_low <= '0;
      end else if (out_open) begin
        out_low <= out_next[RESET_LOW-1:0];
      end
    end

    assign out_data = {out_held, out_low};
  end else begin : g_plain
    assign out_data = out_held;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
