// ============================================================================
// tb_prims.sv   Block RAM and multiplier models against their data sheets
// ============================================================================

`timescale 1ns / 1ps

// Bit-level port connections of a vector
`define BUS14(p, v) \
    .p``13(v[13]), .p``12(v[12]), .p``11(v[11]), .p``10(v[10]), .p``9(v[9]), .p``8(v[8]), \
    .p``7(v[7]), .p``6(v[6]), .p``5(v[5]), .p``4(v[4]), .p``3(v[3]), .p``2(v[2]), \
    .p``1(v[1]), .p``0(v[0])
`define BUS18(p, v) \
    .p``17(v[17]), .p``16(v[16]), .p``15(v[15]), .p``14(v[14]), .p``13(v[13]), .p``12(v[12]), \
    .p``11(v[11]), .p``10(v[10]), .p``9(v[9]), .p``8(v[8]), .p``7(v[7]), .p``6(v[6]), \
    .p``5(v[5]), .p``4(v[4]), .p``3(v[3]), .p``2(v[2]), .p``1(v[1]), .p``0(v[0])
`define BUS18HIGH(p, v) \
    .p``17(v[35]), .p``16(v[34]), .p``15(v[33]), .p``14(v[32]), .p``13(v[31]), .p``12(v[30]), \
    .p``11(v[29]), .p``10(v[28]), .p``9(v[27]), .p``8(v[26]), .p``7(v[25]), .p``6(v[24]), \
    .p``5(v[23]), .p``4(v[22]), .p``3(v[21]), .p``2(v[20]), .p``1(v[19]), .p``0(v[18])
`define BUS36(p, v) \
    .p``35(v[35]), .p``34(v[34]), .p``33(v[33]), .p``32(v[32]), .p``31(v[31]), .p``30(v[30]), \
    .p``29(v[29]), .p``28(v[28]), .p``27(v[27]), .p``26(v[26]), .p``25(v[25]), .p``24(v[24]), \
    .p``23(v[23]), .p``22(v[22]), .p``21(v[21]), .p``20(v[20]), .p``19(v[19]), .p``18(v[18]), \
    .p``17(v[17]), .p``16(v[16]), .p``15(v[15]), .p``14(v[14]), .p``13(v[13]), .p``12(v[12]), \
    .p``11(v[11]), .p``10(v[10]), .p``9(v[9]), .p``8(v[8]), .p``7(v[7]), .p``6(v[6]), \
    .p``5(v[5]), .p``4(v[4]), .p``3(v[3]), .p``2(v[2]), .p``1(v[1]), .p``0(v[0])

// Table contents, INITVAL_3F is given with the instance
`define INITVALS \
    .INITVAL_00(init_row(0)), .INITVAL_01(init_row(1)), .INITVAL_02(init_row(2)), .INITVAL_03(init_row(3)), \
    .INITVAL_04(init_row(4)), .INITVAL_05(init_row(5)), .INITVAL_06(init_row(6)), .INITVAL_07(init_row(7)), \
    .INITVAL_08(init_row(8)), .INITVAL_09(init_row(9)), .INITVAL_0A(init_row(10)), .INITVAL_0B(init_row(11)), \
    .INITVAL_0C(init_row(12)), .INITVAL_0D(init_row(13)), .INITVAL_0E(init_row(14)), .INITVAL_0F(init_row(15)), \
    .INITVAL_10(init_row(16)), .INITVAL_11(init_row(17)), .INITVAL_12(init_row(18)), .INITVAL_13(init_row(19)), \
    .INITVAL_14(init_row(20)), .INITVAL_15(init_row(21)), .INITVAL_16(init_row(22)), .INITVAL_17(init_row(23)), \
    .INITVAL_18(init_row(24)), .INITVAL_19(init_row(25)), .INITVAL_1A(init_row(26)), .INITVAL_1B(init_row(27)), \
    .INITVAL_1C(init_row(28)), .INITVAL_1D(init_row(29)), .INITVAL_1E(init_row(30)), .INITVAL_1F(init_row(31)), \
    .INITVAL_20(init_row(32)), .INITVAL_21(init_row(33)), .INITVAL_22(init_row(34)), .INITVAL_23(init_row(35)), \
    .INITVAL_24(init_row(36)), .INITVAL_25(init_row(37)), .INITVAL_26(init_row(38)), .INITVAL_27(init_row(39)), \
    .INITVAL_28(init_row(40)), .INITVAL_29(init_row(41)), .INITVAL_2A(init_row(42)), .INITVAL_2B(init_row(43)), \
    .INITVAL_2C(init_row(44)), .INITVAL_2D(init_row(45)), .INITVAL_2E(init_row(46)), .INITVAL_2F(init_row(47)), \
    .INITVAL_30(init_row(48)), .INITVAL_31(init_row(49)), .INITVAL_32(init_row(50)), .INITVAL_33(init_row(51)), \
    .INITVAL_34(init_row(52)), .INITVAL_35(init_row(53)), .INITVAL_36(init_row(54)), .INITVAL_37(init_row(55)), \
    .INITVAL_38(init_row(56)), .INITVAL_39(init_row(57)), .INITVAL_3A(init_row(58)), .INITVAL_3B(init_row(59)), \
    .INITVAL_3C(init_row(60)), .INITVAL_3D(init_row(61)), .INITVAL_3E(init_row(62)),

module tb_prims;

    // ========================================================================
    // Reference behaviour
    // ========================================================================

    // The reference follows the sysDSP and sysMEM descriptions, not the
    // models:
    //   MULT18X18D  P = A x B in 36 bits, each operand signed when its
    //               SIGNEDA or SIGNEDB is high. With the input, pipeline and
    //               output registers on CLK0, P shows the operands of the
    //               third clock edge back with CE0 high. RST0 is synchronous,
    //               above CE0, and clears all three stages. With no register
    //               P follows the operands.
    //   DP16KD      A port with CE low neither reads nor writes. A write
    //               stores the bytes whose enables are high (ADx[1:0] at 18
    //               bits, ADA[3:0] at 36 bits). NOREG shows the word read at
    //               the last enabled edge, OUTREG shows it one edge with OCE
    //               high later. READBEFOREWRITE shows the old word on a
    //               write, NORMAL leaves the port output unchanged. The
    //               36-bit mode writes {DIB, DIA} through port A and reads
    //               {DOB, DOA} through port B. An asynchronous reset clears
    //               the read data at once and leaves the array alone.
    //               INITVAL_r holds 18-bit words 16r to 16r + 15 in 20-bit
    //               slots, and 36-bit word w is 18-bit words 2w + 1 and 2w.

    int errors;
    int seed = 7;

    task automatic mismatch(input string where, input logic [35:0] seen, input logic [35:0] expected);
        errors++;
        if (errors <= 20)
            $display("ERROR  %t  %s: 0x%09h, expected 0x%09h", $realtime, where, seen, expected);
    endtask

    function automatic logic [319:0] init_row(input int row);
        logic [319:0] bits = '0;
        for (int slot = 0; slot < 16; slot++)
            bits[20 * slot +: 18] = 18'(32'h9E37_79B9 * (16 * row + slot + 1) >> 7);
        return bits;
    endfunction

    function automatic logic [17:0] init_word(input int word);
        return 18'(32'h9E37_79B9 * (word + 1) >> 7);
    endfunction

    function automatic logic [35:0] product(input logic [17:0] a, input logic a_signed,
                                            input logic [17:0] b, input logic b_signed);
        longint a_value = a_signed ? longint'($signed(a)) : longint'(a);
        longint b_value = b_signed ? longint'($signed(b)) : longint'(b);
        return 36'(a_value * b_value);
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // The two clocks never share an edge (5 ns against 3.65 ns half
    // periods, 1 ps apart at the start), so the order of a write and a read
    // on the two ports is always defined.
    logic clock_a = 1'b0;
    logic clock_b = 1'b0;
    logic done    = 1'b0;

    always #5 clock_a = !clock_a;

    initial begin
        #0.001;
        forever #3.65 clock_b = !clock_b;
    end

    // ========================================================================
    // MULT18X18D, every register on CLK0
    // ========================================================================

    logic [17:0] reg_a, reg_b;
    logic        reg_signed_a, reg_signed_b, reg_enable, reg_reset;
    logic [35:0] reg_p;
    int          reg_checks;

    MULT18X18D #(
        .REG_INPUTA_CLK ("CLK0"), .REG_INPUTA_CE ("CE0"), .REG_INPUTA_RST ("RST0"),
        .REG_INPUTB_CLK ("CLK0"), .REG_INPUTB_CE ("CE0"), .REG_INPUTB_RST ("RST0"),
        .REG_PIPELINE_CLK ("CLK0"), .REG_PIPELINE_CE ("CE0"), .REG_PIPELINE_RST ("RST0"),
        .REG_OUTPUT_CLK ("CLK0"), .REG_OUTPUT_CE ("CE0"), .REG_OUTPUT_RST ("RST0"),
        .RESETMODE ("SYNC"), .GSR ("DISABLED")
    ) registered_multiplier (
        .CLK0 (clock_a), .CE0 (reg_enable), .RST0 (reg_reset),
        .SIGNEDA (reg_signed_a), .SIGNEDB (reg_signed_b), .SOURCEA (1'b0), .SOURCEB (1'b0),
        `BUS18(A, reg_a), `BUS18(B, reg_b), `BUS36(P, reg_p)
    );

    // Products of the operands of the last three enabled edges
    logic [35:0] newest = '0, middle = '0, oldest = '0;

    always @(posedge clock_a) begin
        if (reg_reset)
            {newest, middle, oldest} = '0;
        else if (reg_enable)
            {newest, middle, oldest} = {product(reg_a, reg_signed_a, reg_b, reg_signed_b), newest, middle};
        #1;
        if (reg_p !== oldest) mismatch("MULT18X18D registered P", reg_p, oldest);
        reg_checks++;
        #1;
        reg_a        = 18'($urandom(seed));
        reg_b        = 18'($urandom(seed));
        reg_signed_a = $urandom(seed) % 4 != 0;
        reg_signed_b = $urandom(seed) % 4 != 0;
        reg_enable   = $urandom(seed) % 5 != 0;
        reg_reset    = $urandom(seed) % 23 == 0;
    end

    // ========================================================================
    // MULT18X18D, no register
    // ========================================================================

    logic [17:0] direct_a, direct_b;
    logic        direct_signed_a, direct_signed_b;
    logic [35:0] direct_p;
    int          direct_checks;

    MULT18X18D direct_multiplier (
        .SIGNEDA (direct_signed_a), .SIGNEDB (direct_signed_b), .SOURCEA (1'b0), .SOURCEB (1'b0),
        `BUS18(A, direct_a), `BUS18(B, direct_b), `BUS36(P, direct_p)
    );

    function automatic logic [17:0] corner(input int index);
        case (index)
            0:       return 18'h00000;
            1:       return 18'h00001;
            2:       return 18'h1FFFF;
            3:       return 18'h20000;
            4:       return 18'h3FFFF;
            default: return 18'h2AAAA;
        endcase
    endfunction

    initial begin
        // Corners first, then random operands
        for (int index = 0; index < 6 * 6 * 4; index++) begin
            direct_a        = corner(index % 6);
            direct_b        = corner(index / 6 % 6);
            direct_signed_a = index / 36 % 2 != 0;
            direct_signed_b = index / 72 % 2 != 0;
            #1;
            if (direct_p !== product(direct_a, direct_signed_a, direct_b, direct_signed_b))
                mismatch("MULT18X18D direct P", direct_p, product(direct_a, direct_signed_a, direct_b, direct_signed_b));
            direct_checks++;
        end
        while (!done) begin
            direct_a        = 18'($urandom(seed));
            direct_b        = 18'($urandom(seed));
            direct_signed_a = $urandom(seed) % 2 != 0;
            direct_signed_b = $urandom(seed) % 2 != 0;
            #1;
            if (direct_p !== product(direct_a, direct_signed_a, direct_b, direct_signed_b))
                mismatch("MULT18X18D direct P", direct_p, product(direct_a, direct_signed_a, direct_b, direct_signed_b));
            direct_checks++;
        end
    end

    // ========================================================================
    // DP16KD 512 x 36, output registers, synchronous reset
    // ========================================================================

    logic [8:0]  wide_write_address, wide_read_address;
    logic [3:0]  wide_byte_enable;
    logic [35:0] wide_data, wide_out;
    logic        wide_write_enable, wide_write_clock_enable, wide_read_enable, wide_output_enable;
    logic        wide_read_reset;
    int          wide_checks, wide_resets;

    logic [13:0] wide_port_a;
    logic [13:0] wide_port_b;

    assign wide_port_a = {wide_write_address, 1'b0, wide_byte_enable};
    assign wide_port_b = {wide_read_address, 5'b0};

    DP16KD #(
        .DATA_WIDTH_A (36), .DATA_WIDTH_B (36), .REGMODE_A ("OUTREG"), .REGMODE_B ("OUTREG"),
        .RESETMODE ("SYNC"), .ASYNC_RESET_RELEASE ("SYNC"), .CSDECODE_A ("0b000"), .CSDECODE_B ("0b000"),
        .WRITEMODE_A ("NORMAL"), .WRITEMODE_B ("NORMAL"), .GSR ("DISABLED")
    ) wide_registered (
        .CLKA (clock_a), .CEA (wide_write_clock_enable), .WEA (wide_write_enable), .OCEA (1'b0), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        `BUS14(ADA, wide_port_a),
        `BUS18(DIA, wide_data), `BUS18HIGH(DIB, wide_data),
        .CLKB (clock_b), .CEB (wide_read_enable), .WEB (1'b0), .OCEB (wide_output_enable), .RSTB (wide_read_reset),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        `BUS14(ADB, wide_port_b),
        `BUS18(DOA, wide_out), `BUS18HIGH(DOB, wide_out)
    );

    logic [35:0] wide_memory [512];
    logic [35:0] wide_read = '0;
    logic [35:0] wide_shown = '0;
    logic        wide_read_known = 1'b1;
    logic        wide_shown_known = 1'b1;

    always @(posedge clock_a) begin
        if (wide_write_clock_enable && wide_write_enable)
            for (int lane = 0; lane < 4; lane++)
                if (wide_byte_enable[lane]) wide_memory[wide_write_address][9 * lane +: 9] = wide_data[9 * lane +: 9];
        #0.5;
        wide_write_address      = 9'($urandom(seed) % 24);
        wide_byte_enable        = $urandom(seed) % 3 == 0 ? 4'($urandom(seed)) : 4'hF;
        wide_data               = {4'($urandom(seed)), 32'($urandom(seed))};
        wide_write_enable       = $urandom(seed) % 5 != 0;
        wide_write_clock_enable = $urandom(seed) % 6 != 0;
    end

    always @(posedge clock_b) begin
        // RSTB clears the output register ahead of OCEB. Whether it also
        // clears the read latch is not described, so the output is not
        // compared until a read without RSTB has reached it.
        if (wide_read_reset) begin
            wide_shown       = '0;
            wide_shown_known = 1'b1;
            wide_resets++;
        end else if (wide_output_enable) begin
            wide_shown       = wide_read;
            wide_shown_known = wide_read_known;
        end
        if (wide_read_enable) wide_read = wide_memory[wide_read_address];
        wide_read_known = !wide_read_reset && (wide_read_known || wide_read_enable);
        #0.5;
        if (wide_shown_known && wide_out !== wide_shown) mismatch("DP16KD 36-bit OUTREG", wide_out, wide_shown);
        if (wide_shown_known) wide_checks++;
        wide_read_address  = 9'($urandom(seed) % 24);
        wide_read_enable   = $urandom(seed) % 4 != 0;
        wide_output_enable = $urandom(seed) % 5 != 0;
        wide_read_reset    = $urandom(seed) % 9 == 0;
    end

    // ========================================================================
    // DP16KD 1024 x 18, output registers, contents from INITVAL
    // ========================================================================

    logic [9:0]  table_address_a, table_address_b;
    logic [17:0] table_out_a, table_out_b;
    logic [17:0] table_unused = '0;
    logic        table_enable_a, table_enable_b, table_output_a, table_output_b;
    int          table_checks;

    logic [13:0] table_port_a;
    logic [13:0] table_port_b;

    assign table_port_a = {table_address_a, 4'b0};
    assign table_port_b = {table_address_b, 4'b0};

    DP16KD #(
        .DATA_WIDTH_A (18), .DATA_WIDTH_B (18), .REGMODE_A ("OUTREG"), .REGMODE_B ("OUTREG"),
        .RESETMODE ("SYNC"), .ASYNC_RESET_RELEASE ("SYNC"), .CSDECODE_A ("0b000"), .CSDECODE_B ("0b000"),
        .WRITEMODE_A ("NORMAL"), .WRITEMODE_B ("NORMAL"), .GSR ("DISABLED"),
        `INITVALS
        .INITVAL_3F (init_row(63))
    ) table_registered (
        .CLKA (clock_a), .CEA (table_enable_a), .WEA (1'b0), .OCEA (table_output_a), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        `BUS14(ADA, table_port_a), `BUS18(DIA, table_unused), `BUS18(DOA, table_out_a),
        .CLKB (clock_a), .CEB (table_enable_b), .WEB (1'b0), .OCEB (table_output_b), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        `BUS14(ADB, table_port_b), `BUS18(DIB, table_unused), `BUS18(DOB, table_out_b)
    );

    logic [17:0] table_read_a = '0, table_read_b = '0, table_shown_a = '0, table_shown_b = '0;

    always @(posedge clock_a) begin
        if (table_output_a) table_shown_a = table_read_a;
        if (table_output_b) table_shown_b = table_read_b;
        if (table_enable_a) table_read_a = init_word(table_address_a);
        if (table_enable_b) table_read_b = init_word(table_address_b);
        #0.5;
        if (table_out_a !== table_shown_a) mismatch("DP16KD 18-bit OUTREG port A", table_out_a, table_shown_a);
        if (table_out_b !== table_shown_b) mismatch("DP16KD 18-bit OUTREG port B", table_out_b, table_shown_b);
        table_checks++;
        table_address_a = 10'($urandom(seed));
        table_address_b = 10'($urandom(seed));
        table_enable_a  = $urandom(seed) % 4 != 0;
        table_enable_b  = $urandom(seed) % 4 != 0;
        table_output_a  = $urandom(seed) % 5 != 0;
        table_output_b  = $urandom(seed) % 5 != 0;
    end

    // ========================================================================
    // DP16KD 1024 x 18, no output register, read before write, async reset
    // ========================================================================

    logic [9:0]  dual_address_a, dual_address_b;
    logic [1:0]  dual_byte_a, dual_byte_b;
    logic [17:0] dual_data_a, dual_data_b, dual_out_a, dual_out_b;
    logic        dual_enable_a, dual_enable_b, dual_write_a, dual_write_b;
    logic        dual_reset_a = 1'b0, dual_reset_b = 1'b0;
    int          dual_checks;

    logic [13:0] dual_port_a;
    logic [13:0] dual_port_b;

    assign dual_port_a = {dual_address_a, 2'b0, dual_byte_a};
    assign dual_port_b = {dual_address_b, 2'b0, dual_byte_b};

    DP16KD #(
        .DATA_WIDTH_A (18), .DATA_WIDTH_B (18), .REGMODE_A ("NOREG"), .REGMODE_B ("NOREG"),
        .RESETMODE ("ASYNC"), .ASYNC_RESET_RELEASE ("ASYNC"), .CSDECODE_A ("0b000"), .CSDECODE_B ("0b000"),
        .WRITEMODE_A ("READBEFOREWRITE"), .WRITEMODE_B ("READBEFOREWRITE"), .GSR ("DISABLED"),
        .CLKAMUX ("CLKA"), .CLKBMUX ("CLKB"),
        `INITVALS
        .INITVAL_3F (init_row(63))
    ) dual_inferred (
        .CLKA (clock_a), .CEA (dual_enable_a), .WEA (dual_write_a), .OCEA (1'b1), .RSTA (dual_reset_a),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        `BUS14(ADA, dual_port_a), `BUS18(DIA, dual_data_a), `BUS18(DOA, dual_out_a),
        .CLKB (clock_b), .CEB (dual_enable_b), .WEB (dual_write_b), .OCEB (1'b1), .RSTB (dual_reset_b),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        `BUS14(ADB, dual_port_b), `BUS18(DIB, dual_data_b), `BUS18(DOB, dual_out_b)
    );

    logic [17:0] dual_memory [1024];
    logic [17:0] dual_read_a = '0, dual_read_b = '0;

    initial begin
        for (int word = 0; word < 1024; word++) dual_memory[word] = init_word(word);
        #0.5;
        dual_reset_a = 1'b1;
        dual_reset_b = 1'b1;
        #1.7;
        dual_reset_a = 1'b0;
        dual_reset_b = 1'b0;
    end

    // Each port: the read takes the word before its own write
    always @(posedge clock_a) begin
        if (dual_enable_a && !dual_reset_a) dual_read_a = dual_memory[dual_address_a];
        if (dual_enable_a && dual_write_a)
            for (int lane = 0; lane < 2; lane++)
                if (dual_byte_a[lane]) dual_memory[dual_address_a][9 * lane +: 9] = dual_data_a[9 * lane +: 9];
        #0.5;
        if (dual_out_a !== dual_read_a) mismatch("DP16KD 18-bit NOREG port A", dual_out_a, dual_read_a);
        dual_checks++;
        dual_address_a = 10'($urandom(seed) % 40);
        dual_byte_a    = $urandom(seed) % 3 == 0 ? 2'($urandom(seed)) : 2'b11;
        dual_data_a    = 18'($urandom(seed));
        dual_enable_a  = $urandom(seed) % 6 != 0;
        dual_write_a   = $urandom(seed) % 2 != 0;
        if ($urandom(seed) % 37 == 0) begin
            #1.5 dual_reset_a = 1'b1;
            #0.1 dual_read_a = '0;
            if (dual_out_a !== '0) mismatch("DP16KD 18-bit NOREG port A in reset", dual_out_a, '0);
            #0.6 dual_reset_a = 1'b0;
        end
    end

    always @(posedge clock_b) begin
        if (dual_enable_b && !dual_reset_b) dual_read_b = dual_memory[dual_address_b];
        if (dual_enable_b && dual_write_b)
            for (int lane = 0; lane < 2; lane++)
                if (dual_byte_b[lane]) dual_memory[dual_address_b][9 * lane +: 9] = dual_data_b[9 * lane +: 9];
        #0.5;
        if (dual_out_b !== dual_read_b) mismatch("DP16KD 18-bit NOREG port B", dual_out_b, dual_read_b);
        dual_checks++;
        dual_address_b = 10'($urandom(seed) % 40);
        dual_byte_b    = $urandom(seed) % 3 == 0 ? 2'($urandom(seed)) : 2'b11;
        dual_data_b    = 18'($urandom(seed));
        dual_enable_b  = $urandom(seed) % 6 != 0;
        dual_write_b   = $urandom(seed) % 2 != 0;
        if ($urandom(seed) % 37 == 0) begin
            #1.2 dual_reset_b = 1'b1;
            #0.1 dual_read_b = '0;
            if (dual_out_b !== '0) mismatch("DP16KD 18-bit NOREG port B in reset", dual_out_b, '0);
            #0.6 dual_reset_b = 1'b0;
        end
    end

    // ========================================================================
    // DP16KD 512 x 36, no output register, async reset
    // ========================================================================

    logic [8:0]  ring_write_address, ring_read_address;
    logic [3:0]  ring_byte_enable;
    logic [35:0] ring_data, ring_out;
    logic        ring_write_enable, ring_write_clock_enable, ring_read_enable;
    logic        ring_reset = 1'b0;
    int          ring_checks;

    logic [13:0] ring_port_a;
    logic [13:0] ring_port_b;

    assign ring_port_a = {ring_write_address, 1'b0, ring_byte_enable};
    assign ring_port_b = {ring_read_address, 5'b0};

    DP16KD #(
        .DATA_WIDTH_A (36), .DATA_WIDTH_B (36), .REGMODE_A ("NOREG"), .REGMODE_B ("NOREG"),
        .RESETMODE ("ASYNC"), .ASYNC_RESET_RELEASE ("ASYNC"), .CSDECODE_A ("0b000"), .CSDECODE_B ("0b000"),
        .GSR ("DISABLED"), .CLKAMUX ("CLKA"), .CLKBMUX ("CLKB")
    ) wide_inferred (
        .CLKA (clock_a), .CEA (ring_write_clock_enable), .WEA (ring_write_enable), .OCEA (1'b0), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        `BUS14(ADA, ring_port_a),
        `BUS18(DIA, ring_data), `BUS18HIGH(DIB, ring_data),
        .CLKB (clock_b), .CEB (ring_read_enable), .WEB (1'b0), .OCEB (1'b1), .RSTB (ring_reset),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        `BUS14(ADB, ring_port_b),
        `BUS18(DOA, ring_out), `BUS18HIGH(DOB, ring_out)
    );

    logic [35:0] ring_memory [512];
    logic [35:0] ring_read = '0;

    initial begin
        for (int word = 0; word < 512; word++) begin
            wide_memory[word] = '0;
            ring_memory[word] = '0;
        end
        #0.5 ring_reset = 1'b1;
        #1.7 ring_reset = 1'b0;
    end

    always @(posedge clock_a) begin
        if (ring_write_clock_enable && ring_write_enable)
            for (int lane = 0; lane < 4; lane++)
                if (ring_byte_enable[lane]) ring_memory[ring_write_address][9 * lane +: 9] = ring_data[9 * lane +: 9];
        #0.5;
        ring_write_address      = 9'($urandom(seed) % 24);
        ring_byte_enable        = $urandom(seed) % 3 == 0 ? 4'($urandom(seed)) : 4'hF;
        ring_data               = {4'($urandom(seed)), 32'($urandom(seed))};
        ring_write_enable       = $urandom(seed) % 5 != 0;
        ring_write_clock_enable = $urandom(seed) % 6 != 0;
    end

    always @(posedge clock_b) begin
        if (ring_read_enable && !ring_reset) ring_read = ring_memory[ring_read_address];
        #0.5;
        if (ring_out !== ring_read) mismatch("DP16KD 36-bit NOREG", ring_out, ring_read);
        ring_checks++;
        ring_read_address = 9'($urandom(seed) % 24);
        ring_read_enable  = $urandom(seed) % 4 != 0;
        if ($urandom(seed) % 37 == 0) begin
            #1.2 ring_reset = 1'b1;
            #0.1 ring_read = '0;
            if (ring_out !== '0) mismatch("DP16KD 36-bit NOREG in reset", ring_out, '0);
            #0.6 ring_reset = 1'b0;
        end
    end

    // ========================================================================
    // Result
    // ========================================================================

    initial begin
        {reg_a, reg_b, reg_signed_a, reg_signed_b, reg_enable, reg_reset} = '0;
        {wide_write_address, wide_byte_enable, wide_data, wide_write_enable, wide_write_clock_enable} = '0;
        {wide_read_address, wide_read_enable, wide_output_enable, wide_read_reset, wide_resets} = '0;
        {table_address_a, table_address_b, table_enable_a, table_enable_b, table_output_a, table_output_b} = '0;
        {dual_address_a, dual_byte_a, dual_data_a, dual_enable_a, dual_write_a} = '0;
        {dual_address_b, dual_byte_b, dual_data_b, dual_enable_b, dual_write_b} = '0;
        {ring_write_address, ring_byte_enable, ring_data, ring_write_enable, ring_write_clock_enable} = '0;
        {ring_read_address, ring_read_enable} = '0;
        {errors, reg_checks, direct_checks, wide_checks, table_checks, dual_checks, ring_checks} = '0;

        #200000;
        done = 1'b1;
        $display("NOTE   MULT18X18D registered       %6d cycles", reg_checks);
        $display("NOTE   MULT18X18D no register      %6d operand pairs", direct_checks);
        $display("NOTE   DP16KD 36-bit OUTREG        %6d read cycles, %0d with RSTB", wide_checks, wide_resets);
        $display("NOTE   DP16KD 18-bit OUTREG        %6d read cycles", table_checks);
        $display("NOTE   DP16KD 18-bit NOREG RBW     %6d read cycles", dual_checks);
        $display("NOTE   DP16KD 36-bit NOREG         %6d read cycles", ring_checks);
        if (errors != 0 || reg_checks < 10000 || direct_checks < 10000 || wide_checks < 10000 || wide_resets < 1000 ||
            table_checks < 10000 || dual_checks < 10000 || ring_checks < 10000)
            $display("FAIL tb_prims (%0d mismatches)", errors);
        else
            $display("PASS tb_prims");
        $finish;
    end

endmodule
