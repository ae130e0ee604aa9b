// Units of the block wired as in aoa.sv, cut where a mutant proof needs them.
module proof_solver_report
  import aoa_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             solver_start,
  input  logic             cov_valid,
  input  logic [1:0]       cov_entry,
  input  covariance_t      cov,
  input  logic             cov_done,
  input  logic [16:0]      peak_mag,
  input  logic [3:0][11:0] cal_re,
  input  logic [3:0][11:0] cal_im,
  input  logic [5:0][15:0] geom_u,
  input  logic [5:0][15:0] geom_v,
  input  logic [3:0]       path_valid,
  input  logic [3:0][8:0]  path_delay,
  input  logic [3:0]       proc_seq,
  input  logic             error_push,
  input  logic             rpt_ready,
  output logic [63:0]      rpt_data,
  output logic             rpt_valid,
  output logic             rpt_last,
  output logic             report_room,
  output logic             meas_done
);

  logic        angle_valid;
  logic [1:0]  angle_entry;
  angles_t     angles;
  logic        solver_done;

  aoa_angle_solver u_angle_solver (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .solver_start(solver_start),
    .cov_valid(cov_valid),
    .cov_entry(cov_entry),
    .cov(cov),
    .cov_done(cov_done),
    .peak_mag(peak_mag),
    .cal_re(cal_re),
    .cal_im(cal_im),
    .geom_u(geom_u),
    .geom_v(geom_v),
    .angle_valid(angle_valid),
    .angle_entry(angle_entry),
    .angles(angles),
    .solver_done(solver_done)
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
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_last(rpt_last),
    .report_room(report_room),
    .meas_done(meas_done)
  );

endmodule

module proof_covariance_solver
  import aoa_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             search_done,
  input  path_t [3:0]      paths,
  input  logic [3:0][5:0]  offset,
  input  logic [16:0]      peak_mag,
  input  logic [3:0][63:0] rd_data,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][11:0] cal_re,
  input  logic [3:0][11:0] cal_im,
  input  logic [5:0][15:0] geom_u,
  input  logic [5:0][15:0] geom_v,
  output logic [3:0]       rd_en,
  output logic [3:0][7:0]  rd_addr,
  output logic             angle_valid,
  output logic [1:0]       angle_entry,
  output angles_t          angles,
  output logic             solver_done
);

  logic        cov_valid;
  logic [1:0]  cov_entry;
  covariance_t cov;
  logic        cov_done;

  // Control starts both units with one pulse.
  aoa_covariance u_covariance (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cov_start(search_done),
    .paths(paths),
    .offset(offset),
    .peak_mag(peak_mag),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .cov_valid(cov_valid),
    .cov_entry(cov_entry),
    .cov(cov),
    .cov_done(cov_done)
  );

  aoa_angle_solver u_angle_solver (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .solver_start(search_done),
    .cov_valid(cov_valid),
    .cov_entry(cov_entry),
    .cov(cov),
    .cov_done(cov_done),
    .peak_mag(peak_mag),
    .cal_re(cal_re),
    .cal_im(cal_im),
    .geom_u(geom_u),
    .geom_v(geom_v),
    .angle_valid(angle_valid),
    .angle_entry(angle_entry),
    .angles(angles),
    .solver_done(solver_done)
  );

endmodule
