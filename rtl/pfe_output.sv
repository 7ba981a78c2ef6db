// OUTPUT sequencer: home forces to ie_out, then halo forces to nl_tx.
// Each bead's force and its bead-store record are read in the same cycle and
// land, one cycle later, in a two-entry queue that holds the word until the
// integration engine port or the link transmitter takes it. OUTPUT ends once
// the last home word has moved on ie_out and the last force flit on nl_tx.
module pfe_output (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         output_begin,
  input  logic [10:0]                  home_count,
  input  logic [10:0]                  halo_count,
  output logic                         read,
  output logic [10:0]                  read_index,
  input  logic [127:0]                 bead_data,
  input  logic [pfe_pkg::FORCE3_W-1:0] force_data,
  output logic                         home_force_valid,
  output logic [127:0]                 home_force_word,
  input  logic                         home_force_take,
  input  logic                         home_force_moved,
  output logic                         flit_valid,
  output logic [127:0]                 flit_word,
  input  logic                         flit_take,
  input  logic                         flit_sent,
  output logic                         output_done
);

  import pfe_pkg::*;

  localparam int WIDTH = 1 + INDEX_W + ID_W + 4 + FORCE3_W;

  logic                active;
  logic                reads_left;
  logic                read_halo;
  logic                read_last_home;
  logic                read_q;
  logic [10:0]         read_index_q;
  logic [10:0]         moved;
  logic [10:0]         sent;
  logic [1:0]          level;
  logic [1:0]          level_written;
  logic                write_pointer;
  logic                read_pointer;
  logic [1:0][WIDTH-1:0] entry;
  logic                take;
  logic                head_valid;
  logic                head_halo;
  logic [INDEX_W-1:0]  head_index;
  logic [ID_W-1:0]     head_id;
  logic [3:0]          head_tag;
  logic [FORCE3_W-1:0] head_force;

  // read sequence: home 0 .. HOME_COUNT-1, then halo 1024 .. 1024+HALO_COUNT-1
  assign read = active && reads_left && (level_written < 2'd2);
  assign read_last_home = !read_halo && (read_index + 11'd1 == home_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      reads_left <= 1'b0;
      read_halo <= 1'b0;
      read_index <= '0;
      read_q <= 1'b0;
      moved <= '0;
      sent <= '0;
    end else begin
      read_q <= read;
      if (output_begin) begin
        active <= 1'b1;
        moved <= '0;
        sent <= '0;
        if (home_count != 11'd0) begin
          reads_left <= 1'b1;
          read_halo <= 1'b0;
          read_index <= '0;
        end else begin
          reads_left <= (halo_count != 11'd0);
          read_halo <= 1'b1;
          read_index <= 11'd1024;
        end
      end else begin
        if (output_done) begin
          active <= 1'b0;
        end
        if (read) begin
          if (read_last_home) begin
            reads_left <= (halo_count != 11'd0);
            read_halo <= 1'b1;
            read_index <= 11'd1024;
          end else begin
            if (read_halo && ({1'b0, read_index} + 12'd1 == 12'd1024 + {1'b0, halo_count})) begin
              reads_left <= 1'b0;
            end
            read_index <= read_index + 11'd1;
          end
        end
        if (home_force_moved) begin
          moved <= moved + 11'd1;
        end
        if (flit_sent) begin
          sent <= sent + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_index_q <= read_index;
    end
  end

  assign output_done = active && !output_begin && (moved == home_count) && (sent == halo_count);

  // two-entry queue, written in the cycle after each read
  assign take = home_force_take || flit_take;
  assign level_written = level + {1'b0, read_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (read_q) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
      // take arrives late, from the ie_out_ready pin, so it only selects
      if (take) begin
        level <= level_written - 2'd1;
      end else begin
        level <= level_written;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    pfe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((read_q && (write_pointer == 1'(e))) || reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {read_index_q[10], read_index_q, bead_data[ID_LSB +: ID_W], bead_data[125:122], force_data};
    end

    assign entry[e] = value;
  end

  assign head_valid = (level != 2'd0);
  assign {head_halo, head_index, head_id, head_tag, head_force} = entry[read_pointer];

  // words as the ports carry them
  assign home_force_valid = head_valid && !head_halo;
  assign home_force_word = {FLIT_HOME_FORCE, 4'd0, 24'd0, head_index, head_id, head_force};
  assign flit_valid = head_valid && head_halo;
  assign flit_word = {FLIT_FORCE, head_tag, 35'd0, head_id, head_force};

endmodule
