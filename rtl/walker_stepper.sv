// Serpentine walk step: the query cube that follows a given one
module walker_stepper (
  input  logic [7:0] x,
  input  logic [7:0] y,
  input  logic [7:0] z,
  input  logic       x_up,
  input  logic       y_up,
  input  logic [7:0] x_max,
  input  logic [7:0] y_max,
  input  logic [7:0] z_max,
  output logic [7:0] next_x,
  output logic [7:0] next_y,
  output logic [7:0] next_z,
  output logic       next_x_up,
  output logic       next_y_up,
  output logic       step_valid,
  output logic [1:0] step_axis,
  output logic       step_up
);

  logic x_end;
  logic y_end;
  logic z_end;

  // Row and plane ends in the current directions
  assign x_end = x_up ? (x == x_max) : (x == 8'd0);
  assign y_end = y_up ? (y == y_max) : (y == 8'd0);
  assign z_end = z == z_max;

  // Step along x, at a row end along y, at a plane end along z
  // Every new row reverses x, every new plane reverses y.
  always_comb begin
    next_x = x;
    next_y = y;
    next_z = z;
    next_x_up = x_up;
    next_y_up = y_up;
    step_valid = 1'b1;
    step_axis = 2'd0;
    step_up = x_up;
    if (!x_end) begin
      next_x = x_up ? x + 8'd1 : x - 8'd1;
    end else if (!y_end) begin
      next_y = y_up ? y + 8'd1 : y - 8'd1;
      next_x_up = !x_up;
      step_axis = 2'd1;
      step_up = y_up;
    end else if (!z_end) begin
      next_z = z + 8'd1;
      next_x_up = !x_up;
      next_y_up = !y_up;
      step_axis = 2'd2;
      step_up = 1'b1;
    end else begin
      step_valid = 1'b0;
    end
  end

endmodule
