// ============================================================================
// tb_ccu2c.sv   CCU2C output trace for model comparison
// ============================================================================

`timescale 1ns / 1ps

module tb_ccu2c;

    // ========================================================================
    // Configurations
    // ========================================================================

    // Slice 0 carries the INIT pair of every CCU2C in the netlists, cells 1 to
    // 3 the same pair with the other injection settings, and the rest draw
    // both INITs and both settings from a fixed hash of the slice number.
    localparam int SLICES = 64;

    function automatic logic [31:0] hash(input int slice, input int salt);
        logic [31:0] value = 32'(slice) * 32'h9E37_79B9 ^ 32'(salt) * 32'h85EB_CA6B;
        value ^= value >> 15;
        value *= 32'h2C1B_3C6D;
        value ^= value >> 12;
        return value;
    endfunction

    function automatic logic [15:0] init_of(input int slice, input int half);
        logic [31:0] drawn = hash(slice, half);
        return slice < 4 ? 16'h96AA : drawn[15:0];
    endfunction

    function automatic bit inject_of(input int slice, input int half);
        logic [31:0] drawn = hash(slice, 2 + half);
        if (slice < 4)
            return half == 0 ? slice == 1 || slice == 2 : slice == 1 || slice == 3;
        return drawn[7];
    endfunction

    // ========================================================================
    // Cells
    // ========================================================================

    logic [8:0] inputs [SLICES];
    logic [2:0] outputs [SLICES];

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        CCU2C #(
            .INIT0     (init_of(slice, 0)),
            .INIT1     (init_of(slice, 1)),
            .INJECT1_0 (inject_of(slice, 0) ? "YES" : "NO"),
            .INJECT1_1 (inject_of(slice, 1) ? "YES" : "NO")
        ) carry (
            .CIN  (inputs[slice][8]),
            .A0   (inputs[slice][0]), .B0 (inputs[slice][1]), .C0 (inputs[slice][2]), .D0 (inputs[slice][3]),
            .A1   (inputs[slice][4]), .B1 (inputs[slice][5]), .C1 (inputs[slice][6]), .D1 (inputs[slice][7]),
            .S0   (outputs[slice][0]),
            .S1   (outputs[slice][1]),
            .COUT (outputs[slice][2])
        );
    end

    // ========================================================================
    // Stimulus and trace
    // ========================================================================

    // Every input combination in order, then random ones. A line holds the
    // slice, its INITs and settings, the inputs and the three outputs.
    localparam int SWEEP  = 512;
    localparam int RANDOM = 4096;

    int    seed = 5;
    int    trace;
    string trace_name;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            $fatal(1, "tb_ccu2c: no +trace file");
        trace = $fopen(trace_name, "w");
        for (int step = 0; step < SWEEP + RANDOM; step++) begin
            for (int slice = 0; slice < SLICES; slice++)
                inputs[slice] = step < SWEEP ? 9'(step) : 9'($urandom(seed));
            #1;
            for (int slice = 0; slice < SLICES; slice++)
                $fdisplay(trace, "%2d %04h %04h %0d%0d %03h %b", slice, init_of(slice, 0), init_of(slice, 1),
                          inject_of(slice, 0), inject_of(slice, 1), inputs[slice], outputs[slice]);
        end
        $fclose(trace);
        $finish;
    end

endmodule
