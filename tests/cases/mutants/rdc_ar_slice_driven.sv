// Read address slice driven as the AXI engine drives it.
module rdc_ar_slice_driven (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,          // the rest of read_go
  output logic        taken,            // read_go
  input  logic [71:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [71:0] out_data
);

  logic after_reset;
  logic ready;

  // ENGINE RULE
  // The engine's read_go is the slice's ready ANDed with wait_valid and
  // tag_room. Both clear at every edge at which rst is high, so read_go is low
  // in the cycle after it. The engine uses the ready nowhere else.
  always_ff @(posedge clk) begin
    after_reset <= rst;
  end

  assign taken = request & ready & ~after_reset;

  rdc_skid_buffer #(
    .WIDTH (72)
  ) u_ar_slice (
    .clk       (clk),
    .port_rst  (port_rst),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (taken),
    .in_ready  (ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
