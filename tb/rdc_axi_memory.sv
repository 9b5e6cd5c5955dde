// AXI4 slave memory for the testbench, with the bus rules of the interface checked on every transfer.
module rdc_axi_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          check_enable,     // the block is out of reset
  input  int            aw_ready_percent,
  input  int            w_ready_percent,
  input  int            ar_ready_percent,
  input  int            read_latency_min,  // cycles from read address to first data
  input  int            read_latency_max,
  input  int            write_latency_min, // cycles from last data beat to response
  input  int            write_latency_max,
  input  int            r_gap_percent,
  input  int            b_error_limit,    // error responses to give in total
  input  int            r_error_limit,
  output logic          idle,
  output int            reads_near_writes, // reads issued while a write to their 4 KB page had no response

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [63:0]   axi_awaddr,
  input  logic [7:0]    axi_awlen,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [255:0]  axi_wdata,
  input  logic [31:0]   axi_wstrb,
  input  logic          axi_wlast,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [63:0]   axi_araddr,
  input  logic [7:0]    axi_arlen,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [255:0]  axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_rlast
);

  import rdc_ref_pkg::*;

  // STATE
  typedef struct {
    addr_t      address;
    int         beats;
    int         beat;
    addr_t      low;
    addr_t      high;
    addr_t      strobe_low;
    addr_t      strobe_high;
    longint     due;
    bit [1:0]   response;
    bit [255:0] data [8];
  } burst_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strobe;
    bit         last;
  } beat_t;

  burst_t write_wait [$];                  // address taken, data still due
  burst_t write_done [$];                  // data complete, response owed
  burst_t write_open [$];                  // address taken, response not yet taken
  beat_t  early_beats [$];                 // data ahead of its address
  burst_t read_wait [$];
  longint write_count;
  longint read_count;
  longint beat_count;
  longint busy_cycles;

  logic          last_awvalid;
  logic          last_awready;
  logic [63:0]   last_awaddr;
  logic [7:0]    last_awlen;
  logic          last_wvalid;
  logic          last_wready;
  logic [255:0]  last_wdata;
  logic [31:0]   last_wstrb;
  logic          last_wlast;
  logic          last_arvalid;
  logic          last_arready;
  logic [63:0]   last_araddr;
  logic [7:0]    last_arlen;
  logic          last_enable;

  int     b_errors_given;
  int     r_errors_given;

  initial begin
    b_errors_given = 0;
    r_errors_given = 0;
    reads_near_writes = 0;
    idle = 1;
    write_count = 0;
    read_count = 0;
    beat_count = 0;
    busy_cycles = 0;
    last_enable = 0;
    last_awvalid = 0;
    last_wvalid = 0;
    last_arvalid = 0;
    last_awready = 0;
    last_wready = 0;
    last_arready = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_bvalid = 0;
    axi_bresp = 0;
    axi_rvalid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
  end

  function automatic addr_t line_of(addr_t a);
    return {a[63:5], 5'b0};
  endfunction

  function automatic bit at_rest();
    return write_wait.size() == 0 && write_done.size() == 0 && write_open.size() == 0
        && early_beats.size() == 0 && read_wait.size() == 0 && !axi_bvalid && !axi_rvalid;
  endfunction

  // Checks one address phase against the burst rules.
  function automatic void check_burst(string kind, addr_t a, int len, int align);
    addr_t start;
    start = line_of(a);
    if (len > 7)
      fail($sformatf("%s burst at %016h has %0d beats, more than 8", kind, a, len + 1));
    if (start[11:0] + (len + 1) * 32 > 4096)
      fail($sformatf("%s burst at %016h of %0d beats crosses a 4 KB boundary", kind, a, len + 1));
    if (a % align != 0)
      fail($sformatf("%s address %016h is not %0d-byte aligned", kind, a, align));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin

      // FABRIC RESET
      write_wait.delete();
      write_done.delete();
      write_open.delete();
      early_beats.delete();
      read_wait.delete();
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
      axi_rlast <= 0;
      last_enable <= 0;
      last_awvalid <= 0;
      last_wvalid <= 0;
      last_arvalid <= 0;
      idle <= 1;
    end else begin

      // STABLE PAYLOAD WHILE WAITING
      if (check_enable && last_enable) begin
        if (last_awvalid && !last_awready && (!axi_awvalid || axi_awaddr != last_awaddr || axi_awlen != last_awlen))
          fail("write address channel changed before axi_awready");
        if (last_wvalid && !last_wready && (!axi_wvalid || axi_wdata != last_wdata || axi_wstrb != last_wstrb
                                            || axi_wlast != last_wlast))
          fail("write data channel changed before axi_wready");
        if (last_arvalid && !last_arready && (!axi_arvalid || axi_araddr != last_araddr || axi_arlen != last_arlen))
          fail("read address channel changed before axi_arready");
      end
      last_enable <= check_enable;
      last_awvalid <= axi_awvalid;
      last_awready <= axi_awready;
      last_awaddr <= axi_awaddr;
      last_awlen <= axi_awlen;
      last_wvalid <= axi_wvalid;
      last_wready <= axi_wready;
      last_wdata <= axi_wdata;
      last_wstrb <= axi_wstrb;
      last_wlast <= axi_wlast;
      last_arvalid <= axi_arvalid;
      last_arready <= axi_arready;
      last_araddr <= axi_araddr;
      last_arlen <= axi_arlen;

      if (!at_rest())
        busy_cycles++;

      // BUS TRACE
      if (trace && (axi_awvalid || axi_wvalid || axi_bvalid || axi_arvalid || axi_rvalid))
        $display("TRACE cycle %0d: axi aw %b%b %016h len %0d, w %b%b last %b strobe %08h, b %b%b, ar %b%b %016h len %0d, r %b%b last %b",
                 cycle, axi_awvalid, axi_awready, axi_awaddr, axi_awlen, axi_wvalid, axi_wready, axi_wlast, axi_wstrb,
                 axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_araddr, axi_arlen, axi_rvalid, axi_rready,
                 axi_rlast);

      // WRITE ADDRESS
      if (axi_awvalid && axi_awready) begin
        burst_t b;
        check_burst("write", axi_awaddr, axi_awlen, 16);
        b.address = axi_awaddr;
        b.beats = axi_awlen + 1;
        b.beat = 0;
        b.low = axi_awaddr;
        b.high = line_of(axi_awaddr) + 32 * (axi_awlen + 1);
        b.strobe_low = '1;
        b.strobe_high = 0;
        b.due = 0;
        b.response = 0;
        write_wait.push_back(b);
        write_open.push_back(b);
        write_count++;
      end

      // WRITE DATA
      if (axi_wvalid && axi_wready)
        early_beats.push_back('{data: axi_wdata, strobe: axi_wstrb, last: axi_wlast});
      while (write_wait.size() != 0 && early_beats.size() != 0) begin
        beat_t beat;
        addr_t beat_address;
        beat = early_beats.pop_front();
        beat_address = line_of(write_wait[0].address) + 32 * write_wait[0].beat;
        if (beat.last != (write_wait[0].beat == write_wait[0].beats - 1))
          fail($sformatf("write burst at %016h: axi_wlast %0d on beat %0d of %0d", write_wait[0].address,
                         beat.last, write_wait[0].beat + 1, write_wait[0].beats));
        for (int i = 0; i < 32; i++)
          if (beat.strobe[i]) begin
            if (beat_address + i < write_wait[0].address)
              fail($sformatf("write burst at %016h strobes byte %016h before its start", write_wait[0].address,
                             beat_address + i));
            if (beat_address + i < write_wait[0].strobe_low)
              write_wait[0].strobe_low = beat_address + i;
            if (beat_address + i + 1 > write_wait[0].strobe_high)
              write_wait[0].strobe_high = beat_address + i + 1;
          end
        model.memory.write_line(beat_address, beat.data, beat.strobe, model.is_record_address(beat_address));
        model.axi_write_beat(beat_address, beat.data, beat.strobe);
        beat_count++;
        write_wait[0].beat++;
        if (write_wait[0].beat == write_wait[0].beats) begin
          burst_t done;
          int     index;

          // The open write is narrowed to the bytes it strobes, so a read of
          // the untouched half of a beat is not flagged.
          index = write_done.size();
          done = write_wait.pop_front();
          write_open[index].low = done.strobe_high > done.strobe_low ? done.strobe_low : done.address;
          write_open[index].high = done.strobe_high > done.strobe_low ? done.strobe_high : done.address;
          done.due = cycle + urange(write_latency_min, write_latency_max) - 1;
          write_done.push_back(done);
        end
      end

      // WRITE RESPONSE
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 0)
          model.count(AXI_ERRORS);
        void'(write_done.pop_front());
        void'(write_open.pop_front());
      end
      if (!(axi_bvalid && !axi_bready)) begin
        if (write_done.size() != 0 && write_done[0].due <= cycle) begin
          axi_bvalid <= 1;
          if (b_errors_given < b_error_limit && chance(50)) begin
            axi_bresp <= 2'b10;
            b_errors_given++;
          end else begin
            axi_bresp <= 2'b00;
          end
        end else begin
          axi_bvalid <= 0;
        end
      end

      // READ ADDRESS
      if (axi_arvalid && axi_arready) begin
        burst_t b;
        check_burst("read", axi_araddr, axi_arlen, 32);
        b.address = axi_araddr;
        b.beats = axi_arlen + 1;
        b.beat = 0;
        b.low = axi_araddr;
        b.high = axi_araddr + 32 * (axi_arlen + 1);
        foreach (write_open[i])
          if (write_open[i].low < b.high && b.low < write_open[i].high)
            fail($sformatf("read at %016h of %0d beats issued while the write at %016h has no response",
                           axi_araddr, b.beats, write_open[i].address));
        foreach (write_open[i])
          if (write_open[i].address[63:12] == axi_araddr[63:12]) begin
            reads_near_writes++;
            break;
          end
        model.axi_read_issue(axi_araddr, b.beats);
        for (int i = 0; i < 8; i++)
          b.data[i] = i < b.beats ? model.memory.read_line(axi_araddr + 32 * i,
                                                          model.is_record_address(axi_araddr + 32 * i)) : '0;
        b.due = cycle + urange(read_latency_min, read_latency_max) - 1;
        b.response = 0;
        read_wait.push_back(b);
        read_count++;
      end

      // READ DATA
      if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 0)
          model.count(AXI_ERRORS);
        model.axi_read_data(read_wait[0].address + 32 * read_wait[0].beat, axi_rdata);
        read_wait[0].beat++;
        if (read_wait[0].beat == read_wait[0].beats)
          void'(read_wait.pop_front());
      end
      if (!(axi_rvalid && !axi_rready)) begin
        if (read_wait.size() != 0 && read_wait[0].due <= cycle && !chance(r_gap_percent)) begin
          axi_rvalid <= 1;
          axi_rdata <= read_wait[0].data[read_wait[0].beat];
          axi_rlast <= read_wait[0].beat == read_wait[0].beats - 1;
          if (r_errors_given < r_error_limit && read_wait[0].beats == 1 && chance(50)) begin
            axi_rresp <= 2'b10;
            r_errors_given++;
          end else begin
            axi_rresp <= 2'b00;
          end
        end else begin
          axi_rvalid <= 0;
          axi_rlast <= 0;
        end
      end

      // READY CHANNELS
      idle <= at_rest() && !(axi_awvalid || axi_wvalid || axi_arvalid);
      axi_awready <= chance(aw_ready_percent);
      axi_wready <= chance(w_ready_percent);
      axi_arready <= chance(ar_ready_percent);
    end
  end

endmodule
