// ============================================================================
// gray_code_check.sv   One-bit steps of every crossing Gray code
// ============================================================================

module gray_code_check #(
    parameter int    WIDTH = 16,
    parameter string NAME  = "gray"
) (
    input logic             clock,
    input logic             clearing,
    input logic [WIDTH-1:0] code
);

    logic [WIDTH-1:0] last_code;
    logic             last_clearing;
    logic             started;

    initial started = 1'b0;

    // A clear may zero the code in one step, because the peer ignores it
    // until the clear handshake or the domain reset has been seen
    always @(posedge clock) begin
        if (started && !$isunknown(last_code) && !$isunknown(code)) begin
            if (last_clearing && code != last_code && code != '0)
                $fatal(1, "%m: %s cleared to %h, expected 0", NAME, code);
            if (!last_clearing && $countones(code ^ last_code) > 1)
                $fatal(1, "%m: %s stepped from %h to %h, %0d bits in one edge",
                       NAME, last_code, code, $countones(code ^ last_code));
        end
        last_code     <= code;
        last_clearing <= clearing;
        started       <= 1'b1;
    end

endmodule

// Icarus has no bind, so its testbenches instantiate the checks by hierarchy
`ifndef __ICARUS__
bind async_fifo gray_code_check #(.WIDTH(ADDR + 1), .NAME("wr_gray")) write_pointer_gray (
    .clock    (wr_clk),
    .clearing (wr_clearing && rd_ack_sync2),
    .code     (wr_gray)
);

bind async_fifo gray_code_check #(.WIDTH(ADDR + 1), .NAME("rd_gray")) read_pointer_gray (
    .clock    (rd_clk),
    .clearing (rd_acknowledging),
    .code     (rd_gray)
);

bind map_scheduler gray_code_check #(.WIDTH(16), .NAME("written_gray")) written_gray_check (
    .clock    (clk_fe),
    .clearing (rst_fe),
    .code     (written_gray)
);
`endif
