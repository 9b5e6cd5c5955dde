// Eight descriptor banks with posted-write buffers, overflow spill select and the window read register.
module rdc_bank_array (
  input  logic          clk,
  input  logic          rst,              // synchronous, active high
  input  logic          scan_en,

  // POST WRITE
  // One descriptor write a cycle. With wr_spill set the old word at the same
  // bank and slot is read first and leaves on spill_* exactly 3 cycles later.
  input  logic          wr_valid,
  input  logic [2:0]    wr_bank,
  input  logic [7:0]    wr_slot,
  input  logic [127:0]  wr_data,
  input  logic          wr_spill,
  input  logic [63:0]   wr_spill_addr,    // ring address of the old descriptor, passed along
  output logic [1:0]    wbuf_used [8],    // registered occupancy of each bank's 2-entry write buffer

  // OVERFLOW SPILL OUT
  output logic          spill_valid,
  output logic [63:0]   spill_addr,
  output logic [127:0]  spill_data,

  // WINDOW READ
  // Reads all eight banks at win_slot; the window register holds the result
  // from exactly 3 cycles later until the next window read. Buffered writes
  // to the slot are seen.
  input  logic          win_valid,
  input  logic [7:0]    win_slot,
  output logic          win_loaded,       // pulse, the window register was loaded this cycle
  output logic [1023:0] win_data          // bank k at bits 128*k +: 128
);
endmodule
