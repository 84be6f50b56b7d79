// ============================================================================
// pol_ref_pkg.sv
// Reference functions and tables for the benches
// ============================================================================
package pol_ref_pkg;

  import pol_pkg::*;

  localparam logic [21:0] RATE_MAX    = 22'h3f_ffff;
  localparam logic [31:0] COUNTER_MAX = 32'hffff_ffff;

  // ==========================================================================
  // Entry fields
  // ==========================================================================

  function automatic logic [63:0] ref_entry_pack(
    input logic [21:0] rate,
    input logic [13:0] share,
    input logic [3:0]  weight,
    input logic [15:0] last,
    input logic [7:0]  subscriber
  );
    return {subscriber, last, weight, share, rate};
  endfunction

  function automatic logic [21:0] ref_entry_rate(input logic [63:0] word);
    return word[21:0];
  endfunction

  function automatic logic [13:0] ref_entry_share(input logic [63:0] word);
    return word[35:22];
  endfunction

  function automatic logic [3:0] ref_entry_weight(input logic [63:0] word);
    return word[39:36];
  endfunction

  function automatic logic [15:0] ref_entry_last(input logic [63:0] word);
    return word[55:40];
  endfunction

  function automatic logic [7:0] ref_entry_subscriber(input logic [63:0] word);
    return word[63:56];
  endfunction

  // Entry left by a table write
  function automatic logic [63:0] ref_table_entry(
    input logic [1:0]  table_id,
    input logic [13:0] share,
    input logic [3:0]  weight,
    input logic [7:0]  subscriber,
    input logic [15:0] stamp
  );
    return ref_entry_pack(22'd0, share, weight, stamp,
                          table_id == TABLE_FLOW ? subscriber : 8'd0);
  endfunction

  function automatic int unsigned ref_table_size(input logic [1:0] table_id);
    case (table_id)
      TABLE_FLOW:       return FLOW_ENTRIES;
      TABLE_SUBSCRIBER: return SUBSCRIBER_ENTRIES;
      TABLE_PORTCLASS:  return PORTCLASS_ENTRIES;
      default:          return 0;
    endcase
  endfunction

  // ==========================================================================
  // EWMA decay and rate test
  // ==========================================================================

  function automatic int unsigned ref_weight(input logic [3:0] weight);
    return (int'(weight) > MAX_WEIGHT) ? MAX_WEIGHT : int'(weight);
  endfunction

  function automatic int unsigned ref_elapsed(input logic [15:0] stamp,
                                              input logic [15:0] last);
    logic [15:0] difference;
    difference = stamp - last;
    return int'(difference);
  endfunction

  // D >= 2^w
  function automatic logic ref_expired(input int unsigned elapsed,
                                       input logic [3:0] weight);
    return elapsed >= (32'd1 << ref_weight(weight));
  endfunction

  function automatic logic [21:0] ref_decay(input logic [21:0] rate,
                                            input logic [3:0]  weight,
                                            input int unsigned elapsed);
    logic [63:0] product;
    if (ref_expired(elapsed, weight)) return 22'd0;
    product = 64'(rate) * 64'(elapsed);
    return rate - 22'(product >> ref_weight(weight));
  endfunction

  // True when the level drops the frame
  function automatic logic ref_rate_test(input logic [21:0] decayed,
                                         input logic [13:0] share,
                                         input logic [15:0] length);
    if (share == 14'd0) return 1'b1;
    return (32'(decayed) + 32'(length)) > (32'(share) << 8);
  endfunction

  function automatic logic [1:0] ref_drop_level(input logic flow_test,
                                                input logic subscriber_test,
                                                input logic portclass_test);
    if (flow_test)       return LEVEL_FLOW;
    if (subscriber_test) return LEVEL_SUBSCRIBER;
    if (portclass_test)  return LEVEL_PORTCLASS;
    return LEVEL_PASS;
  endfunction

  // ==========================================================================
  // Charge and writeback
  // ==========================================================================

  // level_id is LEVEL_FLOW, LEVEL_SUBSCRIBER or LEVEL_PORTCLASS
  function automatic logic ref_charged(input logic [1:0] level_id,
                                       input logic [1:0] verdict_level);
    return (verdict_level == LEVEL_PASS) || (verdict_level >= level_id);
  endfunction

  function automatic logic [63:0] ref_writeback_elapsed(
    input logic [63:0] word,
    input logic [15:0] stamp,
    input logic [15:0] length,
    input logic        charged,
    input int unsigned elapsed
  );
    logic [21:0] decayed;
    logic [22:0] sum;
    logic [63:0] next;

    decayed = ref_decay(word[21:0], word[39:36], elapsed);
    sum     = 23'(decayed) + 23'(length);
    next    = word;

    if (charged) begin
      next[21:0]  = sum[22] ? RATE_MAX : sum[21:0];
      next[55:40] = stamp;
    end else if (ref_expired(elapsed, word[39:36])) begin
      next[21:0]  = 22'd0;
      next[55:40] = stamp;
    end
    return next;
  endfunction

  function automatic logic [63:0] ref_writeback(input logic [63:0] word,
                                                input logic [15:0] stamp,
                                                input logic [15:0] length,
                                                input logic        charged);
    return ref_writeback_elapsed(word, stamp, length, charged,
                                 ref_elapsed(stamp, word[55:40]));
  endfunction

  // Aging of one entry against the floor
  function automatic logic [63:0] ref_age(input logic [63:0] word,
                                          input logic [15:0] floor);
    logic [63:0] next;
    next = word;
    if (word[21:0] != 22'd0 &&
        ref_expired(ref_elapsed(floor, word[55:40]), word[39:36])) begin
      next[21:0]  = 22'd0;
      next[55:40] = floor;
    end
    return next;
  endfunction

  // Read check with the aging freedom. An entry that is fully decayed at the
  // read's stamp may also show rate 0 and a last tick no later than the
  // stamp. idle is the time since the expected entry's last update and may
  // exceed the 16-bit wrap. An aged entry can keep a last tick up to 2^11
  // ticks older than the expected one, and once idle nears half the wrap the
  // 16-bit last tick no longer tells earlier from later, so it is not checked.
  function automatic logic ref_read_ok(input logic [63:0] expected,
                                       input int unsigned idle,
                                       input logic [63:0] seen,
                                       input logic [15:0] stamp);
    logic decayed;
    if (seen == expected && (idle < 65536 || expected[21:0] == 22'd0)) return 1'b1;
    if (seen[63:56] != expected[63:56] || seen[39:22] != expected[39:22]) return 1'b0;
    decayed = expected[21:0] == 22'd0 || ref_expired(idle, expected[39:36]);
    if (!decayed || seen[21:0] != 22'd0) return 1'b0;
    if (idle < 32768 - 2048) return ref_elapsed(stamp, seen[55:40]) < 32768;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Judgement of one descriptor
  // ==========================================================================

  // Returns the verdict level, and the three entries as written back
  function automatic logic [1:0] ref_judge_elapsed(
    input  logic [63:0] flow_word,
    input  logic [63:0] subscriber_word,
    input  logic [63:0] portclass_word,
    input  int unsigned flow_elapsed,
    input  int unsigned subscriber_elapsed,
    input  int unsigned portclass_elapsed,
    input  logic [15:0] stamp,
    input  logic [15:0] length,
    output logic [63:0] flow_next,
    output logic [63:0] subscriber_next,
    output logic [63:0] portclass_next
  );
    logic       flow_test;
    logic       subscriber_test;
    logic       portclass_test;
    logic [1:0] level;

    flow_test = ref_rate_test(
      ref_decay(flow_word[21:0], flow_word[39:36], flow_elapsed),
      flow_word[35:22], length);
    subscriber_test = ref_rate_test(
      ref_decay(subscriber_word[21:0], subscriber_word[39:36], subscriber_elapsed),
      subscriber_word[35:22], length);
    portclass_test = ref_rate_test(
      ref_decay(portclass_word[21:0], portclass_word[39:36], portclass_elapsed),
      portclass_word[35:22], length);
    level = ref_drop_level(flow_test, subscriber_test, portclass_test);

    flow_next       = ref_writeback_elapsed(flow_word, stamp, length,
                        ref_charged(LEVEL_FLOW, level), flow_elapsed);
    subscriber_next = ref_writeback_elapsed(subscriber_word, stamp, length,
                        ref_charged(LEVEL_SUBSCRIBER, level), subscriber_elapsed);
    portclass_next  = ref_writeback_elapsed(portclass_word, stamp, length,
                        ref_charged(LEVEL_PORTCLASS, level), portclass_elapsed);
    return level;
  endfunction

  function automatic logic [1:0] ref_judge(
    input  logic [63:0] flow_word,
    input  logic [63:0] subscriber_word,
    input  logic [63:0] portclass_word,
    input  logic [15:0] stamp,
    input  logic [15:0] length,
    output logic [63:0] flow_next,
    output logic [63:0] subscriber_next,
    output logic [63:0] portclass_next
  );
    return ref_judge_elapsed(flow_word, subscriber_word, portclass_word,
                             ref_elapsed(stamp, flow_word[55:40]),
                             ref_elapsed(stamp, subscriber_word[55:40]),
                             ref_elapsed(stamp, portclass_word[55:40]),
                             stamp, length,
                             flow_next, subscriber_next, portclass_next);
  endfunction

  // ==========================================================================
  // Words at the ports
  // ==========================================================================

  function automatic logic [39:0] ref_desc_pack(input logic [11:0] flow_id,
                                                input logic [3:0]  port,
                                                input logic [2:0]  class_id,
                                                input logic [15:0] length);
    return {5'd0, length, class_id, port, flow_id};
  endfunction

  function automatic logic [31:0] ref_verdict_pack(input logic [11:0] flow_id,
                                                   input logic [1:0]  level,
                                                   input logic [15:0] length);
    return {1'b0, length, level, level != LEVEL_PASS, flow_id};
  endfunction

  function automatic logic [39:0] ref_part_verdict_pack(input logic [7:0]  subscriber,
                                                        input logic [31:0] verdict);
    return {subscriber, verdict};
  endfunction

  function automatic logic [55:0] ref_op_descriptor(input logic [15:0] stamp,
                                                    input logic [11:0] flow_id,
                                                    input logic [1:0]  port,
                                                    input logic [2:0]  class_id,
                                                    input logic [15:0] length);
    return {OP_DESCRIPTOR, stamp, flow_id, port, class_id, length, 5'd0};
  endfunction

  function automatic logic [55:0] ref_op_table(input logic [1:0]  kind,
                                               input logic [15:0] stamp,
                                               input logic [1:0]  table_id,
                                               input logic [9:0]  index,
                                               input logic [13:0] share,
                                               input logic [3:0]  weight,
                                               input logic [7:0]  subscriber);
    return {kind, stamp, table_id, index, share, weight, subscriber};
  endfunction

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  function automatic logic [31:0] ref_counter_inc(input logic [31:0] count);
    return (count == COUNTER_MAX) ? count : count + 32'd1;
  endfunction

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  function automatic logic [31:0] ref_cfg_header(input logic [3:0] opcode,
                                                 input logic [1:0] partition,
                                                 input logic [1:0] table_id,
                                                 input logic       clear,
                                                 input logic [9:0] index);
    return {opcode, 4'd0, partition, table_id, 3'd0, clear, 6'd0, index};
  endfunction

  function automatic logic [31:0] ref_cfg_write_data(input logic [13:0] share,
                                                     input logic [3:0]  weight,
                                                     input logic [7:0]  subscriber);
    return {6'd0, subscriber, weight, share};
  endfunction

  // Request words for an opcode, 0 when the opcode is not listed
  function automatic int unsigned ref_cfg_words(input logic [3:0] opcode);
    case (opcode)
      CFG_TABLE_WRITE, CFG_DIVIDER_WRITE:                  return 2;
      CFG_TABLE_READ, CFG_COUNTER_READ, CFG_DIVIDER_READ:  return 1;
      default:                                             return 0;
    endcase
  endfunction

  // data0 is the first data word, ignored for one-word requests
  function automatic logic ref_cfg_malformed(input logic [31:0] header,
                                             input int unsigned words,
                                             input logic [31:0] data0);
    logic [3:0] opcode;
    logic [1:0] table_id;
    opcode   = header[31:28];
    table_id = header[21:20];

    if (ref_cfg_words(opcode) == 0 || words != ref_cfg_words(opcode)) return 1'b1;
    case (opcode)
      CFG_TABLE_WRITE, CFG_TABLE_READ:
        return table_id == 2'd3 || int'(header[9:0]) >= ref_table_size(table_id);
      CFG_COUNTER_READ:
        return header[9:8] != 2'd0;
      CFG_DIVIDER_WRITE:
        return data0[15:0] < DIVIDER_MIN;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] ref_cfg_rsp_header(input logic [31:0] header,
                                                     input logic       error);
    return {header[31:28], error, 3'd0, header[23:0]};
  endfunction

  // ==========================================================================
  // Tick timer
  // ==========================================================================

  // One cycle of the timer, returns {tick, prescaler}
  function automatic logic [31:0] ref_tick_step(input logic [15:0] tick,
                                                input logic [15:0] prescaler,
                                                input logic [15:0] divider);
    if (prescaler == divider) return {tick + 16'd1, 16'd0};
    return {tick, prescaler + 16'd1};
  endfunction

  // ==========================================================================
  // Stated SRAM defects
  // ==========================================================================

  typedef enum int {
    DEFECT_CELL,
    DEFECT_DIN,
    DEFECT_ADDR,
    DEFECT_DOUT
  } defect_site_t;

  class ram_defect;
    string        where;
    defect_site_t site;
    bit           port_b;
    int           address;
    int           bit_index;
    bit           value;
    string        text;

    // Filled in by the macro models that take the defect
    string        placed_at [$];
  endclass

  ram_defect ram_defects [$];
  string     ram_defect_error;
  bit        ram_defects_parsed;

  function automatic void ref_split(input string text, input byte separator, output string parts [$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic bit ref_is_number(input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9") return 1'b0;
    return 1'b1;
  endfunction

  // +ram_defect=<instance or macro>:<site>:<bit>:<value>[,...], where site is
  // a word address (a stuck cell) or a functional pin bus of one port
  // (A_DIN, A_ADDR, A_DOUT, B_DIN, B_ADDR, B_DOUT)
  function automatic void ram_defects_parse();
    string     text;
    string     entries [$];
    string     fields [$];
    ram_defect defect;

    if (ram_defects_parsed) return;
    ram_defects_parsed = 1'b1;
    ram_defect_error   = "";
    if (!$value$plusargs("ram_defect=%s", text)) return;

    ref_split(text, ",", entries);
    foreach (entries[i]) begin
      ref_split(entries[i], ":", fields);
      if (fields.size() != 4 || fields[0].len() == 0 || !ref_is_number(fields[2]) ||
          !(fields[3] == "0" || fields[3] == "1")) begin
        ram_defect_error = $sformatf("defect '%s' is not <instance or macro>:<site>:<bit>:<value>", entries[i]);
        return;
      end

      defect           = new();
      defect.text      = entries[i];
      defect.where     = fields[0];
      defect.bit_index = fields[2].atoi();
      defect.value     = fields[3] == "1";
      defect.port_b    = 1'b0;
      defect.address   = 0;
      if (ref_is_number(fields[1])) begin
        defect.site    = DEFECT_CELL;
        defect.address = fields[1].atoi();
      end else begin
        case (fields[1])
          "A_DIN", "B_DIN":   defect.site = DEFECT_DIN;
          "A_ADDR", "B_ADDR": defect.site = DEFECT_ADDR;
          "A_DOUT", "B_DOUT": defect.site = DEFECT_DOUT;
          default: begin
            ram_defect_error = $sformatf("defect '%s' names no cell address or pin bus", entries[i]);
            return;
          end
        endcase
        defect.port_b = fields[1].getc(0) == "B";
      end
      ram_defects.push_back(defect);
    end
  endfunction

  // Flattened netlists keep the hierarchy in escaped names, with '.' or '/'
  // between the levels, so a path is compared in one plain form. The gate-
  // level netlists that sign-off simulates name each instance 'u_' and its
  // own name (u_u_part3 for u_part3), so a level that starts with 'u_u_'
  // is read without its first 'u_'; no level of the RTL starts so.
  function automatic string defect_path(input string path, input int levels);
    string plain;
    string result;
    int    cut;
    int    start;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) == "/") plain = {plain, "."};
      else if (path.getc(i) != "\\" && path.getc(i) != " ") plain = {plain, path.substr(i, i)};
    end
    result = "";
    start  = 0;
    for (int i = 0; i <= plain.len(); i++) begin
      if (i == plain.len() || plain.getc(i) == ".") begin
        if (i - start > 4 && plain.substr(start, start + 3) == "u_u_") start += 2;
        result = {result, plain.substr(start, i - 1)};
        if (i < plain.len()) result = {result, "."};
        start = i + 1;
      end
    end
    repeat (levels) begin
      cut = -1;
      for (int i = 0; i < result.len(); i++)
        if (result.getc(i) == ".") cut = i;
      if (cut >= 0) result = result.substr(0, cut - 1);
    end
    return result;
  endfunction

  function automatic bit defect_names(input string where, input string path, input string macro);
    int offset;
    if (where == macro || where == path) return 1'b1;
    offset = path.len() - where.len();
    return offset > 0 && path.getc(offset - 1) == "." && path.substr(offset, path.len() - 1) == where;
  endfunction

  // Defects of one port of a macro. A stuck cell is read through either
  // port, and port A alone records where it was placed.
  function automatic void ram_defects_take(input string path, input string macro, input bit port_b,
                                           input int data_bits, input int address_bits,
                                           output ram_defect taken [$]);
    int limit;
    taken.delete();
    ram_defects_parse();
    foreach (ram_defects[i]) begin
      if (!defect_names(ram_defects[i].where, path, macro)) continue;
      if (ram_defects[i].site != DEFECT_CELL && ram_defects[i].port_b != port_b) continue;
      limit = ram_defects[i].site == DEFECT_ADDR ? address_bits : data_bits;
      if (ram_defects[i].bit_index >= limit || ram_defects[i].address >= (1 << address_bits)) begin
        ram_defect_error = $sformatf("defect '%s' lies outside %s", ram_defects[i].text, macro);
        continue;
      end
      taken.push_back(ram_defects[i]);
      if (ram_defects[i].site != DEFECT_CELL || !port_b) ram_defects[i].placed_at.push_back(path);
    end
  endfunction

  // ==========================================================================
  // MBIST results
  // ==========================================================================

  localparam logic [1:0] FAIL_KIND_DATA    = 2'd1;
  localparam logic [1:0] FAIL_KIND_ADDRESS = 2'd2;
  localparam logic [1:0] FAIL_KIND_CELL    = 2'd3;

  // First failure of one stuck defect, as a macro result of the MBIST status.
  // A data pin fails the solid steps and an address pin the unique word of
  // its index. A cell fails the solid steps at address 0, the unique word at
  // an address with one bit set when the word differs there, and otherwise
  // March C- at its own address. Cells are read through port A first.
  function automatic logic [15:0] ref_mbist_result(input defect_site_t site,
                                                   input bit           port_b,
                                                   input int           address,
                                                   input int           bit_index,
                                                   input bit           value);
    logic [1:0] kind;
    int         location;
    int         one_bit;

    one_bit = -1;
    for (int i = 0; i < 9; i++)
      if (address == (1 << i)) one_bit = i;

    case (site)
      DEFECT_DIN, DEFECT_DOUT: begin
        kind     = FAIL_KIND_DATA;
        location = bit_index;
      end
      DEFECT_ADDR: begin
        kind     = FAIL_KIND_ADDRESS;
        location = bit_index;
      end
      default: begin
        if (address == 0) begin
          kind     = FAIL_KIND_DATA;
          location = bit_index;
        end else if (one_bit >= 0 && value != (bit_index == one_bit)) begin
          kind     = FAIL_KIND_ADDRESS;
          location = one_bit;
        end else begin
          kind     = FAIL_KIND_CELL;
          location = address;
        end
      end
    endcase
    return {1'b1, kind, port_b, 3'b000, 9'(location)};
  endfunction

  // ==========================================================================
  // Tables of one partition
  // ==========================================================================

  // Keeps each entry's last tick also as an absolute tick count, so that an
  // idle time beyond the 16-bit wrap still decays to zero as the aging
  // guarantees for the real tables.
  class pol_ref_part;

    logic [63:0] flow       [FLOW_ENTRIES];
    logic [63:0] subscriber [SUBSCRIBER_ENTRIES];
    logic [63:0] portclass  [PORTCLASS_ENTRIES];
    longint      flow_last       [FLOW_ENTRIES];
    longint      subscriber_last [SUBSCRIBER_ENTRIES];
    longint      portclass_last  [PORTCLASS_ENTRIES];
    logic [31:0] counter    [SUBSCRIBER_ENTRIES];

    function new();
      clear();
    endfunction

    // State after reset or the zero sweep, at absolute tick now
    function void clear(input longint now = 0);
      foreach (flow[i])       begin flow[i] = '0;       flow_last[i] = now;       end
      foreach (subscriber[i]) begin subscriber[i] = '0; subscriber_last[i] = now; end
      foreach (portclass[i])  begin portclass[i] = '0;  portclass_last[i] = now;  end
      foreach (counter[i])    counter[i] = '0;
    endfunction

    static function int unsigned span(input longint now, input longint last);
      longint difference;
      difference = now - last;
      if (difference < 0) return 0;
      if (difference > 64'h7fff_ffff) return 32'h7fff_ffff;
      return int'(difference);
    endfunction

    function logic [63:0] read(input logic [1:0] table_id, input logic [9:0] index);
      case (table_id)
        TABLE_FLOW:       return flow[index];
        TABLE_SUBSCRIBER: return subscriber[index[7:0]];
        default:          return portclass[index[4:0]];
      endcase
    endfunction

    function longint read_last(input logic [1:0] table_id, input logic [9:0] index);
      case (table_id)
        TABLE_FLOW:       return flow_last[index];
        TABLE_SUBSCRIBER: return subscriber_last[index[7:0]];
        default:          return portclass_last[index[4:0]];
      endcase
    endfunction

    function void write(input logic [1:0]  table_id,
                        input logic [9:0]  index,
                        input logic [13:0] share,
                        input logic [3:0]  weight,
                        input logic [7:0]  subscriber_index,
                        input longint      now);
      logic [63:0] word;
      word = ref_table_entry(table_id, share, weight, subscriber_index, now[15:0]);
      case (table_id)
        TABLE_FLOW:       begin flow[index] = word;             flow_last[index] = now;             end
        TABLE_SUBSCRIBER: begin subscriber[index[7:0]] = word;  subscriber_last[index[7:0]] = now;  end
        default:          begin portclass[index[4:0]] = word;   portclass_last[index[4:0]] = now;   end
      endcase
    endfunction

    // Returns the partition verdict word {subscriber, verdict}
    function logic [39:0] judge(input logic [11:0] flow_id,
                                input logic [1:0]  port,
                                input logic [2:0]  class_id,
                                input logic [15:0] length,
                                input longint      now);
      logic [9:0]  flow_index;
      logic [7:0]  subscriber_index;
      logic [4:0]  portclass_index;
      logic [63:0] flow_next;
      logic [63:0] subscriber_next;
      logic [63:0] portclass_next;
      logic [1:0]  level;

      flow_index       = flow_id[9:0];
      subscriber_index = flow[flow_index][63:56];
      portclass_index  = {port, class_id};

      level = ref_judge_elapsed(flow[flow_index], subscriber[subscriber_index],
                                portclass[portclass_index],
                                span(now, flow_last[flow_index]),
                                span(now, subscriber_last[subscriber_index]),
                                span(now, portclass_last[portclass_index]),
                                now[15:0], length,
                                flow_next, subscriber_next, portclass_next);

      if (flow_next[55:40] != flow[flow_index][55:40])
        flow_last[flow_index] = now;
      if (subscriber_next[55:40] != subscriber[subscriber_index][55:40])
        subscriber_last[subscriber_index] = now;
      if (portclass_next[55:40] != portclass[portclass_index][55:40])
        portclass_last[portclass_index] = now;
      flow[flow_index]             = flow_next;
      subscriber[subscriber_index] = subscriber_next;
      portclass[portclass_index]   = portclass_next;

      if (level != LEVEL_PASS)
        counter[subscriber_index] = ref_counter_inc(counter[subscriber_index]);

      return ref_part_verdict_pack(subscriber_index,
                                   ref_verdict_pack(flow_id, level, length));
    endfunction

    function logic read_matches(input logic [1:0]  table_id,
                                input logic [9:0]  index,
                                input logic [63:0] seen,
                                input longint      now);
      return ref_read_ok(read(table_id, index), span(now, read_last(table_id, index)),
                         seen, now[15:0]);
    endfunction

  endclass

endpackage
