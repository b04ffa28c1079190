package tb_pkg;

  // FAULT INJECTION
  // The SRAM models read these. A model whose instance path contains fault_path
  // holds bit fault_bit of word fault_addr at fault_value.
  bit          fault_on = 1'b0;
  string       fault_path = "u_lane2";
  int unsigned fault_addr = 0;
  int unsigned fault_bit = 0;
  bit          fault_value = 1'b1;

  // SCENE
  // Must stay equal to tests/cases/scene.py, which writes the expected values.
  int unsigned scene_seed = 1;
  int          scene_noise_shift = 4;
  int          scene_echo_shift = 0;
  int          scene_move_x = 0;
  int          scene_move_y = 0;
  int          scene_bottom = 0;
  int          scene_descent = 0;
  int          scene_echo_length = 32;

  localparam logic [31:0] FIELD_SALT = 32'h5bd1e995;

  function automatic logic [31:0] scene_mix(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value >> 16);
    mixed = mixed * 32'h7feb352d;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846ca68b;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  function automatic int signed12(input logic [31:0] value);
    logic signed [11:0] low;
    low = value[11:0];
    return int'(low);
  endfunction

  function automatic int scene_bottom_at(input int ping);
    return scene_bottom - ((ping * scene_descent) >>> 4);
  endfunction

  function automatic logic [11:0] scene_word(input int ping, input int instant, input int element,
                                             input int part);
    logic [31:0] base;
    logic [31:0] field_base;
    logic [31:0] key;
    int noise;
    int echo;
    int total;
    int row;
    int column;
    int value;
    int start;

    base = scene_mix(scene_seed + 32'(ping) * 32'h10000 + 32'(instant));
    noise = signed12(scene_mix(base + 32'(2 * element + part))) >>> scene_noise_shift;

    echo = 0;
    start = scene_bottom_at(ping);
    if (ping >= 0 && instant >= start && instant < start + scene_echo_length) begin
      row = element / 8 + scene_move_x * ping;
      column = element % 8 + scene_move_y * ping;
      field_base = scene_mix((scene_seed ^ FIELD_SALT) + 32'(instant));
      total = 0;
      for (int step = 0; step < 4; step++) begin
        key = (32'((row + step % 2) & 255) << 9) + (32'((column + step / 2) & 255) << 1) + 32'(part);
        total += signed12(scene_mix(field_base + key));
      end
      echo = (total >>> 2) >>> scene_echo_shift;
    end

    value = noise + echo;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value[11:0];
  endfunction

  // SRAM START STATE
  function automatic logic [63:0] sram_start_word(input string path, input int unsigned address);
    logic [31:0] seed;
    seed = 32'h1234567;
    foreach (path[n]) seed = scene_mix(seed ^ 32'(path[n]));
    return {scene_mix(seed + address * 2), scene_mix(seed + address * 2 + 1)};
  endfunction

  // The models test fault_on before calling this, but the simulator evaluates
  // the call on every read all the same, so it returns at once without a fault.
  function automatic bit path_has(input string path, input string part);
    if (!fault_on) return 1'b0;
    if (part.len() == 0 || part.len() > path.len()) return 1'b0;
    for (int n = 0; n + part.len() <= path.len(); n++) begin
      if (path.substr(n, n + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
