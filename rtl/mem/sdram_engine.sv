// ============================================================================
// sdram_engine.sv   SDRAM timing, refresh and burst command sequencer
// ============================================================================

module sdram_engine #(
    parameter int CAS_LATENCY      = 2,
    parameter int INIT_WAIT        = 20000,
    parameter int REFRESH_INTERVAL = 768,
    parameter int T_RCD            = 2,
    parameter int T_RP             = 2,
    parameter int T_RAS            = 5,
    parameter int T_RC             = 7,
    parameter int T_WR             = 2,
    parameter int T_RFC            = 7,
    parameter int T_MRD            = 2,
    parameter int T_RRD            = 2
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        request_valid,
    input  logic        request_write,
    input  logic [23:3] request_address,
    input  logic [1:0]  request_client,
    input  logic        request_precharge,
    output logic        request_take,

    output logic [1:0]  write_client,
    output logic [2:0]  write_index,
    input  logic [15:0] write_word,
    output logic        write_done,

    output logic        read_valid,
    output logic [15:0] read_data,

    output logic        initialised,

    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_addr,
    output logic [1:0]  sdram_dqm,
    output logic [15:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [15:0] sdram_dq_in
);

    // ========================================================================
    // Commands and derived delays
    // ========================================================================

    // {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] CMD_NOP       = 4'b0111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;

    localparam int BURST         = 8;
    localparam int READ_TO_WRITE = BURST + CAS_LATENCY + 1;
    localparam int WRITE_TO_PRE  = BURST + T_WR - 1;
    localparam int INIT_REFRESHES = 8;

    // Two fabric stages and the I/O-cell output register lead to the pin,
    // and the I/O-cell input register follows CAS_LATENCY clocks later.
    localparam int READ_PIPE     = CAS_LATENCY + 3;

    // Burst length 8, sequential, programmed write bursts
    localparam logic [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b011};

    // Timers are thermometer codes: bit i is set while more than i cycles
    // remain. Counting down is a shift and a later deadline is an OR, so no
    // carry chain or comparison lies between the command choice and the
    // ready flags. Bits above the longest load stay zero and are trimmed.
    typedef logic [15:0] timer_t;

    function automatic timer_t span(input int cycles);
        return timer_t'((32'd1 << (cycles - 1)) - 1);
    endfunction

    // ========================================================================
    // Bank and bus timers
    // ========================================================================

    logic        bank_open       [4];
    logic [12:0] bank_row        [4];
    timer_t      activate_wait   [4];
    timer_t      precharge_wait  [4];
    timer_t      column_wait     [4];
    timer_t      bus_wait;
    timer_t      turn_wait;
    timer_t      rrd_wait;
    logic        activate_ready  [4];
    logic        precharge_ready [4];
    logic        column_ready    [4];
    logic        bus_ready;
    logic        turn_ready;
    logic        rrd_ready;

    for (genvar b = 0; b < 4; b++) begin : g_ready
        assign activate_ready[b]  = !activate_wait[b][0];
        assign precharge_ready[b] = !precharge_wait[b][0];
        assign column_ready[b]    = !column_wait[b][0];
    end

    assign bus_ready  = !bus_wait[0];
    assign turn_ready = !turn_wait[0];
    assign rrd_ready  = !rrd_wait[0];

    // ========================================================================
    // Initialisation and refresh
    // ========================================================================

    typedef enum logic [2:0] {
        INIT_DELAY, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, RUNNING
    } init_state_t;

    init_state_t init_state;
    logic [14:0] init_count;
    logic        init_expired;
    logic [3:0]  init_refreshes;
    logic [9:0]  refresh_count;
    logic [1:0]  refresh_pending;

    // ========================================================================
    // Request in service
    // ========================================================================

    // A request is decoded in the cycle after it is taken. From then on its
    // row hit follows every ACTIVE and PRECHARGE of its bank.
    logic        current_valid;
    logic        current_decoded;
    logic        current_write;
    logic [1:0]  current_bank;
    logic [12:0] current_row;
    logic [8:3]  current_column;
    logic [1:0]  current_client;
    logic        current_open;
    logic        current_hit;
    logic        current_precharge;

    assign request_take = initialised && !current_valid && request_valid;

    // ========================================================================
    // Command choice
    // ========================================================================

    // One flag per command, so the timers and the bank state decode no
    // command code. Every bank command except LOAD MODE goes to the bank of
    // the request in service. A request may ask for every bank to be closed
    // first. The self-test asks at each change of bank, because with a faulty
    // bank line the device can hold open a bank that the engine believes
    // closed.
    logic        any_open;
    logic        all_precharge_ready;
    logic        all_activate_ready;
    logic        refresh_wanted;
    logic        serve;
    logic        serve_burst;
    logic        issue_precharge;
    logic        precharge_all;
    logic        issue_refresh;
    logic        issue_mode;
    logic        issue_active;
    logic        issue_read;
    logic        issue_write;

    always_comb begin
        any_open            = 1'b0;
        all_precharge_ready = 1'b1;
        all_activate_ready  = 1'b1;
        for (int b = 0; b < 4; b++) begin
            if (bank_open[b]) any_open = 1'b1;
            if (bank_open[b] && !precharge_ready[b]) all_precharge_ready = 1'b0;
            if (!activate_ready[b]) all_activate_ready = 1'b0;
        end
    end

    always_comb begin
        refresh_wanted  = initialised && refresh_pending != '0;
        serve           = initialised && refresh_pending == '0 && current_decoded;
        serve_burst     = serve && !current_precharge;

        precharge_all   = (init_state == INIT_PRECHARGE && init_expired)
                       || (refresh_wanted && any_open && all_precharge_ready)
                       || (serve && current_precharge && all_precharge_ready);
        issue_precharge = precharge_all
                       || (serve_burst && !current_hit && current_open && precharge_ready[current_bank]);
        issue_refresh   = (init_state == INIT_REFRESH && all_activate_ready && init_expired)
                       || (refresh_wanted && !any_open && all_activate_ready);
        issue_mode      = init_state == INIT_MODE && all_activate_ready;
        issue_active    = serve_burst && !current_hit && !current_open
                       && activate_ready[current_bank] && rrd_ready;
        issue_read      = serve_burst && current_hit && !current_write
                       && column_ready[current_bank] && bus_ready;
        issue_write     = serve_burst && current_hit && current_write
                       && column_ready[current_bank] && bus_ready && turn_ready;
    end

    logic [3:0]  command;
    logic [1:0]  command_bank;
    logic [12:0] command_addr;

    always_comb begin
        command      = CMD_NOP;
        command_bank = current_bank;
        command_addr = '0;

        if (issue_precharge) command = CMD_PRECHARGE;
        if (issue_refresh)   command = CMD_REFRESH;
        if (issue_active)    command = CMD_ACTIVE;
        if (issue_read)      command = CMD_READ;
        if (issue_write)     command = CMD_WRITE;
        if (issue_mode)      command = CMD_MODE;

        if (precharge_all) command_addr = 13'h0400;
        if (issue_active)  command_addr = current_row;
        if (issue_read || issue_write) command_addr = {4'b0000, current_column, 3'b000};
        if (issue_mode) begin
            command_bank = 2'b00;
            command_addr = MODE_WORD;
        end
    end

    logic refresh_due;
    logic refresh_served;

    assign refresh_due    = initialised && refresh_count == '0;
    assign refresh_served = initialised && issue_refresh;

    // ========================================================================
    // Timer update
    // ========================================================================

    timer_t activate_next  [4];
    timer_t precharge_next [4];
    timer_t column_next    [4];
    timer_t bus_next;
    timer_t turn_next;
    timer_t rrd_next;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            activate_next[b]  = activate_wait[b] >> 1;
            precharge_next[b] = precharge_wait[b] >> 1;
            column_next[b]    = column_wait[b] >> 1;
        end
        bus_next  = bus_wait >> 1;
        turn_next = turn_wait >> 1;
        rrd_next  = rrd_wait >> 1;

        if (issue_active) begin
            column_next[current_bank]    |= span(T_RCD);
            precharge_next[current_bank] |= span(T_RAS);
            activate_next[current_bank]  |= span(T_RC);
            rrd_next                     |= span(T_RRD);
        end
        if (issue_read) begin
            bus_next                     |= span(BURST);
            turn_next                    |= span(READ_TO_WRITE);
            precharge_next[current_bank] |= span(BURST);
        end
        if (issue_write) begin
            bus_next                     |= span(BURST);
            precharge_next[current_bank] |= span(WRITE_TO_PRE);
        end
        for (int b = 0; b < 4; b++) begin
            if (precharge_all || (issue_precharge && current_bank == 2'(b)))
                activate_next[b] |= span(T_RP);
            if (issue_refresh) activate_next[b] |= span(T_RFC);
            if (issue_mode)    activate_next[b] |= span(T_MRD);
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int b = 0; b < 4; b++) begin
                activate_wait[b]  <= '0;
                precharge_wait[b] <= '0;
                column_wait[b]    <= '0;
            end
            bus_wait  <= '0;
            turn_wait <= '0;
            rrd_wait  <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                activate_wait[b]  <= activate_next[b];
                precharge_wait[b] <= precharge_next[b];
                column_wait[b]    <= column_next[b];
            end
            bus_wait  <= bus_next;
            turn_wait <= turn_next;
            rrd_wait  <= rrd_next;
        end
    end

    // ========================================================================
    // State update
    // ========================================================================

    logic [3:0]  command_q;
    logic        write_active;
    logic        write_last;
    logic [1:0]  bank_q;
    logic [12:0] addr_q;
    logic        read_active;
    logic [2:0]  read_index;
    logic [14:0] init_count_next;

    always_comb begin
        init_count_next = init_count == '0 ? '0 : init_count - 1'b1;
        if (issue_precharge) init_count_next = 15'(T_RP - 1);
        if (issue_mode)      init_count_next = 15'(T_MRD - 1);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            init_state      <= INIT_DELAY;
            init_count      <= 15'(INIT_WAIT - 1);
            init_expired    <= 1'(INIT_WAIT <= 1);
            init_refreshes  <= '0;
            initialised     <= 1'b0;
            refresh_count   <= '0;
            refresh_pending <= '0;
            for (int b = 0; b < 4; b++) begin
                bank_open[b] <= 1'b0;
                bank_row[b]  <= '0;
            end
            current_valid     <= 1'b0;
            current_decoded   <= 1'b0;
            current_write     <= 1'b0;
            current_bank      <= '0;
            current_row       <= '0;
            current_column    <= '0;
            current_client    <= '0;
            current_open      <= 1'b0;
            current_hit       <= 1'b0;
            current_precharge <= 1'b0;
            command_q         <= CMD_NOP;
            bank_q            <= '0;
            addr_q            <= '0;
            write_active      <= 1'b0;
            write_last        <= 1'b0;
            write_client      <= '0;
            write_index       <= '0;
            read_active       <= 1'b0;
            read_index        <= '0;
        end else begin
            // Initialisation sequence
            init_count   <= init_count_next;
            init_expired <= init_count_next == '0;
            case (init_state)
                INIT_DELAY: if (init_expired) init_state <= INIT_PRECHARGE;
                INIT_PRECHARGE: if (issue_precharge) init_state <= INIT_REFRESH;
                INIT_REFRESH: if (issue_refresh) begin
                    init_refreshes <= init_refreshes + 1'b1;
                    if (init_refreshes == 4'(INIT_REFRESHES - 1)) init_state <= INIT_MODE;
                end
                INIT_MODE: if (issue_mode) init_state <= INIT_SETTLE;
                INIT_SETTLE: if (init_expired) begin
                    init_state  <= RUNNING;
                    initialised <= 1'b1;
                end
                default: ;
            endcase

            // Refresh interval, counted from the end of initialisation
            if (!initialised || refresh_count == '0)
                refresh_count <= 10'(REFRESH_INTERVAL - 1);
            else
                refresh_count <= refresh_count - 1'b1;

            if (refresh_due && !refresh_served && refresh_pending != 2'b11)
                refresh_pending <= refresh_pending + 1'b1;
            else if (refresh_served && !refresh_due)
                refresh_pending <= refresh_pending - 1'b1;

            // Request decode
            if (request_take) begin
                current_valid     <= 1'b1;
                current_decoded   <= 1'b0;
                current_write     <= request_write;
                current_bank      <= request_address[23:22];
                current_row       <= request_address[21:9];
                current_column    <= request_address[8:3];
                current_client    <= request_client;
                current_precharge <= request_precharge;
            end else if (current_valid && !current_decoded) begin
                current_decoded   <= 1'b1;
                current_open      <= bank_open[current_bank];
                current_hit       <= bank_open[current_bank] && bank_row[current_bank] == current_row;
                current_precharge <= current_precharge && any_open;
            end

            // Bank state
            if (issue_active) begin
                bank_open[current_bank] <= 1'b1;
                bank_row[current_bank]  <= current_row;
                current_open            <= 1'b1;
                current_hit             <= 1'b1;
            end

            if (issue_read || issue_write) begin
                current_valid   <= 1'b0;
                current_decoded <= 1'b0;
            end

            // Every PRECHARGE closes the bank in service, alone or with all
            if (issue_precharge) begin
                for (int b = 0; b < 4; b++)
                    if (precharge_all || current_bank == 2'(b)) bank_open[b] <= 1'b0;
                current_open <= 1'b0;
                current_hit  <= 1'b0;
                if (precharge_all) current_precharge <= 1'b0;
            end

            command_q <= command;
            bank_q    <= command_bank;
            addr_q    <= command_addr;

            // Data phase of a burst
            if (issue_write) begin
                write_active <= 1'b1;
                write_client <= current_client;
                write_index  <= '0;
            end else if (write_active) begin
                if (write_index == 3'd7) write_active <= 1'b0;
                write_index <= write_index + 1'b1;
            end
            write_last <= !issue_write && write_active && write_index == 3'd6;

            if (issue_read) begin
                read_active <= 1'b1;
                read_index  <= '0;
            end else if (read_active) begin
                if (read_index == 3'd7) read_active <= 1'b0;
                read_index <= read_index + 1'b1;
            end
        end
    end

    // The last word of a burst is flagged from a register, because
    // write_done reaches about a hundred register enables in the writers.
    assign write_done = write_last;

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst) begin
        if (!rst && write_last != (write_active && write_index == 3'd7))
            $error("sdram_engine: write_last out of step with the burst index");
    end
`endif

    // ========================================================================
    // Output stage towards the I/O cells
    // ========================================================================

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sdram_cke    <= 1'b0;
            sdram_cs_n   <= 1'b1;
            sdram_ras_n  <= 1'b1;
            sdram_cas_n  <= 1'b1;
            sdram_we_n   <= 1'b1;
            sdram_ba     <= '0;
            sdram_addr   <= '0;
            sdram_dqm    <= 2'b11;
            sdram_dq_out <= '0;
            sdram_dq_oe  <= 1'b0;
        end else begin
            // CKE stays low through the initialisation wait and rises shortly
            // before its end. A reset shorter than the refresh allowance would
            // otherwise leave the device clocked without refresh for the whole
            // wait, while a long CKE-low period marks the contents as abandoned.
            sdram_cke    <= init_state != INIT_DELAY || init_count < 15'd128;
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command_q;
            sdram_ba     <= bank_q;
            sdram_addr   <= addr_q;
            sdram_dqm    <= initialised ? 2'b00 : 2'b11;
            sdram_dq_out <= write_active ? write_word : '0;
            sdram_dq_oe  <= write_active;
        end
    end

    // ========================================================================
    // Read data return
    // ========================================================================

    logic [READ_PIPE-1:0] read_pipe;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_pipe  <= '0;
            read_valid <= 1'b0;
            read_data  <= '0;
        end else begin
            read_pipe  <= {read_pipe[READ_PIPE-2:0], read_active};
            read_valid <= read_pipe[READ_PIPE-1];
            read_data  <= sdram_dq_in;
        end
    end

endmodule
