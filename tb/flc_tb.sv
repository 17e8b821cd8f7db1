// ============================================================================
// flc_tb.sv : self-checking testbench of flc_top
// ============================================================================

`timescale 1ns/1ps

module flc_tb;

  import flc_pkg::*;
  import flc_tb_pkg::*;

  // ---------------------------------------------------------------- register fields
  localparam logic [31:0] CTRL_RESET        = 32'h0000_003B;
  localparam int          CMD_FLUSH         = 0;
  localparam int          CMD_INVALIDATE    = 1;
  localparam int          TOP_FLUSH_BUSY    = 0;
  localparam int          STATUS_SLICE_LSB  = 4;

  // ---------------------------------------------------------------- limits
  localparam int  CASES            = 146;
  localparam int  RESET_LAG        = 6;
  localparam int  INVALIDATE_LOW   = 250;
  localparam int  REG_TIMEOUT      = 400;
  localparam int  STALL_LIMIT      = 6000;
  localparam int  RECENT           = 16;
  localparam int  AGENT_ENTRIES    = 21;
  localparam int  TURN_PASSED      = 30;
  localparam int  REG_ACK_LIMIT    = 6;

  // Loops over the slices run to a variable, so that Verilator keeps them
  // as loops. It inlines every task at each call, and unrolled loops there
  // make its build many times slower.
  int          slice_count = 8;

  // ---------------------------------------------------------------- clocks and resets
  real         period_ns;
  real         high_ns;
  real         low_ns;
  logic        clk_l2;
  logic        clk_reg;
  logic        rst_l2_n;
  logic        rst_reg_n;
  longint      cycle;
  longint      reg_cycle;

  // ---------------------------------------------------------------- design ports
  logic [7:0]         evict_in_valid;
  logic [7:0]         evict_in_ready;
  logic [7:0][25:0]   evict_in_addr;
  logic [7:0]         evict_in_format;
  logic [7:0][255:0]  evict_in_data;
  logic [7:0]         evict_out_valid;
  logic [7:0]         evict_out_ready;
  logic [7:0][25:0]   evict_out_addr;
  logic [7:0][4:0]    evict_out_size;
  logic [7:0][255:0]  evict_out_data;
  logic [7:0]         fill_in_valid;
  logic [7:0]         fill_in_ready;
  logic [7:0][25:0]   fill_in_addr;
  logic [7:0][4:0]    fill_in_size;
  logic [7:0][255:0]  fill_in_data;
  logic [7:0]         fill_out_valid;
  logic [7:0]         fill_out_ready;
  logic [7:0][25:0]   fill_out_addr;
  logic [7:0][255:0]  fill_out_data;
  logic [7:0]         read_in_valid;
  logic [7:0]         read_in_ready;
  logic [7:0][25:0]   read_in_addr;
  logic [7:0]         read_out_valid;
  logic [7:0]         read_out_ready;
  logic [7:0][25:0]   read_out_addr;
  logic [7:0][4:0]    read_out_size;
  logic               reg_req;
  logic               reg_write;
  logic [15:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic [543:0]       bus_in;
  logic [543:0]       bus_out;
  logic               meta_req_valid;
  logic               meta_req_ready;
  logic               meta_req_write;
  logic [4:0]         meta_req_tag;
  logic [39:0]        meta_req_addr;
  logic [63:0]        meta_req_data;
  logic [7:0]         meta_req_mask;
  logic               meta_rsp_valid;
  logic               meta_rsp_ready;
  logic [4:0]         meta_rsp_tag;
  logic [63:0]        meta_rsp_data;
  logic               scan_en;
  logic [15:0]        scan_in;
  logic [15:0]        scan_out;

  flc_top dut (.*);

  // ---------------------------------------------------------------- test knobs
  string       test_name;
  int unsigned seed;
  bit          evict_on;
  bit          fill_on;
  bit          read_on;
  int          evict_src_pct;
  int          fill_src_pct;
  int          read_src_pct;
  int          evict_sink_pct;
  int          fill_sink_pct;
  int          read_sink_pct;
  int          mem_ready_pct;
  int          mem_latency;
  int          mem_jitter;
  int          tag_count;
  int          set_count;
  int          set_base;
  int          recent_pct;
  int          raw_pct;
  bit          read_follows_evict;
  bit          evict_over_read;
  bit          rsp_hold;
  bit          sinks_wait_valid;
  int          read_at_beat;
  logic [7:0]  evict_slices;
  bit          trace;

  // configuration as the bench believes it
  logic        cfg_compress_en;
  logic [2:0]  cfg_limit_fp32;
  logic [1:0]  cfg_limit_fp16;
  logic [39:0] meta_base;

  // ---------------------------------------------------------------- slice traffic state
  evict_item_t ev_queue   [8][$];
  evict_item_t ev_cur     [8];
  bit          ev_busy    [8];
  int          ev_beat    [8];
  evict_item_t ev_expect  [8][$];
  int          evo_beat   [8];

  fill_item_t  fi_queue   [8][$];
  fill_item_t  fi_cur     [8];
  bit          fi_busy    [8];
  int          fi_beat    [8];
  fill_item_t  fi_expect  [8][$];
  int          fo_beat    [8];

  logic [25:0] rd_queue   [8][$];
  logic [25:0] rd_cur     [8];
  bit          rd_busy    [8];
  read_item_t  rd_pending [8][$];

  logic [25:0] recent       [8][RECENT];
  int          recent_count [8];

  // cycles of the last eviction's beats and of the last read taken
  longint      evict_beat_at [8][4];
  longint      read_taken_at [8];

  // expected sizes by {slice, line address}
  logic [4:0]  exp_size   [logic [28:0]];
  logic [31:0] ever_sizes [logic [28:0]];
  longint      evicted_at [logic [28:0]];
  // cycle at which each line's last beat left evict_out
  longint      left_out_at [logic [28:0]];

  // counts since the last clk_l2 reset
  int          lines_compressed [8];
  int          lines_raw        [8];
  int          lines_filled     [8];
  int          reads_accepted   [8];
  int          slice_mem_reads  [8];
  int          slice_mem_writes [8];
  int          mem_reads;
  int          mem_writes;

  // metadata requests by {slice, entry}
  int          mem_read_log  [logic [26:0]];
  int          mem_write_log [logic [26:0]];

  // requests of each column on meta_req, and the misses timed against them
  int          column_requests [2];
  bit          turn_watch      [8];
  logic [23:0] turn_entry      [8];
  int          turn_start      [8];

  // throughput window
  bit          window_on;
  int          window_cycles;
  int          window_evict   [8];
  int          window_fill    [8];

  // reset tracking
  int          l2_low_cycles;
  int          l2_high_cycles;
  int          reg_low_cycles;
  longint      last_progress;
  realtime     l2_reset_time;

  // register port handshake as seen at the last clk_reg edge
  realtime     reg_reset_at;
  realtime     reg_req_time;
  longint      reg_req_cycle;
  logic        reg_req_q;
  logic        reg_req_qq;
  logic        reg_ack_q;
  logic        rst_reg_q;
  int          reg_timed;
  int          reg_ack_longest;

  // previous cycle's output handshake state, for stability checks
  logic [7:0]        evict_out_stall;
  logic [7:0]        fill_out_stall;
  logic [7:0]        read_out_stall;
  logic [7:0][25:0]  evict_out_addr_q;
  logic [7:0][4:0]   evict_out_size_q;
  logic [7:0][255:0] evict_out_data_q;
  logic [7:0][25:0]  fill_out_addr_q;
  logic [7:0][255:0] fill_out_data_q;
  logic [7:0][25:0]  read_out_addr_q;
  logic [7:0][4:0]   read_out_size_q;
  logic              meta_req_stall;
  logic [127:0]      meta_req_q;

  // ---------------------------------------------------------------- memory side state
  logic [63:0] mem        [logic [39:0]];
  response_t   responses  [$];
  bit          tag_busy   [32];

  // ---------------------------------------------------------------- vectors
  logic [2079:0] cases [CASES];

  // ================================================================ utilities
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, time %0t)", reason, cycle, $time);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic logic [28:0] key_of(input int s, input logic [25:0] addr);
    return {3'(s), addr};
  endfunction

  function automatic logic [4:0] size_of(input int s, input logic [25:0] addr);
    logic [28:0] key;
    key = key_of(s, addr);
    if (exp_size.exists(key))
      return exp_size[key];
    return 5'd16;
  endfunction

  function automatic logic [39:0] mem_addr_of(input int s, input logic [25:0] addr);
    return meta_base + ((40'(s) << 24) + 40'(addr >> 2)) * 40'd8;
  endfunction

  function automatic logic [4:0] mem_size_of(input int s, input logic [25:0] addr);
    logic [39:0] where;
    logic [15:0] value;
    where = mem_addr_of(s, addr);
    value = mem.exists(where) ? mem[where][16 * addr[1:0] +: 16] : 16'h0;
    return (value == 16'h0) ? 5'd16 : value[4:0];
  endfunction

  function automatic logic [25:0] gen_addr(input int s);
    logic [15:0] tag;
    logic [7:0]  set_index;
    tag = 16'(s * 64 + int'(rnd_below(tag_count)));
    set_index = 8'(set_base + int'(rnd_below(set_count)));
    return {tag, set_index, 2'(rnd_below(4))};
  endfunction

  function automatic int pick_kind();
    int roll;
    if (chance(raw_pct))
      return chance(50) ? KIND_RANDOM : KIND_INF + int'(rnd_below(3));
    roll = int'(rnd_below(100));
    if (roll < 60)
      return KIND_WIDTH;
    if (roll < 85)
      return KIND_MIXED;
    if (roll < 92)
      return KIND_SUBNORMAL;
    return KIND_ZERO;
  endfunction

  function automatic evict_item_t gen_evict(input int s, input logic [25:0] addr);
    evict_item_t item;
    item.addr = addr;
    item.format = 1'(rnd_below(2));
    item.line = make_line(item.format, pick_kind(), int'(rnd_between(1, item.format ? 4 : 6)));
    item.size = 5'd0;
    item.mode = 2'd0;
    item.width = 3'd0;
    item.packed_line = '0;
    return item;
  endfunction

  function automatic fill_item_t gen_fill(input int s);
    fill_item_t item;
    logic       format;
    logic [1:0] mode;
    logic [2:0] width;
    format = 1'(rnd_below(2));
    item.addr = gen_addr(s);
    item.line = make_line(format, pick_kind(), int'(rnd_between(1, format ? 4 : 6)));
    item.packed_line = compress(item.line, format, 1'(chance(95)), 3'(rnd_below(8)), 2'(rnd_below(4)),
                                item.size, mode, width);
    return item;
  endfunction

  function automatic fill_item_t fill_of(input logic [25:0] addr, input logic [1023:0] line, input logic format,
                                         input logic compress_en, input logic [2:0] limit_fp32,
                                         input logic [1:0] limit_fp16);
    fill_item_t item;
    logic [1:0] mode;
    logic [2:0] width;
    item.addr = addr;
    item.line = line;
    item.packed_line = compress(line, format, compress_en, limit_fp32, limit_fp16, item.size, mode, width);
    return item;
  endfunction

  function automatic logic [25:0] gen_read_addr(input int s);
    if (recent_count[s] > 0 && chance(recent_pct))
      return recent[s][rnd_below(recent_count[s] < RECENT ? recent_count[s] : RECENT)];
    return gen_addr(s);
  endfunction

  function automatic bit read_outstanding(input int s, input logic [25:0] addr);
    if (rd_busy[s] && rd_cur[s] == addr)
      return 1;
    foreach (rd_pending[s][i])
      if (rd_pending[s][i].addr == addr)
        return 1;
    return 0;
  endfunction

  // a read must not be taken ahead of an eviction of its line that is offered but not started
  function automatic bit eviction_waiting(input int s, input logic [25:0] addr);
    return ev_busy[s] && ev_beat[s] == 0 && ev_cur[s].addr == addr;
  endfunction

  // a directed read is offered with beat read_at_beat of the last queued eviction of its line
  function automatic bit at_read_beat(input int s, input logic [25:0] addr);
    return ev_busy[s] && ev_queue[s].size() == 0 && ev_cur[s].addr == addr && ev_beat[s] == read_at_beat;
  endfunction

  // lines that have left evict_out since the last clk_l2 reset
  function automatic int lines_out(input int s);
    return lines_compressed[s] + lines_raw[s];
  endfunction

  function automatic bit slices_idle_sources();
    for (int s = 0; s < slice_count; s++)
      if (ev_busy[s] || fi_busy[s] || rd_busy[s] || ev_queue[s].size() != 0 || fi_queue[s].size() != 0
          || rd_queue[s].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit slices_idle();
    for (int s = 0; s < slice_count; s++) begin
      if (ev_busy[s] || fi_busy[s] || rd_busy[s])
        return 0;
      if (ev_queue[s].size() != 0 || fi_queue[s].size() != 0 || rd_queue[s].size() != 0)
        return 0;
      if (ev_expect[s].size() != 0 || fi_expect[s].size() != 0 || rd_pending[s].size() != 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic void report_state();
    int busy_tags;
    busy_tags = 0;
    for (int t = 0; t < 32; t++)
      busy_tags += int'(tag_busy[t]);
    for (int s = 0; s < slice_count; s++)
      $display("slice %0d: evictions out %0d, fills out %0d, reads waiting %0d%s, ready e/f/r %b%b%b",
               s, ev_expect[s].size(), fi_expect[s].size(), rd_pending[s].size(),
               rd_pending[s].size() != 0 ? $sformatf(" (oldest %h from cycle %0d)", rd_pending[s][0].addr, rd_pending[s][0].cycle) : "",
               evict_in_ready[s], fill_in_ready[s], read_in_ready[s]);
    $display("memory: %0d responses queued, %0d tags busy, %0d reads and %0d writes taken", responses.size(), busy_tags,
             mem_reads, mem_writes);
  endfunction

  // expected sizes after the metadata was lost: memory holds the truth
  function automatic void sizes_from_memory();
    foreach (exp_size[key])
      exp_size[key] = mem_size_of(int'(key[28:26]), key[25:0]);
  endfunction

  function automatic void clear_expectations();
    for (int s = 0; s < slice_count; s++) begin
      ev_expect[s].delete();
      fi_expect[s].delete();
      rd_pending[s].delete();
      evo_beat[s] = 0;
      fo_beat[s] = 0;
      ev_beat[s] = 0;
      fi_beat[s] = 0;
      lines_compressed[s] = 0;
      lines_raw[s] = 0;
      lines_filled[s] = 0;
      reads_accepted[s] = 0;
      slice_mem_reads[s] = 0;
      slice_mem_writes[s] = 0;
    end
    mem_reads = 0;
    mem_writes = 0;
    evict_out_stall = '0;
    fill_out_stall = '0;
    read_out_stall = '0;
    meta_req_stall = 1'b0;
  endfunction

  // ================================================================ vector self-check
  task automatic check_vectors();
    logic [15:0]   control;
    logic [15:0]   result;
    logic [1023:0] line;
    logic [1023:0] expected;
    logic [1023:0] got;
    logic [4:0]    size;
    logic [1:0]    mode;
    logic [2:0]    width;

    for (int i = 0; i < CASES; i++)
      cases[i] = 'x;
    $readmemh("tests/cases/lines.hex", cases);
    for (int i = 0; i < CASES; i++) begin
      if ($isunknown(cases[i]))
        fail($sformatf("tests/cases/lines.hex record %0d missing", i));
      control = cases[i][2079:2064];
      result = cases[i][2063:2048];
      line = cases[i][2047:1024];
      expected = cases[i][1023:0];
      got = compress(line, control[0], control[1], control[6:4], control[9:8], size, mode, width);
      if (got !== expected || size !== result[4:0] || mode !== result[9:8] || width !== result[14:12])
        fail($sformatf("bench compression differs from record %0d", i));
      if (decompress(got, size) !== line)
        fail($sformatf("bench decompression differs from record %0d", i));
    end
    $display("bench line format matches %0d vectors", CASES);
  endtask

  // ================================================================ clocks
  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk_l2 = 1'b0;
    forever begin
      #(low_ns);
      clk_l2 = 1'b1;
      #(high_ns);
      clk_l2 = 1'b0;
    end
  end

  // clk_reg runs at 10 ns, started off an odd phase of clk_l2
  initial begin
    clk_reg = 1'b0;
    #(3.217);
    forever begin
      #(5.0);
      clk_reg = 1'b1;
      #(5.0);
      clk_reg = 1'b0;
    end
  end

  // ================================================================ L2 side, memory side and bus
  always @(posedge clk_l2) begin
    cycle = cycle + 1;

    // ---------------------------------------------------------------- reset watch
    if (!rst_l2_n) begin
      if (l2_low_cycles >= RESET_LAG) begin
        if (evict_in_ready !== 8'h00 || fill_in_ready !== 8'h00 || read_in_ready !== 8'h00)
          fail("an L2 input ready is high during rst_l2_n");
        if (meta_rsp_ready !== 1'b0)
          fail("meta_rsp_ready is high during rst_l2_n");
      end
      if (l2_low_cycles == 0)
        clear_expectations();
      l2_low_cycles = l2_low_cycles + 1;
      l2_high_cycles = 0;
    end else begin
      if (l2_high_cycles == 0) begin
        clear_expectations();
        sizes_from_memory();
      end
      if (l2_high_cycles < INVALIDATE_LOW && (evict_in_ready | fill_in_ready | read_in_ready) != 8'h00)
        fail("an L2 input ready rose while the metadata is being cleared");
      l2_low_cycles = 0;
      l2_high_cycles = l2_high_cycles + 1;
    end

    if (rst_l2_n)
      l2_traffic();
    l2_drive();
    memory_side();
    bus_check();

    if (window_on) begin
      window_cycles = window_cycles + 1;
      for (int s = 0; s < slice_count; s++) begin
        window_evict[s] = window_evict[s] + int'(evict_in_valid[s] && evict_in_ready[s]);
        window_fill[s] = window_fill[s] + int'(fill_out_valid[s] && fill_out_ready[s]);
      end
    end
  end

  // ---------------------------------------------------------------- handshakes and checks
  task automatic l2_traffic();
    for (int s = 0; s < slice_count; s++) begin
      if (read_out_valid[s] && read_out_ready[s]) begin
        int found;
        found = -1;
        if ($isunknown({read_out_addr[s], read_out_size[s]}))
          fail($sformatf("slice %0d read_out carries unknown bits", s));
        foreach (rd_pending[s][i])
          if (found < 0 && rd_pending[s][i].addr == read_out_addr[s] && rd_pending[s][i].sizes[read_out_size[s]])
            found = i;
        if (found < 0) begin
          string wanted;
          bit    early;
          wanted = "none outstanding";
          early = 0;
          foreach (rd_pending[s][i])
            if (rd_pending[s][i].addr == read_out_addr[s]) begin
              wanted = $sformatf("size mask %h", rd_pending[s][i].sizes);
              early = early || lines_out(s) < rd_pending[s][i].after_line;
            end
          if (early)
            fail($sformatf("slice %0d read_out addr %h size %0d left before the eviction of its line taken with or before the read had left evict_out, expected %s after it",
                           s, read_out_addr[s], read_out_size[s], wanted));
          fail($sformatf("slice %0d read_out addr %h size %0d, expected %s", s, read_out_addr[s], read_out_size[s], wanted));
        end
        // a read taken with or after an eviction's first beat leaves after its last beat
        if (lines_out(s) < rd_pending[s][found].after_line)
          fail($sformatf("slice %0d read_out addr %h left before the eviction of its line taken with or before the read had left evict_out",
                         s, read_out_addr[s]));
        rd_pending[s].delete(found);
        if (trace)
          $display("%0d: slice %0d read_out %h size %0d", cycle, s, read_out_addr[s], read_out_size[s]);
        last_progress = cycle;
      end

      // eviction stream
      if (evict_in_valid[s] && evict_in_ready[s]) begin
        evict_beat_at[s][ev_beat[s]] = cycle;
        if (ev_beat[s] == 0) begin
          evict_item_t item;
          logic [28:0] key;
          item = ev_cur[s];
          item.packed_line = compress(item.line, item.format, cfg_compress_en, cfg_limit_fp32, cfg_limit_fp16,
                                      item.size, item.mode, item.width);
          ev_expect[s].push_back(item);
          if (trace)
            $display("%0d: slice %0d evict_in %h size %0d", cycle, s, item.addr, item.size);
          key = key_of(s, item.addr);
          exp_size[key] = item.size;
          ever_sizes[key] = (ever_sizes.exists(key) ? ever_sizes[key] : 32'h0) | (32'd1 << item.size);
          evicted_at[key] = cycle;
          foreach (rd_pending[s][i])
            if (rd_pending[s][i].addr == item.addr)
              rd_pending[s][i].sizes |= 32'd1 << item.size;
          recent[s][recent_count[s] % RECENT] = item.addr;
          recent_count[s]++;
          if (read_follows_evict && rd_queue[s].size() < 2)
            rd_queue[s].push_back(item.addr);
        end
        ev_beat[s]++;
        if (ev_beat[s] == 4) begin
          ev_beat[s] = 0;
          ev_busy[s] = 0;
        end
      end

      // a read taken with the first beat of an eviction of its line must see the new size
      if (read_in_valid[s] && read_in_ready[s]) begin
        read_item_t item;
        item.addr = rd_cur[s];
        item.sizes = 32'd1 << size_of(s, rd_cur[s]);
        item.cycle = int'(cycle);
        item.after_line = 0;
        foreach (ev_expect[s][i])
          if (ev_expect[s][i].addr == item.addr)
            item.after_line = lines_out(s) + i + 1;
        rd_pending[s].push_back(item);
        read_taken_at[s] = cycle;
        rd_busy[s] = 0;
        if (turn_watch[s] && item.addr[25:2] == turn_entry[s])
          turn_start[s] = column_requests[s / 4];
        if (trace)
          $display("%0d: slice %0d read_in %h", cycle, s, item.addr);
        reads_accepted[s]++;
      end

      if (evict_out_stall[s])
        if (!evict_out_valid[s] || evict_out_addr[s] !== evict_out_addr_q[s] || evict_out_size[s] !== evict_out_size_q[s]
            || evict_out_data[s] !== evict_out_data_q[s])
          fail($sformatf("slice %0d evict_out changed while stalled", s));

      if (evict_out_valid[s] && evict_out_ready[s]) begin
        evict_item_t item;
        if (ev_expect[s].size() == 0)
          fail($sformatf("slice %0d evict_out beat with no eviction outstanding", s));
        item = ev_expect[s][0];
        if (evict_out_addr[s] !== item.addr || evict_out_size[s] !== item.size)
          fail($sformatf("slice %0d evict_out beat %0d addr %h size %0d, expected addr %h size %0d",
                         s, evo_beat[s], evict_out_addr[s], evict_out_size[s], item.addr, item.size));
        if (evict_out_data[s] !== item.packed_line[256 * evo_beat[s] +: 256])
          fail($sformatf("slice %0d evict_out beat %0d data differs for addr %h (format %0d size %0d)",
                         s, evo_beat[s], item.addr, item.format, item.size));
        evo_beat[s]++;
        if (evo_beat[s] == 4) begin
          evo_beat[s] = 0;
          void'(ev_expect[s].pop_front());
          left_out_at[key_of(s, item.addr)] = cycle;
          if (item.size == 5'd16)
            lines_raw[s]++;
          else
            lines_compressed[s]++;
          last_progress = cycle;
        end
      end

      // fill stream
      if (fill_in_valid[s] && fill_in_ready[s]) begin
        if (fi_beat[s] == 0)
          fi_expect[s].push_back(fi_cur[s]);
        fi_beat[s]++;
        if (fi_beat[s] == 4) begin
          fi_beat[s] = 0;
          fi_busy[s] = 0;
        end
      end

      if (fill_out_stall[s])
        if (!fill_out_valid[s] || fill_out_addr[s] !== fill_out_addr_q[s] || fill_out_data[s] !== fill_out_data_q[s])
          fail($sformatf("slice %0d fill_out changed while stalled", s));

      if (fill_out_valid[s] && fill_out_ready[s]) begin
        fill_item_t item;
        if (fi_expect[s].size() == 0)
          fail($sformatf("slice %0d fill_out beat with no fill outstanding", s));
        item = fi_expect[s][0];
        if (fill_out_addr[s] !== item.addr)
          fail($sformatf("slice %0d fill_out addr %h, expected %h", s, fill_out_addr[s], item.addr));
        if (fill_out_data[s] !== item.line[256 * fo_beat[s] +: 256])
          fail($sformatf("slice %0d fill_out beat %0d data differs for addr %h (size %0d)",
                         s, fo_beat[s], item.addr, item.size));
        fo_beat[s]++;
        if (fo_beat[s] == 4) begin
          fo_beat[s] = 0;
          void'(fi_expect[s].pop_front());
          lines_filled[s]++;
          last_progress = cycle;
        end
      end

      if (read_out_stall[s])
        if (!read_out_valid[s] || read_out_addr[s] !== read_out_addr_q[s] || read_out_size[s] !== read_out_size_q[s])
          fail($sformatf("slice %0d read_out changed while stalled", s));

      evict_out_stall[s] = evict_out_valid[s] && !evict_out_ready[s];
      fill_out_stall[s] = fill_out_valid[s] && !fill_out_ready[s];
      read_out_stall[s] = read_out_valid[s] && !read_out_ready[s];
      evict_out_addr_q[s] = evict_out_addr[s];
      evict_out_size_q[s] = evict_out_size[s];
      evict_out_data_q[s] = evict_out_data[s];
      fill_out_addr_q[s] = fill_out_addr[s];
      fill_out_data_q[s] = fill_out_data[s];
      read_out_addr_q[s] = read_out_addr[s];
      read_out_size_q[s] = read_out_size[s];
    end
  endtask

  // ---------------------------------------------------------------- next values of the L2 inputs
  task automatic l2_drive();
    for (int s = 0; s < slice_count; s++) begin
      bit offer;

      // eviction source keeps valid until the beat is taken
      if (!ev_busy[s]) begin
        if (ev_queue[s].size() != 0) begin
          if (evict_over_read || !read_outstanding(s, ev_queue[s][0].addr)) begin
            ev_cur[s] = ev_queue[s].pop_front();
            ev_busy[s] = 1;
          end
        end else if (evict_on && evict_slices[s] && chance(evict_src_pct)) begin
          logic [25:0] addr;
          for (int tries = 0; tries < 8 && !ev_busy[s]; tries++) begin
            addr = gen_addr(s);
            if (!read_outstanding(s, addr)) begin
              ev_cur[s] = gen_evict(s, addr);
              ev_busy[s] = 1;
            end
          end
        end
        ev_beat[s] = 0;
      end
      offer = ev_busy[s] && ((evict_in_valid[s] && !(evict_in_ready[s] && rst_l2_n)) || chance(evict_src_pct) || !rst_l2_n);
      evict_in_valid[s] <= offer;
      evict_in_addr[s] <= ev_busy[s] ? ev_cur[s].addr : 26'h0;
      evict_in_format[s] <= ev_busy[s] ? ev_cur[s].format : 1'b0;
      evict_in_data[s] <= ev_busy[s] ? ev_cur[s].line[256 * ev_beat[s] +: 256] : 256'h0;

      // fill source
      if (!fi_busy[s]) begin
        if (fi_queue[s].size() != 0) begin
          fi_cur[s] = fi_queue[s].pop_front();
          fi_busy[s] = 1;
        end else if (fill_on && chance(fill_src_pct)) begin
          fi_cur[s] = gen_fill(s);
          fi_busy[s] = 1;
        end
        fi_beat[s] = 0;
      end
      offer = fi_busy[s] && ((fill_in_valid[s] && !(fill_in_ready[s] && rst_l2_n)) || chance(fill_src_pct) || !rst_l2_n);
      fill_in_valid[s] <= offer;
      fill_in_addr[s] <= fi_busy[s] ? fi_cur[s].addr : 26'h0;
      fill_in_size[s] <= fi_busy[s] ? fi_cur[s].size : 5'd0;
      fill_in_data[s] <= fi_busy[s] ? fi_cur[s].packed_line[256 * fi_beat[s] +: 256] : 256'h0;

      // read source
      if (!rd_busy[s]) begin
        if (rd_queue[s].size() != 0) begin
          if (read_at_beat >= 0 ? at_read_beat(s, rd_queue[s][0]) : !eviction_waiting(s, rd_queue[s][0])) begin
            rd_cur[s] = rd_queue[s].pop_front();
            rd_busy[s] = 1;
          end
        end else if (read_on && chance(read_src_pct)) begin
          logic [25:0] addr;
          addr = gen_read_addr(s);
          if (!eviction_waiting(s, addr)) begin
            rd_cur[s] = addr;
            rd_busy[s] = 1;
          end
        end
      end
      offer = rd_busy[s] && ((read_in_valid[s] && !(read_in_ready[s] && rst_l2_n)) || chance(read_src_pct) || !rst_l2_n);
      read_in_valid[s] <= offer;
      read_in_addr[s] <= rd_busy[s] ? rd_cur[s] : 26'h0;

      // sinks
      if (sinks_wait_valid) begin
        evict_out_ready[s] <= evict_out_valid[s] && !evict_out_ready[s];
        fill_out_ready[s] <= fill_out_valid[s] && !fill_out_ready[s];
        read_out_ready[s] <= read_out_valid[s] && !read_out_ready[s];
      end else begin
        evict_out_ready[s] <= chance(evict_sink_pct);
        fill_out_ready[s] <= chance(fill_sink_pct);
        read_out_ready[s] <= chance(read_sink_pct);
      end
    end
  endtask

  // ---------------------------------------------------------------- metadata memory
  task automatic memory_side();
    int pick;

    if (!rst_l2_n) begin
      responses.delete();
      for (int t = 0; t < 32; t++)
        tag_busy[t] = 0;
      meta_rsp_valid <= 1'b0;
      meta_req_ready <= 1'b0;
      meta_req_stall = 1'b0;
      return;
    end

    if (meta_req_stall && (!meta_req_valid || meta_req_q !== {meta_req_write, meta_req_tag, meta_req_addr, meta_req_data, meta_req_mask, 10'h0}))
      fail("meta_req changed while stalled");
    meta_req_stall = meta_req_valid && !meta_req_ready;
    meta_req_q = {meta_req_write, meta_req_tag, meta_req_addr, meta_req_data, meta_req_mask, 10'h0};

    // requests
    if (meta_req_valid && meta_req_ready) begin
      logic [39:0] offset;
      int          s;
      logic [23:0] entry;
      if ($isunknown({meta_req_write, meta_req_tag, meta_req_addr, meta_req_data, meta_req_mask}))
        fail("meta_req carries unknown bits");
      offset = meta_req_addr - meta_base;
      s = int'(offset >> 27);
      entry = offset[26:3];
      if (offset[2:0] != 3'd0 || s > 7)
        fail($sformatf("meta_req addr %h is outside the metadata table (base %h)", meta_req_addr, meta_base));
      last_progress = cycle;
      column_requests[s / 4]++;
      if (trace)
        $display("%0d: meta_req %s slice %0d entry %h tag %0d data %h mask %h", cycle, meta_req_write ? "write" : "read",
                 s, entry, meta_req_tag, meta_req_data, meta_req_mask);
      if (meta_req_write) begin
        logic [63:0] word;
        mem_writes++;
        slice_mem_writes[s]++;
        mem_write_log[{3'(s), entry}] = (mem_write_log.exists({3'(s), entry}) ? mem_write_log[{3'(s), entry}] : 0) + 1;
        if (meta_req_tag != 5'd0)
          fail("meta_req write with a nonzero tag");
        word = mem.exists(meta_req_addr) ? mem[meta_req_addr] : 64'h0;
        for (int line = 0; line < 4; line++) begin
          logic [15:0] value;
          logic [28:0] key;
          value = meta_req_data[16 * line +: 16];
          if (meta_req_mask[2 * line +: 2] == 2'b11) begin
            key = key_of(s, {entry, 2'(line)});
            if (value[15:10] != 6'h0 || value[4:0] < 5'd13 || value[4:0] > 5'd16)
              fail($sformatf("write-back of slice %0d line %h has field %h", s, {entry, 2'(line)}, value));
            if ((value[4:0] == 5'd16) != (value[6:5] == 2'd0) || (value[4:0] == 5'd16 && value[9:7] != 3'd0)
                || (value[4:0] != 5'd16 && (value[6:5] == 2'd3 || value[9:7] == 3'd0 || value[9:7] > 3'd5)))
              fail($sformatf("write-back of slice %0d line %h has mode and width %h for size %0d",
                             s, {entry, 2'(line)}, value[9:5], value[4:0]));
            if (!ever_sizes.exists(key) || !ever_sizes[key][value[4:0]])
              fail($sformatf("write-back of slice %0d line %h carries size %0d that was never evicted",
                             s, {entry, 2'(line)}, value[4:0]));
            word[16 * line +: 16] = value;
          end else if (meta_req_mask[2 * line +: 2] != 2'b00)
            fail($sformatf("meta_req mask %b splits a line field", meta_req_mask));
        end
        if (meta_req_mask == 8'h00)
          fail("meta_req write with an empty mask");
        mem[meta_req_addr] = word;
      end else begin
        response_t response;
        bit        asked;
        mem_reads++;
        slice_mem_reads[s]++;
        mem_read_log[{3'(s), entry}] = (mem_read_log.exists({3'(s), entry}) ? mem_read_log[{3'(s), entry}] : 0) + 1;
        if (meta_req_mask != 8'hFF || meta_req_data != 64'h0)
          fail($sformatf("meta_req read with mask %h and data %h", meta_req_mask, meta_req_data));
        if (meta_req_tag >= 5'(AGENT_ENTRIES) || tag_busy[meta_req_tag])
          fail($sformatf("meta_req read tag %0d is not a free agent entry", meta_req_tag));
        asked = 0;
        foreach (rd_pending[s][i])
          if (rd_pending[s][i].addr[25:2] == entry)
            asked = 1;
        if (!asked)
          fail($sformatf("meta_req read of slice %0d entry %h that no waiting read needs", s, entry));
        if (turn_watch[s] && entry == turn_entry[s]) begin
          int passed;
          passed = column_requests[s / 4] - 1 - turn_start[s];
          $display("slice %0d miss reached meta_req after %0d requests of its column", s, passed);
          if (passed > TURN_PASSED)
            fail($sformatf("slice %0d miss waited behind %0d requests of its column, more than %0d", s, passed,
                           TURN_PASSED));
          turn_watch[s] = 0;
        end
        tag_busy[meta_req_tag] = 1;
        response.tag = meta_req_tag;
        response.data = mem.exists(meta_req_addr) ? mem[meta_req_addr] : 64'h0;
        response.due = cycle + longint'(mem_latency) + longint'(rnd_below(mem_jitter + 1));
        responses.push_back(response);
      end
    end
    if (sinks_wait_valid)
      meta_req_ready <= meta_req_valid && !meta_req_ready;
    else
      meta_req_ready <= chance(mem_ready_pct);

    // responses in order of their due cycles
    if (meta_rsp_valid && meta_rsp_ready) begin
      tag_busy[meta_rsp_tag] = 0;
      if (trace)
        $display("%0d: meta_rsp tag %0d data %h", cycle, meta_rsp_tag, meta_rsp_data);
      meta_rsp_valid <= 1'b0;
    end
    if (!meta_rsp_valid || meta_rsp_ready) begin
      pick = -1;
      foreach (responses[i])
        if (!rsp_hold && responses[i].due <= cycle && (pick < 0 || responses[i].due < responses[pick].due))
          pick = i;
      if (pick >= 0) begin
        meta_rsp_valid <= 1'b1;
        meta_rsp_tag <= responses[pick].tag;
        meta_rsp_data <= responses[pick].data;
        responses.delete(pick);
      end else
        meta_rsp_valid <= 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- pass-through bus
  logic [543:0] bus_history [5];
  int           bus_cycles;

  task automatic bus_check();
    logic [543:0] next;
    if (bus_cycles >= 5 && bus_out !== bus_history[3])
      fail("bus_out is not bus_in of three cycles earlier");
    for (int i = 0; i < 17; i++)
      next[32 * i +: 32] = rnd();
    for (int i = 4; i > 0; i--)
      bus_history[i] = bus_history[i - 1];
    bus_history[0] = next;
    bus_in <= next;
    bus_cycles++;
  endtask

  // ================================================================ register master
  always @(posedge clk_l2)
    if (!rst_l2_n)
      reg_reset_at = $realtime;

  // An access counts as outside resets when neither reset was low from the
  // clk_reg cycle before the edge that raised reg_req until reg_ack rose.
  always @(posedge clk_reg) begin
    int latency;
    reg_cycle = reg_cycle + 1;
    if (!rst_reg_n) begin
      reg_reset_at = $realtime;
      reg_low_cycles = reg_low_cycles + 1;
      if (reg_low_cycles >= 4 && reg_ack !== 1'b0)
        fail("reg_ack is high during rst_reg_n");
    end else
      reg_low_cycles = 0;

    // Four-phase handshake: reg_ack rises only in answer to a held request.
    // This block sees a change of reg_ack one edge late and one of reg_req
    // at its edge or one late, and an answer takes at least four edges, so
    // reg_req must have been seen high at both edges before the one that
    // shows reg_ack risen.
    if (rst_reg_n && rst_reg_q && reg_ack === 1'b1 && reg_ack_q !== 1'b1 &&
        !(reg_req_q === 1'b1 && reg_req_qq === 1'b1))
      fail($sformatf("reg_ack rose while reg_req was low (address %h)", reg_addr));

    // acknowledge latency
    if (reg_req === 1'b1 && reg_req_q !== 1'b1) begin
      reg_req_cycle = reg_cycle;
      reg_req_time = $realtime;
    end
    if (rst_reg_n && rst_reg_q && reg_ack === 1'b1 && reg_ack_q !== 1'b1 && reg_reset_at < reg_req_time - 20.0) begin
      latency = int'(reg_cycle - reg_req_cycle);
      reg_timed++;
      if (latency > reg_ack_longest)
        reg_ack_longest = latency;
      if (latency > REG_ACK_LIMIT)
        fail($sformatf("reg_ack rose %0d clk_reg cycles after reg_req for an access to %h outside resets, more than %0d",
                       latency, reg_addr, REG_ACK_LIMIT));
    end
    reg_req_qq = reg_req_q;
    reg_req_q = reg_req;
    reg_ack_q = reg_ack;
    rst_reg_q = rst_reg_n;
  end

  // four-phase access; aborted is set when rst_reg_n cut it short
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted, input int hold_after_ack = 0);
    int waited;
    aborted = 0;
    rdata = 32'h0;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        aborted = 1;
        reg_req <= 1'b0;
        return;
      end
      if (waited > REG_TIMEOUT)
        fail($sformatf("register access to %h never acknowledged", addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if ($isunknown(rdata))
      fail($sformatf("register read of %h returned unknown bits", addr));
    repeat (hold_after_ack) @(posedge clk_reg);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        aborted = 1;
        return;
      end
      if (waited > REG_TIMEOUT)
        fail($sformatf("reg_ack stuck high after access to %h", addr));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit aborted;
    reg_access(1'b1, addr, wdata, rdata, aborted);
    if (aborted)
      fail("register write cut short");
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] rdata);
    bit aborted;
    reg_access(1'b0, addr, 32'h0, rdata, aborted);
    if (aborted)
      fail("register read cut short");
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read_word(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("register %h (%s) read %h, expected %h", addr, what, rdata, expected));
  endtask

  // ================================================================ sequencing tasks
  task automatic l2_wait(input int cycles);
    repeat (cycles) @(negedge clk_l2);
  endtask

  task automatic reset_l2(input int cycles);
    @(negedge clk_l2);
    rst_l2_n = 1'b0;
    l2_reset_time = $realtime;
    repeat (cycles) @(negedge clk_l2);
    rst_l2_n = 1'b1;
    cfg_compress_en = 1'b1;
    cfg_limit_fp32 = 3'd5;
    cfg_limit_fp16 = 2'd3;
    meta_base = 40'h0;
  endtask

  task automatic reset_reg(input int cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_req <= 1'b0;
    repeat (cycles) @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  // wait until the metadata caches take requests again
  task automatic wait_accepting();
    int waited;
    waited = 0;
    l2_wait(8);
    while (read_in_ready !== 8'hFF && evict_in_ready !== 8'hFF) begin
      @(negedge clk_l2);
      waited++;
      if (waited > 3000)
        fail("the metadata caches never took requests again");
    end
    l2_wait(20);
  endtask

  task automatic traffic(input bit evict, input bit fill, input bit read);
    evict_on = evict;
    fill_on = fill;
    read_on = read;
  endtask

  task automatic drain(input string where);
    longint start;
    traffic(0, 0, 0);
    start = cycle;
    while (!slices_idle()) begin
      @(negedge clk_l2);
      if (cycle - start > 20000) begin
        report_state();
        fail($sformatf("traffic did not drain (%s)", where));
      end
    end
    // metadata writes follow the last beat of a line
    l2_wait(60);
  endtask

  task automatic set_ctrl(input logic compress_en, input logic [2:0] limit_fp32, input logic [1:0] limit_fp16);
    reg_write_word(REG_CTRL, {26'h0, limit_fp16, limit_fp32, compress_en});
    l2_wait(20);
    cfg_compress_en = compress_en;
    cfg_limit_fp32 = limit_fp32;
    cfg_limit_fp16 = limit_fp16;
  endtask

  task automatic wait_flush_done(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(REG_TOP_STATUS, status);
      polls++;
      if (polls > limit)
        fail("flush never completed");
    end while (status[TOP_FLUSH_BUSY]);
  endtask

  // every expected size must already be in memory
  task automatic check_memory_sizes(input string where);
    int checked;
    checked = 0;
    foreach (exp_size[key]) begin
      if (mem_size_of(int'(key[28:26]), key[25:0]) !== exp_size[key])
        fail($sformatf("%s: memory holds size %0d for slice %0d line %h, expected %0d", where,
                       mem_size_of(int'(key[28:26]), key[25:0]), key[28:26], key[25:0], exp_size[key]));
      checked++;
    end
    $display("%s: memory holds all %0d written sizes", where, checked);
  endtask

  // read every line that was ever written, one slice at a time in parallel
  // Up to 40 lines of each slice are read with a short memory latency, to keep
  // the run inside its time budget.
  task automatic read_back_all();
    int saved_latency;
    int saved_jitter;
    saved_latency = mem_latency;
    saved_jitter = mem_jitter;
    mem_latency = 20;
    mem_jitter = 40;
    foreach (exp_size[key])
      if (rd_queue[int'(key[28:26])].size() < 40)
        rd_queue[int'(key[28:26])].push_back(key[25:0]);
    drain("read back");
    mem_latency = saved_latency;
    mem_jitter = saved_jitter;
  endtask

  task automatic default_knobs();
    evict_on = 0;
    fill_on = 0;
    read_on = 0;
    evict_src_pct = 100;
    fill_src_pct = 100;
    read_src_pct = 100;
    evict_sink_pct = 100;
    fill_sink_pct = 100;
    read_sink_pct = 100;
    mem_ready_pct = 100;
    mem_latency = 400;
    mem_jitter = 0;
    tag_count = 4;
    set_count = 32;
    set_base = 0;
    recent_pct = 70;
    raw_pct = 15;
    read_follows_evict = 0;
    evict_over_read = 0;
    rsp_hold = 0;
    sinks_wait_valid = 0;
    read_at_beat = -1;
    evict_slices = 8'hFF;
  endtask

  // ================================================================ tests
  `include "flc_tb_tests.svh"

  // ================================================================ main
  initial begin
    logic [31:0] value;

    // idle inputs
    rst_l2_n = 1'b0;
    rst_reg_n = 1'b0;
    cycle = 0;
    reg_cycle = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    evict_in_valid = '0;
    evict_in_addr = '0;
    evict_in_format = '0;
    evict_in_data = '0;
    evict_out_ready = '0;
    fill_in_valid = '0;
    fill_in_addr = '0;
    fill_in_size = '0;
    fill_in_data = '0;
    fill_out_ready = '0;
    read_in_valid = '0;
    read_in_addr = '0;
    read_out_ready = '0;
    bus_in = '0;
    bus_cycles = 0;
    meta_req_ready = 1'b0;
    meta_rsp_valid = 1'b0;
    meta_rsp_tag = 5'h0;
    meta_rsp_data = 64'h0;
    meta_req_stall = 1'b0;
    meta_req_q = '0;
    evict_out_stall = '0;
    fill_out_stall = '0;
    read_out_stall = '0;
    l2_low_cycles = 0;
    l2_high_cycles = 0;
    reg_low_cycles = 0;
    reg_reset_at = 0.0;
    reg_req_time = 0.0;
    reg_req_cycle = 0;
    reg_req_q = 1'b0;
    reg_req_qq = 1'b0;
    reg_ack_q = 1'b0;
    rst_reg_q = 1'b0;
    reg_timed = 0;
    reg_ack_longest = 0;
    window_on = 0;
    window_cycles = 0;
    mem_reads = 0;
    mem_writes = 0;
    last_progress = 0;
    for (int s = 0; s < slice_count; s++) begin
      ev_busy[s] = 0;
      fi_busy[s] = 0;
      rd_busy[s] = 0;
      ev_beat[s] = 0;
      fi_beat[s] = 0;
      evo_beat[s] = 0;
      fo_beat[s] = 0;
      recent_count[s] = 0;
      window_evict[s] = 0;
      window_fill[s] = 0;
      lines_compressed[s] = 0;
      lines_raw[s] = 0;
      lines_filled[s] = 0;
      reads_accepted[s] = 0;
      slice_mem_reads[s] = 0;
      slice_mem_writes[s] = 0;
    end
    for (int t = 0; t < 32; t++)
      tag_busy[t] = 0;
    column_requests = '{0, 0};
    for (int s = 0; s < slice_count; s++)
      turn_watch[s] = 0;
    cfg_compress_en = 1'b1;
    cfg_limit_fp32 = 3'd5;
    cfg_limit_fp16 = 2'd3;
    meta_base = 40'h0;
    default_knobs();

    // run selection
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed ^ test_name.len() * 32'h0101_0101);
    trace = $test$plusargs("trace");
    check_vectors();

    // both resets from power-up
    repeat (12) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    l2_wait(4);
    rst_l2_n = 1'b1;
    wait_accepting();

    case (test_name)
      "workload":         test_workload();
      "reset_l2":         test_reset_l2();
      "reset_reg":        test_reset_reg();
      "registers":        test_registers();
      "misses":           test_misses();
      "mshr":             test_mshr();
      "collide":          test_collide();
      "fill_written":     test_fill_written();
      "flush":            test_flush();
      "flush_restart":    test_flush_restart();
      "flush_queued":     test_flush_queued();
      "register_resets":  test_register_resets();
      "evict_load_reads": test_evict_load_reads();
      "evict_load_flush": test_evict_load_flush();
      "marker_column":    test_marker_column();
      "lines":            test_lines();
      "backpressure":     test_backpressure();
      "corners":          test_corners();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of test");
    $display("register port: %0d accesses outside resets, reg_ack at most %0d clk_reg cycles after reg_req",
             reg_timed, reg_ack_longest);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  // ================================================================ watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    forever begin
      @(posedge clk_l2);
      if (cycle > limit)
        fail("watchdog: run exceeded its cycle limit");
      if (!slices_idle() && rst_l2_n && cycle - last_progress > STALL_LIMIT) begin
        report_state();
        fail("watchdog: no transfer on any output for too long");
      end
    end
  end

endmodule
