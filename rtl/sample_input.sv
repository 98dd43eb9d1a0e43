module sample_input (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         run,
    input  logic         run_rise,
    input  logic         mode,

    input  logic [63:0]  sample_tdata,
    input  logic         sample_tvalid,
    input  logic         sample_tlast,
    output logic         sample_tready,

    input  logic         slot_open,
    input  logic         word_accept,
    output logic         word_valid,
    output logic [127:0] word_data,
    output logic         word_last,
    output logic         word_abort,
    output logic         skid_full,
    output logic         tail_pending,

    output logic         framing_error,
    output logic         run_clear,
    output logic         busy
);

    logic [7:0] last_beat;

    assign last_beat = mode ? 8'd127 : 8'd255;

    // stream slave
    logic       ready;
    logic       transfer;
    logic [7:0] input_index;
    logic [7:0] input_index_next;

    assign sample_tready = ready & ~core_reset;
    assign transfer = sample_tvalid & sample_tready;

    // skid buffer
    logic [63:0] skid_data [0:1];
    logic [1:0]  skid_last;
    logic [1:0]  skid_count;
    logic        take;
    logic        head_last;
    logic [63:0] head_data;
    logic [1:0]  count_next;

    logic [1:0]  held_count;

    assign head_data = skid_data[0];
    assign head_last = skid_last[0];
    assign skid_full = skid_count == 2'd2;
    assign count_next = held_count + {1'b0, transfer};

    always_ff @(posedge clk) begin
        if (take) begin
            skid_data[0] <= skid_data[1];
            skid_last[0] <= skid_last[1];
        end
        if (transfer) begin
            if (held_count == 2'd0) begin
                skid_data[0] <= sample_tdata;
                skid_last[0] <= sample_tlast;
            end else begin
                skid_data[1] <= sample_tdata;
                skid_last[1] <= sample_tlast;
            end
        end
    end

    // packer
    logic [7:0]  beat_index;
    logic [63:0] even_beat;
    logic        discard;
    logic        can_take;
    logic        mismatch;

    assign can_take = slot_open & ~(word_valid & word_last) & (~beat_index[0] | ~word_valid | word_accept);
    assign take = (skid_count != 2'd0) & (discard | can_take) & ~run_rise;
    assign mismatch = take & ~discard & (head_last != (beat_index == last_beat));

    // run set again
    // Beats of a pair that the port has not finished are dropped. The input
    // buffer can still hold the tail of the pair before it, which is kept, and
    // the packer holds beats of the unfinished pair only when the buffer holds
    // fewer than input_index of them.
    logic [1:0] kept_count;
    logic       drop_packer;

    always_comb begin
        if (discard) begin
            kept_count = 2'd0;
        end else if (input_index == 8'd0) begin
            kept_count = skid_count;
        end else if (input_index < {6'd0, skid_count}) begin
            kept_count = skid_count - input_index[1:0];
        end else begin
            kept_count = 2'd0;
        end
    end

    assign drop_packer = (input_index != 8'd0) & (input_index > {6'd0, skid_count});
    assign held_count = run_rise ? kept_count : skid_count - {1'b0, take};
    assign tail_pending = ~drop_packer & ((kept_count != 2'd0) | (beat_index != 8'd0)
                        | (word_valid & ~(word_accept & word_last)));

    always_ff @(posedge clk) begin
        if (core_reset) begin
            skid_count <= 2'd0;
            beat_index <= 8'd0;
            input_index <= 8'd0;
            word_valid <= 1'b0;
            discard <= 1'b0;
            ready <= 1'b0;
            word_abort <= 1'b0;
            framing_error <= 1'b0;
            run_clear <= 1'b0;
        end else begin
            skid_count <= count_next;
            word_abort <= mismatch | (run_rise & drop_packer);
            framing_error <= mismatch;
            run_clear <= mismatch;

            if (word_accept) begin
                word_valid <= 1'b0;
            end

            if (run_rise) begin
                discard <= 1'b0;
                input_index <= {7'd0, transfer};
                if (drop_packer) begin
                    beat_index <= 8'd0;
                    word_valid <= 1'b0;
                end
            end else if (mismatch) begin
                discard <= 1'b1;
                beat_index <= 8'd0;
                input_index <= 8'd0;
                word_valid <= 1'b0;
            end else begin
                input_index <= input_index_next;
                if (take & ~discard) begin
                    beat_index <= (beat_index == last_beat) ? 8'd0 : beat_index + 8'd1;
                    if (beat_index[0]) begin
                        word_valid <= 1'b1;
                    end
                end
            end

            ready <= ~mismatch & ~discard & (run | (input_index_next != 8'd0)) & slot_open & (count_next != 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (take & ~discard) begin
            if (beat_index[0]) begin
                word_data <= {head_data[63:32], even_beat[63:32], head_data[31:0], even_beat[31:0]};
                word_last <= beat_index == last_beat;
            end else begin
                even_beat <= head_data;
            end
        end
    end

    always_comb begin
        if (transfer) begin
            input_index_next = (input_index == last_beat) ? 8'd0 : input_index + 8'd1;
        end else begin
            input_index_next = input_index;
        end
    end

    assign busy = (skid_count != 2'd0) | word_valid | (beat_index != 8'd0) | (input_index != 8'd0);

endmodule
