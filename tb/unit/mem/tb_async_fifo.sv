// ============================================================================
// tb_async_fifo.sv   Async FIFO order, reset handshake and level checks
// ============================================================================

`timescale 1ns / 1ps

module tb_async_fifo;

    parameter int  DEPTH      = 16;
    parameter real WR_PERIOD  = 20.0;
    parameter real RD_PERIOD  = 10.0;
    parameter int  WORDS      = 40000;
    parameter int  SEED       = 1;
    parameter int  RESET_GAP  = 4000;

    localparam int WIDTH = 32;
    localparam int LEVEL = $clog2(DEPTH);

    // ========================================================================
    // Clocks with drift
    // ========================================================================

    logic wr_clk = 1'b0;
    logic rd_clk = 1'b0;
    int   seed   = SEED;

    // Every half period is stretched or shrunk by up to 10 %, so the phase
    // between the two clocks wanders through every value.
    initial forever begin
        #(WR_PERIOD / 2.0 * (0.9 + 0.2 * ($unsigned($random(seed)) % 1000) / 1000.0));
        wr_clk = !wr_clk;
    end

    initial forever begin
        #(RD_PERIOD / 2.0 * (0.9 + 0.2 * ($unsigned($random(seed)) % 1000) / 1000.0));
        rd_clk = !rd_clk;
    end

    // ========================================================================
    // Device
    // ========================================================================

    logic             wr_rst = 1'b1;
    logic             rd_rst = 1'b1;
    logic             wr_en  = 1'b0;
    logic [WIDTH-1:0] wr_data;
    logic             wr_ready;
    logic             wr_active;
    logic [LEVEL:0]   wr_free;
    logic             rd_en  = 1'b0;
    logic             rd_valid;
    logic [WIDTH-1:0] rd_data;
    logic             rd_active;
    logic [LEVEL:0]   rd_level;

    async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

    // Icarus has no bind, so the Gray checks are instantiated on the hierarchy
    gray_code_check #(.WIDTH(LEVEL + 1), .NAME("wr_gray")) write_pointer_gray (
        .clock    (wr_clk),
        .clearing (dut.wr_clearing && dut.rd_ack_sync2),
        .code     (dut.wr_gray)
    );

    gray_code_check #(.WIDTH(LEVEL + 1), .NAME("rd_gray")) read_pointer_gray (
        .clock    (rd_clk),
        .clearing (dut.rd_acknowledging),
        .code     (dut.rd_gray)
    );

    // ========================================================================
    // Writer, epoch counted at every return to work
    // ========================================================================

    int   errors        = 0;
    int   accepted      = 0;
    int   read_count    = 0;
    int   epoch         = 0;
    int   sequence_next = 0;
    int   first_of_epoch [4096];
    logic writing       = 1'b1;
    int   wr_resets     = 0;
    int   rd_resets     = 0;
    int   level_at_reset = 0;

    assign wr_data = {8'(epoch), 24'(sequence_next)};

    // The epoch moves as soon as the writer turns active, ahead of the edge
    // that can take its first word.
    always @(posedge wr_active) begin
        epoch = epoch + 1;
        first_of_epoch[epoch] = sequence_next;
    end

    always @(posedge wr_clk) begin
        if (wr_rst && wr_ready) begin
            $display("ERROR %0t: writer ready during its reset", $time);
            errors++;
        end

        if (wr_en && wr_ready) begin
            accepted++;
            sequence_next <= sequence_next + 1;
        end

        if (wr_free > DEPTH) begin
            $display("ERROR %0t: wr_free %0d above depth", $time, wr_free);
            errors++;
        end

        wr_en <= writing && ($unsigned($random(seed)) % 100) < 70;
    end

    // ========================================================================
    // Reader and order check
    // ========================================================================

    int last_epoch    = 0;
    int last_sequence = -1;
    int read_epoch;
    int read_sequence;

    always @(posedge rd_clk) begin
        if (rd_rst && rd_valid) begin
            $display("ERROR %0t: reader valid during its reset", $time);
            errors++;
        end

        if (rd_level > DEPTH + 2) begin
            $display("ERROR %0t: rd_level %0d above depth", $time, rd_level);
            errors++;
        end

        if (rd_en && rd_valid) begin
            read_epoch    = int'(rd_data[31:24]);
            read_sequence = int'(rd_data[23:0]);
            read_count++;
            if (read_epoch != (epoch & 8'hFF)) begin
                $display("ERROR %0t: stale word of epoch %0d read in epoch %0d", $time, read_epoch, epoch);
                errors++;
            end else if (read_epoch == (last_epoch & 8'hFF)) begin
                if (read_sequence != last_sequence + 1) begin
                    $display("ERROR %0t: word %0d follows %0d", $time, read_sequence, last_sequence);
                    errors++;
                end
            end else if (read_sequence != (first_of_epoch[epoch] & 24'hFFFFFF)) begin
                $display("ERROR %0t: epoch %0d starts at word %0d, first written %0d",
                         $time, epoch, read_sequence, first_of_epoch[epoch]);
                errors++;
            end
            last_epoch    = epoch;
            last_sequence = read_sequence;
        end

        rd_en <= ($unsigned($random(seed)) % 100) < 60;
    end

    // ========================================================================
    // Pointer separation
    // ========================================================================

    // With both sides working, the stored count seen from either pointer
    // stays within the depth, so the pointers never pass.
    always @(posedge rd_clk) begin
        if (dut.wr_running && dut.rd_running) begin
            if (((dut.wr_bin - dut.rd_bin) & ((2 * DEPTH) - 1)) > DEPTH) begin
                $display("ERROR %0t: pointers passed, write %0d read %0d", $time, dut.wr_bin, dut.rd_bin);
                errors++;
            end
        end
    end

    // ========================================================================
    // Resets of either side at random, released on a clock edge
    // ========================================================================

    task automatic pulse_write_reset(input int cycles);
        if (rd_level > level_at_reset) level_at_reset = rd_level;
        wr_rst = 1'b1;
        repeat (cycles) @(posedge wr_clk);
        #0.1 wr_rst = 1'b0;
        wr_resets++;
    endtask

    task automatic pulse_read_reset(input int cycles);
        if (rd_level > level_at_reset) level_at_reset = rd_level;
        rd_rst = 1'b1;
        repeat (cycles) @(posedge rd_clk);
        #0.1 rd_rst = 1'b0;
        rd_resets++;
    endtask

    int choice;
    int quiet_target;

    initial begin
        repeat (4) @(posedge wr_clk);
        #0.3 wr_rst = 1'b0;
        repeat (3) @(posedge rd_clk);
        #0.1 rd_rst = 1'b0;

        while (accepted < WORDS) begin
            #(($unsigned($random(seed)) % RESET_GAP) * 1.0);
            choice = $unsigned($random(seed)) % 10;
            if (choice < 4)      pulse_write_reset(1 + $unsigned($random(seed)) % 12);
            else if (choice < 8) pulse_read_reset(1 + $unsigned($random(seed)) % 12);
            else fork
                pulse_write_reset(1 + $unsigned($random(seed)) % 6);
                pulse_read_reset(1 + $unsigned($random(seed)) % 6);
            join
        end

        // Quiet traffic, then drain and check that the last epoch arrives whole
        quiet_target = accepted + 500;
        wait (accepted >= quiet_target);
        writing = 1'b0;
        repeat (20 * DEPTH + 200) @(posedge rd_clk);
        if (last_sequence != sequence_next - 1) begin
            $display("ERROR: last word read %0d, last written %0d (level %0d, states %b%b %b%b%b, pointers %0d %0d, room %0d, stored %0d)", last_sequence, sequence_next - 1, rd_level, dut.wr_clearing, dut.wr_running, dut.rd_requesting, dut.rd_acknowledging, dut.rd_running, dut.wr_bin, dut.rd_bin, dut.wr_room, dut.rd_stored);
            errors++;
        end
        if (rd_level != 0 || wr_free != DEPTH) begin
            $display("ERROR: idle levels read %0d free %0d", rd_level, wr_free);
            errors++;
        end

        $display("async_fifo depth %0d wr %.1f ns rd %.1f ns: %0d written, %0d read, %0d write resets, %0d read resets, %0d epochs, up to %0d words stored at a reset",
                 DEPTH, WR_PERIOD, RD_PERIOD, accepted, read_count, wr_resets, rd_resets, epoch, level_at_reset);
        if (errors == 0) $display("PASS");
        else             $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #(WORDS * (WR_PERIOD + RD_PERIOD) * 40.0);
        $display("FAIL time-out");
        $finish;
    end

endmodule
