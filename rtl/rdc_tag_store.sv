// Tag read and compare stages over four ways of 64 sets.
module rdc_tag_store
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // ARBITER
  input  logic          grant_valid,
  input  op_t           grant_op,

  // SQUASH
  input  logic [SOURCES-1:0] kill,

  // ALLOCATION FORWARD AND WRITE
  input  logic          fill5_valid,
  input  logic [23:0]   fill5_qpn,
  input  logic [1:0]    fill5_way,
  input  logic          fill6_valid,
  input  logic [23:0]   fill6_qpn,
  input  logic [1:0]    fill6_way,

  // SUMMARY AND EVICTED-WINDOW TABLE
  output logic [5:0]    compare_set,
  input  logic [3:0]    compare_valid,
  output logic [23:0]   lookup_qpn,
  input  logic          lookup_hit,
  input  logic [5:0]    lookup_index,

  // SLOT KEPT FOR A POST WITH AN EMPTY RECORD
  input  logic          empty_hold,
  input  logic [2:0]    empty_entry,
  input  logic [1:0]    empty_way,

  // STAGE 4 REGISTER
  output logic          s4_valid,
  output op_t           s4_op,
  output logic          s4_hit,
  output logic [1:0]    s4_way,
  output logic [71:0]   s4_tags,
  output logic          s4_table_hit,
  output logic [5:0]    s4_table_index,

  // STAGE VIEW FOR THE MISS HANDLER
  output logic          s3_valid,
  output op_t           s3_op
);

  // STAGE 2
  logic s2_valid;
  op_t  s2_op;

  logic s2_valid_clk;
  rdc_clock_gate u_s2_valid_gate (.clk(clk), .enable(rst | grant_valid | s2_valid), .test_enable(scan_en), .gated_clk(s2_valid_clk));

  always_ff @(posedge s2_valid_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= grant_valid;
    end
  end

  logic s2_clk;
  rdc_clock_gate u_s2_gate (.clk(clk), .enable(grant_valid), .test_enable(scan_en), .gated_clk(s2_clk));

  always_ff @(posedge s2_clk) begin
    s2_op <= grant_op;
  end

  // TAG ARRAYS
  logic [63:0] tag_read [2];
  logic [63:0] tag_write_data;
  logic [63:0] tag_write_mask;

  assign tag_write_data = {14'd0, fill6_qpn[23:6], 14'd0, fill6_qpn[23:6]};
  assign tag_write_mask = fill6_way[0] ? {32'hffffffff, 32'd0} : {32'd0, 32'hffffffff};

  for (genvar a = 0; a < 2; a++) begin : g_array
    rdc_sram_tag u_array (
      .clk          (clk),
      .read_enable  (s2_valid),
      .read_addr    (s2_op.qpn[5:0]),
      .read_data    (tag_read[a]),
      .write_enable (fill6_valid & (fill6_way[1] == a)),
      .write_addr   (fill6_qpn[5:0]),
      .write_data   (tag_write_data),
      .write_mask   (tag_write_mask)
    );
  end

  // ALLOCATION FORWARD
  // A fill at stage 5 or 6 writes the tag array after this read, so its tag and valid bit are carried to the compare.
  logic       forward_next;
  logic [1:0] forward_way_next;
  logic [17:0] forward_tag_next;

  always_comb begin
    forward_next = 1'b0;
    forward_way_next = fill6_way;
    forward_tag_next = fill6_qpn[23:6];
    if (fill6_valid && fill6_qpn[5:0] == s2_op.qpn[5:0]) begin
      forward_next = 1'b1;
    end
    if (fill5_valid && fill5_qpn[5:0] == s2_op.qpn[5:0]) begin
      forward_next = 1'b1;
      forward_way_next = fill5_way;
      forward_tag_next = fill5_qpn[23:6];
    end
  end

  // EVICTED-WINDOW LOOKUP
  // The table is looked up at stage 2; it changes only while the handler is busy, and misses then wait.
  assign lookup_qpn = s2_op.qpn;

  // STAGE 3
  op_t         s3_op_q;
  logic        s3_table_hit;
  logic [5:0]  s3_table_index;
  logic        s3_forward;
  logic [1:0]  s3_forward_way;
  logic [17:0] s3_forward_tag;

  logic s3_valid_clk;
  rdc_clock_gate u_s3_valid_gate (.clk(clk), .enable(rst | s2_valid | s3_valid), .test_enable(scan_en), .gated_clk(s3_valid_clk));

  always_ff @(posedge s3_valid_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~kill[s2_op.source];
    end
  end

  logic s3_clk;
  rdc_clock_gate u_s3_gate (.clk(clk), .enable(s2_valid), .test_enable(scan_en), .gated_clk(s3_clk));

  always_ff @(posedge s3_clk) begin
    s3_op_q <= s2_op;
    s3_forward <= forward_next;
    s3_forward_way <= forward_way_next;
    s3_forward_tag <= forward_tag_next;
    s3_table_hit <= lookup_hit;
    s3_table_index <= lookup_index;
  end

  assign s3_op = s3_op_q;

  // TAG COMPARE
  logic [17:0] way_tag [4];
  logic [3:0]  way_valid;
  logic [3:0]  match;
  logic        hit;
  logic [1:0]  hit_way;
  op_t         s3_op_out;

  assign compare_set = s3_op_q.qpn[5:0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (s3_forward && s3_forward_way == 2'(w)) begin
        way_tag[w] = s3_forward_tag;
        way_valid[w] = 1'b1;
      end else begin
        way_tag[w] = tag_read[w / 2][32 * (w % 2) +: 18];
        way_valid[w] = compare_valid[w];
      end
      match[w] = way_valid[w] & (way_tag[w] == s3_op_q.qpn[23:6]);
    end
  end

  always_comb begin
    hit = |match;
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (match[w]) begin
        hit_way = 2'(w);
      end
    end
    s3_op_out = s3_op_q;
    if (slot_addressed(s3_op_q.kind)) begin
      hit = 1'b1;
      hit_way = s3_op_q.way;
      if (s3_op_q.kind != OP_FILL) begin
        s3_op_out.qpn[23:6] = way_tag[s3_op_q.way];
      end
    end
    // The post whose record is empty, known by its queue entry, finds the slot that the handler
    // keeps invalid for it, and is dropped there by its state.
    if (empty_hold && s3_op_q.source == SRC_POST && s3_op_q.entry == empty_entry) begin
      hit = 1'b1;
      hit_way = empty_way;
    end
  end

  // STAGE 4 REGISTER
  logic s4_valid_clk;
  rdc_clock_gate u_s4_valid_gate (.clk(clk), .enable(rst | s3_valid | s4_valid), .test_enable(scan_en), .gated_clk(s4_valid_clk));

  always_ff @(posedge s4_valid_clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & ~kill[s3_op_q.source];
    end
  end

  logic s4_clk;
  rdc_clock_gate u_s4_gate (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .gated_clk(s4_clk));

  always_ff @(posedge s4_clk) begin
    s4_op <= s3_op_out;
    s4_hit <= hit;
    s4_way <= hit_way;
    s4_tags <= {way_tag[3], way_tag[2], way_tag[1], way_tag[0]};
    s4_table_hit <= s3_table_hit;
    s4_table_index <= s3_table_index;
  end

endmodule
