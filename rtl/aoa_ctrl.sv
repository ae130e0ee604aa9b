// Bank roles, measurement sequencing and ingest flow control.
module aoa_ctrl
  import aoa_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          cir_valid,
  input  logic          cir_last,
  output logic          cir_ready,
  input  logic          frame_start,
  input  logic          frame_end,
  input  frame_stats_t  stats,
  input  logic          search_done,
  input  logic          report_room,
  input  logic          meas_done,
  output logic          wr_bank,
  output logic          copy_load,
  output logic          copy_bank,
  output logic          proc_bank,
  output frame_stats_t  proc_stats,
  output logic [3:0]    proc_seq,
  output logic          search_start,
  output logic          cov_start,
  output logic          solver_start,
  output logic          error_push,
  output logic          frame_error_pulse
);

  // A bank is FREE while it is empty or being written, CLOSING from its last tap until its statistics are final,
  // FULL until its measurement starts, and PROCESSING until its fourth report word enters the FIFO.
  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_CLOSING,
    BANK_FULL,
    BANK_PROCESSING
  } bank_state_t;

  bank_state_t [1:0] bank_state;
  logic              last_taken;   // a frame's last tap is in the ingest input registers
  logic              port_bank;    // bank of a tap offered at the port
  logic              end_bank;     // bank of the next frame_end
  logic              next_bank;    // bank of the next measurement
  logic              port_open;
  logic              other_free;
  logic              hold_ahead;
  logic              start;
  logic              start_error;

  // FLOW CONTROL
  // cir_valid reaches cir_ready and last_taken through one gate each. A last tap taken now moves the port to the
  // other bank, so cir_ready stays high only if that bank is free, which leaves no bubble at the swap.
  assign port_bank = wr_bank ^ last_taken;
  assign port_open = ~rst & (bank_state[port_bank] == BANK_FREE);
  assign other_free = (bank_state[~port_bank] == BANK_FREE) & ~last_taken;
  assign hold_ahead = cir_ready & ~other_free;

  always_ff @(posedge clk) begin
    cir_ready <= port_open & ~(cir_valid & cir_last & hold_ahead);
    last_taken <= cir_valid & cir_last & cir_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_bank <= 1'b0;
    end else begin
      wr_bank <= port_bank;
    end
  end

  assign copy_load = frame_start;
  assign copy_bank = wr_bank;

  // BANK STATES
  assign start = (bank_state[next_bank] == BANK_FULL) & report_room;
  assign start_error = proc_stats.frame_error;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_state[b] <= BANK_FREE;
      end else if (last_taken && wr_bank == 1'(b)) begin
        bank_state[b] <= BANK_CLOSING;
      end else if (frame_end && end_bank == 1'(b)) begin
        bank_state[b] <= BANK_FULL;
      end else if (start && next_bank == 1'(b)) begin
        bank_state[b] <= BANK_PROCESSING;
      end else if (meas_done && next_bank == 1'(b)) begin
        bank_state[b] <= BANK_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_bank <= 1'b0;
      next_bank <= 1'b0;
      proc_seq <= '0;
    end else begin
      end_bank <= end_bank ^ frame_end;
      next_bank <= next_bank ^ meas_done;
      proc_seq <= proc_seq + 4'(meas_done);
    end
  end

  assign proc_bank = next_bank;

  // STATISTICS COPIES
  logic         [1:0] stats_clk;
  frame_stats_t [1:0] bank_stats;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    frame_stats_t copy;

    aoa_clock_gate u_stats_gate (
      .clk(clk),
      .enable(frame_end & (end_bank == 1'(b))),
      .test_enable(scan_en),
      .reset(rst),
      .gated_clk(stats_clk[b])
    );

    always_ff @(posedge stats_clk[b]) begin
      copy <= stats;
    end

    assign bank_stats[b] = copy;
  end

  assign proc_stats = bank_stats[proc_bank];

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      search_start <= 1'b0;
      error_push <= 1'b0;
    end else begin
      search_start <= start & ~start_error;
      error_push <= start & start_error;
    end
  end

  assign cov_start = search_done;
  assign solver_start = search_done;
  assign frame_error_pulse = meas_done & proc_stats.frame_error;

endmodule
