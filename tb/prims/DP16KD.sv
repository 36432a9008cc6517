// ============================================================================
// DP16KD.sv   Model of the 16-kbit block RAM with output registers
// ============================================================================

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter GSR                 = "ENABLED",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0
) (
    input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
    input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  logic ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  logic ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // ========================================================================
    // Supported configurations
    // ========================================================================

    // Two modes are modelled with the output registers in use: 512 x 36
    // written through port A and read through port B, and 1024 x 18 read
    // through both ports with its contents from INITVAL.
    localparam bit WIDE       = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;
    localparam bit NARROW     = DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18;
    localparam bit REGISTERED =
        (WIDE || NARROW) && REGMODE_A == "OUTREG" && REGMODE_B == "OUTREG" &&
        RESETMODE == "SYNC" && ASYNC_RESET_RELEASE == "SYNC" &&
        WRITEMODE_A == "NORMAL" && WRITEMODE_B == "NORMAL";

    // Two more are the memories that Yosys infers, without output registers
    // and with an asynchronous reset of the read data: the same 512 x 36,
    // and 1024 x 18 written and read through both ports, read before write.
    // Mode strings of unequal length are compared here.
    /* verilator lint_off WIDTHEXPAND */
    /* verilator lint_off WIDTHTRUNC */
    localparam bit INFERRED =
        REGMODE_A == "NOREG" && REGMODE_B == "NOREG" &&
        RESETMODE == "ASYNC" && ASYNC_RESET_RELEASE == "ASYNC" &&
        ((WIDE && WRITEMODE_A == "NORMAL" && WRITEMODE_B == "NORMAL") ||
         (NARROW && WRITEMODE_A == "READBEFOREWRITE" && WRITEMODE_B == "READBEFOREWRITE"));
    /* verilator lint_on WIDTHTRUNC */
    /* verilator lint_on WIDTHEXPAND */

    localparam bit SUPPORTED =
        (REGISTERED || INFERRED) &&
        CSDECODE_A == "0b000" && CSDECODE_B == "0b000" &&
        CLKAMUX == "CLKA" && CLKBMUX == "CLKB" &&
        (GSR == "ENABLED" || GSR == "DISABLED");

    initial
        if (!SUPPORTED)
            $fatal(1, "DP16KD %m: configuration not modelled");

    // ========================================================================
    // Port buses
    // ========================================================================

    logic [13:0] address_a;
    // The low bits of port B select bytes for writes, which it never does
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] address_b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [35:0] write_word;
    logic [2:0]  select_a;
    logic [2:0]  select_b;

    assign address_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    assign write_word = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                         DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                         DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign select_a   = {CSA2, CSA1, CSA0};
    assign select_b   = {CSB2, CSB1, CSB0};

    // ========================================================================
    // Contents
    // ========================================================================

    // A 36-bit word w is held as 18-bit words 2w (bits 17:0) and 2w + 1.
    logic [17:0] words [1024];

    function automatic logic [319:0] init_row(input int row);
        case (row)
             0:      init_row = INITVAL_00;
             1:      init_row = INITVAL_01;
             2:      init_row = INITVAL_02;
             3:      init_row = INITVAL_03;
             4:      init_row = INITVAL_04;
             5:      init_row = INITVAL_05;
             6:      init_row = INITVAL_06;
             7:      init_row = INITVAL_07;
             8:      init_row = INITVAL_08;
             9:      init_row = INITVAL_09;
            10:      init_row = INITVAL_0A;
            11:      init_row = INITVAL_0B;
            12:      init_row = INITVAL_0C;
            13:      init_row = INITVAL_0D;
            14:      init_row = INITVAL_0E;
            15:      init_row = INITVAL_0F;
            16:      init_row = INITVAL_10;
            17:      init_row = INITVAL_11;
            18:      init_row = INITVAL_12;
            19:      init_row = INITVAL_13;
            20:      init_row = INITVAL_14;
            21:      init_row = INITVAL_15;
            22:      init_row = INITVAL_16;
            23:      init_row = INITVAL_17;
            24:      init_row = INITVAL_18;
            25:      init_row = INITVAL_19;
            26:      init_row = INITVAL_1A;
            27:      init_row = INITVAL_1B;
            28:      init_row = INITVAL_1C;
            29:      init_row = INITVAL_1D;
            30:      init_row = INITVAL_1E;
            31:      init_row = INITVAL_1F;
            32:      init_row = INITVAL_20;
            33:      init_row = INITVAL_21;
            34:      init_row = INITVAL_22;
            35:      init_row = INITVAL_23;
            36:      init_row = INITVAL_24;
            37:      init_row = INITVAL_25;
            38:      init_row = INITVAL_26;
            39:      init_row = INITVAL_27;
            40:      init_row = INITVAL_28;
            41:      init_row = INITVAL_29;
            42:      init_row = INITVAL_2A;
            43:      init_row = INITVAL_2B;
            44:      init_row = INITVAL_2C;
            45:      init_row = INITVAL_2D;
            46:      init_row = INITVAL_2E;
            47:      init_row = INITVAL_2F;
            48:      init_row = INITVAL_30;
            49:      init_row = INITVAL_31;
            50:      init_row = INITVAL_32;
            51:      init_row = INITVAL_33;
            52:      init_row = INITVAL_34;
            53:      init_row = INITVAL_35;
            54:      init_row = INITVAL_36;
            55:      init_row = INITVAL_37;
            56:      init_row = INITVAL_38;
            57:      init_row = INITVAL_39;
            58:      init_row = INITVAL_3A;
            59:      init_row = INITVAL_3B;
            60:      init_row = INITVAL_3C;
            61:      init_row = INITVAL_3D;
            62:      init_row = INITVAL_3E;
            63:      init_row = INITVAL_3F;
            default: init_row = '0;
        endcase
    endfunction

    initial begin
        logic [319:0] row_bits;
        for (int row = 0; row < 64; row++) begin
            row_bits = init_row(row);
            for (int slot = 0; slot < 16; slot++)
                words[16 * row + slot] = row_bits[20 * slot +: 18];
        end
    end

    // ========================================================================
    // Collisions between the ports
    // ========================================================================

    // A read on one port at the edge that writes the same word through the
    // other port has no defined result, and Yosys puts read-old logic around
    // the block when the two ports share a clock. The words keep the order
    // of the blocks below, so each collision is counted and the first one
    // reported. Each port stamps its edge, and the port that finds the other
    // stamp at the same time checks the pair.
    int          collisions;
    realtime     edge_time_a;
    realtime     edge_time_b;
    logic        edge_read_a, edge_write_a, edge_read_b, edge_write_b;
    logic [9:0]  edge_word_a, edge_word_b;

    initial begin
        collisions  = 0;
        edge_time_a = -1.0;
        edge_time_b = -1.0;
    end

    function automatic bit collide(input logic read_here, input logic write_here, input logic [9:0] word_here,
                                   input logic read_there, input logic write_there, input logic [9:0] word_there);
        bit same_word = WIDE ? word_here[9:1] == word_there[9:1] : word_here == word_there;
        return same_word && ((write_here && (read_there || write_there)) || (read_here && write_there));
    endfunction

    task automatic report_collision(input logic [9:0] word);
        collisions++;
        if (collisions == 1)
            $warning("DP16KD: word %0d read and written through both ports at one edge, result undefined", word);
    endtask

    /* verilator lint_off BLKSEQ */
    always @(posedge CLKA) begin
        edge_time_a  = $realtime;
        edge_read_a  = CEA && select_a == 3'b000 && !WIDE;
        edge_write_a = CEA && select_a == 3'b000 && WEA && (WIDE ? address_a[3:0] != 4'b0 : address_a[1:0] != 2'b0);
        edge_word_a  = WIDE ? {address_a[13:5], 1'b0} : address_a[13:4];
        if (edge_time_b == edge_time_a &&
            collide(edge_read_a, edge_write_a, edge_word_a, edge_read_b, edge_write_b, edge_word_b))
            report_collision(edge_word_a);
    end

    always @(posedge CLKB) begin
        edge_time_b  = $realtime;
        edge_read_b  = CEB && select_b == 3'b000;
        edge_write_b = CEB && select_b == 3'b000 && WEB && INFERRED && !WIDE && address_b[1:0] != 2'b0;
        edge_word_b  = WIDE ? {address_b[13:5], 1'b0} : address_b[13:4];
        if (edge_time_a == edge_time_b &&
            collide(edge_read_b, edge_write_b, edge_word_b, edge_read_a, edge_write_a, edge_word_a))
            report_collision(edge_word_b);
    end
    /* verilator lint_on BLKSEQ */

    if (INFERRED) begin : g_inferred

        // ====================================================================
        // Writes
        // ====================================================================

        // The byte enables are ADA[3:0] in the 36-bit mode and ADx[1:0] in
        // the 18-bit mode.
        /* verilator lint_off MULTIDRIVEN */
        always @(posedge CLKA)
            if (CEA && select_a == 3'b000 && WEA) begin
                if (WIDE) begin
                    for (int lane = 0; lane < 4; lane++)
                        if (address_a[lane])
                            words[{address_a[13:5], lane[1]}][9 * lane[0] +: 9] <= write_word[9 * lane +: 9];
                end else begin
                    for (int lane = 0; lane < 2; lane++)
                        if (address_a[lane])
                            words[address_a[13:4]][9 * lane +: 9] <= write_word[9 * lane +: 9];
                end
            end

        always @(posedge CLKB)
            if (CEB && select_b == 3'b000 && WEB && !WIDE)
                for (int lane = 0; lane < 2; lane++)
                    if (address_b[lane])
                        words[address_b[13:4]][9 * lane +: 9] <= write_word[18 + 9 * lane +: 9];
        /* verilator lint_on MULTIDRIVEN */

        // ====================================================================
        // Read data
        // ====================================================================

        // The words are written with nonblocking assignments, so a read in
        // the cycle of a write on the same port returns the old word.
        logic [17:0] read_a;
        logic [35:0] read_b;

        always @(posedge CLKA or posedge RSTA)
            if (RSTA)
                read_a <= '0;
            else if (CEA && select_a == 3'b000 && !WIDE)
                read_a <= words[address_a[13:4]];

        always @(posedge CLKB or posedge RSTB)
            if (RSTB)
                read_b <= '0;
            else if (CEB && select_b == 3'b000)
                read_b <= WIDE ? {words[{address_b[13:5], 1'b1}], words[{address_b[13:5], 1'b0}]}
                               : {18'd0, words[address_b[13:4]]};

        assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
                DOB2, DOB1, DOB0} = WIDE ? read_b[35:18] : read_b[17:0];
        assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
                DOA2, DOA1, DOA0} = WIDE ? read_b[17:0] : read_a;

    end else begin : g_registered

        // ====================================================================
        // Port A
        // ====================================================================

        // In the wide mode ADA[3:0] enable the four 9-bit bytes of the word.
        logic [17:0] latch_a;
        logic [17:0] output_a;

        initial begin
            latch_a  = '0;
            output_a = '0;
        end

        always @(posedge CLKA) begin
            if (RSTA !== 1'b0 || select_a !== 3'b000)
                $error("DP16KD %m: port A reset or chip select not modelled");
            if (CEA) begin
                if (WIDE) begin
                    if (WEA)
                        for (int lane = 0; lane < 4; lane++)
                            if (address_a[lane])
                                words[{address_a[13:5], lane[1]}][9 * lane[0] +: 9] <= write_word[9 * lane +: 9];
                end else begin
                    if (WEA)
                        $error("DP16KD %m: write in the 18-bit mode not modelled");
                    latch_a <= words[address_a[13:4]];
                end
            end
            if (OCEA)
                output_a <= latch_a;
        end

        // ====================================================================
        // Port B
        // ====================================================================

        logic [35:0] latch_b;
        logic [35:0] output_b;

        initial begin
            latch_b  = '0;
            output_b = '0;
        end

        // RSTB clears the output register at the edge and takes priority over
        // OCEB. The model leaves the read latch alone under RSTB; the design
        // holds RSTB low at both edges after a read address, so it does not
        // depend on that choice.
        always @(posedge CLKB) begin
            if (select_b !== 3'b000)
                $error("DP16KD %m: port B chip select not modelled");
            if (WEB)
                $error("DP16KD %m: write through port B not modelled");
            if (CEB) begin
                if (WIDE)
                    latch_b <= {words[{address_b[13:5], 1'b1}], words[{address_b[13:5], 1'b0}]};
                else
                    latch_b <= {18'd0, words[address_b[13:4]]};
            end
            if (RSTB)
                output_b <= '0;
            else if (OCEB)
                output_b <= latch_b;
        end

        // ====================================================================
        // Outputs
        // ====================================================================

        // In the wide mode both output halves come from the port B registers.
        assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
                DOB1, DOB0} = WIDE ? output_b[35:18] : output_b[17:0];
        assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
                DOA1, DOA0} = WIDE ? output_b[17:0] : output_a;

    end

endmodule
