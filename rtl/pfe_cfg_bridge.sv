// Register port, clk side of the four-phase handshake.
// The synchronized request is performed exactly once, in a cycle in which
// the clk-domain logic is out of reset, and the read data is held until the
// next access. The handshake flops and the hold register follow the
// cfg_clk-domain reset only, so a clk-domain reset in mid-access neither
// repeats nor loses the acknowledge.
module pfe_cfg_bridge (
  input  logic        clk,
  input  logic        bridge_reset,
  input  logic        reset,
  input  logic        request_flag,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_flag,
  output logic [31:0] held_read_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_ACCESS,
    BRIDGE_DONE
  } bridge_state_t;

  bridge_state_t state;
  logic          request_sync;

  pfe_sync u_request_sync (
    .clk(clk),
    .d  (request_flag),
    .q  (request_sync)
  );

  // the fields are stable while the request is up
  assign access_valid = (state == BRIDGE_ACCESS) && !reset;
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_data = request_data;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      state <= BRIDGE_IDLE;
      acknowledge_flag <= 1'b0;
      held_read_data <= '0;
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          if (request_sync && !reset) begin
            state <= BRIDGE_ACCESS;
          end
        end
        BRIDGE_ACCESS: begin
          if (!reset) begin
            held_read_data <= access_read_data;
            acknowledge_flag <= 1'b1;
            state <= BRIDGE_DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_flag <= 1'b0;
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
