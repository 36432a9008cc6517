// ============================================================================
// pdm_health.sv   PDM bit counts, runs and line flags
// ============================================================================

module pdm_health
  import acam_pkg::*;
(
  input  logic              clk_fe,
  input  logic              rst_fe,

  // PDM lines and capture phases
  input  logic [31:0]       pdm_data_q,
  input  logic [3:0]        rise_phase,
  input  logic [3:0]        fall_phase,

  // period control
  input  logic              map_start,
  input  logic [31:0]       next_map_start,
  input  logic              write_set,
  input  logic [20:0]       density_high,
  input  logic [20:0]       density_low,
  input  logic [19:0]       copy_limit,
  input  logic [15:0]       run_limit,

  // figure read, word {set, mic, figure}
  input  logic [8:0]        read_word,
  output logic [22:0]       read_figure,

  // flags of the last period, microphone m in bit m
  output logic [63:0]       stuck_flags,
  output logic [63:0]       density_flags,
  output logic [63:0]       copy_flags,
  output logic [6:0]        stuck_count,
  output logic [6:0]        density_count,
  output logic [6:0]        copy_count
);

  // ==========================================================================
  // PDM capture
  // ==========================================================================

  // The phase counter and the two capture registers repeat those of
  // fe_timing and fe_unit, so the bits and the PDM index are the front end's
  logic [3:0]  phase;
  logic        period_done;
  logic [31:0] rise_bits;
  logic [31:0] fall_bits;
  logic        step;
  logic [63:0] sample_bits;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      phase       <= '0;
      period_done <= 1'b0;
      rise_bits   <= '0;
      fall_bits   <= '0;
    end else begin
      phase <= phase + 4'd1;
      if (phase == 4'd15)
        period_done <= 1'b1;
      if (phase == rise_phase)
        rise_bits <= pdm_data_q;
      if (phase == fall_phase)
        fall_bits <= pdm_data_q;
    end
  end

  // Bits of PDM period p are complete at phase 0 of period p + 1
  assign step = period_done && phase == 4'd0;

  always_comb
    for (int line = 0; line < 32; line++) begin
      sample_bits[2 * line]     = rise_bits[line];
      sample_bits[2 * line + 1] = fall_bits[line];
    end

  // ==========================================================================
  // Block buffers
  // ==========================================================================

  // Blocks of 16 PDM indices start at multiples of 16, and 192 · m is one,
  // so no period boundary falls inside a block. The bits of a sample are
  // staged at the step and written over the next 16 cycles into the bank of
  // their sample position, four bits per cycle: word {parity, c} of a bank
  // holds lines c and c + 16. A sweep then reads all 16 banks of one line in
  // one cycle while the next block fills the other parity.
  logic [3:0]  position;
  logic        parity;
  logic        block_done;
  logic [63:0] stage_bits;
  logic [3:0]  stage_position;
  logic        stage_parity;
  logic        staged;
  logic [3:0]  write_line;
  logic [3:0]  write_bits;

  assign block_done = step && position == 4'd15;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      position <= '0;
      parity   <= 1'b0;
      staged   <= 1'b0;
    end else if (step) begin
      position <= position + 4'd1;
      if (position == 4'd15)
        parity <= !parity;
      staged <= 1'b1;
    end
  end

  always_ff @(posedge clk_fe)
    if (step) begin
      stage_bits     <= sample_bits;
      stage_position <= position;
      stage_parity   <= parity;
    end

  // Line c is written in phase c + 1, line 15 in the phase 0 of the next step
  assign write_line = phase - 4'd1;
  assign write_bits = {stage_bits[2 * write_line + 33], stage_bits[2 * write_line + 32],
                       stage_bits[2 * write_line + 1],  stage_bits[2 * write_line]};

  logic [4:0]  read_address;
  logic        read_upper;
  logic [15:0] even_column;
  logic [15:0] odd_column;

  for (genvar bank = 0; bank < 16; bank++) begin : banks
    logic [3:0] cells [32];
    logic [3:0] stored;

    always_ff @(posedge clk_fe)
      if (staged && stage_position == 4'(bank))
        cells[{stage_parity, write_line}] <= write_bits;

    assign stored            = cells[read_address];
    assign even_column[bank] = read_upper ? stored[2] : stored[0];
    assign odd_column[bank]  = read_upper ? stored[3] : stored[1];
  end

  // ==========================================================================
  // Block position in the map schedule
  // ==========================================================================

  // boundary is the baseband index of the next period start, taken from
  // next_map_start at each map start. The map start of map k falls in phase 1
  // of PDM period 192 m_k + 27 (cycle 0 of input sample window 8 m_k). The
  // first block of period k is loaded at phase 0 of PDM period 192 m_k + 16,
  // before that map start, and the second at 192 m_k + 32, after it, so only
  // the first block waits for the set. The last block of period k - 1 is
  // loaded at phase 0 of 192 m_k and its flags are final 263 cycles later,
  // 170 cycles before the map start.
  logic [31:0] block_baseband;
  logic [3:0]  block_part;
  logic [31:0] boundary;
  logic        in_period;
  logic        second_due;
  logic        after_reset;
  logic        block_first;
  logic        block_last;

  assign block_first = block_baseband == boundary && block_part == 4'd0;
  assign block_last  = in_period && block_baseband + 32'd1 == boundary && block_part == 4'd11;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      block_baseband <= '0;
      block_part     <= '0;
      boundary       <= 32'(HISTORY);
      in_period      <= 1'b0;
      second_due     <= 1'b0;
      after_reset    <= 1'b1;
    end else begin
      if (map_start)
        boundary <= next_map_start;

      if (block_done) begin
        block_part <= (block_part == 4'd11) ? 4'd0 : block_part + 4'd1;
        if (block_part == 4'd11)
          block_baseband <= block_baseband + 32'd1;
        if (block_first)
          in_period <= 1'b1;
        second_due  <= block_first;
        after_reset <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sweep over the microphones
  // ==========================================================================

  // A sweep takes the 64 microphones of one block in 256 cycles, four cycles
  // each. It starts two cycles after the block's last step, once line 0 of
  // the last sample is in its bank. token[n] is the sweep token of n cycles
  // before and carries the block's attributes, because the last
  // microphone's writes spill into the next sweep.
  typedef struct packed {
    logic       valid;
    logic [7:0] slot;
    logic       fresh;
    logic       counted;
    logic       first;
    logic       second;
    logic       last;
    logic       set;
  } token_t;

  /* verilator lint_off UNUSEDSIGNAL */
  token_t [5:0] token;
  logic [5:0]   mic_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]   mic [6];

  token_t next_sweep;
  logic   sweep_due;
  logic   sweep_parity;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      sweep_due  <= 1'b0;
      next_sweep <= '0;
      token      <= '0;
    end else begin
      sweep_due <= block_done;
      if (block_done) begin
        next_sweep.valid   <= 1'b1;
        next_sweep.slot    <= '0;
        next_sweep.fresh   <= after_reset;
        next_sweep.counted <= in_period || block_first;
        next_sweep.first   <= block_first;
        next_sweep.second  <= second_due;
        next_sweep.last    <= block_last;
        next_sweep.set     <= write_set;
        sweep_parity       <= parity;
      end
      if (sweep_due) begin
        token[0] <= next_sweep;
      end else if (token[0].valid) begin
        token[0].slot <= token[0].slot + 8'd1;
        if (token[0].slot == 8'd255)
          token[0].valid <= 1'b0;
      end
      for (int n = 1; n < 6; n++)
        token[n] <= token[n - 1];
    end
  end

  always_comb
    for (int n = 0; n < 6; n++) begin
      mic[n]       = token[n].slot[7:2];
      mic_start[n] = token[n].valid && token[n].slot[1:0] == 2'd0;
    end

  // ==========================================================================
  // Line words
  // ==========================================================================

  logic [15:0] even_bits;
  logic [15:0] odd_bits;
  logic        even_prev;
  logic        odd_prev;
  logic        line_load;
  logic [4:0]  line;

  assign line_load    = token[0].valid && token[0].slot[2:0] == 3'd0;
  assign line         = mic[0][5:1];
  assign read_address = {sweep_parity, line[3:0]};
  assign read_upper   = line[4];

  always_ff @(posedge clk_fe)
    if (line_load) begin
      even_bits <= even_column;
      odd_bits  <= odd_column;
    end

  // The last bits of each line are kept for the next block's sweep, which
  // reads them in the cycle before they are replaced
  logic [1:0] last_bits [32];

  always_ff @(posedge clk_fe) begin
    if (line_load)
      {odd_prev, even_prev} <= last_bits[line];
    if (token[1].valid && token[1].slot[2:0] == 3'd0)
      last_bits[mic[1][5:1]] <= {odd_bits[15], even_bits[15]};
  end

  // ==========================================================================
  // Runs and seeds
  // ==========================================================================

  // Word {0, m} holds the run carried out of microphone m's last block. The
  // first block of a period is counted before its map start has chosen the
  // set, so its figures wait in word {1, m} and the second block adds them
  // in place of the set's words. Both share the port, the run read with
  // token[0] and the seed with token[3].
  (* ram_style = "block" *)
  logic [35:0] block_state [128];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] state_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  state_read;
  logic        state_write;
  logic [6:0]  state_word;
  logic [35:0] state_value;

  assign state_read = mic_start[3] ? {1'b1, mic[3]} : {1'b0, mic[0]};

  always_ff @(posedge clk_fe) begin
    state_data <= block_state[state_read];
    if (state_write)
      block_state[state_word] <= state_value;
  end

  // ==========================================================================
  // Block figures
  // ==========================================================================

  // Stage n works in the cycle of token[n] of the microphone's first slot

  // Stage 1, bits against the previous bit and the partner
  logic [15:0] bits;
  logic        previous;
  logic [15:0] partner;
  logic [15:0] same;

  assign bits     = mic[1][0] ? odd_bits : even_bits;
  assign previous = mic[1][0] ? odd_prev : even_prev;
  assign partner  = mic[1][0] ? even_bits : {odd_bits[14:0], odd_prev};

  // The first block after the reset starts a run at index 0
  assign same[0] = !token[1].fresh && bits[0] == previous;
  for (genvar i = 1; i < 16; i++) begin : compare
    assign same[i] = bits[i] == bits[i - 1];
  end

  logic [15:0] same_1;
  logic [15:0] run_1;
  logic [4:0]  ones_1;
  logic [4:0]  transitions_1;
  logic [4:0]  unpartnered_1;

  always_ff @(posedge clk_fe)
    if (mic_start[1]) begin
      same_1        <= same;
      run_1         <= state_data[15:0];
      ones_1        <= 5'($countones(bits));
      transitions_1 <= 5'($countones(bits ^ {bits[14:0], previous}));
      unpartnered_1 <= 5'($countones(bits & ~partner));
    end

  // Stage 2, ones of same at the old end continue the carried run, ones at
  // the new end form the run carried out, and the rest are runs inside
  logic [15:0] leading;
  logic [15:0] trailing;

  assign leading = same_1 & ~(same_1 + 16'd1);

  always_comb begin
    logic unbroken;
    unbroken = 1'b1;
    for (int i = 0; i < 16; i++) begin
      unbroken    = unbroken & same_1[15 - i];
      trailing[i] = unbroken;
    end
  end

  logic [15:0] inner_2;
  logic [4:0]  lead_2;
  logic [4:0]  trail_2;
  logic        all_same_2;
  logic [15:0] run_2;
  logic [4:0]  ones_2;
  logic [4:0]  transitions_2;
  logic [4:0]  unpartnered_2;

  always_ff @(posedge clk_fe)
    if (mic_start[2]) begin
      inner_2       <= same_1 & (same_1 + 16'd1);
      lead_2        <= 5'($countones(leading));
      trail_2       <= 5'($countones(trailing));
      all_same_2    <= &same_1;
      run_2         <= run_1;
      ones_2        <= ones_1;
      transitions_2 <= transitions_1;
      unpartnered_2 <= unpartnered_1;
    end

  // Stage 3, longest run inside the block and the carried run. Bit j - 1 of
  // span is set when inner holds j ones in a row.
  logic [15:0] span;
  logic [16:0] carried_sum;

  always_comb begin
    logic [15:0] window;
    window = inner_2;
    for (int j = 1; j <= 16; j++) begin
      span[j - 1] = window != 16'd0;
      window      = window & (inner_2 >> j);
    end
  end

  assign carried_sum = {1'b0, run_2} + {12'd0, lead_2};

  logic [4:0]  inner_3;
  logic [15:0] carried_3;
  logic        continued_3;
  logic [4:0]  trail_3;
  logic        all_same_3;
  logic [4:0]  ones_3;
  logic [4:0]  transitions_3;
  logic [4:0]  unpartnered_3;

  always_ff @(posedge clk_fe)
    if (mic_start[3]) begin
      inner_3       <= 5'($countones(span));
      carried_3     <= carried_sum[16] ? 16'hffff : carried_sum[15:0];
      continued_3   <= lead_2 != 5'd0;
      trail_3       <= trail_2;
      all_same_3    <= all_same_2;
      ones_3        <= ones_2;
      transitions_3 <= transitions_2;
      unpartnered_3 <= unpartnered_2;
    end

  // Stage 4, run carried out and longest run of the block
  logic [15:0] inner_run;
  logic [15:0] run_out;
  logic [15:0] block_longest;
  logic [4:0]  ones_inc;
  logic [4:0]  transitions_inc;
  logic [4:0]  unpartnered_inc;
  logic [30:0] seed_word;

  assign inner_run = {11'd0, inner_3} + 16'd1;

  always_ff @(posedge clk_fe)
    if (mic_start[4]) begin
      if (all_same_3) begin
        run_out       <= carried_3;
        block_longest <= carried_3;
      end else begin
        run_out       <= {11'd0, trail_3} + 16'd1;
        block_longest <= (continued_3 && carried_3 > inner_run) ? carried_3 : inner_run;
      end
      ones_inc        <= ones_3;
      transitions_inc <= transitions_3;
      unpartnered_inc <= unpartnered_3;
      seed_word       <= state_data[30:0];
    end

  // Run in the first figure cycle and seed in the second, both long before
  // the next block reads them
  always_comb begin
    state_word  = {token[5].slot[0], mic[5]};
    state_value = token[5].slot[0] ? {5'd0, ones_inc, transitions_inc, unpartnered_inc, block_longest}
                                   : {20'd0, run_out};
    state_write = token[5].valid && token[5].slot[1:0] == 2'd0
                  || token[5].valid && token[5].slot[1:0] == 2'd1 && token[5].first;
  end

  // ==========================================================================
  // Figure sets
  // ==========================================================================

  // Word {set, m, f} holds O, R, A for f = 0 to 2 and {flags, L} for f = 3.
  // Figure f of a microphone is read with token[3] of slot f and written
  // with token[5], once stage 4 holds the block's figures.
  logic [22:0] figures [512];
  logic [22:0] figure_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] figure_old;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  figure;

  assign figure = token[5].slot[1:0];

  always_ff @(posedge clk_fe) begin
    figure_data <= figures[{token[3].set, mic[3], token[3].slot[1:0]}];
    figure_old  <= figure_data;
    read_figure <= figures[read_word];
  end

  logic [19:0] old_value;
  logic [19:0] new_value;
  logic [15:0] new_longest;
  logic [19:0] ones_total;
  logic [19:0] unpartnered_total;
  logic        stuck;
  logic        density;
  logic        copy;
  logic        last_figure;

  always_comb begin
    old_value = figure_old[19:0];
    if (token[5].second)
      case (figure)
        2'd0:    old_value = {15'd0, seed_word[30:26]};
        2'd1:    old_value = {15'd0, seed_word[25:21]};
        2'd2:    old_value = {15'd0, seed_word[20:16]};
        default: old_value = {4'd0, seed_word[15:0]};
      endcase

    case (figure)
      2'd0:    new_value = old_value + {15'd0, ones_inc};
      2'd1:    new_value = old_value + {15'd0, transitions_inc};
      default: new_value = old_value + {15'd0, unpartnered_inc};
    endcase

    new_longest = (old_value[15:0] > block_longest) ? old_value[15:0] : block_longest;
  end

  assign stuck       = new_longest >= run_limit;
  assign copy        = unpartnered_total < copy_limit;
  assign last_figure = token[5].valid && token[5].last && figure == 2'd3;

  always_ff @(posedge clk_fe) begin
    if (token[5].valid && token[5].counted && !token[5].first)
      figures[{token[5].set, mic[5], figure}] <= (figure == 2'd3)
        ? {token[5].last ? {copy, density, stuck} : 3'd0, 4'd0, new_longest}
        : {3'd0, new_value};

    if (token[5].valid && figure == 2'd0)
      ones_total <= new_value;
    if (token[5].valid && figure == 2'd1)
      density <= {ones_total, 1'b0} > density_high || {ones_total, 1'b0} < density_low;
    if (token[5].valid && figure == 2'd2)
      unpartnered_total <= new_value;
  end

  // ==========================================================================
  // Flags of the period
  // ==========================================================================

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      stuck_count   <= '0;
      density_count <= '0;
      copy_count    <= '0;
    end else if (token[0].valid && token[0].slot == 8'd0 && token[0].last) begin
      stuck_count   <= '0;
      density_count <= '0;
      copy_count    <= '0;
    end else if (last_figure) begin
      stuck_count   <= stuck_count + 7'(stuck);
      density_count <= density_count + 7'(density);
      copy_count    <= copy_count + 7'(copy);
    end
  end

  // Microphones come in order, so the flags shift in from the top
  always_ff @(posedge clk_fe)
    if (last_figure) begin
      stuck_flags   <= {stuck, stuck_flags[63:1]};
      density_flags <= {density, density_flags[63:1]};
      copy_flags    <= {copy, copy_flags[63:1]};
    end

endmodule
