// Bank read crossbar: the beat select west for window spills and one plane select register a plane east.
module rdc_read_bus (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [1023:0] win_data,         // channel registers, bank k at bits 128*k +: 128
  input  logic          beat_valid,
  input  logic [1:0]    beat_pair,        // bank pair of the beat
  output logic [255:0]  bus_data,         // one cycle after beat_valid
  input  logic [3:0]    select_load,
  input  logic [2:0]    select_bank [4],
  output logic [127:0]  select_data [4]   // one cycle after select_load
);

  // BEAT SELECT WEST
  logic beat_clk;

  rdc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bus_data <= win_data[256*beat_pair +: 256];
  end

  // PLANE SELECT REGISTERS
  // Placed at the east end of the bank row, about 50 um from the reissue queues.
  for (genvar p = 0; p < 4; p++) begin : g_plane
    logic         select_clk;
    logic [127:0] selected;

    rdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (select_load[p]),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      selected <= win_data[128*select_bank[p] +: 128];
    end

    assign select_data[p] = selected;
  end

endmodule
