// ----------------------------------------------------------------------------
// sac_slice_merge.sv
// P1 register, forward register and check result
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
  input  logic [SLOTS-1:0][FIELD_WIDTH-1:0] own_value,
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
  output logic [FIELD_BITS-1:0]             check_lowest,
  output logic [FIELD_WIDTH-1:0]            check_value_low,
  output logic [FIELD_WIDTH-1:0]            check_value_high,
  output logic [SLOTS-1:0]                  check_slot_match,
  output logic [SLOTS-1:0][FIELD_BITS-1:0]  check_slot_field,
  output logic [SLOTS-1:0][FIELD_WIDTH-1:0] check_slot_store,
  output logic [ROW_WIDTH-1:0]              forward_row
);

  localparam int HALF_FIELDS = FIELDS / 2;

  logic                              p1_load;
  logic                              p1_forward;
  logic                              p1_clk;
  logic [AGENT_BITS-1:0]             p1_agent;
  logic [LINE_BITS-1:0]              p1_line;
  logic [ROW_WIDTH-1:0]              p1_data;
  logic [SLOTS-1:0]                  p1_slot_match;
  logic [SLOTS-1:0][FIELD_BITS-1:0]  p1_slot_field;
  logic [SLOTS-1:0][FIELD_WIDTH-1:0] p1_slot_store;
  logic [SLOTS-1:0][FIELD_WIDTH-1:0] p1_slot_value;
  logic [SLOTS-1:0]                  slot_below;
  logic                              forward_clk;
  logic [ROW_WIDTH-1:0]              merged_row;
  logic [FIELDS-1:0]                 row_below;
  logic [FIELDS-1:0]                 own_fail;
  logic [HALF_FIELDS-1:0]            low_fail;
  logic [HALF_FIELDS-1:0]            high_fail;
  logic [HALF_FIELDS-1:0]            low_lowest;
  logic [HALF_FIELDS-1:0]            high_lowest;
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
    p1_slot_value <= own_value;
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
  // The compare is a unit of its own, so that synthesis can map it for delay.
  // It starts from the macro data, about 240 ps into the cycle, and ends at
  // the macro write mask.
  sac_slice_compare u_compare (
    .forward      (p1_forward),
    .forward_row  (forward_row),
    .read_data    (read_data),
    .observed_row (p1_data),
    .field_below  (row_below),
    .field_rose   (write_fields),
    .merged_row   (merged_row)
  );

  // own regression per slot and field
  always_comb begin
    own_fail = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_below[slot] = p1_slot_match[slot] && p1_slot_value[slot] < p1_slot_store[slot];
      if (slot_below[slot]) begin
        own_fail[p1_slot_field[slot]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check result
  // ---------------------------------------------------------------------------
  assign check_mask  = row_below | own_fail;
  assign check_hit   = p1_load && (|check_mask);
  assign check_kind  = |slot_below;
  assign check_agent = p1_agent;
  assign check_line  = p1_line;

  always_comb begin
    check_lowest = '0;
    for (int field = FIELDS - 1; field >= 0; field--) begin
      if (check_mask[field]) begin
        check_lowest = FIELD_BITS'(field);
      end
    end
  end

  // The value of the lowest failing field is picked within each half here,
  // and the record stage chooses the half, to keep the select short after
  // the compare.
  assign low_fail    = check_mask[HALF_FIELDS-1:0];
  assign high_fail   = check_mask[FIELDS-1:HALF_FIELDS];
  assign low_lowest  = low_fail & (~low_fail + HALF_FIELDS'(1));
  assign high_lowest = high_fail & (~high_fail + HALF_FIELDS'(1));

  always_comb begin
    check_value_low  = '0;
    check_value_high = '0;
    for (int field = 0; field < HALF_FIELDS; field++) begin
      if (low_lowest[field]) begin
        check_value_low = check_value_low | p1_data[field * FIELD_WIDTH +: FIELD_WIDTH];
      end
      if (high_lowest[field]) begin
        check_value_high = check_value_high | p1_data[(HALF_FIELDS + field) * FIELD_WIDTH +: FIELD_WIDTH];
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
