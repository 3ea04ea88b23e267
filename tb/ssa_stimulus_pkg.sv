package ssa_stimulus_pkg;

  import ssa_model_pkg::*;

  typedef word_t set_t[SET_WORDS];

  typedef struct {
    vector_t data;
    bit last;
    int gap;
  } act_beat_t;

  typedef struct {
    word_t data;
    bit last;
    int gap;
  } wgt_beat_t;

  // SET KINDS AND TLAST PATTERNS
  localparam int SET_RANDOM = 0;
  localparam int SET_DISTINCT = 1;
  localparam int SET_FULL_SCALE = 2;
  localparam int TLAST_GOOD = 0;
  localparam int TLAST_EARLY = 1;
  localparam int TLAST_LATE = 2;
  localparam int TLAST_NONE = 3;
  localparam int TLAST_ALL = 4;

  class ssa_stimulus;

    longint unsigned state;
    act_beat_t act_queue[$];
    wgt_beat_t wgt_queue[$];
    set_t last_set;

    function new(longint unsigned seed);
      state = 64'h9e3779b97f4a7c15 ^ (seed * 64'h2545f4914f6cdd1d);
      if (state == 0)
        state = 64'h9e3779b97f4a7c15;
    endfunction

    // RANDOM NUMBERS
    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    // ACTIVATIONS
    // About one byte in eight is zero, so the zero hold is exercised.
    function vector_t random_vector();
      vector_t vector;
      for (int word = 0; word < 32; word++) begin
        logic [31:0] value;
        logic [31:0] keep;
        value = next();
        keep = next();
        for (int b = 0; b < 4; b++)
          if (keep[8*b +: 3] == 3'd0)
            value[8*b +: 8] = 8'd0;
        vector[32*word +: 32] = value;
      end
      return vector;
    endfunction

    // Channel 0 of every row is full scale, the other channels random.
    function vector_t full_scale_vector(bit positive);
      vector_t vector;
      for (int r = 0; r < ROWS; r++) begin
        logic [31:0] value;
        value = next();
        value[7:0] = positive ? 8'h7f : 8'h80;
        vector[32*r +: 32] = value;
      end
      return vector;
    endfunction

    // WEIGHT SETS
    function logic [9:0] random_field();
      logic [9:0] field;
      field = next();
      if (range(0, 7) == 0)
        field[7:0] = 8'd0;
      return field;
    endfunction

    function void random_set(output set_t words);
      for (int r = 0; r < SET_WORDS; r++) begin
        words[r] = {next(), next(), next(), next()};
        for (int c = 0; c < COLUMNS; c++)
          words[r][10*c +: 10] = random_field();
      end
    endfunction

    // Every field differs from the previous set in both index and weight, and
    // no weight is zero.
    function void distinct_set(input set_t previous, output set_t words);
      for (int r = 0; r < SET_WORDS; r++) begin
        words[r] = {next(), next(), next(), next()};
        for (int c = 0; c < COLUMNS; c++) begin
          logic [9:0] old_field;
          logic [1:0] index;
          logic [7:0] weight;
          old_field = previous[r][10*c +: 10];
          index = old_field[9:8] + 2'(range(1, 3));
          weight = next();
          while (weight == 8'd0 || weight == old_field[7:0])
            weight = next();
          words[r][10*c +: 10] = {index, weight};
        end
      end
    endfunction

    // Columns 0 to 3 add +16384 per row, columns 4 to 7 add -16256, columns 8
    // to 11 are random.
    function void full_scale_set(output set_t words);
      random_set(words);
      for (int r = 0; r < SET_WORDS; r++)
        for (int c = 0; c < 8; c++)
          words[r][10*c +: 10] = {2'd0, (c < 4) ? 8'h80 : 8'h7f};
    endfunction

    // BEAT QUEUES
    function bit tlast_of(int mode, int position, int length);
      case (mode)
        TLAST_EARLY: return position == length - 2;
        TLAST_LATE: return position == 0;
        TLAST_NONE: return 0;
        TLAST_ALL: return 1;
        default: return position == length - 1;
      endcase
    endfunction

    function void queue_set(int kind, int tlast_mode, int gap);
      set_t words;
      case (kind)
        SET_DISTINCT: distinct_set(last_set, words);
        SET_FULL_SCALE: full_scale_set(words);
        default: random_set(words);
      endcase
      for (int r = 0; r < SET_WORDS; r++) begin
        wgt_beat_t beat;
        beat.data = words[r];
        beat.last = tlast_of(tlast_mode, r, SET_WORDS);
        beat.gap = r == 0 ? gap : 0;
        wgt_queue.push_back(beat);
      end
      last_set = words;
    endfunction

    function void queue_vector(vector_t data, bit last, int gap);
      act_beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.gap = gap;
      act_queue.push_back(beat);
    endfunction

    function void queue_pass(int n, int tlast_mode);
      for (int v = 0; v < n; v++)
        queue_vector(random_vector(), tlast_of(tlast_mode, v, n), 0);
    endfunction

    function void flush();
      act_queue.delete();
      wgt_queue.delete();
    endfunction

  endclass

endpackage
