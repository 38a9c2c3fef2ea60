// ----------------------------------------------------------------------------
// sac_slice_merge.sv
// P1 register, row compare, maximum merge and forward
// ----------------------------------------------------------------------------
module sac_slice_merge
  import sac_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              cfg_clear,
  input  logic                              p0_valid,
  input  logic                              p0_kind,
  input  logic [AGENT_BITS-1:0]             p0_agent,
  input  logic [LINE_BITS-1:0]              p0_line,
  input  logic [ROW_WIDTH-1:0]              p0_data,
  input  logic [SLOTS-1:0]                  own_match,
  input  logic [SLOTS-1:0][FIELD_BITS-1:0]  own_field,
  input  logic [SLOTS-1:0][FIELD_WIDTH-1:0] own_store,
  input  logic [SLOTS-1:0]                  own_below,
  input  logic [ROW_WIDTH-1:0]              read_data,
  output logic                              write_load,
  output logic [ROW_BITS-1:0]               write_row,
  output logic [ROW_WIDTH-1:0]              write_data,
  output logic [FIELDS-1:0]                 write_fields,
  output logic                              check_hit,
  output logic [FIELDS-1:0]                 check_mask,
  output logic                              check_kind,
  output logic [AGENT_BITS-1:0]             check_agent,
  output logic [LINE_BITS-1:0]              check_line,
  output logic [FIELD_WIDTH-1:0]            check_value,
  output logic [FIELD_WIDTH-1:0]            check_row_bound,
  output logic [SLOTS-1:0]                  check_slot_match,
  output logic [SLOTS-1:0][FIELD_BITS-1:0]  check_slot_field,
  output logic [SLOTS-1:0][FIELD_WIDTH-1:0] check_slot_store
);

  logic                              p1_load;
  logic                              p1_forward;
  logic                              p1_clk;
  logic [AGENT_BITS-1:0]             p1_agent;
  logic [LINE_BITS-1:0]              p1_line;
  logic [ROW_WIDTH-1:0]              p1_data;
  logic [SLOTS-1:0]                  p1_slot_match;
  logic [SLOTS-1:0][FIELD_BITS-1:0]  p1_slot_field;
  logic [SLOTS-1:0][FIELD_WIDTH-1:0] p1_slot_store;
  logic [SLOTS-1:0]                  p1_slot_below;
  logic                              forward_clk;
  logic [ROW_WIDTH-1:0]              forward_row;
  logic [ROW_WIDTH-1:0]              held_row;
  logic [ROW_WIDTH-1:0]              merged_row;
  logic [FIELDS-1:0]                 row_below;
  logic [FIELDS-1:0]                 own_fail;
  logic [FIELDS-1:0]                 lowest_fail;
  logic [ROW_BITS-1:0]               p0_row;
  logic [ROW_BITS-1:0]               p1_row;

  assign p0_row = {p0_agent, p0_line};
  assign p1_row = {p1_agent, p1_line};

  // ---------------------------------------------------------------------------
  // P1 register
  // ---------------------------------------------------------------------------
  // Only loads go on past P0. The row match is taken one stage early, so the
  // forward select is a flop when the macro data arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_load <= 1'b0;
    end else begin
      p1_load <= p0_valid && !p0_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_clear) begin
      p1_forward <= 1'b0;
    end else begin
      p1_forward <= p1_load && p0_row == p1_row;
    end
  end

  sac_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (p0_valid && !p0_kind),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_agent      <= p0_agent;
    p1_line       <= p0_line;
    p1_data       <= p0_data;
    p1_slot_match <= own_match;
    p1_slot_field <= own_field;
    p1_slot_store <= own_store;
    p1_slot_below <= own_below;
  end

  // ---------------------------------------------------------------------------
  // Forward register
  // ---------------------------------------------------------------------------
  sac_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (p1_load),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_row <= merged_row;
  end

  // ---------------------------------------------------------------------------
  // Field compare and merge
  // ---------------------------------------------------------------------------
  // The write mask is the rise of each field, so the macro takes the load data
  // itself and the maximum select stays off the write path.
  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    logic [FIELD_WIDTH-1:0] observed;
    logic [FIELD_WIDTH-1:0] held;

    assign observed = p1_data[field * FIELD_WIDTH +: FIELD_WIDTH];
    assign held     = p1_forward ? forward_row[field * FIELD_WIDTH +: FIELD_WIDTH]
                                 : read_data[field * FIELD_WIDTH +: FIELD_WIDTH];

    assign row_below[field]    = observed < held;
    assign write_fields[field] = observed > held;

    assign held_row[field * FIELD_WIDTH +: FIELD_WIDTH]   = held;
    assign merged_row[field * FIELD_WIDTH +: FIELD_WIDTH] = write_fields[field] ? observed : held;
  end

  // own regression per field
  always_comb begin
    own_fail = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (p1_slot_below[slot]) begin
        own_fail[p1_slot_field[slot]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check result
  // ---------------------------------------------------------------------------
  assign check_mask  = row_below | own_fail;
  assign check_hit   = p1_load && (|check_mask);
  assign check_kind  = |p1_slot_below;
  assign check_agent = p1_agent;
  assign check_line  = p1_line;
  assign lowest_fail = check_mask & (~check_mask + FIELDS'(1));

  // value and row maximum of the lowest failing field
  always_comb begin
    check_value     = '0;
    check_row_bound = '0;
    for (int field = 0; field < FIELDS; field++) begin
      if (lowest_fail[field]) begin
        check_value     = check_value | p1_data[field * FIELD_WIDTH +: FIELD_WIDTH];
        check_row_bound = check_row_bound | held_row[field * FIELD_WIDTH +: FIELD_WIDTH];
      end
    end
  end

  assign check_slot_match = p1_slot_match;
  assign check_slot_field = p1_slot_field;
  assign check_slot_store = p1_slot_store;

  // ---------------------------------------------------------------------------
  // Macro write request
  // ---------------------------------------------------------------------------
  assign write_load = p1_load;
  assign write_row  = p1_row;
  assign write_data = p1_data;

endmodule
