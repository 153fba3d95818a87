// Block-form reference model

`timescale 1ns / 1ps

package dsm_reference_pkg;

  localparam int MaxBands = 5;
  localparam int RampPeriod = 1024;
  localparam int History = 8;
  localparam longint Unit24 = 64'sd16777216;

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint field16(bit [63:0] word, int index);
    bit [15:0] bits;
    bits = word[16 * index +: 16];
    return longint'($signed(bits));
  endfunction

  // Derived set of one band
  class derived_set;
    longint m[4][4];
    longint eu[8][4];
    longint ev[8][4];
    longint pm[4][4];
    longint hb[24];

    local longint c1;
    local longint c2;
    local longint r2;
    local longint alpha1;
    local longint beta1;
    local longint alpha2;
    local longint beta2;
    local longint state[4];

    local function longint store14(longint value);
      return saturate(round_shift(value, 10), 18);
    endfunction

    local function longint store17(longint value);
      return saturate(round_shift(value, 7), 18);
    endfunction

    local function longint output_word();
      return round_shift(alpha1 * state[0], 14) + round_shift(beta1 * state[1], 14)
           + round_shift(alpha2 * state[2], 14) + round_shift(beta2 * state[3], 14);
    endfunction

    local function void advance();
      longint a;
      longint b;
      a = round_shift(c1 * state[0], 14) - round_shift(r2 * state[1], 14);
      b = round_shift(c2 * state[2], 14) - round_shift(r2 * state[3], 14)
        + round_shift(alpha1 * state[0], 14) + round_shift(beta1 * state[1], 14);
      state[1] = state[0];
      state[0] = a;
      state[3] = state[2];
      state[2] = b;
    endfunction

    function void expand(bit [63:0] word, bit [15:0] r2_code);
      longint g1;
      longint g2;

      // Form the taps
      c1 = field16(word, 0);
      c2 = field16(word, 1);
      g1 = field16(word, 2);
      g2 = field16(word, 3);
      r2 = longint'($signed(r2_code));
      alpha1 = round_shift(g1 * c1, 14);
      alpha2 = round_shift(g2 * c2, 14);
      beta1 = -round_shift(r2 * (g1 * (64'sd32768 - g1)), 28);
      beta2 = -round_shift(r2 * (g2 * (64'sd32768 - g2)), 28);

      // Expand M and PM
      for (int column = 0; column < 4; column++) begin
        for (int i = 0; i < 4; i++) state[i] = 0;
        state[column] = Unit24;
        for (int count = 1; count <= 11; count++) begin
          advance();
          if (count == 8) begin
            for (int row = 0; row < 4; row++) m[row][column] = store14(state[row]);
          end
          if (count >= 8) pm[count - 8][column] = store17(output_word());
        end
      end

      // Expand EU, EV and HB
      state[0] = Unit24;
      state[1] = 0;
      state[2] = Unit24;
      state[3] = 0;
      hb[0] = 0;
      for (int count = 0; count <= 22; count++) begin
        if (count <= 7) begin
          for (int i = 0; i < 4; i++) eu[count][i] = store14(state[i]);
        end
        if (count >= 12 && count <= 19) begin
          for (int i = 0; i < 4; i++) ev[count - 12][i] = store14(state[i]);
        end
        hb[count + 1] = store17(output_word());
        if (count < 22) advance();
      end
    endfunction
  endclass

  // Block-form loop model
  class dsm_reference;
    int num_bands;

    // Input error for negative runs
    longint input_error;

    // Start and switch settings
    bit [15:0] gain;
    bit dither;
    longint ylimit;
    bit [MaxBands-1:0] band_enable;
    bit [15:0] r2_code;

    // Live coefficients
    longint live_base[MaxBands][4];
    derived_set live[MaxBands];
    longint hs[16];

    // Ramp of each band
    bit ramp_active[MaxBands];
    longint ramp_target[MaxBands][4];
    longint ramp_next_swap[MaxBands];
    int swap_count;
    longint last_swap_block;
    int ramp_done_count;
    longint ramp_done_block;

    // Loop history, by block index
    longint index;
    longint block;
    longint valid_from;
    longint restart_at;
    longint last_trigger;
    longint state_history[History][MaxBands][4];
    longint input_history[History][4];
    int decision_history[History][4];
    bit [22:0] lfsr[4];

    // Monitors and counters
    longint saturation_count;
    longint event_blocks;
    longint restart_count;
    longint underrun_count;
    longint first_event_block;
    longint count_after[16];
    longint last_event_block;
    longint peak_y;
    longint clamp_blocks;

    // Observables of the last block
    longint last_input[4];
    longint last_state[MaxBands][4];
    longint last_output[MaxBands][4];
    longint last_y[4];
    longint last_input_sum[4];

    // Snapshot slots of both rates
    bit [1023:0] slot_data[2][16];
    bit slot_valid[2][16];

    function new(int bands);
      num_bands = bands;
      for (int b = 0; b < MaxBands; b++) live[b] = new();
      clear_slots();
      ylimit = 64'h80000;
    endfunction

    function void clear_slots();
      for (int rate = 0; rate < 2; rate++) begin
        for (int plan = 0; plan < 16; plan++) begin
          slot_valid[rate][plan] = 1'b0;
          slot_data[rate][plan] = '0;
        end
      end
    endfunction

    function bit [31:0] slot_valid_word();
      bit [31:0] word;
      word = '0;
      for (int plan = 0; plan < 16; plan++) begin
        word[plan] = slot_valid[0][plan];
        word[16 + plan] = slot_valid[1][plan];
      end
      return word;
    endfunction

    local function void clear_history();
      for (int h = 0; h < History; h++) begin
        for (int i = 0; i < 4; i++) begin
          input_history[h][i] = 0;
          decision_history[h][i] = 0;
          for (int b = 0; b < MaxBands; b++) state_history[h][b][i] = 0;
        end
      end
    endfunction

    local function longint slot(longint block_index);
      return block_index % History;
    endfunction

    function longint input_at(longint sample);
      longint block_index;
      block_index = sample >>> 2;
      if (sample < 0 || block_index < valid_from) return 0;
      return input_history[slot(block_index)][sample & 3];
    endfunction

    function longint decision_at(longint sample);
      longint block_index;
      block_index = sample >>> 2;
      if (sample < 0 || block_index < valid_from) return 0;
      return longint'(decision_history[slot(block_index)][sample & 3]);
    endfunction

    function longint state_at(longint block_index, int band, int word);
      if (block_index < 0 || block_index < valid_from) return 0;
      return state_history[slot(block_index)][band][word];
    endfunction

    local function void sum_responses();
      for (int l = 0; l < 16; l++) hs[l] = 0;
      for (int b = 0; b < num_bands; b++) begin
        if (band_enable[b]) begin
          for (int l = 1; l <= 15; l++) hs[l] += live[b].hb[l];
        end
      end
    endfunction

    local function void load_band(int band, bit [63:0] word);
      for (int i = 0; i < 4; i++) live_base[band][i] = field16(word, i);
      live[band].expand(word, r2_code);
    endfunction

    local function bit [63:0] pack_base(int band);
      bit [63:0] word;
      for (int i = 0; i < 4; i++) word[16 * i +: 16] = live_base[band][i][15:0];
      return word;
    endfunction

    // Take start or switch settings
    function void configure(bit [15:0] gain_code, bit dither_on, bit [MaxBands-1:0] enables,
                            bit [15:0] r2_value, bit [63:0] words[MaxBands]);
      gain = gain_code;
      dither = dither_on;
      band_enable = enables;
      r2_code = r2_value;
      for (int b = 0; b < num_bands; b++) begin
        load_band(b, words[b]);
        ramp_active[b] = 1'b0;
      end
      sum_responses();
    endfunction

    // Start cold at block 0
    function void start(bit [15:0] gain_code, bit dither_on, bit [MaxBands-1:0] enables,
                        bit [15:0] r2_value, bit [63:0] words[MaxBands]);
      configure(gain_code, dither_on, enables, r2_value, words);
      clear_history();
      index = 0;
      block = 0;
      valid_from = 0;
      restart_at = -1;
      last_trigger = -100;
      first_event_block = -1;
      last_event_block = -1;
      saturation_count = 0;
      event_blocks = 0;
      restart_count = 0;
      underrun_count = 0;
      peak_y = 0;
      clamp_blocks = 0;
      swap_count = 0;
      last_swap_block = -1;
      ramp_done_count = 0;
      ramp_done_block = -1;
      for (int lane = 0; lane < 4; lane++) lfsr[lane] = 23'h5A5A5A + 23'(lane);
    endfunction

    // Request a band retune
    function void request_ramp(int band, bit [63:0] word, longint request_block);
      for (int i = 0; i < 4; i++) ramp_target[band][i] = field16(word, i);
      if (!ramp_active[band]) begin
        ramp_active[band] = 1'b1;
        ramp_next_swap[band] = (request_block / RampPeriod + 2) * RampPeriod;
      end
    endfunction

    function bit ramp_busy();
      for (int b = 0; b < num_bands; b++) begin
        if (ramp_active[b]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Swap ramp steps at boundaries
    local function void apply_ramps();
      bit swapped;
      swapped = 1'b0;
      for (int b = 0; b < num_bands; b++) begin
        if (ramp_active[b] && block == ramp_next_swap[b]) begin
          bit equal;
          equal = 1'b1;
          for (int i = 0; i < 4; i++) begin
            longint difference;
            difference = ramp_target[b][i] - live_base[b][i];
            if (difference > 4) difference = 4;
            if (difference < -4) difference = -4;
            live_base[b][i] += difference;
            if (live_base[b][i] != ramp_target[b][i]) equal = 1'b0;
          end
          live[b].expand(pack_base(b), r2_code);
          swapped = 1'b1;
          ramp_next_swap[b] += RampPeriod;
          if (equal) begin
            ramp_active[b] = 1'b0;
            ramp_done_count++;
            ramp_done_block = block;
          end
        end
      end
      if (swapped) begin
        sum_responses();
        swap_count++;
        last_swap_block = block;
      end
    endfunction

    // Run one loop block
    function bit [3:0] process_block(bit transfer, bit [63:0] data);
      longint u[4];
      longint x_next[MaxBands][4];
      longint z[MaxBands][4];
      longint k;
      bit event_seen;
      bit clamp_seen;
      bit [3:0] word;

      k = index;
      event_seen = 1'b0;
      clamp_seen = 1'b0;

      // Input stage
      if (transfer) begin
        for (int lane = 0; lane < 4; lane++) begin
          longint sample;
          longint product;
          longint offset;
          sample = field16(data, lane);
          product = sample * longint'({1'b0, gain});
          offset = dither ? longint'({1'b0, lfsr[lane][20:0]}) : 64'sd1048576;
          u[lane] = saturate(((product + offset) >>> 21) + input_error, 10);
        end
        for (int lane = 0; lane < 4; lane++) begin
          for (int s = 0; s < 8; s++) lfsr[lane] = {lfsr[lane][21:0], lfsr[lane][22] ^ lfsr[lane][17]};
        end
      end else begin
        for (int lane = 0; lane < 4; lane++) u[lane] = 0;
        if (underrun_count < 64'hFFFF_FFFF) underrun_count++;
      end

      // Restart and swap
      if (restart_at == k) begin
        valid_from = k;
        restart_at = -1;
        restart_count++;
      end
      apply_ramps();
      for (int lane = 0; lane < 4; lane++) input_history[slot(k)][lane] = u[lane];

      // Band updates
      for (int b = 0; b < MaxBands; b++) begin
        for (int i = 0; i < 4; i++) begin
          x_next[b][i] = 0;
          z[b][i] = 0;
        end
      end
      for (int b = 0; b < num_bands; b++) begin
        if (band_enable[b]) begin
          for (int i = 0; i < 4; i++) begin
            longint sum;
            longint rounded;
            sum = 0;
            for (int m = 0; m < 4; m++) sum += live[b].m[i][m] * state_at(k - 2, b, m);
            for (int t = 0; t < 8; t++) sum += live[b].eu[t][i] * (32 * input_at(4 * k - 1 - t));
            for (int t = 0; t < 8; t++) sum -= live[b].ev[t][i] * (16384 * decision_at(4 * k - 13 - t));
            rounded = round_shift(sum, 14);
            x_next[b][i] = saturate(rounded, 20);
            if (x_next[b][i] != rounded) clamp_seen = 1'b1;
          end
          for (int j = 0; j < 4; j++) begin
            longint sum;
            longint rounded;
            sum = 0;
            for (int m = 0; m < 4; m++) sum += live[b].pm[j][m] * state_at(k - 2, b, m);
            for (int t = 0; t < 8; t++) sum -= live[b].hb[j + 13 + t] * (16384 * decision_at(4 * k - 13 - t));
            rounded = round_shift(sum, 14);
            z[b][j] = saturate(rounded, 20);
            if (z[b][j] != rounded) clamp_seen = 1'b1;
          end
        end
      end

      // Decide the samples
      for (int j = 0; j < 4; j++) begin
        longint n;
        longint y;
        longint input_sum;
        n = 4 * k + j;
        y = 256 * u[j];
        for (int b = 0; b < num_bands; b++) y += z[b][j];
        input_sum = 0;
        for (int l = 1; l <= 8 + j; l++) input_sum += hs[l] * input_at(n - l);
        last_input_sum[j] = input_sum;
        y += round_shift(input_sum, 9);
        for (int l = 1; l <= 12 + j; l++) y -= hs[l] * decision_at(n - l);
        last_y[j] = y;
        decision_history[slot(k)][j] = (y >= 0) ? 1 : -1;
        word[j] = (y >= 0);
        if (y > ylimit || -y > ylimit) event_seen = 1'b1;
        if (y > peak_y) peak_y = y;
        if (-y > peak_y) peak_y = -y;
      end

      for (int b = 0; b < MaxBands; b++) begin
        for (int i = 0; i < 4; i++) begin
          state_history[slot(k)][b][i] = x_next[b][i];
          last_state[b][i] = x_next[b][i];
          last_output[b][i] = z[b][i];
        end
      end
      for (int lane = 0; lane < 4; lane++) last_input[lane] = u[lane];

      // Saturation monitor
      if (clamp_seen) begin
        clamp_blocks++;
        event_seen = 1'b1;
      end
      if (event_seen) begin
        event_blocks++;
        if (first_event_block < 0) first_event_block = k;
        last_event_block = k;
        if (saturation_count < 65535) saturation_count++;
        if (k >= last_trigger + 8) begin
          restart_at = k + 8;
          last_trigger = k;
        end
      end

      count_after[k % 16] = saturation_count;
      index++;
      block++;
      return word;
    endfunction

    // Form the snapshot vector
    function bit [1023:0] snapshot();
      bit [1023:0] vector;
      longint last;
      vector = '0;
      last = index - 1;
      for (int b = 0; b < num_bands; b++) begin
        for (int i = 0; i < 4; i++) begin
          vector[160 * b + 20 * i +: 20] = 20'(state_at(last - 1, b, i));
          vector[160 * b + 80 + 20 * i +: 20] = 20'(state_at(last, b, i));
        end
      end
      // Save the inputs as held, also those of block K-1 when a restart on K counts them as zero.
      for (int t = 0; t < 8; t++) begin
        vector[800 + 10 * t +: 10] = (last - 1 + t / 4 >= 0) ? 10'(input_history[slot(last - 1 + t / 4)][t % 4]) : 10'(0);
      end
      // Save the decisions as made, also those that a restart counts as zero.
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 4; j++) vector[880 + 4 * i + j] = (last - 4 + i >= 0) && (decision_history[slot(last - 4 + i)][j] > 0);
      end
      return vector;
    endfunction

    // Count after a recent block
    function longint count_at(longint block_index);
      if (block_index < 0) return 0;
      return count_after[block_index % 16];
    endfunction

    function void save(int rate, int plan);
      slot_data[rate][plan] = snapshot();
      slot_valid[rate][plan] = 1'b1;
    endfunction

    // Resume or restart cold
    function bit restore(int rate, int plan);
      bit [1023:0] vector;
      longint last;
      clear_history();
      index += History;
      restart_at = -1;
      last_trigger = -100;
      if (!slot_valid[rate][plan]) begin
        valid_from = index;
        return 1'b0;
      end
      vector = slot_data[rate][plan];
      last = index - 1;
      for (int b = 0; b < num_bands; b++) begin
        for (int i = 0; i < 4; i++) begin
          state_history[slot(last - 1)][b][i] = longint'($signed(vector[160 * b + 20 * i +: 20]));
          state_history[slot(last)][b][i] = longint'($signed(vector[160 * b + 80 + 20 * i +: 20]));
        end
      end
      for (int t = 0; t < 8; t++) begin
        input_history[slot(last - 1 + t / 4)][t % 4] = longint'($signed(vector[800 + 10 * t +: 10]));
      end
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 4; j++) decision_history[slot(last - 4 + i)][j] = vector[880 + 4 * i + j] ? 1 : -1;
      end
      valid_from = last - 4;
      return 1'b1;
    endfunction
  endclass

endpackage
