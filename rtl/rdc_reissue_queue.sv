// Reissue queue of one plane, two writes and one read a cycle, with its port register.
module rdc_reissue_queue #(
  parameter int DEPTH = 5
) (
  input  logic          clk,
  input  logic          port_rst,         // clears out_valid, one edge ahead of rst
  input  logic          rst,
  input  logic          scan_en,
  input  logic          flush,            // drops every entry and the port register
  input  logic [1:0]    wr_valid,         // wr_valid[0] is the older of the two
  input  logic [159:0]  wr_data [2],
  output logic [2:0]    free,             // registered free entries, port register excluded
  output logic          out_valid,        // the port, from flops
  input  logic          out_ready,
  output logic [159:0]  out_data,
  output logic          sent              // a transfer on the port this cycle
);

  localparam int PW = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;

  logic [159:0]  entry [DEPTH];
  logic [PW-1:0] head;
  logic [PW-1:0] tail;
  logic [2:0]    count;

  // WRITE ORDER
  // Writes always go to the tail entries, also when the port register takes
  // the first one directly. That entry is then popped in the same cycle, so
  // the write enables and data selects never depend on out_ready.
  logic          any_write;
  logic          two_writes;
  logic [159:0]  first_data;
  logic [PW-1:0] tail_next_one;
  logic [PW-1:0] tail_next_two;

  assign any_write = |wr_valid;
  assign two_writes = &wr_valid;
  assign first_data = wr_valid[0] ? wr_data[0] : wr_data[1];
  assign tail_next_one = (tail == PW'(DEPTH - 1)) ? '0 : tail + 1'b1;
  assign tail_next_two = (tail_next_one == PW'(DEPTH - 1)) ? '0 : tail_next_one + 1'b1;

  // PORT LOAD
  logic          have_entry;
  logic          port_open;
  logic          port_load;
  logic [PW-1:0] head_next_one;

  assign have_entry = count != 3'd0;
  assign port_open = ~out_valid | out_ready;
  assign port_load = port_open & (have_entry | any_write);
  assign head_next_one = (head == PW'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign sent = out_valid & out_ready;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;
    logic [159:0] held;

    assign write_first = any_write & ~flush & (tail == PW'(i));
    assign write_second = two_writes & ~flush & (tail_next_one == PW'(i));

    rdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_first ? first_data : wr_data[1];
    end

    assign entry[i] = held;
  end

  // PORT REGISTER
  // The out_ready input selects the load but never opens a gate.
  logic data_clk;

  rdc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (have_entry | any_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (port_load) begin
      out_data <= have_entry ? entry[head] : first_data;
    end
  end

  // POINTERS AND COUNTS
  logic          control_clk;
  logic [2:0]    count_next;

  assign count_next = count + {2'b00, any_write} + {2'b00, two_writes} - {2'b00, port_load};

  rdc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (port_rst | flush | any_write | out_valid | have_entry),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst | flush) begin
      head <= '0;
      tail <= '0;
      count <= 3'd0;
      free <= 3'(DEPTH);
    end
    else begin
      if (port_load)
        head <= head_next_one;
      if (two_writes)
        tail <= tail_next_two;
      else if (any_write)
        tail <= tail_next_one;
      count <= count_next;
      free <= 3'(DEPTH) - count_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (port_rst | flush)
      out_valid <= 1'b0;
    else
      out_valid <= port_load | (out_valid & ~out_ready);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && !flush)
      assert ({2'b00, any_write} + {2'b00, two_writes} <= free);
  end

endmodule
