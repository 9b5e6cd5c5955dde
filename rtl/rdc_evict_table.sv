// Evicted-window table: connections that left the tag store with an open window.
module rdc_evict_table (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // LOOKUP AT TAG COMPARE
  input  logic [23:0]   lookup_qpn,
  output logic          lookup_hit,
  output logic [5:0]    lookup_index,

  // MISS HANDLER WRITE
  input  logic          write,
  input  logic [5:0]    write_index,
  input  logic          write_valid,
  input  logic [23:0]   write_qpn,
  input  logic [3:0]    write_mask,
  input  logic          write_refetch,

  input  logic [5:0]    query_index,
  output logic          query_refetch,  // the entry waits for a refetch after a drop
  output logic [3:0]    query_mask,
  output logic [5:0]    free_index,   // registered, valid while not full
  output logic          full,

  // FAILOVER
  input  logic [3:0]    drop,         // planes that dropped this cycle
  output logic          pick_valid,   // registered entry waiting for a refetch
  output logic [5:0]    pick_index,
  output logic [23:0]   pick_qpn,
  input  logic          refetch_clear,
  input  logic [5:0]    clear_index,
  input  logic [23:0]   clear_qpn
);

  logic [63:0] valid;
  logic [63:0] refetch;
  logic [23:0] qpn [64];
  logic [3:0]  mask [64];         // planes with unacknowledged descriptors
  logic [63:0] match;

  // LOOKUP
  always_comb begin
    lookup_hit = 1'b0;
    lookup_index = '0;
    for (int i = 0; i < 64; i++) begin
      match[i] = valid[i] & (qpn[i] == lookup_qpn);
      if (match[i]) begin
        lookup_hit = 1'b1;
        lookup_index = 6'(i);
      end
    end
  end

  assign full = &valid;

  // ENTRY FIELDS
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic entry_clk;
    rdc_clock_gate u_entry_gate (.clk(clk), .enable(write & (write_index == 6'(i))), .test_enable(scan_en), .gated_clk(entry_clk));

    logic [23:0] entry_qpn;

    always_ff @(posedge entry_clk) begin
      entry_qpn <= write_qpn;
    end

    assign qpn[i] = entry_qpn;
  end

  // FLAGS
  // A drop flags every entry whose mask holds its plane and then clears that bit, so each drop
  // gives an entry at most one refetch.
  logic [63:0] dropped;
  logic [63:0] cleared;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      dropped[i] = |(drop & mask[i]);
      cleared[i] = refetch_clear & (clear_index == 6'(i)) & (qpn[i] == clear_qpn);
    end
  end

  logic flag_clk;
  rdc_clock_gate u_flag_gate (.clk(clk), .enable(rst | write | (|drop) | refetch_clear), .test_enable(scan_en), .gated_clk(flag_clk));

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      valid <= '0;
      refetch <= '0;
      for (int i = 0; i < 64; i++) begin
        mask[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (write && write_index == 6'(i)) begin
          valid[i] <= write_valid;
          refetch[i] <= write_valid & (write_refetch | (|(drop & write_mask)));
          mask[i] <= write_mask & ~drop;
        end else begin
          refetch[i] <= valid[i] & ((refetch[i] & ~cleared[i]) | dropped[i]);
          mask[i] <= mask[i] & ~drop;
        end
      end
    end
  end

  assign query_refetch = refetch[query_index];
  assign query_mask = mask[query_index];

  // FREE ENTRY AND REFETCH PICK
  logic [5:0]  free_next;
  logic        pick_next;
  logic [5:0]  pick_index_next;

  always_comb begin
    free_next = '0;
    pick_next = 1'b0;
    pick_index_next = '0;
    for (int i = 63; i >= 0; i--) begin
      if (!valid[i]) begin
        free_next = 6'(i);
      end
      if (refetch[i]) begin
        pick_next = 1'b1;
        pick_index_next = 6'(i);
      end
    end
  end

  // The pick and free entry follow the flags one cycle after they change.
  logic changed;

  always_ff @(posedge clk) begin
    changed <= rst | write | (|drop) | refetch_clear;
  end

  logic pick_clk;
  rdc_clock_gate u_pick_gate (.clk(clk), .enable(rst | changed), .test_enable(scan_en), .gated_clk(pick_clk));

  always_ff @(posedge pick_clk) begin
    if (rst) begin
      free_index <= '0;
      pick_valid <= 1'b0;
      pick_index <= '0;
      pick_qpn <= '0;
    end else begin
      free_index <= free_next;
      pick_valid <= pick_next;
      pick_index <= pick_index_next;
      pick_qpn <= qpn[pick_index_next];
    end
  end

endmodule
