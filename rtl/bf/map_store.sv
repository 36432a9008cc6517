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
  // history_ok and test_map are kept with the copy although the drain never
  // reads them
  /* verilator lint_off UNUSEDSIGNAL */
  map_descriptor_t header       [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]     header_sats  [2];

  logic            drain_start;
  logic            drain_pick;
  logic            drain_buffer;
  logic            drain_finish;

  // buffer_free is registered with the states, equal to a FREE state, so
  // that the schedule starts from a register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      buffer_free     <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (claim && claim_buffer == 1'(b)) begin
          buffer_state[b] <= BUFFER_ACCUMULATE;
          buffer_free[b]  <= 1'b0;
        end else if (close && close_buffer == 1'(b) && close_valid) begin
          buffer_state[b] <= BUFFER_FULL;
          buffer_free[b]  <= 1'b0;
        end else if (close && close_buffer == 1'(b)) begin
          buffer_state[b] <= BUFFER_FREE;
          buffer_free[b]  <= 1'b1;
        end else if (drain_start && drain_pick == 1'(b)) begin
          buffer_state[b] <= BUFFER_DRAIN;
          buffer_free[b]  <= 1'b0;
        end else if (drain_finish && drain_buffer == 1'(b)) begin
          buffer_state[b] <= BUFFER_FREE;
          buffer_free[b]  <= 1'b1;
        end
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

  always_ff @(posedge clk) begin
    if (context_load) begin
      first_snapshot  <= context_first;
      acc_buffer      <= context_buffer;
      last_result_col <= context_cols - 7'd1;
      last_result_row <= context_rows - 6'd1;
      shift           <= context_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      result_col  <= '0;
      result_row  <= '0;
      result_band <= 1'b0;
      result_addr <= '0;
    end else if (beam_valid) begin
      if (result_col == last_result_col) begin
        result_col <= '0;
        if (result_row == last_result_row) begin
          result_row  <= '0;
          result_band <= 1'b1;
          result_addr <= '0;
        end else begin
          result_row  <= result_row + 6'd1;
          result_addr <= result_addr + 13'd1;
        end
      end else begin
        result_col  <= result_col + 7'd1;
        result_addr <= result_addr + 13'd1;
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

  // A draining buffer serves the drain and every other buffer the
  // accumulator, which asks at stage 3. The banks register the request.
  always_comb begin
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < 2; n++) begin
        if (buffer_state[b] == BUFFER_DRAIN) begin
          bank_rd_en[b][n]   = drain_fetch && drain_buffer == 1'(b) && drain_band == 1'(n);
          bank_rd_addr[b][n] = drain_addr;
        end else begin
          bank_rd_en[b][n]   = tag_valid[3] && acc_buffer == 1'(b) && tag_band[3] == 1'(n)
                               && !first_snapshot;
          bank_rd_addr[b][n] = tag_addr[3];
        end
      end
  end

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
  // history_ok and test_map of the drained copy are not part of the record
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
    header_words[15] = drained.health_word;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (copy_take[k])
        header_queue[k] <= header_words[k];
      else if (emit_header)
        header_queue[k] <= k < 15 ? header_queue[(k + 1) % 16] : '0;
    end
    if (copy_take[0]) begin
      last_col <= set.cols - 7'd1;
      last_row <= set.rows - 6'd1;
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
  // to fetch.
  assign drain_pick   = buffer_state[0] != BUFFER_FULL;
  assign drain_finish = drain_state == DRAIN_FINISH && !out_valid && !spare_valid;
  assign arrived      = pending && arrive_count == 3'd0;
  assign emit_header  = drain_state == DRAIN_HEADER && emit_ready;
  assign emit_pixel   = drain_state == DRAIN_PIXELS && pixel_full && emit_ready;
  assign emit         = emit_header || emit_pixel;
  assign emit_word    = drain_state == DRAIN_HEADER ? {1'b0, header_word == 4'd0, header_queue[0]}
                                                    : {pixel_last, 1'b0, pixel_word};
  assign move         = arrived && (!pixel_full || emit_pixel);
  assign drain_fetch  = (drain_state == DRAIN_HEADER || drain_state == DRAIN_PIXELS) && !fetch_done
                        && (!pending || move);
  assign fetch_last   = drain_band && drain_col == last_col && drain_row == last_row;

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
      drain_done <= drain_finish;

      // Output buffer
      if (spare_valid) begin
        if (map_fifo_write) begin
          out_data    <= spare_data;
          spare_valid <= 1'b0;
        end
      end else if (emit) begin
        if (!out_valid || map_fifo_write) begin
          out_valid <= 1'b1;
          out_data  <= emit_word;
        end else begin
          spare_valid <= 1'b1;
          spare_data  <= emit_word;
        end
      end else if (map_fifo_write) begin
        out_valid <= 1'b0;
      end

      // Fetch and step to the next pixel
      if (arrive_count != 3'd0)
        arrive_count <= arrive_count - 3'd1;
      if (drain_fetch) begin
        pending      <= 1'b1;
        pending_band <= drain_band;
        pending_last <= fetch_last;
        arrive_count <= 3'd4;
        fetch_done   <= fetch_last;
        if (drain_col == last_col) begin
          drain_col <= '0;
          if (drain_row == last_row) begin
            drain_row  <= '0;
            drain_band <= 1'b1;
            drain_addr <= '0;
          end else begin
            drain_row  <= drain_row + 6'd1;
            drain_addr <= drain_addr + 13'd1;
          end
        end else begin
          drain_col  <= drain_col + 7'd1;
          drain_addr <= drain_addr + 13'd1;
        end
      end else if (move) begin
        pending <= 1'b0;
      end

      if (move) begin
        pixel_full <= 1'b1;
        pixel_last <= pending_last;
      end else if (emit_pixel) begin
        pixel_full <= 1'b0;
      end

      case (drain_state)
        DRAIN_IDLE: begin
          header_word <= '0;
          drain_band  <= 1'b0;
          drain_col   <= '0;
          drain_row   <= '0;
          drain_addr  <= '0;
          fetch_done  <= 1'b0;
          if (drain_start) begin
            drain_buffer <= drain_pick;
            drain_state  <= DRAIN_COPY;
          end
        end

        DRAIN_COPY: drain_state <= DRAIN_LOAD;

        DRAIN_LOAD: drain_state <= DRAIN_HEADER;

        DRAIN_HEADER: begin
          if (emit_header) begin
            header_word <= header_word + 4'd1;
            if (header_word == 4'd15)
              drain_state <= DRAIN_PIXELS;
          end
        end

        DRAIN_PIXELS: begin
          if (emit_pixel && pixel_last)
            drain_state <= DRAIN_FINISH;
        end

        DRAIN_FINISH: begin
          if (drain_finish)
            drain_state <= DRAIN_IDLE;
        end

        default: drain_state <= DRAIN_IDLE;
      endcase
    end
  end

endmodule
