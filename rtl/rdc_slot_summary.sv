// Slot summary flags in flops: valid, open window, plane, plane mask and failover busy, with the replacement pointers.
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
  output logic [15:0]   victim_mask,
  output logic [1:0]    victim_pointer,

  // WHOLE VIEW FOR THE FAILOVER WALK
  output logic [255:0]  valid,
  output logic [255:0]  open,
  output logic [255:0]  busy,
  output logic [511:0]  plane,
  output logic [1023:0] mask,           // planes with unacknowledged descriptors, bit 4*slot + plane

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
  input  logic          state_post,     // an accepted post
  input  logic          state_start,
  input  logic          state_post_owed, // the post owes a job
  input  logic [3:0]    fill_mask,

  // PLANE DROPS
  input  logic [3:0]    drop,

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
  assign victim_mask = mask[16*victim_set +: 16];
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

  // PLANE MASK
  // A drop clears its bit everywhere at the edge after the walk has read it, also in the value
  // written in that cycle. A post that owes a job leaves its plane out, since that job replays it.
  // A job's first row marks its plane only while the window is open, and a write that empties
  // the window wins over it.
  logic mask_clk;
  rdc_clock_gate u_mask_gate (.clk(clk), .enable(rst | state_write | job_plane_write | (|drop)), .test_enable(scan_en), .gated_clk(mask_clk));

  for (genvar s = 0; s < 256; s++) begin : g_mask
    logic [3:0] slot_mask;
    logic [3:0] mask_next;

    always_comb begin
      mask_next = slot_mask;
      if (job_plane_write && job_plane_slot == 8'(s) && open[s]) begin
        mask_next[job_plane] = 1'b1;
      end
      if (state_write && state_slot == 8'(s)) begin
        if (state_set_valid) begin
          mask_next = fill_mask;
        end else if (!state_open) begin
          mask_next = '0;
        end else if (state_post) begin
          if (state_start) begin
            mask_next = '0;
          end
          if (!state_post_owed) begin
            mask_next[state_plane] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        slot_mask <= '0;
      end else begin
        slot_mask <= mask_next & ~drop;
      end
    end

    assign mask[4*s +: 4] = slot_mask;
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

`ifndef SYNTHESIS
  // MASK CHECKS
  // A slot may show an open window with an empty mask for one cycle, between a drop or a refetch
  // and the busy bit or the eviction that answers it, but never for two.
  bit           reset_seen = 1'b0;
  bit           post_seen;
  bit [7:0]     post_slot;
  bit [1:0]     post_plane;
  bit [255:0]   unmarked;
  bit [255:0]   unmarked_before;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      unmarked[i] = valid[i] & open[i] & ~busy[i] & (mask[4*i +: 4] == 4'd0);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      post_seen <= 1'b0;
      unmarked_before <= '0;
    end else if (reset_seen) begin
      assert (!post_seen || mask[4*post_slot + 32'(post_plane)])
        else $error("slot %0d lost the mask bit of plane %0d after an accepted post", post_slot, post_plane);
      for (int i = 0; i < 256; i++) begin
        assert (open[i] || mask[4*i +: 4] == 4'd0)
          else $error("slot %0d has a closed window and mask %b", i, mask[4*i +: 4]);
      end
      assert ((unmarked & unmarked_before) == '0)
        else $error("an open valid slot that no job holds has had an empty mask for two cycles");
      post_seen <= state_write & state_post & ~state_post_owed;
      post_slot <= state_slot;
      post_plane <= state_plane;
      unmarked_before <= unmarked;
    end
  end
`endif

endmodule
