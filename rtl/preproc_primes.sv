// Primes p from 7 to 257 and their primitive roots v, 3GPP TS 25.212, section 4.2.3.2.3, table 2
module preproc_primes (
  input  logic [5:0] index,
  output logic [8:0] prime,
  output logic [4:0] root
);

  always_comb begin
    case (index)
      6'd0: begin
        prime = 9'd7;
        root = 5'd3;
      end
      6'd1: begin
        prime = 9'd11;
        root = 5'd2;
      end
      6'd2: begin
        prime = 9'd13;
        root = 5'd2;
      end
      6'd3: begin
        prime = 9'd17;
        root = 5'd3;
      end
      6'd4: begin
        prime = 9'd19;
        root = 5'd2;
      end
      6'd5: begin
        prime = 9'd23;
        root = 5'd5;
      end
      6'd6: begin
        prime = 9'd29;
        root = 5'd2;
      end
      6'd7: begin
        prime = 9'd31;
        root = 5'd3;
      end
      6'd8: begin
        prime = 9'd37;
        root = 5'd2;
      end
      6'd9: begin
        prime = 9'd41;
        root = 5'd6;
      end
      6'd10: begin
        prime = 9'd43;
        root = 5'd3;
      end
      6'd11: begin
        prime = 9'd47;
        root = 5'd5;
      end
      6'd12: begin
        prime = 9'd53;
        root = 5'd2;
      end
      6'd13: begin
        prime = 9'd59;
        root = 5'd2;
      end
      6'd14: begin
        prime = 9'd61;
        root = 5'd2;
      end
      6'd15: begin
        prime = 9'd67;
        root = 5'd2;
      end
      6'd16: begin
        prime = 9'd71;
        root = 5'd7;
      end
      6'd17: begin
        prime = 9'd73;
        root = 5'd5;
      end
      6'd18: begin
        prime = 9'd79;
        root = 5'd3;
      end
      6'd19: begin
        prime = 9'd83;
        root = 5'd2;
      end
      6'd20: begin
        prime = 9'd89;
        root = 5'd3;
      end
      6'd21: begin
        prime = 9'd97;
        root = 5'd5;
      end
      6'd22: begin
        prime = 9'd101;
        root = 5'd2;
      end
      6'd23: begin
        prime = 9'd103;
        root = 5'd5;
      end
      6'd24: begin
        prime = 9'd107;
        root = 5'd2;
      end
      6'd25: begin
        prime = 9'd109;
        root = 5'd6;
      end
      6'd26: begin
        prime = 9'd113;
        root = 5'd3;
      end
      6'd27: begin
        prime = 9'd127;
        root = 5'd3;
      end
      6'd28: begin
        prime = 9'd131;
        root = 5'd2;
      end
      6'd29: begin
        prime = 9'd137;
        root = 5'd3;
      end
      6'd30: begin
        prime = 9'd139;
        root = 5'd2;
      end
      6'd31: begin
        prime = 9'd149;
        root = 5'd2;
      end
      6'd32: begin
        prime = 9'd151;
        root = 5'd6;
      end
      6'd33: begin
        prime = 9'd157;
        root = 5'd5;
      end
      6'd34: begin
        prime = 9'd163;
        root = 5'd2;
      end
      6'd35: begin
        prime = 9'd167;
        root = 5'd5;
      end
      6'd36: begin
        prime = 9'd173;
        root = 5'd2;
      end
      6'd37: begin
        prime = 9'd179;
        root = 5'd2;
      end
      6'd38: begin
        prime = 9'd181;
        root = 5'd2;
      end
      6'd39: begin
        prime = 9'd191;
        root = 5'd19;
      end
      6'd40: begin
        prime = 9'd193;
        root = 5'd5;
      end
      6'd41: begin
        prime = 9'd197;
        root = 5'd2;
      end
      6'd42: begin
        prime = 9'd199;
        root = 5'd3;
      end
      6'd43: begin
        prime = 9'd211;
        root = 5'd2;
      end
      6'd44: begin
        prime = 9'd223;
        root = 5'd3;
      end
      6'd45: begin
        prime = 9'd227;
        root = 5'd2;
      end
      6'd46: begin
        prime = 9'd229;
        root = 5'd6;
      end
      6'd47: begin
        prime = 9'd233;
        root = 5'd3;
      end
      6'd48: begin
        prime = 9'd239;
        root = 5'd7;
      end
      6'd49: begin
        prime = 9'd241;
        root = 5'd7;
      end
      6'd50: begin
        prime = 9'd251;
        root = 5'd6;
      end
      6'd51: begin
        prime = 9'd257;
        root = 5'd3;
      end
      default: begin
        prime = 9'd0;
        root = 5'd0;
      end
    endcase
  end

endmodule
