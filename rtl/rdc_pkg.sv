// Operation format and codes shared by the pipeline units.
package rdc_pkg;

  // OPERATION KINDS
  localparam logic [2:0] OP_POST    = 3'd0;
  localparam logic [2:0] OP_ACK     = 3'd1;
  localparam logic [2:0] OP_EVICT   = 3'd2;
  localparam logic [2:0] OP_FILL    = 3'd3;
  localparam logic [2:0] OP_JOB     = 3'd4;
  localparam logic [2:0] OP_REFETCH = 3'd5;

  // REQUESTERS
  localparam int SOURCES          = 7;
  localparam logic [2:0] SRC_POST     = 3'd0;
  localparam logic [2:0] SRC_FAILOVER = 3'd5;
  localparam logic [2:0] SRC_HANDLER  = 3'd6;

  // PIPELINE OPERATION
  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  source;
    logic [2:0]  entry;   // port queue index, for replay
    logic [23:0] qpn;     // set in bits 5:0
    logic [23:0] psn;
    logic        start;
    logic [1:0]  plane;
    logic [1:0]  way;     // given way of slot-addressed kinds
  } op_t;

  // SLOT STATE WORD
  typedef struct packed {
    logic        known;   // the connection has a record or was opened by a start post
    logic [3:0]  count;
    logic [23:0] head;
    logic [23:0] base;
  } state_t;

  function automatic logic slot_addressed(input logic [2:0] kind);
    return kind == OP_EVICT || kind == OP_FILL || kind == OP_JOB;
  endfunction

  // Descriptor bank of a PSN: (p + 2*(set + way)) mod 8.
  function automatic logic [2:0] bank_of(input logic [23:0] psn, input logic [7:0] slot);
    logic [1:0] skew;
    skew = slot[3:2] + slot[1:0];
    return psn[2:0] + {skew, 1'b0};
  endfunction

  // Ring address of a 16-byte descriptor slot.
  function automatic logic [63:0] ring_address(input logic [63:0] ring_base, input logic [3:0] ring_log2,
                                               input logic [23:0] qpn, input logic [23:0] psn);
    logic [63:0] ring_offset;
    logic [63:0] index_offset;
    ring_offset = {28'd0, qpn, 12'd0} >> (4'd8 - ring_log2);
    index_offset = {52'd0, psn[7:0] & ~(8'hff << ring_log2), 4'd0};
    return ring_base + ring_offset + index_offset;
  endfunction

endpackage
