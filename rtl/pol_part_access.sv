// ============================================================================
// pol_part_access.sv
// Table port slots and read data registers
// ============================================================================
module pol_part_access
  import pol_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        zero_run,
  input  logic [8:0]  zero_index,

  input  logic        flow_read,
  input  logic [9:0]  flow_index,
  input  logic        portclass_read,
  input  logic [4:0]  portclass_index,
  input  logic        subscriber_read,
  input  logic [7:0]  subscriber_index,

  input  logic        flow_insert,
  input  logic [9:0]  flow_newest_index,
  input  entry_t      flow_newest_word,
  input  logic        subscriber_insert,
  input  logic [7:0]  subscriber_newest_index,
  input  entry_t      subscriber_newest_word,
  input  logic        portclass_insert,
  input  logic [4:0]  portclass_newest_index,
  input  entry_t      portclass_newest_word,

  input  logic        age_read,
  input  logic [9:0]  age_index,
  input  logic        age_flow_write,
  input  entry_t      age_flow_word,
  input  logic        age_subscriber_write,
  input  entry_t      age_subscriber_word,
  input  logic        age_portclass_write,
  input  entry_t      age_portclass_word,

  output logic        write_pending,
  output entry_t      flow0_word,
  output entry_t      flow1_word,
  output entry_t      subscriber_word,
  output entry_t      portclass_word,

  output logic        flow0_men,
  output logic        flow0_wen,
  output logic        flow1_men,
  output logic        flow1_wen,
  output logic [8:0]  flow_addr,
  output logic [63:0] flow_din,
  input  logic [63:0] flow0_dout,
  input  logic [63:0] flow1_dout,
  output logic        sub_men,
  output logic        sub_wen,
  output logic [7:0]  sub_addr,
  output logic [63:0] sub_din,
  input  logic [63:0] sub_dout,
  output logic        pc_men,
  output logic        pc_wen,
  output logic [5:0]  pc_addr,
  output logic [63:0] pc_din,
  input  logic [63:0] pc_dout
);

  logic flow_pending;
  logic subscriber_pending;
  logic portclass_pending;
  logic flow_read_go;
  logic subscriber_read_go;
  logic portclass_read_go;
  logic age_read_go;
  logic age_flow_write_go;
  logic age_subscriber_write_go;
  logic age_portclass_write_go;
  logic flow_write;
  logic subscriber_write;
  logic portclass_write;
  logic flow_bank;
  logic age_bank;
  logic age_flow;
  logic age_portclass;
  logic age_subscriber;
  logic subscriber_zero;
  logic portclass_zero;
  logic flow0_fetched;
  logic flow1_fetched;
  logic subscriber_fetched;
  logic portclass_fetched;

  // ---------------------------------------------------------------- zero sweep
  // The zero sweep owns every macro port while it runs: the reads of
  // operations and the aging reads and writes are masked, and a pending
  // writeback is dropped, so that each cycle of the sweep writes its own word
  // and nothing else (interface datasheet, section 5.4)
  assign flow_read_go            = flow_read & ~zero_run;
  assign subscriber_read_go      = subscriber_read & ~zero_run;
  assign portclass_read_go       = portclass_read & ~zero_run;
  assign age_read_go             = age_read & ~zero_run;
  assign age_flow_write_go       = age_flow_write & ~zero_run;
  assign age_subscriber_write_go = age_subscriber_write & ~zero_run;
  assign age_portclass_write_go  = age_portclass_write & ~zero_run;

  // ---------------------------------------------------------------- writeback slots
  // Subscriber words go out at the end of c8, flow and port/class at the end of c9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_pending       <= 1'b0;
      subscriber_pending <= 1'b0;
      portclass_pending  <= 1'b0;
    end else if (zero_run) begin
      flow_pending       <= 1'b0;
      subscriber_pending <= 1'b0;
      portclass_pending  <= 1'b0;
    end else begin
      if (flow_insert) begin
        flow_pending <= 1'b1;
      end else if (flow_write) begin
        flow_pending <= 1'b0;
      end
      if (subscriber_insert) begin
        subscriber_pending <= 1'b1;
      end else if (subscriber_write) begin
        subscriber_pending <= 1'b0;
      end
      if (portclass_insert) begin
        portclass_pending <= 1'b1;
      end else if (portclass_write) begin
        portclass_pending <= 1'b0;
      end
    end
  end

  assign flow_write       = flow_pending & (phase == 2'd1) & ~zero_run;
  assign subscriber_write = subscriber_pending & (phase == 2'd0) & ~zero_run;
  assign portclass_write  = portclass_pending & (phase == 2'd1) & ~zero_run;
  assign write_pending    = flow_pending | subscriber_pending | portclass_pending;

  // ---------------------------------------------------------------- flow banks
  assign flow_bank = flow_write ? flow_newest_index[9] : flow_index[9];
  assign age_bank  = age_index[9];
  assign age_flow  = age_read_go | age_flow_write_go;

  assign flow0_men = zero_run
                   | ((flow_read_go | flow_write) & ~flow_bank)
                   | (age_flow & ~age_bank);
  assign flow1_men = zero_run
                   | ((flow_read_go | flow_write) & flow_bank)
                   | (age_flow & age_bank);
  assign flow0_wen = zero_run | (flow_write & ~flow_bank) | (age_flow_write_go & ~age_bank);
  assign flow1_wen = zero_run | (flow_write & flow_bank) | (age_flow_write_go & age_bank);

  assign flow_addr = ({9{zero_run}} & zero_index)
                   | ({9{flow_read_go}} & flow_index[8:0])
                   | ({9{flow_write}} & flow_newest_index[8:0])
                   | ({9{age_flow}} & age_index[8:0]);

  assign flow_din = ({64{flow_write}} & flow_newest_word)
                  | ({64{age_flow_write_go}} & age_flow_word);

  // ---------------------------------------------------------------- subscriber table
  assign age_subscriber  = age_read_go | age_subscriber_write_go;
  assign subscriber_zero = zero_run & (zero_index[8] == 1'b0);

  assign sub_men  = subscriber_zero | subscriber_read_go | subscriber_write | age_subscriber;
  assign sub_wen  = subscriber_zero | subscriber_write | age_subscriber_write_go;
  assign sub_addr = ({8{subscriber_zero}} & zero_index[7:0])
                  | ({8{subscriber_read_go}} & subscriber_index)
                  | ({8{subscriber_write}} & subscriber_newest_index)
                  | ({8{age_subscriber}} & age_index[7:0]);
  assign sub_din  = ({64{subscriber_write}} & subscriber_newest_word)
                  | ({64{age_subscriber_write_go}} & age_subscriber_word);

  // ---------------------------------------------------------------- port/class table
  // The zero sweep also clears words 32 to 63, which the function never uses
  assign age_portclass  = age_read_go | age_portclass_write_go;
  assign portclass_zero = zero_run & (zero_index[8:6] == 3'd0);

  assign pc_men  = portclass_zero | portclass_read_go | portclass_write | age_portclass;
  assign pc_wen  = portclass_zero | portclass_write | age_portclass_write_go;
  assign pc_addr = ({6{portclass_zero}} & zero_index[5:0])
                 | ({6{portclass_read_go}} & {1'b0, portclass_index})
                 | ({6{portclass_write}} & {1'b0, portclass_newest_index})
                 | ({6{age_portclass}} & {1'b0, age_index[4:0]});
  assign pc_din  = ({64{portclass_write}} & portclass_newest_word)
                 | ({64{age_portclass_write_go}} & age_portclass_word);

  // ---------------------------------------------------------------- read data registers
  // Loaded straight from the macro pins in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow0_fetched      <= 1'b0;
      flow1_fetched      <= 1'b0;
      subscriber_fetched <= 1'b0;
      portclass_fetched  <= 1'b0;
    end else begin
      flow0_fetched      <= flow0_men & ~flow0_wen;
      flow1_fetched      <= flow1_men & ~flow1_wen;
      subscriber_fetched <= sub_men & ~sub_wen;
      portclass_fetched  <= pc_men & ~pc_wen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow0_word <= '0;
    end else if (flow0_fetched) begin
      flow0_word <= flow0_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow1_word <= '0;
    end else if (flow1_fetched) begin
      flow1_word <= flow1_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subscriber_word <= '0;
    end else if (subscriber_fetched) begin
      subscriber_word <= sub_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      portclass_word <= '0;
    end else if (portclass_fetched) begin
      portclass_word <= pc_dout;
    end
  end

endmodule
