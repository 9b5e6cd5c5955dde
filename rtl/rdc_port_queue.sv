// Input port register and replay queue of one request port.
module rdc_port_queue #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             port_rst,        // clears in_ready, one edge ahead of rst
  input  logic             rst,
  input  logic             scan_en,

  // PORT
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // PORT REGISTER FILTER
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_drop,       // the registered transfer is discarded

  // ISSUE SIDE
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       head_entry,
  input  logic             grant,
  input  logic             rollback,        // replay from rollback_entry
  input  logic [2:0]       rollback_entry,
  input  logic             commit,          // the oldest entry is done
  input  logic             miss,            // the entry at rollback_entry missed and waits
  input  logic [2:0]       read_entry,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       issue_pointer;
  logic [3:0]       commit_pointer;
  logic             push;
  logic             stored;
  logic [4:0]       occupancy;
  logic             ready_next;
  logic [3:0]       issue_next;
  logic [2:0]       rollback_distance;

  // PORT REGISTER
  // The port flops take the pins with no logic in front. A transfer is the
  // captured valid while ready was high at that edge, so only flops drive the
  // gate enable.
  logic             capture_valid;
  logic             capture_ready;

  logic port_clk;
  rdc_clock_gate u_port_gate (.clk(clk), .enable(in_ready), .test_enable(scan_en), .gated_clk(port_clk));

  always_ff @(posedge port_clk) begin
    capture_valid <= in_valid;
    port_data <= in_data;
  end

  logic ready_clk;
  rdc_clock_gate u_ready_gate (.clk(clk), .enable(rst | in_ready | capture_ready), .test_enable(scan_en), .gated_clk(ready_clk));

  always_ff @(posedge ready_clk) begin
    if (rst) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= in_ready;
    end
  end

  assign port_valid = capture_valid & capture_ready;

  // STORAGE
  assign push = port_valid & ~port_drop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    rdc_clock_gate u_entry_gate (.clk(clk), .enable(push & (write_pointer[2:0] == i)), .test_enable(scan_en), .gated_clk(entry_clk));

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= port_data;
    end

    assign entries[i] = entry;
  end

  // ISSUE
  assign stored = issue_pointer != write_pointer;
  assign head_valid = stored | push;
  assign head_data = stored ? entries[issue_pointer[2:0]] : port_data;
  assign head_entry = issue_pointer[2:0];
  assign read_data = entries[read_entry];

  // Rollback targets lie between the commit and issue pointers, so the wrap bit is rebuilt from the commit pointer.
  assign rollback_distance = rollback_entry - commit_pointer[2:0];

  always_comb begin
    issue_next = issue_pointer;
    if (rollback) begin
      issue_next = commit_pointer + {1'b0, rollback_distance};
    end else if (grant) begin
      issue_next = issue_pointer + 4'd1;
    end
  end

  // READY
  // Ready is set only with room for the entry in the port register and one more transfer, because the valid input is not looked at.
  // A port whose operation missed keeps ready low until its queue is empty. The entries
  // behind the miss were taken before it was known and wait for it, so ready rising
  // again tells the sender that every operation it handed over has been applied.
  logic       missed;
  logic       missed_next;
  logic       missed_done;

  assign occupancy = {1'b0, write_pointer - commit_pointer} + {4'd0, port_valid} + {4'd0, in_ready} - {4'd0, commit};
  assign missed_done = (write_pointer == commit_pointer + {3'd0, commit}) & ~port_valid;
  assign missed_next = miss | (missed & ~missed_done);
  assign ready_next = (occupancy < 5'(DEPTH)) & ~missed_next;

  logic missed_clk;
  rdc_clock_gate u_missed_gate (.clk(clk), .enable(rst | miss | missed), .test_enable(scan_en), .gated_clk(missed_clk));

  always_ff @(posedge missed_clk) begin
    if (rst) begin
      missed <= 1'b0;
    end else begin
      missed <= missed_next;
    end
  end

  // POINTERS
  logic pointer_clk;
  rdc_clock_gate u_pointer_gate (.clk(clk), .enable(rst | push | grant | rollback | commit), .test_enable(scan_en), .gated_clk(pointer_clk));

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      issue_pointer <= issue_next;
      commit_pointer <= commit_pointer + {3'd0, commit};
    end
  end

  logic ready_out_clk;
  rdc_clock_gate u_ready_out_gate (.clk(clk), .enable(port_rst | in_ready | ready_next), .test_enable(scan_en), .gated_clk(ready_out_clk));

  always_ff @(posedge ready_out_clk) begin
    if (port_rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

endmodule
