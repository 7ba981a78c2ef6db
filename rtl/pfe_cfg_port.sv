// Register port, cfg_clk side of the four-phase handshake.
// The request fields are captured at the edge while no access is in flight
// and stay stable until the clk side has acknowledged. The read data crosses
// from the clk side's hold register once the synchronized acknowledge is
// seen, and cfg_ack falls only after both cfg_req and that acknowledge fall.
module pfe_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_flag,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_flag,
  input  logic [31:0] held_read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKED
  } port_state_t;

  port_state_t state;
  logic        req_q;
  logic        acknowledge_sync;

  pfe_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .d  (acknowledge_flag),
    .q  (acknowledge_sync)
  );

  // edge registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  // request fields, held while an access is in flight
  always_ff @(posedge cfg_clk) begin
    if (state == PORT_IDLE) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= PORT_IDLE;
      request_flag <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (req_q && !acknowledge_sync) begin
            request_flag <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync) begin
            cfg_rdata <= held_read_data;
            cfg_ack <= 1'b1;
            request_flag <= 1'b0;
            state <= PORT_ACKED;
          end
        end
        default: begin
          if (!req_q && !acknowledge_sync) begin
            cfg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

endmodule
