module retained_buffer (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         run_rise,
    input  logic         tail_pending,
    input  logic [7:0]   start_bin,

    input  logic         word_valid,
    input  logic [127:0] word_data,
    input  logic         word_last,
    input  logic         word_abort,
    input  logic         skid_full,
    output logic         word_accept,
    output logic         slot_open,
    output logic         input_stall,

    input  logic         read_valid,
    input  logic [7:0]   read_address,
    output logic [127:0] retained_word,

    output logic [1:0]   slot_loaded,
    output logic [3:0]   slot_pair_0,
    output logic [3:0]   slot_pair_1,
    output logic [7:0]   slot_tag_0,
    output logic [7:0]   slot_tag_1,
    input  logic         release_valid,
    input  logic         release_slot,
    output logic         busy,

    output logic         retained_enable,
    output logic         retained_write,
    output logic [7:0]   retained_address,
    output logic [127:0] retained_write_data,
    input  logic [127:0] retained_read_data
);

    // port sharing
    // Stage 0 owns the port, and the packer writes in the other cycles. With
    // its skid full the packer takes the port and the engines stall instead.
    logic       write_go;
    logic       load_slot;
    logic [6:0] load_word;

    assign input_stall = word_valid & skid_full & read_valid;
    assign write_go = word_valid & (~read_valid | skid_full);
    assign word_accept = write_go;

    assign retained_enable = write_go | read_valid;
    assign retained_write = write_go;
    assign retained_address = write_go ? {load_slot, load_word} : read_address;
    assign retained_write_data = word_data;

    // slot states
    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] LOADING = 2'd1;
    localparam logic [1:0] LOADED = 2'd2;

    logic [1:0] slot_state [0:1];
    logic [3:0] pair_count;
    logic [3:0] slot_pair [0:1];
    logic [7:0] bin_tag;
    logic [7:0] slot_tag [0:1];
    logic       restart_pending;
    logic       pair_written;
    logic       restart;

    // The counters restart where the write of run fell in the beat stream,
    // which is after the last word of a pair that the port had finished.
    assign pair_written = write_go & word_last & ~word_abort;
    assign restart = (run_rise & ~tail_pending) | (restart_pending & pair_written);

    assign slot_open = slot_state[load_slot] != LOADED;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot_state[0] <= FREE;
            slot_state[1] <= FREE;
            load_slot <= 1'b0;
            load_word <= 7'd0;
            pair_count <= 4'd0;
            bin_tag <= 8'd0;
            restart_pending <= 1'b0;
        end else begin
            if (word_abort) begin
                load_word <= 7'd0;
                if (slot_state[load_slot] == LOADING) begin
                    slot_state[load_slot] <= FREE;
                end
            end else if (write_go) begin
                if (word_last) begin
                    slot_state[load_slot] <= LOADED;
                    slot_pair[load_slot] <= pair_count;
                    slot_tag[load_slot] <= bin_tag;
                    load_word <= 7'd0;
                    load_slot <= ~load_slot;
                end else begin
                    slot_state[load_slot] <= LOADING;
                    load_word <= load_word + 7'd1;
                end
            end

            if (run_rise) begin
                restart_pending <= tail_pending;
            end else if (pair_written) begin
                restart_pending <= 1'b0;
            end

            if (restart) begin
                pair_count <= 4'd0;
                bin_tag <= start_bin;
            end else if (pair_written) begin
                pair_count <= (pair_count == 4'd11) ? 4'd0 : pair_count + 4'd1;
                if (pair_count == 4'd11) begin
                    bin_tag <= bin_tag + 8'd1;
                end
            end

            if (release_valid) begin
                slot_state[release_slot] <= FREE;
            end
        end
    end

    assign slot_loaded = {slot_state[1] == LOADED, slot_state[0] == LOADED};
    assign slot_pair_0 = slot_pair[0];
    assign slot_pair_1 = slot_pair[1];
    assign slot_tag_0 = slot_tag[0];
    assign slot_tag_1 = slot_tag[1];
    assign busy = (slot_state[0] != FREE) | (slot_state[1] != FREE);

    // retained read register
    logic         read_taken;
    logic         capture_clk;
    logic         hold_clk;
    logic [127:0] capture_word;
    logic [127:0] hold_word;
    logic         hold_valid;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_taken <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            read_taken <= advance & read_valid;
            hold_valid <= ~advance;
        end
    end

    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (read_taken),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_word <= retained_read_data;
    end

    clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (~advance & ~hold_valid),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_word <= capture_word;
    end

    assign retained_word = hold_valid ? hold_word : capture_word;

endmodule
