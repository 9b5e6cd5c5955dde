// Eight descriptor banks with posted-write buffers, crossbar reads, overflow spill select and the channel registers.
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
  output logic [1:0]    wbuf_used [8],    // registered occupancy of each bank's 2-entry write buffer

  // OVERFLOW SPILL OUT
  // The spill's address goes to the AXI engine when it is produced, so only the data passes here.
  output logic          spill_valid,
  output logic [127:0]  spill_data,

  // WINDOW READ
  // Reads all eight banks at win_slot; the channel registers hold the result
  // from exactly 3 cycles later until the next read. Buffered writes to the
  // slot are seen.
  input  logic          win_valid,
  input  logic [7:0]    win_slot,
  input  logic          win_owned,        // the miss handler still reads the window register
  output logic          win_loaded,       // pulse, the window register was loaded this cycle
  output logic [1023:0] win_data,         // channel register of bank k at bits 128*k +: 128

  // CROSSBAR READS
  // A crossbar read of bank k loads its channel register 3 cycles later. It is
  // granted only on a bank that no access of higher priority takes.
  output logic [7:0]    bank_taken,
  input  logic [7:0]    xbar_read,
  input  logic [7:0]    xbar_slot [8]
);

  // REQUEST DECODE
  // Each bank reads its own slot. The priority is the window read, the spill
  // read at stage 6, the drain of a full write buffer, then the crossbar. A
  // window read and a spill read of another slot in the same cycle would need
  // two reads of one bank, so the core never presents them together. A write
  // presented in the same cycle as a read is ordered after it, which is what a
  // spill needs. No crossbar read is granted while the miss handler holds the
  // window register, since the channel registers are its slices.
  logic       spill_read;
  logic [7:0] read_slot [8];
  logic [7:0] read_request;
  logic [7:0] write_request;
  logic [7:0] spill_bank;
  logic [7:0] buffer_full;

  assign spill_read = wr_valid & wr_spill;

  for (genvar k = 0; k < 8; k++) begin : g_request
    assign spill_bank[k] = spill_read & (wr_bank == 3'(k));
    assign read_request[k] = win_valid | spill_bank[k] | xbar_read[k];
    assign read_slot[k] = win_valid ? win_slot : (spill_bank[k] ? wr_slot : xbar_slot[k]);
    assign write_request[k] = wr_valid & (wr_bank == 3'(k));
    assign bank_taken[k] = win_valid | spill_bank[k] | buffer_full[k] | win_owned;
  end

  // READ PIPELINE CONTROL
  logic       control_clk;
  logic       win_stage1;
  logic       win_stage2;
  logic       spill_stage1;
  logic       spill_stage2;
  logic       spill_stage3;
  logic [7:0] read_stage1;
  logic [7:0] xbar_stage1;
  logic [7:0] xbar_stage2;

  rdc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | win_valid | spill_read | win_stage1 | win_stage2 | win_loaded | spill_stage1 | spill_stage2 | spill_stage3
                  | (|read_request) | (|read_stage1) | (|xbar_stage1) | (|xbar_stage2)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      win_stage1 <= 1'b0;
      win_stage2 <= 1'b0;
      win_loaded <= 1'b0;
      spill_stage1 <= 1'b0;
      spill_stage2 <= 1'b0;
      spill_stage3 <= 1'b0;
      read_stage1 <= 8'd0;
      xbar_stage1 <= 8'd0;
      xbar_stage2 <= 8'd0;
    end
    else begin
      win_stage1 <= win_valid;
      win_stage2 <= win_stage1;
      win_loaded <= win_stage2;
      spill_stage1 <= spill_read;
      spill_stage2 <= spill_stage1;
      spill_stage3 <= spill_stage2;
      read_stage1 <= read_request;
      xbar_stage1 <= xbar_read;
      xbar_stage2 <= xbar_stage1;
    end
  end

  assign spill_valid = spill_stage3;

  // SPILL BANK PIPELINE
  logic        spill_clk1;
  logic        spill_clk2;
  logic        spill_clk3;
  logic [2:0]  spill_bank1;
  logic [2:0]  spill_bank2;
  logic [1:0]  spill_pair3;

  rdc_clock_gate u_spill_gate1 (
    .clk         (clk),
    .enable      (spill_read),
    .test_enable (scan_en),
    .gated_clk   (spill_clk1)
  );

  rdc_clock_gate u_spill_gate2 (
    .clk         (clk),
    .enable      (spill_stage1),
    .test_enable (scan_en),
    .gated_clk   (spill_clk2)
  );

  rdc_clock_gate u_spill_gate3 (
    .clk         (clk),
    .enable      (spill_stage2),
    .test_enable (scan_en),
    .gated_clk   (spill_clk3)
  );

  always_ff @(posedge spill_clk1) begin
    spill_bank1 <= wr_bank;
  end

  always_ff @(posedge spill_clk2) begin
    spill_bank2 <= spill_bank1;
  end

  always_ff @(posedge spill_clk3) begin
    spill_pair3 <= spill_bank2[2:1];
  end

  // BANKS
  logic [127:0] bank_word [8];            // macro output, or the buffered word that replaces it
  logic [127:0] bank_out [8];
  logic [127:0] buffer_word [8];
  logic [7:0]   use_buffer;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic         buffer_clk [2];
    logic [7:0]   buffer_addr [2];
    logic [127:0] buffer_data [2];
    logic [1:0]   used;
    logic         oldest;
    logic [1:0]   held;
    logic [1:0]   hit;
    logic         hit_any;
    logic         hit_index;
    logic         drain;
    logic         write_index;

    // posted-write buffer, a two-entry FIFO with oldest at the head
    assign held[0] = (used == 2'd2) | ((used == 2'd1) & ~oldest);
    assign held[1] = (used == 2'd2) | ((used == 2'd1) & oldest);
    assign hit[0] = held[0] & (buffer_addr[0] == read_slot[k]);
    assign hit[1] = held[1] & (buffer_addr[1] == read_slot[k]);
    assign hit_any = |hit;
    assign hit_index = hit[~oldest] ? ~oldest : oldest;
    assign drain = ~read_request[k] & (used != 2'd0);
    assign write_index = (used == 2'd0) ? oldest : ~oldest;
    assign buffer_full[k] = used == 2'd2;

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [7:0]   held_addr;
      logic [127:0] held_data;

      rdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_request[k] & (write_index == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk[e])
      );

      always_ff @(posedge buffer_clk[e]) begin
        held_addr <= wr_slot;
        held_data <= wr_data;
      end

      assign buffer_addr[e] = held_addr;
      assign buffer_data[e] = held_data;
    end

    logic state_clk;

    rdc_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (rst | write_request[k] | drain),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        used <= 2'd0;
        oldest <= 1'b0;
      end
      else begin
        used <= used + {1'b0, write_request[k]} - {1'b0, drain};
        if (drain)
          oldest <= ~oldest;
      end
    end

    assign wbuf_used[k] = used;

    // macro input flops, placed beside the macro
    logic         port_clk;
    logic         data_clk;
    logic         mem_ce;
    logic         mem_we;
    logic [7:0]   mem_addr;
    logic [127:0] mem_wdata;

    rdc_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (rst | read_request[k] | drain | mem_ce),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    rdc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (drain),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge port_clk) begin
      if (rst) begin
        mem_ce <= 1'b0;
        mem_we <= 1'b0;
      end
      else begin
        mem_ce <= read_request[k] | drain;
        mem_we <= drain;
      end
    end

    always_ff @(posedge port_clk) begin
      mem_addr <= read_request[k] ? read_slot[k] : buffer_addr[oldest];
    end

    always_ff @(posedge data_clk) begin
      mem_wdata <= buffer_data[oldest];
    end

    rdc_sram_bank u_sram (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (bank_out[k])
    );

    // Only the hit flags travel with the read. The hit entry keeps its data
    // until the output stage, because a drain frees it no earlier than the
    // cycle before and a new write lands only at the end of that stage.
    logic hit_clk;
    logic hit_stage1;
    logic hit_stage2;
    logic index_stage1;
    logic index_stage2;

    rdc_clock_gate u_hit_gate (
      .clk         (clk),
      .enable      (read_request[k] | read_stage1[k]),
      .test_enable (scan_en),
      .gated_clk   (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
      hit_stage1 <= hit_any;
      index_stage1 <= hit_index;
      hit_stage2 <= hit_stage1;
      index_stage2 <= index_stage1;
    end

    assign use_buffer[k] = hit_stage2;
    assign buffer_word[k] = buffer_data[index_stage2];
    assign bank_word[k] = use_buffer[k] ? buffer_word[k] : bank_out[k];

    // channel register, the bank's slice of the window register
    logic         window_clk;
    logic [127:0] window;

    rdc_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (win_stage2 | xbar_stage2[k]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window <= bank_word[k];
    end

    assign win_data[128*k +: 128] = window;

    // checks
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write_request[k] && used == 2'd2));
        assert (!(xbar_read[k] && (win_valid || spill_bank[k] || used == 2'd2 || win_owned)))
          else $error("crossbar read granted on bank %0d, which an access of higher priority takes", k);
      end
    end
  end

  // OVERFLOW SPILL SELECT
  // One capture register a bank pair keeps a single gate level after the
  // macro outputs. A word found in a write buffer is captured apart from the
  // macros, and the pair or that word is chosen after the flops.
  logic [127:0] spill_word [4];
  logic         spill_hit2;
  logic         spill_hit3;
  logic [127:0] spill_buffered;
  logic         spill_buffer_clk;

  assign spill_hit2 = use_buffer[spill_bank2];

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic         pair_clk;
    logic [127:0] captured;

    rdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (spill_stage2 & ~spill_hit2 & (spill_bank2[2:1] == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      captured <= spill_bank2[0] ? bank_out[2*p+1] : bank_out[2*p];
    end

    assign spill_word[p] = captured;
  end

  rdc_clock_gate u_spill_buffer_gate (
    .clk         (clk),
    .enable      (spill_stage2 & spill_hit2),
    .test_enable (scan_en),
    .gated_clk   (spill_buffer_clk)
  );

  always_ff @(posedge spill_buffer_clk) begin
    spill_buffered <= buffer_word[spill_bank2];
  end

  always_ff @(posedge spill_clk3) begin
    spill_hit3 <= spill_hit2;
  end

  assign spill_data = spill_hit3 ? spill_buffered : spill_word[spill_pair3];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(win_valid && spill_read && wr_slot != win_slot));
  end

endmodule
