// ----------------------------------------------------------------------------
// sac_slice_own_table.sv
// Slot map and last-store table with P0 lookup
// ----------------------------------------------------------------------------
module sac_slice_own_table
  import sac_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              cfg_clear,
  input  logic                              cfg_map_we,
  input  logic [AGENT_BITS-1:0]             cfg_map_agent,
  input  logic                              cfg_map_slot,
  input  logic [MAP_WIDTH-1:0]              cfg_map_wdata,
  output logic [MAP_WIDTH-1:0]              cfg_map_rdata,
  input  logic                              p0_valid,
  input  logic                              p0_kind,
  input  logic [AGENT_BITS-1:0]             p0_agent,
  input  logic [LINE_BITS-1:0]              p0_line,
  input  logic [FIELD_BITS-1:0]             p0_field,
  input  logic [ROW_WIDTH-1:0]              p0_data,
  output logic [SLOTS-1:0]                  own_match,
  output logic [SLOTS-1:0][FIELD_BITS-1:0]  own_field,
  output logic [SLOTS-1:0][FIELD_WIDTH-1:0] own_store,
  output logic [SLOTS-1:0][FIELD_WIDTH-1:0] own_value,
  output logic                              unmapped
);

  localparam int VALID_BIT = MAP_WIDTH - 1;

  logic [AGENTS-1:0][SLOTS-1:0][MAP_WIDTH-1:0]   map_table;
  logic [AGENTS-1:0][SLOTS-1:0]                  store_valid;
  logic [AGENTS-1:0][SLOTS-1:0][FIELD_WIDTH-1:0] store_table;
  logic [MAP_WIDTH-1:0]                          map_next;
  logic [SLOTS-1:0]                              store_hit;
  logic                                          incoming_hit;
  logic [SLOTS-1:0]                              stored_hit;
  logic [SLOTS-1:0][MAP_WIDTH-1:0]               lookup_map;
  logic [SLOTS-1:0]                              lookup_store_valid;
  logic [SLOTS-1:0][FIELD_WIDTH-1:0]             lookup_store;
  logic [SLOTS-1:0][MAP_WIDTH-1:0]               read_map;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  assign map_next = rst ? '0 : cfg_map_wdata;

  for (genvar agent = 0; agent < AGENTS; agent++) begin : g_agent
    logic store_by_agent;

    assign store_by_agent = p0_valid && p0_kind && p0_agent == AGENT_BITS'(agent);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic                   map_write;
      logic                   map_clk;
      logic [MAP_WIDTH-1:0]   map_entry;
      logic                   store_write;
      logic                   store_clk;
      logic                   store_entry_valid;
      logic [FIELD_WIDTH-1:0] store_entry;

      assign map_write = cfg_map_we && cfg_map_agent == AGENT_BITS'(agent) && cfg_map_slot == 1'(slot);

      // The entry's own map write decode stands in for the rewrite test of the
      // P0 lookup, so the configuration inputs stay a few gates from the gate.
      assign store_write = store_by_agent && (map_write ? incoming_hit : stored_hit[slot]);

      // map entry, reset to an invalid slot
      sac_clock_gate u_map_gate (
        .clk       (clk),
        .enable    (rst || map_write),
        .scan_en   (scan_en),
        .gated_clk (map_clk)
      );

      always_ff @(posedge map_clk) begin
        map_entry <= map_next;
      end

      // A store that matches the slot being rewritten in the same cycle keeps
      // its value, so the store wins over the zeroing of a map write.
      always_ff @(posedge clk) begin
        if (rst || cfg_clear) begin
          store_entry_valid <= 1'b0;
        end else if (store_write) begin
          store_entry_valid <= 1'b1;
        end else if (map_write) begin
          store_entry_valid <= 1'b0;
        end
      end

      // last-store value, qualified by its valid bit
      sac_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (store_write),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
      );

      always_ff @(posedge store_clk) begin
        store_entry <= p0_data[FIELD_WIDTH-1:0];
      end

      assign map_table[agent][slot]   = map_entry;
      assign store_valid[agent][slot] = store_entry_valid;
      assign store_table[agent][slot] = store_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // P0 lookup
  // ---------------------------------------------------------------------------
  assign lookup_map         = map_table[p0_agent];
  assign lookup_store_valid = store_valid[p0_agent];
  assign lookup_store       = store_table[p0_agent];

  // store against the stored and the incoming entry
  assign incoming_hit = cfg_map_wdata[VALID_BIT]
                     && cfg_map_wdata[FIELD_BITS +: LINE_BITS] == p0_line
                     && cfg_map_wdata[FIELD_BITS-1:0] == p0_field;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lookup
    logic                 rewrite;
    logic [MAP_WIDTH-1:0] entry;

    assign entry   = lookup_map[slot];
    assign rewrite = cfg_map_we && cfg_map_agent == p0_agent && cfg_map_slot == 1'(slot);

    assign stored_hit[slot] = entry[VALID_BIT]
                           && entry[FIELD_BITS +: LINE_BITS] == p0_line
                           && entry[FIELD_BITS-1:0] == p0_field;

    assign store_hit[slot] = p0_valid && p0_kind && (rewrite ? incoming_hit : stored_hit[slot]);

    // A slot rewritten in this cycle reads its last store as zero, which can
    // neither fail a field nor raise a bound, so it is dropped from the load
    // check and the old entry serves the rest.
    assign own_match[slot] = entry[VALID_BIT] && entry[FIELD_BITS +: LINE_BITS] == p0_line && !rewrite;
    assign own_field[slot] = entry[FIELD_BITS-1:0];
    assign own_store[slot] = lookup_store_valid[slot] ? lookup_store[slot] : '0;
    assign own_value[slot] = p0_data[own_field[slot] * FIELD_WIDTH +: FIELD_WIDTH];
  end

  // ---------------------------------------------------------------------------
  // Registered outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      unmapped <= 1'b0;
    end else begin
      unmapped <= p0_valid && p0_kind && !(|store_hit);
    end
  end

  assign read_map = map_table[cfg_map_agent];

  always_ff @(posedge clk) begin
    cfg_map_rdata <= read_map[cfg_map_slot];
  end

endmodule
