// ----------------------------------------------------------------------------
// sac_apb_slave.sv
// APB4 slave, pclk side of the handshake
// ----------------------------------------------------------------------------
module sac_apb_slave (
  input  logic        pclk,
  input  logic        preset,
  input  logic        scan_en,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic        request_write,
  output logic        request_strobe_full,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t apb_state;
  logic       acknowledge_seen;
  logic       start;
  logic       finish;
  logic       request_clk;
  logic       response_clk;

  sac_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // ------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------
  // A new request waits for the acknowledge of the last one to fall, which
  // after an APB reset may belong to an abandoned transfer.
  assign start  = (apb_state == APB_IDLE) && apb_psel && !acknowledge_seen && !preset;
  assign finish = (apb_state == APB_WAIT) && apb_psel && apb_penable && acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            apb_state <= APB_WAIT;
            request   <= 1'b1;
          end
        end
        APB_WAIT: begin
          if (finish) begin
            apb_state   <= APB_RESPOND;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= read_error;
          end
        end
        default: begin
          apb_state   <= APB_IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Request fields
  // ------------------------------------------------------------------------
  sac_clock_gate u_request_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address     <= apb_paddr;
    request_wdata       <= apb_pwdata;
    request_write       <= apb_pwrite;
    request_strobe_full <= &apb_pstrb;
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  sac_clock_gate u_response_gate (
    .clk       (pclk),
    .enable    (finish || preset),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (preset) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_data;
    end
  end

endmodule
