// ---------------------------------------------------------------------------
// fpin_els_receiver.sv  ELS transmit path model and stream checker
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_els_receiver (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         judge,
  input  logic         els_desc_valid,
  output logic         els_desc_ready,
  input  logic [127:0] els_desc_data,
  input  logic         els_desc_last
);

  import fpin_tb_pkg::*;

  // Cycles of core reset after which the outputs must have reset
  localparam int RESET_GRACE = 6;

  fpin_model_pkg::fpin_random random;

  logic [127:0] beats [3];
  int unsigned  beat_index     = 0;
  int unsigned  expected_beats = 0;
  bit           in_error       = 0;
  bit           held           = 0;
  logic [127:0] held_data      = '0;
  logic         held_last      = 1'b0;
  int unsigned  reset_cycles   = 0;

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random         = new(64'(seed) + 64'd77);
    els_desc_ready = 1'b0;
  end

  // Ready pattern
  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH: els_desc_ready <= 1'b1;
      READY_LOW:  els_desc_ready <= 1'b0;
      default:    els_desc_ready <= random.chance(ready_percent);
    endcase
  end

  // Stream
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      // The receiver shares the core reset and drops a descriptor cut by it
      if (beat_index != 0)
        cut_by_reset++;
      beat_index = 0;
      in_error   = 0;
      held       = 0;
      reset_cycles++;
      if (reset_cycles > RESET_GRACE && els_desc_valid !== 1'b0)
        fail($sformatf("els_desc_valid is %b after %0d cycles of core reset", els_desc_valid, reset_cycles));
    end
    else begin
      reset_cycles = 0;
      if (judge)
        check_cycle();
    end
  end

  task automatic check_cycle();
    if ($isunknown(els_desc_valid)) begin
      fail("els_desc_valid unknown");
      return;
    end

    // Hold under backpressure
    if (held) begin
      if (els_desc_valid !== 1'b1)
        fail("els_desc_valid fell while els_desc_ready was low");
      else if (els_desc_data !== held_data || els_desc_last !== held_last)
        fail($sformatf("beat changed while els_desc_ready was low: %032h last %b, then %032h last %b",
                       held_data, held_last, els_desc_data, els_desc_last));
    end
    held = els_desc_valid && !els_desc_ready;
    if (held) begin
      held_data = els_desc_data;
      held_last = els_desc_last;
    end

    if (els_desc_valid && $isunknown({els_desc_data, els_desc_last}))
      fail("els_desc_data or els_desc_last unknown while valid");
    if (els_desc_valid && els_desc_ready)
      take_beat();
  endtask

  task automatic take_beat();
    descriptor_t descriptor;

    if (in_error) begin
      if (els_desc_last)
        in_error = 0;
      return;
    end

    // First beat
    if (beat_index == 0) begin
      if (!fpin_model_pkg::fpin_descriptor::looks_first(els_desc_data)) begin
        malformed++;
        fail($sformatf("beat %032h does not start a descriptor", els_desc_data));
        in_error = !els_desc_last;
        return;
      end
      expected_beats = fpin_model_pkg::fpin_descriptor::beats_of_tag(fpin_model_pkg::fpin_descriptor::tag(els_desc_data));
    end
    else if (fpin_model_pkg::fpin_descriptor::looks_first(els_desc_data)) begin
      first_repeated++;
      fail($sformatf("first beat after a first beat: beat %0d of a descriptor reads %032h", beat_index, els_desc_data));
    end

    beats[beat_index] = els_desc_data;
    beat_index++;

    // Last beat
    if (els_desc_last != (beat_index == expected_beats)) begin
      malformed++;
      fail($sformatf("els_desc_last is %b on beat %0d of a %0d-beat descriptor", els_desc_last, beat_index, expected_beats));
      beat_index = 0;
      in_error   = !els_desc_last;
      return;
    end
    if (els_desc_last) begin
      descriptor.beat[0] = beats[0];
      descriptor.beat[1] = beats[1];
      descriptor.beat[2] = (expected_beats > 2) ? beats[2] : '0;
      descriptor.beats   = beat_index;
      descriptor.cycle   = fpin_macro_log_pkg::core_cycle;
      received.push_back(descriptor);
      beat_index = 0;
    end
  endtask

endmodule
