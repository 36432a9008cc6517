// ============================================================================
// ebr_memories.sv   Memories that Yosys maps onto DP16KD
// ============================================================================

// ============================================================================
// 1024 x 18, port A writes, both ports read, one clock
// ============================================================================

module ram_dual_shared (
    input  logic        clock,
    input  logic        enable_a, write_a, reset_a,
    input  logic        enable_b, reset_b,
    input  logic [1:0]  bytes_a,
    input  logic [9:0]  address_a, address_b,
    input  logic [17:0] data_a,
    output logic [17:0] read_a, read_b
);

    logic [17:0] words [1024];

    initial
        for (int word = 0; word < 1024; word++)
            words[word] = 18'(32'h9E37_79B9 * (word + 1) >> 7);

    always_ff @(posedge clock)
        if (enable_a && write_a)
            for (int lane = 0; lane < 2; lane++)
                if (bytes_a[lane]) words[address_a][9 * lane +: 9] <= data_a[9 * lane +: 9];

    always_ff @(posedge clock or posedge reset_a)
        if (reset_a)       read_a <= '0;
        else if (enable_a) read_a <= words[address_a];

    always_ff @(posedge clock or posedge reset_b)
        if (reset_b)       read_b <= '0;
        else if (enable_b) read_b <= words[address_b];

endmodule

// ============================================================================
// 1024 x 18, both ports read and write, two clocks
// ============================================================================

module ram_dual_split (
    input  logic        clock_a, enable_a, write_a, reset_a,
    input  logic        clock_b, enable_b, write_b, reset_b,
    input  logic [1:0]  bytes_a, bytes_b,
    input  logic [9:0]  address_a, address_b,
    input  logic [17:0] data_a, data_b,
    output logic [17:0] read_a, read_b
);

    logic [17:0] words [1024];

    initial
        for (int word = 0; word < 1024; word++)
            words[word] = 18'(32'h7F4A_7C15 * (word + 3) >> 9);

    always_ff @(posedge clock_a)
        if (enable_a && write_a)
            for (int lane = 0; lane < 2; lane++)
                if (bytes_a[lane]) words[address_a][9 * lane +: 9] <= data_a[9 * lane +: 9];

    always_ff @(posedge clock_b)
        if (enable_b && write_b)
            for (int lane = 0; lane < 2; lane++)
                if (bytes_b[lane]) words[address_b][9 * lane +: 9] <= data_b[9 * lane +: 9];

    always_ff @(posedge clock_a or posedge reset_a)
        if (reset_a)       read_a <= '0;
        else if (enable_a) read_a <= words[address_a];

    always_ff @(posedge clock_b or posedge reset_b)
        if (reset_b)       read_b <= '0;
        else if (enable_b) read_b <= words[address_b];

endmodule

// ============================================================================
// 512 x 36, write port with four byte enables, read port
// ============================================================================

module ram_wide_shared (
    input  logic        clock,
    input  logic        write_enable, read_enable, reset,
    input  logic [3:0]  bytes,
    input  logic [8:0]  write_address, read_address,
    input  logic [35:0] data,
    output logic [35:0] read_data
);

    logic [35:0] words [512];

    initial
        for (int word = 0; word < 512; word++)
            words[word] = {4'(word), 32'(32'h2545_F491 * (word + 7))};

    always_ff @(posedge clock)
        if (write_enable)
            for (int lane = 0; lane < 4; lane++)
                if (bytes[lane]) words[write_address][9 * lane +: 9] <= data[9 * lane +: 9];

    always_ff @(posedge clock or posedge reset)
        if (reset)            read_data <= '0;
        else if (read_enable) read_data <= words[read_address];

endmodule

module ram_wide_split (
    input  logic        write_clock, read_clock,
    input  logic        write_enable, read_enable, reset,
    input  logic [3:0]  bytes,
    input  logic [8:0]  write_address, read_address,
    input  logic [35:0] data,
    output logic [35:0] read_data
);

    logic [35:0] words [512];

    initial
        for (int word = 0; word < 512; word++)
            words[word] = {4'(word + 9), 32'(32'h6C8E_9CF5 * (word + 2))};

    always_ff @(posedge write_clock)
        if (write_enable)
            for (int lane = 0; lane < 4; lane++)
                if (bytes[lane]) words[write_address][9 * lane +: 9] <= data[9 * lane +: 9];

    always_ff @(posedge read_clock or posedge reset)
        if (reset)            read_data <= '0;
        else if (read_enable) read_data <= words[read_address];

endmodule

// ============================================================================
// 1024 x 18 table, port A only
// ============================================================================

module rom_table (
    input  logic        clock,
    input  logic [9:0]  address,
    output logic [17:0] read_data
);

    logic [17:0] words [1024];

    initial
        for (int word = 0; word < 1024; word++)
            words[word] = 18'(32'hC2B2_AE35 * (word + 5) >> 11);

    always_ff @(posedge clock)
        read_data <= words[address];

endmodule
