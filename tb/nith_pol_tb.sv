// ============================================================================
// nith_pol_tb.sv
// Self-checking block testbench
// ============================================================================
module nith_pol_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pol_pkg::*;
  import pol_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int RSP_WORDS   = 0;
  localparam int RSP_TABLE   = 1;
  localparam int RSP_COUNTER = 2;

  localparam int          COUNTERS    = 4 * SUBSCRIBER_ENTRIES;
  localparam int          MBIST_LIMIT = 50000;
  localparam int          STATUS_BITS = 296;
  localparam int          MACROS      = 18;
  localparam logic [31:0] IDCODE      = 32'h14E5_0001;

  // Time-out for the ports after rst_n rises, whose exact edge the monitor checks
  localparam int READY_AFTER_RESET = 530;

  // desc_ready and cfg_in_ready rise at the 514th edge after the one that
  // ends the internal reset, so the monitor first sees them high at the 515th
  localparam int PORTS_OPEN_EDGES = 515;

  // An aborted run tests no further macro, so only the drain, the idle
  // cycles around the enable change and the zero sweep delay the ports
  localparam int ABORT_EXIT_MAX = 1000;

  // Workload bounds: the share of cycles with desc_ready low, the largest
  // source backlog, and the carried rate against the offered rate. Random
  // port order at 0.9 load leaves backlogs of up to about 80 descriptors
  // with 16-entry queues, while shallower queues let the backlog grow
  // without limit.
  localparam real READY_LOW_SHARE_MAX = 0.05;
  localparam int  BACKLOG_MAX         = 160;
  localparam real CARRIED_RATIO_MIN   = 0.99;

  // The aging reads one entry of each table in one frame of 16, so it
  // visits every port/class entry once in 32 x 16 x 4 cycles
  localparam int PORTCLASS_VISIT_CYCLES = 2048;

  // Weight of the port/class entry that meets the held descriptor
  localparam int HELD_WEIGHT = 8;

  // With cfg_out_ready held low, verdicts must keep pace with the offered
  // load within the queueing noise of a shorter window
  localparam real HELD_RATIO_MIN = 0.95;

  // Header bits that no field names, set at random to check that they are
  // ignored and echoed in bits [23:0] of the response
  localparam logic [31:0] HEADER_FREE_BITS = 32'h0F0E_FC00;

  // ==========================================================================
  // Expected responses
  // ==========================================================================

  class response_expect;
    int          kind;
    int          length;
    logic [31:0] words [3];
    logic [63:0] entry;
    longint      entry_last;
    longint      stamp;
    int          counter;
    longint      lower;
    longint      upper;
    bit          clear;
    logic [31:0] low_word;
  endclass

  typedef struct packed {
    logic [31:0] verdict;
    logic [9:0]  counter;
  } verdict_expect_t;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        desc_valid;
  logic        desc_ready;
  logic [39:0] desc_data;
  logic        verd_valid;
  logic        verd_ready;
  logic [31:0] verd_data;
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [31:0] cfg_in_data;
  logic        cfg_in_last;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [31:0] cfg_out_data;
  logic        cfg_out_last;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  nith_pol dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .verd_valid    (verd_valid),
    .verd_ready    (verd_ready),
    .verd_data     (verd_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  nith_pol_tb_tap u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5) clk = 1'b1;
      #(period_ns * 0.5) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  longint      cycle;
  bit          finished;

  // Reference tables and timer
  pol_ref_part model [4];
  longint      tick_abs;
  logic [15:0] prescaler;
  logic [15:0] divider;
  bit          timer_running;
  int          divider_stage;
  logic [15:0] divider_next;
  int          high_edges;
  bit          in_reset;
  response_expect divider_read_fill;

  // Expectations
  verdict_expect_t verdict_q [$];
  response_expect  response_q [$];
  int              response_word;
  logic [31:0]     request_words [$];
  longint          delivered [COUNTERS];
  longint          consumed  [COUNTERS];
  logic [31:0]     last_verdict;
  logic [31:0]     last_counter_value;

  // Shifted out of the TAP and not checked
  logic [319:0] tap_unused;

  // Macro results that a completed MBIST run must give
  logic [15:0]  macro_expect [MACROS];

  // Output hold checks
  bit          verd_waiting;
  logic [31:0] verd_held;
  bit          rsp_waiting;
  logic [32:0] rsp_held;

  // Sources
  logic [39:0] desc_q [$];
  logic [32:0] cfg_q [$];
  bit          gen_on;
  int          gen_prob;
  bit          gen_rotation;
  int          gen_length;
  logic [15:0] gen_ports;
  int          rotation_index;
  logic [11:0] pool [4][$];
  int          verd_ready_prob;
  int          verd_ready_period;
  int          verd_credit;
  int          cfg_out_ready_prob;
  int          cfg_gap_prob;
  bit          header_noise;

  // Statistics
  bit          window_on;
  longint      win_cycles;
  longint      win_offered;
  longint      win_accepted;
  longint      win_verdicts;
  longint      win_ready_low;
  int          backlog_max;
  longint      level_count [4];
  longint      verdicts_total;
  longint      accepted_total;
  longint      same_cycle_ops;
  longint      aged_reads;
  longint      drop_spacing [4];
  longint      last_drop_cycle [COUNTERS];
  int          ready_low_run;
  longint      first_ready_cycle;
  longint      first_accept_cycle;
  longint      release_cycle;
  longint      ports_open_cycle;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string reason);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  // ==========================================================================
  // Reference helpers
  // ==========================================================================

  function automatic void model_zero(input longint now);
    for (int k = 0; k < 4; k++) model[k].clear(now);
    for (int c = 0; c < COUNTERS; c++) begin
      delivered[c] = 0;
      consumed[c]  = 0;
    end
  endfunction

  function automatic void accept_descriptor(input logic [39:0] word);
    logic [1:0]      part;
    logic [39:0]     result;
    verdict_expect_t expect_item;
    part   = word[15:14];
    result = model[part].judge(word[11:0], word[13:12], word[18:16], word[34:19], tick_abs);
    expect_item.verdict = result[31:0];
    expect_item.counter = {part, result[39:32]};
    verdict_q.push_back(expect_item);
    accepted_total++;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
  endfunction

  function automatic void accept_request(input logic [31:0] words [$], input bit same_cycle_descriptor);
    logic [31:0]    header;
    logic [3:0]     opcode;
    logic [1:0]     part;
    logic [1:0]     table_id;
    logic [9:0]     index;
    logic [31:0]    data;
    response_expect item;

    header   = words[0];
    opcode   = header[31:28];
    part     = header[23:22];
    table_id = header[21:20];
    index    = header[9:0];
    data     = words.size() > 1 ? words[1] : 32'd0;
    item     = new();
    item.kind     = RSP_WORDS;
    item.length   = 1;
    item.words[0] = ref_cfg_rsp_header(header, 1'b0);

    if (ref_cfg_malformed(header, words.size(), data)) begin
      item.words[0] = ref_cfg_rsp_header(header, 1'b1);
      response_q.push_back(item);
      return;
    end

    case (opcode)
      CFG_TABLE_WRITE: begin
        model[part].write(table_id, index, data[13:0], data[17:14], data[25:18], tick_abs);
        if (same_cycle_descriptor) same_cycle_ops++;
      end
      CFG_TABLE_READ: begin
        item.kind       = RSP_TABLE;
        item.length     = 3;
        item.entry      = model[part].read(table_id, index);
        item.entry_last = model[part].read_last(table_id, index);
        item.stamp      = tick_abs;
        if (same_cycle_descriptor) same_cycle_ops++;
      end
      CFG_COUNTER_READ: begin
        item.kind    = RSP_COUNTER;
        item.length  = 2;
        item.counter = {part, index[7:0]};
        item.lower   = delivered[item.counter];
        item.clear   = header[CFG_CLEAR_BIT];
      end
      CFG_DIVIDER_WRITE: begin
        divider_stage = 2;
        divider_next  = data[15:0];
      end
      CFG_DIVIDER_READ: begin
        item.length       = 3;
        divider_read_fill = item;
      end
      default: fail("reference took a malformed request as valid");
    endcase
    response_q.push_back(item);
  endfunction

  function automatic void check_verdict(input logic [31:0] seen);
    verdict_expect_t expect_item;
    if (verdict_q.size() == 0) begin
      fail($sformatf("verdict %h with none expected", seen));
      return;
    end
    expect_item = verdict_q.pop_front();
    if (seen !== expect_item.verdict)
      fail($sformatf("verdict %0d: expected %h, seen %h", verdicts_total, expect_item.verdict, seen));
    if (expect_item.verdict[12]) begin
      delivered[expect_item.counter]++;
      if (cycle - last_drop_cycle[expect_item.counter] <= 3) drop_spacing[cycle - last_drop_cycle[expect_item.counter]]++;
      last_drop_cycle[expect_item.counter] = cycle;
    end
    level_count[expect_item.verdict[14:13]]++;
    last_verdict = seen;
    verdicts_total++;
  endfunction

  function automatic void check_response_word(input logic [31:0] seen, input logic seen_last);
    response_expect item;
    logic [63:0]    entry;
    longint         value;
    if (response_q.size() == 0) begin
      fail($sformatf("response word %h with none expected", seen));
      return;
    end
    item = response_q[0];
    if (seen_last !== (response_word == item.length - 1))
      fail($sformatf("response word %0d of %0d (header %h): last is %b", response_word, item.length,
                     item.words[0], seen_last));

    if (response_word == 0) begin
      if (seen !== item.words[0])
        fail($sformatf("response header: expected %h, seen %h", item.words[0], seen));
      if (item.kind == RSP_COUNTER) item.upper = delivered[item.counter];
    end else begin
      case (item.kind)
        RSP_WORDS: begin
          if (seen !== item.words[response_word])
            fail($sformatf("response word %0d after %h: expected %h, seen %h", response_word,
                           item.words[0], item.words[response_word], seen));
        end
        RSP_TABLE: begin
          if (response_word == 1) begin
            item.low_word = seen;
          end else begin
            entry = {seen, item.low_word};
            if (!ref_read_ok(item.entry, pol_ref_part::span(item.stamp, item.entry_last), entry, item.stamp[15:0]))
              fail($sformatf("table read %h at tick %0d: expected %h, seen %h", item.words[0],
                             item.stamp, item.entry, entry));
            if (entry != item.entry) aged_reads++;
          end
        end
        default: begin
          value = longint'(seen);
          if (value < item.lower - consumed[item.counter] || value > item.upper - consumed[item.counter])
            fail($sformatf("counter read %h: seen %0d, window %0d to %0d", item.words[0], value,
                           item.lower - consumed[item.counter], item.upper - consumed[item.counter]));
          if (item.clear) consumed[item.counter] += value;
          last_counter_value = seen;
        end
      endcase
    end

    response_word++;
    if (response_word == item.length) begin
      void'(response_q.pop_front());
      response_word = 0;
    end
  endfunction

  // Steps the timer to the state of the next cycle
  function automatic void advance_timer();
    if (!timer_running) return;
    if (divider_stage == 1) begin
      prescaler     = 16'd0;
      divider       = divider_next;
      divider_stage = 0;
    end else begin
      if (prescaler == divider) begin
        prescaler = 16'd0;
        tick_abs++;
      end else begin
        prescaler++;
      end
      if (divider_stage == 2) divider_stage = 1;
    end
  endfunction

  function automatic void reset_reference();
    verdict_q.delete();
    response_q.delete();
    request_words.delete();
    response_word     = 0;
    divider_stage     = 0;
    divider_read_fill = null;
    verd_waiting      = 1'b0;
    rsp_waiting       = 1'b0;
    desc_q.delete();
    cfg_q.delete();
    model_zero(0);
  endfunction

  // ==========================================================================
  // Sources
  // ==========================================================================

  localparam int ROTATION [16] = '{0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15};

  function automatic logic [15:0] random_length();
    case ($urandom_range(9))
      0:       return 16'd0;
      1:       return 16'd65535;
      2:       return 16'($urandom_range(65535));
      default: return 16'($urandom_range(64, 1518));
    endcase
  endfunction

  function automatic logic [39:0] new_descriptor();
    logic [3:0]  port;
    logic [11:0] flow_id;
    logic [15:0] length;
    if (gen_rotation) begin
      port = 4'(ROTATION[rotation_index]);
      rotation_index = (rotation_index + 1) % 16;
    end else begin
      do port = 4'($urandom_range(15)); while (!gen_ports[port]);
    end
    if (pool[port[3:2]].size() == 0) flow_id = 12'($urandom_range(4095));
    else flow_id = pool[port[3:2]][$urandom_range(pool[port[3:2]].size() - 1)];
    flow_id[11:10] = 2'($urandom_range(3));
    length = gen_length < 0 ? random_length() : 16'(gen_length);
    return {5'($urandom_range(31)), length, 3'($urandom_range(7)), port, flow_id};
  endfunction

  // ==========================================================================
  // Cycle monitor, reference and drivers
  // ==========================================================================

  always @(posedge clk) begin : monitor
    bit desc_fire;
    bit cfg_fire;
    bit verd_fire;
    bit rsp_fire;
    bit verd_ready_next;

    cycle++;
    desc_fire = desc_valid === 1'b1 && desc_ready === 1'b1;
    cfg_fire  = cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1;
    verd_fire = verd_valid === 1'b1 && verd_ready === 1'b1;
    rsp_fire  = cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1;

    if (rst_n !== 1'b1) begin
      if (desc_ready !== 1'b0 || cfg_in_ready !== 1'b0 || verd_valid !== 1'b0 || cfg_out_valid !== 1'b0)
        fail($sformatf("port not low in reset: desc_ready %b cfg_in_ready %b verd_valid %b cfg_out_valid %b",
                       desc_ready, cfg_in_ready, verd_valid, cfg_out_valid));
      if (!in_reset) reset_reference();
      in_reset          = 1'b1;
      high_edges        = 0;
      timer_running     = 1'b0;
      ports_open_cycle  = 64'h7FFF_FFFF_FFFF_FFFF;
      desc_fire         = 1'b0;
      cfg_fire          = 1'b0;
    end else begin
      in_reset = 1'b0;

      if (!timer_running && (desc_fire || cfg_fire || verd_valid === 1'b1 || cfg_out_valid === 1'b1))
        fail("port active before the internal reset ended");
      if (cycle < ports_open_cycle && (desc_ready === 1'b1 || cfg_in_ready === 1'b1))
        fail(timer_running ? $sformatf("port ready at edge %0d after the internal reset ended, before edge %0d",
                                       cycle - (ports_open_cycle - PORTS_OPEN_EDGES), PORTS_OPEN_EDGES)
                           : "port ready before the internal reset ended");
      if (cycle == ports_open_cycle)
        assert (desc_ready === 1'b1 && cfg_in_ready === 1'b1)
          else fail($sformatf("desc_ready %b and cfg_in_ready %b at edge %0d after the internal reset ended",
                              desc_ready, cfg_in_ready, PORTS_OPEN_EDGES));

      // Held outputs
      if (verd_waiting && (verd_valid !== 1'b1 || verd_data !== verd_held))
        fail($sformatf("verdict %h withdrawn or changed to %b/%h", verd_held, verd_valid, verd_data));
      if (rsp_waiting && (cfg_out_valid !== 1'b1 || {cfg_out_last, cfg_out_data} !== rsp_held))
        fail($sformatf("response word %h withdrawn or changed", rsp_held));
      verd_waiting = verd_valid === 1'b1 && !verd_fire;
      verd_held    = verd_data;
      rsp_waiting  = cfg_out_valid === 1'b1 && !rsp_fire;
      rsp_held     = {cfg_out_last, cfg_out_data};

      // Acceptance order: descriptor first, then a request ending here
      if (desc_fire) accept_descriptor(desc_data);
      if (cfg_fire) begin
        request_words.push_back(cfg_in_data);
        if (cfg_in_last === 1'b1) begin
          accept_request(request_words, desc_fire);
          request_words.delete();
        end
      end

      if (verd_fire) check_verdict(verd_data);
      else if (verd_valid === 1'b1 && verdict_q.size() == 0) fail($sformatf("verdict %h offered with none expected", verd_data));
      if (rsp_fire) check_response_word(cfg_out_data, cfg_out_last);
      else if (cfg_out_valid === 1'b1 && response_q.size() == 0) fail($sformatf("response %h offered with none expected", cfg_out_data));

      advance_timer();
      if (divider_read_fill != null) begin
        divider_read_fill.words[1] = {tick_abs[15:0], divider};
        divider_read_fill.words[2] = {16'd0, prescaler};
        divider_read_fill = null;
      end

      // Internal reset ends on the second edge with rst_n high
      if (!timer_running) begin
        high_edges++;
        if (high_edges == 2) begin
          timer_running     = 1'b1;
          tick_abs          = 0;
          prescaler         = 16'd0;
          divider           = DIVIDER_RESET;
          ports_open_cycle  = cycle + PORTS_OPEN_EDGES;
        end
      end

      if (desc_ready === 1'b1 && first_ready_cycle < 0) first_ready_cycle = cycle;
      ready_low_run = desc_ready === 1'b1 ? 0 : ready_low_run + 1;

      if (window_on) begin
        win_cycles++;
        if (desc_ready !== 1'b1) win_ready_low++;
        if (desc_fire) win_accepted++;
        if (verd_fire) win_verdicts++;
      end
    end

    // Descriptor source
    if (desc_fire) void'(desc_q.pop_front());
    if (gen_on && $urandom_range(999) < gen_prob) begin
      desc_q.push_back(new_descriptor());
      if (window_on) win_offered++;
    end
    if (window_on && desc_q.size() > backlog_max) backlog_max = desc_q.size();
    desc_valid <= desc_q.size() != 0;
    desc_data  <= desc_q.size() != 0 ? desc_q[0] : 40'd0;

    // Request source, with gaps between words
    if (cfg_fire) void'(cfg_q.pop_front());
    if (cfg_q.size() != 0 && ((cfg_in_valid === 1'b1 && !cfg_fire) || $urandom_range(999) >= cfg_gap_prob)) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data  <= cfg_q[0][31:0];
      cfg_in_last  <= cfg_q[0][32];
    end else begin
      cfg_in_valid <= 1'b0;
      cfg_in_data  <= 32'd0;
      cfg_in_last  <= 1'b0;
    end

    // Sinks
    if (verd_fire && verd_credit > 0) verd_credit--;
    if (verd_credit > 0) verd_ready_next = 1'b1;
    else if (verd_ready_period > 0) verd_ready_next = cycle % verd_ready_period == 0;
    else verd_ready_next = $urandom_range(999) < verd_ready_prob;
    verd_ready    <= verd_ready_next;
    cfg_out_ready <= $urandom_range(999) < cfg_out_ready_prob;
  end

  function automatic void window_start();
    win_cycles    = 0;
    win_offered   = 0;
    win_accepted  = 0;
    win_verdicts  = 0;
    win_ready_low = 0;
    backlog_max   = 0;
    window_on     = 1'b1;
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while (desc_q.size() != 0 || cfg_q.size() != 0 || verdict_q.size() != 0 || response_q.size() != 0 ||
           request_words.size() != 0) begin
      @(negedge clk);
      count++;
      if (count > limit)
        fail($sformatf("not idle after %0d cycles: %0d descriptors, %0d words queued, %0d verdicts and %0d responses due",
                       limit, desc_q.size(), cfg_q.size(), verdict_q.size(), response_q.size()));
    end
  endtask

  task automatic wait_requests_done(input int limit);
    int count;
    count = 0;
    while (cfg_q.size() != 0 || response_q.size() != 0 || request_words.size() != 0) begin
      @(negedge clk);
      count++;
      if (count > limit) fail($sformatf("requests not done after %0d cycles", limit));
    end
  endtask

  // Ports must be ready within the sweep bound after rst_n rises
  task automatic wait_ready_after_reset();
    int count;
    count = 0;
    while (desc_ready !== 1'b1) begin
      @(negedge clk);
      count++;
      if (count > READY_AFTER_RESET) fail($sformatf("desc_ready still low %0d cycles after reset", count));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * $urandom_range(100, 900) / 1000.0);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
    release_cycle      = cycle;
    first_ready_cycle  = -1;
    first_accept_cycle = -1;
  endtask

  // Drained and stopped: nothing due and desc_ready low for a long stretch
  task automatic wait_intake_stopped(input int limit);
    int count;
    count = 0;
    while (verdict_q.size() != 0 || response_q.size() != 0 || ready_low_run < 64) begin
      @(negedge clk);
      count++;
      if (count > limit) fail("intake did not stop for MBIST");
    end
  endtask

  task automatic wait_mbist_exit(input int limit, output int cycles);
    cycles = 0;
    while (desc_ready !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) fail($sformatf("ports not ready %0d cycles into MBIST", cycles));
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [1:0] part,
                                         input logic [1:0] table_id, input logic clear,
                                         input logic [9:0] index);
    logic [31:0] word;
    word = ref_cfg_header(opcode, part, table_id, clear, index);
    if (header_noise) word |= $urandom & HEADER_FREE_BITS;
    return word;
  endfunction

  function automatic void push_request(input logic [31:0] words [$]);
    foreach (words[i]) cfg_q.push_back({i == words.size() - 1, words[i]});
  endfunction

  function automatic void table_write(input int part, input logic [1:0] table_id, input int index,
                                      input int share, input int weight, input int subscriber);
    push_request('{header(CFG_TABLE_WRITE, 2'(part), table_id, 1'b0, 10'(index)),
                   ref_cfg_write_data(14'(share), 4'(weight), 8'(subscriber))});
  endfunction

  function automatic void table_read(input int part, input logic [1:0] table_id, input int index);
    push_request('{header(CFG_TABLE_READ, 2'(part), table_id, 1'b0, 10'(index))});
  endfunction

  function automatic void counter_read(input int part, input int subscriber, input bit clear);
    push_request('{header(CFG_COUNTER_READ, 2'(part), 2'd0, clear, 10'(subscriber))});
  endfunction

  function automatic void divider_write(input int value);
    push_request('{header(CFG_DIVIDER_WRITE, 2'd0, 2'd0, 1'b0, 10'd0), 32'(value)});
  endfunction

  function automatic void divider_read();
    push_request('{header(CFG_DIVIDER_READ, 2'd0, 2'd0, 1'b0, 10'd0)});
  endfunction

  // Flows, subscribers and port/class entries of every partition, with shares
  // spread so that frames pass and drop at each level
  function automatic void configure_mix(input int flows, input int max_weight);
    int index;
    for (int part = 0; part < 4; part++) begin
      pool[part].delete();
      for (int s = 0; s < 16; s++)
        table_write(part, TABLE_SUBSCRIBER, s, $urandom_range(6, 60), $urandom_range(2, max_weight), 0);
      for (int p = 0; p < 32; p++)
        table_write(part, TABLE_PORTCLASS, p, $urandom_range(4, 80), $urandom_range(2, max_weight), 0);
      for (int f = 0; f < flows; f++) begin
        index = $urandom_range(1023);
        table_write(part, TABLE_FLOW, index, $urandom_range(1, 40), $urandom_range(1, max_weight + 4),
                    $urandom_range(15));
        pool[part].push_back(12'(index));
      end
      // Unconfigured flows drop at flow level
      pool[part].push_back(12'($urandom_range(1023)));
    end
  endfunction

  function automatic void random_requests(input int count);
    int part;
    int kind;
    for (int i = 0; i < count; i++) begin
      part = $urandom_range(3);
      kind = $urandom_range(9);
      case (kind)
        0, 1: table_read(part, TABLE_FLOW, pool[part][$urandom_range(pool[part].size() - 1)][9:0]);
        2:    table_read(part, TABLE_SUBSCRIBER, $urandom_range(15));
        3:    table_read(part, TABLE_PORTCLASS, $urandom_range(31));
        4:    counter_read(part, $urandom_range(15), $urandom_range(1));
        5:    divider_read();
        6:    table_write(part, TABLE_FLOW, pool[part][$urandom_range(pool[part].size() - 1)][9:0],
                          $urandom_range(1, 40), $urandom_range(15), $urandom_range(15));
        7:    table_write(part, TABLE_SUBSCRIBER, $urandom_range(15), $urandom_range(6, 60), $urandom_range(2, 12), 0);
        8:    table_write(part, TABLE_PORTCLASS, $urandom_range(31), $urandom_range(4, 80), $urandom_range(2, 12), 0);
        default: counter_read(part, $urandom_range(255), 1'b0);
      endcase
    end
  endfunction

  // Reads of a sample of entries and counters, all of them zero after a sweep
  function automatic void read_sample(input int count);
    for (int i = 0; i < count; i++) begin
      table_read(i % 4, TABLE_FLOW, $urandom_range(1023));
      table_read(i % 4, TABLE_SUBSCRIBER, $urandom_range(255));
      table_read(i % 4, TABLE_PORTCLASS, $urandom_range(31));
      counter_read(i % 4, $urandom_range(255), 1'b0);
    end
  endfunction

  // Offered while the ports are still low, so it transfers in the first
  // cycle that they allow
  function automatic void arm_first_access();
    first_ready_cycle  = -1;
    first_accept_cycle = -1;
    if (desc_q.size() == 0) desc_q.push_back(new_descriptor());
    divider_read();
  endfunction

  function automatic void check_first_access(input string when);
    if (first_ready_cycle < 0 || first_accept_cycle != first_ready_cycle)
      fail($sformatf("descriptor after %s accepted in cycle %0d, first ready cycle %0d", when,
                     first_accept_cycle, first_ready_cycle));
  endfunction

  // ==========================================================================
  // MBIST status
  // ==========================================================================

  task automatic check_status(input string when, input int busy, input int done, input int drain_wait,
                              input int pass, input bit macros);
    logic [STATUS_BITS-1:0] status;
    logic [15:0]            result;
    u_tap.read_status(status);
    $display("MBIST status %s: busy %b done %b drain_wait %b pass %b", when, status[0], status[1],
             status[2], status[3]);
    if (busy >= 0 && status[0] !== 1'(busy)) fail($sformatf("MBIST busy %b %s", status[0], when));
    if (done >= 0 && status[1] !== 1'(done)) fail($sformatf("MBIST done %b %s", status[1], when));
    if (drain_wait >= 0 && status[2] !== 1'(drain_wait)) fail($sformatf("MBIST drain_wait %b %s", status[2], when));
    if (pass >= 0 && status[3] !== 1'(pass)) fail($sformatf("MBIST pass %b %s", status[3], when));
    if (status[7:4] !== 4'd0) fail($sformatf("MBIST status bits [7:4] %b %s", status[7:4], when));
    // A clear starts every run, so a macro without a mismatch reports all zeros
    if (macros) begin
      for (int m = 0; m < MACROS; m++) begin
        result = status[8 + 16 * m +: 16];
        if (result !== macro_expect[m])
          fail($sformatf("MBIST macro %0d result %h, expected %h %s", m, result, macro_expect[m], when));
      end
    end
  endtask

  task automatic mbist_start();
    u_tap.write_start(1'b0);
    u_tap.write_start(1'b1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real window_us;
    real offered;
    real carried;
    real low_share;

    configure_mix(32, 8);
    wait_idle(20000);

    gen_on       = 1'b1;
    gen_prob     = 900;
    gen_length   = 64;
    wait_cycles(1000);

    window_start();
    wait_cycles(20000);
    window_on = 1'b0;
    gen_on    = 1'b0;
    wait_idle(5000);

    window_us = win_cycles * period_ns / 1000.0;
    offered   = win_offered / window_us;
    carried   = win_verdicts / window_us;
    low_share = real'(win_ready_low) / real'(win_cycles);
    $display("FIGURE offered_mdps %0.2f", offered);
    $display("FIGURE carried_mdps %0.2f", carried);
    $display("workload: %0d cycles, %0d offered, %0d accepted, %0d verdicts, desc_ready low %0.2f%%, largest backlog %0d",
             win_cycles, win_offered, win_accepted, win_verdicts, 100.0 * low_share, backlog_max);
    $display("workload: levels pass %0d flow %0d subscriber %0d port/class %0d", level_count[0], level_count[1],
             level_count[2], level_count[3]);
    if (low_share > READY_LOW_SHARE_MAX)
      fail($sformatf("desc_ready low in %0.2f%% of cycles under full load", 100.0 * low_share));
    if (backlog_max > BACKLOG_MAX) fail($sformatf("source backlog grew to %0d descriptors", backlog_max));
    if (carried < CARRIED_RATIO_MIN * offered) fail($sformatf("carried %0.2f M/s below offered %0.2f M/s", carried, offered));
    for (int level = 0; level < 4; level++)
      if (level_count[level] == 0) fail($sformatf("workload mix gave no verdict at level %0d", level));
  endtask

  task automatic run_saturation();
    real throughput;
    configure_mix(32, 8);
    wait_idle(20000);

    gen_on       = 1'b1;
    gen_prob     = 1000;
    gen_rotation = 1'b1;
    gen_length   = -1;
    wait_cycles(1000);
    window_start();
    wait_cycles(4000);
    window_on = 1'b0;
    gen_on    = 1'b0;
    wait_idle(5000);

    throughput = win_verdicts / (win_cycles * period_ns / 1000.0);
    $display("FIGURE throughput_mdps %0.2f", throughput);
    $display("saturation: %0d verdicts in %0d cycles", win_verdicts, win_cycles);
    if (throughput < 120.0) fail($sformatf("throughput %0.2f M/s below 120", throughput));
  endtask

  task automatic malformed(input logic [31:0] words [$]);
    push_request(words);
  endtask

  task automatic run_config();
    int part;
    int table_index;
    int share;
    int length;
    int expected_level;
    int shares [3] = '{0, 1, 16383};
    logic [31:0] data;

    // ---------------------------------------------------------------- every operation
    divider_read();
    for (int k = 0; k < 4; k++) begin
      table_write(k, TABLE_FLOW, 1023 - k, 16383, 15, 255);
      table_write(k, TABLE_SUBSCRIBER, 255, 100 + k, 12, 77);
      table_write(k, TABLE_PORTCLASS, 31, 3, 0, 5);
      table_read(k, TABLE_FLOW, 1023 - k);
      table_read(k, TABLE_SUBSCRIBER, 255);
      table_read(k, TABLE_PORTCLASS, 31);
      counter_read(k, 255, 1'b0);
      counter_read(k, 0, 1'b1);
    end
    divider_write(15);
    divider_read();
    divider_write(65535);
    divider_read();
    divider_write(119);
    divider_read();
    wait_idle(5000);

    // ---------------------------------------------------------------- malformed requests
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 5) continue;
      malformed('{header(4'(opcode), 2'd1, 2'd0, 1'b0, 10'd5)});
      malformed('{header(4'(opcode), 2'd2, 2'd1, 1'b0, 10'd6), 32'h1234_5678});
    end
    data = ref_cfg_write_data(14'd1, 4'd1, 8'd9);
    malformed('{header(CFG_TABLE_WRITE, 2'd0, TABLE_FLOW, 1'b0, 10'd1023)});
    malformed('{header(CFG_TABLE_WRITE, 2'd0, TABLE_FLOW, 1'b0, 10'd1023), data, data});
    malformed('{header(CFG_TABLE_READ, 2'd1, TABLE_SUBSCRIBER, 1'b0, 10'd255), data});
    malformed('{header(CFG_COUNTER_READ, 2'd2, 2'd0, 1'b1, 10'd0), data});
    malformed('{header(CFG_DIVIDER_WRITE, 2'd0, 2'd0, 1'b0, 10'd0)});
    malformed('{header(CFG_DIVIDER_WRITE, 2'd0, 2'd0, 1'b0, 10'd0), 32'd20, 32'd20});
    malformed('{header(CFG_DIVIDER_READ, 2'd0, 2'd0, 1'b0, 10'd0), 32'd0});
    malformed('{header(CFG_TABLE_WRITE, 2'd0, TABLE_FLOW, 1'b0, 10'd1), data, data, data});
    malformed('{header(CFG_DIVIDER_READ, 2'd0, 2'd0, 1'b0, 10'd0), 32'd0, 32'd0, 32'd0, 32'd0});
    malformed('{header(CFG_TABLE_WRITE, 2'd3, 2'd3, 1'b0, 10'd31), data});
    malformed('{header(CFG_TABLE_READ, 2'd3, 2'd3, 1'b0, 10'd31)});
    malformed('{header(CFG_TABLE_WRITE, 2'd1, TABLE_SUBSCRIBER, 1'b0, 10'd256), data});
    malformed('{header(CFG_TABLE_WRITE, 2'd1, TABLE_SUBSCRIBER, 1'b0, 10'd1023), data});
    malformed('{header(CFG_TABLE_READ, 2'd1, TABLE_SUBSCRIBER, 1'b0, 10'd511)});
    malformed('{header(CFG_TABLE_WRITE, 2'd2, TABLE_PORTCLASS, 1'b0, 10'd32), data});
    malformed('{header(CFG_TABLE_WRITE, 2'd2, TABLE_PORTCLASS, 1'b0, 10'd1023), data});
    malformed('{header(CFG_TABLE_READ, 2'd2, TABLE_PORTCLASS, 1'b0, 10'd63)});
    malformed('{header(CFG_DIVIDER_WRITE, 2'd0, 2'd0, 1'b0, 10'd0), 32'd14});
    malformed('{header(CFG_DIVIDER_WRITE, 2'd0, 2'd0, 1'b0, 10'd0), 32'd0});
    // Nothing changed
    divider_read();
    table_read(0, TABLE_FLOW, 1023);
    table_read(1, TABLE_SUBSCRIBER, 0);
    table_read(1, TABLE_SUBSCRIBER, 255);
    table_read(2, TABLE_PORTCLASS, 0);
    table_read(2, TABLE_PORTCLASS, 31);
    table_read(3, TABLE_PORTCLASS, 31);
    wait_idle(5000);

    // ---------------------------------------------------------------- extreme lengths and shares at each level
    header_noise = 1'b0;
    for (int level = 1; level <= 3; level++) begin
      for (int s = 0; s < 3; s++) begin
        for (int l = 0; l < 2; l++) begin
          part        = (level * 6 + s * 2 + l) % 4;
          table_index = level * 6 + s * 2 + l;
          share       = shares[s];
          length      = l == 0 ? 0 : 65535;
          table_write(part, TABLE_FLOW, 700 + table_index, level == 1 ? share : 16383, 0, 100 + table_index);
          table_write(part, TABLE_SUBSCRIBER, 100 + table_index, level == 2 ? share : 16383, 0, 0);
          table_write(part, TABLE_PORTCLASS, table_index % 32, level == 3 ? share : 16383, 0, 0);
          wait_idle(500);
          desc_q.push_back({5'd0, 16'(length), 3'(table_index % 8), 2'(part), 2'(table_index / 8),
                            12'(700 + table_index)});
          wait_idle(500);
          expected_level = (share == 0 || (share == 1 && length != 0)) ? level : 0;
          if (last_verdict[14:13] != 2'(expected_level))
            fail($sformatf("extreme case level %0d share %0d length %0d: verdict %h", level, share, length, last_verdict));
        end
      end
    end
    header_noise = 1'b1;

    // ---------------------------------------------------------------- writes against traffic to the same entries
    pool[1].delete();
    pool[1].push_back(12'd40);
    pool[1].push_back(12'd41);
    table_write(1, TABLE_FLOW, 40, 20, 3, 7);
    table_write(1, TABLE_FLOW, 41, 20, 5, 8);
    table_write(1, TABLE_SUBSCRIBER, 7, 30, 4, 0);
    table_write(1, TABLE_SUBSCRIBER, 8, 30, 4, 0);
    wait_idle(500);
    gen_ports  = 16'h00F0;
    gen_length = -1;
    gen_prob   = 200;
    gen_on     = 1'b1;
    cfg_gap_prob = 300;
    for (int i = 0; i < 600; i++) begin
      case ($urandom_range(7))
        6: divider_write($urandom_range(15, 200));
        7: divider_read();
        0: table_write(1, TABLE_FLOW, 40 + $urandom_range(1), $urandom_range(0, 30), $urandom_range(15), 7 + $urandom_range(1));
        1: table_write(1, TABLE_SUBSCRIBER, 7 + $urandom_range(1), $urandom_range(0, 40), $urandom_range(15), 0);
        2: table_write(1, TABLE_PORTCLASS, $urandom_range(31), $urandom_range(0, 40), $urandom_range(15), 0);
        3: table_read(1, TABLE_FLOW, 40 + $urandom_range(1));
        4: table_read(1, TABLE_SUBSCRIBER, 7 + $urandom_range(1));
        default: counter_read(1, 7 + $urandom_range(1), $urandom_range(1));
      endcase
    end
    wait_requests_done(40000);
    gen_on = 1'b0;
    wait_idle(5000);
    $display("config: %0d table operations accepted in the same cycle as a descriptor", same_cycle_ops);
    if (same_cycle_ops == 0) fail("no table operation met a descriptor in one cycle");

    // ---------------------------------------------------------------- two writes to one entry
    for (int t = 0; t < 3; t++) begin
      table_write(2, 2'(t), 20, 11, 3, 1);
      table_write(2, 2'(t), 20, 22, 6, 2);
      table_read(2, 2'(t), 20);
    end
    cfg_gap_prob = 0;
    table_write(3, TABLE_FLOW, 60, 5, 2, 3);
    table_write(3, TABLE_FLOW, 60, 6, 4, 9);
    desc_q.push_back({5'd0, 16'd100, 3'd1, 4'd12, 12'd60});
    table_read(3, TABLE_FLOW, 60);
    wait_idle(2000);
  endtask

  // Drops of one subscriber leaving the merge 1, 2 and 3 cycles apart
  task automatic run_counters();
    for (int k = 0; k < 2; k++) begin
      table_write(k, TABLE_FLOW, 10, 0, 0, 5);
      table_write(k, TABLE_FLOW, 11, 16383, 0, 5);
      table_write(k, TABLE_FLOW, 12, 16383, 0, 6);
      table_write(k, TABLE_SUBSCRIBER, 5, 1, 0, 0);
      table_write(k, TABLE_SUBSCRIBER, 6, 16383, 0, 0);
      for (int p = 0; p < 32; p++) table_write(k, TABLE_PORTCLASS, p, p < 8 ? 0 : 16383, 0, 0);
      pool[k].delete();
      pool[k].push_back(12'd10);
      pool[k].push_back(12'd11);
      pool[k].push_back(12'd12);
    end
    for (int k = 2; k < 4; k++) pool[k].delete();
    wait_idle(5000);

    gen_length = -1;
    for (int spacing = 1; spacing <= 3; spacing++) begin
      for (int round = 0; round < 4; round++) begin
        // Fill the verdict queues, then release them at the spacing
        verd_ready_prob   = 0;
        verd_ready_period = 0;
        gen_ports = round[0] ? 16'h00FF : 16'h000F;
        for (int i = 0; i < 40; i++) desc_q.push_back(new_descriptor());
        wait_cycles(300);
        verd_ready_period = spacing;
        for (int i = 0; i < 6; i++) begin
          wait_cycles($urandom_range(1, 12));
          counter_read(0, 5, $urandom_range(1));
          counter_read(round[0], $urandom_range(5, 6), $urandom_range(1));
        end
        wait_idle(3000);
        verd_ready_period = 0;
        verd_ready_prob   = 1000;
      end
    end

    // Streams with reads and clears throughout
    gen_ports  = 16'h00FF;
    gen_prob   = 800;
    gen_on     = 1'b1;
    verd_ready_prob = 700;
    for (int i = 0; i < 100; i++) begin
      wait_cycles($urandom_range(1, 8));
      counter_read($urandom_range(1), $urandom_range(5, 6), $urandom_range(1));
    end
    gen_on = 1'b0;
    verd_ready_prob = 1000;
    wait_idle(5000);

    // Quiet reads close the windows
    for (int k = 0; k < 2; k++) begin
      counter_read(k, 5, 1'b1);
      counter_read(k, 6, 1'b0);
      counter_read(k, 5, 1'b0);
    end
    wait_idle(1000);
    if (last_counter_value != 32'd0) fail("counter not zero after a clearing read");
    $display("counters: drops of one subscriber 1, 2 and 3 cycles apart: %0d, %0d, %0d", drop_spacing[1],
             drop_spacing[2], drop_spacing[3]);
    for (int gap = 1; gap <= 3; gap++)
      if (drop_spacing[gap] == 0) fail($sformatf("no drops of one subscriber %0d cycles apart", gap));
  endtask

  task automatic run_backpressure();
    int stall;

    // ---------------------------------------------------------------- verd_ready stalls across tick edges
    divider_write(15);
    configure_mix(16, 4);
    wait_idle(20000);
    gen_length = -1;
    gen_prob   = 600;
    gen_on     = 1'b1;
    for (int i = 0; i < 12; i++) begin
      verd_ready_prob = 0;
      stall = $urandom_range(200, 700);
      wait_cycles(stall);
      random_requests(4);
      verd_ready_prob = 1000;
      wait_cycles($urandom_range(100, 300));
    end
    gen_on = 1'b0;
    wait_idle(20000);

    // Idle long enough for the aging to pass every port/class entry
    wait_cycles(1200);
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 32; p++) table_read(k, TABLE_PORTCLASS, p);
      for (int s = 0; s < 16; s++) table_read(k, TABLE_SUBSCRIBER, s);
    end
    wait_idle(5000);
    $display("backpressure: %0d table reads showed an aged entry", aged_reads);
    divider_write(119);

    // ---------------------------------------------------------------- cfg_out_ready low under full load
    gen_length         = 64;
    gen_prob           = 900;
    gen_on             = 1'b1;
    cfg_out_ready_prob = 0;
    for (int i = 0; i < 40; i++) table_write(0, TABLE_FLOW, pool[0][i % pool[0].size()][9:0], 20, 4, 3);
    random_requests(40);
    wait_cycles(200);
    window_start();
    wait_cycles(6000);
    window_on = 1'b0;
    $display("backpressure: %0d offered, %0d verdicts in %0d cycles with responses held, desc_ready low %0d cycles, largest backlog %0d, %0d responses waiting",
             win_offered, win_verdicts, win_cycles, win_ready_low, backlog_max, response_q.size());
    if (win_verdicts < HELD_RATIO_MIN * win_offered)
      fail($sformatf("verdicts stalled with cfg_out_ready low: %0d carried of %0d offered", win_verdicts, win_offered));
    if (real'(win_ready_low) > READY_LOW_SHARE_MAX * win_cycles)
      fail("desc_ready stopped with cfg_out_ready low");
    cfg_out_ready_prob = 1000;
    gen_on = 1'b0;
    wait_idle(20000);

    // ---------------------------------------------------------------- aging with the tick stopped
    check_stopped_tick();

    // ---------------------------------------------------------------- descriptor held ahead of a full queue
    check_held_descriptor();
  endtask

  // The tick stops on an even count, so that a floor which is wrong in its
  // lowest bit lies one tick ahead of the stamps and ages the entries.
  task automatic stop_tick();
    divider_write(65535);
    wait_idle(2000);
    for (int attempt = 0; tick_abs[0]; attempt++) begin
      if (attempt == 8) fail("tick did not stop on an even count");
      divider_write(DIVIDER_MIN);
      wait_idle(2000);
      wait_cycles($urandom_range(1, 16));
      divider_write(65535);
      wait_idle(2000);
    end
  endtask

  // With the tick stopped every stamp equals every last tick, and the aging
  // must leave the entries alone. Weight 0 lets any later floor age them.
  task automatic check_stopped_tick();
    longint start_cycle;
    longint port_class_drops;

    for (int k = 0; k < 4; k++) begin
      pool[k].delete();
      for (int f = 0; f < 8; f++) begin
        table_write(k, TABLE_FLOW, 600 + f, 16383, 0, f);
        pool[k].push_back(12'(600 + f));
      end
      for (int index = 0; index < 8; index++) table_write(k, TABLE_SUBSCRIBER, index, 16383, 0, 0);
      for (int p = 0; p < PORTCLASS_ENTRIES; p++) table_write(k, TABLE_PORTCLASS, p, 30, 0, 0);
    end
    wait_idle(5000);
    stop_tick();

    // Two visits of every port/class entry, with configuration words in flight
    port_class_drops = level_count[3];
    gen_length  = 1000;
    gen_prob    = 300;
    gen_on      = 1'b1;
    start_cycle = cycle;
    while (cycle - start_cycle < 2 * PORTCLASS_VISIT_CYCLES) begin
      if (cfg_q.size() == 0) divider_read();
      wait_cycles(1);
    end
    gen_on = 1'b0;
    wait_idle(5000);
    port_class_drops = level_count[3] - port_class_drops;
    $display("backpressure: %0d port/class drops with the tick stopped at %0d", port_class_drops, tick_abs);
    if (port_class_drops < 100) fail("too few port/class drops with the tick stopped");
  endtask

  // A partition 1 descriptor waits in the west edge behind a partition 0
  // descriptor whose queue is full, while the tick runs past the decay time
  // of its port/class entry. The aging must judge that entry against the
  // waiting stamp, so the descriptor still drops on the rate that the frame
  // before it left.
  task automatic check_held_descriptor();
    longint charge_tick;
    int     releases;

    // Port 5 lies in partition 1, and with class 3 it selects port/class entry 11
    divider_write(DIVIDER_MIN);
    table_write(1, TABLE_FLOW, 300, 16383, 11, 9);
    table_write(1, TABLE_SUBSCRIBER, 9, 16383, 11, 0);
    table_write(1, TABLE_PORTCLASS, 11, 200, HELD_WEIGHT, 0);
    wait_idle(2000);

    // Charge the entry, then fill partition 0
    verd_ready_prob = 0;
    desc_q.push_back(ref_desc_pack(12'd300, 4'd5, 3'd3, 16'd50000));
    while (desc_q.size() != 0) wait_cycles(1);
    charge_tick = tick_abs;
    gen_ports  = 16'h000F;
    gen_length = 64;
    for (int i = 0; i < 50; i++) desc_q.push_back(new_descriptor());
    desc_q.push_back(ref_desc_pack(12'd300, 4'd5, 3'd3, 16'd40000));
    for (int count = 0; ready_low_run < 50; count++) begin
      if (count == 2000) fail("partition 0 queue never filled");
      wait_cycles(1);
    end

    // One verdict at a time until the held descriptor is accepted
    releases = 0;
    while (desc_q.size() != 0) begin
      if (releases == 50) fail("held descriptor never accepted");
      verd_credit = 1;
      releases++;
      wait_cycles(40);
    end
    $display("backpressure: descriptor accepted %0d ticks after the charge, after %0d single releases, %0d verdicts due",
             tick_abs - charge_tick, releases, verdict_q.size());
    if (releases < 2 || verdict_q.size() < 30) fail("held descriptor did not wait behind a full queue");
    if (verdict_q[verdict_q.size() - 1].verdict[14:13] != LEVEL_PORTCLASS)
      fail($sformatf("held descriptor expects verdict %h, not a port/class drop", verdict_q[verdict_q.size() - 1].verdict));

    // Past the decay time and one more visit of the entry
    while (tick_abs < charge_tick + (1 << HELD_WEIGHT) + PORTCLASS_VISIT_CYCLES / (DIVIDER_MIN + 1) + 16)
      wait_cycles(16);
    verd_ready_prob = 1000;
    wait_idle(5000);
    gen_ports = 16'hFFFF;
  endtask

  task automatic run_resets();
    int offset;
    int exit_cycles;

    configure_mix(16, 8);
    wait_idle(20000);

    // ---------------------------------------------------------------- rst_n alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      gen_length = -1;
      gen_prob   = 900;
      gen_on     = 1'b1;
      random_requests(20);
      wait_cycles($urandom_range(100, 400));
      gen_on = 1'b0;
      core_reset(3);
      // Queued ahead of the ready
      divider_read();
      desc_q.push_back(new_descriptor());
      read_sample(4);
      wait_ready_after_reset();
      wait_idle(3000);
      $display("resets: ready in cycle %0d after the release, first descriptor accepted in cycle %0d",
               first_ready_cycle - release_cycle, first_accept_cycle - release_cycle);
      if (first_accept_cycle != first_ready_cycle)
        fail("first descriptor not accepted in the first ready cycle");
      configure_mix(16, 8);
      wait_idle(20000);
    end

    // ---------------------------------------------------------------- trst_n alone in mid-traffic
    gen_prob = 900;
    gen_on   = 1'b1;
    wait_cycles(100);
    u_tap.pulse_trst(50.0ns);
    wait_cycles(200);
    divider_read();
    random_requests(10);
    wait_cycles(200);
    gen_on = 1'b0;
    wait_idle(5000);

    // ---------------------------------------------------------------- trst_n alone in mid-MBIST
    divider_write(37);
    gen_on = 1'b1;
    mbist_start();
    wait_intake_stopped(20000);
    model_zero(tick_abs & ~longint'(16'hffff));
    gen_on = 1'b0;
    wait_cycles(1500);
    u_tap.pulse_trst(50.0ns);
    u_tap.idle(1);
    arm_first_access();
    read_sample(4);
    wait_mbist_exit(ABORT_EXIT_MAX, exit_cycles);
    wait_idle(5000);
    check_first_access("an MBIST abort by trst_n");
    gen_on = 1'b1;
    wait_cycles(300);
    gen_on = 1'b0;
    wait_idle(5000);
    check_status("after trst_n", 0, 0, 0, 0, 1'b0);

    // ---------------------------------------------------------------- trst_n while the drain waits for verd_ready
    gen_on = 1'b1;
    wait_cycles(100);
    verd_ready_prob = 0;
    wait_cycles(100);
    mbist_start();
    check_status("while verd_ready holds the drain", 1, 0, 1, 0, 1'b0);
    u_tap.pulse_trst(50.0ns);
    u_tap.idle(1);
    verd_ready_prob = 1000;
    wait_intake_stopped(20000);
    model_zero(tick_abs & ~longint'(16'hffff));
    gen_on = 1'b0;
    arm_first_access();
    read_sample(4);
    wait_mbist_exit(ABORT_EXIT_MAX, exit_cycles);
    wait_idle(5000);
    check_first_access("an MBIST abort by trst_n in the drain");
    check_status("after trst_n in the drain", 0, 0, 0, 0, 1'b0);

    // ---------------------------------------------------------------- both resets in mid-MBIST
    configure_mix(8, 8);
    wait_idle(20000);
    gen_on = 1'b1;
    mbist_start();
    wait_intake_stopped(20000);
    gen_on = 1'b0;
    wait_cycles(1000);
    fork
      core_reset(3);
      begin
        #(period_ns * $urandom_range(0, 2));
        u_tap.pulse_trst(50.0ns);
      end
    join
    u_tap.idle(1);
    arm_first_access();
    read_sample(4);
    wait_ready_after_reset();
    wait_idle(3000);
    check_first_access("both resets");
    begin
      logic [319:0] captured;
      u_tap.shift_dr(32, '0, captured);
      if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE %h after both resets", captured[31:0]));
    end

    // ---------------------------------------------------------------- rst_n in each cycle of the start bit transfer
    // The first offset asserts rst_n one clk cycle after the tck edge that
    // leaves Update-DR, so the start bit is written before the internal reset
    // ends whether the TAP updates on the falling or the next rising edge.
    u_tap.write_start(1'b0);
    for (offset = 7; offset < 21; offset++) begin
      gen_prob = 500;
      gen_on   = 1'b1;
      fork
        u_tap.shift_dr(1, 320'd1, tap_unused);
        begin
          @(u_tap.exit1_dr);
          repeat (offset) @(posedge clk);
          core_reset(3);
        end
      join
      wait_ready_after_reset();
      // A start edge seen before or during the reset must not start a run after it
      repeat (250) begin
        @(negedge clk);
        if (ready_low_run > 48) fail($sformatf("MBIST ran after rst_n at offset %0d of the start transfer", offset));
      end
      gen_on = 1'b0;
      wait_idle(3000);
      u_tap.shift_dr(1, 320'd0, tap_unused);
    end

    // A new edge after the reset still starts a run
    gen_on = 1'b1;
    u_tap.shift_dr(1, 320'd1, tap_unused);
    wait_intake_stopped(20000);
    model_zero(tick_abs & ~longint'(16'hffff));
    gen_on = 1'b0;
    wait_mbist_exit(MBIST_LIMIT, exit_cycles);
    check_status("after the run that follows the resets", 0, 1, 0, 1, 1'b1);
    gen_on = 1'b1;
    wait_cycles(200);
    gen_on = 1'b0;
    wait_idle(5000);
  endtask

  task automatic run_mbist();
    logic [319:0] captured;
    logic [319:0] chained;
    logic [STATUS_BITS-1:0] status;
    int           due;
    int           exit_cycles;
    longint       start_cycle;

    // ---------------------------------------------------------------- TAP registers
    u_tap.idle(1);
    u_tap.shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE after Test-Logic-Reset %h", captured[31:0]));
    u_tap.shift_ir(4'h1);
    if (u_tap.ir_captured[1:0] !== 2'b01) fail($sformatf("IR capture %b", u_tap.ir_captured));
    u_tap.shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE %h", captured[31:0]));
    for (int i = 0; i < 3; i++) begin
      logic [3:0] code;
      code = i == 0 ? 4'hF : i == 1 ? 4'h3 : 4'h0;
      u_tap.shift_ir(code);
      u_tap.shift_dr(24, 320'h00A5_C3E1, captured);
      if (captured[23:0] !== 24'hA5_C3E1 << 1)
        fail($sformatf("BYPASS with code %h shifted out %h", code, captured[23:0]));
    end

    // Pauses in both scans, then two IDCODE scans joined at Update-DR
    u_tap.shift_ir_paused(4'h1, 1, 3);
    if (u_tap.ir_captured[1:0] !== 2'b01) fail($sformatf("IR capture %b in a paused scan", u_tap.ir_captured));
    u_tap.shift_dr_paused(32, '0, '{9, 20}, 3, 1'b1, captured, chained);
    if (captured[31:0] !== IDCODE || chained[31:0] !== IDCODE)
      fail($sformatf("paused and chained IDCODE scans gave %h and %h", captured[31:0], chained[31:0]));

    // A scan with no shift state writes the start bit back unchanged
    u_tap.write_start(1'b0);
    u_tap.empty_dr();
    wait_cycles(20);
    check_status("after a control scan with no shift", 0, -1, 0, -1, 1'b0);

    // ---------------------------------------------------------------- run under full traffic, held by verd_ready
    configure_mix(16, 8);
    wait_idle(20000);
    gen_length   = -1;
    gen_prob     = 900;
    gen_rotation = 1'b1;
    gen_on       = 1'b1;
    random_requests(30);
    wait_cycles(200);
    verd_ready_prob = 0;
    wait_cycles(100);
    mbist_start();
    random_requests(4);
    check_status("while verd_ready holds the drain", 1, 0, 1, 0, 1'b0);

    // Verdicts stream out at one a cycle once verd_ready rises, and the
    // synchronized drain_wait must fall although verd_valid stays high
    u_tap.shift_ir(u_tap.IR_MBIST_STATUS);
    verd_ready_prob = 1000;
    start_cycle = cycle;
    wait_cycles(40);
    due = verdict_q.size();
    u_tap.read_selected_status(status);
    $display("MBIST status with the drain flowing, %0d verdicts due: busy %b drain_wait %b", due, status[0], status[2]);
    if (due < 60) fail($sformatf("only %0d verdicts due while the drain flows", due));
    if (status[0] !== 1'b1 || status[2] !== 1'b0)
      fail($sformatf("MBIST busy %b drain_wait %b while verdicts flow with verd_ready high", status[0], status[2]));
    gen_rotation = 1'b0;
    wait_intake_stopped(20000);
    model_zero(tick_abs & ~longint'(16'hffff));
    gen_on = 1'b0;
    check_status("during the run", 1, 0, 0, 0, 1'b0);
    arm_first_access();
    wait_mbist_exit(MBIST_LIMIT, exit_cycles);
    // From the release of verd_ready to the end of the zero sweep
    $display("FIGURE mbist_cycles %0d", cycle - start_cycle);
    if (cycle - start_cycle > MBIST_LIMIT) fail($sformatf("MBIST took %0d cycles", cycle - start_cycle));
    read_sample(6);
    wait_idle(5000);
    check_first_access("a completed MBIST run");
    gen_on = 1'b1;
    check_status("after the run", 0, 1, 0, 1, 1'b1);

    // ---------------------------------------------------------------- second run aborted by trst_n
    mbist_start();
    wait_intake_stopped(20000);
    model_zero(tick_abs & ~longint'(16'hffff));
    gen_on = 1'b0;
    wait_cycles(1500);
    u_tap.pulse_trst(50.0ns);
    u_tap.idle(1);
    arm_first_access();
    read_sample(6);
    wait_mbist_exit(ABORT_EXIT_MAX, exit_cycles);
    wait_idle(5000);
    check_first_access("an MBIST abort by trst_n");
    gen_on = 1'b1;
    check_status("after the abort by trst_n", 0, 0, 0, 0, 1'b0);

    // ---------------------------------------------------------------- third run aborted by Test-Logic-Reset
    u_tap.shift_ir_paused(u_tap.IR_MBIST_CTRL, 2, 1);
    u_tap.shift_dr_paused(1, 320'd1, '{}, 0, 1'b0, captured, chained);
    wait_intake_stopped(20000);
    model_zero(tick_abs & ~longint'(16'hffff));
    gen_on = 1'b0;
    wait_cycles(1500);
    u_tap.reset_by_tms();
    arm_first_access();
    read_sample(6);
    wait_mbist_exit(ABORT_EXIT_MAX, exit_cycles);
    wait_idle(5000);
    check_first_access("an MBIST abort by Test-Logic-Reset");
    gen_on = 1'b1;
    check_status("after the abort by tms", 0, 0, 0, 0, 1'b0);
    wait_cycles(300);
    gen_on = 1'b0;
    wait_idle(20000);
  endtask

  // Status position of a macro instance, in the order of the MBIST status
  function automatic int macro_number(input string path);
    string banks [4] = '{"flow0", "flow1", "sub", "pc"};
    for (int m = 0; m < MACROS; m++) begin
      if (defect_names(m < 16 ? $sformatf("u_part%0d.u_mem.u_%s.u_macro", m / 4, banks[m % 4])
                              : $sformatf("u_counter_mem.u_mem%0d.u_macro", m - 16), path, ""))
        return m;
    end
    return -1;
  endfunction

  // Each macro with a stated defect must report the first failure that its
  // defect gives, and every other macro must pass
  task automatic run_defects();
    int macro;
    int exit_cycles;

    if (ram_defects.size() == 0) fail("no defect stated with +ram_defect");
    foreach (ram_defects[i]) begin
      if (ram_defects[i].placed_at.size() == 0)
        fail($sformatf("defect '%s' lies in no macro of the design", ram_defects[i].text));
      foreach (ram_defects[i].placed_at[j]) begin
        macro = macro_number(ram_defects[i].placed_at[j]);
        if (macro < 0) fail($sformatf("defect '%s' placed in %s, which holds no status", ram_defects[i].text,
                                      ram_defects[i].placed_at[j]));
        if (macro_expect[macro] != 16'd0) fail($sformatf("two defects stated for macro %0d", macro));
        macro_expect[macro] = ref_mbist_result(ram_defects[i].site, ram_defects[i].port_b, ram_defects[i].address,
                                               ram_defects[i].bit_index, ram_defects[i].value);
        $display("defects: %s in macro %0d, result %h expected", ram_defects[i].text, macro, macro_expect[macro]);
      end
    end

    // A clear starts each run, so a second run reports the same failures
    for (int run = 0; run < 2; run++) begin
      mbist_start();
      wait_intake_stopped(20000);
      wait_mbist_exit(MBIST_LIMIT, exit_cycles);
      check_status($sformatf("after run %0d with stated defects", run + 1), 0, 1, 0, 0, 1'b1);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int     seed;
  longint watchdog_cycles;
  string  tests [$];
  int     test_turn;

  bit bench_started = 1'b0;

  task automatic finish_run();
    wait_idle(20000);
    $display("%s: %0d descriptors, %0d verdicts checked", test_name, accepted_total, verdicts_total);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int turn_of(input string name);
    foreach (tests[i]) if (tests[i] == name) return i;
    return -1;
  endfunction

  task automatic next_test();
    wait_idle(20000);
    test_turn++;
    if (test_turn == tests.size()) finish_run();
  endtask

  initial begin
    finished          = 1'b0;
    cycle             = 0;
    tick_abs          = 0;
    prescaler         = '0;
    divider           = DIVIDER_RESET;
    timer_running     = 1'b0;
    divider_stage     = 0;
    divider_next      = '0;
    high_edges        = 0;
    in_reset          = 1'b0;
    divider_read_fill = null;
    response_word     = 0;
    last_verdict      = '0;
    last_counter_value = '0;
    verd_waiting      = 1'b0;
    verd_held         = '0;
    rsp_waiting       = 1'b0;
    rsp_held          = '0;
    gen_on            = 1'b0;
    gen_prob          = 0;
    gen_rotation      = 1'b0;
    gen_length        = 64;
    gen_ports         = 16'hFFFF;
    rotation_index    = 0;
    verd_ready_prob   = 1000;
    verd_ready_period = 0;
    verd_credit       = 0;
    cfg_out_ready_prob = 1000;
    cfg_gap_prob      = 100;
    header_noise      = 1'b1;
    window_on         = 1'b0;
    win_cycles        = 0;
    win_offered       = 0;
    win_accepted      = 0;
    win_verdicts      = 0;
    win_ready_low     = 0;
    backlog_max       = 0;
    verdicts_total    = 0;
    accepted_total    = 0;
    same_cycle_ops    = 0;
    aged_reads        = 0;
    foreach (drop_spacing[i]) drop_spacing[i] = 0;
    foreach (last_drop_cycle[i]) last_drop_cycle[i] = -100;
    ready_low_run     = 0;
    first_ready_cycle = -1;
    first_accept_cycle = -1;
    release_cycle     = 0;
    ports_open_cycle  = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (level_count[i]) level_count[i] = 0;
    for (int k = 0; k < 4; k++) model[k] = new();
    model_zero(0);

    rst_n         = 1'b0;
    desc_valid    = 1'b0;
    desc_data     = '0;
    verd_ready    = 1'b0;
    cfg_in_valid  = 1'b0;
    cfg_in_data   = '0;
    cfg_in_last   = 1'b0;
    cfg_out_ready = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Tests joined by '+' run one after another in a single run
    ref_split(test_name, "+", tests);
    test_turn       = 0;
    watchdog_cycles = 0;
    foreach (tests[i]) begin
      case (tests[i])
        "workload":     watchdog_cycles += 80000;
        "saturation":   watchdog_cycles += 40000;
        "config":       watchdog_cycles += 120000;
        "counters":     watchdog_cycles += 80000;
        "backpressure": watchdog_cycles += 120000;
        "resets":       watchdog_cycles += 200000;
        "mbist":        watchdog_cycles += 200000;
        "defects":      watchdog_cycles += 60000;
        default:        fail($sformatf("unknown test %s", tests[i]));
      endcase
      if (turn_of(tests[i]) != i) fail($sformatf("test %s named twice", tests[i]));
    end

    ram_defects_parse();
    if (ram_defect_error != "") fail(ram_defect_error);
    if (ram_defects.size() != 0 && turn_of("defects") < 0) fail("defects stated for a run without the defects test");
    foreach (macro_expect[m]) macro_expect[m] = 16'd0;

    // Both resets from the start, rst_n released at a random phase.
    // Assertions stay off until rst_n rises: with random power-up state, a
    // register whose reset is low from time zero sees no falling edge and
    // keeps its random value until its first clock edge, and an assertion
    // sampled there fails inside the reset (the gate-level run of T20 with
    // seed 1: the MBIST collar's read-after-write check 13 ns after start).
    $assertoff;
    repeat (4) @(posedge clk);
    u_tap.trst_n = 1'b1;
    #(period_ns * $urandom_range(100, 900) / 1000.0);
    rst_n = 1'b1;
    $asserton;
    wait_ready_after_reset();
    wait_cycles(2);

    bench_started = 1'b1;
  end

  // One initial block a test, so that no generated function holds them all
  initial begin
    int turn;
    wait (bench_started);
    turn = turn_of("workload");
    if (turn >= 0) begin
      wait (test_turn == turn);
      run_workload();
      next_test();
    end
  end

  initial begin
    int turn;
    wait (bench_started);
    turn = turn_of("saturation");
    if (turn >= 0) begin
      wait (test_turn == turn);
      run_saturation();
      next_test();
    end
  end

  initial begin
    int turn;
    wait (bench_started);
    turn = turn_of("config");
    if (turn >= 0) begin
      wait (test_turn == turn);
      run_config();
      next_test();
    end
  end

  initial begin
    int turn;
    wait (bench_started);
    turn = turn_of("counters");
    if (turn >= 0) begin
      wait (test_turn == turn);
      run_counters();
      next_test();
    end
  end

  initial begin
    int turn;
    wait (bench_started);
    turn = turn_of("backpressure");
    if (turn >= 0) begin
      wait (test_turn == turn);
      run_backpressure();
      next_test();
    end
  end

  initial begin
    int turn;
    wait (bench_started);
    turn = turn_of("resets");
    if (turn >= 0) begin
      wait (test_turn == turn);
      run_resets();
      next_test();
    end
  end

  initial begin
    int turn;
    wait (bench_started);
    turn = turn_of("mbist");
    if (turn >= 0) begin
      wait (test_turn == turn);
      run_mbist();
      next_test();
    end
  end

  initial begin
    int turn;
    wait (bench_started);
    turn = turn_of("defects");
    if (turn >= 0) begin
      wait (test_turn == turn);
      run_defects();
      next_test();
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) fail("watchdog expired");
  end

endmodule
