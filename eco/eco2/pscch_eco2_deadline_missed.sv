// Release 1.5's deadline-missed flag and its drain register, in terms of the 1.4 layout's register outputs, all
// QN, so that each gate can be bound to a spare cell. The two flops are spare flops outside this module: it gives
// their next states and reads them back on their QN pins.
module pscch_eco2_deadline_missed (
  input  logic        reset_qn,
  input  logic [2:0]  state_qn,
  input  logic [19:0] deadline_qn,
  input  logic        request_qn,
  input  logic        request_previous_qn,
  input  logic        write_qn,
  input  logic [13:0] word_addr_qn,
  input  logic        wdata_10_qn,
  input  logic        drain_previous_qn,
  input  logic        deadline_missed_qn,
  input  logic        rdata_10_next_1p4,
  output logic        drain_previous_next,
  output logic        deadline_missed_next,
  output logic        rdata_10_next
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd5;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [19:0] DEADLINE_LIMIT = 20'd90000;

  logic        reset;
  logic [2:0]  state;
  logic [19:0] deadline;
  logic [13:0] word_addr;
  logic        access;
  logic        status_access;
  logic        slot_closed;
  logic        set_flag;
  logic        clear_flag;

  assign reset = ~reset_qn;
  assign state = ~state_qn;
  assign deadline = ~deadline_qn;
  assign word_addr = ~word_addr_qn;

  // Register port strobe, as the crossing makes it
  assign access = ~request_qn & request_previous_qn;
  assign status_access = access & (word_addr == ADDR_STATUS);

  // Drain register
  assign drain_previous_next = ~reset & (state == STATE_DRAIN);

  // Flag, set on the cycle after DEADLINE loads and kept over a clear in that cycle
  assign slot_closed = ~drain_previous_qn & (state == STATE_IDLE);
  assign set_flag = slot_closed & (deadline > DEADLINE_LIMIT);
  assign clear_flag = status_access & ~write_qn & ~wdata_10_qn;
  assign deadline_missed_next = ~reset & (set_flag | (~deadline_missed_qn & ~clear_flag));

  // Read data bit 10: STATUS reads zero there in 1.4, so the flag is ORed onto 1.4's next state
  assign rdata_10_next = rdata_10_next_1p4 | (~reset & status_access & write_qn & ~deadline_missed_qn);

endmodule
