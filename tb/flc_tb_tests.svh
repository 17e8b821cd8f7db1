// ============================================================================
// flc_tb_tests.svh : test sequences of the flc_top testbench
// ============================================================================

// ---------------------------------------------------------------- workload
// Every source offers and every sink is ready on all eight slices.
task automatic test_workload();
  real lowest;
  real rate;

  // the working set fits the metadata cache, as in steady operation
  recent_pct = 80;
  tag_count = 2;
  set_count = 64;
  traffic(1, 1, 1);
  l2_wait(600);
  window_on = 1;
  l2_wait(2400);
  window_on = 0;

  lowest = 100.0;
  for (int s = 0; s < slice_count; s++) begin
    rate = 100.0 * real'(window_evict[s]) / real'(window_cycles);
    if (rate < lowest)
      lowest = rate;
    rate = 100.0 * real'(window_fill[s]) / real'(window_cycles);
    if (rate < lowest)
      lowest = rate;
  end
  $display("window of %0d cycles: evict_in beats %p, fill_out beats %p", window_cycles, window_evict, window_fill);
  $display("FIGURE l2_beat_rate_pct %0.2f", lowest);
  for (int s = 0; s < slice_count; s++)
    if (window_evict[s] != window_cycles || window_fill[s] != window_cycles)
      fail($sformatf("slice %0d took %0d eviction beats and gave %0d fill beats in %0d cycles, not one per cycle",
                     s, window_evict[s], window_fill[s], window_cycles));
  drain("workload");
  check_counters("workload", 0);
endtask

// ---------------------------------------------------------------- status counters
// Each slice is asked for a different select, rotating with the caller's
// offset, so every select is read once per check.
task automatic check_counters(input string where, input int offset = 0);
  logic [31:0] value;
  logic [31:0] expected;
  logic [31:0] after;
  logic [25:0] known;
  int          select;
  for (int s = 0; s < slice_count; s++) begin
    select = (s + offset) % 8;
    reg_write_word(REG_STATUS_SEL, 32'(select) | (32'(s) << STATUS_SLICE_LSB));
    reg_read_word(REG_STATUS, value);
    case (select)
      0: expected = 32'h0;
      1: expected = 32'(lines_compressed[s]);
      2: expected = 32'(lines_raw[s]);
      3: expected = 32'(lines_filled[s]);
      4: expected = 32'(reads_accepted[s]);
      5: expected = value;
      6: expected = 32'(slice_mem_reads[s]);
      default: expected = 32'(slice_mem_writes[s]);
    endcase
    if (select == 5 && (value > 32'(reads_accepted[s]) || value + 32'(slice_mem_reads[s]) < 32'(reads_accepted[s])))
      fail($sformatf("%s: slice %0d counts %0d hits and %0d misses for %0d reads", where, s, value,
                     slice_mem_reads[s], reads_accepted[s]));
    if (value !== expected)
      fail($sformatf("%s: status select %0d of slice %0d read %h, expected %h", where, select, s, value, expected));

    // The hit count is only bounded above, so one read of a line just written
    // must also move it by exactly one.
    if (select == 5) begin
      known = {16'h3E00, 8'd77, 2'd3};
      ev_queue[s].push_back(sized_line(known, 13));
      drain($sformatf("%s: line for a known hit", where));
      rd_queue[s].push_back(known);
      drain($sformatf("%s: known hit", where));
      wait_memory_quiet();
      reg_read_word(REG_STATUS, after);
      if (after !== value + 32'd1)
        fail($sformatf("%s: slice %0d hit count went from %0d to %0d for one hit", where, s, value, after));
    end
  end
  reg_write_word(REG_STATUS_SEL, 32'd12 | (32'(offset % 8) << STATUS_SLICE_LSB));
  reg_expect(REG_STATUS, 32'h0, $sformatf("%s: unused status select", where));
  reg_expect(REG_TOP_STATUS, 32'h0, $sformatf("%s: idle top status", where));
  reg_expect(REG_MISS_COUNT, 32'(mem_reads), $sformatf("%s: metadata reads", where));
  reg_expect(REG_WB_COUNT, 32'(mem_writes), $sformatf("%s: metadata writes", where));
endtask

// ---------------------------------------------------------------- rst_l2_n alone
// The sources keep offering through the reset, so the first transfer after it
// lands in the first cycle that a ready rises.
task automatic test_reset_l2();
  logic [31:0] value;
  evict_sink_pct = 80;
  fill_sink_pct = 80;
  mem_latency = 120;
  mem_jitter = 80;
  set_count = 8;
  traffic(1, 1, 1);
  l2_wait(700);

  reset_l2(10);
  reg_expect(REG_ID, FLC_ID_VALUE, "identity in the first cycle after rst_l2_n");
  reg_expect(REG_CTRL, CTRL_RESET, "control after rst_l2_n");
  l2_wait(900);

  // the shortest reset in the middle of metadata traffic
  reset_l2(4);
  l2_wait(900);
  drain("after rst_l2_n");
  read_back_all();
  check_counters("rst_l2_n", 2);
endtask

// ---------------------------------------------------------------- rst_reg_n alone
// Only the register port restarts, while L2 traffic runs on and stays checked.
task automatic test_reset_reg();
  logic [31:0] value;
  bit aborted;
  evict_sink_pct = 90;
  traffic(1, 1, 1);
  reg_write_word(REG_STATUS_SEL, 32'h5);

  for (int offset = 0; offset < slice_count; offset++) begin
    fork
      reg_access(1'b0, REG_ID, 32'h0, value, aborted);
      begin
        repeat (offset + 1) @(negedge clk_reg);
        reset_reg(5);
      end
    join
    // first clk_reg cycle after the reset
    reg_expect(REG_ID, FLC_ID_VALUE, "identity right after rst_reg_n");
    reg_expect(REG_STATUS_SEL, 32'h5, "status select kept over rst_reg_n");
  end
  l2_wait(200);
  drain("rst_reg_n");
  check_counters("rst_reg_n", 1);
endtask

// ---------------------------------------------------------------- register map and bridge resets
// value written to CTRL in the accesses across rst_l2_n
localparam logic [31:0] CTRL_TRIAL = 32'h0000_0015;
// the access that follows a CTRL write across rst_l2_n at once
localparam int FOLLOW_NONE     = 0;
localparam int FOLLOW_ID       = 1;
localparam int FOLLOW_CTRL     = 2;
// last offset: the write's acknowledge crosses back about 50 clk_l2 cycles
// after the request, and the reset lands after the bridge has seen reg_req
// fall from about 62
localparam int WRITE_READ_LAST = 72;

task automatic test_registers();
  logic [31:0] value;
  bit aborted;
  int duration;
  longint start;

  // map
  reg_expect(REG_ID, FLC_ID_VALUE, "identity");
  reg_expect(REG_CTRL, CTRL_RESET, "control reset value");
  reg_expect(REG_META_BASE_LO, 32'h0, "metadata base low reset value");
  reg_expect(REG_META_BASE_HI, 32'h0, "metadata base high reset value");
  reg_write_word(REG_META_BASE_LO, 32'hDEAD_BEE8);
  reg_write_word(REG_META_BASE_HI, 32'h0000_00A5);
  reg_expect(REG_META_BASE_LO, 32'hDEAD_BEE8, "metadata base low");
  reg_expect(REG_META_BASE_HI, 32'h0000_00A5, "metadata base high");
  reg_write_word(REG_CTRL, 32'h0000_0025);
  reg_expect(REG_CTRL, 32'h0000_0025, "control");
  reg_write_word(REG_CTRL, CTRL_RESET);
  reg_write_word(16'h0040, 32'hFFFF_FFFF);
  reg_expect(16'h0040, 32'h0, "unmapped address");
  reg_expect(16'hFFFC, 32'h0, "unmapped address");
  reg_expect(16'h0028, 32'h0, "unmapped address");
  reg_expect(16'h0005, 32'h0, "unaligned address");
  reg_expect(REG_CMD, 32'h0, "command register");
  reg_write_word(REG_ID, 32'h0);
  reg_write_word(REG_STATUS_SEL, 32'hFFFF_FFFF);
  reg_expect(REG_STATUS_SEL, 32'h0000_007F, "status select fields");
  reg_write_word(REG_STATUS_SEL, 32'h0);
  reg_expect(REG_ID, FLC_ID_VALUE, "identity after unmapped write");

  // traffic with a moved metadata table
  l2_wait(20);
  meta_base = 40'hA5_DEAD_BEE8;
  mem_latency = 200;
  traffic(1, 0, 1);
  l2_wait(1500);
  drain("moved table");

  // length of one access in clk_l2 cycles
  start = cycle;
  reg_read_word(REG_STATUS, value);
  duration = int'(cycle - start);
  $display("one status read takes %0d clk_l2 cycles", duration);

  // rst_l2_n asserted at every point of an access
  for (int offset = 0; offset < duration + 24; offset += 4) begin
    logic [15:0] target;
    target = (offset % 2 == 0) ? REG_STATUS : REG_ID;
    fork
      begin
        reg_access(1'b0, target, 32'h0, value, aborted);
        if (aborted)
          fail("register access cut short without rst_reg_n");
        if (target == REG_ID && value !== FLC_ID_VALUE)
          fail($sformatf("identity read across rst_l2_n at offset %0d gave %h", offset, value));
      end
      begin
        @(posedge reg_req);
        l2_wait(offset);
        reset_l2(4);
      end
    join
    reg_expect(REG_ID, FLC_ID_VALUE, $sformatf("identity after rst_l2_n at offset %0d", offset));
  end

  // acknowledge given and request still held
  fork
    begin
      reg_access(1'b0, REG_ID, 32'h0, value, aborted, 30);
      if (value !== FLC_ID_VALUE)
        fail("identity read with the acknowledge held across rst_l2_n");
    end
    begin
      @(posedge reg_ack);
      l2_wait(3);
      reset_l2(6);
    end
  join
  reg_expect(REG_CTRL, CTRL_RESET, "control after rst_l2_n with a held acknowledge");

  // request dropped and acknowledge still high
  fork
    reg_access(1'b0, REG_ID, 32'h0, value, aborted);
    begin
      @(posedge reg_ack);
      @(negedge reg_req);
      l2_wait(1);
      reset_l2(6);
    end
  join
  reg_expect(REG_ID, FLC_ID_VALUE, "identity after rst_l2_n with the request dropped");

  // both resets at once, then an access in the first cycle after
  fork
    reset_l2(30);
    reset_reg(5);
  join
  reg_expect(REG_ID, FLC_ID_VALUE, "identity after both resets");
  wait_accepting();

  // CTRL across rst_l2_n, every tenth offset
  reset_access_sweep(120, 10);

  // CTRL write finished, then rst_l2_n
  write_then_reset_sweep(20);

  // CTRL write across rst_l2_n with the next access started at once: first
  // a write of 0x20 with a reset of 10 cycles sampled about 39 clk_l2
  // cycles after the request and a CTRL read, a write of 0x2B with a reset
  // of 4 cycles sampled about 36 cycles after it and no access, and writes
  // of 0x15 with resets sampled about 38 and 41 cycles after them and an ID
  // read; then every offset up to WRITE_READ_LAST
  begin
    int kept;
    int undone;
    kept = 0;
    undone = 0;
    write_read_across_reset(37, 10, FOLLOW_CTRL, 32'h0000_0020, kept, undone);
    write_read_across_reset(34, 4, FOLLOW_NONE, 32'h0000_002B, kept, undone);
    write_read_across_reset(36, 4, FOLLOW_ID, CTRL_TRIAL, kept, undone);
    write_read_across_reset(39, 4, FOLLOW_ID, CTRL_TRIAL, kept, undone);
  end
  write_read_sweep(WRITE_READ_LAST, 1'b0);
endtask

// ---------------------------------------------------------------- CTRL access across rst_l2_n
// CTRL is written with 0x15, or read after such a write, and rst_l2_n is
// asserted offset cycles after reg_req rises. A write whose reg_ack rises
// after the register file has taken the reset must stand, and one that has
// finished before the pin register samples the reset must be undone by it.
// A read's data crosses to clk_reg ahead of its acknowledge, so only a read
// whose reg_ack rises more than the read crossing after the register file's
// reset must return the state after it: the bridge raises its acknowledge
// at most one clk_l2 cycle after that reset with data from before it, and
// reg_ack rises at the third clk_reg edge after. A read acknowledged before
// the pin register samples the reset returns the state before it.
localparam real         REG_PERIOD_NS = 10.0;

function automatic real read_crossing_ns();
  return 3.0 * REG_PERIOD_NS + period_ns;
endfunction

task automatic access_across_reset(input bit write, input int offset, inout int late, inout int early);
  logic [31:0] value;
  logic [31:0] settled;
  bit          aborted;
  realtime     acked;
  realtime     finished;
  realtime     sampled;
  realtime     applied;

  if (!write)
    reg_write_word(REG_CTRL, CTRL_TRIAL);
  fork
    begin
      reg_access(write, REG_CTRL, CTRL_TRIAL, value, aborted);
      finished = $realtime;
      if (aborted)
        fail("register access cut short without rst_reg_n");
    end
    begin
      @(posedge reg_req);
      l2_wait(offset);
      reset_l2(4);
    end
    begin
      @(posedge reg_ack);
      acked = $realtime;
    end
  join

  // the pin register samples at the next rising edge, the register file two edges later
  sampled = l2_reset_time + low_ns;
  applied = sampled + 2.0 * period_ns;
  wait_accepting();
  reg_read_word(REG_CTRL, settled);

  if (write) begin
    if (acked > applied) begin
      late++;
      if (settled !== CTRL_TRIAL)
        fail($sformatf("CTRL write acknowledged %0.1f ns after the register file's reset (rst_l2_n %0d cycles after reg_req) did not stand, CTRL reads %h",
                       acked - applied, offset, settled));
    end else if (finished < sampled) begin
      early++;
      if (settled !== CTRL_RESET)
        fail($sformatf("CTRL write finished before rst_l2_n (%0d cycles after reg_req) left CTRL at %h after the reset",
                       offset, settled));
    end else if (settled !== CTRL_TRIAL && settled !== CTRL_RESET)
      fail($sformatf("CTRL write across rst_l2_n (%0d cycles after reg_req) left CTRL at %h", offset, settled));
  end else begin
    if (acked > applied + read_crossing_ns()) begin
      late++;
      if (value !== CTRL_RESET)
        fail($sformatf("CTRL read acknowledged %0.1f ns after the register file's reset (rst_l2_n %0d cycles after reg_req) returned %h, not the value after the reset %h",
                       acked - applied, offset, value, CTRL_RESET));
    end else if (acked < sampled) begin
      early++;
      if (value !== CTRL_TRIAL)
        fail($sformatf("CTRL read acknowledged before rst_l2_n (%0d cycles after reg_req) returned %h, expected %h",
                       offset, value, CTRL_TRIAL));
    end else if (value !== CTRL_TRIAL && value !== CTRL_RESET)
      fail($sformatf("CTRL read across rst_l2_n (%0d cycles after reg_req) returned %h", offset, value));
    if (settled !== CTRL_RESET)
      fail($sformatf("CTRL read across rst_l2_n (%0d cycles after reg_req) left CTRL at %h after the reset", offset, settled));
  end

  if (settled !== CTRL_RESET)
    reg_write_word(REG_CTRL, CTRL_RESET);
endtask

task automatic reset_access_sweep(input int last, input int step);
  int late;
  int early;
  int trials;
  for (int write = 1; write >= 0; write--) begin
    late = 0;
    early = 0;
    trials = 0;
    for (int offset = 0; offset <= last; offset += step) begin
      access_across_reset(1'(write), offset, late, early);
      trials++;
    end
    $display("CTRL %s across rst_l2_n at offsets 0 to %0d: %0d after the register file's reset, %0d before the reset, %0d between",
             write ? "write" : "read", last, late, early, trials - late - early);
    if (late == 0 || early == 0)
      fail($sformatf("CTRL %s sweep across rst_l2_n did not reach both sides of the reset", write ? "write" : "read"));
  end
endtask

task automatic test_register_resets();
  reset_access_sweep(120, 1);
  write_read_sweep(WRITE_READ_LAST, 1'b1);
endtask

// ---------------------------------------------------------------- CTRL write before rst_l2_n
// A completed CTRL write is issued again after rst_l2_n only while the bridge
// has not seen reg_req fall. That holds when the pin register samples the
// reset more than REQ_FALL_LEAD clk_l2 cycles before the clk_reg edge at
// which the port register samples reg_req low, and the write then stands.
// A reset sampled later leaves CTRL at its reset value. Edges closer than
// REQ_FALL_MARGIN_NS to that boundary count as simultaneous, so either
// outcome is accepted there.
localparam int  REQ_FALL_LEAD      = 3;
localparam real REQ_FALL_MARGIN_NS = 0.05;

task automatic write_then_reset(input int offset, inout int kept, inout int undone);
  logic [31:0] settled;
  int          waited;
  realtime     port_low;
  realtime     sampled;
  real         lead_ns;
  real         boundary_ns;

  // The request is driven at the falling clk_reg edge, so the rising edge
  // at which the port register samples it is never in doubt.
  @(negedge clk_reg);
  reg_write = 1'b1;
  reg_addr = REG_CTRL;
  reg_wdata = CTRL_TRIAL;
  reg_req = 1'b1;
  waited = 0;
  while (reg_ack !== 1'b1) begin
    @(negedge clk_reg);
    waited++;
    if (waited > REG_TIMEOUT)
      fail("CTRL write never acknowledged");
  end
  reg_req = 1'b0;

  fork
    begin
      @(posedge clk_reg);
      port_low = $realtime;
      waited = 0;
      while (reg_ack !== 1'b0) begin
        @(negedge clk_reg);
        waited++;
        if (waited > REG_TIMEOUT)
          fail("reg_ack stuck high after a CTRL write");
      end
    end
    begin
      l2_wait(offset);
      reset_l2(4);
    end
  join

  sampled = l2_reset_time + low_ns;
  wait_accepting();
  reg_read_word(REG_CTRL, settled);

  lead_ns = port_low - sampled;
  boundary_ns = REQ_FALL_LEAD * period_ns;
  $display("CTRL write, rst_l2_n %0d clk_l2 cycles after reg_req fell: sampled %0.3f ns before reg_req low at the port, CTRL reads %h",
           offset, lead_ns, settled);
  if (lead_ns > boundary_ns + REQ_FALL_MARGIN_NS) begin
    kept++;
    if (settled !== CTRL_TRIAL)
      fail($sformatf("CTRL write with rst_l2_n sampled %0.3f ns before reg_req low at the port (%0d cycles after reg_req fell) did not stand, CTRL reads %h",
                     lead_ns, offset, settled));
  end else if (lead_ns < boundary_ns - REQ_FALL_MARGIN_NS) begin
    undone++;
    if (settled !== CTRL_RESET)
      fail($sformatf("CTRL write whose reg_req fell before the bridge saw rst_l2_n (sampled %0.3f ns before reg_req low at the port, %0d cycles after reg_req fell) left CTRL at %h after the reset",
                     lead_ns, offset, settled));
  end else if (settled !== CTRL_TRIAL && settled !== CTRL_RESET)
    fail($sformatf("CTRL write with rst_l2_n %0d cycles after reg_req fell left CTRL at %h", offset, settled));

  if (settled !== CTRL_RESET)
    reg_write_word(REG_CTRL, CTRL_RESET);
endtask

task automatic write_then_reset_sweep(input int last);
  int kept;
  int undone;
  kept = 0;
  undone = 0;
  for (int offset = 0; offset <= last; offset++)
    write_then_reset(offset, kept, undone);
  $display("CTRL write then rst_l2_n at offsets 0 to %0d: %0d kept, %0d undone, %0d at the boundary",
           last, kept, undone, last + 1 - kept - undone);
  if (kept == 0 || undone == 0)
    fail("CTRL write then rst_l2_n did not reach both sides of the boundary");
endtask

// ---------------------------------------------------------------- CTRL write across rst_l2_n, next access at once
// The master lowers reg_req at the first falling clk_reg edge at which it
// sees reg_ack high, and raises the next request at the first falling edge
// at which it sees reg_ack low. CTRL is written, and rst_l2_n falls at the
// falling clk_l2 edge offset + 1 after reg_req rises and is held low for
// low cycles, so the pin register samples it about offset + 1.5 clk_l2
// cycles after the request. Then follow
// picks the access that starts at once: none (the master waits 12 clk_reg
// cycles), a read of ID or a read of CTRL. The handshake monitor fails any
// reg_ack that rises while reg_req is low. ID must read its value. CTRL
// must hold the written value after the reset when the reset is sampled
// more than REQ_FALL_LEAD clk_l2 cycles before the first clk_reg edge at
// which reg_req is low at the port, and its reset value when sampled less
// (the interface, section 8.6). A CTRL read that follows returns that
// value too, or the value from before the reset where its reg_ack rises
// within the read crossing of the register file's reset.

task automatic write_read_across_reset(input int offset, input int low, input int follow,
                                       input logic [31:0] written,
                                       inout int kept, inout int undone);
  logic [31:0] value;
  logic [31:0] settled;
  logic [15:0] target;
  int          waited;
  realtime     port_low;
  realtime     read_rise;
  realtime     sampled;
  realtime     applied;
  real         lead_ns;
  real         boundary_ns;
  string       trial;

  target = (follow == FOLLOW_CTRL) ? REG_CTRL : REG_ID;
  trial = $sformatf("CTRL write of %h, rst_l2_n %0d clk_l2 cycles after reg_req for %0d, %s",
                    written, offset, low,
                    follow == FOLLOW_NONE ? "no access after" : follow == FOLLOW_ID ? "ID read after" : "CTRL read after");
  value = 32'h0;
  read_rise = 0.0;
  // The master looks at reg_ack and drives the request at falling clk_reg
  // edges, so the rising edge at which the port register samples a change
  // is never in doubt; reg_ack changes only at rising edges.
  @(negedge clk_reg);
  reg_write = 1'b1;
  reg_addr = REG_CTRL;
  reg_wdata = written;
  reg_req = 1'b1;
  fork
    begin
      l2_wait(offset);
      reset_l2(low);
    end
    begin
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
        if (waited > REG_TIMEOUT)
          fail($sformatf("%s: the write was never acknowledged", trial));
      end while (reg_ack !== 1'b1);
      reg_req = 1'b0;
      @(posedge clk_reg);
      port_low = $realtime;
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
        if (waited > REG_TIMEOUT)
          fail($sformatf("%s: reg_ack stuck high after the write", trial));
      end while (reg_ack !== 1'b0);
      if (follow == FOLLOW_NONE) begin
        repeat (12) @(negedge clk_reg);
      end else begin
        reg_write = 1'b0;
        reg_addr = target;
        reg_req = 1'b1;
        waited = 0;
        do begin
          @(negedge clk_reg);
          waited++;
          if (waited > REG_TIMEOUT)
            fail($sformatf("%s: the read was never acknowledged", trial));
        end while (reg_ack !== 1'b1);
        // reg_ack rose at the rising edge before this falling one
        read_rise = $realtime - REG_PERIOD_NS / 2.0;
        value = reg_rdata;
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(negedge clk_reg);
          waited++;
          if (waited > REG_TIMEOUT)
            fail($sformatf("%s: reg_ack stuck high after the read", trial));
        end while (reg_ack !== 1'b0);
      end
    end
  join

  sampled = l2_reset_time + low_ns;
  applied = sampled + 2.0 * period_ns;
  reg_read_word(REG_CTRL, settled);
  lead_ns = port_low - sampled;
  boundary_ns = REQ_FALL_LEAD * period_ns;
  $display("%s: sampled %0.3f ns before reg_req low at the port, read %h, CTRL reads %h",
           trial, lead_ns, value, settled);

  if (lead_ns > boundary_ns + REQ_FALL_MARGIN_NS) begin
    kept++;
    if (settled !== written)
      fail($sformatf("%s: the write did not stand after the reset, CTRL reads %h", trial, settled));
  end else if (lead_ns < boundary_ns - REQ_FALL_MARGIN_NS) begin
    undone++;
    if (settled !== CTRL_RESET)
      fail($sformatf("%s: the reset came after the bridge saw reg_req fall, but CTRL reads %h", trial, settled));
  end else if (settled !== written && settled !== CTRL_RESET)
    fail($sformatf("%s: CTRL reads %h", trial, settled));

  if (follow == FOLLOW_ID && value !== FLC_ID_VALUE)
    fail($sformatf("%s: ID read returned %h", trial, value));
  if (follow == FOLLOW_CTRL && value !== settled &&
      !(value === written && read_rise <= applied + read_crossing_ns()))
    fail($sformatf("%s: CTRL read returned %h with its reg_ack %0.1f ns after the register file's reset, CTRL reads %h",
                   trial, value, read_rise - applied, settled));

  if (settled !== CTRL_RESET)
    reg_write_word(REG_CTRL, CTRL_RESET);
endtask

// Offsets 0 to last, from a reset before the request reaches the bridge to
// one after the bridge sees reg_req fall. With every set, each offset runs
// with both reset lengths and all three follows; otherwise the offset picks
// one of each in turn.
task automatic write_read_sweep(input int last, input bit every);
  int kept;
  int undone;
  int trials;
  kept = 0;
  undone = 0;
  trials = 0;
  for (int offset = 0; offset <= last; offset++) begin
    for (int low = 4; low <= 10; low += 6) begin
      for (int follow = FOLLOW_NONE; follow <= FOLLOW_CTRL; follow++) begin
        if (every || (follow == offset % 3 && low == ((offset / 3) % 2 == 0 ? 4 : 10))) begin
          write_read_across_reset(offset, low, follow, CTRL_TRIAL, kept, undone);
          trials++;
        end
      end
    end
  end
  $display("CTRL write across rst_l2_n, next access at once, offsets 0 to %0d: %0d trials, %0d kept, %0d undone, %0d at the boundary",
           last, trials, kept, undone, trials - kept - undone);
  if (kept == 0 || undone == 0)
    fail("CTRL write across rst_l2_n with the next access at once did not reach both sides of the boundary");
  wait_accepting();
endtask

// ---------------------------------------------------------------- metadata misses
task automatic test_misses();
  mem_latency = 400;
  mem_jitter = 300;
  tag_count = 32;
  set_count = 64;
  recent_pct = 30;
  evict_src_pct = 40;
  fill_src_pct = 30;
  traffic(1, 1, 1);
  l2_wait(3000);
  drain("misses");
  read_back_all();
  replace_by_fill();
  check_counters("misses", 3);
endtask

// Both ways of a set are filled and the first entry is touched by a read. A
// read of a third entry then misses, and its fill must displace the second
// entry. The lookup that missed must not count as a use of either way.
task automatic replace_by_fill();
  logic [25:0] first  [8][16];
  logic [25:0] second [8][16];
  logic [25:0] third  [8][16];

  mem_latency = 20;
  mem_jitter = 0;
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 16; k++) begin
      first[s][k] = {16'h3000, 8'(128 + 8 * k + s), 2'(k)};
      second[s][k] = {16'h3001, 8'(128 + 8 * k + s), 2'(k + 1)};
      third[s][k] = {16'h3002, 8'(128 + 8 * k + s), 2'(k + 2)};
      ev_queue[s].push_back(sized_line(first[s][k], 13));
      ev_queue[s].push_back(sized_line(second[s][k], 14));
    end
  drain("both ways filled");

  mem_read_log.delete();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 16; k++)
      rd_queue[s].push_back(first[s][k]);
  drain("first entry touched");
  if (mem_read_log.size() != 0)
    fail($sformatf("replacement by fill: %0d reads of resident lines missed", mem_read_log.size()));

  // the third entry comes in through a miss and its fill
  mem_write_log.delete();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 16; k++)
      rd_queue[s].push_back(third[s][k]);
  drain("third entry filled");
  wait_memory_quiet();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 16; k++) begin
      if (!mem_write_log.exists({3'(s), second[s][k][25:2]}))
        fail($sformatf("replacement by fill: slice %0d set %0d did not write back its least recent entry",
                       s, second[s][k][9:2]));
      if (mem_write_log.exists({3'(s), first[s][k][25:2]}))
        fail($sformatf("replacement by fill: slice %0d set %0d wrote back its touched entry", s, first[s][k][9:2]));
    end
  if (mem_write_log.size() != 8 * 16)
    fail($sformatf("replacement by fill: %0d entries written back, expected %0d", mem_write_log.size(), 8 * 16));

  mem_read_log.delete();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 16; k++) begin
      rd_queue[s].push_back(first[s][k]);
      rd_queue[s].push_back(second[s][k]);
    end
  drain("touched and displaced");
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 16; k++) begin
      expect_memory_reads("replacement by fill, touched", s, first[s][k], 0);
      expect_memory_reads("replacement by fill, displaced", s, second[s][k], 1);
    end
endtask

// ---------------------------------------------------------------- miss tracking and chains full
task automatic test_mshr();
  mem_latency = 400;
  mem_jitter = 100;
  mem_ready_pct = 60;
  tag_count = 48;
  set_count = 4;
  recent_pct = 0;
  fill_src_pct = 20;
  traffic(1, 1, 1);
  l2_wait(1500);

  // memory port stopped, then released
  mem_ready_pct = 0;
  l2_wait(800);
  mem_ready_pct = 100;
  l2_wait(1500);
  drain("miss tracking");
  read_back_all();

  station_turns(0);
  station_turns(1);
endtask

// ---------------------------------------------------------------- station turns
// One slice of each column evicts a new entry into a full set with every
// line, so every line sends a write-back, and a memory port open one cycle in
// four keeps both chains backed up. Each other slice then misses once. The
// stations take turns between through and local flits, so a miss loses at
// most one turn at each station and otherwise waits only behind the flits
// already queued south of it, fewer than TURN_PASSED. Without turns it waits
// for most of the 200 write-backs. Round 0 floods from the north end of the
// columns and round 1 from the south end.
task automatic station_turns(input int round);
  int          flooder;
  logic [25:0] addr;

  mem_latency = 20;
  mem_jitter = 0;
  mem_ready_pct = 25;
  flooder = (round == 0) ? 0 : 3;
  for (int column = 0; column < 2; column++)
    for (int i = 0; i < 200; i++)
      ev_queue[4 * column + flooder].push_back(random_sized({16'(16'h4000 + 16'h0400 * round + i), 8'd200, 2'd0}));
  l2_wait(400);

  for (int s = 0; s < slice_count; s++)
    if (s % 4 != flooder) begin
      addr = {16'(16'h4800 + 16'h0100 * round + s), 8'(100 + s), 2'd1};
      turn_entry[s] = addr[25:2];
      turn_watch[s] = 1;
      rd_queue[s].push_back(addr);
    end
  drain("station turns");
  wait_memory_quiet();
  for (int s = 0; s < slice_count; s++)
    if (turn_watch[s])
      fail($sformatf("station turns %0d: the miss of slice %0d never reached meta_req", round, s));
  mem_ready_pct = 100;
endtask

// ---------------------------------------------------------------- same-set collisions and read after eviction
task automatic test_collide();
  mem_latency = 8;
  mem_jitter = 24;
  tag_count = 3;
  set_count = 2;
  recent_pct = 50;
  read_follows_evict = 1;
  evict_sink_pct = 70;
  traffic(1, 0, 1);
  l2_wait(2500);
  mem_latency = 400;
  mem_jitter = 50;
  tag_count = 5;
  l2_wait(1500);
  read_follows_evict = 0;
  drain("collisions");
  read_back_all();

  mem_latency = 20;
  mem_jitter = 20;
  held_reads(0);
  held_reads(1);

  // round, beat of the read, evict_out held, paired evictions
  read_beside_eviction(0, 0, 0, 0);
  read_beside_eviction(1, 1, 0, 0);
  read_beside_eviction(2, 2, 0, 0);
  read_beside_eviction(3, 3, 0, 0);
  read_beside_eviction(4, 0, 1, 0);
  read_beside_eviction(5, 1, 1, 0);
  read_beside_eviction(6, 0, 0, 1);
  read_beside_eviction(7, 1, 0, 1);
endtask

// ---------------------------------------------------------------- read beside an eviction of its line
// Line X has left evict_out with size 13. A new eviction of X with size 15
// then starts, and a read of X is taken together with the given beat of it.
// The read must leave with 15, after the new line's last beat. In a held
// round evict_out stays stopped for 100 cycles after the beats are in, and in
// a paired round an eviction of X with size 14 goes right ahead of the new one.
function automatic logic [25:0] beside_addr(input int round, input int s);
  return {16'(16'h5000 + round), 8'(40 + 16 * s + round), 2'(round % 4)};
endfunction

task automatic read_beside_eviction(input int round, input int beat, input bit held, input bit paired);
  for (int s = 0; s < slice_count; s++)
    ev_queue[s].push_back(sized_line(beside_addr(round, s), 13));
  drain($sformatf("read beside eviction %0d, first line", round));

  if (held)
    evict_sink_pct = 0;
  read_at_beat = beat;
  for (int s = 0; s < slice_count; s++) begin
    if (paired)
      ev_queue[s].push_back(sized_line(beside_addr(round, s), 14));
    ev_queue[s].push_back(sized_line(beside_addr(round, s), 15));
    rd_queue[s].push_back(beside_addr(round, s));
  end
  wait_sources();
  read_at_beat = -1;
  for (int s = 0; s < slice_count; s++)
    if (read_taken_at[s] != evict_beat_at[s][beat])
      fail($sformatf("read beside eviction %0d: slice %0d took the read at cycle %0d and beat %0d at cycle %0d",
                     round, s, read_taken_at[s], beat, evict_beat_at[s][beat]));
  if (held) begin
    l2_wait(100);
    evict_sink_pct = 100;
  end
  drain($sformatf("read beside eviction %0d", round));
endtask

// ---------------------------------------------------------------- fills against written lines
// Slice s uses set 16*s+1 and tags from 0x100, apart from the random traffic.
function automatic logic [25:0] line_addr(input int s, input int tag, input int line);
  return {16'(16'h0100 + tag), 8'(16 * s + 1), 2'(line)};
endfunction

function automatic evict_item_t sized_line(input logic [25:0] addr, input int units);
  evict_item_t item;
  int          kind;
  int          width;
  item.addr = addr;
  item.format = 1'b0;
  // one call of make_line, which Verilator copies at every call site
  case (units)
    13:      begin kind = KIND_WIDTH; width = 1; end
    14:      begin kind = KIND_WIDTH; width = 2; end
    15:      begin kind = KIND_WIDTH; width = 4; end
    default: begin kind = KIND_INF;   width = 1; end
  endcase
  item.line = make_line(1'b0, kind, width);
  item.size = 5'd0;
  item.mode = 2'd0;
  item.width = 3'd0;
  item.packed_line = '0;
  return item;
endfunction

task automatic wait_sources();
  while (!slices_idle_sources())
    @(negedge clk_l2);
endtask

task automatic test_fill_written();
  // size 13 in memory for lines 1 and 2 of every slice's entry
  for (int s = 0; s < slice_count; s++) begin
    ev_queue[s].push_back(sized_line(line_addr(s, 0, 1), 13));
    ev_queue[s].push_back(sized_line(line_addr(s, 0, 2), 13));
  end
  drain("seed lines");
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  wait_flush_done(200);
  check_memory_sizes("seed flush");
  reg_write_word(REG_CMD, 32'd1 << CMD_INVALIDATE);
  wait_accepting();
  sizes_from_memory();
  mem_latency = 400;
  mem_jitter = 0;

  // a fill against a line written since its miss, and never-written lines
  for (int s = 0; s < 4; s++)
    rd_queue[s].push_back(line_addr(s, 0, 0));
  wait_sources();
  l2_wait(20);
  for (int s = 0; s < 4; s++)
    ev_queue[s].push_back(sized_line(line_addr(s, 0, 2), 16));
  wait_sources();
  for (int s = 0; s < 4; s++)
    rd_queue[s].push_back(line_addr(s, 0, 3));
  drain("fill against a written line");
  read_back_all();

  // two misses on one entry, the second answered first
  for (int s = 4; s < 8; s++)
    rd_queue[s].push_back(line_addr(s, 0, 0));
  wait_sources();
  l2_wait(10);
  for (int s = 4; s < 8; s++) begin
    ev_queue[s].push_back(sized_line(line_addr(s, 0, 1), 16));
    ev_queue[s].push_back(sized_line(line_addr(s, 1, 0), 13));
    ev_queue[s].push_back(sized_line(line_addr(s, 2, 0), 14));
    ev_queue[s].push_back(sized_line(line_addr(s, 3, 3), 15));
  end
  wait_sources();
  begin
    int waited;
    waited = 0;
    while (waited < 200 && !(mem_size_of(4, line_addr(4, 0, 1)) == 5'd16 && mem_size_of(7, line_addr(7, 0, 1)) == 5'd16)) begin
      @(negedge clk_l2);
      waited++;
    end
    $display("displaced entry reached memory after %0d cycles", waited);
  end
  mem_latency = 5;
  for (int s = 4; s < 8; s++)
    rd_queue[s].push_back(line_addr(s, 0, 1));
  wait_sources();
  l2_wait(60);
  mem_latency = 400;
  drain("two misses on one entry");
  read_back_all();

  // the same with random traffic on one set
  mem_jitter = 300;
  tag_count = 3;
  set_count = 1;
  recent_pct = 60;
  traffic(1, 0, 1);
  l2_wait(2500);
  drain("random same set");
  read_back_all();

  masked_read_under_load();
endtask

// ---------------------------------------------------------------- re-lookup under eviction load
// A read misses and its line is evicted while the miss waits on memory, so
// the fill masks the line and the read is looked up again. Meanwhile every
// slice evicts a new entry into one of two full sets with each line, so
// every eviction displaces a dirty victim and the down queue stays full.
// Memory holds the answers until the load has built up. Eviction updates
// give way to a re-lookup that has waited 64 cycles, and two down-queue slots
// then free within 64 cycles at the northmost slice, so each read leaves
// well inside RELOOKUP_BOUND of the answers' release.
localparam int LOAD_BUILD     = 400;
localparam int RELOOKUP_BOUND = 1000;

function automatic logic [25:0] load_addr(input int s, input int n);
  return {16'(16'h6100 + n), 8'(16 * s + 11 + 2 * (n % 2)), 2'(n % 4)};
endfunction

task automatic masked_read_under_load();
  logic [25:0] waiting [8];
  int          loaded  [8];
  int          asked;
  longint      start;
  longint      released;
  logic [7:0]  reading;
  string       late;

  mem_latency = 20;
  mem_jitter = 0;
  rsp_hold = 1;
  asked = mem_reads;
  for (int s = 0; s < slice_count; s++) begin
    waiting[s] = {16'(16'h6000 + s), 8'(16 * s + 9), 2'(s % 4)};
    rd_queue[s].push_back(waiting[s]);
    loaded[s] = 0;
  end
  start = cycle;
  while (mem_reads - asked < 8) begin
    @(negedge clk_l2);
    if (cycle - start > 1000)
      fail($sformatf("re-lookup under load: only %0d of 8 misses reached memory", mem_reads - asked));
  end

  // the waiting read's line first, then new entries in the loaded sets
  evict_over_read = 1;
  for (int s = 0; s < slice_count; s++)
    ev_queue[s].push_back(sized_line(waiting[s], 13 + s % 3));
  start = cycle;
  released = 0;
  reading = 8'hFF;
  while (reading != 8'h00) begin
    @(negedge clk_l2);
    for (int s = 0; s < slice_count; s++)
      while (ev_queue[s].size() < 2) begin
        ev_queue[s].push_back(random_sized(load_addr(s, loaded[s])));
        loaded[s]++;
      end
    if (rsp_hold && cycle - start >= LOAD_BUILD) begin
      rsp_hold = 0;
      released = cycle;
    end
    if (!rsp_hold) begin
      for (int s = 0; s < slice_count; s++)
        if (reading[s] && rd_pending[s].size() == 0) begin
          $display("re-lookup under load: slice %0d read left %0d cycles after the answers were released, %0d lines evicted",
                   s, cycle - released, loaded[s]);
          reading[s] = 1'b0;
        end
      if (cycle - released > RELOOKUP_BOUND) begin
        late = "";
        for (int s = 0; s < slice_count; s++)
          if (reading[s])
            late = {late, $sformatf(" %0d", s)};
        report_state();
        fail($sformatf("re-lookup under load: the reads of slices%s have not left read_out %0d cycles after their fills were released",
                       late, RELOOKUP_BOUND));
      end
    end
  end
  evict_over_read = 0;
  drain("re-lookup under load");
endtask

// ---------------------------------------------------------------- flush and invalidate
task automatic test_flush();
  logic [31:0] status;
  logic [25:0] looked_up [8];
  mem_latency = 100;
  mem_jitter = 100;
  tag_count = 6;
  set_count = 8;
  traffic(1, 1, 1);
  l2_wait(1500);
  drain("before flush");

  // the flush must wait for the memory port
  mem_ready_pct = 0;
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  l2_wait(600);
  reg_read_word(REG_TOP_STATUS, status);
  if (!status[TOP_FLUSH_BUSY])
    fail("flush reported done while the memory port took no write");
  mem_ready_pct = 100;
  wait_flush_done(400);
  check_memory_sizes("flush");
  check_slices_quiet("flush");

  // a reset straight after the flush keeps every size
  reset_l2(8);
  wait_accepting();
  read_back_all();

  // invalidate drops sizes that were never written back
  traffic(1, 0, 1);
  l2_wait(1200);
  drain("before invalidate");

  // The last lookup before the command reads a dirty word of way 0. The sweep
  // must write zero over it and not that word into every set.
  for (int s = 0; s < slice_count; s++) begin
    looked_up[s] = {16'(16'h3100 + s), 8'(100 + s), 2'd0};
    ev_queue[s].push_back(sized_line(looked_up[s], 13));
  end
  drain("line before invalidate");
  for (int s = 0; s < slice_count; s++)
    rd_queue[s].push_back(looked_up[s]);
  drain("lookup before invalidate");

  // the sweep is watched from before the command is written
  fork
    reg_write_word(REG_CMD, 32'd1 << CMD_INVALIDATE);
    begin
      int low;
      int waited;
      low = 0;
      waited = 0;
      while (waited < 3000 && (low == 0 || evict_in_ready !== 8'hFF)) begin
        @(negedge clk_l2);
        waited++;
        if (evict_in_ready == 8'h00)
          low++;
      end
      if (low < INVALIDATE_LOW)
        fail($sformatf("evict_in_ready was low for only %0d cycles of an invalidate", low));
    end
  join
  sizes_from_memory();
  for (int s = 0; s < slice_count; s++) begin
    rd_queue[s].push_back(looked_up[s]);
    rd_queue[s].push_back({looked_up[s][25:10], 8'(150 + s), 2'd0});
  end
  drain("lookup after invalidate");
  read_back_all();

  // invalidate while reads and fills stream, so the sweep waits for a busy pipeline
  recent_pct = 90;
  traffic(0, 1, 1);
  for (int round = 0; round < 3; round++) begin
    l2_wait(150);
    reg_write_word(REG_CMD, 32'd1 << CMD_INVALIDATE);
    l2_wait(350);
  end
  drain("invalidate under reads");
  check_counters("flush", 4);

  // a flush behind eviction updates still queued (test_flush_queued below)
  test_flush_queued();
endtask

// ---------------------------------------------------------------- flush written while a flush is busy
// The memory port is stopped before the first flush, so write-backs and
// markers wait in the chains when the second flush restarts every walk.
// flush_busy must not fall before every line of the round is in memory,
// because a clk_l2 reset follows at once and every line is read back after
// it. Round 0 writes the second flush early in every walk. In round 1 every
// walk has ended and sent its marker first. In rounds 2 to 4 slices 0, 1, 4
// and 5 stop early, halfway and late in their walks, behind their own
// write-backs, while the other slices end theirs.
localparam int RESTART_ROUNDS = 5;
localparam int RESTART_GAP    = 1000;
localparam int RESTART_HOLD   = 100;
localparam int RESTART_POLLS  = 400;

function automatic bit restart_light(input int round, input int s);
  return round == 1 || (round >= 2 && s % 4 >= 2);
endfunction

function automatic int restart_entries(input int round, input int s);
  if (restart_light(round, s))
    return 2;
  return (round == 0) ? 8 : 24;
endfunction

function automatic int restart_set(input int round, input int s, input int entry);
  if (round == 0)
    return 32 * entry + 5;
  if (restart_light(round, s))
    return 3 + 6 * entry;
  case (round)
    2:       return 8 + entry;
    3:       return 110 + entry;
    default: return 215 + entry;
  endcase
endfunction

function automatic logic [25:0] restart_addr(input int round, input int set_index, input int line);
  return {16'(16'h4000 + 16'h0100 * round), 8'(set_index), 2'(line)};
endfunction

task automatic flush_restart_round(input int round, input bit evict_between);
  logic [31:0] status;
  logic [25:0] lines [8][$];
  logic [4:0]  evicted [logic [28:0]];
  int          entries;
  longint      first_flush;
  longint      second_flush;
  longint      released;
  longint      done;
  int          lost;

  // dirty lines, one to four in each entry
  entries = 0;
  for (int s = 0; s < slice_count; s++)
    for (int entry = 0; entry < restart_entries(round, s); entry++) begin
      for (int line = 0; line <= entry % 4; line++)
        lines[s].push_back(restart_addr(round, restart_set(round, s, entry), line));
      entries++;
    end
  for (int s = 0; s < slice_count; s++)
    foreach (lines[s][i])
      ev_queue[s].push_back(sized_line(lines[s][i], int'(rnd_between(13, 15))));
  drain($sformatf("flush_restart round %0d lines", round));

  // first flush with the memory port stopped
  mem_ready_pct = 0;
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  first_flush = cycle;
  if (round > 0)
    l2_wait(RESTART_GAP);

  // Lines evicted after the walks have passed their sets break the
  // interface's single-flush rule. Only +evict_between runs this.
  if (evict_between) begin
    for (int s = 0; s < slice_count; s++) begin
      lines[s].push_back(restart_addr(round, 255, 0));
      ev_queue[s].push_back(sized_line(restart_addr(round, 255, 0), 13));
    end
    entries += 8;
    drain($sformatf("flush_restart round %0d lines between the flushes", round));
  end

  reg_read_word(REG_TOP_STATUS, status);
  if (!status[TOP_FLUSH_BUSY])
    fail($sformatf("flush_restart round %0d: flush reported done while the memory port took no write", round));

  // second flush, then the memory port runs again
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  second_flush = cycle;
  l2_wait(RESTART_HOLD);
  mem_ready_pct = 100;
  released = cycle;
  wait_flush_done(RESTART_POLLS);
  done = cycle;

  // every line of the round must already be in memory
  lost = 0;
  for (int s = 0; s < slice_count; s++)
    foreach (lines[s][i]) begin
      logic [28:0] key;
      key = key_of(s, lines[s][i]);
      evicted[key] = exp_size[key];
      if (mem_size_of(s, lines[s][i]) !== exp_size[key]) begin
        lost++;
        $display("flush_restart round %0d: memory holds size %0d for slice %0d line %h, evicted with size %0d",
                 round, mem_size_of(s, lines[s][i]), s, lines[s][i], exp_size[key]);
      end
    end
  $display("flush_restart round %0d: flush written at cycles %0d and %0d, memory port stopped until %0d, flush_busy read low at %0d",
           round, first_flush, second_flush, released, done);
  $display("flush_restart round %0d: %0d of %0d dirty entries written back, %0d of %0d lines missing in memory",
           round, mem_writes, entries, lost, evicted.size());

  // reset at once, then read every line back
  reset_l2(8);
  wait_accepting();
  mem_latency = 20;
  mem_jitter = 40;
  foreach (evicted[key]) begin
    exp_size[key] = evicted[key];
    rd_queue[int'(key[28:26])].push_back(key[25:0]);
  end
  drain($sformatf("flush_restart round %0d read back", round));
  if (lost != 0)
    fail($sformatf("flush_restart round %0d: %0d lines were not in memory when flush_busy fell", round, lost));
endtask

task automatic test_flush_restart();
  bit evict_between;
  evict_between = $test$plusargs("evict_between");
  for (int round = 0; round < RESTART_ROUNDS; round++)
    flush_restart_round(round, evict_between && round == 1);
  check_counters("flush_restart", 5);
endtask

// ---------------------------------------------------------------- flush behind queued eviction updates
// A line's metadata update is written after its last beat has left
// evict_out: while the down queue is full it waits in the egress queue and
// as the pipeline's held update. A flush must still cover it (interface,
// section 8.8). Each trial starts from a clk_l2 reset, so the ways are
// empty, and makes both ways of sets 1 to QUEUED_SETS of slice 3 dirty. With
// the memory port stopped, lines of a third tag then displace dirty
// victims, whose write-backs fill the down queue, and three lines follow:
// two of set 0 and one of set 200. The command is written once no line has
// left evict_out for QUEUED_QUIET cycles, and the port runs again
// QUEUED_HOLD cycles after its handshake. When flush_busy reads 0, memory
// must hold the size of every line that left evict_out before reg_req rose
// for the command. The number of victims steps over the values around the
// one at which the down queue is full when the last lines leave, so that
// some trials have updates still queued when the command arrives.
localparam int QUEUED_SLICE = 3;
localparam int QUEUED_SETS  = 18;
localparam int QUEUED_FIRST = 10;
localparam int QUEUED_LAST  = 18;
localparam int QUEUED_QUIET = 100;
localparam int QUEUED_HOLD  = 300;
localparam int QUEUED_POLLS = 400;

// Tags by role (0 and 1: the dirty ways, 2: the victims' displacers, 3 and
// 4: the last lines), moved by one for each victim more or fewer than 14.
// The trial of 14 victims uses the lines of the reported case: 0x211B404
// and so on for the victims, and 0x104C001, 0x28F4002 and 0x28F4320 last.
function automatic logic [25:0] queued_addr(input int victims, input int role, input int set_index, input int line);
  logic [15:0] tag;
  case (role)
    0:       tag = 16'h93F0;
    1:       tag = 16'hD11A;
    2:       tag = 16'h846D;
    3:       tag = 16'h4130;
    default: tag = 16'hA3D0;
  endcase
  return {16'(int'(tag) + victims - 14), 8'(set_index), 2'(line)};
endfunction

task automatic flush_queued_trial(input int victims, inout int missing);
  logic [25:0] lines [$];
  logic [25:0] last [3];
  logic [28:0] key;
  longint      command;
  longint      done;
  int          s;
  int          count;
  int          quiet;
  int          left_before;
  int          lost;

  s = QUEUED_SLICE;
  reset_l2(8);
  wait_accepting();
  for (int set_index = 1; set_index <= QUEUED_SETS; set_index++)
    for (int role = 0; role < 2; role++) begin
      lines.push_back(queued_addr(victims, role, set_index, 0));
      ev_queue[s].push_back(sized_line(lines[$], int'(rnd_between(13, 15))));
    end
  drain($sformatf("flush_queued %0d victims: dirty ways", victims));

  // memory port stopped, then the victims and the last lines
  mem_ready_pct = 0;
  l2_wait(10);
  for (int v = 0; v < victims; v++) begin
    lines.push_back(queued_addr(victims, 2, 1 + v, 0));
    ev_queue[s].push_back(sized_line(lines[$], int'(rnd_between(13, 15))));
  end
  last[0] = queued_addr(victims, 3, 0, 1);
  last[1] = queued_addr(victims, 4, 0, 2);
  last[2] = queued_addr(victims, 4, 200, 0);
  ev_queue[s].push_back(sized_line(last[0], 15));
  ev_queue[s].push_back(sized_line(last[1], 15));
  ev_queue[s].push_back(sized_line(last[2], 13));
  foreach (last[i])
    lines.push_back(last[i]);
  wait_sources();
  count = lines_out(s);
  quiet = 0;
  while (quiet < QUEUED_QUIET) begin
    @(negedge clk_l2);
    if (lines_out(s) != count) begin
      count = lines_out(s);
      quiet = 0;
    end else begin
      quiet++;
    end
  end

  // the command, the port held a while longer, then released
  command = cycle;
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  l2_wait(QUEUED_HOLD);
  mem_ready_pct = 100;
  wait_flush_done(QUEUED_POLLS);
  done = cycle;

  left_before = 0;
  lost = 0;
  foreach (lines[i]) begin
    key = key_of(s, lines[i]);
    if (left_out_at.exists(key) && left_out_at[key] < command) begin
      left_before++;
      if (mem_size_of(s, lines[i]) !== exp_size[key]) begin
        lost++;
        $display("flush_queued %0d victims: memory holds size %0d for line %h, which left evict_out at cycle %0d with size %0d",
                 victims, mem_size_of(s, lines[i]), lines[i], left_out_at[key], exp_size[key]);
      end
    end
  end
  $display("flush_queued %0d victims: command at cycle %0d, flush_busy read low at %0d; %0d of %0d lines had left evict_out before it, %0d missing in memory",
           victims, command, done, left_before, lines.size(), lost);
  missing += lost;

  // the lines still inside leave now, and a second flush writes them
  drain($sformatf("flush_queued %0d victims: the rest", victims));
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  wait_flush_done(QUEUED_POLLS);
endtask

task automatic test_flush_queued();
  int missing;
  missing = 0;
  // every line evicted so far is written first, since each trial resets
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  wait_flush_done(QUEUED_POLLS);
  for (int victims = QUEUED_FIRST; victims <= QUEUED_LAST; victims++)
    flush_queued_trial(victims, missing);
  check_memory_sizes("flush_queued");
  if (missing != 0)
    fail($sformatf("flush_queued: %0d lines that left evict_out before the command were not in memory when flush_busy fell", missing));
endtask

// ---------------------------------------------------------------- line classes
// Every vector goes through the design as an eviction and as a fill.
task automatic test_lines();
  logic [15:0] control;
  logic [15:0] previous;
  int slice;

  previous = 16'hFFFF;
  slice = 0;
  tag_count = 16;
  set_count = 16;
  for (int i = 0; i < CASES; i++) begin
    evict_item_t item;
    control = cases[i][2079:2064] & 16'h0372;
    if (control != previous) begin
      drain("line classes");
      set_ctrl(control[1], control[6:4], control[9:8]);
      previous = control;
    end
    item.addr = gen_addr(slice);
    item.format = cases[i][2064];
    item.line = cases[i][2047:1024];
    ev_queue[slice].push_back(item);
    fi_queue[slice].push_back(fill_of(gen_addr(slice), item.line, item.format, control[1], control[6:4], control[9:8]));
    slice = (slice + 1) % 8;
  end
  drain("line classes");
  set_ctrl(1'b1, 3'd5, 2'd3);

  // random special lines at full rate
  raw_pct = 50;
  traffic(1, 1, 1);
  l2_wait(1500);
  drain("special lines");
  check_counters("lines", 5);
endtask

// ---------------------------------------------------------------- idle slice status
// Status select 0 of every slice must read zero once its work is done.
task automatic check_slices_quiet(input string where);
  logic [31:0] value;
  for (int s = 0; s < slice_count; s++) begin
    reg_write_word(REG_STATUS_SEL, 32'(s) << STATUS_SLICE_LSB);
    reg_read_word(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("%s: slice %0d status select 0 read %h on an idle slice", where, s, value));
  end
endtask

// ---------------------------------------------------------------- random backpressure everywhere
task automatic test_backpressure();
  evict_src_pct = 60;
  fill_src_pct = 60;
  read_src_pct = 50;
  evict_sink_pct = 45;
  fill_sink_pct = 55;
  read_sink_pct = 40;
  mem_ready_pct = 50;
  mem_latency = 150;
  mem_jitter = 250;
  set_count = 6;
  traffic(1, 1, 1);
  l2_wait(3000);
  evict_sink_pct = 5;
  fill_sink_pct = 5;
  read_sink_pct = 5;
  l2_wait(800);
  evict_sink_pct = 100;
  fill_sink_pct = 100;
  read_sink_pct = 100;
  l2_wait(400);

  // Every sink, the memory port included, raises ready only after it sees
  // valid, so an output that waits for ready before it offers would stop.
  sinks_wait_valid = 1;
  l2_wait(600);
  drain("sinks waiting for valid");
  sinks_wait_valid = 0;
  read_back_all();
  check_counters("backpressure", 6);
endtask

// ---------------------------------------------------------------- directed corners
// Slice s of round r uses tags 0x2000 + 0x100 * r upwards, apart from every
// other test's addresses.
function automatic logic [25:0] corner_addr(input int round, input int role, input int set_index, input int line);
  return {16'(16'h2000 + 16'h0100 * round + role), 8'(set_index), 2'(line)};
endfunction

function automatic evict_item_t random_sized(input logic [25:0] addr);
  return sized_line(addr, int'(rnd_between(13, 16)));
endfunction

// write-backs queued in the chains reach memory after the L2 streams go idle
task automatic wait_memory_quiet();
  int seen;
  int quiet;
  seen = mem_reads + mem_writes;
  quiet = 0;
  while (quiet < 100) begin
    @(negedge clk_l2);
    quiet++;
    if (mem_reads + mem_writes != seen) begin
      seen = mem_reads + mem_writes;
      quiet = 0;
    end
  end
endtask

// Both ways of every set are filled, one is touched by a read, and a third
// entry must then displace the other. Round 0 touches the first entry and
// round 1 the second, so the LRU bit of every set is used both ways.
task automatic replace_sets(input int round);
  logic [25:0] first  [8][256];
  logic [25:0] second [8][256];
  logic [25:0] third  [8][256];
  logic [25:0] keeper;
  logic [25:0] victim;

  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 256; k++) begin
      first[s][k] = corner_addr(round, 0, k, int'(rnd_below(4)));
      second[s][k] = corner_addr(round, 1, k, int'(rnd_below(4)));
      third[s][k] = corner_addr(round, 2, k, int'(rnd_below(4)));
    end

  // both ways of every set
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 256; k++) begin
      ev_queue[s].push_back(random_sized(first[s][k]));
      ev_queue[s].push_back(random_sized(second[s][k]));
    end
  drain("both ways filled");

  // touch one way
  mem_read_log.delete();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 256; k++)
      rd_queue[s].push_back(round == 0 ? first[s][k] : second[s][k]);
  drain("one way touched");
  if (mem_read_log.size() != 0)
    fail($sformatf("replacement round %0d: %0d reads of resident lines missed", round, mem_read_log.size()));

  // a third entry displaces the untouched way
  mem_write_log.delete();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 256; k++)
      ev_queue[s].push_back(random_sized(third[s][k]));
  drain("third entry");
  wait_memory_quiet();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 256; k++) begin
      keeper = round == 0 ? first[s][k] : second[s][k];
      victim = round == 0 ? second[s][k] : first[s][k];
      if (!mem_write_log.exists({3'(s), victim[25:2]}))
        fail($sformatf("replacement round %0d: slice %0d set %0d did not write back its least recent entry", round, s, k));
      if (mem_write_log.exists({3'(s), keeper[25:2]}))
        fail($sformatf("replacement round %0d: slice %0d set %0d wrote back its touched entry", round, s, k));
    end
  if (mem_write_log.size() != 8 * 256)
    fail($sformatf("replacement round %0d: %0d entries written back, expected %0d", round, mem_write_log.size(), 8 * 256));

  // the touched line still hits and the displaced one misses
  mem_read_log.delete();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 256; k++) begin
      rd_queue[s].push_back(round == 0 ? first[s][k] : second[s][k]);
      rd_queue[s].push_back(round == 0 ? second[s][k] : first[s][k]);
    end
  drain("touched and displaced");
  wait_memory_quiet();
  for (int s = 0; s < slice_count; s++)
    for (int k = 0; k < 256; k++) begin
      keeper = round == 0 ? first[s][k] : second[s][k];
      victim = round == 0 ? second[s][k] : first[s][k];
      if (!mem_read_log.exists({3'(s), victim[25:2]}) || mem_read_log[{3'(s), victim[25:2]}] != 1)
        fail($sformatf("replacement round %0d: slice %0d set %0d displaced line was not read once from memory", round, s, k));
      if (mem_read_log.exists({3'(s), keeper[25:2]}))
        fail($sformatf("replacement round %0d: slice %0d set %0d touched line missed", round, s, k));
    end
  if (mem_read_log.size() != 8 * 256)
    fail($sformatf("replacement round %0d: %0d entries read, expected %0d", round, mem_read_log.size(), 8 * 256));
endtask

// Lines already in the metadata are evicted again behind a stopped evict_out,
// so 30 lines per slice wait in the tracker, and each is then read. The held
// lines of the two batches take all 40 tracker entries between them.
task automatic held_reads(input int batch);
  logic [25:0] held [8][30];
  int          old_size;

  for (int s = 0; s < slice_count; s++)
    for (int i = 0; i < 30; i++)
      held[s][i] = corner_addr(2, batch, 7 * i + s, i % 4);

  // old sizes in the metadata
  for (int s = 0; s < slice_count; s++)
    for (int i = 0; i < 30; i++) begin
      old_size = (batch == 0) ? 13 + i % 3 : 16;
      ev_queue[s].push_back(sized_line(held[s][i], old_size));
    end
  drain("old sizes");

  // new sizes held in the compress path
  evict_sink_pct = 0;
  for (int s = 0; s < slice_count; s++)
    for (int i = 0; i < 30; i++)
      ev_queue[s].push_back(sized_line(held[s][i], (batch == 0) ? 16 : 13 + i % 3));
  wait_sources();
  for (int s = 0; s < slice_count; s++)
    for (int i = 0; i < 30; i++)
      rd_queue[s].push_back(held[s][i]);
  l2_wait(200);

  // a slow evict_out keeps each read waiting at the head for its own eviction
  evict_sink_pct = 20;
  drain("reads behind held evictions");
  evict_sink_pct = 100;
endtask

// Four reads per slice miss, and their lines are evicted while the misses
// are outstanding, so every fill finds its line written and every
// miss-buffer index looks its read up again. The read may leave with either
// size.
task automatic masked_reads(input int round);
  logic [25:0] addr [8][4];
  mem_latency = 300;
  mem_jitter = 0;
  for (int s = 0; s < slice_count; s++)
    for (int i = 0; i < 4; i++) begin
      addr[s][i] = corner_addr(3, round, 50 * i + 9 * round + s, (i + round) % 4);
      rd_queue[s].push_back(addr[s][i]);
    end
  wait_sources();
  l2_wait(40);
  evict_over_read = 1;
  for (int s = 0; s < slice_count; s++)
    for (int i = 0; i < 4; i++)
      ev_queue[s].push_back(sized_line(addr[s][i], 13 + (i + round) % 4));
  wait_sources();
  evict_over_read = 0;
  drain("masked reads");
endtask

// Memory holds every answer of one column until all its misses are taken,
// then returns them back to back, so the up stations of that column queue.
task automatic fill_burst(input int round);
  int first_slice;
  int taken;
  int waited;
  first_slice = (round % 2) * 4;
  mem_latency = 10;
  mem_jitter = 0;
  rsp_hold = 1;
  taken = mem_reads;
  for (int s = first_slice; s < first_slice + 4; s++)
    for (int i = 0; i < 4; i++)
      rd_queue[s].push_back(corner_addr(4, round, 64 * i + 5 * round + s, i));
  waited = 0;
  while (mem_reads - taken < 16 && waited < 2000) begin
    @(negedge clk_l2);
    waited++;
  end
  if (mem_reads - taken < 16)
    fail($sformatf("fill burst %0d: only %0d misses reached memory", round, mem_reads - taken));
  rsp_hold = 0;
  drain("fill burst");
endtask

task automatic expect_memory_reads(input string where, input int s, input logic [25:0] addr, input int reads);
  int seen;
  seen = mem_read_log.exists({3'(s), addr[25:2]}) ? mem_read_log[{3'(s), addr[25:2]}] : 0;
  if (seen != reads)
    fail($sformatf("%s: slice %0d entry %h read %0d times from memory, expected %0d", where, s, addr[25:2], seen, reads));
endtask

// A line is evicted, a read of another line of its entry misses, and two
// more entries displace the first before the fill. The miss started its mask
// with the dirty line, so the fill must not install that line from the older
// memory word, and a later read of it misses again. Both tasks start from
// empty sets, so the third entry always displaces the first.
task automatic displaced_written();
  logic [25:0] first  [8];
  logic [25:0] other  [8];
  mem_latency = 300;
  mem_jitter = 0;
  mem_read_log.delete();
  for (int s = 0; s < slice_count; s++) begin
    first[s] = corner_addr(5, 0, 16 * s + 9, 0);
    other[s] = corner_addr(5, 0, 16 * s + 9, 1);
    ev_queue[s].push_back(sized_line(first[s], 13 + s % 3));
  end
  drain("written line");

  for (int s = 0; s < slice_count; s++)
    rd_queue[s].push_back(other[s]);
  wait_sources();
  l2_wait(40);
  for (int s = 0; s < slice_count; s++) begin
    ev_queue[s].push_back(random_sized(corner_addr(5, 1, 16 * s + 9, 0)));
    ev_queue[s].push_back(random_sized(corner_addr(5, 2, 16 * s + 9, 0)));
  end
  drain("written entry displaced");

  for (int s = 0; s < slice_count; s++)
    rd_queue[s].push_back(first[s]);
  drain("written line read");
  for (int s = 0; s < slice_count; s++)
    expect_memory_reads("written line", s, first[s], 2);
endtask

// A read misses, its line is then evicted, and two more entries displace
// the entry before the fill. The fill installs the entry without the written
// line, so the read is looked up again, misses and sends a second miss
// behind the write-back.
task automatic displaced_masked();
  logic [25:0] waiting [8];
  mem_latency = 300;
  mem_jitter = 0;
  mem_read_log.delete();
  for (int s = 0; s < slice_count; s++) begin
    waiting[s] = corner_addr(5, 3, 16 * s + 5, s % 4);
    rd_queue[s].push_back(waiting[s]);
  end
  wait_sources();
  l2_wait(40);

  evict_over_read = 1;
  for (int s = 0; s < slice_count; s++) begin
    ev_queue[s].push_back(sized_line(waiting[s], 13 + (s + 1) % 4));
    ev_queue[s].push_back(random_sized(corner_addr(5, 4, 16 * s + 5, 0)));
    ev_queue[s].push_back(random_sized(corner_addr(5, 5, 16 * s + 5, 0)));
  end
  wait_sources();
  evict_over_read = 0;
  drain("masked line displaced");
  for (int s = 0; s < slice_count; s++)
    expect_memory_reads("masked line", s, waiting[s], 2);
endtask

task automatic test_corners();
  for (int round = 0; round < 4; round++)
    fill_burst(round);
  for (int round = 0; round < 3; round++)
    masked_reads(round);
  reg_write_word(REG_CMD, 32'd1 << CMD_INVALIDATE);
  wait_accepting();
  sizes_from_memory();

  displaced_written();
  displaced_masked();
  reg_write_word(REG_CMD, 32'd1 << CMD_INVALIDATE);
  wait_accepting();
  sizes_from_memory();

  mem_latency = 20;
  mem_jitter = 20;
  replace_sets(0);
  reg_write_word(REG_CMD, 32'd1 << CMD_INVALIDATE);
  wait_accepting();
  sizes_from_memory();
  replace_sets(1);
  check_counters("corners", 7);
endtask

// ---------------------------------------------------------------- eviction load
// The loaded slices evict a new line in every four cycles at random addresses
// over 64 tags and all 256 sets, so once the sets are full every eviction
// writes back a dirty victim and the chains stay full. The agent takes one
// flit in two cycles and the stations alternate, so the northmost slice of a
// column sends one flit in 32 cycles. A miss there waits behind at most 24
// flits (its down queue and the station inputs on its way), about 800
// cycles, and READ_BOUND adds room for queue slots, memory and the fill. A
// walk of 256 steps of up to two write-backs, beside the victims, takes
// about 25,000 cycles at that rate, and FLUSH_BOUND is about three times
// that. A column without dirty lines sends only its markers and misses, so
// MARKER_BOUND is short.
localparam int LOAD_START   = 6000;
localparam int READ_BOUND   = 4000;
localparam int FLUSH_BOUND  = 80000;
localparam int MARKER_GAP   = 2000;
localparam int MARKER_BOUND = 1000;

function automatic logic [25:0] absent_addr(input int s);
  return {16'(16'h7000 + s), 8'(60 + 8 * s), 2'(s % 4)};
endfunction

task automatic eviction_load(input logic [7:0] slices);
  mem_latency = 20;
  mem_jitter = 40;
  tag_count = 64;
  set_count = 256;
  evict_slices = slices;
  traffic(1, 0, 0);
  l2_wait(LOAD_START);
endtask

// one read of an absent line in each given slice, measured from its offer
task automatic reads_under_load(input string where, input logic [7:0] slices, input int bound);
  logic [7:0] waiting;
  longint     offered;
  string      late;

  for (int s = 0; s < slice_count; s++)
    if (slices[s])
      rd_queue[s].push_back(absent_addr(s));
  offered = cycle;
  waiting = slices;
  while (waiting != 8'h00) begin
    @(negedge clk_l2);
    for (int s = 0; s < slice_count; s++)
      if (waiting[s] && !rd_busy[s] && rd_queue[s].size() == 0 && rd_pending[s].size() == 0) begin
        $display("%s: slice %0d read left after %0d cycles", where, s, cycle - offered);
        waiting[s] = 1'b0;
      end
    if (cycle - offered > bound) begin
      late = "";
      for (int s = 0; s < slice_count; s++)
        if (waiting[s])
          late = {late, $sformatf(" %0d", s)};
      report_state();
      fail($sformatf("%s: the reads of slices%s have not left read_out %0d cycles after their offer", where, late, bound));
    end
  end
endtask

task automatic flush_done_within(input string where, input longint command, input int bound);
  logic [31:0] status;
  do begin
    reg_read_word(REG_TOP_STATUS, status);
    if (status[TOP_FLUSH_BUSY] && cycle - command > bound) begin
      report_state();
      fail($sformatf("%s: flush_busy still high %0d cycles after CMD.flush", where, cycle - command));
    end
  end while (status[TOP_FLUSH_BUSY]);
  $display("%s: flush_busy fell %0d cycles after CMD.flush", where, cycle - command);
endtask

task automatic test_evict_load_reads();
  eviction_load(8'hFF);
  reads_under_load("reads under eviction load", 8'hFF, READ_BOUND);
  drain("reads under eviction load");
endtask

// Every line that had left evict_out before the command, and was not evicted
// again, must be in memory with its size once flush_busy falls.
task automatic test_evict_load_flush();
  logic [4:0] written [logic [28:0]];
  longint     command;
  int         checked;

  eviction_load(8'hFF);
  command = cycle;
  written = exp_size;
  for (int s = 0; s < slice_count; s++)
    foreach (ev_expect[s][i])
      written.delete(key_of(s, ev_expect[s][i].addr));
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  flush_done_within("flush under eviction load", command, FLUSH_BOUND);

  checked = 0;
  foreach (written[key])
    if (evicted_at[key] < command) begin
      if (mem_size_of(int'(key[28:26]), key[25:0]) !== written[key])
        fail($sformatf("flush under eviction load: memory holds size %0d for slice %0d line %h, evicted before the command with size %0d",
                       mem_size_of(int'(key[28:26]), key[25:0]), key[28:26], key[25:0], written[key]));
      checked++;
    end
  $display("flush under eviction load: memory holds all %0d lines written before the command", checked);
  drain("flush under eviction load");
endtask

// Slices 0 to 3 have nothing dirty, so their walks end and their markers
// reach the agent while slices 4 to 7 evict under load.
task automatic test_marker_column();
  longint command;

  eviction_load(8'hF0);
  command = cycle;
  reg_write_word(REG_CMD, 32'd1 << CMD_FLUSH);
  l2_wait(MARKER_GAP);
  reads_under_load("markers at the agent", 8'h0F, MARKER_BOUND);

  traffic(0, 0, 0);
  flush_done_within("markers at the agent", command, FLUSH_BOUND);
  drain("markers at the agent");
endtask
