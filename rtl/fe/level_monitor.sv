// ============================================================================
// level_monitor.sv   Band power sums of every microphone
// ============================================================================

module level_monitor (
  input  logic              clk_fe,
  input  logic              rst_fe,

  // ring writes before the calibration unit
  input  logic [3:0]        ring_valid,
  input  logic [3:0][5:0]   ring_mic,
  input  logic [3:0]        ring_band,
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

  // Band sample n is written in input sample window 8n + 7 while
  // baseband_index is n, and the last word of a period leaves about 70
  // cycles before the map start that ends it, so the sums switch periods
  // exactly at the map start.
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
  // Word holding
  // ==========================================================================

  // Band 0 and band 1 of a channel arrive two cycles apart on all four buses
  // once every 16 cycles. Each word holds its register until its two squares
  // have been taken, which ends before the same band arrives again.
  logic [7:0]       pending;
  logic [7:0][5:0]  hold_mic;
  logic [7:0][17:0] hold_xi;
  logic [7:0][17:0] hold_xq;
  logic             words_active;
  logic             words_first;
  logic             words_last;

  logic [7:0]       arriving;
  logic [2:0]       pick;
  logic             picked;
  logic             quadrature;
  logic [2:0]       current;

  always_comb begin
    arriving = '0;
    for (int unit = 0; unit < 4; unit++)
      if (ring_valid[unit])
        arriving[{ring_band[unit], 2'(unit)}] = 1'b1;

    pick = '0;
    for (int i = 7; i >= 0; i--)
      if (pending[i])
        pick = 3'(i);
  end

  assign picked = !quadrature && pending != 8'd0;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      pending    <= '0;
      quadrature <= 1'b0;
    end else begin
      pending    <= (pending & ~(picked ? 8'd1 << pick : 8'd0)) | arriving;
      quadrature <= picked;
    end
    if (picked)
      current <= pick;
  end

  always_ff @(posedge clk_fe) begin
    for (int unit = 0; unit < 4; unit++)
      if (ring_valid[unit]) begin
        hold_mic[{ring_band[unit], 2'(unit)}] <= ring_mic[unit];
        hold_xi[{ring_band[unit], 2'(unit)}]  <= ring_xi[unit];
        hold_xq[{ring_band[unit], 2'(unit)}]  <= ring_xq[unit];
      end
    if (ring_valid != 4'd0) begin
      words_active <= active;
      words_first  <= baseband_index == period_start;
      words_last   <= baseband_index + 32'd1 == period_end;
    end
  end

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
  logic signed [17:0] operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      token <= '0;
    end else begin
      token[1] <= issue;
      for (int i = 2; i <= 6; i++)
        token[i] <= token[i - 1];
    end
  end

  always_comb begin
    issue.valid      = picked || quadrature;
    issue.quadrature = quadrature;
    issue.mic        = quadrature ? hold_mic[current] : hold_mic[pick];
    issue.band       = quadrature ? current[2] : pick[2];
    issue.counted    = words_active;
    issue.first      = words_first;
    issue.last       = words_last;
    operand          = quadrature ? hold_xq[current] : hold_xi[pick];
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
