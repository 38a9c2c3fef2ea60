// ----------------------------------------------------------------------------
// sac_log.sv
// Violation log macros and their shared port
// ----------------------------------------------------------------------------
module sac_log
  import sac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          write_enable,
  input  logic [$clog2(LOG_DEPTH)-1:0]  write_index,
  input  logic [ENTRY_WIDTH-1:0]        write_entry,

  input  logic                          read_request,
  input  logic [$clog2(LOG_DEPTH)-1:0]  read_index,
  output logic                          read_grant,
  output logic [ENTRY_WIDTH-1:0]        read_data
);

  localparam int HALF = ENTRY_WIDTH / 2;

  logic                         ram_enable;
  logic                         ram_write;
  logic [$clog2(LOG_DEPTH)-1:0] ram_address;
  logic [ENTRY_WIDTH-1:0]       ram_data;
  logic                         data_clk;

  // ------------------------------------------------------------------------
  // Port arbitration, writer first
  // ------------------------------------------------------------------------
  assign read_grant = read_request && !write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= write_enable || read_request;
      ram_write  <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      ram_address <= write_index;
    end else begin
      ram_address <= read_index;
    end
  end

  sac_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_data <= write_entry;
  end

  // ------------------------------------------------------------------------
  // Macros, low and high halves
  // ------------------------------------------------------------------------
  sac_ram_256x64 u_ram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data[HALF-1:0]),
    .read_data  (read_data[HALF-1:0])
  );

  sac_ram_256x64 u_ram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data[ENTRY_WIDTH-1:HALF]),
    .read_data  (read_data[ENTRY_WIDTH-1:HALF])
  );

endmodule
