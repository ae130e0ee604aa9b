// Four-entry path list: the first path, then the three strongest later candidates.
module aoa_path_sorter
  import aoa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  path_t                first,
  input  path_t                candidate,
  output path_t [ENTRIES-1:0]  paths
);

  logic                      entry_valid [ENTRIES];
  logic [8:0]                entry_delay [ENTRIES];
  logic [23:0]               entry_power [ENTRIES];

  logic [ENTRIES-1:1]        below;   // weaker than the candidate, or empty
  logic [ENTRIES-1:1]        place;
  logic [ENTRIES-1:1]        shift;

  // COMPARE
  // Entries 1 to 3 stay sorted and fill from the top, so below is a thermometer code. A tie is not below,
  // which ranks the earlier tap higher.
  for (genvar i = 1; i < ENTRIES; i++) begin : g_compare
    assign below[i] = ~entry_valid[i] | (entry_power[i] < candidate.power);
  end

  // PRIORITY
  // A shift from the entry above wins over a place, which leaves the candidate in exactly one entry.
  assign shift[1] = 1'b0;
  for (genvar i = 1; i < ENTRIES; i++) begin : g_priority
    assign place[i] = candidate.valid & below[i];
    if (i > 1) begin : g_shift
      assign shift[i] = candidate.valid & below[i-1];
    end
  end

  // FIRST PATH
  // The search gives one first path a pass, so entry 0 is written at most once.
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      entry_valid[0] <= 1'b0;
    end else if (first.valid) begin
      entry_valid[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first.valid) begin
      entry_delay[0] <= first.delay;
      entry_power[0] <= first.power;
    end
  end

  // LATER PATHS
  // A shift copies the valid bit too, since the entry above may still be empty.
  for (genvar i = 1; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst | clear) begin
        entry_valid[i] <= 1'b0;
      end else if (shift[i]) begin
        entry_valid[i] <= entry_valid[i-1];
      end else if (place[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (shift[i]) begin
        entry_delay[i] <= entry_delay[i-1];
        entry_power[i] <= entry_power[i-1];
      end else if (place[i]) begin
        entry_delay[i] <= candidate.delay;
        entry_power[i] <= candidate.power;
      end
    end
  end

  // OUTPUT
  for (genvar i = 0; i < ENTRIES; i++) begin : g_output
    assign paths[i].valid = entry_valid[i];
    assign paths[i].delay = entry_delay[i];
    assign paths[i].power = entry_power[i];
  end

endmodule
