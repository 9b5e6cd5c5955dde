// Slot summary flags in flops: valid, open window, plane and failover busy, with the replacement pointers.
module rdc_slot_summary (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // TAG COMPARE READ
  input  logic [5:0]    compare_set,
  output logic [3:0]    compare_valid,

  // VICTIM CHOICE READ
  input  logic [5:0]    victim_set,
  output logic [3:0]    victim_valid,
  output logic [3:0]    victim_open,
  output logic [3:0]    victim_busy,
  output logic [7:0]    victim_plane,
  output logic [1:0]    victim_pointer,

  // WHOLE VIEW FOR THE FAILOVER WALK
  output logic [255:0]  valid,
  output logic [255:0]  open,
  output logic [255:0]  busy,
  output logic [511:0]  plane,

  // MISS HANDLER
  input  logic          clear_valid,
  input  logic [7:0]    clear_slot,
  input  logic          pointer_write,
  input  logic [5:0]    pointer_set,
  input  logic [1:0]    pointer_value,

  // STATE WRITE STAGE
  input  logic          state_write,
  input  logic [7:0]    state_slot,
  input  logic          state_open,
  input  logic          state_set_valid,
  input  logic          state_plane_write,
  input  logic [1:0]    state_plane,

  // FAILOVER
  input  logic [255:0]  busy_set,
  input  logic          busy_clear,
  input  logic [7:0]    busy_clear_slot,
  input  logic          job_plane_write,
  input  logic [7:0]    job_plane_slot,
  input  logic [1:0]    job_plane
);

  logic [127:0] pointers;

  // READS
  assign compare_valid = valid[4*compare_set +: 4];
  assign victim_valid = valid[4*victim_set +: 4];
  assign victim_open = open[4*victim_set +: 4];
  assign victim_busy = busy[4*victim_set +: 4];
  assign victim_plane = plane[8*victim_set +: 8];
  assign victim_pointer = pointers[2*victim_set +: 2];

  // VALID
  logic valid_clk;
  rdc_clock_gate u_valid_gate (.clk(clk), .enable(rst | clear_valid | (state_write & state_set_valid)), .test_enable(scan_en), .gated_clk(valid_clk));

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      if (clear_valid) begin
        valid[clear_slot] <= 1'b0;
      end
      if (state_write && state_set_valid) begin
        valid[state_slot] <= 1'b1;
      end
    end
  end

  // OPEN
  logic open_clk;
  rdc_clock_gate u_open_gate (.clk(clk), .enable(rst | state_write), .test_enable(scan_en), .gated_clk(open_clk));

  always_ff @(posedge open_clk) begin
    if (rst) begin
      open <= '0;
    end else begin
      open[state_slot] <= state_open;
    end
  end

  // PLANE
  // A job start moves the connection and takes precedence over a post in the same cycle.
  logic plane_clk;
  rdc_clock_gate u_plane_gate (.clk(clk), .enable(rst | (state_write & state_plane_write) | job_plane_write), .test_enable(scan_en), .gated_clk(plane_clk));

  // One register per slot, so that every reading of the RTL decodes the slot
  // the same way; an indexed part-select write of the flat vector read back
  // differently in the mutant check's front end.
  for (genvar s = 0; s < 256; s++) begin : g_plane
    logic [1:0] slot_plane;

    always_ff @(posedge plane_clk) begin
      if (rst) begin
        slot_plane <= '0;
      end else if (job_plane_write && job_plane_slot == 8'(s)) begin
        slot_plane <= job_plane;
      end else if (state_write && state_plane_write && state_slot == 8'(s)) begin
        slot_plane <= state_plane;
      end
    end

    assign plane[2*s +: 2] = slot_plane;
  end

  // BUSY
  logic busy_clk;
  rdc_clock_gate u_busy_gate (.clk(clk), .enable(rst | busy_clear | (|busy_set)), .test_enable(scan_en), .gated_clk(busy_clk));

  always_ff @(posedge busy_clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~(256'(busy_clear) << busy_clear_slot)) | busy_set;
    end
  end

  // REPLACEMENT POINTERS
  logic pointer_clk;
  rdc_clock_gate u_pointer_gate (.clk(clk), .enable(rst | pointer_write), .test_enable(scan_en), .gated_clk(pointer_clk));

  for (genvar set = 0; set < 64; set++) begin : g_pointer
    logic [1:0] set_pointer;

    always_ff @(posedge pointer_clk) begin
      if (rst) begin
        set_pointer <= '0;
      end else if (pointer_set == 6'(set)) begin
        set_pointer <= pointer_value;
      end
    end

    assign pointers[2*set +: 2] = set_pointer;
  end

endmodule
