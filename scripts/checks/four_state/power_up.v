// ==============================================================================
// power_up.v : start state of flops, latches and memories
// ==============================================================================

`timescale 1ns/1ps

module four_state_power_up;

  localparam int UNKNOWN = 0;
  localparam int ZERO    = 1;
  localparam int ONE     = 2;
  localparam int RANDOM  = 3;

  integer mode = -1;
  integer seed;
  string  name;

  // Cell and memory models call in from their own initial blocks, which can
  // run ahead of any initial block here, so the plusargs are read on the
  // first call.
  function integer start_mode(input integer unused);
    if (mode < 0) begin
      if (!$value$plusargs("power_up=%s", name)) name = "unknown";
      if (!$value$plusargs("power_up_seed=%d", seed)) seed = 1;
      // Icarus does not match a string in a case statement, so it is compared.
      if (name == "zero") mode = ZERO;
      else if (name == "one") mode = ONE;
      else if (name == "random") mode = RANDOM;
      else mode = UNKNOWN;
      if (mode == RANDOM) $display("power-up state random:%0d", seed);
      else if (mode == UNKNOWN) $display("power-up state unknown");
      else $display("power-up state %0s", name);
    end
    start_mode = mode;
  endfunction

  // In the unknown state every model keeps the start value it was given.
  function logic [127:0] word(input logic [127:0] start);
    case (start_mode(0))
      ZERO:    word = '0;
      ONE:     word = '1;
      RANDOM:  for (int bit_index = 0; bit_index < 128; bit_index += 32)
                 word[bit_index +: 32] = $random(seed);
      default: word = start;
    endcase
  endfunction

endmodule
