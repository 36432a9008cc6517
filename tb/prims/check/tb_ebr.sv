// ============================================================================
// tb_ebr.sv   Block RAM model against the Yosys memory mapping
// ============================================================================

`timescale 1ns / 1ps

// Bit-level port connections of a vector
`define BUS14(p, v) \
    .p``13(v[13]), .p``12(v[12]), .p``11(v[11]), .p``10(v[10]), .p``9(v[9]), .p``8(v[8]), \
    .p``7(v[7]), .p``6(v[6]), .p``5(v[5]), .p``4(v[4]), .p``3(v[3]), .p``2(v[2]), \
    .p``1(v[1]), .p``0(v[0])
`define BUS18(p, v, o) \
    .p``17(v[o + 17]), .p``16(v[o + 16]), .p``15(v[o + 15]), .p``14(v[o + 14]), .p``13(v[o + 13]), \
    .p``12(v[o + 12]), .p``11(v[o + 11]), .p``10(v[o + 10]), .p``9(v[o + 9]), .p``8(v[o + 8]), \
    .p``7(v[o + 7]), .p``6(v[o + 6]), .p``5(v[o + 5]), .p``4(v[o + 4]), .p``3(v[o + 3]), \
    .p``2(v[o + 2]), .p``1(v[o + 1]), .p``0(v[o])

module tb_ebr;

    // ========================================================================
    // Clocks and checks
    // ========================================================================

    // The two clocks never share an edge (5 ns against 3.65 ns half
    // periods, 1 ps apart at the start).
    logic clock_a = 1'b0;
    logic clock_b = 1'b0;
    int   seed = 13;
    int   errors;
    int    checks [14];
    string names  [14];

    always #5 clock_a = !clock_a;

    initial begin
        #0.001;
        forever #3.65 clock_b = !clock_b;
    end

    task automatic compare(input int index, input string where, input logic [35:0] mapped,
                           input logic [35:0] source);
        names[index] = where;
        checks[index]++;
        if (mapped !== source) begin
            errors++;
            if (errors <= 20)
                $display("ERROR  %t  %s: mapped 0x%09h, source 0x%09h", $realtime, where, mapped, source);
        end
    endtask

    // ========================================================================
    // 1024 x 18, port A writes, both ports read, one clock
    // ========================================================================

    logic        shared_enable_a, shared_write_a, shared_reset_a = 1'b0;
    logic        shared_enable_b, shared_reset_b = 1'b0;
    logic [1:0]  shared_bytes_a;
    logic [9:0]  shared_address_a, shared_address_b;
    logic [17:0] shared_data_a;
    logic [17:0] shared_source_a, shared_source_b, shared_mapped_a, shared_mapped_b;

    ram_dual_shared shared_source_memory (
        .clock (clock_a),
        .enable_a (shared_enable_a), .write_a (shared_write_a), .reset_a (shared_reset_a),
        .enable_b (shared_enable_b), .reset_b (shared_reset_b),
        .bytes_a (shared_bytes_a), .address_a (shared_address_a), .address_b (shared_address_b),
        .data_a (shared_data_a), .read_a (shared_source_a), .read_b (shared_source_b)
    );

    mapped_ram_dual_shared shared_mapped_memory (
        .clock (clock_a),
        .enable_a (shared_enable_a), .write_a (shared_write_a), .reset_a (shared_reset_a),
        .enable_b (shared_enable_b), .reset_b (shared_reset_b),
        .bytes_a (shared_bytes_a), .address_a (shared_address_a), .address_b (shared_address_b),
        .data_a (shared_data_a), .read_a (shared_mapped_a), .read_b (shared_mapped_b)
    );

    // Addresses from a small range, so that a read often meets a write of
    // the same word on its own port or the other one
    always @(posedge clock_a) begin
        #0.5;
        compare(0, "1024 x 18 one clock, port A", shared_mapped_a, shared_source_a);
        compare(1, "1024 x 18 one clock, port B", shared_mapped_b, shared_source_b);
        shared_enable_a  = $urandom(seed) % 6 != 0;
        shared_write_a   = $urandom(seed) % 2 != 0;
        shared_bytes_a   = $urandom(seed) % 3 == 0 ? 2'($urandom(seed)) : 2'b11;
        shared_address_a = 10'($urandom(seed) % 12);
        shared_address_b = 10'($urandom(seed) % 12);
        shared_data_a    = 18'($urandom(seed));
        shared_enable_b  = $urandom(seed) % 5 != 0;
        if ($urandom(seed) % 41 == 0) begin
            #1.5 shared_reset_a = 1'b1;
            #0.5 compare(2, "1024 x 18 one clock, port A in reset", shared_mapped_a, shared_source_a);
            #0.5 shared_reset_a = 1'b0;
        end
        if ($urandom(seed) % 43 == 0) begin
            #1.0 shared_reset_b = 1'b1;
            #0.5 compare(3, "1024 x 18 one clock, port B in reset", shared_mapped_b, shared_source_b);
            // Held across the next edge now and then
            if ($urandom(seed) % 2 == 0) begin
                @(posedge clock_a);
                #0.5 compare(4, "1024 x 18 one clock, port B held in reset", shared_mapped_b, shared_source_b);
            end
            #0.7 shared_reset_b = 1'b0;
        end
    end

    // ========================================================================
    // 1024 x 18, both ports read and write, two clocks
    // ========================================================================

    logic        split_enable_a, split_write_a, split_reset_a = 1'b0;
    logic        split_enable_b, split_write_b, split_reset_b = 1'b0;
    logic [1:0]  split_bytes_a, split_bytes_b;
    logic [9:0]  split_address_a, split_address_b;
    logic [17:0] split_data_a, split_data_b;
    logic [17:0] split_source_a, split_source_b, split_mapped_a, split_mapped_b;

    ram_dual_split split_source_memory (
        .clock_a (clock_a), .enable_a (split_enable_a), .write_a (split_write_a), .reset_a (split_reset_a),
        .clock_b (clock_b), .enable_b (split_enable_b), .write_b (split_write_b), .reset_b (split_reset_b),
        .bytes_a (split_bytes_a), .bytes_b (split_bytes_b),
        .address_a (split_address_a), .address_b (split_address_b),
        .data_a (split_data_a), .data_b (split_data_b), .read_a (split_source_a), .read_b (split_source_b)
    );

    mapped_ram_dual_split split_mapped_memory (
        .clock_a (clock_a), .enable_a (split_enable_a), .write_a (split_write_a), .reset_a (split_reset_a),
        .clock_b (clock_b), .enable_b (split_enable_b), .write_b (split_write_b), .reset_b (split_reset_b),
        .bytes_a (split_bytes_a), .bytes_b (split_bytes_b),
        .address_a (split_address_a), .address_b (split_address_b),
        .data_a (split_data_a), .data_b (split_data_b), .read_a (split_mapped_a), .read_b (split_mapped_b)
    );

    always @(posedge clock_a) begin
        #0.5;
        compare(5, "1024 x 18 two clocks, port A", split_mapped_a, split_source_a);
        split_enable_a  = $urandom(seed) % 6 != 0;
        split_write_a   = $urandom(seed) % 2 != 0;
        split_bytes_a   = $urandom(seed) % 3 == 0 ? 2'($urandom(seed)) : 2'b11;
        split_address_a = 10'($urandom(seed) % 12);
        split_data_a    = 18'($urandom(seed));
        if ($urandom(seed) % 37 == 0) begin
            #1.5 split_reset_a = 1'b1;
            #0.5 compare(6, "1024 x 18 two clocks, port A in reset", split_mapped_a, split_source_a);
            #0.5 split_reset_a = 1'b0;
        end
    end

    always @(posedge clock_b) begin
        #0.5;
        compare(7, "1024 x 18 two clocks, port B", split_mapped_b, split_source_b);
        split_enable_b  = $urandom(seed) % 6 != 0;
        split_write_b   = $urandom(seed) % 2 != 0;
        split_bytes_b   = $urandom(seed) % 3 == 0 ? 2'($urandom(seed)) : 2'b11;
        split_address_b = 10'($urandom(seed) % 12);
        split_data_b    = 18'($urandom(seed));
        if ($urandom(seed) % 37 == 0) begin
            #1.2 split_reset_b = 1'b1;
            #0.5 compare(8, "1024 x 18 two clocks, port B in reset", split_mapped_b, split_source_b);
            #0.5 split_reset_b = 1'b0;
        end
    end

    // ========================================================================
    // 512 x 36, one clock and two clocks
    // ========================================================================

    logic        wide_write_enable, wide_read_enable, wide_reset = 1'b0;
    logic [3:0]  wide_bytes;
    logic [8:0]  wide_write_address, wide_read_address;
    logic [35:0] wide_data;
    logic [35:0] wide_source, wide_mapped, wide_split_source, wide_split_mapped;

    ram_wide_shared wide_shared_source_memory (
        .clock (clock_a), .write_enable (wide_write_enable), .read_enable (wide_read_enable),
        .reset (wide_reset), .bytes (wide_bytes), .write_address (wide_write_address),
        .read_address (wide_read_address), .data (wide_data), .read_data (wide_source)
    );

    mapped_ram_wide_shared wide_shared_mapped_memory (
        .clock (clock_a), .write_enable (wide_write_enable), .read_enable (wide_read_enable),
        .reset (wide_reset), .bytes (wide_bytes), .write_address (wide_write_address),
        .read_address (wide_read_address), .data (wide_data), .read_data (wide_mapped)
    );

    // The same write stream on clock A, read on clock B
    logic        wide_split_read_enable, wide_split_reset = 1'b0;
    logic [8:0]  wide_split_read_address;

    ram_wide_split wide_split_source_memory (
        .write_clock (clock_a), .read_clock (clock_b), .write_enable (wide_write_enable),
        .read_enable (wide_split_read_enable), .reset (wide_split_reset), .bytes (wide_bytes),
        .write_address (wide_write_address), .read_address (wide_split_read_address), .data (wide_data),
        .read_data (wide_split_source)
    );

    mapped_ram_wide_split wide_split_mapped_memory (
        .write_clock (clock_a), .read_clock (clock_b), .write_enable (wide_write_enable),
        .read_enable (wide_split_read_enable), .reset (wide_split_reset), .bytes (wide_bytes),
        .write_address (wide_write_address), .read_address (wide_split_read_address), .data (wide_data),
        .read_data (wide_split_mapped)
    );

    always @(posedge clock_a) begin
        #0.5;
        compare(9, "512 x 36 one clock", wide_mapped, wide_source);
        wide_write_enable  = $urandom(seed) % 4 != 0;
        wide_read_enable   = $urandom(seed) % 5 != 0;
        wide_bytes         = $urandom(seed) % 3 == 0 ? 4'($urandom(seed)) : 4'hF;
        wide_write_address = 9'($urandom(seed) % 10);
        wide_read_address  = 9'($urandom(seed) % 10);
        wide_data          = {4'($urandom(seed)), 32'($urandom(seed))};
        if ($urandom(seed) % 41 == 0) begin
            #1.5 wide_reset = 1'b1;
            #0.5 compare(10, "512 x 36 one clock in reset", wide_mapped, wide_source);
            #0.5 wide_reset = 1'b0;
        end
    end

    always @(posedge clock_b) begin
        #0.5;
        compare(11, "512 x 36 two clocks", wide_split_mapped, wide_split_source);
        wide_split_read_enable  = $urandom(seed) % 5 != 0;
        wide_split_read_address = 9'($urandom(seed) % 10);
        if ($urandom(seed) % 41 == 0) begin
            #1.2 wide_split_reset = 1'b1;
            #0.5 compare(12, "512 x 36 two clocks in reset", wide_split_mapped, wide_split_source);
            #0.5 wide_split_reset = 1'b0;
        end
    end

    // ========================================================================
    // 1024 x 18 table
    // ========================================================================

    logic [9:0]  table_address;
    logic [17:0] table_source, table_mapped;

    rom_table table_source_memory (.clock (clock_b), .address (table_address), .read_data (table_source));
    mapped_rom_table table_mapped_memory (.clock (clock_b), .address (table_address), .read_data (table_mapped));

    always @(posedge clock_b) begin
        #0.5;
        compare(13, "1024 x 18 table", table_mapped, table_source);
        table_address = 10'($urandom(seed));
    end

    // ========================================================================
    // Collisions between the ports of one clock
    // ========================================================================

    // The project model must count every edge at which one port reads or
    // writes the word that the other port writes, here in the 36-bit modes
    // with and without output registers and in the 18-bit mode that writes
    // through both ports.
    logic [13:0] hit_address_a, hit_address_b;
    logic [35:0] hit_data;
    logic [35:0] hit_out_noreg, hit_out_outreg, hit_out_dual;
    logic        hit_enable_a, hit_write_a, hit_enable_b, hit_write_b;
    int          hit_expected_wide, hit_expected_dual;

    DP16KD #(
        .DATA_WIDTH_A (36), .DATA_WIDTH_B (36), .REGMODE_A ("NOREG"), .REGMODE_B ("NOREG"),
        .RESETMODE ("ASYNC"), .ASYNC_RESET_RELEASE ("ASYNC"), .GSR ("DISABLED")
    ) hit_noreg (
        .CLKA (clock_a), .CEA (hit_enable_a), .WEA (hit_write_a), .OCEA (1'b0), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0), `BUS14(ADA, hit_address_a),
        `BUS18(DIA, hit_data, 0), `BUS18(DIB, hit_data, 18),
        .CLKB (clock_a), .CEB (hit_enable_b), .WEB (1'b0), .OCEB (1'b1), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0), `BUS14(ADB, hit_address_b),
        `BUS18(DOA, hit_out_noreg, 0), `BUS18(DOB, hit_out_noreg, 18)
    );

    DP16KD #(
        .DATA_WIDTH_A (36), .DATA_WIDTH_B (36), .REGMODE_A ("OUTREG"), .REGMODE_B ("OUTREG"),
        .RESETMODE ("SYNC"), .ASYNC_RESET_RELEASE ("SYNC"), .GSR ("DISABLED")
    ) hit_outreg (
        .CLKA (clock_a), .CEA (hit_enable_a), .WEA (hit_write_a), .OCEA (1'b0), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0), `BUS14(ADA, hit_address_a),
        `BUS18(DIA, hit_data, 0), `BUS18(DIB, hit_data, 18),
        .CLKB (clock_a), .CEB (hit_enable_b), .WEB (1'b0), .OCEB (1'b1), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0), `BUS14(ADB, hit_address_b),
        `BUS18(DOA, hit_out_outreg, 0), `BUS18(DOB, hit_out_outreg, 18)
    );

    DP16KD #(
        .DATA_WIDTH_A (18), .DATA_WIDTH_B (18), .REGMODE_A ("NOREG"), .REGMODE_B ("NOREG"),
        .RESETMODE ("ASYNC"), .ASYNC_RESET_RELEASE ("ASYNC"), .GSR ("DISABLED"),
        .WRITEMODE_A ("READBEFOREWRITE"), .WRITEMODE_B ("READBEFOREWRITE")
    ) hit_dual (
        .CLKA (clock_a), .CEA (hit_enable_a), .WEA (hit_write_a), .OCEA (1'b1), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0), `BUS14(ADA, hit_address_a), `BUS18(DIA, hit_data, 0),
        .CLKB (clock_a), .CEB (hit_enable_b), .WEB (hit_write_b), .OCEB (1'b1), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0), `BUS14(ADB, hit_address_b), `BUS18(DIB, hit_data, 18),
        `BUS18(DOA, hit_out_dual, 0), `BUS18(DOB, hit_out_dual, 18)
    );

    // In the 36-bit mode ADA[3:0] are byte enables and word w is 18-bit
    // words 2w and 2w + 1; in the 18-bit mode ADx[1:0] are byte enables.
    always @(posedge clock_a) begin
        if (hit_enable_a && hit_write_a && hit_address_a[3:0] != 0 && hit_enable_b &&
            hit_address_a[13:5] == hit_address_b[13:5])
            hit_expected_wide++;
        if (hit_address_a[13:4] == hit_address_b[13:4] && hit_enable_a && hit_enable_b &&
            ((hit_write_a && hit_address_a[1:0] != 0) || (hit_write_b && hit_address_b[1:0] != 0)))
            hit_expected_dual++;
        #0.5;
        hit_enable_a  = $urandom(seed) % 4 != 0;
        hit_write_a   = $urandom(seed) % 2 != 0;
        hit_enable_b  = $urandom(seed) % 4 != 0;
        hit_write_b   = $urandom(seed) % 3 == 0;
        hit_address_a = {9'($urandom(seed) % 6), 1'($urandom(seed)), 4'($urandom(seed))};
        hit_address_b = {9'($urandom(seed) % 6), 1'($urandom(seed)), 4'($urandom(seed))};
        hit_data      = {4'($urandom(seed)), 32'($urandom(seed))};
    end

    // ========================================================================
    // Result
    // ========================================================================

    initial begin
        {shared_enable_a, shared_write_a, shared_bytes_a, shared_address_a, shared_data_a} = '0;
        {shared_enable_b, shared_address_b} = '0;
        {split_enable_a, split_write_a, split_bytes_a, split_address_a, split_data_a} = '0;
        {split_enable_b, split_write_b, split_bytes_b, split_address_b, split_data_b} = '0;
        {wide_write_enable, wide_read_enable, wide_bytes, wide_write_address, wide_read_address, wide_data} = '0;
        {wide_split_read_enable, wide_split_read_address, table_address} = '0;
        {hit_enable_a, hit_write_a, hit_enable_b, hit_write_b, hit_address_a, hit_address_b, hit_data} = '0;
        {hit_expected_wide, hit_expected_dual} = '0;
        errors = 0;
        for (int index = 0; index < 14; index++) checks[index] = 0;

        // The source memories give their read registers no initial value,
        // so every one is cleared once before the comparison starts.
        #0.5;
        {shared_reset_a, shared_reset_b, split_reset_a, split_reset_b, wide_reset, wide_split_reset} = '1;
        #1.7;
        {shared_reset_a, shared_reset_b, split_reset_a, split_reset_b, wide_reset, wide_split_reset} = '0;

        #200000;
        for (int index = 0; index < 14; index++) begin
            $display("NOTE   %-40s %6d checks", names[index], checks[index]);
            if (checks[index] < 20) errors++;
        end
        $display("NOTE   collisions counted 36-bit NOREG %0d, OUTREG %0d, 18-bit %0d, expected %0d, %0d",
                 hit_noreg.collisions, hit_outreg.collisions, hit_dual.collisions, hit_expected_wide,
                 hit_expected_dual);
        if (hit_noreg.collisions != hit_expected_wide || hit_outreg.collisions != hit_expected_wide ||
            hit_dual.collisions != hit_expected_dual || hit_expected_wide < 100 || hit_expected_dual < 100)
            errors++;
        if (errors != 0)
            $display("FAIL tb_ebr (%0d mismatches)", errors);
        else
            $display("PASS tb_ebr");
        $finish;
    end

endmodule
