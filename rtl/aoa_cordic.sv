// Pipelined vectoring CORDIC that returns the binary angle of a vector.
module aoa_cordic #(
  parameter int IN_WIDTH  = 22,
  parameter int TAG_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_valid,
  input  logic signed [IN_WIDTH-1:0] in_x,
  input  logic signed [IN_WIDTH-1:0] in_y,
  input  logic [TAG_WIDTH-1:0]       in_tag,
  output logic                       out_valid,
  output logic [15:0]                out_angle,
  output logic [TAG_WIDTH-1:0]       out_tag
);

  localparam int WIDTH = 22;
  localparam int START_X_WIDTH = (IN_WIDTH < WIDTH) ? IN_WIDTH : WIDTH;
  localparam int START_Y_WIDTH = (IN_WIDTH < WIDTH) ? IN_WIDTH + 1 : WIDTH;
  localparam int STAGES = 16;
  localparam logic [15:0] STEP_ANGLE [STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic                    valid [STAGES+1];
  logic [TAG_WIDTH-1:0]    tag   [STAGES+1];
  logic signed [WIDTH-1:0] x     [STAGES-1];
  logic signed [WIDTH-1:0] y     [STAGES];
  logic [15:0]             angle [2:STAGES];

  // PRE-ROTATION
  // The rotated input keeps its own width (y one bit wider for the negation), and the starting
  // angle is kept as a half-turn flag.
  logic                            half_turn;
  logic [START_X_WIDTH-1:0]        start_x;
  logic signed [START_Y_WIDTH-1:0] start_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    half_turn <= in_x < 0;
    if (in_x < 0) begin
      start_x <= START_X_WIDTH'(-in_x);
      start_y <= -START_Y_WIDTH'(in_y);
    end else begin
      start_x <= START_X_WIDTH'(in_x);
      start_y <= START_Y_WIDTH'(in_y);
    end
  end

  assign x[0] = WIDTH'(start_x);
  assign y[0] = WIDTH'(start_y);

  // ITERATIONS
  // The first iteration leaves the angle at an odd multiple of an eighth turn, so only its two
  // upper bits are kept. The last iterations leave x and y unread, so they are not built there.
  logic [1:0] first_quadrant;

  always_ff @(posedge clk) begin
    if (y[0] >= 0) begin
      first_quadrant <= {half_turn, 1'b0};
    end else begin
      first_quadrant <= {!half_turn, 1'b1};
    end
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
      end
    end

    always_ff @(posedge clk) begin
      tag[i+1] <= tag[i];
    end

    if (i == 1) begin : g_second
      always_ff @(posedge clk) begin
        if (y[i] >= 0) begin
          angle[i+1] <= {first_quadrant, 14'h2000} + STEP_ANGLE[i];
        end else begin
          angle[i+1] <= {first_quadrant, 14'h2000} - STEP_ANGLE[i];
        end
      end
    end else if (i > 1) begin : g_later
      always_ff @(posedge clk) begin
        if (y[i] >= 0) begin
          angle[i+1] <= angle[i] + STEP_ANGLE[i];
        end else begin
          angle[i+1] <= angle[i] - STEP_ANGLE[i];
        end
      end
    end

    if (i < STAGES - 1) begin : g_y
      always_ff @(posedge clk) begin
        if (y[i] >= 0) begin
          y[i+1] <= y[i] - (x[i] >>> i);
        end else begin
          y[i+1] <= y[i] + (x[i] >>> i);
        end
      end
    end

    if (i < STAGES - 2) begin : g_x
      always_ff @(posedge clk) begin
        if (y[i] >= 0) begin
          x[i+1] <= x[i] + (y[i] >>> i);
        end else begin
          x[i+1] <= x[i] - (y[i] >>> i);
        end
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_angle = angle[STAGES];
  assign out_tag = tag[STAGES];

endmodule
