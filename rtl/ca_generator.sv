module ca_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [5:0] prn,
  input  logic       step,
  output logic       chip
);

  logic [10:1] g1;
  logic [10:1] g2;
  logic [4:0] code_number;
  logic [4:0] selected;
  logic [3:0] first_tap;
  logic [3:0] second_tap;
  logic [15:0] g2_stages;

  // prn 32 is held as 0, and prn 0 and 33 to 63 select prn 1
  assign selected = ((prn != 6'd0) && (prn <= 6'd32)) ? prn[4:0] : 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_number <= '0;
    end else if (load) begin
      code_number <= selected;
    end
  end

  // g2 phase selector taps
  always_comb begin
    case (code_number)
      5'd1:    begin first_tap = 4'd2; second_tap = 4'd6;  end
      5'd2:    begin first_tap = 4'd3; second_tap = 4'd7;  end
      5'd3:    begin first_tap = 4'd4; second_tap = 4'd8;  end
      5'd4:    begin first_tap = 4'd5; second_tap = 4'd9;  end
      5'd5:    begin first_tap = 4'd1; second_tap = 4'd9;  end
      5'd6:    begin first_tap = 4'd2; second_tap = 4'd10; end
      5'd7:    begin first_tap = 4'd1; second_tap = 4'd8;  end
      5'd8:    begin first_tap = 4'd2; second_tap = 4'd9;  end
      5'd9:    begin first_tap = 4'd3; second_tap = 4'd10; end
      5'd10:   begin first_tap = 4'd2; second_tap = 4'd3;  end
      5'd11:   begin first_tap = 4'd3; second_tap = 4'd4;  end
      5'd12:   begin first_tap = 4'd5; second_tap = 4'd6;  end
      5'd13:   begin first_tap = 4'd6; second_tap = 4'd7;  end
      5'd14:   begin first_tap = 4'd7; second_tap = 4'd8;  end
      5'd15:   begin first_tap = 4'd8; second_tap = 4'd9;  end
      5'd16:   begin first_tap = 4'd9; second_tap = 4'd10; end
      5'd17:   begin first_tap = 4'd1; second_tap = 4'd4;  end
      5'd18:   begin first_tap = 4'd2; second_tap = 4'd5;  end
      5'd19:   begin first_tap = 4'd3; second_tap = 4'd6;  end
      5'd20:   begin first_tap = 4'd4; second_tap = 4'd7;  end
      5'd21:   begin first_tap = 4'd5; second_tap = 4'd8;  end
      5'd22:   begin first_tap = 4'd6; second_tap = 4'd9;  end
      5'd23:   begin first_tap = 4'd1; second_tap = 4'd3;  end
      5'd24:   begin first_tap = 4'd4; second_tap = 4'd6;  end
      5'd25:   begin first_tap = 4'd5; second_tap = 4'd7;  end
      5'd26:   begin first_tap = 4'd6; second_tap = 4'd8;  end
      5'd27:   begin first_tap = 4'd7; second_tap = 4'd9;  end
      5'd28:   begin first_tap = 4'd8; second_tap = 4'd10; end
      5'd29:   begin first_tap = 4'd1; second_tap = 4'd6;  end
      5'd30:   begin first_tap = 4'd2; second_tap = 4'd7;  end
      5'd31:   begin first_tap = 4'd3; second_tap = 4'd8;  end
      5'd0:    begin first_tap = 4'd4; second_tap = 4'd9;  end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= '0;
      g2 <= '0;
    end else if (load) begin
      g1 <= '1;
      g2 <= '1;
    end else if (step) begin
      g1 <= {g1[9:1], g1[3] ^ g1[10]};
      g2 <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
  end

  assign g2_stages = {5'b0, g2, 1'b0};
  assign chip = g1[10] ^ g2_stages[first_tap] ^ g2_stages[second_tap];

endmodule
