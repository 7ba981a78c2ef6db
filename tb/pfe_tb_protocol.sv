`timescale 1ns/1ps

// Port rules of pfe_top seen from outside: valid/ready stability, the
// four-phase register handshake, and outputs held quiet while a reset acts.
// Every violation is reported with $error and counted in errors.
module pfe_tb_protocol (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         ie_in_valid,
  input  logic         ie_in_ready,
  input  logic [127:0] ie_in_data,
  input  logic         ie_out_valid,
  input  logic         ie_out_ready,
  input  logic [127:0] ie_out_data,
  input  logic [1:0]   nl_rx_credit,
  input  logic         nl_tx_valid,
  input  logic         nl_up,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata,
  output int           errors
);

  initial errors = 0;

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL: protocol: %s (time %0t)", message, $time);
    $error("protocol: %s", message);
  endfunction

  // reset history, newest sample in bit 0
  logic [5:0] rst_history = '1;
  logic [5:0] cfg_rst_history = '1;

  always @(posedge clk) begin
    rst_history <= {rst_history[4:0], rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_rst_history <= {cfg_rst_history[4:0], cfg_rst_n};
  end

  // A port must be quiet where every reading of the reset latency puts the
  // logic in reset: the synchronizer alone (2 cycles) up to the synchronizer
  // and the distribution (4 cycles), plus the port register. The cfg_clk side
  // has the synchronizer alone.
  logic clk_reset_held;
  logic clk_reset_near;
  logic cfg_reset_held;
  logic cfg_reset_near;

  assign clk_reset_held = (rst_history[5:2] == 4'b0000);
  assign clk_reset_near = !rst_n || (rst_history != '1);
  assign cfg_reset_held = !cfg_rst_history[2] && !cfg_rst_history[3];
  assign cfg_reset_near = !cfg_rst_n || (cfg_rst_history != '1);

  // quiet outputs in reset
  always @(posedge clk) begin
    if (clk_reset_held) begin
      if (ie_in_ready !== 1'b0) begin
        report("ie_in_ready is not 0 in reset");
      end
      if (ie_out_valid !== 1'b0) begin
        report("ie_out_valid is not 0 in reset");
      end
      if (nl_tx_valid !== 1'b0) begin
        report("nl_tx_valid is not 0 in reset");
      end
      if (nl_rx_credit !== 2'b00) begin
        report("nl_rx_credit is not 0 in reset");
      end
      if (nl_up !== 1'b0) begin
        report("nl_up is not 0 in reset");
      end
    end
  end

  // nothing is judged before the first reset has acted
  logic cfg_reset_seen = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_reset_held) begin
      cfg_reset_seen <= 1'b1;
    end
    if (cfg_reset_held && cfg_ack !== 1'b0) begin
      report("cfg_ack is not 0 in cfg_rst_n");
    end
  end

  // valid/ready stability
  logic         ie_in_waiting = 1'b0;
  logic [127:0] ie_in_held;
  logic         ie_out_waiting = 1'b0;
  logic [127:0] ie_out_held;

  always @(posedge clk) begin
    if (ie_in_waiting && !clk_reset_near) begin
      if (ie_in_valid !== 1'b1 || ie_in_data !== ie_in_held) begin
        report("ie_in_valid fell or ie_in_data changed before the word moved");
      end
    end
    if (ie_out_waiting && !clk_reset_near) begin
      if (ie_out_valid !== 1'b1 || ie_out_data !== ie_out_held) begin
        report("ie_out_valid fell or ie_out_data changed before the word moved");
      end
    end
    ie_in_waiting <= (ie_in_valid === 1'b1) && (ie_in_ready !== 1'b1);
    ie_in_held <= ie_in_data;
    ie_out_waiting <= (ie_out_valid === 1'b1) && (ie_out_ready !== 1'b1);
    ie_out_held <= ie_out_data;
  end

  // four-phase register handshake
  logic        previous_req = 1'b0;
  logic        previous_ack = 1'b0;
  logic        previous_we;
  logic [7:0]  previous_addr;
  logic [31:0] previous_wdata;
  logic [31:0] previous_rdata;
  logic        acknowledged = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1 && previous_ack !== 1'b1) begin
      if (previous_req !== 1'b1 && !cfg_reset_near) begin
        report("cfg_ack rose without a request");
      end
      if (acknowledged && cfg_reset_seen) begin
        report("cfg_ack rose twice for one request");
      end
      acknowledged <= 1'b1;
    end
    if (cfg_ack === 1'b0 && previous_ack === 1'b1 && !cfg_reset_near) begin
      if (previous_req !== 1'b0) begin
        report("cfg_ack fell while cfg_req was still 1");
      end
    end
    if (cfg_ack === 1'b1 && previous_ack === 1'b1 && cfg_rdata !== previous_rdata && !cfg_reset_near) begin
      report("cfg_rdata changed while cfg_ack was 1");
    end
    if (cfg_req === 1'b1 && previous_req !== 1'b1) begin
      if (cfg_ack !== 1'b0 && !cfg_reset_near) begin
        report("cfg_req rose before cfg_ack fell");
      end
      acknowledged <= 1'b0;
    end
    if (previous_req === 1'b1 && previous_ack !== 1'b1 && !cfg_reset_near) begin
      if (cfg_req !== 1'b1) begin
        report("cfg_req fell before cfg_ack rose");
      end
      if (cfg_we !== previous_we || cfg_addr !== previous_addr || cfg_wdata !== previous_wdata) begin
        report("request fields changed before cfg_ack rose");
      end
    end
    previous_req <= cfg_req;
    previous_ack <= cfg_ack;
    previous_we <= cfg_we;
    previous_addr <= cfg_addr;
    previous_wdata <= cfg_wdata;
    previous_rdata <= cfg_rdata;
  end

endmodule
