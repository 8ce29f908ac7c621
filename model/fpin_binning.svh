// ---------------------------------------------------------------------------
// fpin_binning.svh  Logarithmic binning of latency samples
// ---------------------------------------------------------------------------

class fpin_binning;

  // Leading one
  static function int unsigned leading_one(logic [21:0] value);
    int unsigned position;
    position = 0;
    for (int i = 0; i < 22; i++)
      if (value[i])
        position = i;
    return position;
  endfunction

  // Frame transit, four bins per octave
  static function int unsigned frame_bin(logic [21:0] value);
    int unsigned e;
    int unsigned bin;
    if (value < 4)
      return value;
    e   = leading_one(value);
    bin = 4 * (e - 1) + ((value >> (e - 2)) & 3);
    return (bin > 63) ? 63 : bin;
  endfunction

  // Exchange completion and credit-zero, two bins per octave
  static function int unsigned octave_bin(logic [21:0] value);
    int unsigned e;
    int unsigned bin;
    if (value < 2)
      return value;
    e   = leading_one(value);
    bin = 2 * e + ((value >> (e - 1)) & 1);
    return (bin > 31) ? 31 : bin;
  endfunction

  // Bin within the port's 128
  static function int unsigned port_bin(logic [1:0] kind, logic [21:0] value);
    case (kind)
      2'd0:    return frame_bin(value);
      2'd1:    return 64 + octave_bin(value);
      default: return 96 + octave_bin(value);
    endcase
  endfunction

  static function logic [1:0] kind_of_bin(int unsigned bin);
    if (bin < 64)
      return 2'd0;
    if (bin < 96)
      return 2'd1;
    return 2'd2;
  endfunction

  // Random value that falls in a given bin of the port
  static function logic [21:0] value_for_bin(int unsigned bin, fpin_random random);
    int unsigned local_bin;
    int unsigned e;
    logic [21:0] low_bits;
    logic [21:0] value;

    if (bin < 64) begin
      local_bin = bin;
      if (local_bin < 4)
        return local_bin;
      if (local_bin == 63 && random.chance(30))
        return 22'(random.range(32'h2_0000, 32'h3F_FFFF));
      e        = local_bin / 4 + 1;
      low_bits = 22'(random.next()) & ((22'd1 << (e - 2)) - 1);
      value    = (22'd1 << e) | (22'(local_bin % 4) << (e - 2)) | low_bits;
      return value;
    end

    local_bin = (bin < 96) ? bin - 64 : bin - 96;
    if (local_bin < 2)
      return local_bin;
    if (local_bin == 31 && random.chance(30))
      return 22'(random.range(32'h1_0000, 32'h3F_FFFF));
    e = local_bin / 2;
    if (e >= 2)
      low_bits = 22'(random.next()) & ((22'd1 << (e - 1)) - 1);
    else
      low_bits = 0;
    value = (22'd1 << e) | (22'(local_bin % 2) << (e - 1)) | low_bits;
    return value;
  endfunction

endclass
