// Two banks of four tap macros with their request registers and read multiplexers.
module aoa_tap_store
  import aoa_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              wr_bank,
  input  logic              wr_en,
  input  logic [7:0]        wr_addr,
  input  logic [3:0][63:0]  wr_data,
  input  logic              rd_bank,
  input  logic [3:0]        rd_en,
  input  logic [3:0][7:0]   rd_addr,
  output logic [3:0][63:0]  rd_data,
  output logic [3:0]        rd_valid
);

  // REQUEST REGISTERS
  logic [1:0][3:0]       request_ce;    // bank, antenna
  logic [1:0][3:0]       request_we;
  logic [1:0][3:0][7:0]  request_addr;
  logic [3:0][63:0]      request_wdata;
  logic                  wdata_clk;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        logic write;
        logic read;
        write = wr_en & (wr_bank == 1'(b));
        read = rd_en[a] & (rd_bank == 1'(b));
        if (rst) begin
          request_ce[b][a] <= 1'b0;
        end else begin
          request_ce[b][a] <= write | read;
        end
        request_we[b][a] <= write;
        request_addr[b][a] <= write ? wr_addr : rd_addr[a];
      end
    end
  end

  aoa_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(wr_en),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= wr_data;
  end

  // MACROS
  // Scan shift leaves random values in the request registers, so the chip enables are held off while it runs.
  logic [1:0][3:0]       macro_ce;
  logic [1:0][3:0][63:0] macro_rdata;

  assign macro_ce = request_ce & {8{~scan_en}};

  aoa_sram_256x64 u_sram_b0_a0 (
    .clk(clk),
    .ce(macro_ce[0][0]),
    .we(request_we[0][0]),
    .addr(request_addr[0][0]),
    .wdata(request_wdata[0]),
    .rdata(macro_rdata[0][0])
  );

  aoa_sram_256x64 u_sram_b0_a1 (
    .clk(clk),
    .ce(macro_ce[0][1]),
    .we(request_we[0][1]),
    .addr(request_addr[0][1]),
    .wdata(request_wdata[1]),
    .rdata(macro_rdata[0][1])
  );

  aoa_sram_256x64 u_sram_b0_a2 (
    .clk(clk),
    .ce(macro_ce[0][2]),
    .we(request_we[0][2]),
    .addr(request_addr[0][2]),
    .wdata(request_wdata[2]),
    .rdata(macro_rdata[0][2])
  );

  aoa_sram_256x64 u_sram_b0_a3 (
    .clk(clk),
    .ce(macro_ce[0][3]),
    .we(request_we[0][3]),
    .addr(request_addr[0][3]),
    .wdata(request_wdata[3]),
    .rdata(macro_rdata[0][3])
  );

  aoa_sram_256x64 u_sram_b1_a0 (
    .clk(clk),
    .ce(macro_ce[1][0]),
    .we(request_we[1][0]),
    .addr(request_addr[1][0]),
    .wdata(request_wdata[0]),
    .rdata(macro_rdata[1][0])
  );

  aoa_sram_256x64 u_sram_b1_a1 (
    .clk(clk),
    .ce(macro_ce[1][1]),
    .we(request_we[1][1]),
    .addr(request_addr[1][1]),
    .wdata(request_wdata[1]),
    .rdata(macro_rdata[1][1])
  );

  aoa_sram_256x64 u_sram_b1_a2 (
    .clk(clk),
    .ce(macro_ce[1][2]),
    .we(request_we[1][2]),
    .addr(request_addr[1][2]),
    .wdata(request_wdata[2]),
    .rdata(macro_rdata[1][2])
  );

  aoa_sram_256x64 u_sram_b1_a3 (
    .clk(clk),
    .ce(macro_ce[1][3]),
    .we(request_we[1][3]),
    .addr(request_addr[1][3]),
    .wdata(request_wdata[3]),
    .rdata(macro_rdata[1][3])
  );

  // READ PIPELINE
  logic [3:0] read_issued;
  logic [3:0] read_returned;
  logic       read_bank_issued;
  logic       read_bank_returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= '0;
      read_returned <= '0;
      rd_valid <= '0;
    end else begin
      read_issued <= rd_en;
      read_returned <= read_issued;
      rd_valid <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_issued <= rd_bank;
    read_bank_returned <= read_bank_issued;
  end

  // The macro output is valid only in the cycle after its read, so each lane's data register loads just then.
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_lane
    logic        read_clk;
    logic [63:0] read_data;

    aoa_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_returned[a]),
      .test_enable(scan_en),
      .reset(rst),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= read_bank_returned ? macro_rdata[1][a] : macro_rdata[0][a];
    end

    assign rd_data[a] = read_data;
  end

  // CHECKS
  // Search and covariance read the bank that ingest is not writing. The check starts at the first reset, since the
  // state before it is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_read_during_write : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(wr_en && (|rd_en) && (wr_bank == rd_bank)));
`endif

endmodule
