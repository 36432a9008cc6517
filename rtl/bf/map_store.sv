// ============================================================================
// map_store.sv   Beam power, map accumulators and record drain
// ============================================================================

module map_store
  import acam_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // snapshot context, loaded while the pipeline is empty
  input  logic               context_load,
  input  logic               context_first,
  input  logic               context_buffer,
  input  logic [6:0]         context_cols,
  input  logic [5:0]         context_rows,
  input  logic [3:0]         context_shift,

  // reduced beams in slot order, the words one cycle ahead of beam_valid
  input  logic               beam_valid,
  input  logic signed [17:0] beam_next_i,
  input  logic signed [17:0] beam_next_q,
  input  logic [1:0]         beam_saturations,
  output logic               slot_written,
  output logic [1:0]         saturation_step,

  // buffer control
  input  logic               claim,
  input  logic               claim_buffer,
  input  map_descriptor_t    claim_descriptor,
  input  logic               close,
  input  logic               close_buffer,
  input  logic               close_valid,
  output logic [1:0]         buffer_free,

  // map record
  output logic               map_fifo_write,
  output logic [33:0]        map_fifo_data,
  input  logic               map_fifo_ready,
  output logic               drain_done
);

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_ACCUMULATE,
    BUFFER_FULL,
    BUFFER_DRAIN
  } buffer_state_t;

  buffer_state_t   buffer_state [2];
  // history_ok is kept with the copy although the drain never reads it
  /* verilator lint_off UNUSEDSIGNAL */
  map_descriptor_t header       [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]     header_sats  [2];

  logic            drain_start;
  logic            drain_pick;
  logic            drain_buffer;
  logic            drain_finish;

  // The next buffer states are formed apart from their registers, so that
  // the bank requests can be registered from them. buffer_free is registered
  // with the states, equal to a FREE state, so that the schedule starts from
  // a register.
  buffer_state_t buffer_state_next [2];

  always_comb
    for (int b = 0; b < 2; b++) begin
      buffer_state_next[b] = buffer_state[b];
      if (claim && claim_buffer == 1'(b))
        buffer_state_next[b] = BUFFER_ACCUMULATE;
      else if (close && close_buffer == 1'(b) && close_valid)
        buffer_state_next[b] = BUFFER_FULL;
      else if (close && close_buffer == 1'(b))
        buffer_state_next[b] = BUFFER_FREE;
      else if (drain_start && drain_pick == 1'(b))
        buffer_state_next[b] = BUFFER_DRAIN;
      else if (drain_finish && drain_buffer == 1'(b))
        buffer_state_next[b] = BUFFER_FREE;
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      buffer_free     <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        buffer_state[b] <= buffer_state_next[b];
        buffer_free[b]  <= buffer_state_next[b] == BUFFER_FREE;
      end
    end
  end

  // The descriptor is copied in the cycle after the claim from registered
  // strobes, four per buffer, rather than from the claim decode.
  logic [7:0] header_take;

  (* keep *)
  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      header_take[4*b +: 4] <= {4{claim && claim_buffer == 1'(b)}};

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < $bits(map_descriptor_t); i++)
        if (header_take[4 * b + i % 4])
          header[b][i] <= claim_descriptor[i];

  // ==========================================================================
  // Snapshot context and pixel counters
  // ==========================================================================

  logic        first_snapshot;
  logic        acc_buffer;
  logic [6:0]  last_result_col;
  logic [5:0]  last_result_row;
  logic [3:0]  shift;
  logic [6:0]  result_col;
  logic [5:0]  result_row;
  logic        result_band;
  logic [12:0] result_addr;

  // Whether the present column and row are the last is registered beside
  // the counters, from the count before the last and from whether a map has
  // one column or row, so that no compare lies between the counters and
  // their enables.
  logic [6:0]  last_result_col_less;
  logic [5:0]  last_result_row_less;
  logic        one_result_col;
  logic        one_result_row;
  logic        result_col_last;
  logic        result_row_last;
  logic        first_snapshot_next;
  logic        acc_buffer_next;

  assign first_snapshot_next = context_load ? context_first  : first_snapshot;
  assign acc_buffer_next     = context_load ? context_buffer : acc_buffer;

  always_ff @(posedge clk) begin
    first_snapshot <= first_snapshot_next;
    acc_buffer     <= acc_buffer_next;
    if (context_load) begin
      last_result_col      <= context_cols - 7'd1;
      last_result_row      <= context_rows - 6'd1;
      last_result_col_less <= context_cols - 7'd2;
      last_result_row_less <= context_rows - 6'd2;
      one_result_col       <= context_cols == 7'd1;
      one_result_row       <= context_rows == 6'd1;
      shift                <= context_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      result_col      <= '0;
      result_row      <= '0;
      result_band     <= 1'b0;
      result_addr     <= '0;
      result_col_last <= context_cols == 7'd1;
      result_row_last <= context_rows == 6'd1;
    end else if (beam_valid) begin
      if (result_col_last) begin
        result_col      <= '0;
        result_col_last <= one_result_col;
        if (result_row_last) begin
          result_row      <= '0;
          result_row_last <= one_result_row;
          result_band     <= 1'b1;
          result_addr     <= '0;
        end else begin
          result_row      <= result_row + 6'd1;
          result_row_last <= result_row == last_result_row_less;
          result_addr     <= result_addr + 13'd1;
        end
      end else begin
        result_col      <= result_col + 7'd1;
        result_col_last <= result_col == last_result_col_less;
        result_addr     <= result_addr + 13'd1;
      end
    end
  end

  // ==========================================================================
  // Power
  // ==========================================================================

  // Stage tags travel with every beam from the squares to the write. The
  // sum is formed at WRITE and reaches the banks at STORE.
  localparam int WRITE = 9;
  localparam int STORE = WRITE + 1;

  logic        tag_valid [1:STORE];
  logic        tag_band  [1:STORE];
  logic [12:0] tag_addr  [1:STORE];
  logic [1:0]  tag_sats  [1:STORE];

  always_ff @(posedge clk) begin
    tag_valid[1] <= beam_valid;
    tag_band[1]  <= result_band;
    tag_addr[1]  <= result_addr;
    tag_sats[1]  <= beam_saturations;
    for (int k = 2; k <= STORE; k++) begin
      tag_valid[k] <= tag_valid[k-1];
      tag_band[k]  <= tag_band[k-1];
      tag_addr[k]  <= tag_addr[k-1];
      tag_sats[k]  <= tag_sats[k-1];
    end
  end

  // The beam words enter the multiplier registers in the cycle of
  // beam_valid, and the squares leave them at stage 2.
  logic signed [35:0] square_i, square_q;
  logic [35:0]        energy;
  logic [35:0]        energy_rounded;
  logic [35:0]        power [5:8];
  logic [35:0]        half;

  dsp_multiplier square_of_i (.clk(clk), .a(beam_next_i), .b(beam_next_i), .product(square_i));
  dsp_multiplier square_of_q (.clk(clk), .a(beam_next_q), .b(beam_next_q), .product(square_q));

  assign half = (shift == 4'd0) ? 36'd0 : 36'd1 << (shift - 4'd1);

  always_ff @(posedge clk) begin
    energy         <= 36'(square_i) + 36'(square_q);
    energy_rounded <= energy + half;
    power[5]       <= energy_rounded >> shift;
    for (int k = 6; k <= 8; k++)
      power[k] <= power[k-1];
  end

  // ==========================================================================
  // Accumulator banks
  // ==========================================================================

  logic        bank_rd_en   [2][2];
  logic [12:0] bank_rd_addr [2][2];
  logic [35:0] bank_rd_data [2][2];
  logic [1:0]  bank_write   [2];
  logic [35:0] write_word;

  logic        drain_fetch;
  logic        drain_band;
  logic [12:0] drain_addr;
  logic        fetch_if_ready;
  logic        fetch_step;
  logic        fetch_if_stall;
  logic        drain_buffer_next;
  logic        drain_band_next;
  logic [12:0] drain_addr_next;

  // A draining buffer serves the drain and every other buffer the
  // accumulator, which asks at stage 3. Each bank's request is registered
  // here from the next buffer states and the next drain fetch, twice per
  // bank: once for a cycle in which the map FIFO takes the word on offer
  // and once for a cycle in which it stalls. A registered copy of the
  // FIFO's ready picks one beside the bank, so the ready reaches no logic
  // ahead of these registers.
  // Whether a buffer drains in the next cycle is formed without the claim
  // and close, which never name a full or draining buffer, so the
  // beamformer's decode of them stays off the requests.
  logic [1:0] draining_next;

  always_comb
    for (int b = 0; b < 2; b++)
      draining_next[b] = buffer_state[b] == BUFFER_DRAIN ? !(drain_finish && drain_buffer == 1'(b))
                                                         : drain_start && drain_pick == 1'(b);

  logic [1:0] request_if_ready [2];
  logic [1:0] request_if_stall [2];
  logic [1:0] ready_bank       [2];

  (* keep *)
  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < 2; n++) begin
        ready_bank[b][n] <= map_fifo_ready;
        if (draining_next[b]) begin
          request_if_ready[b][n] <= fetch_if_ready && drain_buffer_next == 1'(b) && drain_band_next == 1'(n);
          request_if_stall[b][n] <= fetch_if_stall && drain_buffer_next == 1'(b) && drain_band_next == 1'(n);
          bank_rd_addr[b][n]     <= drain_addr_next;
        end else begin
          request_if_ready[b][n] <= tag_valid[2] && acc_buffer_next == 1'(b) && tag_band[2] == 1'(n)
                                    && !first_snapshot_next;
          request_if_stall[b][n] <= tag_valid[2] && acc_buffer_next == 1'(b) && tag_band[2] == 1'(n)
                                    && !first_snapshot_next;
          bank_rd_addr[b][n]     <= tag_addr[2];
        end
      end

  always_comb
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < 2; n++)
        bank_rd_en[b][n] = ready_bank[b][n] ? request_if_ready[b][n] : request_if_stall[b][n];

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < 2; n++)
        bank_write[b][n] <= tag_valid[WRITE] && acc_buffer == 1'(b) && tag_band[WRITE] == 1'(n);

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar n = 0; n < 2; n++) begin : g_band
      map_bank bank (
        .clk     (clk),
        .wr_en   (bank_write[b][n]),
        .wr_addr (tag_addr[STORE]),
        .wr_data (write_word),
        .rd_en   (bank_rd_en[b][n]),
        .rd_addr (bank_rd_addr[b][n]),
        .rd_data (bank_rd_data[b][n])
      );
    end
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  // The bank word of stage 7 is picked by AND-OR under a one-hot select
  // registered a cycle ahead, one copy per 9-bit group.
  localparam int GROUPS = 4;

  logic [4*GROUPS-1:0]    acc_pick;
  logic [35:0]            acc_word;
  logic [35:0]            acc_old;
  logic [36:0]            acc_sum;
  logic                   acc_saturated;

  (* keep *)
  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      acc_pick[4*g +: 4] <= 4'd1 << {acc_buffer, tag_band[6]};

  always_comb begin
    acc_word = '0;
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 36; b++)
        acc_word[b] = acc_word[b] | (bank_rd_data[k / 2][k % 2][b] & acc_pick[4 * (b / 9) + k]);
  end

  assign acc_saturated = acc_sum[36];

  always_ff @(posedge clk) begin
    acc_old    <= acc_word;
    acc_sum    <= first_snapshot ? {1'b0, power[8]} : {1'b0, acc_old} + {1'b0, power[8]};
    write_word <= acc_saturated ? {36{1'b1}} : acc_sum[35:0];
  end

  logic [1:0] write_sats;

  assign write_sats = tag_sats[9] + {1'b0, tag_valid[9] && acc_saturated};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_written    <= 1'b0;
      saturation_step <= '0;
    end else begin
      slot_written    <= tag_valid[9];
      saturation_step <= tag_valid[9] ? write_sats : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (claim && claim_buffer == 1'(b))
        header_sats[b] <= '0;
      else if (tag_valid[9] && acc_buffer == 1'(b))
        header_sats[b] <= header_sats[b] + 32'(write_sats);
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // The header words of the drained buffer are formed in the cycle after
  // the drain starts into a queue that shifts one word per word taken.
  // Pixels are fetched one ahead of the word on offer: a fetched word
  // reaches drain_word five cycles later and is rounded into pixel_word as
  // soon as that is free, and the next fetch leaves at the same time. Header
  // words are offered one per cycle and map words one every five cycles, and
  // no path runs from the banks or the descriptor copies to the output in
  // one cycle.
  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_COPY,
    DRAIN_LOAD,
    DRAIN_HEADER,
    DRAIN_PIXELS,
    DRAIN_FINISH
  } drain_state_t;

  drain_state_t    drain_state;
  logic [3:0]      header_word;
  logic [31:0]     header_queue [16];
  logic [31:0]     header_words [16];
  logic [6:0]      drain_col;
  logic [5:0]      drain_row;
  logic            fetch_last;
  logic            fetch_done;
  logic            pending;
  logic            pending_band;
  logic            pending_last;
  logic [2:0]      arrive_count;
  logic            arrived;
  logic            pixel_full;
  logic            pixel_last;
  logic [31:0]     pixel_word;
  logic            move;
  logic            emit_header;
  logic            emit_pixel;
  logic            emit;
  logic            emit_ready;
  logic [33:0]     emit_word;
  logic            out_valid;
  logic [33:0]     out_data;
  logic            spare_valid;
  logic [33:0]     spare_data;
  logic [35:0]     drain_next;
  logic [35:0]     drain_word;
  logic [32:0]     pixel_rounded;
  logic [6:0]      last_col;
  logic [5:0]      last_row;
  logic            copy_request;
  logic [15:0]     copy_take;
  logic [3:0]      drain_select;
  logic [15:0]     drain_hot;
  // history_ok of the drained copy is not part of the record
  /* verilator lint_off UNUSEDSIGNAL */
  map_descriptor_t drained;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]     drained_sats;
  imaging_config_t set;

  // Copies of the drained buffer number, and a one-hot select of the bank
  // of the pixel in flight, one per 9-bit group, keep the wide selects off
  // drain_buffer. A full buffer's header and saturation count no longer
  // change, so they are taken under registered strobes. The start is
  // registered once before it is copied, one copy per header word, so no
  // route from the start decode reaches the queue, at the cost of one
  // cycle in DRAIN_LOAD.
  (* keep *)
  always_ff @(posedge clk) begin
    copy_request <= drain_start;
    copy_take    <= {16{copy_request}};
    if (drain_state == DRAIN_IDLE && drain_start)
      drain_select <= {4{drain_pick}};
    for (int g = 0; g < 4; g++)
      drain_hot[4*g +: 4] <= 4'd1 << {drain_select[g], pending_band};
  end

  always_comb
    for (int i = 0; i < $bits(map_descriptor_t); i++)
      drained[i] = drain_select[i % 4] ? header[1][i] : header[0][i];

  assign drained_sats = drain_select[1] ? header_sats[1] : header_sats[0];
  assign set          = drained.settings;

  always_comb begin
    header_words[0]  = 32'h4D415030;
    header_words[1]  = drained.map_number;
    header_words[2]  = drained.start_index;
    header_words[3]  = {4'd0, set.power_shift, 1'b0, set.snapshots, 2'd0, set.rows, 1'b0, set.cols};
    header_words[4]  = 32'(set.band0_freq);
    header_words[5]  = 32'(set.band1_freq);
    header_words[6]  = 32'(set.u0);
    header_words[7]  = 32'(set.du);
    header_words[8]  = 32'(set.v0);
    header_words[9]  = 32'(set.dv);
    header_words[10] = {16'd0, set.spacing, 1'b0, set.delay_base};
    header_words[11] = 32'(set.period);
    header_words[12] = drained_sats;
    header_words[13] = 32'(set.power_shift) + 32'd4;
    header_words[14] = {15'd0, set.calibration, 1'b0, set.focus_curvature};
    header_words[15] = '0;
  end

  // The queue shifts under a registered copy of the header emit, one pair
  // per header word formed from the next drain state for either outcome of
  // the FIFO's ready, and picked by a registered ready, one per four words.
  logic [15:0] header_shift;
  logic [15:0] shift_if_ready;
  logic [15:0] shift_if_stall;
  logic [3:0]  ready_header;

  always_comb
    for (int k = 0; k < 16; k++)
      header_shift[k] = ready_header[k / 4] ? shift_if_ready[k] : shift_if_stall[k];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (copy_take[k])
        header_queue[k] <= header_words[k];
      else if (header_shift[k])
        header_queue[k] <= k < 15 ? header_queue[(k + 1) % 16] : '0;
    end
  end

  // Bank word of the pixel in flight, then its rounded map word
  always_comb begin
    drain_next = '0;
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 36; b++)
        drain_next[b] = drain_next[b] | (bank_rd_data[k / 2][k % 2][b] & drain_hot[4 * (b / 9) + k]);
  end

  always_ff @(posedge clk)
    drain_word <= drain_next;

  assign pixel_rounded = 33'(({1'b0, drain_word} + 37'd8) >> 4);

  always_ff @(posedge clk)
    if (move)
      pixel_word <= pixel_rounded[32] ? 32'hFFFFFFFF : pixel_rounded[31:0];

  // The map FIFO is fed through a two-word buffer, so the drain sees only
  // its registered spare flag and never the FIFO's ready.
  assign emit_ready     = !spare_valid;
  assign map_fifo_write = out_valid && map_fifo_ready;
  assign map_fifo_data  = out_data;

  always_comb begin
    drain_start = 1'b0;
    if (drain_state == DRAIN_IDLE)
      drain_start = buffer_state[0] == BUFFER_FULL || buffer_state[1] == BUFFER_FULL;
  end

  // drain_band, drain_addr, drain_col and drain_row point at the next pixel
  // to fetch. The fetch and whether the next column and row are the last
  // are registered from the next drain state, so that they leave registers.
  logic         col_last;
  logic         row_last;
  logic         header_last;
  logic [6:0]   last_col_less;
  logic [5:0]   last_row_less;
  logic         one_col;
  logic         one_row;

  assign drain_pick   = buffer_state[0] != BUFFER_FULL;
  assign drain_finish = drain_state == DRAIN_FINISH && !out_valid && !spare_valid;
  assign arrived      = pending && arrive_count == 3'd0;
  assign emit_header  = drain_state == DRAIN_HEADER && emit_ready;
  assign emit_pixel   = drain_state == DRAIN_PIXELS && pixel_full && emit_ready;
  assign emit         = emit_header || emit_pixel;
  assign emit_word    = drain_state == DRAIN_HEADER ? {1'b0, header_word == 4'd0, header_queue[0]}
                                                    : {pixel_last, 1'b0, pixel_word};
  assign move         = arrived && (!pixel_full || emit_pixel);
  assign fetch_last   = drain_band && col_last && row_last;

  // ==========================================================================
  // Next drain state
  // ==========================================================================

  drain_state_t drain_state_next;
  logic [3:0]   header_word_next;
  logic         out_valid_next;
  logic         spare_valid_next;
  logic [6:0]   drain_col_next;
  logic [5:0]   drain_row_next;
  logic         fetch_done_next;
  logic         pending_next;
  logic         pending_band_next;
  logic         pending_last_next;
  logic [2:0]   arrive_count_next;
  logic         pixel_full_next;
  logic         pixel_last_next;
  logic         col_last_next;
  logic         row_last_next;
  logic         header_last_next;
  logic         spare_if_ready;
  logic         spare_if_stall;
  logic         emit_pixel_if_ready;
  logic         emit_pixel_if_stall;
  logic         move_if_ready;
  logic         move_if_stall;

  always_comb begin
    drain_state_next  = drain_state;
    drain_buffer_next = drain_buffer;
    header_word_next  = header_word;
    out_valid_next    = out_valid;
    spare_valid_next  = spare_valid;
    drain_band_next   = drain_band;
    drain_col_next    = drain_col;
    drain_row_next    = drain_row;
    drain_addr_next   = drain_addr;
    fetch_done_next   = fetch_done;
    pending_next      = pending;
    pending_band_next = pending_band;
    pending_last_next = pending_last;
    arrive_count_next = arrive_count;
    pixel_full_next   = pixel_full;
    pixel_last_next   = pixel_last;

    // Output buffer
    if (spare_valid) begin
      if (map_fifo_write)
        spare_valid_next = 1'b0;
    end else if (emit) begin
      if (!out_valid || map_fifo_write)
        out_valid_next = 1'b1;
      else
        spare_valid_next = 1'b1;
    end else if (map_fifo_write) begin
      out_valid_next = 1'b0;
    end

    // Fetch and step to the next pixel
    if (arrive_count != 3'd0)
      arrive_count_next = arrive_count - 3'd1;
    if (drain_fetch) begin
      pending_next      = 1'b1;
      pending_band_next = drain_band;
      pending_last_next = fetch_last;
      arrive_count_next = 3'd4;
      fetch_done_next   = fetch_last;
    end else if (move) begin
      pending_next = 1'b0;
    end

    // The pointer steps in the cycle after its fetch, from a registered
    // copy of the fetch, so the ready's select stays off the counters. A
    // fetch waits for its word to arrive, four cycles, before the next can
    // leave, so no fetch sees the pointer before it steps.
    if (fetch_step) begin
      if (col_last) begin
        drain_col_next = '0;
        if (row_last) begin
          drain_row_next  = '0;
          drain_band_next = 1'b1;
          drain_addr_next = '0;
        end else begin
          drain_row_next  = drain_row + 6'd1;
          drain_addr_next = drain_addr + 13'd1;
        end
      end else begin
        drain_col_next  = drain_col + 7'd1;
        drain_addr_next = drain_addr + 13'd1;
      end
    end

    if (move) begin
      pixel_full_next = 1'b1;
      pixel_last_next = pending_last;
    end else if (emit_pixel) begin
      pixel_full_next = 1'b0;
    end

    case (drain_state)
      DRAIN_IDLE: begin
        header_word_next = '0;
        drain_band_next  = 1'b0;
        drain_col_next   = '0;
        drain_row_next   = '0;
        drain_addr_next  = '0;
        fetch_done_next  = 1'b0;
        if (drain_start) begin
          drain_buffer_next = drain_pick;
          drain_state_next  = DRAIN_COPY;
        end
      end

      DRAIN_COPY: drain_state_next = DRAIN_LOAD;

      DRAIN_LOAD: drain_state_next = DRAIN_HEADER;

      DRAIN_HEADER: begin
        if (emit_header) begin
          header_word_next = header_word + 4'd1;
          if (header_last)
            drain_state_next = DRAIN_PIXELS;
        end
      end

      DRAIN_PIXELS: begin
        if (emit_pixel && pixel_last)
          drain_state_next = DRAIN_FINISH;
      end

      DRAIN_FINISH: begin
        if (drain_finish)
          drain_state_next = DRAIN_IDLE;
      end

      default: drain_state_next = DRAIN_IDLE;
    endcase

    // The last column and row are taken with the first header word, while
    // the drain still points at the first pixel. Whether the next column
    // and row are the last is formed from the count before the last.
    col_last_next = col_last;
    row_last_next = row_last;
    if (copy_take[0]) begin
      col_last_next = set.cols == 7'd1;
      row_last_next = set.rows == 6'd1;
    end else if (drain_state == DRAIN_IDLE) begin
      col_last_next = one_col;
      row_last_next = one_row;
    end else if (fetch_step) begin
      if (col_last) begin
        col_last_next = one_col;
        row_last_next = row_last ? one_row : drain_row == last_row_less;
      end else begin
        col_last_next = drain_col == last_col_less;
      end
    end
    header_last_next = drain_state == DRAIN_IDLE ? 1'b0
                     : emit_header               ? header_word == 4'd14
                     :                             header_last;

    // The fetch of the next cycle, as drain_fetch forms it from the state,
    // once for each outcome of the FIFO's ready. Only the spare flag of the
    // output buffer depends on the ready.
    spare_if_ready      = spare_valid && !out_valid;
    spare_if_stall      = spare_valid || (emit && out_valid);
    emit_pixel_if_ready = drain_state_next == DRAIN_PIXELS && pixel_full_next && !spare_if_ready;
    emit_pixel_if_stall = drain_state_next == DRAIN_PIXELS && pixel_full_next && !spare_if_stall;
    move_if_ready       = pending_next && arrive_count_next == 3'd0 && (!pixel_full_next || emit_pixel_if_ready);
    move_if_stall       = pending_next && arrive_count_next == 3'd0 && (!pixel_full_next || emit_pixel_if_stall);
    fetch_if_ready      = (drain_state_next == DRAIN_HEADER || drain_state_next == DRAIN_PIXELS)
                          && !fetch_done_next && (!pending_next || move_if_ready);
    fetch_if_stall      = (drain_state_next == DRAIN_HEADER || drain_state_next == DRAIN_PIXELS)
                          && !fetch_done_next && (!pending_next || move_if_stall);
  end

  // ==========================================================================
  // Drain registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (copy_take[0]) begin
      last_col      <= set.cols - 7'd1;
      last_row      <= set.rows - 6'd1;
      last_col_less <= set.cols - 7'd2;
      last_row_less <= set.rows - 6'd2;
      one_col       <= set.cols == 7'd1;
      one_row       <= set.rows == 6'd1;
    end
    col_last <= col_last_next;
    row_last <= row_last_next;
  end

  logic drain_fetch_if_ready;
  logic drain_fetch_if_stall;
  logic ready_fetch;

  always_ff @(posedge clk or posedge rst)
    if (rst) fetch_step <= 1'b0;
    else     fetch_step <= drain_fetch;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drain_fetch_if_ready <= 1'b0;
      drain_fetch_if_stall <= 1'b0;
      shift_if_ready       <= '0;
      shift_if_stall       <= '0;
    end else begin
      drain_fetch_if_ready <= fetch_if_ready;
      drain_fetch_if_stall <= fetch_if_stall;
      shift_if_ready       <= {16{drain_state_next == DRAIN_HEADER && !spare_if_ready}};
      shift_if_stall       <= {16{drain_state_next == DRAIN_HEADER && !spare_if_stall}};
    end
  end

  // Registered copies of the FIFO's ready, the only logic it reaches in the
  // drain besides the output buffer
  (* keep *)
  always_ff @(posedge clk) begin
    ready_fetch  <= map_fifo_ready;
    ready_header <= {4{map_fifo_ready}};
  end

  assign drain_fetch = ready_fetch ? drain_fetch_if_ready : drain_fetch_if_stall;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drain_state  <= DRAIN_IDLE;
      drain_buffer <= 1'b0;
      drain_done   <= 1'b0;
      out_valid    <= 1'b0;
      out_data     <= '0;
      spare_valid  <= 1'b0;
      spare_data   <= '0;
      header_word  <= '0;
      header_last  <= 1'b0;
      drain_band   <= 1'b0;
      drain_col    <= '0;
      drain_row    <= '0;
      drain_addr   <= '0;
      fetch_done   <= 1'b0;
      pending      <= 1'b0;
      pending_band <= 1'b0;
      pending_last <= 1'b0;
      arrive_count <= '0;
      pixel_full   <= 1'b0;
      pixel_last   <= 1'b0;
    end else begin
      drain_done   <= drain_finish;
      drain_state  <= drain_state_next;
      drain_buffer <= drain_buffer_next;
      out_valid    <= out_valid_next;
      spare_valid  <= spare_valid_next;
      header_word  <= header_word_next;
      header_last  <= header_last_next;
      drain_band   <= drain_band_next;
      drain_col    <= drain_col_next;
      drain_row    <= drain_row_next;
      drain_addr   <= drain_addr_next;
      fetch_done   <= fetch_done_next;
      pending      <= pending_next;
      pending_band <= pending_band_next;
      pending_last <= pending_last_next;
      arrive_count <= arrive_count_next;
      pixel_full   <= pixel_full_next;
      pixel_last   <= pixel_last_next;

      // Output buffer words
      if (spare_valid) begin
        if (map_fifo_write)
          out_data <= spare_data;
      end else if (emit) begin
        if (!out_valid || map_fifo_write)
          out_data <= emit_word;
        else
          spare_data <= emit_word;
      end
    end
  end

  // ==========================================================================
  // Registered copies against the decodes they replace
  // ==========================================================================

  // Every registered request, strobe and flag above equals, from the second
  // cycle after a reset, the decode of the present state that it replaces.
`ifndef SYNTHESIS
  // The flags of the drain hold from its first header word, and those of
  // the result counters from the first context.
  logic settled;
  logic context_seen;

  initial context_seen = 1'b0;

  always @(posedge clk)
    if (context_load)
      context_seen <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) settled <= 1'b0;
    else     settled <= 1'b1;

  logic ready_before;

  always @(posedge clk)
    ready_before <= map_fifo_ready;

  always @(posedge clk) begin
    if (settled) begin
      if (ready_fetch != ready_before || ready_header != {4{ready_before}}
          || ready_bank[0] != {2{ready_before}} || ready_bank[1] != {2{ready_before}})
        $error("map_store: registered FIFO ready out of step with the ready of the cycle before");
      for (int b = 0; b < 2; b++)
        if (draining_next[b] != (buffer_state_next[b] == BUFFER_DRAIN))
          $error("map_store: claim or close names a full or draining buffer");
      if (fetch_step && drain_fetch)
        $error("map_store: drain fetch in the cycle after a fetch, before the pointer steps");
      if (drain_fetch != ((drain_state == DRAIN_HEADER || drain_state == DRAIN_PIXELS) && !fetch_done
                          && (!pending || move)))
        $error("map_store: registered drain fetch out of step with the drain state");
      if (header_shift != {16{emit_header}})
        $error("map_store: registered header shift out of step with the header emit");
      if (header_last != (header_word == 4'd15))
        $error("map_store: registered last header word out of step with the header count");
      if ((drain_state == DRAIN_HEADER || drain_state == DRAIN_PIXELS || drain_state == DRAIN_FINISH)
          && (col_last != (drain_col == last_col) || row_last != (drain_row == last_row)))
        $error("map_store: registered last column or row out of step with the drain counters");
      if (context_seen
          && (result_col_last != (result_col == last_result_col) || result_row_last != (result_row == last_result_row)))
        $error("map_store: registered last column or row out of step with the result counters");
      for (int b = 0; b < 2; b++)
        for (int n = 0; n < 2; n++)
          if (buffer_state[b] == BUFFER_DRAIN
              ? bank_rd_en[b][n] != (drain_fetch && drain_buffer == 1'(b) && drain_band == 1'(n))
                || (bank_rd_en[b][n] && bank_rd_addr[b][n] != drain_addr)
              : bank_rd_en[b][n] != (tag_valid[3] && acc_buffer == 1'(b) && tag_band[3] == 1'(n) && !first_snapshot)
                || (bank_rd_en[b][n] && bank_rd_addr[b][n] != tag_addr[3]))
            $error("map_store: registered bank request out of step with the buffer state");
    end
  end
`endif

endmodule
