// Ingest, control and report of release 1.5's source wired as in aoa.sv, for the proofs of the long_frame mutants.
module proof_ingest_report
  import aoa_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             port_reset,     // the synchronizer output that holds cir_ready low
  input  logic [127:0]     cir_data,
  input  logic             cir_valid,
  input  logic             cir_last,
  input  logic [1:0]       noise_window,
  input  logic             search_answer,  // search_done, in any cycle after search_start
  input  logic             solver_answer,  // solver_done, in any cycle after search_done
  input  logic             angle_valid,
  input  logic [1:0]       angle_entry,
  input  angles_t          angles,
  input  logic [3:0]       path_valid,
  input  logic [3:0][8:0]  path_delay,
  input  logic             rpt_ready,
  output logic             cir_ready,
  output logic             frame_start,
  output logic             wr_en,
  output logic [7:0]       wr_addr,
  output logic [3:0][63:0] wr_data,
  output logic             wr_bank,
  output logic             copy_load,
  output logic             copy_bank,
  output logic             proc_bank,
  output frame_stats_t     proc_stats,
  output logic [3:0]       proc_seq,
  output logic             search_start,
  output logic             cov_start,
  output logic             frame_error_pulse,
  output logic [63:0]      rpt_data,
  output logic             rpt_valid,
  output logic             rpt_last
);

  logic         ingest_ready;
  logic         frame_end;
  frame_stats_t stats;
  logic         frame_long;
  logic         report_room;
  logic         meas_done;
  logic         proc_long;
  logic         solver_start;
  logic         error_push;

  assign cir_ready = ingest_ready & ~port_reset;

  // PROCESSING
  // Search, covariance and solver stand as one unit that gives search_done once for each search_start and then
  // solver_done once, each after any delay, and forgets both at a reset, as the block's units do.
  logic searching;
  logic solving;
  logic search_done;
  logic solver_done;

  assign search_done = searching & search_answer;
  assign solver_done = solving & solver_answer;

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
      solving <= 1'b0;
    end else begin
      searching <= search_start | (searching & ~search_answer);
      solving <= search_done | (solving & ~solver_answer);
    end
  end

  aoa_ingest u_ingest (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cir_data(cir_data),
    .cir_valid(cir_valid),
    .cir_last(cir_last),
    .cir_ready(cir_ready),
    .noise_window(noise_window),
    .frame_start(frame_start),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .frame_end(frame_end),
    .stats(stats),
    .frame_long(frame_long)
  );

  aoa_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cir_valid(cir_valid),
    .cir_last(cir_last),
    .cir_ready(ingest_ready),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .stats(stats),
    .frame_long(frame_long),
    .search_done(search_done),
    .report_room(report_room),
    .meas_done(meas_done),
    .wr_bank(wr_bank),
    .copy_load(copy_load),
    .copy_bank(copy_bank),
    .proc_bank(proc_bank),
    .proc_stats(proc_stats),
    .proc_long(proc_long),
    .proc_seq(proc_seq),
    .search_start(search_start),
    .cov_start(cov_start),
    .solver_start(solver_start),
    .error_push(error_push),
    .frame_error_pulse(frame_error_pulse)
  );

  aoa_report u_report (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .angle_valid(angle_valid),
    .angle_entry(angle_entry),
    .angles(angles),
    .path_valid(path_valid),
    .path_delay(path_delay),
    .proc_seq(proc_seq),
    .solver_done(solver_done),
    .error_push(error_push),
    .proc_long(proc_long),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_last(rpt_last),
    .report_room(report_room),
    .meas_done(meas_done)
  );

endmodule
