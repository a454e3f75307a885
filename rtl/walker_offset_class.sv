// Window offset classification: inside the volume, key-cube group, newly entered
module walker_offset_class (
  input  logic [1:0] offset_x,        // 0, 1, 2 for -1, 0, +1
  input  logic [1:0] offset_y,
  input  logic [1:0] offset_z,
  input  logic [2:0] low_in_volume,   // per axis {z, y, x}: cube at -1 is inside the volume
  input  logic [2:0] high_in_volume,  // per axis: cube at +1 is inside the volume
  input  logic       first,           // first query of the walk: no step in
  input  logic       last,            // last query of the walk: no step out
  input  logic [1:0] in_axis,
  input  logic       in_up,
  input  logic [1:0] out_axis,
  input  logic       out_up,
  output logic       in_volume,
  output logic [1:0] group,           // 0 leaves at the next step, 1 stays, 2 entered at this step
  output logic       entered          // not in the previous query's window
);

  logic [1:0] offset [3];
  logic [2:0] axis_in_volume;
  logic [1:0] in_offset;
  logic [1:0] out_offset;
  logic       leaving;

  assign offset[0] = offset_x;
  assign offset[1] = offset_y;
  assign offset[2] = offset_z;

  // Inside the volume
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      axis_in_volume[axis] = (offset[axis] == 2'd1) || ((offset[axis] == 2'd0) && low_in_volume[axis]) || ((offset[axis] == 2'd2) && high_in_volume[axis]);
    end
  end

  assign in_volume = &axis_in_volume;

  // Leaving: at the back face of the step out; entered: at the front face of the step in
  assign out_offset = offset[out_axis];
  assign in_offset = offset[in_axis];
  assign leaving = !last && (out_offset == (out_up ? 2'd0 : 2'd2));
  assign entered = first || (in_offset == (in_up ? 2'd2 : 2'd0));

  always_comb begin
    if (leaving) begin
      group = 2'd0;
    end else if (entered && !first) begin
      group = 2'd2;
    end else begin
      group = 2'd1;
    end
  end

endmodule
