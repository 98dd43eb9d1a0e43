module magnitude_integrator #(
    parameter bit INVERT = 1'b0
) (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        advance,

    // clean beats to add, in advancing cycles
    input  logic        commit_valid,
    input  logic [63:0] commit_data,
    input  logic [6:0]  commit_bin,
    input  logic        commit_first,

    // reads of the detection pass, and the end of the range bin
    input  logic        cfar_read,
    input  logic [5:0]  cfar_read_address,
    output logic [63:0] cfar_read_data,
    input  logic        pass_finished,

    // sums macro wrapper
    output logic        sums_read_enable,
    output logic [5:0]  sums_read_address,
    input  logic [63:0] sums_read_data,
    output logic        sums_write_enable,
    output logic [5:0]  sums_write_address,
    output logic [63:0] sums_write_mask,
    output logic [63:0] sums_write_data
);

    localparam logic [31:0] POLARITY = INVERT ? 32'hFFFF_FFFF : 32'h0000_0000;

    logic        abs_valid;
    logic        split_valid;
    logic        magnitude_valid;

    // gated clocks
    logic stage_clk;
    logic update_clk;
    logic capture_clk;
    logic touched_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance & (commit_valid | abs_valid | split_valid)),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // absolute values
    logic [6:0]  abs_bin;
    logic        abs_first;
    logic [15:0] abs_component [4];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            abs_valid <= 1'b0;
        end else if (advance) begin
            abs_valid <= commit_valid;
        end
    end

    always_ff @(posedge stage_clk) begin
        abs_bin <= commit_bin;
        abs_first <= commit_first;
        for (int k = 0; k < 4; k++) begin
            abs_component[k] <= commit_data[16*k+15] ? 16'(-commit_data[16*k +: 16]) : commit_data[16*k +: 16];
        end
    end

    // larger part and three eighths of the smaller, per lane
    logic [6:0]  split_bin;
    logic        split_first;
    logic [15:0] larger [2];
    logic [13:0] smaller_part [2];

    logic [17:0] triple_i [2];
    logic [17:0] triple_q [2];
    logic        i_larger [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            triple_i[lane] = {2'b00, abs_component[2*lane]} + {1'b0, abs_component[2*lane], 1'b0};
            triple_q[lane] = {2'b00, abs_component[2*lane+1]} + {1'b0, abs_component[2*lane+1], 1'b0};
            i_larger[lane] = abs_component[2*lane] >= abs_component[2*lane+1];
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            split_valid <= 1'b0;
        end else if (advance) begin
            split_valid <= abs_valid;
        end
    end

    always_ff @(posedge stage_clk) begin
        split_bin <= abs_bin;
        split_first <= abs_first;
        for (int lane = 0; lane < 2; lane++) begin
            larger[lane] <= i_larger[lane] ? abs_component[2*lane] : abs_component[2*lane+1];
            smaller_part[lane] <= i_larger[lane] ? triple_q[lane][16:3] : triple_i[lane][16:3];
        end
    end

    // lane magnitudes
    logic [6:0]  magnitude_bin;
    logic        magnitude_first;
    logic [15:0] magnitude [2];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            magnitude_valid <= 1'b0;
        end else if (advance) begin
            magnitude_valid <= split_valid;
        end
    end

    always_ff @(posedge stage_clk) begin
        magnitude_bin <= split_bin;
        magnitude_first <= split_first;
        for (int lane = 0; lane < 2; lane++) begin
            magnitude[lane] <= larger[lane] + {2'b00, smaller_part[lane]};
        end
    end

    // The read-modify-write runs in every cycle, not only advancing ones, so
    // that the macro word never has to be held across a stall. The sums are
    // not seen outside the copy, and the detection pass waits a fixed number
    // of advancing cycles for the last write, so the lag is kept.
    logic        fetch_valid;
    logic [6:0]  fetch_bin;
    logic        fetch_first;
    logic [16:0] fetch_sum;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= advance & magnitude_valid;
        end
    end

    logic        wait_valid;
    logic        add_valid;
    logic        write_valid;
    logic        older_valid [2];

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      ((advance & magnitude_valid) | fetch_valid | wait_valid | add_valid | write_valid | older_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        fetch_bin <= magnitude_bin;
        fetch_first <= magnitude_first;
        fetch_sum <= {1'b0, magnitude[0]} + {1'b0, magnitude[1]};
    end

    // read port, shared with the detection pass
    logic       read_issued;
    logic [5:0] read_issued_address;

    assign sums_read_enable = fetch_valid | (cfar_read & advance);
    assign sums_read_address = fetch_valid ? fetch_bin[6:1] : cfar_read_address;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= sums_read_enable;
        end
    end

    always_ff @(posedge clk) begin
        read_issued_address <= sums_read_address;
    end

    // capture register, loaded in every cycle after a read
    logic [63:0] captured;
    logic [5:0]  captured_address;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        captured <= sums_read_data;
        captured_address <= read_issued_address;
    end

    // bins written since the start of the range bin
    logic [127:0] touched;

    // A read in the cycle that writes the same word returns an unknown word,
    // even in the half that is not written. Every write therefore keeps the
    // whole word as this copy knows it, and the three writes that a read can
    // miss are forwarded by word, newest first.
    logic [6:0]  wait_bin;
    logic        wait_first;
    logic [16:0] wait_sum;
    logic        wait_forward [3];

    logic [6:0]  add_bin;
    logic [16:0] add_sum;
    logic        add_first;
    logic        add_forward [3];

    logic [6:0]  write_bin;
    logic [1:0][20:0] write_word;

    logic [5:0]  older_address [2];
    logic [1:0][20:0] older_word [2];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            wait_valid <= 1'b0;
            add_valid <= 1'b0;
        end else begin
            wait_valid <= fetch_valid;
            add_valid <= wait_valid;
        end
    end

    always_ff @(posedge update_clk) begin
        wait_bin <= fetch_bin;
        wait_first <= fetch_first;
        wait_sum <= fetch_sum;
        wait_forward[0] <= wait_valid & (wait_bin[6:1] == fetch_bin[6:1]);
        wait_forward[1] <= add_valid & (add_bin[6:1] == fetch_bin[6:1]);
        wait_forward[2] <= write_valid & (write_bin[6:1] == fetch_bin[6:1]);

        add_bin <= wait_bin;
        add_sum <= wait_sum;
        add_first <= wait_first | (~touched[wait_bin] & ~(add_valid & (add_bin == wait_bin)));
        add_forward[0] <= wait_forward[0];
        add_forward[1] <= wait_forward[1];
        add_forward[2] <= wait_forward[2];
    end

    // latest word, and the new sum in its half
    logic [31:0] stored_even;
    logic [31:0] stored_odd;
    logic [1:0][20:0] latest;
    logic [1:0][20:0] updated;
    logic [20:0] base;

    assign stored_even = captured[31:0] ^ POLARITY;
    assign stored_odd = captured[63:32] ^ POLARITY;

    always_comb begin
        if (add_forward[0]) begin
            latest = write_word;
        end else if (add_forward[1]) begin
            latest = older_word[0];
        end else if (add_forward[2]) begin
            latest = older_word[1];
        end else begin
            latest = {stored_odd[20:0], stored_even[20:0]};
        end
    end

    assign base = add_first ? 21'd0 : latest[add_bin[0]];

    always_comb begin
        updated = latest;
        updated[add_bin[0]] = base + {4'd0, add_sum};
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_valid <= 1'b0;
            older_valid[0] <= 1'b0;
            older_valid[1] <= 1'b0;
        end else begin
            write_valid <= add_valid;
            older_valid[0] <= write_valid;
            older_valid[1] <= older_valid[0];
        end
    end

    always_ff @(posedge update_clk) begin
        write_bin <= add_bin;
        write_word <= updated;
        older_address[0] <= write_bin[6:1];
        older_word[0] <= write_word;
        older_address[1] <= older_address[0];
        older_word[1] <= older_word[0];
    end

    // only the half of the bin is written
    assign sums_write_enable = write_valid;
    assign sums_write_address = write_bin[6:1];
    assign sums_write_mask = write_bin[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
    assign sums_write_data = {{11'd0, write_word[1]} ^ POLARITY, {11'd0, write_word[0]} ^ POLARITY};

    // The first commit of a range bin clears the record as it leaves the wait
    // stage. An add ahead of it can only be from a bin cut by a stop, whose
    // record is dropped with it.
    logic touched_clear;

    assign touched_clear = core_reset | pass_finished | (wait_valid & wait_first);

    clock_gate u_touched_gate (
        .clk         (clk),
        .enable      (touched_clear | add_valid),
        .test_enable (scan_en),
        .gated_clk   (touched_clk)
    );

    always_ff @(posedge touched_clk) begin
        if (touched_clear) begin
            touched <= '0;
        end else if (add_valid) begin
            touched[add_bin] <= 1'b1;
        end
    end

    // a bin with no commit in this range bin reads as zero
    logic [31:0] cell_even;
    logic [31:0] cell_odd;

    assign cell_even = captured[31:0] ^ POLARITY;
    assign cell_odd = captured[63:32] ^ POLARITY;
    assign cfar_read_data[31:0] = touched[{captured_address, 1'b0}] ? cell_even : 32'd0;
    assign cfar_read_data[63:32] = touched[{captured_address, 1'b1}] ? cell_odd : 32'd0;

endmodule
