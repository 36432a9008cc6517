// ============================================================================
// level_monitor.sv   Band power sums of every microphone
// ============================================================================

module level_monitor (
  input  logic              clk_fe,
  input  logic              rst_fe,

  // ring writes before the calibration unit, whose units run in lockstep
  input  logic [3:0]        ring_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][5:0]   ring_mic,
  input  logic [3:0]        ring_band,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][17:0]  ring_xi,
  input  logic [3:0][17:0]  ring_xq,
  input  logic [31:0]       baseband_index,

  // period control
  input  logic              map_start,
  input  logic [31:0]       next_map_start,
  input  logic              write_set,

  // level read, word {set, mic, band}
  input  logic [7:0]        read_word,
  output logic [31:0]       read_level
);

  // ==========================================================================
  // Period of the ring words
  // ==========================================================================

  // Band sample n is written in cycles 69 to 311 of input sample window
  // 8n + 7, while baseband_index is n. The last level of a period is stored
  // by cycle 334 of window 8 m - 1, 50 cycles before the map start that
  // ends the period, and the first word of the next period comes seven
  // windows after it, so the periods switch exactly at the map start.
  logic        active;
  logic [31:0] period_start;
  logic [31:0] period_end;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      active       <= 1'b0;
      period_start <= '0;
      period_end   <= '0;
    end else if (map_start) begin
      active       <= 1'b1;
      period_start <= baseband_index;
      period_end   <= next_map_start;
    end
  end

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  // The units write bands 0 and 1 of one channel two cycles apart in every
  // 16-cycle slot, all four in the same cycles, so unit 0 gives the channel
  // of all four. Step 2k takes word k, unit by unit and band 0 first, and the
  // word then holds the multiplier for two cycles (I, then Q).
  logic       slot_arrived;
  logic       slot_start;
  logic       stepping;
  logic [3:0] step;
  logic [3:0] channel_next;
  logic [3:0] channel;
  logic       words_counted;
  logic       words_first;
  logic       words_last;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      slot_arrived <= 1'b0;
      slot_start   <= 1'b0;
      stepping     <= 1'b0;
      step         <= '0;
    end else begin
      slot_arrived <= ring_valid[0] && !ring_band[0];
      slot_start   <= slot_arrived;
      if (slot_start) begin
        stepping <= 1'b1;
        step     <= '0;
      end else if (stepping) begin
        step <= step + 4'd1;
        if (step == 4'd15)
          stepping <= 1'b0;
      end
    end
  end

  // Every slot of an input sample carries the same band sample
  always_ff @(posedge clk_fe) begin
    if (ring_valid[0] && !ring_band[0]) begin
      channel_next  <= ring_mic[0][3:0];
      words_counted <= active;
      words_first   <= baseband_index == period_start;
      words_last    <= baseband_index + 32'd1 == period_end;
    end
    if (slot_start)
      channel <= channel_next;
  end

  logic       taking;
  logic [3:0] take;

  assign taking = stepping && !step[0];

  for (genvar unit = 0; unit < 4; unit++) begin : take_decode
    assign take[unit] = taking && step[2:1] == 2'(unit);
  end

  // ==========================================================================
  // Word queues
  // ==========================================================================

  // Each unit keeps its two words of a slot in a two-stage queue that shifts
  // on every arrival and every take. An operand register holds the word for
  // its two cycles and is cleared otherwise, so the operand bus is an OR.
  // Band outputs lie within +-65535, so 17 bits of each part are kept.
  logic [3:0]       held;
  logic [3:0][33:0] queue_operand;
  logic [33:0]      word;

  always_ff @(posedge clk_fe) begin
    if (rst_fe)
      held <= '0;
    else
      held <= take;
  end

  for (genvar unit = 0; unit < 4; unit++) begin : queues
    logic [33:0] arrived;
    logic [33:0] waiting;
    logic [33:0] operand_word;

    always_ff @(posedge clk_fe) begin
      if (ring_valid[unit])
        arrived <= {ring_xi[unit][16:0], ring_xq[unit][16:0]};
      if (ring_valid[unit] || take[unit])
        waiting <= arrived;
      if (!(take[unit] || held[unit]))
        operand_word <= '0;
      else if (take[unit])
        operand_word <= waiting;
    end

    assign queue_operand[unit] = operand_word;
  end

  assign word = queue_operand[0] | queue_operand[1] | queue_operand[2] | queue_operand[3];

  // ==========================================================================
  // Squares
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       quadrature;
    logic [5:0] mic;
    logic       band;
    logic       counted;
    logic       first;
    logic       last;
  } token_t;

  token_t             issue;
  token_t [6:1]       token;
  logic               second_half;
  logic [5:0]         take_mic;
  logic               take_band;
  logic signed [17:0] operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      second_half <= 1'b0;
      token       <= '0;
    end else begin
      second_half <= held != 4'd0;
      token[1]    <= issue;
      for (int i = 2; i <= 6; i++)
        token[i] <= token[i - 1];
    end
    if (taking) begin
      take_mic  <= {step[2:1], channel};
      take_band <= step[3];
    end
  end

  always_comb begin
    issue.valid      = held != 4'd0 || second_half;
    issue.quadrature = second_half;
    issue.mic        = take_mic;
    issue.band       = take_band;
    issue.counted    = words_counted;
    issue.first      = words_first;
    issue.last       = words_last;
    operand          = second_half ? {word[16], word[16:0]} : {word[33], word[33:17]};
  end

  // Three cycles from operand to product
  dsp_multiplier square (
    .clk     (clk_fe),
    .a       (operand),
    .b       (operand),
    .product (product)
  );

  // Neither square exceeds 65,535^2, so 32 bits hold each and 33 their sum
  logic [31:0] square_i;
  logic [32:0] power;

  always_ff @(posedge clk_fe) begin
    if (token[3].valid && !token[3].quadrature)
      square_i <= product[31:0];
    if (token[3].valid && token[3].quadrature)
      power <= {1'b0, square_i} + {1'b0, product[31:0]};
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  // Word {half, mic, band} holds bits 35:0 of a sum for half 0 and bits 44:36
  // for half 1. The low half is read with the Q square and written a cycle
  // later, the high half one cycle after that, so the port does one of each
  // in every cycle of a slot.
  logic [35:0] sums [256];
  logic [7:0]  sum_read_word;
  logic [35:0] sum_data;
  logic [36:0] low_sum;
  logic [35:0] low_total;
  logic        carry;
  logic [8:0]  high_total;

  always_comb
    if (token[3].valid && token[3].quadrature)
      sum_read_word = {1'b0, token[3].mic, token[3].band};
    else
      sum_read_word = {1'b1, token[4].mic, token[4].band};

  assign low_sum    = (token[4].first ? 37'd0 : {1'b0, sum_data}) + {4'd0, power};
  assign high_total = (token[5].first ? 9'd0 : sum_data[8:0]) + {8'd0, carry};

  // One write port, the low half in the cycle after its read and the high
  // half in the cycle after that
  logic        sum_write;
  logic [7:0]  sum_write_word;
  logic [35:0] sum_write_data;

  always_comb
    if (token[4].valid && token[4].quadrature) begin
      sum_write      = token[4].counted;
      sum_write_word = {1'b0, token[4].mic, token[4].band};
      sum_write_data = low_sum[35:0];
    end else begin
      sum_write      = token[5].valid && token[5].quadrature && token[5].counted;
      sum_write_word = {1'b1, token[5].mic, token[5].band};
      sum_write_data = {27'd0, high_total};
    end

  always_ff @(posedge clk_fe) begin
    sum_data <= sums[sum_read_word];
    if (sum_write)
      sums[sum_write_word] <= sum_write_data;
    if (token[4].valid && token[4].quadrature) begin
      low_total <= low_sum[35:0];
      carry     <= low_sum[36];
    end
  end

  // ==========================================================================
  // Floating words
  // ==========================================================================

  // e = max(0, l - 27) from the bit length l, M = E >>> e
  logic [44:0] total_next;
  logic [4:0]  exponent_next;
  logic [44:0] total;
  logic [4:0]  exponent;
  logic [31:0] levels [256];

  always_comb begin
    total_next    = {high_total, low_total};
    exponent_next = '0;
    for (int i = 27; i < 45; i++)
      if (total_next[i])
        exponent_next = 5'(i - 26);
  end

  always_ff @(posedge clk_fe) begin
    total    <= total_next;
    exponent <= exponent_next;
  end

  always_ff @(posedge clk_fe) begin
    if (token[6].valid && token[6].quadrature && token[6].counted && token[6].last)
      levels[{write_set, token[6].mic, token[6].band}] <= {exponent, 27'(total >> exponent)};
    read_level <= levels[read_word];
  end

endmodule
