// ============================================================================
// sdram_ctrl.sv   SDRAM controller, arbiter, writers, frame reader and self-test
// ============================================================================

module sdram_ctrl #(
    parameter int CAS_LATENCY      = 2,
    parameter int INIT_WAIT        = 20000,
    parameter int REFRESH_INTERVAL = 768,
    parameter int RING_RECORDS     = 258048,
    parameter int STARVE_LIMIT     = 4
) (
    input  logic        clk_mem,
    input  logic        rst_mem,
    input  logic        rst_count,

    // Capture FIFO, read side
    input  logic        capture_valid,
    input  logic [17:0] capture_data,
    input  logic        capture_active,
    output logic        capture_read,

    // Map FIFO, read side
    input  logic        map_valid,
    input  logic [33:0] map_data,
    input  logic        map_active,
    output logic        map_read,

    // Host FIFO, write side
    input  logic        host_active,
    input  logic [10:0] host_free,
    output logic        host_write,
    output logic [17:0] host_data,

    // Commands and settings
    input  logic        frame_request,
    input  logic [31:0] frame_start,
    input  logic [31:0] frame_lines,
    input  logic [31:0] frame_arm_index,
    input  logic [31:0] frame_drop_count,
    input  logic [31:0] capture_post,
    input  logic        map_frames_enable,

    // Board self-test
    input  logic         test_mode,
    input  logic         test_start,
    input  logic [2:0]   test_stride,
    input  logic         test_frame_request,
    output logic [138:0] test_results,

    // Status
    output logic        sdram_initialised,
    output logic [1:0]  capture_state,
    output logic        capture_frozen,
    output logic [31:0] capture_valid_count,
    output logic [31:0] capture_trigger,
    output logic [31:0] capture_records,
    output logic [31:0] map_count,
    output logic [31:0] map_dropped,
    output logic [31:0] map_discarded,
    output logic        map_ready,
    output logic        map_frame_sent,
    input  logic        port_capture_sent,
    output logic        capture_frame_sent,
    output logic        capture_frame_refused,

    // Towards the SDRAM I/O cells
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

    localparam int CAPTURE = 0;
    localparam int MAP     = 1;
    localparam int FRAME   = 2;
    localparam int TEST    = 3;

    // ========================================================================
    // Clients
    // ========================================================================

    logic        request_valid   [3];
    logic [23:3] request_address [3];
    logic [2:0]  granted;

    logic [1:0]  write_client;
    logic [2:0]  write_index;
    logic        write_done;
    logic [15:0] capture_word;
    logic [15:0] map_word;
    logic        read_valid;
    logic [15:0] read_data;

    logic [17:0] valid_count;
    logic [17:0] write_record;
    logic [17:0] post_limit;
    logic [17:0] trigger_offset;

    logic [3:0]  queue_count;
    logic [2:0]  queue_head;
    logic [15:0] head_words;
    logic        queue_pop;
    logic        sending;
    logic [2:0]  sending_slot;

    logic        test_hold;
    logic        test_claim;
    logic        test_owner;
    logic        test_request;
    logic        test_write;
    logic [23:3] test_address;
    logic        test_precharge;
    logic        test_granted;
    logic [15:0] test_word;
    logic        capture_idle;
    logic        writer_idle;
    logic        reader_idle;
    logic        test_frame_refused;

    capture_writer #(.RING_RECORDS(RING_RECORDS)) capture (
        .clk               (clk_mem),
        .rst               (rst_mem),
        .fifo_valid        (capture_valid),
        .fifo_data         (capture_data),
        .fifo_active       (capture_active),
        .fifo_read         (capture_read),
        .capture_post      (capture_post),
        .test_mode         (test_mode),
        .test_claim        (test_claim),
        .request_valid     (request_valid[CAPTURE]),
        .request_address   (request_address[CAPTURE]),
        .request_granted   (granted[CAPTURE]),
        .write_index       (write_index),
        .write_word        (capture_word),
        .write_done        (write_done && write_client == 2'(CAPTURE)),
        .state             (capture_state),
        .bursts_idle       (capture_idle),
        .valid_count       (valid_count),
        .write_record      (write_record),
        .post_limit        (post_limit),
        .trigger_offset    (trigger_offset),
        .records_since_arm (capture_records)
    );

    map_writer maps (
        .clk             (clk_mem),
        .rst             (rst_mem),
        .rst_count       (rst_count),
        .fifo_valid      (map_valid),
        .fifo_data       (map_data),
        .fifo_active     (map_active),
        .fifo_read       (map_read),
        .request_valid   (request_valid[MAP]),
        .request_address (request_address[MAP]),
        .request_granted (granted[MAP]),
        .write_index     (write_index),
        .write_word      (map_word),
        .write_done      (write_done && write_client == 2'(MAP)),
        .queue_count     (queue_count),
        .queue_head      (queue_head),
        .head_words      (head_words),
        .queue_pop       (queue_pop),
        .sending         (sending),
        .sending_slot    (sending_slot),
        .test_hold       (test_hold),
        .test_claim      (test_claim),
        .between_records (writer_idle),
        .map_ready       (map_ready),
        .map_count       (map_count),
        .map_dropped     (map_dropped),
        .map_discarded   (map_discarded)
    );

    frame_reader #(.RING_RECORDS(RING_RECORDS)) frames (
        .clk                   (clk_mem),
        .rst                   (rst_mem),
        .host_active           (host_active),
        .host_free             (host_free),
        .host_write            (host_write),
        .host_data             (host_data),
        .request_valid         (request_valid[FRAME]),
        .request_address       (request_address[FRAME]),
        .request_granted       (granted[FRAME]),
        .read_valid            (read_valid && !test_owner),
        .read_data             (read_data),
        .map_frames_enable     (map_frames_enable),
        .queue_count           (queue_count),
        .queue_head            (queue_head),
        .head_words            (head_words),
        .queue_pop             (queue_pop),
        .sending               (sending),
        .sending_slot          (sending_slot),
        .frame_request         (frame_request),
        .frame_start           (frame_start),
        .frame_lines           (frame_lines),
        .frame_arm_index       (frame_arm_index),
        .frame_drop_count      (frame_drop_count),
        .test_mode             (test_mode),
        .test_frame_request    (test_frame_request),
        .test_hold             (test_hold),
        .test_owner            (test_owner),
        .test_claim            (test_claim),
        .between_frames        (reader_idle),
        .test_frame_refused    (test_frame_refused),
        .capture_state         (capture_state),
        .valid_count           (valid_count),
        .write_record          (write_record),
        .post_limit            (post_limit),
        .trigger_offset        (trigger_offset),
        .records_since_arm     (capture_records),
        .port_capture_sent     (port_capture_sent),
        .capture_frame_sent    (capture_frame_sent),
        .capture_frame_refused (capture_frame_refused),
        .map_frame_sent        (map_frame_sent)
    );

    sdram_test test (
        .clk               (clk_mem),
        .rst               (rst_mem),
        .test_mode         (test_mode),
        .start             (test_start),
        .stride            (test_stride),
        .frame_refused     (test_frame_refused),
        .initialised       (sdram_initialised),
        .writer_idle       (writer_idle),
        .reader_idle       (reader_idle),
        .capture_idle      (capture_idle),
        .hold              (test_hold),
        .claim             (test_claim),
        .owner             (test_owner),
        .request_valid     (test_request),
        .request_write     (test_write),
        .request_address   (test_address),
        .request_precharge (test_precharge),
        .request_granted   (test_granted),
        .write_index       (write_index),
        .write_word        (test_word),
        .write_done        (write_done && write_client == 2'(TEST)),
        .read_valid        (read_valid && test_owner),
        .read_data         (read_data),
        .results           (test_results)
    );

    assign capture_valid_count = 32'(valid_count);
    assign capture_trigger     = 32'(trigger_offset);

    // Registered, because it crosses to clk_fe through two flops
    always_ff @(posedge clk_mem or posedge rst_mem) begin
        if (rst_mem) capture_frozen <= 1'b0;
        else         capture_frozen <= capture_state == 2'd3;
    end

    // ========================================================================
    // Arbiter
    // ========================================================================

    // Fixed priority, capture, then frames, then maps, except that a client
    // passed over STARVE_LIMIT times in a row takes the next grant. The frame
    // reader goes ahead of the map writer because the video port cannot wait
    // inside a frame, while a map writer held back only holds back the drain.
    // The self-test takes the SDRAM only once the other clients have
    // finished their records and frames, and while it runs the engine serves
    // it alone.
    logic [2:0] passed  [3];
    logic       starved [3];
    logic [1:0] winner;
    logic       any_request;
    logic       client_request;
    logic       take;
    logic       client_take;

    always_comb begin
        client_request = request_valid[CAPTURE] || request_valid[FRAME] || request_valid[MAP];
        if      (request_valid[CAPTURE] && starved[CAPTURE]) winner = 2'(CAPTURE);
        else if (request_valid[FRAME]   && starved[FRAME])   winner = 2'(FRAME);
        else if (request_valid[MAP]     && starved[MAP])     winner = 2'(MAP);
        else if (request_valid[CAPTURE])                     winner = 2'(CAPTURE);
        else if (request_valid[FRAME])                       winner = 2'(FRAME);
        else if (request_valid[MAP])                         winner = 2'(MAP);
        else                                                 winner = 2'(FRAME);
    end

    // Grants reach the clients a cycle after the take, which keeps the
    // arbitration out of their counters. The engine holds a taken request
    // for at least three cycles, so no request is taken twice.
    assign any_request = test_owner ? test_request : client_request;
    assign client_take = take && !test_owner;

    always_ff @(posedge clk_mem or posedge rst_mem) begin
        if (rst_mem) begin
            granted      <= '0;
            test_granted <= 1'b0;
        end else begin
            for (int c = 0; c < 3; c++) granted[c] <= client_take && winner == 2'(c);
            test_granted <= take && test_owner;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk_mem or posedge rst_mem) begin
        if (!rst_mem && take && (granted != '0 || test_granted))
            $error("sdram_ctrl: request taken before its grant arrived");
        if (!rst_mem && test_owner && client_request)
            $error("sdram_ctrl: client request while the self-test holds the SDRAM");
    end
`endif

    // The starved flag is kept beside its count, so the winner never
    // waits on a comparison.
    always_ff @(posedge clk_mem or posedge rst_mem) begin
        if (rst_mem) begin
            for (int i = 0; i < 3; i++) passed[i]  <= '0;
            for (int i = 0; i < 3; i++) starved[i] <= 1'(STARVE_LIMIT == 0);
        end else if (client_take) begin
            for (int c = 0; c < 3; c++) begin
                if (winner == 2'(c)) begin
                    passed[c]  <= '0;
                    starved[c] <= 1'(STARVE_LIMIT == 0);
                end else if (request_valid[c]) begin
                    passed[c]  <= passed[c] == 3'd7 ? 3'd7 : passed[c] + 1'b1;
                    starved[c] <= starved[c] || passed[c] >= 3'(STARVE_LIMIT - 1);
                end
            end
        end
    end

    // ========================================================================
    // Command engine
    // ========================================================================

    sdram_engine #(
        .CAS_LATENCY      (CAS_LATENCY),
        .INIT_WAIT        (INIT_WAIT),
        .REFRESH_INTERVAL (REFRESH_INTERVAL)
    ) engine (
        .clk               (clk_mem),
        .rst               (rst_mem),
        .request_valid     (any_request),
        .request_write     (test_owner ? test_write : winner != 2'(FRAME)),
        .request_address   (test_owner ? test_address : request_address[winner]),
        .request_client    (test_owner ? 2'(TEST) : winner),
        .request_precharge (test_owner && test_precharge),
        .request_take      (take),
        .write_client      (write_client),
        .write_index       (write_index),
        .write_word        (write_client == 2'(MAP) ? map_word : write_client == 2'(TEST) ? test_word : capture_word),
        .write_done        (write_done),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .initialised       (sdram_initialised),
        .sdram_cke         (sdram_cke),
        .sdram_cs_n        (sdram_cs_n),
        .sdram_ras_n       (sdram_ras_n),
        .sdram_cas_n       (sdram_cas_n),
        .sdram_we_n        (sdram_we_n),
        .sdram_ba          (sdram_ba),
        .sdram_addr        (sdram_addr),
        .sdram_dqm         (sdram_dqm),
        .sdram_dq_out      (sdram_dq_out),
        .sdram_dq_oe       (sdram_dq_oe),
        .sdram_dq_in       (sdram_dq_in)
    );

endmodule
