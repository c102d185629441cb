class sja_tb_model;

  logic [16:0] seeds [4][32];
  logic [63:0] words [4][2048];

  function new();
    clear_seeds();
    clear_filter();
  endfunction

  // SEEDS
  function void clear_seeds();
    for (int section = 0; section < 4; section++)
      for (int row = 0; row < 32; row++) seeds[section][row] = '0;
  endfunction

  function void set_seed(int section, int row, logic [16:0] value);
    seeds[section][row] = value;
  endfunction

  // Key bits [31:29] select the bank in every section, and the other bits spread the
  // word and bit, so a test can steer a key to a bank without a search.
  function void steerable_seeds(logic [31:0] random_seed);
    logic [31:0] state;
    state = random_seed;
    for (int section = 0; section < 4; section++) begin
      for (int row = 0; row < 32; row++) begin
        state = sja_tb_pkg::xorshift(state);
        seeds[section][row] = {3'd0, state[13:0]};
      end
      seeds[section][29][16:14] = 3'd1;
      seeds[section][30][16:14] = 3'd2;
      seeds[section][31][16:14] = 3'd4;
    end
  endfunction

  // HASH
  function logic [16:0] index_of(int section, logic [31:0] key);
    logic [16:0] result;
    result = '0;
    for (int bit_number = 0; bit_number < 32; bit_number++)
      if (key[bit_number]) result ^= seeds[section][bit_number];
    return result;
  endfunction

  // FILTER
  function void clear_filter();
    for (int section = 0; section < 4; section++)
      for (int word = 0; word < 2048; word++) words[section][word] = '0;
  endfunction

  function void build(logic [31:0] key);
    logic [16:0] index;
    for (int section = 0; section < 4; section++) begin
      index = index_of(section, key);
      words[section][index[16:6]][index[5:0]] = 1'b1;
    end
  endfunction

  function bit probe(logic [31:0] key);
    logic [16:0] index;
    for (int section = 0; section < 4; section++) begin
      index = index_of(section, key);
      if (!words[section][index[16:6]][index[5:0]]) return 1'b0;
    end
    return 1'b1;
  endfunction

endclass
