// ============================================================================
// beamformer.sv   Map schedule, lanes, beam sum and map buffers
// ============================================================================

module beamformer
  import acam_pkg::*;
(
  // Both resets are also sampled as data, rst_fe through a synchronizer and
  // rst_bf by the counters, which have their own reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             clk_fe,
  input  logic             rst_fe,
  input  logic             clk_bf,
  input  logic             rst_bf,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             rst_count,

  // ring write buses in clk_fe
  input  logic [3:0]       ring_valid,
  input  logic [3:0][5:0]  ring_mic,
  input  logic [3:0]       ring_band,
  input  logic [3:0][7:0]  ring_index,
  input  logic [3:0][17:0] ring_xi,
  input  logic [3:0][17:0] ring_xq,

  // map scheduler
  input  logic [15:0]      written_gray,
  input  map_descriptor_t  descriptor,
  input  logic             desc_req_toggle,
  output logic             desc_ack_toggle,
  output logic [6:0]       geo_rd_addr,
  input  logic [17:0]      geo_rd_data,
  input  logic             imaging_enable,

  // map FIFO write side
  output logic             map_fifo_write,
  output logic [33:0]      map_fifo_data,
  input  logic             map_fifo_ready,

  // counters
  output logic [31:0]      maps_completed,
  output logic [31:0]      maps_dropped,
  output logic [31:0]      saturations
);

  // ==========================================================================
  // Clock crossings
  // ==========================================================================

  logic [15:0] written_sync;
  logic [15:0] written_count;
  logic        fe_reset;
  logic        request_sync;

  // The crossings and the map store take a local copy of rst_bf, asserted
  // with it and released one cycle later, so that the long rst_bf net ends
  // at two flops instead of their reset inputs. Nothing reaches the store
  // before fe_reset has fallen, which is at least three cycles after that.
  (* keep *) logic [1:0] rst_local;

  always_ff @(posedge clk_bf or posedge rst_bf) begin
    if (rst_bf) rst_local <= '1;
    else        rst_local <= '0;
  end

  cdc_sync #(.WIDTH(16)) written_cross (
    .clk      (clk_bf),
    .rst      (rst_local[0]),
    .async_in (written_gray),
    .sync_out (written_sync)
  );

  cdc_sync #(.RESET_VALUE(1'b1)) fe_reset_cross (
    .clk      (clk_bf),
    .rst      (rst_local[0]),
    .async_in (rst_fe),
    .sync_out (fe_reset)
  );

  // The request side survives a beamformer reset with the counters, so a
  // descriptor offered during that reset is still answered.
  cdc_sync request_cross (
    .clk      (clk_bf),
    .rst      (rst_count),
    .async_in (desc_req_toggle),
    .sync_out (request_sync)
  );

  logic [15:0] written_binary;

  always_comb
    for (int b = 0; b < 16; b++)
      written_binary[b] = ^(written_sync >> b);

  always_ff @(posedge clk_bf)
    written_count <= written_binary;

  // ==========================================================================
  // Handshake and counters
  // ==========================================================================

  logic       ack_toggle;
  logic       pending;
  logic       desc_take;
  logic [1:0] drop_step;
  logic       open_step;
  logic       drain_step;
  logic [2:0] maps_open;
  logic [2:0] open_next;
  logic [2:0] open_before;
  logic       rst_bf_before;
  logic       drain_done;
  logic [1:0] saturation_step;
  logic       reset_drop;

  // A test map is taken as with imaging disabled. Its bit is held from the
  // request toggle until the acknowledge, like every descriptor word, and
  // only the decisions of a pending request read it.
  logic map_wanted;

  assign map_wanted = imaging_enable && !descriptor.test_map;

  assign desc_ack_toggle = ack_toggle;
  assign pending         = request_sync != ack_toggle;

  // Maps open when the beamformer reset arrives are counted from the value
  // sampled on the cycle before it. maps_open follows the registered open,
  // drop and drain steps, so it lags the true count by one cycle and
  // open_next is the true count.
  assign open_next = maps_open + 3'(open_step) - 3'(drop_step) - 3'(drain_step);

  always_ff @(posedge clk_bf or posedge rst_count) begin
    if (rst_count) begin
      ack_toggle     <= 1'b0;
      reset_drop     <= 1'b0;
      rst_bf_before  <= 1'b1;
      open_before    <= '0;
      maps_completed <= '0;
      maps_dropped   <= '0;
      saturations    <= '0;
    end else begin
      rst_bf_before <= rst_bf;
      open_before   <= open_next;

      // Registered, so no counter bit reads the descriptor
      reset_drop <= rst_bf && pending && map_wanted;

      if (rst_bf) begin
        if (pending)
          ack_toggle <= ~ack_toggle;
      end else if (fe_reset) begin
        ack_toggle <= request_sync;
      end else if (desc_take) begin
        ack_toggle <= ~ack_toggle;
      end

      maps_dropped   <= maps_dropped + 32'(drop_step) + 32'(reset_drop)
                        + (rst_bf && !rst_bf_before ? 32'(open_before) : 32'd0);
      maps_completed <= maps_completed + 32'(drain_done);
      saturations    <= saturations + 32'(saturation_step);
    end
  end

  // ==========================================================================
  // Map and setup control
  // ==========================================================================

  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_READ,
    SETUP_SETTLE
  } setup_state_t;

  typedef enum logic [1:0] {
    MAP_IDLE,
    MAP_WAIT,
    MAP_ISSUE,
    MAP_FLUSH
  } map_state_t;

  setup_state_t    setup_state;
  setup_state_t    setup_state_next;
  map_state_t      map_state;
  map_state_t      map_state_next;

  map_descriptor_t next_map;
  logic [3:0]      next_capture;
  logic [3:0]      map_capture;
  logic            next_valid;
  logic            next_valid_next;
  map_descriptor_t map;
  logic            map_bank;
  logic [6:0]      map_snapshot;
  logic [31:0]     map_index;
  logic            map_started;
  logic            map_started_next;
  logic            map_late;
  logic            map_abandon;
  logic            map_abandon_next;
  logic            map_buffer;

  logic [6:0]      geo_addr;
  logic [3:0]      geo_lane_count;
  logic [2:0]      geo_slot_count;
  logic [4:0]      settle_count;

  logic [2:0]      issue_phase;
  logic [6:0]      issue_col;
  logic            issue_col_end;
  logic            issue_row_end;
  logic [6:0]      last_col;
  logic [5:0]      last_row;
  logic [6:0]      last_snapshot;
  logic [5:0]      issue_row;
  logic            issue_band;
  logic [5:0]      inflight;
  logic            slot_written;

  logic            context_load;
  logic            claim;
  logic            claim_buffer;
  logic            close;
  logic            close_valid;
  logic [1:0]      buffer_free;

  logic [15:0]     written_ahead;
  logic            ahead_released;
  logic            ahead_late;
  logic            wait_settled;
  logic            late;
  logic            free_any;
  logic            free_pick;
  logic            wait_ready_next;
  logic            snapshot_started;
  logic            snapshot_claim;
  logic            setup_ready;
  logic            snapshot_go;
  logic            setup_go;
  logic            issue_last;

  // Release and lateness are registered, so they lag map_index by a cycle.
  // map_index changes only on entry to MAP_WAIT, and both are ignored in
  // the first cycle of that state.
  assign written_ahead = written_count - map_index[15:0];

  always_ff @(posedge clk_bf) begin
    ahead_released <= $signed(written_ahead) >= 16'sd2;
    ahead_late     <= $signed(written_ahead) > 16'sd64;
    wait_settled   <= map_state == MAP_WAIT;
  end

  assign late      = ahead_late && wait_settled;
  assign free_any  = |buffer_free;
  assign free_pick = !buffer_free[0];

  // Next state of the schedule and setup
  always_comb begin
    setup_state_next = setup_state;
    map_state_next   = map_state;
    next_valid_next  = next_valid;
    map_abandon_next = map_abandon || fe_reset;
    map_started_next = map_started;

    case (setup_state)
      SETUP_IDLE:
        if (setup_go && map_wanted)
          setup_state_next = SETUP_READ;
      SETUP_READ:
        if (geo_addr == 7'd127)
          setup_state_next = SETUP_SETTLE;
      SETUP_SETTLE:
        if (settle_count == 5'd31 && !fe_reset) begin
          setup_state_next = SETUP_IDLE;
          next_valid_next  = 1'b1;
        end
      default:
        setup_state_next = SETUP_IDLE;
    endcase

    if (fe_reset && setup_state != SETUP_IDLE)
      setup_state_next = SETUP_IDLE;

    case (map_state)
      MAP_IDLE:
        if (next_valid && !fe_reset) begin
          map_state_next   = MAP_WAIT;
          next_valid_next  = 1'b0;
          map_abandon_next = 1'b0;
          map_started_next = 1'b0;
        end
      MAP_WAIT:
        if (map_abandon || fe_reset)
          map_state_next = MAP_IDLE;
        else if (!map_started && late && !free_any)
          map_state_next = MAP_IDLE;
        else if (snapshot_go) begin
          map_state_next   = MAP_ISSUE;
          map_started_next = 1'b1;
        end
      MAP_ISSUE:
        if (issue_last)
          map_state_next = MAP_FLUSH;
      MAP_FLUSH:
        if (inflight == '0) begin
          if (map_abandon || fe_reset || map_snapshot == last_snapshot)
            map_state_next = MAP_IDLE;
          else
            map_state_next = MAP_WAIT;
        end
      default:
        map_state_next = MAP_IDLE;
    endcase

    if (next_valid && fe_reset)
      next_valid_next = 1'b0;
  end

  // The state terms of both start decisions are registered from the next
  // state, so that each decision lies two LUTs from registers. A wait
  // counts only from its second cycle, when the registered release has seen
  // the new map_index.
  assign wait_ready_next = map_state == MAP_WAIT && map_state_next == MAP_WAIT
                           && !map_abandon_next && setup_state_next == SETUP_IDLE;

  always_ff @(posedge clk_bf or posedge rst_bf) begin
    if (rst_bf) begin
      snapshot_started <= 1'b0;
      snapshot_claim   <= 1'b0;
      setup_ready      <= 1'b1;
    end else begin
      snapshot_started <= wait_ready_next && map_started_next;
      snapshot_claim   <= wait_ready_next && !map_started_next;
      setup_ready      <= setup_state_next == SETUP_IDLE && !next_valid_next
                          && (map_state_next == MAP_IDLE || map_state_next == MAP_WAIT);
    end
  end

  // Start a released snapshot, or claim a buffer first at snapshot 0
  assign snapshot_go = ahead_released && !fe_reset && (snapshot_started || (snapshot_claim && free_any));
  assign setup_go    = setup_ready && pending && !fe_reset && !snapshot_go;
  assign issue_last  = issue_phase == 3'd5 && issue_band && issue_col_end && issue_row_end;

`ifndef SYNTHESIS
  // Both decisions against their decode from the present state
  logic snapshot_decode;
  logic setup_decode;

  assign snapshot_decode = map_state == MAP_WAIT && !map_abandon && !fe_reset && setup_state == SETUP_IDLE
                           && ahead_released && wait_settled && (map_started || free_any);
  assign setup_decode    = setup_state == SETUP_IDLE && pending && !fe_reset && !next_valid
                           && (map_state == MAP_IDLE || map_state == MAP_WAIT) && !snapshot_decode;

  always @(posedge clk_bf)
    if (!rst_bf && (snapshot_go != snapshot_decode || setup_go != setup_decode))
      $error("beamformer: registered start decision out of step with the map and setup states");
`endif

  always_ff @(posedge clk_bf or posedge rst_bf) begin
    if (rst_bf) begin
      setup_state    <= SETUP_IDLE;
      map_state      <= MAP_IDLE;
      next_valid     <= 1'b0;
      map_bank       <= 1'b0;
      map_snapshot   <= '0;
      map_index      <= '0;
      map_started    <= 1'b0;
      map_late       <= 1'b0;
      map_abandon    <= 1'b0;
      map_buffer     <= 1'b0;
      geo_addr       <= '0;
      geo_lane_count <= '0;
      geo_slot_count <= '0;
      settle_count   <= '0;
      issue_phase    <= '0;
      issue_col      <= '0;
      issue_col_end  <= 1'b0;
      issue_row      <= '0;
      issue_row_end  <= 1'b0;
      issue_band     <= 1'b0;
      inflight       <= '0;
      maps_open      <= '0;
      open_step      <= 1'b0;
      drain_step     <= 1'b0;
      desc_take      <= 1'b0;
      drop_step      <= '0;
      context_load   <= 1'b0;
      claim          <= 1'b0;
      claim_buffer   <= 1'b0;
      close          <= 1'b0;
      close_valid    <= 1'b0;
    end else begin
      desc_take    <= 1'b0;
      context_load <= 1'b0;
      claim        <= 1'b0;
      close        <= 1'b0;

      // ----------------------------------------------------------------------
      // Descriptor and geometry setup
      // ----------------------------------------------------------------------

      case (setup_state)
        SETUP_IDLE: begin
          geo_addr       <= '0;
          geo_lane_count <= '0;
          geo_slot_count <= '0;
          settle_count   <= '0;
          // setup_go holds for one more cycle while the acknowledge
          // toggle clears pending, so a second take would undo the first
          if (setup_go && !map_wanted && !desc_take)
            desc_take <= 1'b1;
        end

        SETUP_READ: begin
          geo_addr <= geo_addr + 7'd1;
          if (geo_addr[0]) begin
            if (geo_lane_count == 4'd11) begin
              geo_lane_count <= '0;
              geo_slot_count <= geo_slot_count + 3'd1;
            end else begin
              geo_lane_count <= geo_lane_count + 4'd1;
            end
          end
        end

        SETUP_SETTLE: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count == 5'd31 && !fe_reset)
            desc_take <= 1'b1;
        end

        default: ;
      endcase

      setup_state <= setup_state_next;
      map_state   <= map_state_next;
      next_valid  <= next_valid_next;
      map_abandon <= map_abandon_next;
      map_started <= map_started_next;

      // ----------------------------------------------------------------------
      // Map schedule
      // ----------------------------------------------------------------------

      case (map_state)
        MAP_IDLE: begin
          if (next_valid && !fe_reset) begin
            last_col      <= next_map.settings.cols - 7'd1;
            last_snapshot <= next_map.settings.snapshots - 7'd1;
            last_row     <= next_map.settings.rows - 6'd1;
            map_bank     <= ~map_bank;
            map_snapshot <= '0;
            map_index    <= next_map.start_index;
            map_late     <= 1'b0;
          end
        end

        MAP_WAIT: begin
          if (map_abandon || fe_reset) begin
            close       <= map_started;
            close_valid <= 1'b0;
          end else if (snapshot_go) begin
            if (!map_started) begin
              claim        <= 1'b1;
              claim_buffer <= free_pick;
              map_buffer   <= free_pick;
            end
            map_late     <= map_late || late;
            context_load <= 1'b1;
            issue_phase   <= '0;
            issue_col     <= '0;
            issue_col_end <= last_col == '0;
            issue_row     <= '0;
            issue_row_end <= last_row == '0;
            issue_band    <= 1'b0;
          end
        end

        MAP_ISSUE: begin
          issue_phase <= issue_phase == 3'd5 ? 3'd0 : issue_phase + 3'd1;
          // The end flags are registered with the counts they describe
          if (issue_phase == 3'd5) begin
            if (issue_col_end) begin
              issue_col     <= '0;
              issue_col_end <= last_col == '0;
              if (issue_row_end) begin
                issue_row     <= '0;
                issue_row_end <= last_row == '0;
                issue_band    <= 1'b1;
              end else begin
                issue_row     <= issue_row + 6'd1;
                issue_row_end <= issue_row + 6'd1 == last_row;
              end
            end else begin
              issue_col     <= issue_col + 7'd1;
              issue_col_end <= issue_col + 7'd1 == last_col;
            end
          end
        end

        MAP_FLUSH: begin
          if (inflight == '0) begin
            if (map_abandon || fe_reset) begin
              close       <= 1'b1;
              close_valid <= 1'b0;
            end else if (map_snapshot == last_snapshot) begin
              close       <= 1'b1;
              close_valid <= map.history_ok && !map_late;
            end else begin
              map_snapshot <= map_snapshot + 7'd1;
              map_index    <= map_index + 32'(map.settings.spacing);
            end
          end
        end

        default: ;
      endcase

      // ----------------------------------------------------------------------
      // Open maps and drops
      // ----------------------------------------------------------------------

      begin
        logic [1:0] dropped_now;
        logic       opened_now;

        dropped_now = '0;
        opened_now  = setup_state == SETUP_SETTLE && settle_count == 5'd31 && !fe_reset;
        if (map_state == MAP_WAIT && (map_abandon || fe_reset))
          dropped_now = dropped_now + 2'd1;
        else if (map_state == MAP_WAIT && !map_started && late && !free_any)
          dropped_now = dropped_now + 2'd1;
        if (map_state == MAP_FLUSH && inflight == '0 && (map_abandon || fe_reset))
          dropped_now = dropped_now + 2'd1;
        else if (map_state == MAP_FLUSH && inflight == '0
                 && map_snapshot == last_snapshot
                 && !(map.history_ok && !map_late))
          dropped_now = dropped_now + 2'd1;
        if (next_valid && fe_reset)
          dropped_now = dropped_now + 2'd1;

        drop_step  <= dropped_now;
        open_step  <= opened_now;
        drain_step <= drain_done;
        maps_open  <= open_next;
      end

      inflight <= inflight + 6'(map_state == MAP_ISSUE && issue_phase == 3'd0) - 6'(slot_written);
    end
  end

  assign geo_rd_addr = geo_addr;

  // The descriptor is held until it is acknowledged, so it is taken one
  // cycle after the setup starts, and the map copy one cycle after the map
  // starts, which is before its first use. Both are loaded from registered
  // strobes in four copies rather than from the start decisions, which
  // would otherwise drive 226 enables each.
  (* keep *)
  always_ff @(posedge clk_bf) begin
    next_capture <= {4{setup_go && map_wanted}};
    map_capture  <= {4{map_state == MAP_IDLE && next_valid && !fe_reset}};
  end

  always_ff @(posedge clk_bf)
    for (int b = 0; b < $bits(map_descriptor_t); b++) begin
      if (next_capture[b % 4])
        next_map[b] <= descriptor[b];
      if (map_capture[b % 4])
        map[b] <= next_map[b];
    end

  // ==========================================================================
  // Geometry and slot broadcast
  // ==========================================================================

  logic               geo_read_d;
  logic [3:0]         geo_lane_d;
  logic [2:0]         geo_slot_d;
  logic               geo_is_y_d;
  logic               geo_valid_q;
  logic [3:0]         geo_lane_q;
  logic [2:0]         geo_slot_q;
  logic               geo_is_y_q;
  logic signed [17:0] geo_data_q;
  logic [NUM_LANES/4-1:0]        geo_valid_f;
  logic [NUM_LANES/4-1:0][3:0]   geo_lane_f;
  logic [NUM_LANES/4-1:0][2:0]   geo_slot_f;
  logic [NUM_LANES/4-1:0]        geo_is_y_f;
  logic [NUM_LANES/4-1:0][17:0]  geo_data_f;
  logic [NUM_LANES/4-1:0][22:0]  geo_base_f;
  logic [NUM_LANES/4-1:0][11:0]  geo_offset_f;

  always_ff @(posedge clk_bf) begin
    geo_read_d  <= setup_state == SETUP_READ;
    geo_lane_d  <= geo_lane_count;
    geo_slot_d  <= geo_slot_count;
    geo_is_y_d  <= geo_addr[0];
    geo_valid_q <= geo_read_d;
    geo_lane_q  <= geo_lane_d;
    geo_slot_q  <= geo_slot_d;
    geo_is_y_q  <= geo_is_y_d;
    geo_data_q  <= geo_rd_data;
  end

  logic [6:0]  delay_base;
  logic [14:0] setup_curvature;

  always_ff @(posedge clk_bf) begin
    delay_base      <= next_map.settings.delay_base;
    setup_curvature <= next_map.settings.focus_curvature;
  end

  // The slot, bank, grid and band broadcast has one register per tier of
  // four lanes, loaded from the sources of the single register it replaces,
  // so that each lane's own copy is one tier away and no cycle moves.
  for (genvar t = 0; t < NUM_LANES / 4; t++) begin : g_tier
    logic               setup_bank_t;
    logic signed [17:0] grid_u0_t, grid_du_t, grid_v0_t, grid_dv_t;
    logic               slot_valid_t;
    logic [2:0]         slot_phase_t;
    logic               slot_first_col_t;
    logic               slot_first_row_t;
    logic               slot_band_t;
    logic [7:0]         slot_index_t;
    logic               slot_bank_t;
    logic [16:0]        band0_freq_t, band1_freq_t;
    logic [14:0]        focus_curvature_t;

    (* keep *)
    always_ff @(posedge clk_bf) begin
      setup_bank_t      <= ~map_bank;
      grid_u0_t         <= next_map.settings.u0;
      grid_du_t         <= next_map.settings.du;
      grid_v0_t         <= next_map.settings.v0;
      grid_dv_t         <= next_map.settings.dv;
      slot_valid_t      <= map_state == MAP_ISSUE;
      slot_phase_t      <= issue_phase;
      slot_first_col_t  <= issue_col == '0;
      slot_first_row_t  <= issue_row == '0;
      slot_band_t       <= issue_band;
      slot_index_t      <= map_index[7:0];
      slot_bank_t       <= map_bank;
      band0_freq_t      <= map.settings.band0_freq;
      band1_freq_t      <= map.settings.band1_freq;
      focus_curvature_t <= map.settings.focus_curvature;
    end
  end

  // ==========================================================================
  // Focus setup
  // ==========================================================================

  focus_setup #(.COPIES(NUM_LANES / 4)) focus (
    .clk             (clk_bf),
    .geo_valid       (geo_valid_q),
    .geo_lane        (geo_lane_q),
    .geo_slot        (geo_slot_q),
    .geo_is_y        (geo_is_y_q),
    .geo_data        (geo_data_q),
    .delay_base      (delay_base),
    .focus_curvature (setup_curvature),
    .out_valid       (geo_valid_f),
    .out_lane        (geo_lane_f),
    .out_slot        (geo_slot_f),
    .out_is_y        (geo_is_y_f),
    .out_data        (geo_data_f),
    .out_base        (geo_base_f),
    .out_offset      (geo_offset_f)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic                    partial_valid [NUM_LANES];
  logic signed [20:0]      partial_i     [NUM_LANES];
  logic signed [20:0]      partial_q     [NUM_LANES];

  // Each lane takes the broadcast from a register of its own. The copies are
  // kept because Yosys merges identical registers, and a merged copy lets
  // the generator tables of all lanes share one address register.
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic               geo_valid_k;
    logic [3:0]         geo_lane_k;
    logic [2:0]         geo_slot_k;
    logic               geo_is_y_k;
    logic signed [17:0] geo_data_k;
    logic signed [22:0] geo_base_k;
    logic [11:0]        geo_offset_k;
    logic               setup_bank_k;
    logic signed [17:0] grid_u0_k, grid_du_k, grid_v0_k, grid_dv_k;
    logic               slot_valid_k;
    logic [2:0]         slot_phase_k;
    logic               slot_first_col_k;
    logic               slot_first_row_k;
    logic               slot_band_k;
    logic [7:0]         slot_index_k;
    logic               slot_bank_k;
    logic [16:0]        band0_freq_k, band1_freq_k;
    logic [14:0]        focus_curvature_k;

    (* keep *)
    always_ff @(posedge clk_bf) begin
      geo_valid_k      <= geo_valid_f[k / 4];
      geo_lane_k       <= geo_lane_f[k / 4];
      geo_slot_k       <= geo_slot_f[k / 4];
      geo_is_y_k       <= geo_is_y_f[k / 4];
      geo_data_k       <= geo_data_f[k / 4];
      geo_base_k       <= geo_base_f[k / 4];
      geo_offset_k     <= geo_offset_f[k / 4];
      setup_bank_k     <= g_tier[k / 4].setup_bank_t;
      grid_u0_k        <= g_tier[k / 4].grid_u0_t;
      grid_du_k        <= g_tier[k / 4].grid_du_t;
      grid_v0_k        <= g_tier[k / 4].grid_v0_t;
      grid_dv_k        <= g_tier[k / 4].grid_dv_t;
      slot_valid_k     <= g_tier[k / 4].slot_valid_t;
      slot_phase_k     <= g_tier[k / 4].slot_phase_t;
      slot_first_col_k <= g_tier[k / 4].slot_first_col_t;
      slot_first_row_k <= g_tier[k / 4].slot_first_row_t;
      slot_band_k      <= g_tier[k / 4].slot_band_t;
      slot_index_k     <= g_tier[k / 4].slot_index_t;
      slot_bank_k      <= g_tier[k / 4].slot_bank_t;
      band0_freq_k     <= g_tier[k / 4].band0_freq_t;
      band1_freq_k     <= g_tier[k / 4].band1_freq_t;
      focus_curvature_k <= g_tier[k / 4].focus_curvature_t;
    end

    lane #(.LANE(k)) lane_unit (
      .clk_fe         (clk_fe),
      .rst_fe         (rst_fe),
      .ring_valid     (ring_valid),
      .ring_mic       (ring_mic),
      .ring_band      (ring_band),
      .ring_index     (ring_index),
      .ring_xi        (ring_xi),
      .ring_xq        (ring_xq),
      .clk            (clk_bf),
      .geo_valid      (geo_valid_k),
      .geo_lane       (geo_lane_k),
      .geo_slot       (geo_slot_k),
      .geo_is_y       (geo_is_y_k),
      .geo_data       (geo_data_k),
      .geo_base       (geo_base_k),
      .geo_offset     (geo_offset_k),
      .setup_bank     (setup_bank_k),
      .grid_u0        (grid_u0_k),
      .grid_du        (grid_du_k),
      .grid_v0        (grid_v0_k),
      .grid_dv        (grid_dv_k),
      .slot_valid     (slot_valid_k),
      .slot_phase     (slot_phase_k),
      .slot_first_col (slot_first_col_k),
      .slot_first_row (slot_first_row_k),
      .slot_band      (slot_band_k),
      .slot_index     (slot_index_k),
      .slot_bank      (slot_bank_k),
      .band0_freq     (band0_freq_k),
      .band1_freq     (band1_freq_k),
      .focus_curvature (focus_curvature_k),
      .partial_valid  (partial_valid[k]),
      .partial_i      (partial_i[k]),
      .partial_q      (partial_q[k])
    );
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  logic               tree_valid [1:4];
  logic signed [21:0] level1_i [6], level1_q [6];
  logic signed [22:0] level2_i [3], level2_q [3];
  logic signed [23:0] level3_i [2], level3_q [2];
  logic signed [23:0] level4_i,     level4_q;

  always_ff @(posedge clk_bf) begin
    tree_valid[1] <= partial_valid[0];
    for (int k = 2; k <= 4; k++)
      tree_valid[k] <= tree_valid[k-1];

    for (int k = 0; k < 6; k++) begin
      level1_i[k] <= 22'(partial_i[2*k]) + 22'(partial_i[2*k+1]);
      level1_q[k] <= 22'(partial_q[2*k]) + 22'(partial_q[2*k+1]);
    end
    for (int k = 0; k < 3; k++) begin
      level2_i[k] <= 23'(level1_i[2*k]) + 23'(level1_i[2*k+1]);
      level2_q[k] <= 23'(level1_q[2*k]) + 23'(level1_q[2*k+1]);
    end
    level3_i[0] <= 24'(level2_i[0]) + 24'(level2_i[1]);
    level3_q[0] <= 24'(level2_q[0]) + 24'(level2_q[1]);
    level3_i[1] <= 24'(level2_i[2]);
    level3_q[1] <= 24'(level2_q[2]);
    level4_i    <= level3_i[0] + level3_i[1];
    level4_q    <= level3_q[0] + level3_q[1];
  end

  // ==========================================================================
  // Beam cut
  // ==========================================================================

  logic               cut_valid;
  logic signed [18:0] cut_i, cut_q;
  logic               beam_valid;
  logic signed [17:0] beam_next_i, beam_next_q;
  logic [1:0]         beam_saturations;

  always_ff @(posedge clk_bf) begin
    cut_valid <= tree_valid[4];
    cut_i     <= 19'((level4_i + 24'sd32) >>> 6);
    cut_q     <= 19'((level4_q + 24'sd32) >>> 6);
  end

  function automatic logic signed [17:0] beam_limit(input logic signed [18:0] value);
    if (value > 19'sd131071)
      return 18'sd131071;
    else if (value < -19'sd131071)
      return -18'sd131071;
    else
      return value[17:0];
  endfunction

  // The lanes have no reset, so slots issued before a reset shorter than
  // the lane pipeline would still arrive after it. Beams are therefore
  // ignored for 63 cycles after the release. A slot leaves the adder tree
  // at most 45 cycles after it is issued, and the setup of a new map takes
  // more than 160 cycles before its first issue.
  logic [5:0] flush_count;

  always_ff @(posedge clk_bf or posedge rst_bf) begin
    if (rst_bf) begin
      flush_count <= '1;
      beam_valid  <= 1'b0;
    end else begin
      if (flush_count != '0)
        flush_count <= flush_count - 6'd1;
      beam_valid <= cut_valid && flush_count == '0;
    end
  end

  // The limited beam is registered by the square multipliers of the map
  // store, in step with beam_valid.
  assign beam_next_i = beam_limit(cut_i);
  assign beam_next_q = beam_limit(cut_q);

  always_ff @(posedge clk_bf)
    beam_saturations <= 2'(cut_i > 19'sd131071 || cut_i < -19'sd131071)
                      + 2'(cut_q > 19'sd131071 || cut_q < -19'sd131071);

  // ==========================================================================
  // Power, accumulators and drain
  // ==========================================================================

  map_store store (
    .clk              (clk_bf),
    .rst              (rst_local[1]),
    .context_load     (context_load),
    .context_first    (map_snapshot == '0),
    .context_buffer   (map_buffer),
    .context_cols     (map.settings.cols),
    .context_rows     (map.settings.rows),
    .context_shift    (map.settings.power_shift),
    .beam_valid       (beam_valid),
    .beam_next_i      (beam_next_i),
    .beam_next_q      (beam_next_q),
    .beam_saturations (beam_saturations),
    .slot_written     (slot_written),
    .saturation_step  (saturation_step),
    .claim            (claim),
    .claim_buffer     (claim_buffer),
    .claim_descriptor (map),
    .close            (close),
    .close_buffer     (map_buffer),
    .close_valid      (close_valid),
    .buffer_free      (buffer_free),
    .map_fifo_write   (map_fifo_write),
    .map_fifo_data    (map_fifo_data),
    .map_fifo_ready   (map_fifo_ready),
    .drain_done       (drain_done)
  );

endmodule
