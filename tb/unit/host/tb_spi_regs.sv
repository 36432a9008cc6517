// ============================================================================
// tb_spi_regs.sv   SPI slave and register file testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_spi_regs;

    import acam_pkg::*;

    // ========================================================================
    // Timing of the master and the pads
    // ========================================================================

    // Pad and board figures are the assumed ones of the interface timing
    // budget. Half periods and each pin's pad delay can be overridden to run
    // at the limits and with skew between the pins.
    realtime clock_period   = 20.0;
    realtime clock_offset   = 3.7;
    realtime sclk_high      = 100.0;
    realtime sclk_low       = 100.0;
    realtime cs_lead        = 100.0;
    realtime cs_lag         = 100.0;
    realtime cs_idle        = 200.0;
    realtime master_setup   = 10.0;
    realtime master_hold    = 2.0;
    realtime pad_sclk       = 2.5;
    realtime pad_cs         = 2.5;
    realtime pad_mosi       = 2.5;
    realtime pad_miso       = 12.0;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic clk_fe = 1'b0;
    logic rst_reg = 1'b1;

    logic master_sclk = 1'b0;
    logic master_cs_n = 1'b1;
    logic master_mosi = 1'b0;
    logic pin_sclk = 1'b0;
    logic pin_cs_n = 1'b1;
    logic pin_mosi = 1'b0;
    logic pin_miso;
    logic pin_miso_oe;
    logic master_miso = 1'bz;

    // Pad and board paths, every edge kept
    always @(master_sclk) pin_sclk <= #(pad_sclk) master_sclk;
    always @(master_cs_n) pin_cs_n <= #(pad_cs) master_cs_n;
    always @(master_mosi) pin_mosi <= #(pad_mosi) master_mosi;
    always @(pin_miso or pin_miso_oe) master_miso <= #(pad_miso) (pin_miso_oe ? pin_miso : 1'bz);

    logic        bus_write;
    logic        bus_read;
    logic [15:0] bus_address;
    logic [31:0] bus_write_data;
    logic [31:0] bus_read_data;

    imaging_config_t shadow_config;
    logic [6:0]      shadow_geo_addr = '0;
    logic [17:0]     shadow_geo_data;

    logic        calibration_mark;
    logic        calibration_take = 1'b0;
    logic        calibration_load = 1'b0;
    logic        calibration_enable = 1'b0;
    logic        cal_write;
    logic [5:0]  cal_mic;
    logic        cal_band;
    logic [17:0] cal_real;
    logic [17:0] cal_imag;

    logic        trigger_pin = 1'b0;
    logic        apply_pulse;
    logic        arm_pulse;
    logic        trigger_pulse;
    logic        frame_request_pulse;
    logic [3:0]  soft_reset;
    logic        imaging_enable;
    logic        map_frames_enable;
    logic [3:0]  pdm_rise_phase;
    logic [3:0]  pdm_fall_phase;
    logic [17:0] capture_post;
    logic [31:0] capture_frame_start;
    logic [11:0] capture_frame_lines;
    logic [7:0]  video_line_blank;
    logic [15:0] video_frame_blank;
    logic [6:0]  status_flags  = 7'b0101011;
    logic [1:0]  capture_state = 2'd2;
    logic [5:0]  irq_events    = '0;
    logic        irq;

    spi_slave spi (
        .clk_fe         (clk_fe),
        .rst_reg        (rst_reg),
        .spi_sclk       (pin_sclk),
        .spi_cs_n       (pin_cs_n),
        .spi_mosi       (pin_mosi),
        .spi_miso       (pin_miso),
        .spi_miso_oe    (pin_miso_oe),
        .bus_write      (bus_write),
        .bus_read       (bus_read),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (bus_read_data)
    );

    reg_file regs (
        .clk_fe              (clk_fe),
        .rst_reg             (rst_reg),
        .bus_write           (bus_write),
        .bus_read            (bus_read),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_read_data       (bus_read_data),
        .shadow_config       (shadow_config),
        .shadow_geo_addr     (shadow_geo_addr),
        .shadow_geo_data     (shadow_geo_data),
        .calibration_mark    (calibration_mark),
        .calibration_take    (calibration_take),
        .calibration_load    (calibration_load),
        .calibration_enable  (calibration_enable),
        .cal_write           (cal_write),
        .cal_mic             (cal_mic),
        .cal_band            (cal_band),
        .cal_real            (cal_real),
        .cal_imag            (cal_imag),
        .trigger_pin         (trigger_pin),
        .apply_pulse         (apply_pulse),
        .arm_pulse           (arm_pulse),
        .trigger_pulse       (trigger_pulse),
        .frame_request_pulse (frame_request_pulse),
        .soft_reset          (soft_reset),
        .imaging_enable      (imaging_enable),
        .map_frames_enable   (map_frames_enable),
        .pdm_rise_phase      (pdm_rise_phase),
        .pdm_fall_phase      (pdm_fall_phase),
        .capture_post        (capture_post),
        .capture_frame_start (capture_frame_start),
        .capture_frame_lines (capture_frame_lines),
        .video_line_blank    (video_line_blank),
        .video_frame_blank   (video_frame_blank),
        .status_flags        (status_flags),
        .capture_state       (capture_state),
        .irq_events          (irq_events),
        .map_count           (32'h1000_0040),
        .map_dropped         (32'h1000_0041),
        .fe_saturation       (32'h1000_0042),
        .bf_saturation       (32'h1000_0043),
        .capture_valid       (32'h1000_0044),
        .capture_trigger     (32'h1000_0045),
        .capture_arm_index   (32'h1000_0046),
        .capture_drops       (32'h1000_0047),
        .sample_count        (32'h1000_0048),
        .active_map          (32'h1000_0049),
        .irq                 (irq)
    );

    initial begin
        #(clock_offset);
        forever #(clock_period / 2.0) clk_fe = !clk_fe;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int errors = 0;

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want) begin
            errors++;
            $display("FAIL %s: got 0x%08h, expected 0x%08h at %0t", what, got, want, $realtime);
        end
    endtask

    // MISO as seen at the master must be stable through its setup and hold
    // window around every SCLK rising edge of the data phase of a read.
    realtime miso_changed = 0.0;
    realtime sclk_rose    = -1.0e9;
    int      miso_window_errors = 0;
    logic    read_data_phase = 1'b0;

    always @(master_miso) begin
        miso_changed = $realtime;
        if (read_data_phase && $realtime - sclk_rose < master_hold) begin
            miso_window_errors++;
        end
    end

    always @(posedge master_sclk) begin
        sclk_rose = $realtime;
        if (read_data_phase && $realtime - miso_changed < master_setup) begin
            miso_window_errors++;
        end
    end

    // The geometry clear after reset must never meet a host write.
    int clear_conflicts = 0;

    always @(posedge clk_fe) begin
        if (regs.clear_active && regs.write_geometry) begin
            clear_conflicts++;
        end
    end

    // Command pulses seen in clk_fe
    int apply_count    = 0;
    int arm_count      = 0;
    int trigger_count  = 0;
    int request_count  = 0;
    int arm_cycle      = 0;
    int trigger_cycle  = 0;
    int cycle          = 0;

    always @(posedge clk_fe) begin
        cycle++;
        if (apply_pulse)         apply_count++;
        if (frame_request_pulse) request_count++;
        if (arm_pulse) begin
            arm_count++;
            arm_cycle = cycle;
        end
        if (trigger_pulse) begin
            trigger_count++;
            trigger_cycle = cycle;
        end
    end

    // ========================================================================
    // SPI master
    // ========================================================================

    logic miso_sample;
    logic first_bit;

    // The first bit of a frame waits cs_lead after CS_N instead of sclk_low.
    task automatic spi_bit(input logic mosi_bit);
        master_mosi = mosi_bit;
        if (first_bit) begin
            #(cs_lead);
        end else begin
            #(sclk_low);
        end
        first_bit   = 1'b0;
        master_sclk = 1'b1;
        miso_sample = master_miso;
        #(sclk_high);
        master_sclk = 1'b0;
    endtask

    task automatic spi_select();
        master_cs_n = 1'b0;
        first_bit   = 1'b1;
    endtask

    task automatic spi_deselect();
        #(cs_lag);
        master_cs_n     = 1'b1;
        read_data_phase = 1'b0;
        #(cs_idle);
    endtask

    task automatic spi_header(input logic [7:0] command, input logic [15:0] address);
        for (int i = 7; i >= 0; i--)  spi_bit(command[i]);
        for (int i = 15; i >= 0; i--) spi_bit(address[i]);
        read_data_phase = (command == 8'h03);
    endtask

    task automatic spi_word(input logic [31:0] out_word, output logic [31:0] in_word);
        logic [31:0] collected;
        collected = '0;
        for (int i = 31; i >= 0; i--) begin
            spi_bit(out_word[i]);
            collected = {collected[30:0], miso_sample};
        end
        in_word = collected;
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] unused_word;
        spi_select();
        spi_header(8'h02, address);
        spi_word(value, unused_word);
        spi_deselect();
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
        spi_select();
        spi_header(8'h03, address);
        spi_word(32'h0, value);
        spi_deselect();
    endtask

    task automatic expect_read(input string name, input logic [15:0] address, input logic [31:0] want);
        logic [31:0] value;
        reg_read(address, value);
        check(name, value, want);
    endtask

    // Outputs and pulses follow a write by up to three clk_fe cycles.
    task automatic settle();
        repeat (4) @(posedge clk_fe);
        #1;
    endtask

    // ========================================================================
    // Reset values
    // ========================================================================

    task automatic test_reset_values();
        expect_read("ID",                  16'h0000, 32'h4143414D);
        expect_read("VERSION",             16'h0001, 32'h00020200);
        expect_read("STATUS",              16'h0002, 32'h0000022B);
        expect_read("SOFT_RESET",          16'h0003, 32'd0);
        expect_read("IRQ_STATUS",          16'h0004, 32'd0);
        expect_read("IRQ_ENABLE",          16'h0005, 32'd0);
        expect_read("CONTROL",             16'h0006, 32'h3);
        expect_read("COMMAND",             16'h0007, 32'd0);
        expect_read("PDM_PHASE",           16'h0008, 32'h0E06);
        expect_read("BAND0_FREQ",          16'h0010, 32'd50332);
        expect_read("BAND1_FREQ",          16'h0011, 32'd80531);
        expect_read("GRID_SIZE",           16'h0012, 32'h3C50);
        expect_read("GRID_U0",             16'h0013, -32'sd32390);
        expect_read("GRID_DU",             16'h0014, 32'd820);
        expect_read("GRID_V0",             16'h0015, 32'd24190);
        expect_read("GRID_DV",             16'h0016, -32'sd820);
        expect_read("DELAY_BASE",          16'h0017, 32'd8);
        expect_read("SNAPSHOTS",           16'h0018, 32'd64);
        expect_read("SNAPSHOT_SPACING",    16'h0019, 32'd10);
        expect_read("MAP_PERIOD",          16'h001A, 32'd651);
        expect_read("POWER_SHIFT",         16'h001B, 32'd6);
        expect_read("FOCUS_CURVATURE",     16'h001C, 32'd0);
        expect_read("CALIBRATION",         16'h001D, 32'd0);
        expect_read("CAL_WEIGHT wr 0",     16'h0200, 32'd32768);
        expect_read("CAL_WEIGHT wi 0",     16'h0201, 32'd0);
        expect_read("CAL_WEIGHT wr 127",   16'h02FE, 32'd32768);
        expect_read("CAL_WEIGHT wi 127",   16'h02FF, 32'd0);
        expect_read("CAPTURE_POST",        16'h0020, 32'd65104);
        expect_read("CAPTURE_FRAME_START", 16'h0021, 32'd0);
        expect_read("CAPTURE_FRAME_LINES", 16'h0022, 32'd1);
        expect_read("VIDEO_LINE_BLANK",    16'h0023, 32'd32);
        expect_read("VIDEO_FRAME_BLANK",   16'h0024, 32'd256);
        for (int i = 0; i < 10; i++) begin
            expect_read("counter", 16'h0040 + 16'(i), 32'h1000_0040 + 32'(i));
        end
        expect_read("FEATURES", 16'h0009, 32'd3);
        expect_read("unmapped", 16'h000A, 32'd0);
        expect_read("unmapped", 16'h0180, 32'd0);
        expect_read("GEOMETRY 0",   16'h0100, 32'd0);
        expect_read("GEOMETRY 127", 16'h017F, 32'd0);

        check("shadow band0", 32'(shadow_config.band0_freq), 32'd50332);
        check("shadow cols",  32'(shadow_config.cols), 32'd80);
        check("shadow rows",  32'(shadow_config.rows), 32'd60);
        check("shadow u0",    {14'b0, shadow_config.u0}, 32'(-18'sd32390) & 32'h3FFFF);
        check("shadow period", 32'(shadow_config.period), 32'd651);
        check("shadow curvature", 32'(shadow_config.focus_curvature), 32'd0);
        check("shadow calibration", 32'(shadow_config.calibration), 32'd0);
        check_mark("calibration mark", 32'd0);
        check("rise phase",   32'(pdm_rise_phase), 32'd6);
        check("fall phase",   32'(pdm_fall_phase), 32'd14);
        check("line blank",   32'(video_line_blank), 32'd32);
        check("frame blank",  32'(video_frame_blank), 32'd256);
        check("control out",  {30'b0, map_frames_enable, imaging_enable}, 32'h3);
        check("IRQ pin",      32'(irq), 32'd0);
    endtask

    // ========================================================================
    // Writes, limits and read-back
    // ========================================================================

    task automatic test_write_and_limits();
        reg_write(16'h0010, 32'd100);
        reg_write(16'h0011, 32'hFFFF_FFFF);
        reg_write(16'h0012, 32'hFFFF_0000);
        reg_write(16'h0013, 32'h0002_0000);
        reg_write(16'h0014, 32'hFFFF_FFFF);
        reg_write(16'h0017, 32'd500);
        reg_write(16'h0018, 32'd0);
        reg_write(16'h0019, 32'd0);
        reg_write(16'h001A, 32'd3);
        reg_write(16'h001B, 32'd99);
        reg_write(16'h0008, 32'h0000_0000);
        reg_write(16'h0020, 32'd0);
        reg_write(16'h0022, 32'd5000);
        reg_write(16'h0023, 32'd1);
        reg_write(16'h0024, 32'd100000);

        // Read back as written, fields masked
        expect_read("BAND0_FREQ raw",  16'h0010, 32'd100);
        expect_read("BAND1_FREQ raw",  16'h0011, 32'hFFFF_FFFF);
        expect_read("GRID_SIZE raw",   16'h0012, 32'h0000_0000);
        expect_read("GRID_U0 raw",     16'h0013, 32'hFFFE_0000);
        expect_read("GRID_DU raw",     16'h0014, 32'hFFFF_FFFF);
        expect_read("DELAY_BASE raw",  16'h0017, 32'd500);
        expect_read("PDM_PHASE raw",   16'h0008, 32'h0000_0000);
        expect_read("FRAME_LINES raw", 16'h0022, 32'd5000);

        // Limited outputs
        settle();
        check("band0 low",     32'(shadow_config.band0_freq), 32'd40265);
        check("band1 high",    32'(shadow_config.band1_freq), 32'd100663);
        check("cols low",      32'(shadow_config.cols), 32'd1);
        check("rows low",      32'(shadow_config.rows), 32'd1);
        check("u0 most negative", {14'b0, shadow_config.u0}, 32'h2_0000);
        check("delay high",    32'(shadow_config.delay_base), 32'd127);
        check("snapshots low", 32'(shadow_config.snapshots), 32'd1);
        check("spacing low",   32'(shadow_config.spacing), 32'd1);
        check("period low",    32'(shadow_config.period), 32'd16);
        check("shift high",    32'(shadow_config.power_shift), 32'd15);
        check("rise low",      32'(pdm_rise_phase), 32'd1);
        check("fall low",      32'(pdm_fall_phase), 32'd9);
        check("post low",      32'(capture_post), 32'd1);
        check("lines high",    32'(capture_frame_lines), 32'd3400);
        check("line blank low",   32'(video_line_blank), 32'd16);
        check("frame blank high", 32'(video_frame_blank), 32'd4095);

        reg_write(16'h0012, 32'h0000_7F7F);
        reg_write(16'h0018, 32'd1000);
        reg_write(16'h0019, 32'd255);
        reg_write(16'h001A, 32'd100);
        reg_write(16'h0008, 32'h0000_3FFF);
        reg_write(16'h0020, 32'd1_000_000);
        reg_write(16'h0022, 32'd0);
        reg_write(16'h0023, 32'd300);
        reg_write(16'h0024, 32'd0);
        settle();
        check("cols high",      32'(shadow_config.cols), 32'd80);
        check("rows high",      32'(shadow_config.rows), 32'd60);
        check("snapshots high", 32'(shadow_config.snapshots), 32'd64);
        check("spacing high",   32'(shadow_config.spacing), 32'd255);
        check("period kept",    32'(shadow_config.period), 32'd100);
        check("rise high",      32'(pdm_rise_phase), 32'd8);
        check("fall in range",  32'(pdm_fall_phase), 32'd15);
        expect_read("PDM_PHASE fields", 16'h0008, 32'h0000_0F0F);
        check("post high",      32'(capture_post), 32'd258047);
        check("lines low",      32'(capture_frame_lines), 32'd1);
        check("line blank high",  32'(video_line_blank), 32'd64);
        check("frame blank low",  32'(video_frame_blank), 32'd16);

        // Period limited to its range and never raised for the snapshots
        reg_write(16'h0018, 32'd64);
        reg_write(16'h0019, 32'd10);
        reg_write(16'h001A, 32'd631);
        settle();
        check("period one short", 32'(shadow_config.period), 32'd631);
        reg_write(16'h001A, 32'd70000);
        settle();
        check("period high", 32'(shadow_config.period), 32'd4095);

        // Read-only and write-only
        reg_write(16'h0000, 32'h1234_5678);
        reg_write(16'h0040, 32'h1234_5678);
        expect_read("ID after write",        16'h0000, 32'h4143414D);
        expect_read("MAP_COUNT after write", 16'h0040, 32'h1000_0040);
    endtask

    // ========================================================================
    // Geometry burst
    // ========================================================================

    function automatic logic [31:0] geometry_value(input int index);
        logic [17:0] value;
        value = 18'(index * 2731 + 12345) ^ (index[0] ? 18'h2_0000 : 18'h0);
        return 32'($signed(value));
    endfunction

    task automatic test_geometry_burst();
        logic [31:0] unused_word;
        logic [31:0] word;

        spi_select();
        spi_header(8'h02, 16'h0100);
        for (int i = 0; i < 128; i++) spi_word(geometry_value(i), unused_word);
        spi_deselect();

        spi_select();
        spi_header(8'h03, 16'h0100);
        for (int i = 0; i < 128; i++) begin
            spi_word(32'h0, word);
            check($sformatf("geometry read %0d", i), word, geometry_value(i));
        end
        spi_deselect();

        for (int i = 0; i < 128; i++) begin
            @(negedge clk_fe) shadow_geo_addr = 7'(i);
            @(negedge clk_fe);
            check($sformatf("geometry port %0d", i), {14'b0, shadow_geo_data}, geometry_value(i) & 32'h3FFFF);
        end

        // Scheduler read in the cycle in which a host write reaches the
        // block, five cycles after it arrives
        fork
            reg_write(16'h0105, 32'h0001_2345);
            begin
                @(posedge bus_write);
                #1 shadow_geo_addr = 7'd5;
                repeat (5) @(posedge clk_fe);
                #1 check("geometry held", {14'b0, shadow_geo_data}, geometry_value(5) & 32'h3FFFF);
                @(posedge clk_fe);
                #1 check("geometry bypass", {14'b0, shadow_geo_data}, 32'h0001_2345);
            end
        join

        // Burst across register addresses with auto-increment
        spi_select();
        spi_header(8'h02, 16'h0013);
        spi_word(32'd111, unused_word);
        spi_word(32'd222, unused_word);
        spi_word(32'd333, unused_word);
        spi_deselect();
        spi_select();
        spi_header(8'h03, 16'h0012);
        spi_word(32'h0, word);  check("burst GRID_SIZE", word, 32'h0000_3F7F);
        spi_word(32'h0, word);  check("burst GRID_U0", word, 32'd111);
        spi_word(32'h0, word);  check("burst GRID_DU", word, 32'd222);
        spi_word(32'h0, word);  check("burst GRID_V0", word, 32'd333);
        spi_deselect();

        // An incomplete last word is dropped
        spi_select();
        spi_header(8'h02, 16'h0017);
        spi_word(32'd77, unused_word);
        for (int i = 31; i >= 8; i--) spi_bit(1'b1);
        spi_deselect();
        expect_read("partial word dropped", 16'h0018, 32'd64);
        expect_read("full word kept",       16'h0017, 32'd77);

        // Unknown command does nothing
        spi_select();
        spi_header(8'h0A, 16'h0017);
        spi_word(32'd5, unused_word);
        spi_deselect();
        expect_read("unknown command", 16'h0017, 32'd77);
    endtask

    // ========================================================================
    // Interrupts and commands
    // ========================================================================

    task automatic test_irq_and_commands();
        reg_write(16'h0005, 32'h0000_0022);
        @(negedge clk_fe) irq_events = 6'b000011;
        @(negedge clk_fe) irq_events = 6'b000000;
        @(negedge clk_fe) irq_events = 6'b100000;
        @(negedge clk_fe) irq_events = 6'b000000;
        repeat (3) @(negedge clk_fe);
        check("IRQ set", 32'(irq), 32'd1);
        expect_read("IRQ_STATUS pending", 16'h0004, 32'h23);

        reg_write(16'h0004, 32'h0000_0002);
        expect_read("IRQ_STATUS after clear", 16'h0004, 32'h21);
        check("IRQ still set", 32'(irq), 32'd1);
        reg_write(16'h0004, 32'h0000_0020);
        settle();
        check("IRQ cleared", 32'(irq), 32'd0);

        reg_write(16'h0004, 32'h0000_0001);
        expect_read("IRQ_STATUS bit 0 cleared", 16'h0004, 32'h00);

        // Event in the cycle of its clear stays pending
        fork
            reg_write(16'h0004, 32'h0000_0010);
            begin
                @(posedge bus_write);
                irq_events = 6'b010000;
                @(posedge clk_fe) #1 irq_events = 6'b000000;
            end
        join
        expect_read("event meets clear", 16'h0004, 32'h10);
        reg_write(16'h0004, 32'h0000_003F);

        // Commands
        apply_count = 0; arm_count = 0; trigger_count = 0; request_count = 0;
        reg_write(16'h0007, 32'h0000_0001);
        reg_write(16'h0007, 32'h0000_0008);
        reg_write(16'h0007, 32'h0000_0006);
        settle();
        check("apply pulses",   32'(apply_count), 32'd1);
        check("request pulses", 32'(request_count), 32'd1);
        check("arm pulses",     32'(arm_count), 32'd1);
        check("trigger pulses", 32'(trigger_count), 32'd1);
        check("trigger one cycle after arm", 32'(trigger_cycle - arm_cycle), 32'd1);

        // Trigger pin, disabled then enabled
        trigger_count = 0;
        reg_write(16'h0006, 32'h0000_0003);
        settle();
        #100 trigger_pin = 1'b1;
        #100 trigger_pin = 1'b0;
        #100;
        check("pin ignored when disabled", 32'(trigger_count), 32'd0);
        reg_write(16'h0006, 32'h0000_0007);
        settle();
        #100 trigger_pin = 1'b1;
        #100 trigger_pin = 1'b0;
        #100 trigger_pin = 1'b1;
        #40  trigger_pin = 1'b0;
        #100;
        check("pin edges", 32'(trigger_count), 32'd2);

        reg_write(16'h0003, 32'h0000_000F);
        settle();
        check("soft reset bits", 32'(soft_reset), 32'hF);
        expect_read("SOFT_RESET", 16'h0003, 32'hF);
        reg_write(16'h0003, 32'h0000_0000);
        settle();
        check("soft reset released", 32'(soft_reset), 32'h0);
    endtask

    // ========================================================================
    // Calibration registers, mark and weight copy
    // ========================================================================

    function automatic logic [17:0] weight_value(input int index, input int seed);
        return 18'(index * 40503 + seed * 7919 + 777);
    endfunction

    // Words seen on the copy bus since the last load
    int          copy_cycle = 0;
    int          copy_words = 0;
    int          copy_first = 0;
    int          copy_last  = 0;
    int          copy_order_errors = 0;
    logic [17:0] copy_real [128];
    logic [17:0] copy_imag [128];

    always @(posedge clk_fe) begin
        copy_cycle++;
        if (cal_write) begin
            if ({cal_mic, cal_band} != 7'(copy_words)) begin
                copy_order_errors++;
            end
            if (copy_words == 0) begin
                copy_first = copy_cycle;
            end
            copy_last = copy_cycle;
            copy_real[{cal_mic, cal_band}] = cal_real;
            copy_imag[{cal_mic, cal_band}] = cal_imag;
            copy_words++;
        end
    end

    // The mark follows a CALIBRATION write by five clk_fe cycles
    task automatic check_mark(input string name, input logic [31:0] want);
        settle();
        repeat (2) @(posedge clk_fe);
        #1;
        check(name, 32'(calibration_mark), want);
    endtask

    task automatic pulse_take();
        @(negedge clk_fe) calibration_take = 1'b1;
        @(negedge clk_fe) calibration_take = 1'b0;
    endtask

    task automatic pulse_load();
        copy_words = 0;
        @(negedge clk_fe) calibration_load = 1'b1;
        @(negedge clk_fe) calibration_load = 1'b0;
    endtask

    task automatic check_copy(input string name, input int seed, input logic unity);
        repeat (160) @(posedge clk_fe);
        #1;
        check({name, " words"}, 32'(copy_words), 32'd128);
        for (int i = 0; i < 128; i++) begin
            check($sformatf("%s wr %0d", name, i), {14'b0, copy_real[i]},
                  unity ? 32'd32768 : {14'b0, weight_value(2 * i, seed)});
            check($sformatf("%s wi %0d", name, i), {14'b0, copy_imag[i]},
                  unity ? 32'd0 : {14'b0, weight_value(2 * i + 1, seed)});
        end
    endtask

    task automatic write_weights(input int seed);
        logic [31:0] unused_word;
        spi_select();
        spi_header(8'h02, 16'h0200);
        for (int i = 0; i < 256; i++) spi_word({14'h2A5A, weight_value(i, seed)}, unused_word);
        spi_deselect();
    endtask

    task automatic test_calibration();
        logic [31:0] word;

        // FOCUS_CURVATURE keeps 18 bits and is limited on its way out
        reg_write(16'h001C, 32'hFFFF_FFFF);
        expect_read("FOCUS_CURVATURE raw", 16'h001C, 32'h0003_FFFF);
        settle();
        check("curvature high", 32'(shadow_config.focus_curvature), 32'd31567);
        reg_write(16'h001C, 32'd31568);
        settle();
        check("curvature one over", 32'(shadow_config.focus_curvature), 32'd31567);
        reg_write(16'h001C, 32'd12345);
        expect_read("FOCUS_CURVATURE", 16'h001C, 32'd12345);
        settle();
        check("curvature kept", 32'(shadow_config.focus_curvature), 32'd12345);
        check_mark("curvature does not mark", 32'd0);

        // CALIBRATION keeps bit 0 and marks only when that bit changes
        reg_write(16'h001D, 32'hFFFF_FFFE);
        expect_read("CALIBRATION field", 16'h001D, 32'd0);
        check_mark("unchanged CALIBRATION does not mark", 32'd0);
        reg_write(16'h001D, 32'd3);
        expect_read("CALIBRATION on", 16'h001D, 32'd1);
        settle();
        check("shadow calibration", 32'(shadow_config.calibration), 32'd1);
        check_mark("CALIBRATION change marks", 32'd1);
        pulse_take();
        check_mark("take clears the mark", 32'd0);
        reg_write(16'h001D, 32'd1);
        check_mark("same CALIBRATION does not mark", 32'd0);

        // Table burst, read back sign-extended
        write_weights(1);
        check_mark("table write marks", 32'd1);
        spi_select();
        spi_header(8'h03, 16'h0200);
        for (int i = 0; i < 256; i++) begin
            spi_word(32'h0, word);
            check($sformatf("weight read %0d", i), word, 32'($signed(weight_value(i, 1))));
        end
        spi_deselect();
        pulse_take();
        check_mark("take after the burst", 32'd0);

        // Same value, change, then the old value again
        reg_write(16'h0207, {14'h0, weight_value(7, 1)});
        check_mark("same weight does not mark", 32'd0);
        reg_write(16'h0207, 32'd5);
        check_mark("changed weight marks", 32'd1);
        pulse_take();
        reg_write(16'h0207, {14'h0, weight_value(7, 1)});
        check_mark("restored weight marks", 32'd1);
        pulse_take();

        // A mark that arrives in the cycle of the take is kept
        fork
            reg_write(16'h0206, 32'd6);
            begin
                @(posedge regs.mark_write);
                calibration_take = 1'b1;
                @(posedge clk_fe);
                #1 calibration_take = 1'b0;
            end
        join
        check_mark("write against take", 32'd1);
        fork
            reg_write(16'h001D, 32'd0);
            begin
                @(posedge regs.mark_write);
                calibration_take = 1'b1;
                @(posedge clk_fe);
                #1 calibration_take = 1'b0;
            end
        join
        check_mark("CALIBRATION write against take", 32'd1);
        pulse_take();
        check_mark("take alone", 32'd0);

        // Copy of the table, in word order, with calibration on
        reg_write(16'h001D, 32'd1);
        reg_write(16'h0206, {14'h0, weight_value(6, 1)});
        calibration_enable = 1'b1;
        pulse_load();
        check_copy("copy on", 1, 1'b0);
        check("copy on order", 32'(copy_order_errors), 32'd0);
        check("copy on span", 32'(copy_last - copy_first), 32'd127);

        // A host read during the copy holds it for one cycle
        fork
            reg_read(16'h0233, word);
            begin
                wait (spi.header_count == 5'd22);
                pulse_load();
            end
        join
        check("read during copy", word, 32'($signed(weight_value(51, 1))));
        check_copy("copy with read", 1, 1'b0);
        check("copy with read span", 32'(copy_last - copy_first), 32'd128);

        // A load in the cycle of a host write holds the copy while the
        // write is held, so word 0 leaves with the written part
        fork
            reg_write(16'h0200, 32'h0000_0123);
            begin
                @(posedge bus_write);
                copy_words = 0;
                #1 calibration_load = 1'b1;
                @(posedge clk_fe);
                #1 calibration_load = 1'b0;
            end
        join
        repeat (160) @(posedge clk_fe);
        check("copy against a held write", {14'b0, copy_real[0]}, 32'h0000_0123);
        check("copy against a held write words", 32'(copy_words), 32'd128);
        reg_write(16'h0200, {14'h0, weight_value(0, 1)});

        // The copy follows the set taken, not the register, so calibration
        // off in the set sends unity with the register on, and on in the
        // set sends the table with the register off
        calibration_enable = 1'b0;
        pulse_load();
        check_copy("copy off in the set", 1, 1'b1);
        reg_write(16'h001D, 32'd0);
        calibration_enable = 1'b1;
        pulse_load();
        check_copy("copy on in the set", 1, 1'b0);

        // Calibration off sends unity and keeps the tables
        calibration_enable = 1'b0;
        pulse_load();
        check_copy("copy off", 1, 1'b1);
        expect_read("table kept", 16'h0233, 32'($signed(weight_value(51, 1))));
        pulse_take();
        check("copy order", 32'(copy_order_errors), 32'd0);
    endtask

    // ========================================================================
    // Access at reset release
    // ========================================================================

    // The bus word of a weight in the first cycle after reset
    task automatic reg_file_unity_at_release();
        check("weight high at release", {14'b0, regs.weight_word[35:18]}, 32'd32768);
        check("weight low at release", {14'b0, regs.weight_word[17:0]}, 32'd0);
    endtask

    task automatic test_reset_edges();
        logic [31:0] word;

        // A frame begun during reset is ignored up to CS_N high.
        reg_write(16'h0017, 32'd55);
        @(posedge clk_fe);
        #1 rst_reg = 1'b1;
        spi_select();
        spi_header(8'h02, 16'h0017);
        @(posedge clk_fe);
        #1 rst_reg = 1'b0;
        spi_word(32'd99, word);
        spi_deselect();
        expect_read("frame across reset ignored", 16'h0017, 32'd8);

        // A frame that starts in the first cycle after release is taken.
        reg_write(16'h0100, 32'd4321);
        @(posedge clk_fe);
        #1 rst_reg = 1'b1;
        repeat (3) @(posedge clk_fe);
        rst_reg = 1'b0;
        spi_select();
        spi_header(8'h03, 16'h0000);
        spi_word(32'h0, word);
        spi_deselect();
        check("read in first cycle after reset", word, 32'h4143414D);
        expect_read("geometry cleared by reset", 16'h0100, 32'd0);

        // Weights read as unity from the first cycle after reset, and a copy
        // loaded during the clear sends unity for every weight
        write_weights(2);
        reg_write(16'h001D, 32'd1);
        check_mark("mark before reset", 32'd1);
        @(posedge clk_fe);
        #1 rst_reg = 1'b1;
        repeat (3) @(posedge clk_fe);
        rst_reg = 1'b0;
        fork
            begin
                spi_select();
                spi_header(8'h03, 16'h0202);
                spi_word(32'h0, word);
                spi_deselect();
            end
            begin
                reg_file_unity_at_release();
                copy_words = 0;
                calibration_load = 1'b1;
                @(negedge clk_fe) calibration_load = 1'b0;
                check_copy("copy during clear", 2, 1'b1);
            end
        join
        check("weight in first cycle after reset", word, 32'd32768);
        check_mark("mark cleared by reset", 32'd0);
        expect_read("CALIBRATION after reset", 16'h001D, 32'd0);
        expect_read("weight wi after reset", 16'h0203, 32'd0);

        // A write that starts in the first cycle after release lands.
        @(posedge clk_fe);
        #1 rst_reg = 1'b1;
        repeat (3) @(posedge clk_fe);
        rst_reg = 1'b0;
        spi_select();
        spi_header(8'h02, 16'h0101);
        spi_word(32'd777, word);
        spi_deselect();
        expect_read("geometry write right after reset", 16'h0101, 32'd777);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        logic [31:0] word;
        if ($value$plusargs("sclk_high=%f", sclk_high)) ;
        if ($value$plusargs("sclk_low=%f", sclk_low)) ;
        if ($value$plusargs("clock_offset=%f", clock_offset)) ;
        if ($value$plusargs("cs_lead=%f", cs_lead)) ;
        if ($value$plusargs("cs_lag=%f", cs_lag)) ;
        if ($value$plusargs("cs_idle=%f", cs_idle)) ;
        if ($value$plusargs("pad_sclk=%f", pad_sclk)) ;
        if ($value$plusargs("pad_cs=%f", pad_cs)) ;
        if ($value$plusargs("pad_mosi=%f", pad_mosi)) ;
        if ($value$plusargs("pad_miso=%f", pad_miso)) ;
        $display("SCLK high %0.2f ns, low %0.2f ns, CS_N lead %0.2f, lag %0.2f, idle %0.2f ns, clk_fe offset %0.2f ns",
                 sclk_high, sclk_low, cs_lead, cs_lag, cs_idle, clock_offset);
        $display("Pads SCLK %0.2f ns, CS_N %0.2f ns, MOSI %0.2f ns, MISO %0.2f ns",
                 pad_sclk, pad_cs, pad_mosi, pad_miso);

        #(clock_offset + 50.0);
        @(posedge clk_fe);
        #1 rst_reg = 1'b0;

        test_reset_values();
        test_write_and_limits();
        test_geometry_burst();
        test_irq_and_commands();
        test_calibration();
        test_reset_edges();

        check("MISO window violations", 32'(miso_window_errors), 32'd0);
        check("geometry clear conflicts", 32'(clear_conflicts), 32'd0);
        reg_read(16'h0000, word);
        #100;
        check("MISO released when deselected", {31'b0, master_miso === 1'bz}, 32'd1);

        if (errors == 0) begin
            $display("PASS tb_spi_regs");
        end else begin
            $display("FAIL tb_spi_regs: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL tb_spi_regs: time-out");
        $finish;
    end

    // ========================================================================
    // Block RAM collision checks
    // ========================================================================

    // Icarus has no bind, so the checks are instantiated on the hierarchy
    reg_file_collisions regs_collisions (
        .clk_fe              (regs.clk_fe),
        .rst_reg             (regs.rst_reg),
        .geometry_write      (regs.geometry_write),
        .geometry_index      (regs.geometry_index),
        .geometry_write_data (regs.geometry_write_data),
        .shadow_geo_addr     (regs.shadow_geo_addr),
        .shadow_geo_data     (regs.shadow_geo_data),
        .write_geometry      (regs.write_geometry),
        .held_valid          (regs.held_valid),
        .held_release        (regs.held_release),
        .clear_active        (regs.clear_active),
        .copy_issue          (regs.copy_issue),
        .weight_access       (regs.weight_access),
        .weight_write_high   (regs.weight_write_high),
        .weight_write_low    (regs.weight_write_low),
        .weight_write_index  (regs.weight_write_index),
        .weight_read_index   (regs.weight_read_index)
    );

endmodule
