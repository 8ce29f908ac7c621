// ---------------------------------------------------------------------------
// fpin_log_bin.sv  Logarithmic bin of one 22-bit sample value
// ---------------------------------------------------------------------------

module fpin_log_bin (
  input  logic [21:0] value,
  output logic [5:0]  frame_bin,
  output logic [4:0]  coarse_bin
);

  logic [21:0] ones_above;
  logic [21:0] leading;

  // Leading one, one-hot
  always_comb begin
    ones_above = value >> 1;
    for (int step = 1; step < 22; step = step * 2)
      ones_above = ones_above | (ones_above >> step);
  end

  assign leading = value & ~ones_above;

  // Four bins per octave, saturating from 2^16 + 3 * 2^14 at bin 63
  always_comb begin
    frame_bin = {6{|value[21:17]}} | {4'd0, value[1:0] & {2{~|value[21:2]}}};
    for (int e = 2; e <= 16; e++)
      frame_bin = frame_bin | ({6{leading[e]}} & {4'(e - 1), value[e-1 -: 2]});
  end

  // Two bins per octave, saturating from 2^16 at bin 31
  always_comb begin
    coarse_bin = {5{|value[21:16]}} | {4'd0, value[0] & ~|value[21:1]};
    for (int e = 1; e <= 15; e++)
      coarse_bin = coarse_bin | ({5{leading[e]}} & {4'(e), value[e-1]});
  end

endmodule
