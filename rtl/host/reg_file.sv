// ============================================================================
// reg_file.sv   Host register map, shadow geometry and weights
// ============================================================================

module reg_file
    import acam_pkg::*;
(
    input  logic             clk_fe,
    input  logic             rst_reg,

    input  logic             bus_write,
    input  logic             bus_read,
    input  logic [15:0]      bus_address,
    input  logic [31:0]      bus_write_data,
    output logic [31:0]      bus_read_data,

    output imaging_config_t  shadow_config,
    input  logic [6:0]       shadow_geo_addr,
    output logic [17:0]      shadow_geo_data,

    output logic             calibration_mark,
    input  logic             calibration_take,
    input  logic             calibration_load,
    input  logic             calibration_enable,
    output logic             cal_write,
    output logic [5:0]       cal_mic,
    output logic             cal_band,
    output logic [17:0]      cal_real,
    output logic [17:0]      cal_imag,

    input  logic             trigger_pin,
    output logic             apply_pulse,
    output logic             arm_pulse,
    output logic             trigger_pulse,
    output logic             frame_request_pulse,
    output logic             test_start_pulse,
    output logic             test_frame_pulse,

    output logic [3:0]       soft_reset,
    output logic             imaging_enable,
    output logic             map_frames_enable,
    output logic [3:0]       pdm_rise_phase,
    output logic [3:0]       pdm_fall_phase,
    output logic [17:0]      capture_post,
    output logic [31:0]      capture_frame_start,
    output logic [11:0]      capture_frame_lines,
    output logic [7:0]       video_line_blank,
    output logic [15:0]      video_frame_blank,
    output logic             health_enable,
    output logic             health_hold,
    output logic [31:0]      health_limits,
    output logic             test_mode,
    output logic [2:0]       test_stride,

    input  logic [6:0]       status_flags,
    input  logic [1:0]       capture_state,
    input  logic [7:0]       irq_events,
    input  logic [31:0]      map_count,
    input  logic [31:0]      map_dropped,
    input  logic [31:0]      fe_saturation,
    input  logic [31:0]      bf_saturation,
    input  logic [31:0]      capture_valid,
    input  logic [31:0]      capture_trigger,
    input  logic [31:0]      capture_arm_index,
    input  logic [31:0]      capture_drops,
    input  logic [31:0]      sample_count,
    input  logic [31:0]      active_map,
    input  logic [31:0]      health_read_data,
    input  logic [138:0]     test_results,
    input  logic             test_map_status,
    output logic             irq
);

    // ========================================================================
    // Addresses
    // ========================================================================

    localparam logic [15:0] ADDR_ID                  = 16'h0000;
    localparam logic [15:0] ADDR_VERSION             = 16'h0001;
    localparam logic [15:0] ADDR_STATUS              = 16'h0002;
    localparam logic [15:0] ADDR_SOFT_RESET          = 16'h0003;
    localparam logic [15:0] ADDR_IRQ_STATUS          = 16'h0004;
    localparam logic [15:0] ADDR_IRQ_ENABLE          = 16'h0005;
    localparam logic [15:0] ADDR_CONTROL             = 16'h0006;
    localparam logic [15:0] ADDR_COMMAND             = 16'h0007;
    localparam logic [15:0] ADDR_PDM_PHASE           = 16'h0008;
    localparam logic [15:0] ADDR_FEATURES            = 16'h0009;
    localparam logic [15:0] ADDR_BAND0_FREQ          = 16'h0010;
    localparam logic [15:0] ADDR_BAND1_FREQ          = 16'h0011;
    localparam logic [15:0] ADDR_GRID_SIZE           = 16'h0012;
    localparam logic [15:0] ADDR_GRID_U0             = 16'h0013;
    localparam logic [15:0] ADDR_GRID_DU             = 16'h0014;
    localparam logic [15:0] ADDR_GRID_V0             = 16'h0015;
    localparam logic [15:0] ADDR_GRID_DV             = 16'h0016;
    localparam logic [15:0] ADDR_DELAY_BASE          = 16'h0017;
    localparam logic [15:0] ADDR_SNAPSHOTS           = 16'h0018;
    localparam logic [15:0] ADDR_SNAPSHOT_SPACING    = 16'h0019;
    localparam logic [15:0] ADDR_MAP_PERIOD          = 16'h001A;
    localparam logic [15:0] ADDR_POWER_SHIFT         = 16'h001B;
    localparam logic [15:0] ADDR_FOCUS_CURVATURE     = 16'h001C;
    localparam logic [15:0] ADDR_CALIBRATION         = 16'h001D;
    localparam logic [15:0] ADDR_CAPTURE_POST        = 16'h0020;
    localparam logic [15:0] ADDR_CAPTURE_FRAME_START = 16'h0021;
    localparam logic [15:0] ADDR_CAPTURE_FRAME_LINES = 16'h0022;
    localparam logic [15:0] ADDR_VIDEO_LINE_BLANK    = 16'h0023;
    localparam logic [15:0] ADDR_VIDEO_FRAME_BLANK   = 16'h0024;
    localparam logic [15:0] ADDR_HEALTH_CONTROL      = 16'h0028;
    localparam logic [15:0] ADDR_HEALTH_LIMITS       = 16'h0029;
    localparam logic [15:0] ADDR_TEST_CONTROL        = 16'h002C;
    localparam logic [15:0] ADDR_MAP_COUNT           = 16'h0040;
    localparam logic [15:0] ADDR_MAP_DROPPED         = 16'h0041;
    localparam logic [15:0] ADDR_FE_SATURATION       = 16'h0042;
    localparam logic [15:0] ADDR_BF_SATURATION       = 16'h0043;
    localparam logic [15:0] ADDR_CAPTURE_VALID       = 16'h0044;
    localparam logic [15:0] ADDR_CAPTURE_TRIGGER     = 16'h0045;
    localparam logic [15:0] ADDR_CAPTURE_ARM_INDEX   = 16'h0046;
    localparam logic [15:0] ADDR_CAPTURE_DROPS       = 16'h0047;
    localparam logic [15:0] ADDR_SAMPLE_COUNT        = 16'h0048;
    localparam logic [15:0] ADDR_ACTIVE_MAP          = 16'h0049;
    localparam logic [15:0] ADDR_TEST_STATUS         = 16'h0052;
    localparam logic [15:0] ADDR_TEST_FAIL_ADDRESS   = 16'h0053;
    localparam logic [15:0] ADDR_TEST_FAIL_DATA      = 16'h0054;
    localparam logic [15:0] ADDR_TEST_DATA_LINES     = 16'h0055;
    localparam logic [15:0] ADDR_TEST_ADDRESS_LINES  = 16'h0056;
    localparam logic [15:0] ADDR_TEST_ERRORS         = 16'h0057;

    localparam logic [31:0] ID_VALUE                 = 32'h4143414D;
    localparam logic [31:0] VERSION_VALUE            = 32'h00020200;
    localparam logic [31:0] FEATURES_VALUE           = 32'h00000003;

    // ========================================================================
    // Reset values and limits
    // ========================================================================

    localparam logic [3:0]  RESET_RISE_PHASE   = 4'd6;
    localparam logic [3:0]  RESET_FALL_PHASE   = 4'd14;
    localparam logic [2:0]  RESET_CONTROL      = 3'b011;

    localparam logic [31:0] RESET_BAND0_FREQ   = 32'd50332;
    localparam logic [31:0] RESET_BAND1_FREQ   = 32'd80531;
    localparam logic [6:0]  RESET_COLS         = 7'd80;
    localparam logic [5:0]  RESET_ROWS         = 6'd60;
    localparam logic [17:0] RESET_U0           = -18'sd32390;
    localparam logic [17:0] RESET_DU           = 18'sd820;
    localparam logic [17:0] RESET_V0           = 18'sd24190;
    localparam logic [17:0] RESET_DV           = -18'sd820;
    localparam logic [31:0] RESET_DELAY_BASE   = 32'd8;
    localparam logic [31:0] RESET_SNAPSHOTS    = 32'd64;
    localparam logic [31:0] RESET_SPACING      = 32'd10;
    localparam logic [31:0] RESET_PERIOD       = 32'd651;
    localparam logic [31:0] RESET_POWER_SHIFT  = 32'd6;

    localparam logic [31:0] RESET_CAPTURE_POST = 32'd65104;
    localparam logic [31:0] RESET_FRAME_LINES  = 32'd1;
    localparam logic [31:0] RESET_LINE_BLANK   = 32'd32;
    localparam logic [31:0] RESET_FRAME_BLANK  = 32'd256;
    localparam logic [31:0] RESET_LIMITS       = 32'h04000401;

    localparam logic [31:0] LIMITS_FIELDS      = 32'hFFFF0F0F;
    localparam logic [31:0] TEST_FIELDS        = 32'h00000701;

    localparam logic [31:0] FREQ_MIN           = 32'd40265;
    localparam logic [31:0] FREQ_MAX           = 32'd100663;
    localparam logic [31:0] CAPTURE_POST_MAX   = 32'd258047;
    localparam logic [31:0] FRAME_LINES_MAX    = 32'd3400;
    localparam logic [31:0] LINE_BLANK_MAX     = 32'd64;
    localparam logic [31:0] FRAME_BLANK_MAX    = 32'd4095;
    localparam logic [31:0] CURVATURE_MAX      = 32'd31567;
    localparam logic [2:0]  STRIDE_MAX         = 3'd6;

    localparam logic [35:0] UNITY_WEIGHT       = {18'd32768, 18'd0};

    function automatic logic [31:0] limit(input logic [31:0] value,
                                          input logic [31:0] low,
                                          input logic [31:0] high);
        if (value < low) begin
            return low;
        end else if (value > high) begin
            return high;
        end
        return value;
    endfunction

    // ========================================================================
    // Write decode
    // ========================================================================

    logic write_geometry;
    logic weight_access;
    logic write_weight;

    assign write_geometry = bus_write && (bus_address[15:7] == 9'b0000_0001_0);
    assign weight_access  = (bus_write || bus_read) && (bus_address[15:8] == 8'h02);
    assign write_weight   = bus_write && (bus_address[15:8] == 8'h02);

    // ========================================================================
    // Stored registers
    // ========================================================================

    logic [3:0]  soft_reset_reg;
    logic [7:0]  irq_status;
    logic        frame_request_dropped;
    logic [7:0]  irq_enable;
    logic [2:0]  control;
    logic [3:0]  rise_phase_reg;
    logic [3:0]  fall_phase_reg;
    logic [31:0] band0_freq_reg;
    logic [31:0] band1_freq_reg;
    logic [6:0]  cols_reg;
    logic [5:0]  rows_reg;
    logic [17:0] u0_reg;
    logic [17:0] du_reg;
    logic [17:0] v0_reg;
    logic [17:0] dv_reg;
    logic [31:0] delay_base_reg;
    logic [31:0] snapshots_reg;
    logic [31:0] spacing_reg;
    logic [31:0] period_reg;
    logic [31:0] power_shift_reg;
    logic [17:0] curvature_reg;
    logic        calibration_reg;
    logic [31:0] capture_post_reg;
    logic [31:0] frame_start_reg;
    logic [31:0] frame_lines_reg;
    logic [31:0] line_blank_reg;
    logic [31:0] frame_blank_reg;
    logic [1:0]  health_reg;
    logic [31:0] limits_reg;
    logic [31:0] test_control_reg;

    logic [7:0]  irq_clear;

    assign irq_clear = (bus_write && bus_address == ADDR_IRQ_STATUS) ? bus_write_data[7:0] : 8'b0;

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            soft_reset_reg   <= '0;
            irq_status       <= '0;
            irq_enable       <= '0;
            control          <= RESET_CONTROL;
            rise_phase_reg   <= RESET_RISE_PHASE;
            fall_phase_reg   <= RESET_FALL_PHASE;
            band0_freq_reg   <= RESET_BAND0_FREQ;
            band1_freq_reg   <= RESET_BAND1_FREQ;
            cols_reg         <= RESET_COLS;
            rows_reg         <= RESET_ROWS;
            u0_reg           <= RESET_U0;
            du_reg           <= RESET_DU;
            v0_reg           <= RESET_V0;
            dv_reg           <= RESET_DV;
            delay_base_reg   <= RESET_DELAY_BASE;
            snapshots_reg    <= RESET_SNAPSHOTS;
            spacing_reg      <= RESET_SPACING;
            period_reg       <= RESET_PERIOD;
            power_shift_reg  <= RESET_POWER_SHIFT;
            curvature_reg    <= '0;
            calibration_reg  <= 1'b0;
            capture_post_reg <= RESET_CAPTURE_POST;
            frame_start_reg  <= '0;
            frame_lines_reg  <= RESET_FRAME_LINES;
            line_blank_reg   <= RESET_LINE_BLANK;
            frame_blank_reg  <= RESET_FRAME_BLANK;
            health_reg       <= '0;
            limits_reg       <= RESET_LIMITS;
            test_control_reg <= '0;
        end else begin
            // An event in the cycle of its clear stays pending.
            irq_status <= (irq_status & ~irq_clear) | irq_events | {3'd0, frame_request_dropped, 4'd0};

            if (bus_write) begin
                case (bus_address)
                    ADDR_SOFT_RESET:          soft_reset_reg   <= bus_write_data[3:0];
                    ADDR_IRQ_ENABLE:          irq_enable       <= bus_write_data[7:0];
                    ADDR_CONTROL:             control          <= bus_write_data[2:0];
                    ADDR_PDM_PHASE: begin
                                              rise_phase_reg   <= bus_write_data[3:0];
                                              fall_phase_reg   <= bus_write_data[11:8];
                    end
                    ADDR_BAND0_FREQ:          band0_freq_reg   <= bus_write_data;
                    ADDR_BAND1_FREQ:          band1_freq_reg   <= bus_write_data;
                    ADDR_GRID_SIZE: begin
                                              cols_reg         <= bus_write_data[6:0];
                                              rows_reg         <= bus_write_data[13:8];
                    end
                    ADDR_GRID_U0:             u0_reg           <= bus_write_data[17:0];
                    ADDR_GRID_DU:             du_reg           <= bus_write_data[17:0];
                    ADDR_GRID_V0:             v0_reg           <= bus_write_data[17:0];
                    ADDR_GRID_DV:             dv_reg           <= bus_write_data[17:0];
                    ADDR_DELAY_BASE:          delay_base_reg   <= bus_write_data;
                    ADDR_SNAPSHOTS:           snapshots_reg    <= bus_write_data;
                    ADDR_SNAPSHOT_SPACING:    spacing_reg      <= bus_write_data;
                    ADDR_MAP_PERIOD:          period_reg       <= bus_write_data;
                    ADDR_POWER_SHIFT:         power_shift_reg  <= bus_write_data;
                    ADDR_FOCUS_CURVATURE:     curvature_reg    <= bus_write_data[17:0];
                    ADDR_CALIBRATION:         calibration_reg  <= bus_write_data[0];
                    ADDR_CAPTURE_POST:        capture_post_reg <= bus_write_data;
                    ADDR_CAPTURE_FRAME_START: frame_start_reg  <= bus_write_data;
                    ADDR_CAPTURE_FRAME_LINES: frame_lines_reg  <= bus_write_data;
                    ADDR_VIDEO_LINE_BLANK:    line_blank_reg   <= bus_write_data;
                    ADDR_VIDEO_FRAME_BLANK:   frame_blank_reg  <= bus_write_data;
                    ADDR_HEALTH_CONTROL:      health_reg       <= bus_write_data[1:0];
                    ADDR_HEALTH_LIMITS:       limits_reg       <= bus_write_data & LIMITS_FIELDS;
                    ADDR_TEST_CONTROL:        test_control_reg <= bus_write_data & TEST_FIELDS;
                    default: ;
                endcase
            end
        end
    end

    // ========================================================================
    // Commands and trigger pin
    // ========================================================================

    logic write_command;
    logic trigger_sync;
    logic trigger_last;
    logic trigger_primed;
    logic trigger_edge;
    logic trigger_command;

    // A capture frame request, test start or test frame request is dropped
    // while STATUS bit 3 is low, and a dropped frame request is refused at
    // once so that every request still ends in IRQ_STATUS bit 3 or 4. No
    // clearing is needed where they wait for
    // their crossings, because the bit falls within 0.1 us of a SOFT_RESET
    // write and the next COMMAND word lands at least 6.4 us later.
    logic memory_ready;

    assign write_command = bus_write && (bus_address == ADDR_COMMAND);
    assign memory_ready  = status_flags[3];

    // The pin is sampled through reset, and edges count only from the second
    // cycle after release, when trigger_last holds a real sample.
    cdc_sync trigger_crossing (
        .clk      (clk_fe),
        .rst      (1'b0),
        .async_in (trigger_pin),
        .sync_out (trigger_sync)
    );

    // Both trigger sources take two stages against one for arm, so a trigger
    // never reaches the capture source ahead of an arm requested with it.
    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            trigger_last        <= 1'b0;
            trigger_primed      <= 1'b0;
            trigger_edge        <= 1'b0;
            trigger_command     <= 1'b0;
            apply_pulse         <= 1'b0;
            arm_pulse           <= 1'b0;
            trigger_pulse       <= 1'b0;
            frame_request_pulse <= 1'b0;
            frame_request_dropped <= 1'b0;
            test_start_pulse    <= 1'b0;
            test_frame_pulse    <= 1'b0;
        end else begin
            trigger_last        <= trigger_sync;
            trigger_primed      <= 1'b1;
            trigger_edge        <= control[2] && trigger_primed && trigger_sync && !trigger_last;
            trigger_command     <= write_command && bus_write_data[2];
            apply_pulse         <= write_command && bus_write_data[0];
            arm_pulse           <= write_command && bus_write_data[1];
            frame_request_pulse <= write_command && bus_write_data[3] && memory_ready;
            frame_request_dropped <= write_command && bus_write_data[3] && !memory_ready;
            test_start_pulse    <= write_command && bus_write_data[4] && memory_ready;
            test_frame_pulse    <= write_command && bus_write_data[5] && memory_ready;
            trigger_pulse       <= trigger_command || trigger_edge;
        end
    end

    // ========================================================================
    // Limited outputs
    // ========================================================================

    // Every field is limited from one cycle of stored values and all fields
    // take the same stages, so the set seen by the scheduler never mixes two
    // cycles. A snapshot count that does not fit the map period is reduced
    // by the scheduler when the set is applied.
    localparam imaging_config_t RESET_CONFIG = {
        FREQ_WIDTH'(RESET_BAND0_FREQ),
        FREQ_WIDTH'(RESET_BAND1_FREQ),
        RESET_COLS,
        RESET_ROWS,
        RESET_U0,
        RESET_DU,
        RESET_V0,
        RESET_DV,
        7'(RESET_DELAY_BASE),
        7'(RESET_SNAPSHOTS),
        8'(RESET_SPACING),
        16'(RESET_PERIOD),
        4'(RESET_POWER_SHIFT),
        15'd0,
        1'b0
    };

    imaging_config_t limited_config;
    imaging_config_t staged_config;

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            limited_config <= RESET_CONFIG;
            staged_config  <= RESET_CONFIG;
            shadow_config  <= RESET_CONFIG;
        end else begin
            limited_config.band0_freq  <= FREQ_WIDTH'(limit(band0_freq_reg, FREQ_MIN, FREQ_MAX));
            limited_config.band1_freq  <= FREQ_WIDTH'(limit(band1_freq_reg, FREQ_MIN, FREQ_MAX));
            limited_config.cols        <= 7'(limit({25'b0, cols_reg}, 32'd1, MAX_COLS));
            limited_config.rows        <= 6'(limit({26'b0, rows_reg}, 32'd1, MAX_ROWS));
            limited_config.u0          <= u0_reg;
            limited_config.du          <= du_reg;
            limited_config.v0          <= v0_reg;
            limited_config.dv          <= dv_reg;
            limited_config.delay_base  <= 7'(limit(delay_base_reg, 32'd0, 32'd127));
            limited_config.snapshots   <= 7'(limit(snapshots_reg, 32'd1, MAX_SNAPSHOTS));
            limited_config.spacing     <= 8'(limit(spacing_reg, 32'd1, 32'd255));
            limited_config.period      <= 16'(limit(period_reg, 32'd16, 32'd4095));
            limited_config.power_shift <= 4'(limit(power_shift_reg, 32'd0, 32'd15));
            limited_config.focus_curvature <= 15'(limit({14'b0, curvature_reg}, 32'd0, CURVATURE_MAX));
            limited_config.calibration     <= calibration_reg;

            staged_config <= limited_config;
            shadow_config <= staged_config;
        end
    end

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            soft_reset          <= '0;
            imaging_enable      <= RESET_CONTROL[0];
            map_frames_enable   <= RESET_CONTROL[1];
            pdm_rise_phase      <= RESET_RISE_PHASE;
            pdm_fall_phase      <= RESET_FALL_PHASE;
            capture_post        <= 18'(RESET_CAPTURE_POST);
            capture_frame_start <= '0;
            capture_frame_lines <= 12'(RESET_FRAME_LINES);
            video_line_blank    <= 8'(RESET_LINE_BLANK);
            video_frame_blank   <= 16'(RESET_FRAME_BLANK);
            irq                 <= 1'b0;
        end else begin
            soft_reset          <= soft_reset_reg;
            imaging_enable      <= control[0];
            map_frames_enable   <= control[1];
            pdm_rise_phase      <= 4'(limit({28'b0, rise_phase_reg}, 32'd1, 32'd8));
            pdm_fall_phase      <= 4'(limit({28'b0, fall_phase_reg}, 32'd9, 32'd15));
            capture_post        <= 18'(limit(capture_post_reg, 32'd1, CAPTURE_POST_MAX));
            capture_frame_start <= frame_start_reg;
            capture_frame_lines <= 12'(limit(frame_lines_reg, 32'd1, FRAME_LINES_MAX));
            video_line_blank    <= 8'(limit(line_blank_reg, 32'd16, LINE_BLANK_MAX));
            video_frame_blank   <= 16'(limit(frame_blank_reg, 32'd16, FRAME_BLANK_MAX));
            irq                 <= |(irq_status & irq_enable);
        end
    end

    // Health and test settings leave straight from their registers, so
    // capture stops in the cycle after the TEST_CONTROL write.
    assign health_enable = health_reg[0];
    assign health_hold   = health_reg[1];
    assign health_limits = limits_reg;
    assign test_mode     = test_control_reg[0];
    assign test_stride   = test_control_reg[10:8] > STRIDE_MAX ? STRIDE_MAX : test_control_reg[10:8];

    // ========================================================================
    // Shadow geometry
    // ========================================================================

    // The RAM is cleared for 128 cycles after reset. No SPI frame can reach
    // its first data word sooner than 56 SCLK periods after release, so the
    // clear never meets a host write.
    logic        clear_active;
    logic [6:0]  clear_index;
    logic [6:0]  geometry_index;
    logic [17:0] geometry_write_data;
    logic        geometry_write;
    logic [17:0] geometry_read_data;

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            clear_active <= 1'b1;
            clear_index  <= '0;
        end else if (clear_active) begin
            clear_index  <= clear_index + 7'd1;
            clear_active <= (clear_index != 7'd127);
        end
    end

    // Held host write

    // A host write reaches the RAM five cycles after it arrives, and not
    // while the copy that follows a take still reads, because a write that
    // arrives after cycle C - 4 of a commit C belongs to the next set like
    // every shadow register. Words of a burst arrive at least 319 cycles
    // apart at 5 MHz and a write stays held for at most 133, so one held
    // word is enough.
    logic        held_valid;
    logic [2:0]  held_wait;
    logic [6:0]  held_index;
    logic [17:0] held_data;
    logic        held_release;
    logic [6:0]  copy_left;
    logic        copy_reading;

    // The take lasts through a front-end reset up to its release, so the
    // reset copy is covered by the same count.
    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            copy_left <= '0;
        end else if (calibration_take) begin
            copy_left <= 7'd127;
        end else if (copy_left != 7'd0) begin
            copy_left <= copy_left - 7'd1;
        end
    end

    assign copy_reading = copy_left != 7'd0 && !calibration_take;

    // A due write gives way to a host read on the shared port. A read comes
    // at least 24 SCLK periods after a write, so it only ever delays a write
    // released after a copy.
    assign held_release = held_valid && held_wait == 3'd0 && !copy_reading && !bus_read;

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            held_valid <= 1'b0;
            held_wait  <= '0;
        end else if (write_geometry) begin
            held_valid <= 1'b1;
            held_wait  <= 3'd4;
        end else begin
            if (held_release) begin
                held_valid <= 1'b0;
            end
            if (held_wait != 3'd0) begin
                held_wait <= held_wait - 3'd1;
            end
        end
    end

    always_ff @(posedge clk_fe) begin
        if (write_geometry) begin
            held_index <= bus_address[6:0];
            held_data  <= bus_write_data[17:0];
        end
    end

    // Geometry RAM

    assign geometry_index      = clear_active ? clear_index : held_release ? held_index : bus_address[6:0];
    assign geometry_write      = clear_active || held_release;
    assign geometry_write_data = clear_active ? 18'b0 : held_data;

    // no_rw_check lets both ports share one EBR. A scheduler read in the
    // cycle of a host write to the same word is answered from the bypass
    // below, so it returns the new value.
    (* ram_style = "block", no_rw_check *)
    logic [17:0] geometry_ram [128];

    always_ff @(posedge clk_fe) begin
        if (geometry_write) begin
            geometry_ram[geometry_index] <= geometry_write_data;
        end
        geometry_read_data <= geometry_ram[geometry_index];
    end

    logic [17:0] scheduler_read_data;
    logic [17:0] bypass_data;
    logic        bypass;

    always_ff @(posedge clk_fe) begin
        scheduler_read_data <= geometry_ram[shadow_geo_addr];
        bypass_data         <= geometry_write_data;
        bypass              <= geometry_write && (geometry_index == shadow_geo_addr);
    end

    assign shadow_geo_data = bypass ? bypass_data : scheduler_read_data;

    // ========================================================================
    // Shadow weights
    // ========================================================================

    // Word i holds wr in bits 35:18 and wi in bits 17:0 of weight i = 2m + b.
    // The clear of the geometry also writes unity into every word, and until
    // it ends every read of the table returns unity, so the table reads as
    // reset from the first cycle after rst_reg.
    logic        weight_pending;
    logic [7:0]  pending_address;
    logic [17:0] pending_data;
    logic        weight_write_high;
    logic        weight_write_low;
    logic [6:0]  weight_write_index;
    logic [35:0] weight_write_data;
    logic [6:0]  weight_read_index;
    logic [35:0] weight_ram_data;
    logic        weight_read_unity;
    logic [35:0] weight_word;
    logic [17:0] stored_part;

    logic        copy_active;
    logic        copy_issue;
    logic [6:0]  copy_index;

    // A host write is held one cycle while its old value is read for the
    // mark. The copy gives way to every host access and to the held write,
    // so the two ports never meet on one word.
    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            weight_pending <= 1'b0;
        end else begin
            weight_pending <= write_weight;
        end
    end

    always_ff @(posedge clk_fe) begin
        pending_address <= bus_address[7:0];
        pending_data    <= bus_write_data[17:0];
    end

    assign weight_write_high  = clear_active || (weight_pending && !pending_address[0]);
    assign weight_write_low   = clear_active || (weight_pending && pending_address[0]);
    assign weight_write_index = clear_active ? clear_index : pending_address[7:1];
    assign weight_write_data  = clear_active ? UNITY_WEIGHT : {pending_data, pending_data};

    assign copy_issue        = copy_active && !weight_access && !weight_pending;
    assign weight_read_index = weight_access ? bus_address[7:1] : copy_index;

    (* ram_style = "block", no_rw_check *)
    logic [35:0] weight_ram [128];

    always_ff @(posedge clk_fe) begin
        if (weight_write_high) begin
            weight_ram[weight_write_index][35:18] <= weight_write_data[35:18];
        end
        if (weight_write_low) begin
            weight_ram[weight_write_index][17:0] <= weight_write_data[17:0];
        end
        weight_ram_data <= weight_ram[weight_read_index];
    end

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            weight_read_unity <= 1'b1;
        end else begin
            weight_read_unity <= clear_active;
        end
    end

    assign weight_word = weight_read_unity ? UNITY_WEIGHT : weight_ram_data;
    assign stored_part = pending_address[0] ? weight_word[17:0] : weight_word[35:18];

    // ========================================================================
    // Calibration mark
    // ========================================================================

    // A CALIBRATION change reaches the mark five cycles after its write, one
    // cycle after its value reaches shadow_config, because the scheduler
    // samples the mark one cycle after it takes the set. The write is then
    // either in the set with its mark or leaves its mark for the next take.
    // A weight change reaches the mark two cycles after its write, together
    // with the word in the table, and the table is read only by a load 254
    // or more cycles after the take, so a weight needs no delay.
    logic       weight_change;
    logic       calibration_change;
    logic [3:0] calibration_change_delay;
    logic       mark_write;

    assign weight_change      = weight_pending && stored_part != pending_data;
    assign calibration_change = bus_write && bus_address == ADDR_CALIBRATION
                                && bus_write_data[0] != calibration_reg;
    assign mark_write         = weight_change || calibration_change_delay[3];

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            calibration_change_delay <= '0;
            calibration_mark         <= 1'b0;
        end else begin
            calibration_change_delay <= {calibration_change_delay[2:0], calibration_change};
            calibration_mark         <= mark_write || (calibration_mark && !calibration_take);
        end
    end

    // ========================================================================
    // Weight copy
    // ========================================================================

    // A load restarts the copy from weight 0. With the calibration off in
    // the set that the scheduler took every weight goes out as unity, so the
    // units always multiply. The live register is never used here, because a
    // write after the take belongs to the next set.
    logic       copy_enable;
    logic       copy_valid;
    logic [6:0] copy_read_index;

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            copy_active <= 1'b0;
            copy_index  <= '0;
            copy_enable <= 1'b0;
            copy_valid  <= 1'b0;
            cal_write   <= 1'b0;
        end else begin
            if (calibration_load) begin
                copy_active <= 1'b1;
                copy_index  <= '0;
                copy_enable <= calibration_enable;
            end else if (copy_issue) begin
                copy_index  <= copy_index + 7'd1;
                copy_active <= copy_index != 7'd127;
            end
            copy_valid <= copy_issue && !calibration_load;
            cal_write  <= copy_valid;
        end
    end

    always_ff @(posedge clk_fe) begin
        copy_read_index <= copy_index;
        cal_mic         <= copy_read_index[6:1];
        cal_band        <= copy_read_index[0];
        cal_real        <= copy_enable ? weight_word[35:18] : UNITY_WEIGHT[35:18];
        cal_imag        <= copy_enable ? weight_word[17:0]  : UNITY_WEIGHT[17:0];
    end

    // ========================================================================
    // Read
    // ========================================================================

    logic [31:0] read_value;
    logic [31:0] read_register;
    logic        read_geometry;
    logic        read_weight;
    logic        read_health;
    logic        health_address;
    logic        read_imaginary;
    logic        read_held;
    logic [17:0] geometry_word;
    logic [17:0] weight_part;

    always_comb begin
        case (bus_address)
            ADDR_ID:                  read_value = ID_VALUE;
            ADDR_VERSION:             read_value = VERSION_VALUE;
            ADDR_STATUS:              read_value = {22'b0, capture_state, 1'b0, status_flags};
            ADDR_SOFT_RESET:          read_value = {28'b0, soft_reset_reg};
            ADDR_IRQ_STATUS:          read_value = {24'b0, irq_status};
            ADDR_IRQ_ENABLE:          read_value = {24'b0, irq_enable};
            ADDR_CONTROL:             read_value = {29'b0, control};
            ADDR_PDM_PHASE:           read_value = {20'b0, fall_phase_reg, 4'b0, rise_phase_reg};
            ADDR_FEATURES:            read_value = FEATURES_VALUE;
            ADDR_BAND0_FREQ:          read_value = band0_freq_reg;
            ADDR_BAND1_FREQ:          read_value = band1_freq_reg;
            ADDR_GRID_SIZE:           read_value = {18'b0, rows_reg, 1'b0, cols_reg};
            ADDR_GRID_U0:             read_value = 32'($signed(u0_reg));
            ADDR_GRID_DU:             read_value = 32'($signed(du_reg));
            ADDR_GRID_V0:             read_value = 32'($signed(v0_reg));
            ADDR_GRID_DV:             read_value = 32'($signed(dv_reg));
            ADDR_DELAY_BASE:          read_value = delay_base_reg;
            ADDR_SNAPSHOTS:           read_value = snapshots_reg;
            ADDR_SNAPSHOT_SPACING:    read_value = spacing_reg;
            ADDR_MAP_PERIOD:          read_value = period_reg;
            ADDR_POWER_SHIFT:         read_value = power_shift_reg;
            ADDR_FOCUS_CURVATURE:     read_value = {14'b0, curvature_reg};
            ADDR_CALIBRATION:         read_value = {31'b0, calibration_reg};
            ADDR_CAPTURE_POST:        read_value = capture_post_reg;
            ADDR_CAPTURE_FRAME_START: read_value = frame_start_reg;
            ADDR_CAPTURE_FRAME_LINES: read_value = frame_lines_reg;
            ADDR_VIDEO_LINE_BLANK:    read_value = line_blank_reg;
            ADDR_VIDEO_FRAME_BLANK:   read_value = frame_blank_reg;
            ADDR_HEALTH_CONTROL:      read_value = {30'b0, health_reg};
            ADDR_HEALTH_LIMITS:       read_value = limits_reg;
            ADDR_TEST_CONTROL:        read_value = test_control_reg;
            ADDR_MAP_COUNT:           read_value = map_count;
            ADDR_MAP_DROPPED:         read_value = map_dropped;
            ADDR_FE_SATURATION:       read_value = fe_saturation;
            ADDR_BF_SATURATION:       read_value = bf_saturation;
            ADDR_CAPTURE_VALID:       read_value = capture_valid;
            ADDR_CAPTURE_TRIGGER:     read_value = capture_trigger;
            ADDR_CAPTURE_ARM_INDEX:   read_value = capture_arm_index;
            ADDR_CAPTURE_DROPS:       read_value = capture_drops;
            ADDR_SAMPLE_COUNT:        read_value = sample_count;
            ADDR_ACTIVE_MAP:          read_value = active_map;
            ADDR_TEST_STATUS:         read_value = {20'b0, test_results[10], test_map_status, test_results[9:0]};
            ADDR_TEST_FAIL_ADDRESS:   read_value = {test_results[37], 1'b0, test_results[36:35], 4'b0,
                                                    test_results[34:11]};
            ADDR_TEST_FAIL_DATA:      read_value = {test_results[69:54], test_results[53:38]};
            ADDR_TEST_DATA_LINES:     read_value = {16'b0, test_results[85:70]};
            ADDR_TEST_ADDRESS_LINES:  read_value = {8'b0, test_results[106:86], 3'b0};
            ADDR_TEST_ERRORS:         read_value = test_results[138:107];
            default:                  read_value = 32'b0;
        endcase
    end

    // The health monitor answers 0x004A to 0x0051 and 0x0400 to 0x05FF
    // itself, one cycle after the read.
    assign health_address = (bus_address >= 16'h004A && bus_address <= 16'h0051)
                            || bus_address[15:9] == 7'b0000_010;

    always_ff @(posedge clk_fe or posedge rst_reg) begin
        if (rst_reg) begin
            read_register  <= '0;
            read_geometry  <= 1'b0;
            read_weight    <= 1'b0;
            read_health    <= 1'b0;
            read_imaginary <= 1'b0;
            read_held      <= 1'b0;
        end else if (bus_read) begin
            read_register  <= read_value;
            read_geometry  <= (bus_address[15:7] == 9'b0000_0001_0);
            read_weight    <= (bus_address[15:8] == 8'h02);
            read_health    <= health_address;
            read_imaginary <= bus_address[0];
            read_held      <= held_valid && bus_address[6:0] == held_index;
        end
    end

    // A word still held reads as written
    assign geometry_word = read_held ? held_data : geometry_read_data;
    assign weight_part   = read_imaginary ? weight_word[17:0] : weight_word[35:18];
    assign bus_read_data = read_geometry ? {{14{geometry_word[17]}}, geometry_word} :
                           read_weight   ? {{14{weight_part[17]}}, weight_part} :
                           read_health   ? health_read_data
                                         : read_register;

endmodule
