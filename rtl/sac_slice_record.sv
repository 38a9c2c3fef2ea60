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
  input  logic [FIELD_WIDTH-1:0]            check_value,
  input  logic [FIELD_WIDTH-1:0]            check_row_bound,
  input  logic [SLOTS-1:0]                  check_slot_match,
  input  logic [SLOTS-1:0][FIELD_BITS-1:0]  check_slot_field,
  input  logic [SLOTS-1:0][FIELD_WIDTH-1:0] check_slot_store,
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
  logic [FIELD_WIDTH-1:0]            p2_value;
  logic [FIELD_WIDTH-1:0]            p2_row_bound;
  logic [SLOTS-1:0]                  p2_slot_match;
  logic [SLOTS-1:0][FIELD_BITS-1:0]  p2_slot_field;
  logic [SLOTS-1:0][FIELD_WIDTH-1:0] p2_slot_store;
  logic [FIELD_BITS-1:0]             lowest_field;
  logic [FIELD_WIDTH-1:0]            own_bound;
  logic [FIELD_WIDTH-1:0]            bound;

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
    p2_value      <= check_value;
    p2_row_bound  <= check_row_bound;
    p2_slot_match <= check_slot_match;
    p2_slot_field <= check_slot_field;
    p2_slot_store <= check_slot_store;
  end

  // ---------------------------------------------------------------------------
  // Bound of the lowest failing field
  // ---------------------------------------------------------------------------
  always_comb begin
    lowest_field = '0;
    for (int field = FIELDS - 1; field >= 0; field--) begin
      if (p2_mask[field]) begin
        lowest_field = FIELD_BITS'(field);
      end
    end
  end

  // last stores of the slots that own that field
  always_comb begin
    own_bound = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (p2_slot_match[slot] && p2_slot_field[slot] == lowest_field && p2_slot_store[slot] > own_bound) begin
        own_bound = p2_slot_store[slot];
      end
    end
  end

  assign bound = (own_bound > p2_row_bound) ? own_bound : p2_row_bound;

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
    flag_value <= p2_value;
    flag_bound <= bound;
  end

endmodule
