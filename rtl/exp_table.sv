// Table of 2^(i/32) for the exponent lanes.
// base = round(2^14 * 2^(i/32)) - 2^14 and slope = the difference to the next entry
// (entry 32 is 2^15).
module exp_table (
  input  logic [4:0]  index,
  output logic [13:0] base,
  output logic [9:0]  slope
);

  always_comb begin
    case (index)
      5'd0: begin
        base = 14'd0;
        slope = 10'd359;
      end
      5'd1: begin
        base = 14'd359;
        slope = 10'd366;
      end
      5'd2: begin
        base = 14'd725;
        slope = 10'd375;
      end
      5'd3: begin
        base = 14'd1100;
        slope = 10'd383;
      end
      5'd4: begin
        base = 14'd1483;
        slope = 10'd391;
      end
      5'd5: begin
        base = 14'd1874;
        slope = 10'd400;
      end
      5'd6: begin
        base = 14'd2274;
        slope = 10'd408;
      end
      5'd7: begin
        base = 14'd2682;
        slope = 10'd418;
      end
      5'd8: begin
        base = 14'd3100;
        slope = 10'd427;
      end
      5'd9: begin
        base = 14'd3527;
        slope = 10'd436;
      end
      5'd10: begin
        base = 14'd3963;
        slope = 10'd445;
      end
      5'd11: begin
        base = 14'd4408;
        slope = 10'd455;
      end
      5'd12: begin
        base = 14'd4863;
        slope = 10'd466;
      end
      5'd13: begin
        base = 14'd5329;
        slope = 10'd475;
      end
      5'd14: begin
        base = 14'd5804;
        slope = 10'd486;
      end
      5'd15: begin
        base = 14'd6290;
        slope = 10'd496;
      end
      5'd16: begin
        base = 14'd6786;
        slope = 10'd508;
      end
      5'd17: begin
        base = 14'd7294;
        slope = 10'd518;
      end
      5'd18: begin
        base = 14'd7812;
        slope = 10'd530;
      end
      5'd19: begin
        base = 14'd8342;
        slope = 10'd542;
      end
      5'd20: begin
        base = 14'd8884;
        slope = 10'd553;
      end
      5'd21: begin
        base = 14'd9437;
        slope = 10'd565;
      end
      5'd22: begin
        base = 14'd10002;
        slope = 10'd578;
      end
      5'd23: begin
        base = 14'd10580;
        slope = 10'd590;
      end
      5'd24: begin
        base = 14'd11170;
        slope = 10'd604;
      end
      5'd25: begin
        base = 14'd11774;
        slope = 10'd616;
      end
      5'd26: begin
        base = 14'd12390;
        slope = 10'd631;
      end
      5'd27: begin
        base = 14'd13021;
        slope = 10'd643;
      end
      5'd28: begin
        base = 14'd13664;
        slope = 10'd658;
      end
      5'd29: begin
        base = 14'd14322;
        slope = 10'd673;
      end
      5'd30: begin
        base = 14'd14995;
        slope = 10'd687;
      end
      5'd31: begin
        base = 14'd15682;
        slope = 10'd702;
      end
    endcase
  end

endmodule
