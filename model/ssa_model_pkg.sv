package ssa_model_pkg;

  // SIZES
  localparam int ROWS = 32;
  localparam int COLUMNS = 12;
  localparam int CHANNELS = 4;
  localparam int SET_WORDS = 32;
  localparam int STORE_SETS = 8;
  localparam int MIN_N = 32;
  localparam int MAX_N = 128;
  localparam int MAX_PASSES = 65535;
  localparam int MAX_RESIDENT = 8;
  localparam longint INT32_MAX = 64'sd2147483647;
  localparam longint INT32_MIN = -64'sd2147483648;

  typedef logic [1023:0] vector_t;
  typedef logic [127:0] word_t;
  typedef logic [383:0] result_t;

  typedef struct {
    int n;
    int passes;
    int sets;
  } config_t;

  typedef struct {
    config_t cfg;
    bit takes_effect;
  } group_t;

  // CONFIGURATION WORD
  function automatic config_t decode_config(logic [31:0] word);
    config_t cfg;
    cfg.n = int'(word[7:0]);
    cfg.passes = int'(word[23:8]);
    cfg.sets = int'(word[27:24]);
    return cfg;
  endfunction

  function automatic logic [31:0] encode_config(int n, int passes, int sets);
    logic [31:0] word;
    word = '0;
    word[7:0] = n[7:0];
    word[23:8] = passes[15:0];
    word[27:24] = sets[3:0];
    return word;
  endfunction

  function automatic bit config_in_range(logic [31:0] word);
    config_t cfg;
    cfg = decode_config(word);
    return cfg.n >= MIN_N && cfg.n <= MAX_N && cfg.passes >= 1 && cfg.sets <= MAX_RESIDENT;
  endfunction

  // ARITHMETIC
  function automatic longint sat32(longint value);
    if (value > INT32_MAX)
      return INT32_MAX;
    if (value < INT32_MIN)
      return INT32_MIN;
    return value;
  endfunction

  function automatic int activation(vector_t vector, int row, int channel);
    logic signed [7:0] value;
    value = vector[32*row + 8*channel +: 8];
    return int'(value);
  endfunction

  function automatic int weight_of(word_t word, int column);
    logic signed [7:0] value;
    value = word[10*column +: 8];
    return int'(value);
  endfunction

  function automatic int index_of(word_t word, int column);
    return int'(word[10*column + 8 +: 2]);
  endfunction

  class ssa_model;

    // INPUT QUEUES
    vector_t vectors[$];
    bit vector_last[$];
    word_t set_words[$];             // complete sets, head set first
    word_t partial_set[$];

    // CONFIGURATION
    bit pending_valid;
    config_t pending;
    bit active_valid;
    config_t active;
    int resident_held;

    // GROUPS
    group_t groups[$];
    bit running;
    group_t current;
    int pass_index;
    int vector_index;
    longint acc[MAX_N][COLUMNS];

    // RESULTS AND STATUS
    result_t expected[$];
    bit expected_last[$];
    int cfg_count;
    bit act_tlast_err;
    bit wgt_tlast_err;
    bit cfg_err;
    int groups_done;
    int groups_planned;
    bit group_reporting;             // first result of a group taken, last not yet
    longint vectors_used;
    longint sets_used;
    longint clamped_high;            // additions clamped to 2^31 - 1
    longint clamped_low;             // additions clamped to -2^31
    longint landed_on_limit;         // additions that end exactly on a limit unclamped

    function new();
      reset();
    endfunction

    function void reset();
      vectors.delete();
      vector_last.delete();
      set_words.delete();
      partial_set.delete();
      groups.delete();
      expected.delete();
      expected_last.delete();
      pending_valid = 0;
      pending = '{default: 0};
      active_valid = 0;
      active = '{default: 0};
      resident_held = 0;
      running = 0;
      current = '{cfg: '{default: 0}, takes_effect: 0};
      pass_index = 0;
      vector_index = 0;
      cfg_count = 0;
      act_tlast_err = 0;
      wgt_tlast_err = 0;
      cfg_err = 0;
      groups_done = 0;
      groups_planned = 0;
      group_reporting = 0;
      vectors_used = 0;
      sets_used = 0;
      clamped_high = 0;
      clamped_low = 0;
      landed_on_limit = 0;
    endfunction

    // STREAM INPUTS
    function void push_vector(vector_t vector, bit last);
      vectors.push_back(vector);
      vector_last.push_back(last);
      evaluate();
    endfunction

    function void push_word(word_t word, bit last);
      if (last != (partial_set.size() == SET_WORDS - 1))
        wgt_tlast_err = 1;
      partial_set.push_back(word);
      if (partial_set.size() == SET_WORDS) begin
        foreach (partial_set[i])
          set_words.push_back(partial_set[i]);
        partial_set.delete();
        evaluate();
      end
    endfunction

    function int sets_available();
      return set_words.size() / SET_WORDS;
    endfunction

    // RING UPDATE
    // A rejected word only sets the sticky error, and a newer valid word
    // replaces a pending one.
    function bit update(logic [31:0] word);
      if (!config_in_range(word)) begin
        cfg_err = 1;
        return 0;
      end
      pending = decode_config(word);
      pending_valid = 1;
      return 1;
    endfunction

    // GROUP SCHEDULE
    // The caller states where a pending configuration takes effect by the
    // order of its update and begin_group calls.
    function bit begin_group();
      group_t group;
      if (pending_valid) begin
        active = pending;
        active_valid = 1;
        pending_valid = 0;
        cfg_count = cfg_count + 1;
        group.takes_effect = 1;
      end else begin
        group.takes_effect = 0;
      end
      if (!active_valid)
        return 0;
      group.cfg = active;
      groups.push_back(group);
      groups_planned++;
      evaluate();
      return 1;
    endfunction

    function int planned_groups();
      return groups.size() + (running ? 1 : 0);
    endfunction

    // The last planned group has sent results, so its last pass has started
    // and an update can no longer apply to it.
    function bit last_group_reporting();
      return groups_done + (group_reporting ? 1 : 0) == groups_planned;
    endfunction

    function bit settled();
      return groups.size() == 0 && !running && expected.size() == 0;
    endfunction

    // EVALUATION
    function void evaluate();
      forever begin
        if (!running) begin
          if (!start_group())
            break;
        end else begin
          if (!run_vector())
            break;
        end
      end
    endfunction

    function bit start_group();
      group_t group;
      int freed;
      int needed;
      if (groups.size() == 0)
        return 0;
      group = groups[0];
      freed = group.takes_effect ? resident_held : 0;
      needed = freed + (group.cfg.sets > 0 ? group.cfg.sets : 0);
      if (sets_available() < needed)
        return 0;
      void'(groups.pop_front());
      repeat (freed * SET_WORDS)
        void'(set_words.pop_front());
      if (group.takes_effect)
        resident_held = group.cfg.sets;
      current = group;
      running = 1;
      pass_index = 0;
      vector_index = 0;
      return 1;
    endfunction

    // One vector at a time, so that the expected result of entry v exists as
    // soon as vector v of the last pass has been accepted. The engine may send
    // it before the rest of that pass arrives.
    function bit run_vector();
      int n;
      int base;
      bit streamed;
      vector_t vector;
      bit last;
      streamed = current.cfg.sets == 0;
      n = current.cfg.n;
      if (streamed && sets_available() < 1)
        return 0;
      if (vectors.size() == 0)
        return 0;
      base = streamed ? 0 : (pass_index % current.cfg.sets) * SET_WORDS;
      vector = vectors.pop_front();
      last = vector_last.pop_front();
      if (last != (vector_index == n - 1))
        act_tlast_err = 1;
      accumulate(vector, base, vector_index, pass_index == 0);
      if (pass_index == current.cfg.passes - 1) begin
        result_t result;
        for (int c = 0; c < COLUMNS; c++)
          result[32*c +: 32] = acc[vector_index][c][31:0];
        expected.push_back(result);
        expected_last.push_back(vector_index == n - 1);
      end
      vectors_used++;
      vector_index++;
      if (vector_index < n)
        return 1;

      // end of pass
      vector_index = 0;
      if (streamed) begin
        repeat (SET_WORDS)
          void'(set_words.pop_front());
        sets_used++;
      end
      pass_index++;
      if (pass_index == current.cfg.passes)
        running = 0;
      return 1;
    endfunction

    // Column sums stay within 24 bits, so the first pass needs no clamp.
    function void accumulate(vector_t vector, int base, int entry, bit first_pass);
      int channel_value[ROWS][CHANNELS];
      longint sums[COLUMNS];
      for (int r = 0; r < ROWS; r++)
        for (int ch = 0; ch < CHANNELS; ch++)
          channel_value[r][ch] = activation(vector, r, ch);
      foreach (sums[c])
        sums[c] = 0;
      for (int r = 0; r < ROWS; r++) begin
        word_t word;
        word = set_words[base + r];
        for (int c = 0; c < COLUMNS; c++)
          sums[c] += longint'(channel_value[r][index_of(word, c)] * weight_of(word, c));
      end
      for (int c = 0; c < COLUMNS; c++) begin
        longint total;
        total = acc[entry][c] + sums[c];
        if (!first_pass && total > INT32_MAX)
          clamped_high++;
        if (!first_pass && total < INT32_MIN)
          clamped_low++;
        if (!first_pass && (total == INT32_MAX || total == INT32_MIN))
          landed_on_limit++;
        acc[entry][c] = first_pass ? sums[c] : sat32(total);
      end
    endfunction

    // ACCUMULATOR PRELOAD
    // The bench wrote the entry into the engine's accumulator SRAMs between two passes of the
    // running group, and the next pass adds to it.
    function void preload(int entry, int column, longint value);
      acc[entry][column] = value;
    endfunction

    // RESULTS
    function bit next_result(output result_t data, output bit last);
      evaluate();
      if (expected.size() == 0)
        return 0;
      data = expected.pop_front();
      last = expected_last.pop_front();
      group_reporting = !last;
      if (last)
        groups_done = groups_done + 1;
      return 1;
    endfunction

    // STATUS WORD
    // RING_BUSY is ring-side state, so the caller supplies it.
    function logic [31:0] status(bit ring_busy);
      logic [31:0] word;
      word = '0;
      word[3:0] = cfg_count[3:0];
      word[4] = pending_valid;
      word[5] = active_valid;
      word[6] = act_tlast_err;
      word[7] = wgt_tlast_err;
      word[8] = cfg_err;
      word[9] = ring_busy;
      word[25:10] = groups_done[15:0];
      return word;
    endfunction

  endclass

endpackage
