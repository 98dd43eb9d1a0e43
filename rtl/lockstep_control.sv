module lockstep_control #(
    parameter int COMMIT_DRAIN = 8
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         run,
    input  logic         mode,

    // stall causes
    input  logic         primary_conflict,
    input  logic         checker_conflict,
    input  logic         input_stall,
    input  logic         spectrum_almost_full,
    input  logic         detection_almost_full,
    output logic         advance,

    // commands
    input  logic         start_ready,
    input  logic [1:0]   slot_loaded,
    input  logic [3:0]   slot_pair_0,
    input  logic [3:0]   slot_pair_1,
    input  logic [7:0]   slot_tag_0,
    input  logic [7:0]   slot_tag_1,
    output logic         release_valid,
    output logic         release_slot,
    output logic         primary_command_valid,
    output logic         primary_command_abandon,
    output logic         primary_command_slot,
    output logic         primary_command_replay,
    output logic         primary_command_bin_first,
    output logic         primary_last_permit,
    output logic         checker_command_valid,
    output logic         checker_command_abandon,
    output logic         checker_command_slot,
    output logic         checker_command_replay,
    output logic         checker_command_bin_first,
    output logic         checker_last_permit,

    // data lag
    input  logic [127:0] primary_retained_word,
    input  logic [47:0]  primary_coefficient,
    output logic [127:0] checker_retained_word,
    output logic [47:0]  checker_coefficient,

    // spectrum comparison
    input  logic         compare_valid,
    input  logic         compare_mismatch,
    input  logic         compare_last,
    input  logic         compare_slot,
    input  logic         compare_replay,
    input  logic [7:0]   compare_position,
    input  logic         compare_pair_bad,
    input  logic [63:0]  compare_primary_data,
    input  logic [63:0]  compare_checker_data,

    // commits and detection pass
    output logic         primary_commit_valid,
    output logic [63:0]  primary_commit_data,
    output logic [6:0]   primary_commit_bin,
    output logic         primary_commit_first,
    output logic         checker_commit_valid,
    output logic [63:0]  checker_commit_data,
    output logic [6:0]   checker_commit_bin,
    output logic         checker_commit_first,
    output logic         primary_cfar_start,
    output logic         checker_cfar_start,
    output logic [7:0]   range_tag,
    input  logic         cfar_busy,
    input  logic         detection_fault,

    // status
    input  logic         engines_idle,
    input  logic         intake_busy,
    input  logic         slots_busy,
    input  logic         backend_idle,
    input  logic         spectrum_empty,
    output logic         stopped,
    output logic         fault,
    output logic         spectrum_mismatch,
    output logic         replay
);

    // stall
    // Every cause is a register, so the stall is a few gates deep before the
    // buffer tree that reaches both engines.
    logic stall;

    assign stall = primary_conflict | checker_conflict | input_stall | spectrum_almost_full | detection_almost_full;
    assign advance = ~stall;

    // pair order and starts
    logic       head;
    logic [1:0] started;
    logic       replay_request;
    logic [3:0] head_pair;
    logic [3:0] next_pair;
    logic       start_head;
    logic       start_next;
    logic       last_beat;
    logic       pair_done;

    assign head_pair = head ? slot_pair_1 : slot_pair_0;
    assign next_pair = head ? slot_pair_0 : slot_pair_1;
    assign start_head = ~started[head] & slot_loaded[head] & start_ready;
    assign start_next = started[head] & ~started[~head] & slot_loaded[~head] & start_ready;
    assign last_beat = advance & compare_valid & compare_last;
    assign pair_done = last_beat & (compare_replay | ~compare_pair_bad);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            head <= 1'b0;
            started <= 2'b00;
            replay_request <= 1'b0;
            primary_command_valid <= 1'b0;
            release_valid <= 1'b0;
            replay <= 1'b0;
        end else begin
            release_valid <= pair_done;
            release_slot <= compare_slot;
            replay <= 1'b0;

            if (last_beat & ~compare_replay & compare_pair_bad) begin
                replay_request <= 1'b1;
            end

            if (pair_done) begin
                started[compare_slot] <= 1'b0;
                head <= ~compare_slot;
            end

            if (advance) begin
                primary_command_valid <= 1'b0;
                if (primary_command_valid) begin
                    primary_command_valid <= 1'b0;
                end else if (replay_request) begin
                    primary_command_valid <= 1'b1;
                    primary_command_abandon <= 1'b1;
                    primary_command_slot <= head;
                    primary_command_replay <= 1'b1;
                    primary_command_bin_first <= mode & (head_pair == 4'd0);
                    started[~head] <= 1'b0;
                    replay_request <= 1'b0;
                    replay <= 1'b1;
                end else if (start_head) begin
                    primary_command_valid <= 1'b1;
                    primary_command_abandon <= 1'b0;
                    primary_command_slot <= head;
                    primary_command_replay <= 1'b0;
                    primary_command_bin_first <= mode & (head_pair == 4'd0);
                    started[head] <= 1'b1;
                end else if (start_next) begin
                    primary_command_valid <= 1'b1;
                    primary_command_abandon <= 1'b0;
                    primary_command_slot <= ~head;
                    primary_command_replay <= 1'b0;
                    primary_command_bin_first <= mode & (next_pair == 4'd0);
                    started[~head] <= 1'b1;
                end
            end
        end
    end

    // range bin hand-over
    // The next bin's first last stage waits until this bin's commits have
    // left the integrator and its detection pass is over.
    logic       bin_done;
    logic [1:0] pass_state;
    logic [4:0] drain_count;
    logic [1:0] checker_start_delay;

    localparam logic [1:0] PASS_IDLE = 2'd0;
    localparam logic [1:0] PASS_DRAIN = 2'd1;
    localparam logic [1:0] PASS_STARTED = 2'd2;

    logic [3:0] compare_pair;

    assign compare_pair = compare_slot ? slot_pair_1 : slot_pair_0;
    assign bin_done = pair_done & mode & (compare_pair == 4'd11);
    assign primary_cfar_start = advance & (pass_state == PASS_DRAIN) & (drain_count == 5'd0);
    assign checker_cfar_start = advance & checker_start_delay[1];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pass_state <= PASS_IDLE;
            drain_count <= 5'd0;
            checker_start_delay <= 2'b00;
            range_tag <= 8'd0;
        end else begin
            if (bin_done) begin
                range_tag <= compare_slot ? slot_tag_1 : slot_tag_0;
            end

            if (advance) begin
                checker_start_delay <= {checker_start_delay[0], primary_cfar_start};
            end

            case (pass_state)
                PASS_IDLE: begin
                    if (bin_done) begin
                        pass_state <= PASS_DRAIN;
                        drain_count <= 5'(COMMIT_DRAIN);
                    end
                end
                PASS_DRAIN: begin
                    if (advance) begin
                        if (drain_count == 5'd0) begin
                            pass_state <= PASS_STARTED;
                        end else begin
                            drain_count <= drain_count - 5'd1;
                        end
                    end
                end
                default: begin
                    if (cfar_busy) begin
                        pass_state <= PASS_IDLE;
                    end
                end
            endcase
        end
    end

    // permit and command lag
    logic permit;
    logic permit_lag;
    logic command_lag_valid;
    logic command_lag_abandon;
    logic command_lag_slot;
    logic command_lag_replay;
    logic command_lag_bin_first;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            permit <= 1'b1;
            permit_lag <= 1'b1;
            checker_last_permit <= 1'b1;
            command_lag_valid <= 1'b0;
            checker_command_valid <= 1'b0;
        end else if (advance) begin
            permit <= (pass_state == PASS_IDLE) & ~bin_done & ~cfar_busy;
            permit_lag <= permit;
            checker_last_permit <= permit_lag;
            command_lag_valid <= primary_command_valid;
            checker_command_valid <= command_lag_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            command_lag_abandon <= primary_command_abandon;
            command_lag_slot <= primary_command_slot;
            command_lag_replay <= primary_command_replay;
            command_lag_bin_first <= primary_command_bin_first;
            checker_command_abandon <= command_lag_abandon;
            checker_command_slot <= command_lag_slot;
            checker_command_replay <= command_lag_replay;
            checker_command_bin_first <= command_lag_bin_first;
        end
    end

    assign primary_last_permit = permit;

    // retained and coefficient words to the checker
    logic         lag_clk;
    logic [127:0] retained_lag;
    logic [47:0]  coefficient_lag;

    clock_gate u_gate_lag (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
        retained_lag <= primary_retained_word;
        checker_retained_word <= retained_lag;
        coefficient_lag <= primary_coefficient;
        checker_coefficient <= coefficient_lag;
    end

    // commits
    // A replay commits only the beats that its first pass did not, so the
    // record is kept per beat until the pair is released.
    logic [127:0] committed;
    logic         commit;
    logic [6:0]   commit_bin;
    logic         pair_committed;
    logic         commit_first;

    for (genvar i = 0; i < 7; i++) begin : g_reverse
        assign commit_bin[i] = compare_position[6 - i];
    end

    assign commit = advance & compare_valid & ~compare_mismatch & mode & ~committed[compare_position[6:0]];
    assign primary_commit_valid = commit;
    assign primary_commit_data = compare_primary_data;
    assign primary_commit_bin = commit_bin;

    // The first commit of a range bin clears the first-touch record in the
    // integrators, so a bin cut by a stop leaves nothing in the next one.
    assign commit_first = commit & ~pair_committed & (compare_pair == 4'd0);
    assign primary_commit_first = commit_first;

    always_ff @(posedge clk) begin
        if (core_reset | pair_done) begin
            committed <= 128'd0;
        end else if (commit) begin
            committed[compare_position[6:0]] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset | pair_done) begin
            pair_committed <= 1'b0;
        end else if (commit) begin
            pair_committed <= 1'b1;
        end
    end

    logic        commit_lag_valid [0:1];
    logic [63:0] commit_lag_data [0:1];
    logic [6:0]  commit_lag_bin [0:1];
    logic        commit_lag_first [0:1];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            commit_lag_valid[0] <= 1'b0;
            commit_lag_valid[1] <= 1'b0;
        end else if (advance) begin
            commit_lag_valid[0] <= commit;
            commit_lag_valid[1] <= commit_lag_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            commit_lag_data[0] <= compare_checker_data;
            commit_lag_bin[0] <= commit_bin;
            commit_lag_first[0] <= commit_first;
        end
        if (advance & commit_lag_valid[0]) begin
            commit_lag_data[1] <= commit_lag_data[0];
            commit_lag_bin[1] <= commit_lag_bin[0];
            commit_lag_first[1] <= commit_lag_first[0];
        end
    end

    assign checker_commit_valid = advance & commit_lag_valid[1];
    assign checker_commit_data = commit_lag_data[1];
    assign checker_commit_bin = commit_lag_bin[1];
    assign checker_commit_first = commit_lag_first[1];

    // fault and status
    always_ff @(posedge clk) begin
        if (core_reset) begin
            fault <= 1'b0;
            spectrum_mismatch <= 1'b0;
            stopped <= 1'b0;
        end else begin
            if ((compare_valid & compare_mismatch & compare_replay) | detection_fault) begin
                fault <= 1'b1;
            end
            spectrum_mismatch <= advance & compare_valid & compare_mismatch;
            stopped <= ~run & engines_idle & ~intake_busy & ~slots_busy & backend_idle & spectrum_empty
                     & (pass_state == PASS_IDLE) & ~replay_request & ~primary_command_valid;
        end
    end

endmodule
