// ============================================================================
// tb_regs21.sv   Release 2.1 registers of the register file
// ============================================================================

`timescale 1ns / 1ps

module tb_regs21;

    import acam_pkg::*;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic clk_fe  = 1'b0;
    logic rst_reg = 1'b1;

    always #10 clk_fe = !clk_fe;

    logic         bus_write      = 1'b0;
    logic         bus_read       = 1'b0;
    logic [15:0]  bus_address    = '0;
    logic [31:0]  bus_write_data = '0;
    logic [31:0]  bus_read_data;

    logic [6:0]   status_flags    = 7'h0F;
    logic [7:0]   irq_events      = '0;
    logic [31:0]  health_read_data;
    logic [138:0] test_results    = '0;
    logic         test_map_status = 1'b0;

    logic         capture_request_pulse;
    logic         test_start_pulse;
    logic         test_frame_pulse;
    logic         health_enable;
    logic         health_hold;
    logic [31:0]  health_limits;
    logic         test_mode;
    logic [2:0]   test_stride;
    logic         irq;

    reg_file regs (
        .clk_fe              (clk_fe),
        .rst_reg             (rst_reg),
        .bus_write           (bus_write),
        .bus_read            (bus_read),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_read_data       (bus_read_data),
        .shadow_config       (),
        .shadow_geo_addr     (7'd0),
        .shadow_geo_data     (),
        .calibration_mark    (),
        .calibration_take    (1'b0),
        .calibration_load    (1'b0),
        .calibration_enable  (1'b0),
        .cal_write           (),
        .cal_mic             (),
        .cal_band            (),
        .cal_real            (),
        .cal_imag            (),
        .trigger_pin         (1'b0),
        .apply_pulse         (),
        .arm_pulse           (),
        .trigger_pulse       (),
        .frame_request_pulse (capture_request_pulse),
        .test_start_pulse    (test_start_pulse),
        .test_frame_pulse    (test_frame_pulse),
        .soft_reset          (),
        .imaging_enable      (),
        .map_frames_enable   (),
        .pdm_rise_phase      (),
        .pdm_fall_phase      (),
        .capture_post        (),
        .capture_frame_start (),
        .capture_frame_lines (),
        .video_line_blank    (),
        .video_frame_blank   (),
        .health_enable       (health_enable),
        .health_hold         (health_hold),
        .health_limits       (health_limits),
        .test_mode           (test_mode),
        .test_stride         (test_stride),
        .status_flags        (status_flags),
        .capture_state       (2'd0),
        .irq_events          (irq_events),
        .map_count           ('0),
        .map_dropped         ('0),
        .fe_saturation       ('0),
        .bf_saturation       ('0),
        .capture_valid       ('0),
        .capture_trigger     ('0),
        .capture_arm_index   ('0),
        .capture_drops       ('0),
        .sample_count        ('0),
        .active_map          (32'h1000_0049),
        .health_read_data    (health_read_data),
        .test_results        (test_results),
        .test_map_status     (test_map_status),
        .irq                 (irq)
    );

    // Health monitor stand-in
    // It answers every read the cycle after, with a word that names the
    // address, so a word taken from the wrong cycle or address shows.
    always_ff @(posedge clk_fe) begin
        if (bus_read) health_read_data <= {16'hA5C3, bus_address};
        else          health_read_data <= 32'hDEAD_BEEF;
    end

    // ========================================================================
    // Bus access and checks
    // ========================================================================

    int errors = 0;

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want) begin
            errors++;
            $display("FAIL %s: got 0x%08h, expected 0x%08h at %0t", what, got, want, $realtime);
        end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        @(negedge clk_fe);
        bus_write      = 1'b1;
        bus_address    = address;
        bus_write_data = data;
        @(negedge clk_fe);
        bus_write      = 1'b0;
        bus_address    = 16'h7777;
        bus_write_data = '0;
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        @(negedge clk_fe);
        bus_read    = 1'b1;
        bus_address = address;
        @(negedge clk_fe);
        bus_read    = 1'b0;
        bus_address = 16'h7777;
        data        = bus_read_data;
    endtask

    task automatic read_check(input string what, input logic [15:0] address, input logic [31:0] want);
        logic [31:0] data;
        reg_read(address, data);
        check(what, data, want);
    endtask

    int starts   = 0;
    int frames   = 0;
    int captures = 0;

    always @(posedge clk_fe) begin
        starts   += int'(test_start_pulse);
        frames   += int'(test_frame_pulse);
        captures += int'(capture_request_pulse);
    end

    // ========================================================================
    // Reset values
    // ========================================================================

    task automatic test_reset_values();
        read_check("VERSION",            16'h0001, 32'h0002_0200);
        read_check("FEATURES",           16'h0009, 32'h0000_0003);
        read_check("HEALTH_CONTROL",     16'h0028, 32'h0000_0000);
        read_check("HEALTH_LIMITS",      16'h0029, 32'h0400_0401);
        read_check("TEST_CONTROL",       16'h002C, 32'h0000_0000);
        for (int address = 16'h0052; address <= 16'h0057; address++)
            read_check($sformatf("result 0x%04h", address), 16'(address), 32'h0);

        check("health_enable after reset", {31'b0, health_enable}, 32'd0);
        check("health_hold after reset",   {31'b0, health_hold},   32'd0);
        check("health_limits after reset", health_limits,          32'h0400_0401);
        check("test_mode after reset",     {31'b0, test_mode},     32'd0);
        check("test_stride after reset",   {29'b0, test_stride},   32'd0);

        // Unmapped neighbours
        read_check("unmapped 0x000A", 16'h000A, 32'h0);
        read_check("unmapped 0x002A", 16'h002A, 32'h0);
        read_check("unmapped 0x002D", 16'h002D, 32'h0);
        read_check("unmapped 0x0058", 16'h0058, 32'h0);
        read_check("unmapped 0x03FF", 16'h03FF, 32'h0);
        read_check("unmapped 0x0600", 16'h0600, 32'h0);
    endtask

    // ========================================================================
    // Fields, read-back and limits
    // ========================================================================

    task automatic test_fields();
        reg_write(16'h0029, 32'hFFFF_FFFF);
        read_check("HEALTH_LIMITS fields", 16'h0029, 32'hFFFF_0F0F);
        check("health_limits as written", health_limits, 32'hFFFF_0F0F);
        reg_write(16'h0029, 32'h1234_0A05);
        read_check("HEALTH_LIMITS value", 16'h0029, 32'h1234_0A05);

        reg_write(16'h0028, 32'hFFFF_FFFF);
        read_check("HEALTH_CONTROL fields", 16'h0028, 32'h0000_0003);
        check("health_enable", {31'b0, health_enable}, 32'd1);
        check("health_hold",   {31'b0, health_hold},   32'd1);
        reg_write(16'h0028, 32'h0000_0002);
        check("health_enable cleared", {31'b0, health_enable}, 32'd0);
        check("health_hold kept",      {31'b0, health_hold},   32'd1);

        // Test mode follows from the cycle after the write
        @(negedge clk_fe);
        bus_write      = 1'b1;
        bus_address    = 16'h002C;
        bus_write_data = 32'hFFFF_FFFF;
        check("test_mode in the write cycle", {31'b0, test_mode}, 32'd0);
        @(negedge clk_fe);
        bus_write = 1'b0;
        check("test_mode in the cycle after the write", {31'b0, test_mode}, 32'd1);

        // The stored stride keeps 7 and is limited to 6 where it is used
        read_check("TEST_CONTROL fields", 16'h002C, 32'h0000_0701);
        check("stride 7 limited", {29'b0, test_stride}, 32'd6);
        reg_write(16'h002C, 32'h0000_0501);
        check("stride 5", {29'b0, test_stride}, 32'd5);
        reg_write(16'h002C, 32'h0000_0000);
        check("test mode left", {31'b0, test_mode}, 32'd0);
        reg_write(16'h002C, 32'h0000_0601);

        // Read-only registers ignore writes
        reg_write(16'h0009, 32'hFFFF_FFFF);
        read_check("FEATURES after write", 16'h0009, 32'h0000_0003);
        reg_write(16'h0052, 32'hFFFF_FFFF);
        read_check("TEST_STATUS after write", 16'h0052, 32'h0);
    endtask

    // ========================================================================
    // Health monitor reads
    // ========================================================================

    task automatic test_health_reads();
        logic [15:0] addresses [8] = '{16'h004A, 16'h004B, 16'h004C, 16'h0051,
                                       16'h0400, 16'h0401, 16'h04F7, 16'h05FF};
        foreach (addresses[i])
            read_check($sformatf("health read 0x%04h", addresses[i]), addresses[i],
                       {16'hA5C3, addresses[i]});

        read_check("ACTIVE_MAP beside the health block", 16'h0049, 32'h1000_0049);
        read_check("HEALTH_CONTROL not from the monitor", 16'h0028, 32'h0000_0002);
    endtask

    // ========================================================================
    // Self-test result layout
    // ========================================================================

    task automatic test_results_layout();
        logic [138:0] r;
        for (int pass = 0; pass < 6; pass++) begin
            for (int i = 0; i < 139; i += 32) r[i +: 32] = $urandom;
            if (pass == 4) r = '1;
            if (pass == 5) r = '0;
            test_results    = r;
            test_map_status = pass[0];

            read_check("TEST_STATUS", 16'h0052, {20'b0, r[10], pass[0], r[9:0]});
            read_check("TEST_FAIL_ADDRESS", 16'h0053, {r[37], 1'b0, r[36:35], 4'b0, r[34:11]});
            read_check("TEST_FAIL_DATA", 16'h0054, {r[69:54], r[53:38]});
            read_check("TEST_DATA_LINES", 16'h0055, {16'b0, r[85:70]});
            read_check("TEST_ADDRESS_LINES", 16'h0056, {8'b0, r[106:86], 3'b0});
            read_check("TEST_ERRORS", 16'h0057, r[138:107]);
        end
        test_map_status = 1'b0;
    endtask

    // ========================================================================
    // Commands
    // ========================================================================

    task automatic expect_commands(input string what, input int start_count, input int frame_count,
                                   input int capture_count);
        repeat (4) @(negedge clk_fe);
        check({what, ", test starts"},  32'(starts), 32'(start_count));
        check({what, ", frame requests"}, 32'(frames), 32'(frame_count));
        check({what, ", capture requests"}, 32'(captures), 32'(capture_count));
    endtask

    task automatic test_commands();
        logic [31:0] data;

        // Both bits leave one cycle after the write
        @(negedge clk_fe);
        bus_write      = 1'b1;
        bus_address    = 16'h0007;
        bus_write_data = 32'h0000_0030;
        @(posedge clk_fe);
        #1;
        bus_write = 1'b0;
        check("start in the cycle after the write", {31'b0, test_start_pulse}, 32'd1);
        check("frame in the cycle after the write", {31'b0, test_frame_pulse}, 32'd1);
        @(posedge clk_fe);
        #1;
        check("start one cycle long", {31'b0, test_start_pulse}, 32'd0);
        check("frame one cycle long", {31'b0, test_frame_pulse}, 32'd0);
        expect_commands("bits 4 and 5", 1, 1, 0);

        reg_write(16'h0007, 32'h0000_0010);
        expect_commands("bit 4 alone", 2, 1, 0);
        reg_write(16'h0007, 32'h0000_0020);
        expect_commands("bit 5 alone", 2, 2, 0);
        reg_write(16'h0007, 32'hFFFF_FFCF);
        expect_commands("other bits", 2, 2, 1);

        read_check("no refusal from taken requests", 16'h0004, 32'h0);

        // Memory domain not ready, then ready again
        status_flags = 7'h77;
        reg_write(16'h0007, 32'h0000_0038);
        reg_write(16'h0007, 32'h0000_0010);
        reg_write(16'h0007, 32'h0000_0020);
        reg_write(16'h0007, 32'h0000_0008);
        repeat (20) @(negedge clk_fe);
        status_flags = 7'h0F;
        expect_commands("STATUS bit 3 low", 2, 2, 1);

        // A dropped capture frame request is refused at once
        read_check("refusal of the dropped requests", 16'h0004, 32'h0000_0010);
        reg_write(16'h0004, 32'h0000_0010);
        read_check("refusal cleared", 16'h0004, 32'h0);

        // Only STATUS bit 3 gates them
        status_flags = 7'h08;
        reg_write(16'h0007, 32'h0000_0038);
        expect_commands("STATUS bit 3 alone", 3, 3, 2);
        status_flags = 7'h0F;

        reg_read(16'h0007, data);
        check("COMMAND reads 0", data, 32'h0);
    endtask

    // ========================================================================
    // Interrupts
    // ========================================================================

    task automatic test_interrupts();
        reg_write(16'h0005, 32'hFFFF_FFFF);
        read_check("IRQ_ENABLE fields", 16'h0005, 32'h0000_00FF);
        reg_write(16'h0005, 32'h0000_0000);

        @(negedge clk_fe);
        irq_events = 8'h40;
        @(negedge clk_fe);
        irq_events = 8'h80;
        @(negedge clk_fe);
        irq_events = 8'h00;
        read_check("IRQ_STATUS bits 7 and 6", 16'h0004, 32'h0000_00C0);
        repeat (2) @(negedge clk_fe);
        check("irq with nothing enabled", {31'b0, irq}, 32'd0);

        reg_write(16'h0005, 32'h0000_0080);
        repeat (2) @(negedge clk_fe);
        check("irq on bit 7", {31'b0, irq}, 32'd1);

        reg_write(16'h0004, 32'h0000_0080);
        repeat (2) @(negedge clk_fe);
        read_check("IRQ_STATUS after clearing bit 7", 16'h0004, 32'h0000_0040);
        check("irq after clearing bit 7", {31'b0, irq}, 32'd0);

        reg_write(16'h0005, 32'h0000_0040);
        repeat (2) @(negedge clk_fe);
        check("irq on bit 6", {31'b0, irq}, 32'd1);
        reg_write(16'h0004, 32'h0000_0040);
        repeat (2) @(negedge clk_fe);
        read_check("IRQ_STATUS cleared", 16'h0004, 32'h0);
        check("irq cleared", {31'b0, irq}, 32'd0);
    endtask

    // ========================================================================
    // Soft resets and RESET_N
    // ========================================================================

    task automatic test_resets();
        reg_write(16'h0028, 32'h0000_0003);
        reg_write(16'h0029, 32'h0010_0208);
        reg_write(16'h002C, 32'h0000_0301);
        reg_write(16'h0005, 32'h0000_00C0);

        reg_write(16'h0003, 32'h0000_000F);
        reg_write(16'h0003, 32'h0000_0000);
        read_check("HEALTH_CONTROL kept by soft resets", 16'h0028, 32'h0000_0003);
        read_check("HEALTH_LIMITS kept by soft resets",  16'h0029, 32'h0010_0208);
        read_check("TEST_CONTROL kept by soft resets",   16'h002C, 32'h0000_0301);

        @(negedge clk_fe);
        rst_reg = 1'b1;
        repeat (3) @(negedge clk_fe);
        rst_reg = 1'b0;
        check("test_mode ended by RESET_N", {31'b0, test_mode}, 32'd0);
        check("health_enable after RESET_N", {31'b0, health_enable}, 32'd0);
        repeat (140) @(negedge clk_fe);
        read_check("HEALTH_CONTROL after RESET_N", 16'h0028, 32'h0);
        read_check("HEALTH_LIMITS after RESET_N",  16'h0029, 32'h0400_0401);
        read_check("TEST_CONTROL after RESET_N",   16'h002C, 32'h0);
        read_check("IRQ_ENABLE after RESET_N",     16'h0005, 32'h0);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        repeat (3) @(negedge clk_fe);
        rst_reg = 1'b0;

        // The geometry clear runs for 128 cycles after the release
        repeat (140) @(negedge clk_fe);

        test_reset_values();
        test_fields();
        test_health_reads();
        test_results_layout();
        test_commands();
        test_interrupts();
        test_resets();

        if (errors == 0) $display("PASS tb_regs21");
        else             $display("FAIL tb_regs21: %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL tb_regs21: time-out");
        $finish;
    end

endmodule
