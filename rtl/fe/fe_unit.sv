// ============================================================================
// fe_unit.sv   Capture, CIC, droop FIR, mixers, band filters
// ============================================================================

module fe_unit #(
  parameter logic [1:0] UNIT = 2'd0
) (
  input  logic              clk_fe,
  input  logic              rst_fe,

  // PDM lines and capture phases
  input  logic [7:0]        pdm_lines,
  input  logic [3:0]        phase,
  input  logic [3:0]        rise_phase,
  input  logic [3:0]        fall_phase,
  input  logic              integrate,

  // sample schedule
  input  logic              running,
  input  logic [8:0]        sample_cycle,
  input  logic [3:0]        sample_index,
  input  logic [7:0]        baseband_index,
  input  logic [4:0]        history_count,

  // carriers of the current sample
  input  logic [1:0][17:0]  carrier_cos,
  input  logic [1:0][17:0]  carrier_sin,

  // calibration weights from the register file
  input  logic              cal_write,
  input  logic [5:0]        cal_mic,
  input  logic              cal_band,
  input  logic [17:0]       cal_real,
  input  logic [17:0]       cal_imag,

  // capture words
  output logic              capture_valid,
  output logic [3:0]        capture_channel,
  output logic [15:0]       capture_data,

  // ring writes
  output logic              ring_valid,
  output logic [5:0]        ring_mic,
  output logic              ring_band,
  output logic [7:0]        ring_index,
  output logic [17:0]       ring_xi,
  output logic [17:0]       ring_xq,
  output logic              ring_last,

  output logic [1:0]        saturation_count
);

  `include "filter_coefficients.svh"

  // ==========================================================================
  // Schedule within the sample
  // ==========================================================================

  // Every stage gives each channel a slot of 16 cycles. A stage starts late
  // enough that the previous stage has delivered the channel's operands.
  // The starts also fix the output cycles, which the capture source and the
  // written count rely on: capture word c leaves in cycle 43 + 16c and the
  // ring writes fall in cycles 85 to 327 of the sample.
  localparam logic [8:0] FIR_START  = 9'd23;
  localparam logic [8:0] MIX_START  = FIR_START + 9'd20;
  localparam logic [8:0] BAND_START = MIX_START + 9'd8;

  // ==========================================================================
  // PDM capture
  // ==========================================================================

  logic [7:0] rise_bits;
  logic [7:0] fall_bits;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      rise_bits <= '0;
      fall_bits <= '0;
    end else begin
      if (phase == rise_phase)
        rise_bits <= pdm_lines;
      if (phase == fall_phase)
        fall_bits <= pdm_lines;
    end
  end

  // ==========================================================================
  // CIC integrators
  // ==========================================================================

  // Each stage adds the registered value of the stage before, so the cascade
  // lags the input by three periods and fe_timing reads it that much later.
  logic [15:0][19:0] integ1;
  logic [15:0][19:0] integ2;
  logic [15:0][19:0] integ3;
  logic [15:0][19:0] integ4;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      integ1 <= '0;
      integ2 <= '0;
      integ3 <= '0;
      integ4 <= '0;
    end else if (integrate) begin
      for (int ch = 0; ch < 16; ch++) begin
        if ((ch % 2 == 0) ? rise_bits[ch / 2] : fall_bits[ch / 2])
          integ1[ch] <= integ1[ch] + 20'd1;
        else
          integ1[ch] <= integ1[ch] - 20'd1;
        integ2[ch] <= integ2[ch] + integ1[ch];
        integ3[ch] <= integ3[ch] + integ2[ch];
        integ4[ch] <= integ4[ch] + integ3[ch];
      end
    end
  end

  // ==========================================================================
  // CIC combs
  // ==========================================================================

  logic             comb_active;
  logic [4:0]       comb_valid;
  logic [4:0][3:0]  comb_channel;
  logic [4:0][19:0] comb_data;

  assign comb_active = running && sample_cycle < 9'd16;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      comb_valid[0] <= 1'b0;
    end else begin
      comb_valid[0] <= comb_active;
    end
    comb_channel[0] <= sample_cycle[3:0];
    comb_data[0]    <= integ4[sample_cycle[3:0]];
  end

  for (genvar stage = 0; stage < 4; stage++) begin : comb_stage
    logic [19:0] delay [16];
    logic [19:0] previous;

    always_ff @(posedge clk_fe)
      if (comb_valid[stage])
        delay[comb_channel[stage]] <= comb_data[stage];

    // The delay RAM is not cleared by reset, so sample 0 takes zero here
    assign previous = (history_count == 5'd0) ? 20'd0 : delay[comb_channel[stage]];

    always_ff @(posedge clk_fe) begin
      if (rst_fe)
        comb_valid[stage + 1] <= 1'b0;
      else
        comb_valid[stage + 1] <= comb_valid[stage];
      comb_channel[stage + 1] <= comb_channel[stage];
      comb_data[stage + 1]    <= comb_data[stage] - previous;
    end
  end

  // rnd(y, 2) into the FIR delay line, where |y| <= 331776 cannot overflow
  logic signed [19:0] cic_sum;
  logic [17:0]        cic_rounded;

  assign cic_sum     = $signed(comb_data[4]) + 20'sd2;
  assign cic_rounded = 18'(cic_sum >>> 2);

  // ==========================================================================
  // Droop FIR
  // ==========================================================================

  logic [17:0] fir_line [256];
  logic [7:0]  fir_write_addr;
  logic [7:0]  fir_read_addr;
  logic [17:0] fir_read_data;

  logic [8:0]  fir_offset;
  logic        fir_issue;
  logic [3:0]  fir_tap;
  logic [3:0]  fir_channel;

  assign fir_write_addr = {comb_channel[4], sample_index};
  assign fir_offset     = sample_cycle - FIR_START;
  assign fir_channel    = fir_offset[7:4];
  assign fir_tap        = fir_offset[3:0];
  assign fir_issue      = running && sample_cycle >= FIR_START && !fir_offset[8]
                          && fir_tap != 4'd15;
  assign fir_read_addr  = {fir_channel, sample_index - fir_tap};

  always_ff @(posedge clk_fe) begin
    if (comb_valid[4])
      fir_line[fir_write_addr] <= cic_rounded;
    fir_read_data <= fir_line[fir_read_addr];
  end

  // pipeline: read, DSP input, DSP pipeline, DSP output, accumulate
  logic               fir_p1_valid, fir_p2_valid, fir_p3_valid, fir_p4_valid;
  logic               fir_p1_first, fir_p2_first, fir_p3_first, fir_p4_first;
  logic               fir_p1_last,  fir_p2_last,  fir_p3_last,  fir_p4_last;
  logic               fir_p1_mask;
  logic [3:0]         fir_p1_tap;
  logic [3:0]         fir_p1_channel, fir_p2_channel, fir_p3_channel, fir_p4_channel;
  logic signed [17:0] fir_a, fir_b;
  logic signed [35:0] fir_product;
  logic signed [39:0] fir_acc;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      fir_p1_valid <= 1'b0;
      fir_p2_valid <= 1'b0;
      fir_p3_valid <= 1'b0;
      fir_p4_valid <= 1'b0;
    end else begin
      fir_p1_valid <= fir_issue;
      fir_p2_valid <= fir_p1_valid;
      fir_p3_valid <= fir_p2_valid;
      fir_p4_valid <= fir_p3_valid;
    end

    fir_p1_tap     <= fir_tap;
    fir_p1_first   <= fir_tap == 4'd0;
    fir_p1_last    <= fir_tap == 4'd14;
    fir_p1_mask    <= {1'b0, fir_tap} > history_count;
    fir_p1_channel <= fir_channel;

    fir_p2_first   <= fir_p1_first;
    fir_p2_last    <= fir_p1_last;
    fir_p2_channel <= fir_p1_channel;

    fir_p3_first   <= fir_p2_first;
    fir_p3_last    <= fir_p2_last;
    fir_p3_channel <= fir_p2_channel;

    fir_p4_first   <= fir_p3_first;
    fir_p4_last    <= fir_p3_last;
    fir_p4_channel <= fir_p3_channel;

    // The sum starts at half an output step, so the rounding below needs no
    // adder of its own after the accumulator.
    if (fir_p4_valid)
      fir_acc <= (fir_p4_first ? 40'sd65536 : fir_acc) + 40'(fir_product);
  end

  assign fir_a = fir_p1_mask ? 18'sd0 : $signed(fir_read_data);
  assign fir_b = droop_coef(fir_p1_tap);

  dsp_multiplier fir_multiplier (
    .clk     (clk_fe),
    .a       (fir_a),
    .b       (fir_b),
    .product (fir_product)
  );

  logic               fir_done;
  logic [3:0]         fir_done_channel;
  logic signed [23:0] fir_rounded;
  logic               fir_saturated;

  always_ff @(posedge clk_fe) begin
    if (rst_fe)
      fir_done <= 1'b0;
    else
      fir_done <= fir_p4_valid && fir_p4_last;
    fir_done_channel <= fir_p4_channel;
  end

  // d = sat(rnd(acc, 17), 32767)
  assign fir_rounded = 24'(fir_acc >>> 17);

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      capture_valid <= 1'b0;
      fir_saturated <= 1'b0;
    end else begin
      capture_valid <= fir_done;
      fir_saturated <= fir_done && (fir_rounded > 24'sd32767 || fir_rounded < -24'sd32767);
    end
    if (fir_done) begin
      capture_channel <= fir_done_channel;
      if (fir_rounded > 24'sd32767)
        capture_data <= 16'sd32767;
      else if (fir_rounded < -24'sd32767)
        capture_data <= -16'sd32767;
      else
        capture_data <= fir_rounded[15:0];
    end
  end

  // ==========================================================================
  // Calibration weights
  // ==========================================================================

  // One word per microphone and band, wr in bits 35:18 and wi in 17:0. The
  // copy from the register file falls between the baseband samples, so a
  // word is never written while a product reads it.
  logic        weight_write;
  logic [4:0]  weight_write_addr;
  logic [35:0] weight_write_data;
  logic [4:0]  weight_read_addr;
  logic [35:0] weight_read_data;
  logic [35:0] weight_word;

  always_ff @(posedge clk_fe) begin
    if (rst_fe)
      weight_write <= 1'b0;
    else
      weight_write <= cal_write && cal_mic[5:4] == UNIT;
    weight_write_addr <= {cal_mic[3:0], cal_band};
    weight_write_data <= {cal_real, cal_imag};
  end

  (* ram_style = "block" *)
  logic [35:0] weights [32];

  // The read is registered twice to keep the block's output delay off the
  // path into the multiplier.
  always_ff @(posedge clk_fe) begin
    if (weight_write)
      weights[weight_write_addr] <= weight_write_data;
    weight_read_data <= weights[weight_read_addr];
    weight_word      <= weight_read_data;
  end

  // ==========================================================================
  // Calibration schedule
  // ==========================================================================

  // The band outputs xI0, xQ0, xI1 and xQ1 of channel c leave the filter in
  // cycles 67 + 16c to 70 + 16c and run down a delay line. The products are
  // taken from two taps of it on cycles the mixers leave free: tap 2 gives
  // x_I wr and -x_Q wi, tap 12 gives x_I wi and x_Q wr, so each pair of
  // products forms one part of y on consecutive cycles.
  localparam int TAPS = 12;

  logic signed [17:0]    band_limited;
  logic [TAPS-1:0]       line_valid;
  logic [TAPS-1:0][1:0]  line_stream;
  logic [TAPS-1:0][3:0]  line_channel;
  logic [TAPS-1:0][17:0] line_x;

  logic                  early;
  logic                  late;
  logic                  cal_issue;
  logic                  cal_part;

  assign early     = line_valid[1];
  assign late      = line_valid[TAPS-1];
  assign cal_issue = early || late;
  assign cal_part  = late ? !line_stream[TAPS-1][0] : line_stream[1][0];

  // ==========================================================================
  // Mixers
  // ==========================================================================

  logic [3:0]         mix_offset;
  logic               mix_issue;
  logic [1:0]         mix_term;
  logic               mix_p1_valid, mix_p2_valid, mix_p3_valid;
  logic [1:0]         mix_p1_term, mix_p2_term, mix_p3_term;
  logic signed [17:0] mix_d;
  logic signed [17:0] mix_source;
  logic               mix_negate;
  logic signed [17:0] mix_a;
  logic signed [17:0] mix_b;
  logic signed [35:0] mix_product;
  logic signed [35:0] mix_rounded;
  logic [3:0][17:0]   mixed;

  assign mix_offset = 4'(sample_cycle - MIX_START);
  assign mix_term   = mix_offset[1:0];
  assign mix_issue  = running && sample_cycle >= MIX_START && sample_cycle < MIX_START + 9'd256
                      && mix_offset[3:2] == 2'd0;

  // Terms are d cos0, -d sin0, d cos1 and -d sin1 in that order. Negating d
  // or x is safe because d is limited to +-32767 and x to +-65535.
  assign mix_d      = $signed({{2{capture_data[15]}}, capture_data});
  assign mix_source = late ? $signed(line_x[TAPS-1]) : early ? $signed(line_x[1]) : mix_d;
  assign mix_negate = cal_issue ? early && line_stream[1][0] : mix_term[0];
  assign mix_a      = mix_negate ? -mix_source : mix_source;

  always_comb begin
    if (cal_issue)
      mix_b = cal_part ? $signed(weight_word[17:0]) : $signed(weight_word[35:18]);
    else if (mix_term[0])
      mix_b = $signed(carrier_sin[mix_term[1]]);
    else
      mix_b = $signed(carrier_cos[mix_term[1]]);
  end

  dsp_multiplier mix_multiplier (
    .clk     (clk_fe),
    .a       (mix_a),
    .b       (mix_b),
    .product (mix_product)
  );

  assign mix_rounded = mix_product + 36'sd16384;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      mix_p1_valid <= 1'b0;
      mix_p2_valid <= 1'b0;
      mix_p3_valid <= 1'b0;
    end else begin
      mix_p1_valid <= mix_issue;
      mix_p2_valid <= mix_p1_valid;
      mix_p3_valid <= mix_p2_valid;
    end

    mix_p1_term <= mix_term;
    mix_p2_term <= mix_p1_term;
    mix_p3_term <= mix_p2_term;

    if (mix_p3_valid)
      mixed[mix_p3_term] <= 18'(mix_rounded >>> 15);
  end

  // ==========================================================================
  // Band filters
  // ==========================================================================

  // Input j = 8q + r feeds outputs q to q + 3 of every stream through taps
  // 8a + 7 - r with a = n - q. Each output keeps one of four accumulators
  // per stream, starts at half an output step on its first tap and is
  // rounded once on tap 0.
  logic [3:0][17:0]   band_in;
  logic [8:0]         band_offset;
  logic               band_issue;
  logic               band_load;
  logic [3:0]         band_channel;
  logic [1:0]         band_stream;
  logic [1:0]         band_lag;
  logic [2:0]         band_phase;

  assign band_offset  = sample_cycle - BAND_START;
  assign band_channel = band_offset[7:4];
  assign band_stream  = band_offset[1:0];
  assign band_lag     = ~band_offset[3:2];
  assign band_phase   = sample_index[2:0];
  assign band_issue   = running && sample_cycle >= BAND_START && !band_offset[8];
  assign band_load    = running && sample_cycle >= BAND_START - 9'd1
                        && sample_cycle < BAND_START + 9'd255
                        && band_offset[3:0] == 4'd15;

  always_ff @(posedge clk_fe)
    if (band_load)
      band_in <= mixed;

  logic [35:0] band_acc [256];
  logic [7:0]  band_read_addr;
  logic [35:0] band_read_data;

  assign band_read_addr = {band_channel, band_stream, baseband_index[1:0] + band_lag};

  logic               band_p1_valid, band_p2_valid, band_p3_valid, band_p4_valid;
  logic               band_p1_start, band_p2_start, band_p3_start;
  logic               band_p1_final, band_p2_final, band_p3_final, band_p4_final;
  logic [7:0]         band_p1_addr, band_p2_addr, band_p3_addr, band_p4_addr;
  logic signed [17:0] band_a, band_b;
  logic signed [35:0] band_product;
  logic signed [35:0] band_previous;
  logic signed [35:0] band_sum;

  assign band_a = $signed(band_in[band_stream]);
  assign band_b = band_coef({band_lag, ~band_phase});

  dsp_multiplier band_multiplier (
    .clk     (clk_fe),
    .a       (band_a),
    .b       (band_b),
    .product (band_product)
  );

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      band_p1_valid <= 1'b0;
      band_p2_valid <= 1'b0;
      band_p3_valid <= 1'b0;
      band_p4_valid <= 1'b0;
    end else begin
      band_p1_valid <= band_issue;
      band_p2_valid <= band_p1_valid;
      band_p3_valid <= band_p2_valid;
      band_p4_valid <= band_p3_valid;
    end

    band_p1_start <= band_phase == 3'd0 && (band_lag == 2'd3 || history_count < 5'd8);
    band_p1_final <= band_phase == 3'd7 && band_lag == 2'd0;
    band_p1_addr  <= band_read_addr;

    band_p2_start <= band_p1_start;
    band_p2_final <= band_p1_final;
    band_p2_addr  <= band_p1_addr;

    band_previous <= $signed(band_read_data);
    band_p3_start <= band_p2_start;
    band_p3_final <= band_p2_final;
    band_p3_addr  <= band_p2_addr;

    band_sum      <= (band_p3_start ? 36'sd65536 : band_previous) + band_product;
    band_p4_final <= band_p3_final;
    band_p4_addr  <= band_p3_addr;
  end

  // Each accumulator is read and written once per sample, three cycles
  // apart, so the read-modify-write needs no bypass.
  always_ff @(posedge clk_fe) begin
    band_read_data <= band_acc[band_p1_addr];
    if (band_p4_valid)
      band_acc[band_p4_addr] <= band_sum;
  end

  // x = sat(rnd(sum, 17), 65535)
  logic signed [19:0] band_rounded;
  logic               band_over;
  logic               band_saturated;

  assign band_rounded = 20'(band_sum >>> 17);
  assign band_over    = band_rounded > 20'sd65535 || band_rounded < -20'sd65535;

  assign band_limited = (band_rounded >  20'sd65535) ?  18'sd65535 :
                        (band_rounded < -20'sd65535) ? -18'sd65535 : band_rounded[17:0];

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      line_valid     <= '0;
      band_saturated <= 1'b0;
    end else begin
      line_valid     <= {line_valid[TAPS-2:0], band_p4_valid && band_p4_final};
      band_saturated <= band_p4_valid && band_p4_final && band_over;
    end
    line_x       <= {line_x[TAPS-2:0], band_limited};
    line_stream  <= {line_stream[TAPS-2:0], band_p4_addr[3:2]};
    line_channel <= {line_channel[TAPS-2:0], band_p4_addr[7:4]};
  end

  // Each weight is read two cycles ahead of its product
  assign weight_read_addr = line_valid[TAPS-3] ? {line_channel[TAPS-3], line_stream[TAPS-3][1]}
                                               : {band_p4_addr[7:4], band_p4_addr[3]};

  // ==========================================================================
  // Calibration products
  // ==========================================================================

  // The first product of a pair is kept with the rounding constant added,
  // and the second completes the exact sum.
  logic               cal_p1_valid, cal_p2_valid, cal_p3_valid;
  logic [2:0]         cal_p1_tag, cal_p2_tag, cal_p3_tag;
  logic [3:0]         cal_p1_channel, cal_p2_channel, cal_p3_channel;
  logic signed [35:0] cal_partial;
  logic signed [35:0] cal_sum;
  logic               cal_sum_valid;
  logic               cal_sum_quadrature;
  logic               cal_sum_band;
  logic [3:0]         cal_sum_channel;

  // tag: late pass (quadrature part), band, second product of the pair
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      cal_p1_valid  <= 1'b0;
      cal_p2_valid  <= 1'b0;
      cal_p3_valid  <= 1'b0;
      cal_sum_valid <= 1'b0;
    end else begin
      cal_p1_valid  <= cal_issue;
      cal_p2_valid  <= cal_p1_valid;
      cal_p3_valid  <= cal_p2_valid;
      cal_sum_valid <= cal_p3_valid && cal_p3_tag[0];
    end

    cal_p1_tag     <= late ? {1'b1, line_stream[TAPS-1]} : {1'b0, line_stream[1]};
    cal_p1_channel <= late ? line_channel[TAPS-1] : line_channel[1];
    cal_p2_tag     <= cal_p1_tag;
    cal_p2_channel <= cal_p1_channel;
    cal_p3_tag     <= cal_p2_tag;
    cal_p3_channel <= cal_p2_channel;

    if (cal_p3_valid && !cal_p3_tag[0])
      cal_partial <= mix_rounded;
    if (cal_p3_valid && cal_p3_tag[0]) begin
      cal_sum            <= cal_partial + mix_product;
      cal_sum_quadrature <= cal_p3_tag[2];
      cal_sum_band       <= cal_p3_tag[1];
      cal_sum_channel    <= cal_p3_channel;
    end
  end

  // y = sat(rnd(sum, 15), 65535); the in-phase part waits ten cycles for its
  // quadrature partner
  localparam int HOLD = 10;

  logic signed [19:0]    cal_rounded;
  logic                  cal_over;
  logic signed [17:0]    cal_limited;
  logic [HOLD-1:0][17:0] held_yi;
  logic                  cal_saturated;

  assign cal_rounded = 20'(cal_sum >>> 15);
  assign cal_over    = cal_rounded > 20'sd65535 || cal_rounded < -20'sd65535;
  assign cal_limited = (cal_rounded >  20'sd65535) ?  18'sd65535 :
                       (cal_rounded < -20'sd65535) ? -18'sd65535 : cal_rounded[17:0];

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      ring_valid    <= 1'b0;
      ring_last     <= 1'b0;
      cal_saturated <= 1'b0;
    end else begin
      ring_valid    <= cal_sum_valid && cal_sum_quadrature;
      ring_last     <= cal_sum_valid && cal_sum_quadrature && cal_sum_band && cal_sum_channel == 4'd15;
      cal_saturated <= cal_sum_valid && cal_over;
    end
    held_yi <= {held_yi[HOLD-2:0], cal_limited};
    if (cal_sum_valid && cal_sum_quadrature) begin
      ring_mic   <= {UNIT, cal_sum_channel};
      ring_band  <= cal_sum_band;
      ring_index <= baseband_index;
      ring_xi    <= held_yi[HOLD-1];
      ring_xq    <= cal_limited;
    end
  end

  // ==========================================================================
  // Saturation count
  // ==========================================================================

  assign saturation_count = {1'b0, fir_saturated} + {1'b0, band_saturated} + {1'b0, cal_saturated};

endmodule
