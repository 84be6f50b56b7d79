// ============================================================================
// pol_part_tb.sv
// Self-checking partition testbench
// ============================================================================
module pol_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pol_pkg::*;
  import pol_ref_pkg::*;

  localparam int LATENCY_MAX   = 11;
  localparam int SWEEP_MAX     = 520;
  // bist_cmd is registered at the partition edge and op_ready comes from a
  // register, so op_ready may still rise in the first cycles of a hold.
  localparam int HOLD_MARGIN   = 3;
  localparam int STALL_LIMIT   = 200;
  localparam int OFFER_LIMIT   = 5000;
  localparam int RESULT_LIMIT  = 64;
  localparam int TICK_CYCLES   = 16;
  localparam int CASE_LINES    = 2048;
  localparam int FRAME_CYCLES  = 4;

  // bist_cmd fields
  localparam int CMD_OWN       = 2;
  localparam int CMD_BIST_EN   = 3;
  localparam int CMD_CLEAR     = 4;
  localparam int CMD_ACCESS    = 5;
  localparam int CMD_WRITE     = 6;
  localparam int CMD_PORT_B    = 7;

  localparam logic [1:0] PATTERN_SOLID   = 2'd0;
  localparam logic [1:0] PATTERN_WALK    = 2'd1;
  localparam logic [1:0] PATTERN_UNIQUE  = 2'd2;
  localparam logic [1:0] PATTERN_CHECKER = 2'd3;

  localparam logic [1:0] KIND_DATA    = 2'd1;
  localparam logic [1:0] KIND_ADDRESS = 2'd2;
  localparam logic [1:0] KIND_CELL    = 2'd3;

  // Flow bank 0, flow bank 1, subscriber and port/class macros
  localparam int    MACROS            = 4;
  localparam int    MACRO_WORDS [4]   = '{512, 512, 256, 64};
  localparam string MACRO_NAMES [4]   = '{"flow bank 0", "flow bank 1", "subscriber", "port/class"};
  localparam int    BIST_ADDRESSES    = 512;
  // A read is compared four cycles after it is given, and the result
  // register shows it one cycle later.
  localparam int    BIST_SETTLE       = 6;

  // ==========================================================================
  // Clock, reset and the partition
  // ==========================================================================

  real  period_ns;
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        op_valid   = 1'b0;
  logic        op_ready;
  logic [55:0] op_data    = '0;
  logic        verd_valid;
  logic        verd_ready = 1'b1;
  logic [39:0] verd_data;
  logic        rsp_valid;
  logic        rsp_ready  = 1'b1;
  logic [63:0] rsp_data;
  logic [15:0] tick_floor = '0;
  logic [31:0] bist_cmd   = '0;
  logic [63:0] bist_status;
  logic        bist_busy;
  logic [3:0]  scan_out;

  pol_part dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_data     (op_data),
    .verd_valid  (verd_valid),
    .verd_ready  (verd_ready),
    .verd_data   (verd_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .tick_floor  (tick_floor),
    .bist_cmd    (bist_cmd),
    .bist_status (bist_status),
    .bist_busy   (bist_busy),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [55:0] op;
    logic [63:0] stamp;
    logic        from_case;
    logic        case_aged;
    logic [63:0] case_result;
  } pending_t;

  typedef struct packed {
    logic [55:0] op;
    logic [63:0] expected;
    logic [31:0] idle;
    logic        is_read;
    logic        strict;
    logic        from_case;
    logic        case_aged;
    logic [63:0] case_result;
    logic [63:0] issue_cycle;
    logic [63:0] sequence_id;
  } result_t;

  pending_t    pending    [$];
  result_t     verd_queue [$];
  result_t     rsp_queue  [$];
  pol_ref_part ref_tables = new();

  string  test_name;
  longint cycle          = 0;
  longint max_cycles     = 0;
  longint now_tick       = 0;
  int     tick_phase     = 0;
  bit     tick_run       = 1'b0;
  bit     issue_enable   = 1'b1;
  bit     strict_reads   = 1'b0;
  bit     check_latency  = 1'b1;
  bit     backpressure   = 1'b0;
  bit     case_mode      = 1'b0;

  longint issued         = 0;
  longint delivered      = 0;
  longint sequence_next  = 0;
  longint offer_next     = 0;
  int     latency_max    = 0;
  int     in_flight_max  = 0;
  longint ready_cycle    = -100;
  longint flow_write_cycle = -100;
  int     hold_age       = 0;
  int     stall_age      = 0;
  int     offer_wait     = 0;
  int     result_wait    = 0;
  int     level_count [4];

  bit          verd_offered = 1'b0;
  bit          rsp_offered  = 1'b0;
  bit          verd_waiting = 1'b0;
  bit          rsp_waiting  = 1'b0;
  logic [39:0] verd_held;
  logic [63:0] rsp_held;

  bit     sweep_done     = 1'b0;
  bit     sweep_seen     = 1'b0;
  longint release_cycle  = 0;
  int     sweep_cycles   = 0;

  int     pressure_left  = 0;

  int     reset_cycles   = 0;
  longint busy_fall_cycle = 0;
  bit     first_ready    = 1'b0;
  int     ready_gap      = 0;
  bit     bist_quiet     = 1'b1;

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (run %s, cycle %0d, tick %0d)", reason, test_name, cycle, now_tick);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic string describe(input logic [55:0] op);
    case (op[55:54])
      OP_DESCRIPTOR:
        return $sformatf("descriptor stamp %0d flow %h port %0d class %0d length %0d",
                         op[53:38], op[37:26], op[25:24], op[23:21], op[20:5]);
      OP_TABLE_WRITE:
        return $sformatf("write stamp %0d table %0d index %0d share %0d weight %0d subscriber %0d",
                         op[53:38], op[37:36], op[35:26], op[25:12], op[11:8], op[7:0]);
      default:
        return $sformatf("read stamp %0d table %0d index %0d", op[53:38], op[37:36], op[35:26]);
    endcase
  endfunction

  // ==========================================================================
  // Issue and scoreboard
  // ==========================================================================

  function automatic void issue_op();
    pending_t   entry;
    result_t    result;
    logic [1:0] kind;

    entry  = pending.pop_front();
    kind   = entry.op[55:54];
    result = '0;
    result.op          = entry.op;
    result.issue_cycle = 64'(cycle);
    result.sequence_id = 64'(sequence_next);
    result.from_case   = entry.from_case;
    result.case_aged   = entry.case_aged;
    result.case_result = entry.case_result;
    sequence_next++;
    issued++;

    // own floor rule
    if (ref_elapsed(entry.op[53:38], tick_floor) >= 32768)
      fail($sformatf("bench drove tick_floor %0d later than stamp %0d", tick_floor, entry.op[53:38]));

    case (kind)
      OP_DESCRIPTOR: begin
        result.expected = 64'(ref_tables.judge(entry.op[37:26], entry.op[25:24], entry.op[23:21],
                                               entry.op[20:5], longint'(entry.stamp)));
        level_count[result.expected[14:13]]++;
        verd_queue.push_back(result);
      end
      OP_TABLE_WRITE: begin
        ref_tables.write(entry.op[37:36], entry.op[35:26], entry.op[25:12], entry.op[11:8],
                         entry.op[7:0], longint'(entry.stamp));
        if (entry.op[37:36] == TABLE_FLOW) flow_write_cycle = cycle;
        rsp_queue.push_back(result);
      end
      default: begin
        result.is_read  = 1'b1;
        result.strict   = strict_reads;
        result.expected = ref_tables.read(entry.op[37:36], entry.op[35:26]);
        result.idle     = ref_tables.span(longint'(entry.stamp),
                                          ref_tables.read_last(entry.op[37:36], entry.op[35:26]));
        rsp_queue.push_back(result);
      end
    endcase
  endfunction

  function automatic void offer(input result_t result);
    int latency;
    if (result.sequence_id != 64'(offer_next))
      fail($sformatf("result of operation %0d offered before that of operation %0d (%s)",
                     result.sequence_id, offer_next, describe(result.op)));
    offer_next++;
    latency = int'(64'(cycle) - result.issue_cycle);
    if (latency > latency_max) latency_max = latency;
    if (check_latency && latency > LATENCY_MAX)
      fail($sformatf("latency %0d cycles for %s", latency, describe(result.op)));
  endfunction

  function automatic void check_verdict(input result_t result, input logic [39:0] seen);
    delivered++;
    if (seen != result.expected[39:0])
      fail($sformatf("verdict %h, expected %h, for %s", seen, result.expected[39:0],
                     describe(result.op)));
    if (result.from_case && seen != result.case_result[39:0])
      fail($sformatf("verdict %h, case file expects %h, for %s", seen, result.case_result[39:0],
                     describe(result.op)));
  endfunction

  function automatic logic case_read_ok(input result_t result, input logic [63:0] seen);
    if (seen == result.case_result) return 1'b1;
    return result.case_aged && seen[63:22] == {result.case_result[63:56], seen[55:40],
                                               result.case_result[39:22]} &&
           seen[21:0] == 22'd0 && ref_elapsed(result.op[53:38], seen[55:40]) < 32768;
  endfunction

  function automatic void check_response(input result_t result, input logic [63:0] seen);
    logic ok;
    delivered++;
    if (!result.is_read)
      ok = seen == 64'd0;
    else if (result.strict)
      ok = seen == result.expected;
    else
      ok = ref_read_ok(result.expected, result.idle, seen, result.op[53:38]);
    if (!ok && result.is_read)
      fail($sformatf("response %h, expected %h after %0d idle ticks, for %s", seen,
                     result.expected, result.idle, describe(result.op)));
    if (!ok)
      fail($sformatf("response %h, expected 0, for %s", seen, describe(result.op)));
    if (result.from_case && !case_read_ok(result, seen))
      fail($sformatf("response %h, case file expects %h, for %s", seen, result.case_result,
                     describe(result.op)));
  endfunction

  // ==========================================================================
  // Cycle monitor and drivers
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (max_cycles != 0 && cycle > max_cycles) fail("watchdog");

    if (!rst_n) begin
      if (verd_valid || rsp_valid) fail("result offered in reset");
      if (op_ready) fail("op_ready in reset");
      reset_cycles++;
      if (reset_cycles > 1 && bist_status != '0) fail($sformatf("bist_status %h in reset", bist_status));
      verd_offered = 1'b0;
      rsp_offered  = 1'b0;
      verd_waiting = 1'b0;
      rsp_waiting  = 1'b0;
      hold_age     = 0;
      offer_wait   = 0;
      result_wait  = 0;
      sweep_done   = 1'b0;
      sweep_seen   = 1'b0;
      first_ready  = 1'b0;
      op_valid     <= 1'b0;
      tick_floor   <= now_tick[15:0];
    end else begin
      reset_cycles = 0;
      if (bist_quiet && bist_status != '0)
        fail($sformatf("bist_status %h after reset with no MBIST access", bist_status));

      // zero sweep after reset, busy from the first cycle
      if (!sweep_done) begin
        if (!bist_busy && !sweep_seen) fail("bist_busy low at the start of the zero sweep after reset");
        sweep_seen = 1'b1;
        if (!bist_busy) begin
          sweep_done      = 1'b1;
          sweep_cycles    = int'(cycle - release_cycle);
          busy_fall_cycle = cycle;
        end else if (cycle - release_cycle > 64'(SWEEP_MAX + 4)) begin
          fail("zero sweep after reset longer than 520 cycles");
        end
      end

      // operation port
      hold_age = bist_cmd[BIST_HOLD_BIT] ? hold_age + 1 : 0;
      if (op_ready) begin
        if (cycle - ready_cycle < 4)
          fail($sformatf("op_ready %0d cycles after the previous one", cycle - ready_cycle));
        if (hold_age > HOLD_MARGIN) fail("op_ready during hold");
        if (cycle - flow_write_cycle <= 4)
          fail($sformatf("op_ready %0d cycles after a flow-table write", cycle - flow_write_cycle));
        if (!sweep_done) fail("op_ready during the zero sweep");
        if (!first_ready) begin
          first_ready = 1'b1;
          ready_gap   = int'(cycle - busy_fall_cycle);
          if (ready_gap > FRAME_CYCLES)
            fail($sformatf("first op_ready %0d cycles after bist_busy fell at the end of the sweep", ready_gap));
        end
        ready_cycle = cycle;
      end
      if (op_valid && op_ready) begin
        if (stall_age > STALL_LIMIT)
          fail($sformatf("operation taken after %0d cycles with both outputs stalled", stall_age));
        issue_op();
      end
      if (issued - delivered > longint'(in_flight_max)) in_flight_max = int'(issued - delivered);

      // results
      if (verd_waiting && (!verd_valid || verd_data != verd_held))
        fail("verdict withdrawn or changed while verd_ready was low");
      if (rsp_waiting && (!rsp_valid || rsp_data != rsp_held))
        fail("response withdrawn or changed while rsp_ready was low");
      if (verd_valid && verd_queue.size() == 0) fail($sformatf("verdict %h without a descriptor", verd_data));
      if (rsp_valid && rsp_queue.size() == 0) fail($sformatf("response %h without a table operation", rsp_data));

      if (verd_valid && !verd_offered && rsp_valid && !rsp_offered &&
          rsp_queue[0].sequence_id < verd_queue[0].sequence_id) begin
        offer(rsp_queue[0]);
        rsp_offered = 1'b1;
      end
      if (verd_valid && !verd_offered) begin
        offer(verd_queue[0]);
        verd_offered = 1'b1;
      end
      if (rsp_valid && !rsp_offered) begin
        offer(rsp_queue[0]);
        rsp_offered = 1'b1;
      end
      if (verd_valid && verd_ready) begin
        check_verdict(verd_queue.pop_front(), verd_data);
        verd_offered = 1'b0;
      end
      if (rsp_valid && rsp_ready) begin
        check_response(rsp_queue.pop_front(), rsp_data);
        rsp_offered = 1'b0;
      end
      verd_waiting = verd_valid && !verd_ready;
      rsp_waiting  = rsp_valid && !rsp_ready;
      verd_held    = verd_data;
      rsp_held     = rsp_data;

      // watchdogs
      offer_wait = (op_valid && !op_ready && hold_age == 0) ? offer_wait + 1 : 0;
      if (offer_wait > OFFER_LIMIT) fail("operation offered and never taken");
      result_wait = ((verd_queue.size() + rsp_queue.size()) != 0 && !verd_valid && !rsp_valid)
                  ? result_wait + 1 : 0;
      if (result_wait > RESULT_LIMIT) fail("result lost");
      stall_age = (!verd_ready && !rsp_ready) ? stall_age + 1 : 0;

      // next operation, never withdrawn once offered
      if (!(op_valid && !op_ready)) begin
        if (pending.size() != 0 && issue_enable) begin
          op_valid <= 1'b1;
          op_data  <= pending[0].op;
        end else begin
          op_valid <= 1'b0;
        end
      end
    end

    // tick and floor
    if (tick_run) begin
      tick_phase++;
      if (tick_phase >= TICK_CYCLES) begin
        tick_phase = 0;
        now_tick++;
      end
    end
    if (rst_n)
      tick_floor <= (pending.size() != 0) ? pending[0].stamp[15:0] : now_tick[15:0];

    // output stalls
    if (backpressure) begin
      if (pressure_left == 0) begin
        int pick;
        pick = $urandom_range(0, 99);
        if (pick < 55) begin
          verd_ready <= 1'b1;  rsp_ready <= 1'b1;  pressure_left = $urandom_range(1, 20);
        end else if (pick < 72) begin
          verd_ready <= 1'b0;  rsp_ready <= 1'b1;  pressure_left = $urandom_range(1, 40);
        end else if (pick < 89) begin
          verd_ready <= 1'b1;  rsp_ready <= 1'b0;  pressure_left = $urandom_range(1, 40);
        end else if (pick < 97) begin
          verd_ready <= 1'b0;  rsp_ready <= 1'b0;  pressure_left = $urandom_range(1, 30);
        end else begin
          verd_ready <= 1'b0;  rsp_ready <= 1'b0;  pressure_left = $urandom_range(250, 400);
        end
      end else begin
        pressure_left--;
      end
    end else begin
      verd_ready <= 1'b1;
      rsp_ready  <= 1'b1;
    end
  end

  // ==========================================================================
  // Stimulus, all acting at the falling edge
  // ==========================================================================

  function automatic void push(input logic [55:0] op);
    pending_t entry;
    entry       = '0;
    entry.op    = op;
    entry.stamp = 64'(now_tick);
    pending.push_back(entry);
  endfunction

  function automatic void push_desc(input logic [11:0] flow_id, input logic [1:0] port,
                                    input logic [2:0] class_id, input logic [15:0] length);
    push(ref_op_descriptor(now_tick[15:0], flow_id, port, class_id, length));
  endfunction

  function automatic void push_write(input logic [1:0] table_id, input logic [9:0] index,
                                     input logic [13:0] share, input logic [3:0] weight,
                                     input logic [7:0] subscriber);
    push(ref_op_table(OP_TABLE_WRITE, now_tick[15:0], table_id, index, share, weight, subscriber));
  endfunction

  function automatic void push_read(input logic [1:0] table_id, input logic [9:0] index);
    push(ref_op_table(OP_TABLE_READ, now_tick[15:0], table_id, index, 14'd0, 4'd0, 8'd0));
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_room(input int depth);
    while (pending.size() >= depth) @(negedge clk);
  endtask

  // Case files stop the tick between their waits, so that operations with
  // one stamp keep it however long they queue.
  task automatic wait_ticks(input longint ticks);
    longint target;
    target = now_tick + ticks;
    if (case_mode) tick_run = 1'b1;
    while (now_tick < target) @(negedge clk);
    if (case_mode) tick_run = 1'b0;
  endtask

  // Every result delivered and the partition idle
  task automatic drain();
    int waited;
    waited = 0;
    while (pending.size() != 0 || verd_queue.size() != 0 || rsp_queue.size() != 0 || bist_busy) begin
      @(negedge clk);
      waited++;
      if (waited > 200_000) fail("drain did not finish");
    end
  endtask

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    tick_run = 1'b0;
    pending.delete();
    verd_queue.delete();
    rsp_queue.delete();
    offer_next    = sequence_next;
    delivered     = issued;
    now_tick      = 0;
    tick_phase    = 0;
    ref_tables.clear(0);
    bist_quiet    = 1'b1;
    cycles(length);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // Judge nothing until the sweep after reset has ended
  task automatic wait_sweep();
    while (!sweep_done) @(negedge clk);
    tick_run = 1'b1;
  endtask

  // Hold, one pulse on the sweep bit, and release once the sweep ends
  task automatic zero_sweep();
    drain();
    bist_cmd[BIST_HOLD_BIT] = 1'b1;
    cycles(16);
    sweep_pulse(1'b0);
    bist_cmd[BIST_HOLD_BIT] = 1'b0;
  endtask

  // The pulse is at the port in cycle x, and bist_busy must be high in x+2
  task automatic sweep_pulse(input bit release_hold);
    int waited;
    if (bist_busy) fail("bist_busy high before the sweep pulse");
    bist_cmd[BIST_ZERO_SWEEP_BIT] = 1'b1;
    if (release_hold) bist_cmd[BIST_HOLD_BIT] = 1'b0;
    cycles(1);
    bist_cmd[BIST_ZERO_SWEEP_BIT] = 1'b0;
    cycles(1);
    if (!bist_busy) fail("bist_busy still low two cycles after the sweep pulse");
    waited = 2;
    while (bist_busy) begin
      cycles(1);
      if (++waited > SWEEP_MAX + 4) fail("zero sweep longer than 520 cycles");
    end
    $display("NOTE zero_sweep_cycles %0d", waited);
    ref_tables.clear(now_tick);
  endtask

  // ==========================================================================
  // MBIST commands and the expected macro results
  // ==========================================================================

  typedef struct packed {
    logic [1:0] pattern;
    logic       value;
    logic [5:0] index;
  } background_t;

  logic [31:0] bist_base = '0;
  bit          read_history  [2];
  background_t bist_written  [BIST_ADDRESSES];
  // Cleared here because gate-level runs start every variable at random
  bit          bist_known    [BIST_ADDRESSES] = '{default: 1'b0};
  logic [15:0] bist_expected [MACROS]         = '{default: '0};

  function automatic background_t background(input logic [1:0] pattern, input logic value,
                                             input int index);
    background_t result;
    result.pattern = pattern;
    result.value   = value;
    result.index   = 6'(index);
    return result;
  endfunction

  function automatic logic [63:0] background_word(input background_t data);
    logic [63:0] word;
    for (int i = 0; i < 64; i++)
      word[i] = ((data.pattern == PATTERN_WALK || data.pattern == PATTERN_UNIQUE) && i == int'(data.index))
              ^ (data.pattern == PATTERN_CHECKER && i % 2 == 0)
              ^ data.value;
    return word;
  endfunction

  function automatic logic [15:0] macro_result(input logic [1:0] kind, input int location);
    return {1'b1, kind, 1'b0, 3'b000, 9'(location)};
  endfunction

  // Result kept for a read that mismatches
  function automatic logic [15:0] failure(input background_t read, input logic [63:0] mismatch,
                                          input int address);
    int lowest;
    case (read.pattern)
      PATTERN_SOLID: begin
        lowest = 0;
        for (int i = 63; i >= 0; i--) if (mismatch[i]) lowest = i;
        return macro_result(KIND_DATA, lowest);
      end
      PATTERN_WALK:
        return macro_result(KIND_DATA, int'(read.index));
      PATTERN_UNIQUE:
        return (read.index == 6'd9) ? macro_result(KIND_CELL, 0)
                                    : macro_result(KIND_ADDRESS, int'(read.index));
      default:
        return macro_result(KIND_CELL, address);
    endcase
  endfunction

  function automatic logic [31:0] access_word(input bit write, input background_t data,
                                              input int address);
    logic [31:0] command;
    command             = '0;
    command[CMD_ACCESS] = 1'b1;
    command[CMD_WRITE]  = write;
    command[9:8]        = data.pattern;
    command[10]         = data.value;
    command[16:11]      = data.index;
    command[25:17]      = 9'(address);
    return command;
  endfunction

  // One command for one cycle, then the base command again
  task automatic bist_issue(input logic [31:0] command);
    bist_cmd        = bist_base | command;
    read_history[1] = read_history[0];
    read_history[0] = command[CMD_ACCESS] && !command[CMD_WRITE];
    if (command[CMD_ACCESS]) bist_quiet = 1'b0;
    @(negedge clk);
    bist_cmd = bist_base;
  endtask

  task automatic bist_idle(input int count);
    repeat (count) bist_issue('0);
  endtask

  // A write never follows a read by exactly two cycles
  task automatic bist_write(input background_t data, input int address, input bit port_b = 1'b0);
    logic [31:0] command;
    while (read_history[1]) bist_idle(1);
    command             = access_word(1'b1, data, address);
    command[CMD_PORT_B] = port_b;
    bist_issue(command);
    if (!port_b) begin
      bist_written[address] = data;
      bist_known[address]   = 1'b1;
    end
  endtask

  task automatic bist_read(input background_t data, input int address);
    logic [63:0] mismatch;
    if (!bist_known[address]) fail($sformatf("bench reads MBIST address %0d before writing it", address));
    mismatch = background_word(bist_written[address]) ^ background_word(data);
    for (int m = 0; m < MACROS; m++)
      if (address < MACRO_WORDS[m] && mismatch != '0 && !bist_expected[m][15])
        bist_expected[m] = failure(data, mismatch, address);
    bist_issue(access_word(1'b0, data, address));
  endtask

  task automatic bist_check(input string step);
    bist_idle(BIST_SETTLE);
    for (int m = 0; m < MACROS; m++)
      if (bist_status[16*m +: 16] != bist_expected[m])
        fail($sformatf("%s: %s result %h, expected %h", step, MACRO_NAMES[m],
                       bist_status[16*m +: 16], bist_expected[m]));
  endtask

  // Every macro that holds the address reports the same result
  task automatic bist_expect(input string step, input int address, input logic [15:0] result);
    for (int m = 0; m < MACROS; m++)
      if (bist_expected[m] != ((address < MACRO_WORDS[m]) ? result : 16'd0))
        fail($sformatf("%s: bench expects %h from %s, the datasheet gives %h", step,
                       bist_expected[m], MACRO_NAMES[m], result));
    bist_check(step);
  endtask

  task automatic bist_clear();
    bist_idle(BIST_SETTLE);
    bist_issue(32'd1 << CMD_CLEAR);
    foreach (bist_expected[m]) bist_expected[m] = '0;
    bist_check("clear");
  endtask

  // Hold with nothing in flight, then select the functional or the BIST pins
  task automatic bist_enter(input int select);
    drain();
    bist_base = 32'd1 << BIST_HOLD_BIT;
    bist_cmd  = bist_base;
    cycles(8);
    bist_base[select] = 1'b1;
    read_history = '{1'b0, 1'b0};
    bist_idle(2);
  endtask

  task automatic bist_leave();
    bist_idle(BIST_SETTLE);
    bist_base = 32'd1 << BIST_HOLD_BIT;
    bist_idle(4);
  endtask

  task automatic bist_forget();
    bist_base    = '0;
    bist_cmd     = '0;
    read_history = '{1'b0, 1'b0};
    foreach (bist_known[a]) bist_known[a] = 1'b0;
    foreach (bist_expected[m]) bist_expected[m] = '0;
  endtask

  // Words one macro depth apart always differ, so a macro that takes part
  // beyond its depth overwrites a word that is read back later.
  function automatic background_t mixed_background(input int address, input int round);
    int block;
    int index;
    block = address / 64;
    index = (address * 5 + block * 3 + round * 7) % 64;
    case ((address + block + round) % 8)
      0:       return background(PATTERN_SOLID,   1'b0, index);
      1:       return background(PATTERN_SOLID,   1'b1, index);
      2:       return background(PATTERN_WALK,    1'b0, index);
      3:       return background(PATTERN_WALK,    1'b1, index);
      4:       return background(PATTERN_UNIQUE,  1'b0, index);
      5:       return background(PATTERN_UNIQUE,  1'b1, index);
      6:       return background(PATTERN_CHECKER, 1'b0, index);
      default: return background(PATTERN_CHECKER, 1'b1, index);
    endcase
  endfunction

  task automatic bist_round(input int round, input bit down);
    int address;
    for (int i = 0; i < BIST_ADDRESSES; i++) begin
      address = down ? BIST_ADDRESSES - 1 - i : i;
      bist_write(mixed_background(address, round), address);
    end
    for (int i = 0; i < BIST_ADDRESSES; i++) begin
      address = (i * 37 + round) % BIST_ADDRESSES;
      bist_read(bist_written[address], address);
    end
    bist_check($sformatf("matching reads, round %0d", round));
  endtask

  task automatic bist_march();
    background_t zero;
    background_t one;
    zero = background(PATTERN_CHECKER, 1'b0, 0);
    one  = background(PATTERN_CHECKER, 1'b1, 0);
    for (int a = 0; a < BIST_ADDRESSES; a++) bist_write(zero, a);
    for (int a = 0; a < BIST_ADDRESSES; a++) begin bist_read(zero, a); bist_write(one, a);  end
    for (int a = 0; a < BIST_ADDRESSES; a++) begin bist_read(one, a);  bist_write(zero, a); end
    for (int a = BIST_ADDRESSES - 1; a >= 0; a--) begin bist_read(zero, a); bist_write(one, a);  end
    for (int a = BIST_ADDRESSES - 1; a >= 0; a--) begin bist_read(one, a);  bist_write(zero, a); end
    for (int a = 0; a < BIST_ADDRESSES; a++) bist_read(zero, a);
    bist_check("March C-");
  endtask

  task automatic bist_mismatch(input string step, input background_t written, input background_t read,
                               input int address, input logic [1:0] kind, input int location);
    bist_clear();
    bist_write(written, address);
    bist_read(read, address);
    bist_expect(step, address, macro_result(kind, location));
  endtask

  task automatic bist_failures();
    // one mismatch after each clear
    bist_mismatch("solid 0 read as 1", background(PATTERN_SOLID, 1'b0, 0),
                  background(PATTERN_SOLID, 1'b1, 0), 10, KIND_DATA, 0);
    bist_mismatch("walking 5 read as 7", background(PATTERN_WALK, 1'b0, 5),
                  background(PATTERN_WALK, 1'b0, 7), 11, KIND_DATA, 7);
    bist_mismatch("unique 3 read as 4", background(PATTERN_UNIQUE, 1'b0, 3),
                  background(PATTERN_UNIQUE, 1'b0, 4), 12, KIND_ADDRESS, 4);
    bist_mismatch("unique 3 read as 9", background(PATTERN_UNIQUE, 1'b0, 3),
                  background(PATTERN_UNIQUE, 1'b0, 9), 13, KIND_CELL, 0);
    bist_mismatch("checkerboard read inverted", background(PATTERN_CHECKER, 1'b0, 0),
                  background(PATTERN_CHECKER, 1'b1, 0), 37, KIND_CELL, 37);
    bist_mismatch("walking 22 read as solid 0", background(PATTERN_WALK, 1'b0, 22),
                  background(PATTERN_SOLID, 1'b0, 0), 14, KIND_DATA, 22);
    bist_mismatch("inverted walking 63 read as solid 1", background(PATTERN_WALK, 1'b1, 63),
                  background(PATTERN_SOLID, 1'b1, 0), 15, KIND_DATA, 63);
    bist_mismatch("walking 1 read as solid 0", background(PATTERN_WALK, 1'b0, 1),
                  background(PATTERN_SOLID, 1'b0, 0), 16, KIND_DATA, 1);
    bist_mismatch("inverted walking 42 read as solid 1", background(PATTERN_WALK, 1'b1, 42),
                  background(PATTERN_SOLID, 1'b1, 0), 17, KIND_DATA, 42);
    bist_mismatch("checkerboard read as solid 1", background(PATTERN_CHECKER, 1'b0, 0),
                  background(PATTERN_SOLID, 1'b1, 0), 18, KIND_DATA, 1);

    // beyond the port/class and the subscriber macro
    bist_mismatch("solid at address 100", background(PATTERN_SOLID, 1'b0, 0),
                  background(PATTERN_SOLID, 1'b1, 0), 100, KIND_DATA, 0);
    bist_mismatch("unique at address 64", background(PATTERN_UNIQUE, 1'b1, 3),
                  background(PATTERN_UNIQUE, 1'b1, 5), 64, KIND_ADDRESS, 5);
    bist_mismatch("checkerboard at address 300", background(PATTERN_CHECKER, 1'b0, 0),
                  background(PATTERN_CHECKER, 1'b1, 0), 300, KIND_CELL, 300);
    bist_mismatch("checkerboard at address 511", background(PATTERN_CHECKER, 1'b1, 0),
                  background(PATTERN_CHECKER, 1'b0, 0), 511, KIND_CELL, 511);

    // only the first mismatch after a clear is kept
    bist_clear();
    bist_write(background(PATTERN_WALK, 1'b0, 5), 20);
    bist_write(background(PATTERN_CHECKER, 1'b0, 0), 21);
    bist_read(background(PATTERN_WALK, 1'b0, 7), 20);
    bist_read(background(PATTERN_CHECKER, 1'b1, 0), 21);
    bist_expect("two mismatches in a row", 20, macro_result(KIND_DATA, 7));
    bist_read(background(PATTERN_UNIQUE, 1'b0, 4), 21);
    bist_read(background(PATTERN_WALK, 1'b0, 5), 20);
    bist_expect("a later mismatch and a match", 20, macro_result(KIND_DATA, 7));
    bist_clear();
    bist_read(background(PATTERN_CHECKER, 1'b1, 0), 21);
    bist_expect("mismatch after a clear", 21, macro_result(KIND_CELL, 21));
    bist_clear();

    // a port B write leaves the single-port macros alone
    bist_write(background(PATTERN_SOLID, 1'b0, 0), 22);
    bist_write(background(PATTERN_SOLID, 1'b1, 0), 22, 1'b1);
    bist_read(background(PATTERN_SOLID, 1'b0, 0), 22);
    bist_check("port B write");
  endtask

  // Reads still in the macros when the reset comes leave no result behind
  task automatic bist_reset_during_reads();
    bist_write(background(PATTERN_SOLID, 1'b1, 0), 300);
    bist_write(background(PATTERN_SOLID, 1'b1, 0), 5);
    repeat (4) begin
      bist_read(background(PATTERN_SOLID, 1'b1, 0), 300);
      bist_read(background(PATTERN_SOLID, 1'b1, 0), 5);
    end
    bist_forget();
    apply_reset(3);
    wait_sweep();
  endtask

  // ==========================================================================
  // Random traffic on a small set of entries
  // ==========================================================================

  logic [9:0] flow_set       [8] = '{10'h010, 10'h011, 10'h212, 10'h213, 10'h3ff, 10'h200, 10'h1ff, 10'h014};
  logic [7:0] subscriber_set [5] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd200};
  logic [2:0] class_set      [3] = '{3'd0, 3'd5, 3'd7};

  function automatic logic [13:0] random_share();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 4)  return 14'd0;
    if (pick < 35) return 14'($urandom_range(1, 8));
    if (pick < 85) return 14'($urandom_range(9, 64));
    return 14'h3fff;
  endfunction

  function automatic logic [15:0] random_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 5)  return 16'd0;
    if (pick < 85) return 16'($urandom_range(64, 1518));
    if (pick < 95) return 16'($urandom_range(1519, 9600));
    return 16'hffff;
  endfunction

  function automatic void push_random_write();
    logic [1:0] table_id;
    logic [9:0] index;
    table_id = 2'($urandom_range(0, 2));
    case (table_id)
      TABLE_FLOW:       index = flow_set[$urandom_range(0, 7)];
      TABLE_SUBSCRIBER: index = 10'(subscriber_set[$urandom_range(0, 4)]);
      default:          index = {5'd0, 2'($urandom_range(0, 3)), class_set[$urandom_range(0, 2)]};
    endcase
    push_write(table_id, index, random_share(), 4'($urandom_range(0, 15)),
               subscriber_set[$urandom_range(0, 4)]);
  endfunction

  function automatic void push_random_read();
    logic [1:0] table_id;
    logic [9:0] index;
    table_id = 2'($urandom_range(0, 2));
    case (table_id)
      TABLE_FLOW:       index = flow_set[$urandom_range(0, 7)];
      TABLE_SUBSCRIBER: index = 10'(subscriber_set[$urandom_range(0, 4)]);
      default:          index = {5'd0, 2'($urandom_range(0, 3)), class_set[$urandom_range(0, 2)]};
    endcase
    push_read(table_id, index);
  endfunction

  function automatic void push_random_desc();
    push_desc({2'($urandom_range(0, 3)), flow_set[$urandom_range(0, 7)]}, 2'($urandom_range(0, 3)),
              class_set[$urandom_range(0, 2)], random_length());
  endfunction

  task automatic configure_set();
    foreach (flow_set[i]) begin
      wait_room(2);
      push_write(TABLE_FLOW, flow_set[i], random_share(), 4'($urandom_range(0, 15)),
                 subscriber_set[$urandom_range(0, 4)]);
    end
    foreach (subscriber_set[i]) begin
      wait_room(2);
      push_write(TABLE_SUBSCRIBER, 10'(subscriber_set[i]), random_share(), 4'($urandom_range(0, 15)), 8'd0);
    end
    for (int port = 0; port < 4; port++) begin
      foreach (class_set[i]) begin
        wait_room(2);
        push_write(TABLE_PORTCLASS, {5'd0, 2'(port), class_set[i]}, random_share(),
                   4'($urandom_range(0, 15)), 8'd0);
      end
    end
  endtask

  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int pick;
      wait_room(2);
      pick = $urandom_range(0, 99);
      if (pick < 70)      push_random_desc();
      else if (pick < 85) push_random_write();
      else                push_random_read();
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_random();
    configure_set();
    random_traffic(30_000);
    drain();
    foreach (level_count[level])
      if (level_count[level] == 0) fail($sformatf("no verdict at level %0d", level));
    $display("NOTE levels pass %0d flow %0d subscriber %0d portclass %0d",
             level_count[0], level_count[1], level_count[2], level_count[3]);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_same_entry();
    logic [9:0] flow_index;
    logic [4:0] portclass_index;
    flow_index      = 10'h055;
    portclass_index = {2'd2, 3'd3};
    push_write(TABLE_FLOW, flow_index, 14'd24, 4'd3, 8'd7);
    push_write(TABLE_SUBSCRIBER, 10'd7, 14'd40, 4'd4, 8'd0);
    push_write(TABLE_PORTCLASS, 10'(portclass_index), 14'd60, 4'd5, 8'd0);
    for (int i = 0; i < 5000; i++) begin
      int pick;
      wait_room(2);
      pick = $urandom_range(0, 99);
      if (pick < 75) begin
        push_desc({2'($urandom_range(0, 3)), flow_index}, 2'd2, 3'd3, random_length());
      end else if (pick < 80) begin
        push_write(TABLE_FLOW, flow_index, random_share(), 4'($urandom_range(0, 15)),
                   ($urandom_range(0, 3) == 0) ? 8'd8 : 8'd7);
      end else if (pick < 85) begin
        push_write(TABLE_SUBSCRIBER, 10'd7, random_share(), 4'($urandom_range(0, 15)), 8'd0);
      end else if (pick < 90) begin
        push_write(TABLE_PORTCLASS, 10'(portclass_index), random_share(), 4'($urandom_range(0, 15)), 8'd0);
      end else begin
        case ($urandom_range(0, 2))
          0:       push_read(TABLE_FLOW, flow_index);
          1:       push_read(TABLE_SUBSCRIBER, 10'd7);
          default: push_read(TABLE_PORTCLASS, 10'(portclass_index));
        endcase
      end
    end
    drain();
  endtask

  // A write moves flow 7 between subscribers, then four descriptors follow
  task automatic run_flow_write();
    logic [7:0] from_subscriber;
    logic [7:0] to_subscriber;
    push_write(TABLE_PORTCLASS, {5'd0, 2'd1, 3'd2}, 14'h3fff, 4'd2, 8'd0);
    for (int round = 0; round < 60; round++) begin
      from_subscriber = (round % 2 == 0) ? 8'd3 : 8'd9;
      to_subscriber   = (round % 2 == 0) ? 8'd9 : 8'd3;
      drain();
      push_write(TABLE_SUBSCRIBER, 10'(from_subscriber), ($urandom_range(0, 1) != 0) ? 14'd0 : 14'd2,
                 4'd2, 8'd0);
      push_write(TABLE_SUBSCRIBER, 10'(to_subscriber), 14'($urandom_range(1, 20)), 4'd2, 8'd0);
      push_write(TABLE_FLOW, 10'd7, 14'h3fff, 4'd2, from_subscriber);
      push_desc(12'h007, 2'd1, 3'd2, 16'd200);
      drain();
      push_write(TABLE_FLOW, 10'd7, 14'h3fff, 4'($urandom_range(0, 15)), to_subscriber);
      for (int frame = 0; frame < 4; frame++)
        push_desc({2'(frame), 10'd7}, 2'd1, 3'd2, 16'($urandom_range(0, 1500)));
      push_read(TABLE_SUBSCRIBER, 10'(to_subscriber));
      push_read(TABLE_SUBSCRIBER, 10'(from_subscriber));
      push_read(TABLE_FLOW, 10'd7);
      // every descriptor after the write charges the new subscriber
      while (verd_queue.size() != 0 || pending.size() != 0) begin
        if (verd_valid && verd_ready && verd_data[39:32] != to_subscriber)
          fail($sformatf("verdict %h names subscriber %0d after the move to %0d",
                         verd_data, verd_data[39:32], to_subscriber));
        @(negedge clk);
      end
    end
    drain();

    // table operations and descriptors of flow 7 in consecutive frames
    for (int round = 0; round < 40; round++) begin
      to_subscriber = 8'(30 + round % 4);
      push_write(TABLE_SUBSCRIBER, 10'(to_subscriber), 14'($urandom_range(1, 30)), 4'($urandom_range(0, 11)), 8'd0);
      push_write(TABLE_FLOW, 10'd7, 14'($urandom_range(1, 40)), 4'($urandom_range(0, 11)), to_subscriber);
      push_read(TABLE_SUBSCRIBER, 10'(to_subscriber));
      push_desc(12'h007, 2'd1, 3'd2, random_length());
      push_read(TABLE_FLOW, 10'd7);
      push_desc(12'h407, 2'd1, 3'd2, random_length());
      push_read(TABLE_SUBSCRIBER, 10'(to_subscriber));
      push_desc(12'h807, 2'd1, 3'd2, random_length());
      push_write(TABLE_PORTCLASS, {5'd0, 2'd1, 3'd2}, 14'($urandom_range(1, 60)), 4'($urandom_range(0, 11)), 8'd0);
      push_desc(12'hc07, 2'd1, 3'd2, random_length());
      push_read(TABLE_PORTCLASS, {5'd0, 2'd1, 3'd2});
      push_write(TABLE_SUBSCRIBER, 10'(to_subscriber), 14'($urandom_range(1, 30)), 4'($urandom_range(0, 11)), 8'd0);
      push_desc(12'h007, 2'd1, 3'd2, random_length());
      push_read(TABLE_FLOW, 10'd7);
      push_read(TABLE_SUBSCRIBER, 10'(to_subscriber));
      wait_room(1);
    end
    drain();
  endtask

  // Operations held with old stamps while the tick runs on
  task automatic run_tick_floor();
    logic [9:0] flows [4] = '{10'h020, 10'h021, 10'h220, 10'h3f0};
    for (int round = 0; round < 2; round++) begin
      drain();
      foreach (flows[i]) begin
        wait_room(2);
        push_write(TABLE_FLOW, flows[i], 14'd40, 4'(round + 2 + i % 2), 8'(20 + i));
        wait_room(2);
        push_write(TABLE_SUBSCRIBER, 10'(20 + i), 14'd60, 4'(round + 2), 8'd0);
      end
      push_write(TABLE_PORTCLASS, {5'd0, 2'd3, 3'd6}, 14'd200, 4'(3 - round), 8'd0);
      foreach (flows[i]) begin
        repeat (4) begin
          wait_room(2);
          push_desc({2'd0, flows[i]}, 2'd3, 3'd6, 16'($urandom_range(1500, 2500)));
        end
      end
      drain();
      wait_ticks(1);

      issue_enable = 1'b0;
      foreach (flows[i]) begin
        push_read(TABLE_FLOW, flows[i]);
        push_read(TABLE_SUBSCRIBER, 10'(20 + i));
        push_desc({2'd0, flows[i]}, 2'd3, 3'd6, 16'd1500);
        push_read(TABLE_FLOW, flows[i]);
      end
      push_read(TABLE_PORTCLASS, {5'd0, 2'd3, 3'd6});
      cycles(35_000);
      foreach (flows[i]) push_desc({2'd0, flows[i]}, 2'd3, 3'd6, 16'd64);
      cycles(35_000);
      issue_enable = 1'b1;
    end
    drain();
  endtask

  // Rates must expire across 2^w and across the 16-bit wrap
  task automatic run_expiry();
    logic [9:0] heavy [2] = '{10'h123, 10'h323};
    longint     start;
    bit         early_read;
    bit         held;
    logic [31:0] drops [2];
    int         flow_drops;

    push_write(TABLE_FLOW, 10'h010, 14'h3fff, 4'd0, 8'd60);
    push_write(TABLE_SUBSCRIBER, 10'd60, 14'h3fff, 4'd0, 8'd0);
    push_write(TABLE_PORTCLASS, {5'd0, 2'd0, 3'd0}, 14'h3fff, 4'd0, 8'd0);
    foreach (heavy[i]) begin
      push_write(TABLE_FLOW, heavy[i], 14'd1000, 4'd11, 8'(50 + i));
      wait_room(2);
      push_write(TABLE_SUBSCRIBER, 10'(50 + i), 14'd1100, 4'd11, 8'd0);
    end
    push_write(TABLE_PORTCLASS, {5'd0, 2'd3, 3'd6}, 14'd3000, 4'd11, 8'd0);
    foreach (heavy[i]) begin
      repeat (4) begin
        wait_room(2);
        push_desc({2'd0, heavy[i]}, 2'd3, 3'd6, 16'hffff);
      end
      wait_room(2);
      push_read(TABLE_FLOW, heavy[i]);
    end
    drain();
    start      = now_tick;
    early_read = 1'b0;
    held       = 1'b0;

    // idle on these entries, light traffic elsewhere
    while (now_tick < start + 65_536 + 3) begin
      cycles(64);
      push_desc(12'h010, 2'd0, 3'd0, 16'd64);
      if (!early_read && now_tick >= start + 2100) begin
        early_read = 1'b1;
        foreach (heavy[i]) push_read(TABLE_FLOW, heavy[i]);
        push_read(TABLE_PORTCLASS, {5'd0, 2'd3, 3'd6});
      end
      if (!held && now_tick >= start + 40_000) begin
        held = 1'b1;
        // hold with an operation waiting
        bist_cmd[BIST_HOLD_BIT] = 1'b1;
        push_desc(12'h010, 2'd0, 3'd0, 16'd64);
        cycles(100);
        bist_cmd[BIST_HOLD_BIT] = 1'b0;
      end
    end
    foreach (heavy[i]) begin
      push_read(TABLE_FLOW, heavy[i]);
      push_read(TABLE_SUBSCRIBER, 10'(50 + i));
    end
    push_read(TABLE_PORTCLASS, {5'd0, 2'd3, 3'd6});
    drops = '{ref_tables.counter[50], ref_tables.counter[51]};
    foreach (heavy[i]) push_desc({2'd0, heavy[i]}, 2'd3, 3'd6, 16'd64);
    drain();
    if (ref_tables.counter[50] != drops[0] || ref_tables.counter[51] != drops[1])
      fail("reference dropped a frame after the rates expired");

    // unconfigured entries after the zero sweep
    zero_sweep();
    flow_drops   = level_count[LEVEL_FLOW];
    strict_reads = 1'b1;
    push_read(TABLE_FLOW, heavy[0]);
    push_read(TABLE_SUBSCRIBER, 10'd50);
    push_read(TABLE_PORTCLASS, {5'd0, 2'd3, 3'd6});
    push_desc({2'd0, heavy[0]}, 2'd3, 3'd6, 16'd64);
    push_desc({2'd0, heavy[1]}, 2'd3, 3'd6, 16'd0);
    drain();
    strict_reads = 1'b0;
    if (level_count[LEVEL_FLOW] != flow_drops + 2) fail("reference passed an unconfigured flow");
  endtask

  // Flooding flow beside a quiet flow of the same subscriber
  task automatic run_uncharged();
    int quiet_frames;
    int flood_frames;
    push_write(TABLE_FLOW, 10'd1, 14'd0, 4'd11, 8'd4);
    push_write(TABLE_FLOW, 10'd2, 14'h3fff, 4'd11, 8'd4);
    push_write(TABLE_SUBSCRIBER, 10'd4, 14'd8, 4'd11, 8'd0);
    push_write(TABLE_PORTCLASS, 10'd0, 14'h3fff, 4'd11, 8'd0);
    quiet_frames = 0;
    flood_frames = 0;
    // Quiet frames come every 2,100 ticks instead of 10,000, just over 2^11.
    // A rule that restarts the subscriber's decay would drop from frame 33.
    for (int frame = 0; frame < 36; frame++) begin
      for (int tick = 0; tick < 2100; tick++) begin
        wait_ticks(1);
        push_desc(12'h001, 2'd0, 3'd0, 16'd64);
        flood_frames++;
        if (tick == 1000 || tick == 2060) push_read(TABLE_SUBSCRIBER, 10'd4);
      end
      push_desc(12'h002, 2'd0, 3'd0, 16'd64);
      quiet_frames++;
      push_read(TABLE_SUBSCRIBER, 10'd4);
    end
    drain();
    if (ref_tables.counter[4] != 32'(flood_frames))
      fail($sformatf("reference counted %0d drops for %0d flooding frames and %0d quiet ones",
                     ref_tables.counter[4], flood_frames, quiet_frames));
  endtask

  task automatic run_backpressure();
    check_latency = 1'b0;
    backpressure  = 1'b1;
    configure_set();
    random_traffic(20_000);
    backpressure = 1'b0;
    drain();
    $display("NOTE in_flight_max %0d", in_flight_max);
  endtask

  task automatic read_everything();
    strict_reads = 1'b1;
    for (int index = 0; index < FLOW_ENTRIES; index++) begin
      wait_room(2);
      push_read(TABLE_FLOW, 10'(index));
    end
    for (int index = 0; index < SUBSCRIBER_ENTRIES; index++) begin
      wait_room(2);
      push_read(TABLE_SUBSCRIBER, 10'(index));
    end
    for (int index = 0; index < PORTCLASS_ENTRIES; index++) begin
      wait_room(2);
      push_read(TABLE_PORTCLASS, 10'(index));
    end
    drain();
    strict_reads = 1'b0;
  endtask

  // Distinct non-zero words in every entry, read back before the reset
  task automatic fill_everything();
    for (int index = 0; index < FLOW_ENTRIES; index++) begin
      wait_room(2);
      push_write(TABLE_FLOW, 10'(index), 14'(index + 1), 4'(index), 8'(index * 7));
    end
    for (int index = 0; index < SUBSCRIBER_ENTRIES; index++) begin
      wait_room(2);
      push_write(TABLE_SUBSCRIBER, 10'(index), 14'(index + 14'h1000), 4'(index + 5), 8'(index));
    end
    for (int index = 0; index < PORTCLASS_ENTRIES; index++) begin
      wait_room(2);
      push_write(TABLE_PORTCLASS, 10'(index), 14'(index * 9 + 14'h2000), 4'(index + 2), 8'hff);
    end
    read_everything();
  endtask

  task automatic run_reset();
    longint first_issue;
    configure_set();
    random_traffic(1_500);
    for (int round = 0; round < 2; round++) begin
      // after every entry was written, the second time mid-traffic just after a flow-table write
      if (round == 0) begin
        fill_everything();
      end else begin
        configure_set();
        random_traffic(200);
        push_write(TABLE_FLOW, flow_set[0], 14'd9, 4'd3, 8'd1);
        while (pending.size() != 0) @(negedge clk);
        cycles(2);
      end
      apply_reset(3);
      strict_reads = 1'b1;
      push_read(TABLE_FLOW, flow_set[0]);
      first_issue = issued;
      wait_sweep();
      while (issued == first_issue) @(negedge clk);
      if (cycle != ready_cycle) fail("first operation after the sweep missed the first op_ready");
      drain();
      read_everything();
      foreach (flow_set[i]) push_desc({2'd0, flow_set[i]}, 2'(i), 3'(i), 16'(64 * i));
      drain();
    end
  endtask

  task automatic run_bist();
    int flow_drops;

    // functional pins
    bist_enter(CMD_OWN);
    bist_round(0, 1'b0);
    bist_round(1, 1'b1);
    bist_failures();
    bist_reset_during_reads();
    $display("NOTE reset_sweep_cycles %0d", sweep_cycles);

    // BIST pins
    bist_enter(CMD_BIST_EN);
    bist_round(2, 1'b0);
    bist_failures();
    bist_march();
    bist_leave();

    // sweep without the hold, then unconfigured tables
    sweep_pulse(1'b1);
    bist_base = '0;
    read_everything();
    flow_drops   = level_count[LEVEL_FLOW];
    push_desc(12'h155, 2'd1, 3'd2, 16'd64);
    push_desc(12'h3ff, 2'd3, 3'd7, 16'd0);
    drain();
    if (level_count[LEVEL_FLOW] != flow_drops + 2) fail("reference passed an unconfigured flow");

    configure_set();
    random_traffic(2_000);
    drain();
  endtask

  // One pulse on the sweep bit with hold low, whatever is in flight. The
  // interface datasheet (section 5.4) allows it outside hold, and every word
  // reads 0 once bist_busy has fallen.
  task automatic sweep_pulse_any();
    int waited;
    bist_cmd[BIST_ZERO_SWEEP_BIT] = 1'b1;
    cycles(1);
    bist_cmd[BIST_ZERO_SWEEP_BIT] = 1'b0;
    cycles(1);
    if (!bist_busy) fail("bist_busy still low two cycles after the sweep pulse");
    waited = 2;
    while (bist_busy) begin
      cycles(1);
      if (++waited > SWEEP_MAX + 4) fail("zero sweep longer than 520 cycles");
    end
    ref_tables.clear(now_tick);
  endtask

  // Pulse the sweep bit a given number of cycles after the last queued
  // operation transfers (0: in the cycle of its transfer)
  task automatic sweep_after_last(input int delay);
    while (!(pending.size() == 1 && op_valid && op_ready)) begin
      if (pending.size() == 0) fail("no operation left to time the sweep pulse by");
      @(negedge clk);
    end
    cycles(delay);
    sweep_pulse_any();
  endtask

  // Zero sweep against a pending aging write: port/class entries that have
  // fully decayed are rewritten by the aging sweep, with an aging frame at
  // every offset from the pulse and nothing in flight
  task automatic run_sweep_aging();
    for (int wait_cycles = 40; wait_cycles < 104; wait_cycles++) begin
      push_write(TABLE_FLOW, 10'd0, 14'h3fff, 4'd0, 8'd0);
      push_write(TABLE_SUBSCRIBER, 10'd0, 14'h3fff, 4'd0, 8'd0);
      for (int entry = 0; entry < PORTCLASS_ENTRIES; entry++) begin
        wait_room(2);
        push_write(TABLE_PORTCLASS, 10'(entry), 14'h3fff, 4'd0, 8'd0);
      end
      for (int entry = 0; entry < PORTCLASS_ENTRIES; entry++) begin
        wait_room(2);
        push_desc(12'h000, 2'(entry >> 3), 3'(entry), 16'd700);
      end
      drain();
      cycles(wait_cycles);
      sweep_pulse(1'b0);
      strict_reads = 1'b1;
      push_read(TABLE_FLOW, 10'd0);
      push_read(TABLE_SUBSCRIBER, 10'd0);
      for (int entry = 0; entry < PORTCLASS_ENTRIES; entry++) begin
        wait_room(2);
        push_read(TABLE_PORTCLASS, 10'(entry));
      end
      drain();
      strict_reads = 1'b0;
    end
  endtask

  // Zero sweep against table writes in consecutive issue slots, the pulse 0
  // to 7 cycles after the last transfer, while the writes are in flight
  task automatic run_sweep_writes();
    logic [9:0] flows   [4] = '{10'd624, 10'd6, 10'd516, 10'd452};
    logic [4:0] classes [4] = '{5'd20, 5'd6, 5'd4, 5'd27};
    for (int delay = 0; delay < 8; delay++) begin
      foreach (flows[i])
        push_write(TABLE_FLOW, flows[i], 14'(1000 + 10 * delay + i), 4'(i + 1), 8'(40 + i));
      sweep_after_last(delay);
      strict_reads = 1'b1;
      foreach (flows[i]) push_read(TABLE_FLOW, flows[i]);
      drain();
      strict_reads = 1'b0;

      foreach (classes[i])
        push_write(TABLE_PORTCLASS, 10'(classes[i]), 14'(2000 + 10 * delay + i), 4'(i + 2), 8'd0);
      sweep_after_last(delay);
      strict_reads = 1'b1;
      foreach (classes[i]) push_read(TABLE_PORTCLASS, 10'(classes[i]));
      drain();
      strict_reads = 1'b0;

      foreach (flows[i])
        push_write(TABLE_SUBSCRIBER, 10'(flows[i][7:0]), 14'(3000 + 10 * delay + i), 4'(i + 3), 8'd0);
      sweep_after_last(delay);
      strict_reads = 1'b1;
      foreach (flows[i]) push_read(TABLE_SUBSCRIBER, 10'(flows[i][7:0]));
      drain();
      strict_reads = 1'b0;
    end
  endtask

  // Directed cases from tests/cases
  task automatic play_case(input string path);
    logic [159:0] lines [CASE_LINES];
    int           count;
    foreach (lines[i]) lines[i] = '1;
    $readmemh(path, lines);
    apply_reset(4);
    wait_sweep();
    case_mode = 1'b1;
    tick_run  = 1'b0;
    count = 0;
    for (int i = 0; i < CASE_LINES && lines[i][152] != 1'b1; i++) begin
      pending_t entry;
      if (lines[i] === '1) fail($sformatf("%s has no end line", path));
      wait_ticks(longint'(lines[i][151:120]));
      wait_room(2);
      if (lines[i][117:102] != now_tick[15:0])
        fail($sformatf("%s line %0d stamp %0d at tick %0d", path, i, lines[i][117:102], now_tick));
      entry             = '0;
      entry.op          = lines[i][119:64];
      entry.stamp       = 64'(now_tick);
      entry.from_case   = 1'b1;
      entry.case_aged   = lines[i][154];
      entry.case_result = lines[i][63:0];
      pending.push_back(entry);
      count++;
    end
    drain();
    case_mode = 1'b0;
    if (count == 0) fail($sformatf("%s holds no operation", path));
    $display("NOTE case %s operations %0d", path, count);
  endtask

  task automatic run_cases();
    string folder;
    if (!$value$plusargs("case_dir=%s", folder)) folder = "tests/cases";
    play_case({folder, "/part_extremes.hex"});
    play_case({folder, "/part_decay.hex"});
    play_case({folder, "/part_uncharged.hex"});
    play_case({folder, "/part_flow_write.hex"});
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (level_count[i]) level_count[i] = 0;

    case (test_name)
      "expiry":    max_cycles = 1_400_000;
      "uncharged": max_cycles = 1_400_000;
      default:     max_cycles = 400_000;
    endcase

    apply_reset(4);
    wait_sweep();
    $display("NOTE reset_sweep_cycles %0d", sweep_cycles);

    case (test_name)
      "random":       run_random();
      "same_entry":   run_same_entry();
      "flow_write":   run_flow_write();
      "tick_floor":   run_tick_floor();
      "expiry":       run_expiry();
      "uncharged":    run_uncharged();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      "bist":         run_bist();
      "cases":        run_cases();
      "sweep_aging":  run_sweep_aging();
      "sweep_writes": run_sweep_writes();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    drain();
    $display("NOTE operations %0d results %0d cycles %0d ticks %0d", issued, delivered, cycle, now_tick);
    if (issued == 0 || issued != delivered) fail("operations without results");
    $display("BENCH PASS");
    $finish;
  end

endmodule
