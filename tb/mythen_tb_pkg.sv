// MYTHEN-EC bench model

package mythen_tb_pkg;

  import mythen_pkg::*;

  localparam int LEGS = 4;
  localparam int PAIRS = 4 * LANES;
  localparam int SIGN_DELAY = 16;
  localparam int MAX_CHOICES = 6;
  localparam int RECENT = 4;

  localparam logic [11:0] ADDR_ID = 12'h800;
  localparam logic [11:0] ADDR_DROPPED = 12'h801;
  localparam logic [31:0] ID_VALUE = 32'h4D45_0100 + LANES;
  localparam logic [31:0] STEP_RESET = 32'h0004_0084;

  // Register addresses

  function automatic logic [11:0] coef_address(int leg, int phase, int pair);
    return 12'((leg << 9) | (phase << 6) | pair);
  endfunction

  function automatic logic [11:0] ctrl_address(int leg);
    return 12'(12'h810 + 4 * leg);
  endfunction

  function automatic logic [11:0] step_address(int leg);
    return 12'(12'h811 + 4 * leg);
  endfunction

  function automatic logic [11:0] status_address(int leg);
    return 12'(12'h812 + 4 * leg);
  endfunction

  function automatic logic [31:0] step_word(int start, int final_step, int interval);
    return {8'd0, 16'(interval), 4'(final_step), 4'(start)};
  endfunction

  // Arithmetic

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int clean_sample(int rx, int est);
    return int'(saturate(longint'(4 * rx - ((est + 128) >>> 8)), 14));
  endfunction

  function automatic int error_sign(int clean);
    if (clean > 0) return 1;
    if (clean < 0) return -1;
    return 0;
  endfunction

  function automatic int updated_coefficient(int coefficient, int sample, int step, int sign);
    int delta;
    delta = sample >>> step;
    if (sign > 0) return int'(saturate(longint'(coefficient + delta), 16));
    if (sign < 0) return int'(saturate(longint'(coefficient - delta), 16));
    return coefficient;
  endfunction

  // Expected cleaned samples of one strobe

  class expected_sample;
    longint at_edge;
    longint valid_edge;
    int phase;
    int clean [LEGS];
    int other [LEGS];
    bit optional;
    bit from_file;
    int file_clean [LEGS];
  endclass

  // Transaction-level model of the specification

  class ec_model;
    int coef [LEGS][PHASES][TAPS];

    // Words whose value is one of several after a cut pass, until read back
    int choices [LEGS][PHASES][GROUPS];
    int choice [LEGS][PHASES][GROUPS][MAX_CHOICES][LANES];

    int history [HISTORY];
    int sign_value [LEGS][SIGN_DELAY];
    int sign_tag [LEGS][SIGN_DELAY];
    int sign_next;
    bit have_last;
    longint last_edge;
    int accepted;
    int dropped;

    bit freeze [LEGS];
    bit frozen [LEGS];
    bit refused [LEGS];
    int start [LEGS];
    int final_step [LEGS];
    int interval [LEGS];
    int step [LEGS];
    int gear_count [LEGS];

    longint recent_edge [RECENT];
    bit recent_adapt [RECENT][LEGS];
    int recent_phase [RECENT];
    int recent_pre [RECENT][LEGS][TAPS];
    int recent_next;
    int recent_count;

    // Coefficient write that a pass of a frozen leg may read before or after
    bit race_open;
    int race_leg;
    int race_phase;
    int race_pair;
    int race_value [2];

    string problem;

    function new();
      for (int l = 0; l < LEGS; l++)
        for (int p = 0; p < PHASES; p++) begin
          for (int t = 0; t < TAPS; t++) coef[l][p][t] = 0;
          for (int g = 0; g < GROUPS; g++) choices[l][p][g] = 0;
        end
      problem = "";
      reset_core(0, 0);
    endfunction

    // Core reset

    function void reset_core(longint at_edge, int window);
      int slot;
      for (int r = 0; r < RECENT && r < recent_count; r++) begin
        slot = (recent_next - 1 - r + RECENT) % RECENT;
        if (at_edge - recent_edge[slot] <= window)
          for (int l = 0; l < LEGS; l++)
            if (recent_adapt[slot][l]) add_pass_choices(l, recent_phase[slot], slot);
      end

      for (int i = 0; i < HISTORY; i++) history[i] = 0;
      for (int l = 0; l < LEGS; l++) begin
        for (int s = 0; s < SIGN_DELAY; s++) begin
          sign_value[l][s] = 0;
          sign_tag[l][s] = 0;
        end
        freeze[l] = 1;
        frozen[l] = 1;
        refused[l] = 0;
        start[l] = 4;
        final_step[l] = 8;
        interval[l] = 1024;
        step[l] = 4;
        gear_count[l] = 0;
      end
      sign_next = 0;
      have_last = 0;
      last_edge = 0;
      accepted = 0;
      dropped = 0;
      recent_next = 0;
      recent_count = 0;
      race_open = 0;
    endfunction

    // Uncertain outcome of the newest pass of one leg

    function void unsure_last_pass(int leg);
      int slot;
      if (recent_count == 0) return;
      slot = (recent_next - 1 + RECENT) % RECENT;
      if (recent_adapt[slot][leg]) add_pass_choices(leg, recent_phase[slot], slot);
    endfunction

    function void add_pass_choices(int leg, int phase, int slot);
      int word [LANES];
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < LANES; j++) word[j] = recent_pre[slot][leg][LANES * g + j];
        add_choice(leg, phase, g, word);
      end
    endfunction

    function void add_choice(int leg, int phase, int group, int word [LANES]);
      bit same;
      int n;
      if (choices[leg][phase][group] == 0) begin
        for (int j = 0; j < LANES; j++)
          choice[leg][phase][group][0][j] = coef[leg][phase][LANES * group + j];
        choices[leg][phase][group] = 1;
      end
      n = choices[leg][phase][group];
      for (int k = 0; k < n; k++) begin
        same = 1;
        for (int j = 0; j < LANES; j++)
          if (choice[leg][phase][group][k][j] != word[j]) same = 0;
        if (same) return;
      end
      if (n == MAX_CHOICES) begin
        problem = "too many possible values of one word";
        return;
      end
      for (int j = 0; j < LANES; j++) choice[leg][phase][group][n][j] = word[j];
      choices[leg][phase][group] = n + 1;
    endfunction

    // Tell whether the newest pass of one leg changed a tap outside one pair
    function bit newest_pass_changed(int leg, int pair);
      int slot;
      int phase;
      if (recent_count == 0) return 0;
      slot = (recent_next - 1 + RECENT) % RECENT;
      phase = recent_phase[slot];
      if (!recent_adapt[slot][leg]) return 0;
      for (int t = 0; t < TAPS; t++)
        if (t / 2 != pair && coef[leg][phase][t] != recent_pre[slot][leg][t]) return 1;
      return 0;
    endfunction

    function bit phase_is_known(int leg, int phase);
      for (int g = 0; g < GROUPS; g++)
        if (choices[leg][phase][g] != 0) return 0;
      return 1;
    endfunction

    // Converter interface

    function longint estimate(int leg, int phase);
      longint total;
      total = 0;
      for (int t = 0; t < TAPS; t++)
        total += longint'(coef[leg][phase][t] >>> 4) * longint'(history[t]);
      return saturate(total, EST_BITS);
    endfunction

    function bit strobe(longint at_edge, int tx, int rx [LEGS], int phase, expected_sample sample);
      int slot;
      int sign;
      int est;
      int saved [2];
      bit adapting;

      // Drop strobes that come too soon
      if (have_last && at_edge - last_edge < 16) begin
        if (dropped < 16'hFFFF) dropped++;
        return 0;
      end
      have_last = 1;
      last_edge = at_edge;

      // Shift the history
      for (int i = HISTORY - 1; i > 0; i--) history[i] = history[i - 1];
      history[0] = tx;

      slot = recent_next;
      recent_edge[slot] = at_edge;
      recent_phase[slot] = phase;
      sample.at_edge = at_edge;
      sample.phase = phase;
      sample.optional = 0;

      for (int l = 0; l < LEGS; l++) begin
        if (!phase_is_known(l, phase))
          problem = $sformatf("strobe at edge %0d uses unresolved coefficients of leg %0d phase %0d",
                              at_edge, l, phase);

        // Filter with the coefficients as read
        est = int'(estimate(l, phase));
        sample.clean[l] = clean_sample(rx[l], est);
        sample.other[l] = sample.clean[l];
        if (race_open && race_leg == l && race_phase == phase) begin
          saved[0] = coef[l][phase][2 * race_pair];
          saved[1] = coef[l][phase][2 * race_pair + 1];
          coef[l][phase][2 * race_pair] = race_value[0];
          coef[l][phase][2 * race_pair + 1] = race_value[1];
          sample.other[l] = clean_sample(rx[l], int'(estimate(l, phase)));
          coef[l][phase][2 * race_pair] = saved[0];
          coef[l][phase][2 * race_pair + 1] = saved[1];
        end

        // Take the freeze state at the strobe
        adapting = !freeze[l];
        frozen[l] = freeze[l];
        recent_adapt[slot][l] = adapting;
        for (int t = 0; t < TAPS; t++) recent_pre[slot][l][t] = coef[l][phase][t];

        // Update with the sign of strobe n-16
        if (adapting) begin
          sign = (sign_tag[l][sign_next] == phase) ? sign_value[l][sign_next] : 0;
          for (int t = 0; t < TAPS; t++)
            coef[l][phase][t] = updated_coefficient(coef[l][phase][t], history[SIGN_DELAY + t],
                                                    step[l], sign);
          advance_gear(l);
        end
        sign_value[l][sign_next] = error_sign(sample.clean[l]);
        sign_tag[l][sign_next] = phase;
      end

      sign_next = (sign_next + 1) % SIGN_DELAY;
      recent_next = (slot + 1) % RECENT;
      recent_count++;
      accepted++;
      return 1;
    endfunction

    function void advance_gear(int leg);
      if (interval[leg] == 0 || step[leg] == final_step[leg]) return;
      gear_count[leg]++;
      if (gear_count[leg] == interval[leg]) begin
        gear_count[leg] = 0;
        step[leg] += (final_step[leg] > step[leg]) ? 1 : -1;
      end
    endfunction

    // Register port

    function logic [31:0] read(logic [11:0] addr);
      int leg;
      if (addr < ADDR_ID) begin
        problem = "coefficient read outside check_coef_read";
        return 0;
      end
      if (addr == ADDR_ID) return ID_VALUE;
      if (addr == ADDR_DROPPED) return 32'(dropped);
      if (addr >= 12'h810 && addr < 12'h820) begin
        leg = int'(addr - 12'h810) / 4;
        case (addr[1:0])
          2'd0: return {31'd0, freeze[leg]};
          2'd1: return step_word(start[leg], final_step[leg], interval[leg]);
          2'd2: return {20'd0, 4'(step[leg]), 6'd0, refused[leg], frozen[leg]};
          default: return 0;
        endcase
      end
      return 0;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      int leg;
      int phase;
      int pair;
      if (addr < ADDR_ID) begin
        leg = int'(addr[10:9]);
        phase = int'(addr[8:6]);
        pair = int'(addr[5:0]);
        if (!frozen[leg]) begin
          refused[leg] = 1;
          return;
        end
        if (pair >= PAIRS) return;
        set_tap(leg, phase, 2 * pair, signed16(data[15:0]));
        set_tap(leg, phase, 2 * pair + 1, signed16(data[31:16]));
        return;
      end
      if (addr == ADDR_DROPPED) begin
        dropped = 0;
        return;
      end
      if (addr >= 12'h810 && addr < 12'h820) begin
        leg = int'(addr - 12'h810) / 4;
        case (addr[1:0])
          2'd0: begin
            freeze[leg] = data[0];
            frozen[leg] = data[0];
          end
          2'd1: begin
            start[leg] = int'(data[3:0]);
            final_step[leg] = int'(data[7:4]);
            interval[leg] = int'(data[23:8]);
            step[leg] = start[leg];
            gear_count[leg] = 0;
          end
          2'd2: if (data[1]) refused[leg] = 0;
          default: ;
        endcase
      end
    endfunction

    // Tell whether a write sets FREEZE of a leg that adapts
    function bit freezes_adapting_leg(logic [11:0] addr, logic [31:0] data);
      if (addr < 12'h810 || addr >= 12'h820 || addr[1:0] != 2'd0 || !data[0]) return 0;
      return !freeze[int'(addr[3:2])];
    endfunction

    function void set_tap(int leg, int phase, int tap, int value);
      int group;
      group = tap / LANES;
      coef[leg][phase][tap] = value;
      for (int k = 0; k < choices[leg][phase][group]; k++)
        choice[leg][phase][group][k][tap % LANES] = value;
    endfunction

    function logic [31:0] coef_word(int leg, int phase, int pair);
      if (pair >= PAIRS) return 0;
      return {16'(coef[leg][phase][2 * pair + 1]), 16'(coef[leg][phase][2 * pair])};
    endfunction

    // Check a coefficient read and narrow the word's possible values
    function bit check_coef_read(logic [11:0] addr, logic [31:0] data);
      int leg;
      int phase;
      int pair;
      leg = int'(addr[10:9]);
      phase = int'(addr[8:6]);
      pair = int'(addr[5:0]);
      if (!frozen[leg]) begin
        refused[leg] = 1;
        return data == 0;
      end
      if (pair >= PAIRS) return data == 0;
      if (!match_tap(leg, phase, 2 * pair, signed16(data[15:0]))) return 0;
      return match_tap(leg, phase, 2 * pair + 1, signed16(data[31:16]));
    endfunction

    function bit match_tap(int leg, int phase, int tap, int value);
      int group;
      int lane;
      int kept;
      bit same;
      group = tap / LANES;
      lane = tap % LANES;
      if (choices[leg][phase][group] == 0) return coef[leg][phase][tap] == value;

      // Keep the possible words that agree with the read
      kept = 0;
      for (int k = 0; k < choices[leg][phase][group]; k++)
        if (choice[leg][phase][group][k][lane] == value) begin
          for (int j = 0; j < LANES; j++)
            choice[leg][phase][group][kept][j] = choice[leg][phase][group][k][j];
          kept++;
        end
      if (kept == 0) return 0;
      for (int j = 0; j < LANES; j++)
        coef[leg][phase][LANES * group + j] = choice[leg][phase][group][0][j];
      same = 1;
      for (int k = 1; k < kept; k++)
        for (int j = 0; j < LANES; j++)
          if (choice[leg][phase][group][k][j] != choice[leg][phase][group][0][j]) same = 0;
      choices[leg][phase][group] = same ? 0 : kept;
      return 1;
    endfunction

    // Possible values of one pair, for messages
    function string pair_choices(logic [11:0] addr);
      int leg;
      int phase;
      int pair;
      int group;
      string text;
      leg = int'(addr[10:9]);
      phase = int'(addr[8:6]);
      pair = int'(addr[5:0]);
      if (pair >= PAIRS) return "00000000";
      text = $sformatf("%08h", coef_word(leg, phase, pair));
      group = (2 * pair) / LANES;
      if (choices[leg][phase][group] > 1) text = {text, " or another value of a cut pass"};
      return text;
    endfunction

  endclass

endpackage
