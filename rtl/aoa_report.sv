// Report words of each measurement and the report FIFO.
module aoa_report
  import aoa_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            angle_valid,
  input  logic [1:0]      angle_entry,
  input  angles_t         angles,
  input  logic [3:0]      path_valid,
  input  logic [3:0][8:0] path_delay,
  input  logic [3:0]      proc_seq,
  input  logic            solver_done,
  input  logic            error_push,
  input  logic            rpt_ready,
  output logic [63:0]     rpt_data,
  output logic            rpt_valid,
  output logic            rpt_last,
  output logic            report_room,
  output logic            meas_done
);

  localparam int DEPTH = 8;

  // ENTRY RESULTS
  logic [3:0][15:0] entry_azimuth;
  logic [3:0][15:0] entry_elevation;
  logic [3:0][6:0]  entry_residual;
  logic [3:0][7:0]  entry_power;
  logic [6:0]       residual_code;

  assign residual_code = angles.residual[15] ? 7'd127 : angles.residual[14:8];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] azimuth;
    logic [15:0] elevation;
    logic [6:0]  residual;
    logic [7:0]  power;

    aoa_clock_gate u_entry_gate (
      .clk(clk),
      .enable(angle_valid & (angle_entry == 2'(e))),
      .test_enable(scan_en),
      .reset(rst),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      azimuth <= angles.azimuth;
      elevation <= angles.elevation;
      residual <= residual_code;
      power <= angles.power;
    end

    assign entry_azimuth[e] = azimuth;
    assign entry_elevation[e] = elevation;
    assign entry_residual[e] = residual;
    assign entry_power[e] = power;
  end

  // WORD SEQUENCER
  logic       push;
  logic       push_error;
  logic [1:0] push_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
      push_entry <= '0;
    end else if (solver_done || error_push) begin
      push <= 1'b1;
      push_entry <= '0;
    end else if (push) begin
      push <= push_entry != 2'd3;
      push_entry <= push_entry + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (solver_done || error_push) begin
      push_error <= error_push;
    end
  end

  assign meas_done = push & (push_entry == 2'd3);

  // WORD
  report_t word;

  always_comb begin
    word = '0;
    word.valid = path_valid[push_entry] & ~push_error;
    word.frame_error = push_error;
    word.entry = push_entry;
    word.seq_num = proc_seq;
    if (word.valid) begin
      word.delay = path_delay[push_entry];
      word.azimuth = entry_azimuth[push_entry];
      word.elevation = entry_elevation[push_entry];
      word.power = entry_power[push_entry];
      word.residual = entry_residual[push_entry];
    end
  end

  // FIFO
  logic [DEPTH-1:0][63:0] fifo_word;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             fill;
  logic                   occupied;
  logic                   load;
  logic [63:0]            head;

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic        row_clk;
    logic [63:0] row_word;

    aoa_clock_gate u_row_gate (
      .clk(clk),
      .enable(push & (write_pointer == 3'(r))),
      .test_enable(scan_en),
      .reset(rst),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= word;
    end

    assign fifo_word[r] = row_word;
  end

  assign head = fifo_word[read_pointer];
  assign occupied = fill != 4'd0;
  assign report_room = fill <= 4'(DEPTH - 4);

  // The output register reloads only while rpt_valid is low, so rpt_ready drives rpt_valid alone and a word
  // leaves at most every second cycle. Four words in 512 cycles need far less.
  assign load = occupied & ~rpt_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      rpt_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(load);
      fill <= fill + 4'(push) - 4'(load);
      rpt_valid <= rpt_valid ? ~rpt_ready : occupied;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_last <= 1'b0;
    end else if (load) begin
      rpt_last <= head[61:60] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rpt_data <= head;
    end
  end

endmodule
