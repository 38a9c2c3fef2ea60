// ----------------------------------------------------------------------------
// sac_slice_record.sv
// Flag register and flag record of the slice
// ----------------------------------------------------------------------------
module sac_slice_record
  import sac_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              check_hit,
  input  logic [FIELDS-1:0]                 check_mask,
  input  logic                              check_kind,
  input  logic [AGENT_BITS-1:0]             check_agent,
  input  logic [LINE_BITS-1:0]              check_line,
  input  logic [FIELD_BITS-1:0]             check_lowest,
  input  logic [FIELD_WIDTH-1:0]            check_value_low,
  input  logic [FIELD_WIDTH-1:0]            check_value_high,
  input  logic [SLOTS-1:0]                  check_slot_match,
  input  logic [SLOTS-1:0][FIELD_BITS-1:0]  check_slot_field,
  input  logic [SLOTS-1:0][FIELD_WIDTH-1:0] check_slot_store,
  input  logic [ROW_WIDTH-1:0]              forward_row,
  output logic                              flag_hit,
  output logic                              flag_valid,
  output logic [AGENT_BITS-1:0]             flag_agent,
  output logic [LINE_BITS-1:0]              flag_line,
  output logic                              flag_kind,
  output logic [FIELDS-1:0]                 flag_mask,
  output logic [FIELD_WIDTH-1:0]            flag_value,
  output logic [FIELD_WIDTH-1:0]            flag_bound
);

  logic [FIELDS-1:0]                 p2_mask;
  logic                              p2_kind;
  logic [AGENT_BITS-1:0]             p2_agent;
  logic [LINE_BITS-1:0]              p2_line;
  logic [FIELD_BITS-1:0]             p2_lowest;
  logic [FIELD_WIDTH-1:0]            p2_value_low;
  logic [FIELD_WIDTH-1:0]            p2_value_high;
  logic [SLOTS-1:0]                  p2_slot_match;
  logic [SLOTS-1:0][FIELD_BITS-1:0]  p2_slot_field;
  logic [SLOTS-1:0][FIELD_WIDTH-1:0] p2_slot_store;
  logic                              p2_store_order;
  logic [SLOTS-1:0]                  slot_hit;
  logic [FIELD_WIDTH-1:0]            store_high;
  logic [FIELD_WIDTH-1:0]            own_bound;
  logic [FIELD_WIDTH-1:0]            row_bound;
  logic [FIELD_WIDTH-1:0]            bound;
  logic [FIELD_WIDTH-1:0]            value;

  // ---------------------------------------------------------------------------
  // Flag register, edge 3
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_hit <= 1'b0;
    end else begin
      flag_hit <= check_hit;
    end
  end

  always_ff @(posedge clk) begin
    p2_mask       <= check_mask;
    p2_kind       <= check_kind;
    p2_agent      <= check_agent;
    p2_line       <= check_line;
    p2_lowest     <= check_lowest;
    p2_value_low  <= check_value_low;
    p2_value_high <= check_value_high;
    p2_slot_match <= check_slot_match;
    p2_slot_field <= check_slot_field;
    p2_slot_store <= check_slot_store;
  end

  // The two last stores are ordered a stage early, to leave one compare
  // after the field select.
  always_ff @(posedge clk) begin
    p2_store_order <= check_slot_store[1] > check_slot_store[0];
  end

  // ---------------------------------------------------------------------------
  // Value and bound of the lowest failing field
  // ---------------------------------------------------------------------------
  assign value = p2_lowest[FIELD_BITS-1] ? p2_value_high : p2_value_low;

  // The forward register still holds the merged row of this load. Where the
  // row check fails, the merged field is the row maximum. Where only the own
  // check fails, the last store lies above the load value and so above the
  // merged field, and the merged field cannot raise the bound.
  assign row_bound = forward_row[p2_lowest * FIELD_WIDTH +: FIELD_WIDTH];

  // last stores of the slots that own the field
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_hit[slot] = p2_slot_match[slot] && p2_slot_field[slot] == p2_lowest;
  end

  assign store_high = p2_store_order ? p2_slot_store[1] : p2_slot_store[0];

  assign own_bound = (slot_hit == 2'b11) ? store_high
                   : slot_hit[1]          ? p2_slot_store[1]
                   : slot_hit[0]          ? p2_slot_store[0]
                   :                        '0;

  assign bound = (own_bound > row_bound) ? own_bound : row_bound;

  // ---------------------------------------------------------------------------
  // Record register, edge 4
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= flag_hit;
    end
  end

  always_ff @(posedge clk) begin
    flag_agent <= p2_agent;
    flag_line  <= p2_line;
    flag_kind  <= p2_kind;
    flag_mask  <= p2_mask;
    flag_value <= value;
    flag_bound <= bound;
  end

endmodule
