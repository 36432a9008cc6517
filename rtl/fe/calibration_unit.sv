// ============================================================================
// calibration_unit.sv   Calibration weights on the four ring write streams
// ============================================================================

module calibration_unit (
  input  logic              clk_fe,
  input  logic              rst_fe,

  // weight copy from the register file
  input  logic              cal_write,
  input  logic [5:0]        cal_mic,
  input  logic              cal_band,
  input  logic [17:0]       cal_real,
  input  logic [17:0]       cal_imag,

  // ring writes from the front end, whose units run in lockstep, so unit 0
  // gives the channel, band and index of all four
  input  logic [3:0]        fe_ring_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][5:0]   fe_ring_mic,
  input  logic [3:0]        fe_ring_band,
  input  logic [3:0][7:0]   fe_ring_index,
  input  logic [3:0][17:0]  fe_ring_xi,
  input  logic [3:0][17:0]  fe_ring_xq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              fe_written,

  // calibrated ring writes
  output logic [3:0]        ring_valid,
  output logic [3:0][5:0]   ring_mic,
  output logic [3:0]        ring_band,
  output logic [3:0][7:0]   ring_index,
  output logic [3:0][17:0]  ring_xi,
  output logic [3:0][17:0]  ring_xq,
  output logic              written,

  output logic              saturation
);

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  // The units write bands 0 and 1 of one channel two cycles apart in every
  // 16-cycle slot, all four in the same cycles. The words of a slot pass one
  // at a time, unit by unit and band 0 first, each for two cycles (I, then Q),
  // so step 2k takes word k and the sequence fills every cycle of the slot.
  logic       slot_arrived;
  logic       slot_start;
  logic       active;
  logic [3:0] step;
  logic [3:0] channel_next;
  logic [3:0] channel;
  logic [7:0] index;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      slot_arrived <= 1'b0;
      slot_start   <= 1'b0;
      active       <= 1'b0;
      step         <= '0;
    end else begin
      slot_arrived <= fe_ring_valid[0] && !fe_ring_band[0];
      slot_start   <= slot_arrived;
      if (slot_start) begin
        active <= 1'b1;
        step   <= '0;
      end else if (active) begin
        step <= step + 4'd1;
        if (step == 4'd15)
          active <= 1'b0;
      end
    end
  end

  // The baseband index is the same for every write of an input sample, and
  // the next sample's first write comes long after the last calibrated one
  always_ff @(posedge clk_fe) begin
    if (fe_ring_valid[0] && !fe_ring_band[0]) begin
      channel_next <= fe_ring_mic[0][3:0];
      index        <= fe_ring_index[0];
    end
    if (slot_start)
      channel <= channel_next;
  end

  logic       taking;
  logic [3:0] take;
  logic       take_band;

  assign taking    = active && !step[0];
  assign take_band = step[3];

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
  logic [3:0][33:0] operand;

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
      if (fe_ring_valid[unit])
        arrived <= {fe_ring_xi[unit][16:0], fe_ring_xq[unit][16:0]};
      if (fe_ring_valid[unit] || take[unit])
        waiting <= arrived;
      if (!(take[unit] || held[unit]))
        operand_word <= '0;
      else if (take[unit])
        operand_word <= waiting;
    end

    assign operand[unit] = operand_word;
  end

  logic [33:0] word;

  assign word = operand[0] | operand[1] | operand[2] | operand[3];

  // ==========================================================================
  // Weight table
  // ==========================================================================

  // Word {mic, band, part} holds the real part at part 0 and the imaginary
  // part at part 1. The copy writes both parts through the two ports in one
  // cycle. The reads of a word give (wr, wi) for I and (wi, wr) for Q, so the
  // multipliers need no operand select. Unit u carries microphones 16u to
  // 16u + 15, so the step gives the upper two bits of the microphone.
  // The copy takes the port addresses while it writes. It never falls in an
  // input sample that carries ring writes, so it never meets a read.
  logic [17:0] weights [256];
  logic [6:0]  weight_select;
  logic [7:0]  address_first;
  logic [7:0]  address_second;
  logic [17:0] weight_first;
  logic [17:0] weight_second;

  assign weight_select  = cal_write ? {cal_mic, cal_band} : {step[2:1], channel, take_band};
  assign address_first  = {weight_select, !cal_write && step[0]};
  assign address_second = {weight_select, cal_write || !step[0]};

  always_ff @(posedge clk_fe) begin
    if (cal_write) begin
      weights[address_first]  <= cal_real;
      weights[address_second] <= cal_imag;
    end
    weight_first  <= weights[address_first];
    weight_second <= weights[address_second];
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_first;
  logic signed [35:0] product_second;
  /* verilator lint_on UNUSEDSIGNAL */

  dsp_multiplier first_multiplier (
    .clk     (clk_fe),
    .a       ($signed({word[33], word[33:17]})),
    .b       ($signed(weight_first)),
    .product (product_first)
  );

  dsp_multiplier second_multiplier (
    .clk     (clk_fe),
    .a       ($signed({word[16], word[16:0]})),
    .b       ($signed(weight_second)),
    .product (product_second)
  );

  // ==========================================================================
  // Word tags
  // ==========================================================================

  // Stage n of the tag belongs to the word taken n cycles earlier
  logic [6:1]      tag_word;
  logic [6:1][3:0] tag_take;
  logic [6:1]      tag_band;
  logic [6:1][3:0] tag_channel;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      tag_word <= '0;
      tag_take <= '0;
    end else begin
      tag_word <= {tag_word[5:1], taking};
      tag_take <= {tag_take[5:1], take};
    end
    tag_band    <= {tag_band[5:1], take_band};
    tag_channel <= {tag_channel[5:1], channel};
  end

  // ==========================================================================
  // Sum, rounding and limit
  // ==========================================================================

  // Products of x and w are below 2^33 in magnitude, so the 35-bit sum is
  // exact. Its bits below 14 only carry into the kept part. The I products
  // arrive four cycles after the take, Q one cycle later.
  logic               subtract;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] scaled;

  assign subtract = tag_word[4];

  // One carry chain adds or subtracts. Each CCU2C cell inverts its B input
  // while C is high, where Yosys would invert the second product in 35 LUTs.
  logic [35:0] first_term;
  logic [35:0] second_term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_term  = {product_first[34], product_first[34:0]};
  assign second_term = {product_second[34], product_second[34:0]};
  assign carry[0]    = subtract;

  for (genvar pair = 0; pair < 18; pair++) begin : chain
    CCU2C #(
      .INIT0     (16'b1001_0110_1010_1010),
      .INIT1     (16'b1001_0110_1010_1010),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) add_cell (
      .CIN  (carry[pair]),
      .A0   (first_term[2 * pair]),
      .B0   (second_term[2 * pair]),
      .C0   (subtract),
      .D0   (1'b1),
      .A1   (first_term[2 * pair + 1]),
      .B1   (second_term[2 * pair + 1]),
      .C1   (subtract),
      .D1   (1'b1),
      .S0   (total[2 * pair]),
      .S1   (total[2 * pair + 1]),
      .COUT (carry[pair + 1])
    );
  end

  always_ff @(posedge clk_fe)
    scaled <= total[34:14];

  // y = sat(rnd(sum, 15), 65535) from t = sum >>> 14 as t[17:1] + t[0]
  logic [16:0] halved;
  logic        over;
  logic        under;
  logic [17:0] limited;

  assign halved  = scaled[17:1] + 17'(scaled[0]);
  assign over    = !scaled[20] && (scaled[19:17] != 3'b000 || &scaled[16:0]);
  assign under   =  scaled[20] && (scaled[19:17] != 3'b111 || scaled[16:0] == 17'd0);
  assign limited = over  ? 18'sd65535 :
                   under ? -18'sd65535 : {halved[16], halved};

  // ==========================================================================
  // Calibrated ring writes
  // ==========================================================================

  // Writes of different units never fall in one cycle, so the four streams
  // share one set of data registers and differ only in their valid bits.
  logic [17:0] out_xi;
  logic [17:0] out_xq;
  logic [3:0]  out_channel;
  logic        out_band;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      ring_valid <= '0;
      saturation <= 1'b0;
    end else begin
      ring_valid <= tag_take[6];
      saturation <= (tag_word[5] || tag_word[6]) && (over || under);
    end
    if (tag_word[5])
      out_xi <= limited;
    if (tag_word[6]) begin
      out_xq      <= limited;
      out_channel <= tag_channel[6];
      out_band    <= tag_band[6];
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : streams
    assign ring_mic[unit]   = {2'(unit), out_channel};
    assign ring_band[unit]  = out_band;
    assign ring_index[unit] = index;
    assign ring_xi[unit]    = out_xi;
    assign ring_xq[unit]    = out_xq;
  end

  // The last calibrated write of a sample comes 22 cycles after the last
  // write of the front end (unit 3, band 1)
  logic [21:0] written_delay;

  always_ff @(posedge clk_fe) begin
    if (rst_fe)
      written_delay <= '0;
    else
      written_delay <= {written_delay[20:0], fe_written};
  end

  assign written = written_delay[21];

endmodule
