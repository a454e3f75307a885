// Key-order scan position: three passes over the 27 window offsets, each pass
// in (z, y, x) order with x fastest
module walker_scan_pointer (
  input  logic       clk,
  input  logic       restart,
  input  logic       advance,
  output logic [1:0] pass,
  output logic [1:0] offset_x,
  output logic [1:0] offset_y,
  output logic [1:0] offset_z,
  output logic [4:0] index,
  output logic       at_end
);

  assign at_end = (pass == 2'd2) && (index == 5'd26);

  always_ff @(posedge clk) begin
    if (restart) begin
      pass <= 2'd0;
      offset_x <= 2'd0;
      offset_y <= 2'd0;
      offset_z <= 2'd0;
      index <= 5'd0;
    end else if (advance) begin
      offset_x <= (offset_x == 2'd2) ? 2'd0 : offset_x + 2'd1;
      if (offset_x == 2'd2) begin
        offset_y <= (offset_y == 2'd2) ? 2'd0 : offset_y + 2'd1;
      end
      if ((offset_x == 2'd2) && (offset_y == 2'd2)) begin
        offset_z <= (offset_z == 2'd2) ? 2'd0 : offset_z + 2'd1;
      end
      if (index == 5'd26) begin
        index <= 5'd0;
        pass <= pass + 2'd1;
      end else begin
        index <= index + 5'd1;
      end
    end
  end

endmodule
