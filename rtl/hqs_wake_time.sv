// Wake tick of a parked bucket

module hqs_wake_time (
  input  logic        clk,
  input  logic [23:0] now,
  input  logic [17:0] debt,
  input  logic [21:0] rate,
  output logic [23:0] wake
);

  // Reciprocal of the rate's six leading bits, rounded up so that a wake is
  // never early
  function automatic logic [20:0] reciprocal(input logic [5:0] mantissa);
    case (mantissa)
      6'd1: return 21'd1048576;
      6'd2: return 21'd524288;
      6'd3: return 21'd349526;
      6'd4: return 21'd262144;
      6'd5: return 21'd209716;
      6'd6: return 21'd174763;
      6'd7: return 21'd149797;
      6'd8: return 21'd131072;
      6'd9: return 21'd116509;
      6'd10: return 21'd104858;
      6'd11: return 21'd95326;
      6'd12: return 21'd87382;
      6'd13: return 21'd80660;
      6'd14: return 21'd74899;
      6'd15: return 21'd69906;
      6'd16: return 21'd65536;
      6'd17: return 21'd61681;
      6'd18: return 21'd58255;
      6'd19: return 21'd55189;
      6'd20: return 21'd52429;
      6'd21: return 21'd49933;
      6'd22: return 21'd47663;
      6'd23: return 21'd45591;
      6'd24: return 21'd43691;
      6'd25: return 21'd41944;
      6'd26: return 21'd40330;
      6'd27: return 21'd38837;
      6'd28: return 21'd37450;
      6'd29: return 21'd36158;
      6'd30: return 21'd34953;
      6'd31: return 21'd33826;
      6'd32: return 21'd32768;
      6'd33: return 21'd31776;
      6'd34: return 21'd30841;
      6'd35: return 21'd29960;
      6'd36: return 21'd29128;
      6'd37: return 21'd28340;
      6'd38: return 21'd27595;
      6'd39: return 21'd26887;
      6'd40: return 21'd26215;
      6'd41: return 21'd25576;
      6'd42: return 21'd24967;
      6'd43: return 21'd24386;
      6'd44: return 21'd23832;
      6'd45: return 21'd23302;
      6'd46: return 21'd22796;
      6'd47: return 21'd22311;
      6'd48: return 21'd21846;
      6'd49: return 21'd21400;
      6'd50: return 21'd20972;
      6'd51: return 21'd20561;
      6'd52: return 21'd20165;
      6'd53: return 21'd19785;
      6'd54: return 21'd19419;
      6'd55: return 21'd19066;
      6'd56: return 21'd18725;
      6'd57: return 21'd18397;
      6'd58: return 21'd18079;
      6'd59: return 21'd17773;
      6'd60: return 21'd17477;
      6'd61: return 21'd17190;
      6'd62: return 21'd16913;
      6'd63: return 21'd16645;
      default: return 21'd0;
    endcase
  endfunction

  // Round the rate down to six leading bits
  logic [4:0]  leading;
  logic [4:0]  shift;
  logic [5:0]  mantissa;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (rate[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
    shift = (leading >= 5'd5) ? leading - 5'd5 : 5'd0;
    mantissa = 6'(rate >> shift);
  end

  logic [17:0] debt_stage;
  logic [20:0] reciprocal_stage;
  logic [4:0]  shift_stage;
  logic [23:0] now_stage;

  always_ff @(posedge clk) begin
    debt_stage <= debt;
    reciprocal_stage <= reciprocal(mantissa);
    shift_stage <= shift;
    now_stage <= now;
  end

  // Multiply in its own stage, with the rounding term beside it
  logic [38:0] quotient;
  logic [38:0] round_up;
  logic [4:0]  shift_product;
  logic [23:0] now_product;

  always_ff @(posedge clk) begin
    quotient <= 39'(debt_stage) * 39'(reciprocal_stage);
    round_up <= (39'd1 << (shift_stage + 5'd8)) - 39'd1;
    shift_product <= shift_stage;
    now_product <= now_stage;
  end

  // Wait = debt * 4096 / rounded rate in ticks, rounded up and held below
  // half the timestamp range
  logic [38:0] rounded;
  logic [38:0] wait_ticks;
  logic [22:0] wait_limited;

  assign rounded = quotient + round_up;
  assign wait_ticks = rounded >> (shift_product + 5'd8);
  assign wait_limited = (|wait_ticks[38:23]) ? 23'h7fffff : wait_ticks[22:0];
  assign wake = now_product + 24'(wait_limited);

endmodule
