`timescale 1ns/1ps

module lunella_rsp_tb;

    import lunella_rsp_tb_pkg::*;

    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;
    logic clk_cfg = 1'b0;
    logic rst_cfg_n = 1'b0;

    logic [63:0] sample_tdata = '0;
    logic sample_tvalid = 1'b0;
    logic sample_tlast = 1'b0;
    wire sample_tready;

    wire [63:0] spectrum_tdata;
    wire [1:0] spectrum_tuser;
    wire spectrum_tvalid;
    wire spectrum_tlast;
    logic spectrum_tready = 1'b0;

    wire [63:0] detection_tdata;
    wire [1:0] detection_tuser;
    wire detection_tvalid;
    wire detection_tlast;
    logic detection_tready = 1'b0;

    logic cfg_req = 1'b0;
    logic cfg_write = 1'b0;
    logic [9:0] cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    wire [31:0] cfg_rdata;
    wire cfg_ack;

    wire fault;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    lunella_rsp dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_cfg(clk_cfg),
        .rst_cfg_n(rst_cfg_n),
        .sample_tdata(sample_tdata),
        .sample_tvalid(sample_tvalid),
        .sample_tlast(sample_tlast),
        .sample_tready(sample_tready),
        .spectrum_tdata(spectrum_tdata),
        .spectrum_tuser(spectrum_tuser),
        .spectrum_tvalid(spectrum_tvalid),
        .spectrum_tlast(spectrum_tlast),
        .spectrum_tready(spectrum_tready),
        .detection_tdata(detection_tdata),
        .detection_tuser(detection_tuser),
        .detection_tvalid(detection_tvalid),
        .detection_tlast(detection_tlast),
        .detection_tready(detection_tready),
        .cfg_req(cfg_req),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata),
        .cfg_ack(cfg_ack),
        .fault(fault),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // run state
    string test_name = "";
    int seed = 1;
    int errors = 0;
    bit checks_on = 1'b0;
    realtime time_limit_ns = 200000.0;

    task automatic fail(string message);
        errors++;
        if (errors <= 40) begin
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        end
        if (errors == 40) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    task automatic finish_test();
        if (errors == 0) begin
            $display("%s: %0d spectrum beats, %0d detection beats, %0d sample beats", test_name,
                     spectrum_beats, detection_beats, sample_beats);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    // clocks
    real period_ns = 0.941;
    realtime core_rise_time = -1.0;
    realtime cfg_rise_time = -1.0;
    int core_cycle = 0;
    int cfg_cycle = 0;

    localparam realtime CORE_FIRST_EDGE = 0.3183;
    localparam realtime CFG_FIRST_EDGE = 1.7071;

    // The clocks run from absolute edge times, so the 1 ps rounding of each
    // half period never accumulates.
    initial begin
        realtime edge_time;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.941;
        end
        edge_time = CORE_FIRST_EDGE;
        forever begin
            #(edge_time - $realtime);
            core_rise_time = $realtime;
            core_cycle++;
            clk_core = 1'b1;
            edge_time += period_ns / 2.0;
            #(edge_time - $realtime);
            clk_core = 1'b0;
            edge_time += period_ns / 2.0;
        end
    end

    initial begin
        realtime edge_time;
        edge_time = CFG_FIRST_EDGE;
        forever begin
            #(edge_time - $realtime);
            cfg_rise_time = $realtime;
            cfg_cycle++;
            clk_cfg = 1'b1;
            edge_time += 2.0;
            #(edge_time - $realtime);
            clk_cfg = 1'b0;
            edge_time += 2.0;
        end
    end

    // reset pins as seen by the synchronizers, newest edge in bit 0
    logic [3:0] core_reset_pipe = 4'hF;
    logic [3:0] cfg_reset_pipe = 4'hF;

    always @(posedge clk_core) begin
        core_reset_pipe <= {core_reset_pipe[2:0], ~rst_core_n};
    end

    always @(posedge clk_cfg) begin
        cfg_reset_pipe <= {cfg_reset_pipe[2:0], ~rst_cfg_n};
    end

    // outputs change only at their own clock edge
    always @(sample_tready, spectrum_tvalid, spectrum_tdata, spectrum_tuser, spectrum_tlast,
             detection_tvalid, detection_tdata, detection_tuser, detection_tlast, fault) begin
        if (checks_on && $realtime != core_rise_time) begin
            fail("a clk_core output changed away from a clk_core rising edge");
        end
    end

    always @(cfg_ack, cfg_rdata) begin
        if (checks_on && $realtime != cfg_rise_time) begin
            fail("a clk_cfg output changed away from a clk_cfg rising edge");
        end
    end

    // test vectors
    localparam logic [63:0] UNREAD = 64'hBAD0_5EED_BAD0_5EED;

    logic [63:0] settings [0:4];
    logic [63:0] fullscale_settings [0:4];
    logic [63:0] coefficients [0:256];
    logic [63:0] range_input [0:RANGE_PAIRS * RANGE_POINTS];
    logic [63:0] range_spectrum [0:RANGE_PAIRS * RANGE_POINTS];
    logic [63:0] doppler_input [0:DOPPLER_BINS * PAIRS * DOPPLER_POINTS];
    logic [63:0] doppler_spectrum [0:DOPPLER_BINS * PAIRS * DOPPLER_POINTS];
    logic [63:0] doppler_detections [0:DOPPLER_BINS * 65];
    logic [63:0] doppler_detections_count [0:DOPPLER_BINS];
    logic [63:0] fullscale_input [0:FULLSCALE_PAIRS * RANGE_POINTS];
    logic [63:0] fullscale_spectrum [0:FULLSCALE_PAIRS * RANGE_POINTS];
    logic [63:0] fullscale_saturations [0:1];
    int list_offset [0:DOPPLER_BINS];

    // Each array holds one spare word, which must stay unread, so a short or a
    // long file fails the run.
`define LOAD_HEX(memory, file, words) \
    begin \
        for (int i = 0; i <= (words); i++) memory[i] = UNREAD; \
        $readmemh({"tests/cases/", file}, memory); \
        if (memory[(words) - 1] === UNREAD || memory[words] !== UNREAD) \
            fail($sformatf("%s does not hold %0d words", file, words)); \
    end

    task automatic load_vectors();
        `LOAD_HEX(settings, "settings.hex", 4)
        `LOAD_HEX(fullscale_settings, "fullscale_settings.hex", 4)
        `LOAD_HEX(coefficients, "coefficients.hex", 256)
        `LOAD_HEX(range_input, "range_input.hex", RANGE_PAIRS * RANGE_POINTS)
        `LOAD_HEX(range_spectrum, "range_spectrum.hex", RANGE_PAIRS * RANGE_POINTS)
        `LOAD_HEX(doppler_input, "doppler_input.hex", DOPPLER_BINS * PAIRS * DOPPLER_POINTS)
        `LOAD_HEX(doppler_spectrum, "doppler_spectrum.hex", DOPPLER_BINS * PAIRS * DOPPLER_POINTS)
        `LOAD_HEX(doppler_detections_count, "doppler_detections_count.hex", DOPPLER_BINS)
        `LOAD_HEX(fullscale_input, "fullscale_input.hex", FULLSCALE_PAIRS * RANGE_POINTS)
        `LOAD_HEX(fullscale_spectrum, "fullscale_spectrum.hex", FULLSCALE_PAIRS * RANGE_POINTS)
        `LOAD_HEX(fullscale_saturations, "fullscale_saturations.hex", 1)
        list_offset[0] = 0;
        for (int bin = 0; bin < DOPPLER_BINS; bin++) begin
            if (doppler_detections_count[bin] < 1 || doppler_detections_count[bin] > 65) begin
                fail($sformatf("doppler_detections_count.hex line %0d is out of range", bin + 1));
                doppler_detections_count[bin] = 1;
            end
            list_offset[bin + 1] = list_offset[bin] + int'(doppler_detections_count[bin]);
        end
        `LOAD_HEX(doppler_detections, "doppler_detections.hex", list_offset[DOPPLER_BINS])
    endtask

    function automatic int points(int source);
        return (source == DOPPLER) ? DOPPLER_POINTS : RANGE_POINTS;
    endfunction

    function automatic logic [63:0] input_word(int source, int index);
        case (source)
            RANGE: return range_input[index];
            DOPPLER: return doppler_input[index];
            default: return fullscale_input[index];
        endcase
    endfunction

    function automatic logic [63:0] spectrum_word(int source, int index);
        case (source)
            RANGE: return range_spectrum[index];
            DOPPLER: return doppler_spectrum[index];
            default: return fullscale_spectrum[index];
        endcase
    endfunction

    function automatic string source_name(int source);
        case (source)
            RANGE: return "range";
            DOPPLER: return "doppler";
            default: return "fullscale";
        endcase
    endfunction

    // expected output beats, in port order
    beat_t spectrum_expected[$];
    int spectrum_label[$];
    beat_t detection_expected[$];
    int detection_label[$];

    function automatic string label_text(int label);
        int kind = (label >> 28) & 3;
        int pass = (label >> 27) & 1;
        int item = (label >> 9) & 16'hFFFF;
        int beat = label & 9'h1FF;
        if (kind == 3) begin
            return $sformatf("detection list of range bin %0d, pass %0d, beat %0d", item, pass, beat);
        end
        return $sformatf("%s pair %0d, pass %0d, beat %0d", source_name(kind), item, pass, beat);
    endfunction

    // In a faulting replay, fault must follow the mismatching beat itself. The
    // port sends a beat only after its comparison, so the bound holds there.
    function automatic beat_t pair_beat(int source, int pair, int pass, int passes, int beat, int fault_beat);
        beat_t expected;
        int count = points(source);
        expected.data = spectrum_word(source, pair * count + beat);
        expected.last = (beat == count - 1);
        expected.user = (pass == 1) ? 2'b10 : 2'b00;
        if (expected.last && passes != CLEAN && (pass == 0 || passes == REPLAY_FAULT)) begin
            expected.user[0] = 1'b1;
        end
        expected.fault_allowed = expected.last && pass == 0 && passes == REPLAY_FAULT;
        expected.fault_due = pass == 1 && passes == REPLAY_FAULT && (expected.last || beat == fault_beat);
        expected.replay_optional = 1'b0;
        return expected;
    endfunction

    // An optional replay lets a clean pair mismatch once and come again clean,
    // for injections whose timing is left open.
    task automatic expect_pair(int source, int pair, int passes, int fault_beat = -1, bit optional = 1'b0);
        int count = points(source);
        for (int pass = 0; pass < ((passes == CLEAN) ? 1 : 2); pass++) begin
            for (int beat = 0; beat < count; beat++) begin
                beat_t expected = pair_beat(source, pair, pass, passes, beat, fault_beat);
                expected.replay_optional = optional && expected.last;
                spectrum_expected.push_back(expected);
                spectrum_label.push_back((source << 28) | (pass << 27) | (pair << 9) | beat);
            end
        end
    endtask

    // detection list of the current range bin, marker included
    logic [63:0] list_words [0:64];
    int list_length = 0;

    task automatic file_list(int bin, int tag);
        list_length = int'(doppler_detections_count[bin]);
        for (int i = 0; i < list_length; i++) begin
            list_words[i] = doppler_detections[list_offset[bin] + i];
            list_words[i][60:53] = tag[7:0];
        end
    endtask

    // Needed when a beat is never committed (a faulted replay) or for another
    // CFAR_SCALE, which the vector files do not give. Checked against the files
    // before use. A skip_pair of -2 leaves the beat out of every pair.
    task automatic computed_list(int bin, int skip_pair, int skip_beat, int tag, int scale);
        longint sums [0:127];
        longint reference;
        int count = 0;
        for (int d = 0; d < 128; d++) begin
            sums[d] = 0;
        end
        for (int pair = 0; pair < PAIRS; pair++) begin
            for (int beat = 0; beat < DOPPLER_POINTS; beat++) begin
                logic [63:0] word = doppler_spectrum[(bin * PAIRS + pair) * DOPPLER_POINTS + beat];
                int d = bit_reverse(beat, 7);
                if (!((pair == skip_pair || skip_pair == -2) && beat == skip_beat)) begin
                    sums[d] = sums[d] + longint'(magnitude(word[31:0]) + magnitude(word[63:32]));
                end
            end
        end
        for (int d = 0; d < 128; d++) begin
            reference = 0;
            for (int k = 3; k <= 10; k++) begin
                reference += sums[(d + k) % 128] + sums[(d + 128 - k) % 128];
            end
            if (64 * sums[d] > longint'(scale) * reference && sums[d] > sums[(d + 127) % 128]
                && sums[d] >= sums[(d + 1) % 128]) begin
                list_words[count] = {1'b0, 2'b00, 8'(tag), 7'(d), 25'(reference), 21'(sums[d])};
                count++;
            end
        end
        list_words[count] = {1'b1, 2'b00, 8'(tag), 45'd0, 8'(count)};
        list_length = count + 1;
    endtask

    task automatic check_computed_lists(int scale);
        for (int bin = 0; bin < DOPPLER_BINS; bin++) begin
            logic [63:0] computed [0:64];
            int computed_length;
            computed_list(bin, -1, -1, 0, scale);
            computed = list_words;
            computed_length = list_length;
            file_list(bin, 0);
            if (computed_length != list_length) begin
                fail($sformatf("range bin %0d: the testbench CFAR gives %0d beats, doppler_detections.hex %0d",
                               bin, computed_length, list_length));
            end else begin
                for (int i = 0; i < list_length; i++) begin
                    if (computed[i] !== list_words[i]) begin
                        fail($sformatf("range bin %0d beat %0d: testbench CFAR %h, doppler_detections.hex %h",
                                       bin, i, computed[i], list_words[i]));
                    end
                end
            end
        end
    endtask

    task automatic expect_list(int bin, int passes, int fault_beat = -1);
        for (int pass = 0; pass < ((passes == CLEAN) ? 1 : 2); pass++) begin
            for (int beat = 0; beat < list_length; beat++) begin
                beat_t expected;
                expected.data = list_words[beat];
                expected.last = (beat == list_length - 1);
                expected.user = (pass == 1) ? 2'b10 : 2'b00;
                if (expected.last && passes != CLEAN && (pass == 0 || passes == REPLAY_FAULT)) begin
                    expected.user[0] = 1'b1;
                end
                expected.fault_allowed = expected.last && pass == 0 && passes == REPLAY_FAULT;
                expected.fault_due = pass == 1 && passes == REPLAY_FAULT
                                     && (expected.last || beat == fault_beat);
                detection_expected.push_back(expected);
                detection_label.push_back((3 << 28) | (pass << 27) | (bin << 9) | beat);
            end
        end
    endtask

    // sample source
    job_t dma_jobs[$];
    job_t dma_job = '0;
    bit dma_busy = 1'b0;
    bit dma_offer = 1'b0;
    int dma_beat = 0;
    int dma_rate = 500;
    bit dma_vary = 1'b0;
    bit dma_long_gaps = 1'b0;
    bit dma_paced = 1'b0;
    int dma_gap = 0;
    logic [31:0] dma_random = 32'h1;
    int sample_beats = 0;
    int dma_jobs_done = 0;
    int ready_cycles = 0;
    int offered_ready_cycles = 0;
    int dma_first_cycle = 0;
    int dma_last_cycle = 0;
    bit ready_low_after_pair = 1'b0;
    bit sample_held = 1'b0;
    logic [64:0] sample_held_beat = '0;

    // Each job is one pair as the DMA sends it. A misplaced sample_tlast ends
    // the job early, and last_beat past the length sends no tlast at all.
    task automatic send_pair(int source, int pair, int passes, int fault_beat = -1, bit optional = 1'b0);
        job_t job;
        job.source = 2'(source);
        job.pair = 16'(pair);
        job.length = 9'(points(source));
        job.last_beat = 9'(points(source) - 1);
        dma_jobs.push_back(job);
        expect_pair(source, pair, passes, fault_beat, optional);
    endtask

    // also used for a pair that follows a framing error and must be dropped
    task automatic send_bad_pair(int source, int pair, int length, int last_beat);
        job_t job;
        job.source = 2'(source);
        job.pair = 16'(pair);
        job.length = 9'(length);
        job.last_beat = 9'(last_beat);
        dma_jobs.push_back(job);
    endtask

    // range bin from the Doppler vectors, with its detection list
    task automatic send_bin(int bin, int tag, int passes, int fault_beat = -1);
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, bin * PAIRS + pair, CLEAN);
        end
        file_list(bin, tag);
        expect_list(bin, passes, fault_beat);
    endtask

    // Software resets the DMA channel to restart it at a pair boundary. Its
    // reset is the one case in which an offered beat may be withdrawn.
    task automatic dma_reset();
        dma_jobs.delete();
        dma_busy = 1'b0;
        dma_offer = 1'b0;
        sample_held = 1'b0;
    endtask

    // output sinks
    int sink_permille [0:1] = '{1000, 1000};
    bit sink_stalls [0:1] = '{1'b0, 1'b0};
    bit sink_short [0:1] = '{1'b0, 1'b0};
    bit sink_single [0:1] = '{1'b0, 1'b0};
    bit sink_dropped [0:1] = '{1'b0, 1'b0};
    int sink_cycles [0:1] = '{0, 0};
    int sink_drops [0:1] = '{0, 0};
    int sink_period [0:1] = '{0, 0};
    int sink_stall [0:1] = '{0, 0};
    logic [31:0] sink_random [0:1] = '{32'h2, 32'h3};

    function automatic logic sink_ready(int stream);
        sink_random[stream] = xorshift(sink_random[stream]);
        if (sink_period[stream] != 0) begin
            return core_cycle % sink_period[stream] == 0;
        end

        // isolated single-cycle drops, one cycle in ten and never more
        if (sink_single[stream]) begin
            sink_cycles[stream]++;
            if (!sink_dropped[stream] && sink_random[stream] % 9 == 0
                && 10 * (sink_drops[stream] + 1) <= sink_cycles[stream]) begin
                sink_dropped[stream] = 1'b1;
                sink_drops[stream]++;
                return 1'b0;
            end
            sink_dropped[stream] = 1'b0;
            return 1'b1;
        end
        if (sink_stall[stream] > 0) begin
            sink_stall[stream]--;
            return 1'b0;
        end
        if (sink_stalls[stream] && sink_random[stream][31:20] == 12'd0) begin
            sink_stall[stream] = 100 + int'(sink_random[stream][11:0] % 2900);
            return 1'b0;
        end
        if (sink_short[stream] && sink_random[stream][31:28] == 4'd0) begin
            sink_stall[stream] = int'(sink_random[stream][7:0] % 5);
            return 1'b0;
        end
        return (sink_random[stream][19:0] % 1000) < sink_permille[stream];
    endfunction

    // output monitors
    int spectrum_beats = 0;
    int detection_beats = 0;
    int spectrum_last_cycles[$];
    int detection_markers = 0;
    int spectrum_idle = 0;
    int detection_idle = 0;
    bit spectrum_held = 1'b0;
    bit detection_held = 1'b0;
    logic [66:0] spectrum_held_beat = '0;
    logic [66:0] detection_held_beat = '0;
    int optional_replays = 0;
    bit fault_allowed = 1'b0;
    bit fault_seen = 1'b0;
    int fault_due_cycle = 0;
    bit core_was_in_reset = 1'b0;
    int ready_low_from = 0;
    bit ready_low_in_reset = 1'b0;

    task automatic check_beat(int stream, logic [66:0] got);
        beat_t expected;
        int label;
        if (stream == 0 ? spectrum_expected.size() == 0 : detection_expected.size() == 0) begin
            fail($sformatf("unexpected %s beat %h user %b last %b at cycle %0d",
                           stream == 0 ? "spectrum" : "detection", got[63:0], got[65:64], got[66],
                           core_cycle + 1));
            return;
        end
        if (stream == 0) begin
            expected = spectrum_expected.pop_front();
            label = spectrum_label.pop_front();
        end else begin
            expected = detection_expected.pop_front();
            label = detection_label.pop_front();
        end
        if (stream == 0 && expected.replay_optional && got === {expected.last, 2'b01, expected.data}) begin
            int source = (label >> 28) & 3;
            int pair = (label >> 9) & 16'hFFFF;
            optional_replays++;
            for (int beat = points(source) - 1; beat >= 0; beat--) begin
                spectrum_expected.push_front(pair_beat(source, pair, 1, REPLAY, beat, -1));
                spectrum_label.push_front((source << 28) | (1 << 27) | (pair << 9) | beat);
            end
        end else if (got !== {expected.last, expected.user, expected.data}) begin
            fail($sformatf("%s beat at cycle %0d (%s): expected data %h user %b last %b, got %h user %b last %b",
                           stream == 0 ? "spectrum" : "detection", core_cycle + 1, label_text(label),
                           expected.data, expected.user, expected.last, got[63:0], got[65:64], got[66]));
        end
        if (expected.fault_allowed) begin
            fault_allowed = 1'b1;
        end
        if (expected.fault_due && fault_due_cycle == 0 && !fault_seen) begin
            fault_due_cycle = core_cycle + 1 + 4;
        end
    endtask

    // The agent samples the outputs and drives the inputs at the falling edge,
    // half a cycle from both sides of every transfer. A handshake seen here
    // completes at the next rising edge.
    always @(negedge clk_core) begin
        logic core_in_reset;
        logic spectrum_ready;
        logic detection_ready;
        core_in_reset = core_reset_pipe[1];

        // reset window
        if (core_in_reset && !core_was_in_reset) begin
            spectrum_expected.delete();
            spectrum_label.delete();
            detection_expected.delete();
            detection_label.delete();
            spectrum_held = 1'b0;
            detection_held = 1'b0;
            fault_allowed = 1'b0;
            fault_due_cycle = 0;
        end
        core_was_in_reset = core_in_reset;
        if (core_in_reset) begin
            ready_low_in_reset = 1'b1;
        end
        if (checks_on && core_in_reset && (sample_tready !== 1'b0 || spectrum_tvalid !== 1'b0
                                           || detection_tvalid !== 1'b0)) begin
            fail("a stream handshake output is high while clk_core is in reset");
        end

        // unknown outputs
        if (checks_on) begin
            if ($isunknown({sample_tready, spectrum_tvalid, detection_tvalid, fault})) begin
                fail("sample_tready, a tvalid or fault is unknown");
            end
            if (spectrum_tvalid === 1'b1 && $isunknown({spectrum_tlast, spectrum_tuser, spectrum_tdata})) begin
                fail("spectrum beat with unknown bits");
            end
            if (detection_tvalid === 1'b1 && $isunknown({detection_tlast, detection_tuser, detection_tdata})) begin
                fail("detection beat with unknown bits");
            end
        end

        // sample source
        if (!dma_offer) begin
            if (!dma_busy && dma_jobs.size() > 0) begin
                dma_job = dma_jobs.pop_front();
                dma_busy = 1'b1;
                dma_beat = 0;
                if (dma_vary) begin
                    dma_random = xorshift(dma_random);
                    dma_rate = 200 + int'(dma_random % 801);
                end
            end
            if (dma_busy) begin
                dma_random = xorshift(dma_random);
                if (dma_gap > 0) begin
                    dma_gap--;
                end else if (dma_paced) begin
                    // The offer is due once the offers fall behind 0.32 of the ready
                    // cycles, and it comes at random up to three beats early.
                    int lead;
                    lead = int'(dma_random[20:0] % 3000);
                    if (1000 * offered_ready_cycles < 320 * (ready_cycles + 1) + lead) begin
                        dma_offer = 1'b1;
                    end
                end else if (dma_long_gaps && dma_random[31:21] == 11'd0) begin
                    dma_gap = 100 + int'(dma_random[11:0] % 1400);
                end else if ((dma_random[20:0] % 1000) < dma_rate) begin
                    dma_offer = 1'b1;
                end
            end
        end
        if (dma_offer) begin
            sample_tvalid = 1'b1;
            sample_tdata = input_word(int'(dma_job.source), int'(dma_job.pair) * points(int'(dma_job.source)) + dma_beat);
            sample_tlast = (dma_beat == int'(dma_job.last_beat));
        end else begin
            dma_random = xorshift(dma_random);
            sample_tvalid = 1'b0;
            sample_tdata = {dma_random, ~dma_random};
            sample_tlast = dma_random[7];
        end
        if (sample_held && (sample_tvalid !== 1'b1 || {sample_tlast, sample_tdata} !== sample_held_beat)) begin
            fail($sformatf("sample beat withdrawn or changed before it was taken, at cycle %0d", core_cycle + 1));
        end
        sample_held = sample_tvalid === 1'b1 && sample_tready !== 1'b1;
        sample_held_beat = {sample_tlast, sample_tdata};
        // ready cycles in which the DMA holds a pair to send
        if (sample_tready === 1'b1 && dma_busy) begin
            ready_cycles++;
            if (dma_offer) begin
                offered_ready_cycles++;
            end
        end
        if (checks_on && (ready_low_in_reset || (ready_low_from != 0 && core_cycle >= ready_low_from))
            && sample_tready !== 1'b0) begin
            fail("sample_tready is high while run is 0 and no pair is being received");
        end
        if (dma_offer && sample_tready === 1'b1) begin
            sample_beats++;
            dma_offer = 1'b0;
            if (dma_beat == 0) begin
                dma_first_cycle = core_cycle + 1;
            end
            if ((dma_beat == int'(dma_job.last_beat)) != (dma_beat == points(int'(dma_job.source)) - 1)) begin
                ready_low_from = core_cycle + 3;
            end
            dma_beat++;
            if (dma_beat == int'(dma_job.length)) begin
                dma_busy = 1'b0;
                dma_jobs_done++;
                dma_last_cycle = core_cycle + 1;
                if (ready_low_after_pair) begin
                    ready_low_from = core_cycle + 3;
                    ready_low_after_pair = 1'b0;
                end
            end
        end

        // spectrum sink
        spectrum_ready = sink_ready(0);
        spectrum_tready = spectrum_ready;
        if (checks_on && spectrum_held && !core_in_reset
            && (spectrum_tvalid !== 1'b1 || {spectrum_tlast, spectrum_tuser, spectrum_tdata} !== spectrum_held_beat)) begin
            fail("spectrum beat withdrawn or changed before it was taken");
        end
        spectrum_held = spectrum_tvalid === 1'b1 && !spectrum_ready;
        spectrum_held_beat = {spectrum_tlast, spectrum_tuser, spectrum_tdata};
        if (checks_on && spectrum_tvalid === 1'b1 && spectrum_ready) begin
            spectrum_beats++;
            spectrum_idle = 0;
            if (spectrum_tlast === 1'b1) begin
                spectrum_last_cycles.push_back(core_cycle + 1);
            end
            check_beat(0, {spectrum_tlast, spectrum_tuser, spectrum_tdata});
        end else if (spectrum_expected.size() > 0) begin
            spectrum_idle++;
        end

        // detection sink
        detection_ready = sink_ready(1);
        detection_tready = detection_ready;
        if (checks_on && detection_held && !core_in_reset
            && (detection_tvalid !== 1'b1 || {detection_tlast, detection_tuser, detection_tdata} !== detection_held_beat)) begin
            fail("detection beat withdrawn or changed before it was taken");
        end
        detection_held = detection_tvalid === 1'b1 && !detection_ready;
        detection_held_beat = {detection_tlast, detection_tuser, detection_tdata};
        if (checks_on && detection_tvalid === 1'b1 && detection_ready) begin
            detection_beats++;
            detection_idle = 0;
            if (detection_tlast === 1'b1) begin
                detection_markers++;
            end
            check_beat(1, {detection_tlast, detection_tuser, detection_tdata});
        end else if (detection_expected.size() > 0) begin
            detection_idle++;
        end

        // fault
        if (checks_on) begin
            if (core_reset_pipe[2] && fault !== 1'b0) begin
                fail("fault is not cleared by the core reset");
            end
            if (fault === 1'b1 && !fault_allowed && !fault_seen) begin
                fail($sformatf("fault raised at cycle %0d with no mismatching replay or rerun", core_cycle));
            end
            if (fault_seen && fault !== 1'b1 && !core_reset_pipe[1] && !core_reset_pipe[2]) begin
                fail("fault fell without a core reset");
            end
            if (fault_due_cycle != 0 && core_cycle >= fault_due_cycle) begin
                if (fault !== 1'b1) begin
                    fail("fault not raised within four cycles of the mismatching beat of a replay or rerun");
                end
                fault_due_cycle = 0;
            end
            fault_seen = fault === 1'b1;
        end

        // progress
        if (spectrum_idle > 60000 || detection_idle > 60000) begin
            fail($sformatf("no progress: %0d spectrum and %0d detection beats still expected",
                           spectrum_expected.size(), detection_expected.size()));
            finish_test();
        end
    end

    // register port master
    typedef struct packed {
        logic write;
        logic [9:0] addr;
        logic [31:0] data;
        logic [7:0] hold;
    } request_t;

    request_t cfg_requests[$];
    request_t cfg_current = '0;
    int cfg_issued = 0;
    int cfg_completed = 0;
    int cfg_state = 0;
    int cfg_wait = 0;
    logic [31:0] cfg_result = '0;
    bit cfg_aborted = 1'b0;
    realtime cfg_ack_time = 0.0;
    logic [31:0] cfg_random = 32'h5;
    logic cfg_ack_before = 1'b0;
    logic cfg_req_before = 1'b0;
    logic [31:0] cfg_rdata_before = '0;
    logic rst_cfg_n_before = 1'b0;
    realtime cfg_request_time = 0.0;
    int cfg_request_core = 0;

    localparam int CFG_IDLE = 0;
    localparam int CFG_WAIT_ACK = 1;
    localparam int CFG_WAIT_LOW = 2;
    localparam int CFG_HOLD = 3;

    always @(negedge clk_cfg) begin
        logic cfg_in_reset;
        cfg_in_reset = |cfg_reset_pipe[2:0] || !rst_cfg_n;

        // handshake rules
        if (checks_on && !cfg_in_reset) begin
            if ($isunknown(cfg_ack)) begin
                fail("cfg_ack is unknown");
            end
            if (cfg_ack === 1'b1 && !cfg_ack_before && !cfg_req_before) begin
                fail("cfg_ack rose without a request");
            end
            if (cfg_ack === 1'b0 && cfg_ack_before && cfg_req_before) begin
                fail("cfg_ack fell while cfg_req was high");
            end
            if (cfg_ack === 1'b1 && cfg_ack_before && cfg_rdata !== cfg_rdata_before) begin
                fail("cfg_rdata changed while cfg_ack was high");
            end
            if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
                fail("cfg_rdata is unknown while cfg_ack is high");
            end
            if (cfg_ack === 1'b1 && (cfg_state == CFG_WAIT_ACK || cfg_state == CFG_WAIT_LOW)
                && cfg_current.write && cfg_rdata !== 32'd0) begin
                fail($sformatf("cfg_rdata is %h after a write to %h, not 0", cfg_rdata, cfg_current.addr));
            end
        end
        if (checks_on && cfg_reset_pipe[2] && cfg_ack !== 1'b0) begin
            fail("cfg_ack is high while clk_cfg is in reset");
        end

        // A reset of the master's domain abandons its access.
        if (!rst_cfg_n && rst_cfg_n_before && cfg_state != CFG_IDLE) begin
            cfg_aborted = 1'b1;
            cfg_state = CFG_IDLE;
            cfg_completed++;
        end
        rst_cfg_n_before = rst_cfg_n;

        // access sequence
        case (cfg_state)
            CFG_WAIT_ACK: begin
                if (cfg_ack === 1'b1) begin
                    cfg_result = cfg_rdata;
                    cfg_ack_time = $realtime;
                    cfg_state = CFG_WAIT_LOW;
                end else begin
                    cfg_wait++;
                    if (cfg_wait > 400) begin
                        fail($sformatf("no cfg_ack for the access to %h", cfg_current.addr));
                        finish_test();
                    end
                end
            end
            CFG_HOLD: begin
                if (cfg_ack === 1'b1) begin
                    fail($sformatf("an access to %h was acknowledged during the cfg reset", cfg_current.addr));
                end
                cfg_wait++;
                if (cfg_wait >= int'(cfg_current.hold)) begin
                    cfg_state = CFG_IDLE;
                    cfg_completed++;
                end
            end
            CFG_WAIT_LOW: begin
                if (cfg_ack === 1'b0) begin
                    cfg_state = CFG_IDLE;
                    cfg_completed++;
                end else begin
                    cfg_wait++;
                    if (cfg_wait > 800) begin
                        fail($sformatf("cfg_ack stays high after the access to %h", cfg_current.addr));
                        finish_test();
                    end
                end
            end
            default: ;
        endcase
        if (cfg_state == CFG_IDLE && cfg_requests.size() > 0) begin
            cfg_current = cfg_requests.pop_front();
            cfg_aborted = 1'b0;
            cfg_wait = 0;
            cfg_state = (cfg_current.hold != 0) ? CFG_HOLD : CFG_WAIT_ACK;
            cfg_request_time = $realtime;
            cfg_request_core = core_cycle + 1;
        end

        // drive
        cfg_random = xorshift(cfg_random);
        if (cfg_state == CFG_WAIT_ACK || cfg_state == CFG_HOLD) begin
            cfg_req = 1'b1;
            cfg_write = cfg_current.write;
            cfg_addr = cfg_current.addr;
            cfg_wdata = cfg_current.data;
        end else begin
            cfg_req = 1'b0;
            cfg_write = cfg_random[0];
            cfg_addr = cfg_random[10:1];
            cfg_wdata = xorshift(cfg_random);
        end
        cfg_ack_before = cfg_ack === 1'b1;
        cfg_req_before = cfg_req;
        cfg_rdata_before = cfg_rdata;
    end

    // register access tasks
    task automatic issue(logic write, logic [9:0] addr, logic [31:0] data, int hold, output int ticket);
        request_t request;
        request.write = write;
        request.addr = addr;
        request.data = data;
        request.hold = 8'(hold);
        cfg_requests.push_back(request);
        cfg_issued++;
        ticket = cfg_issued;
    endtask

    task automatic complete(int ticket);
        while (cfg_completed < ticket) begin
            @(posedge clk_cfg);
        end
    endtask

    task automatic reg_write(logic [9:0] addr, logic [31:0] data);
        int ticket;
        issue(1'b1, addr, data, 0, ticket);
        complete(ticket);
    endtask

    task automatic reg_read(logic [9:0] addr, output logic [31:0] data);
        int ticket;
        issue(1'b0, addr, '0, 0, ticket);
        complete(ticket);
        data = cfg_result;
    endtask

    task automatic reg_expect(logic [9:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
        end
    endtask

    task automatic expect_status(logic [6:0] expected, string what);
        reg_expect(STATUS, 32'(expected), 32'h7F, what);
    endtask

    // run control
    bit doppler_mode = 1'b0;

    task automatic load_settings(bit fullscale);
        for (int i = 0; i < 4; i++) begin
            logic [31:0] value = fullscale ? fullscale_settings[i][31:0] : settings[i][31:0];
            reg_write(RANGE_SCALE + 10'(i), value);
        end
        for (int i = 0; i < 4; i++) begin
            logic [31:0] value = fullscale ? fullscale_settings[i][31:0] : settings[i][31:0];
            reg_expect(RANGE_SCALE + 10'(i), value, 32'hFFFF_FFFF, "setting read back");
        end
    endtask

    task automatic load_coefficients();
        int ticket;
        for (int word = 0; word < 256; word++) begin
            issue(1'b1, COEFFICIENT + 10'(2 * word), coefficients[word][31:0], 0, ticket);
            issue(1'b1, COEFFICIENT + 10'(2 * word + 1), coefficients[word][63:32], 0, ticket);
        end
        complete(ticket);
    endtask

    task automatic start(bit doppler);
        doppler_mode = doppler;
        ready_low_from = 0;
        ready_low_in_reset = 1'b0;
        reg_write(CONTROL, {30'd0, doppler, 1'b1});
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_dma();
        while (dma_busy || dma_jobs.size() > 0) begin
            @(posedge clk_core);
        end
    endtask

    task automatic wait_outputs();
        wait_dma();
        while (spectrum_expected.size() > 0 || detection_expected.size() > 0) begin
            @(posedge clk_core);
        end
    endtask

    task automatic wait_spectrum(int beats);
        while (spectrum_beats < beats) begin
            @(posedge clk_core);
        end
    endtask

    task automatic wait_markers(int markers);
        while (detection_markers < markers) begin
            @(posedge clk_core);
        end
    endtask

    function automatic int beats_owed();
        return spectrum_expected.size() + detection_expected.size();
    endfunction

    // An access that completes with a beat still owed was taken in clk_core
    // while that beat was owed, so it must see stopped low and have its
    // START_BIN write refused. A write that completes with nothing owed may go
    // either way and is undone.
    task automatic stop(int receiving = -1);
        logic [31:0] original;
        logic [31:0] status;
        logic [31:0] value;
        logic [7:0] open_values [$];
        bit refused_before;
        bit refused_due = 1'b0;
        int polls = 0;
        if (receiving < 0) begin
            wait_dma();
            reg_write(CONTROL, {30'd0, doppler_mode, 1'b0});
            ready_low_from = core_cycle + 3;
        end else begin
            while (dma_jobs.size() > 0 || !dma_busy || dma_beat < receiving) begin
                @(posedge clk_core);
            end
            ready_low_after_pair = 1'b1;
            reg_write(CONTROL, {30'd0, doppler_mode, 1'b0});
            if (!dma_busy) begin
                fail("testbench: the DMA ended its pair before run was cleared");
            end
        end
        reg_read(START_BIN, original);
        reg_read(STATUS, status);
        refused_before = status[WRITE_REFUSED];
        while (status[STOPPED] !== 1'b1) begin
            value = {24'd0, original[7:0] ^ 8'(8'h5A + polls)};
            reg_write(START_BIN, value);
            if (beats_owed() > 0) begin
                refused_due = 1'b1;
            end else begin
                open_values.push_back(value[7:0]);
            end
            reg_read(STATUS, status);
            if (status[STOPPED] === 1'b1 && beats_owed() > 0) begin
                fail($sformatf("STATUS shows stopped with %0d spectrum and %0d detection beats not sent",
                               spectrum_expected.size(), detection_expected.size()));
            end
            polls++;
            if (polls > 2000) begin
                fail("the slice does not stop");
                finish_test();
            end
        end
        if (beats_owed() > 0) begin
            fail($sformatf("stopped with %0d spectrum and %0d detection beats not sent",
                           spectrum_expected.size(), detection_expected.size()));
        end

        // undo what may have been taken once nothing was owed
        reg_read(START_BIN, value);
        if (value[7:0] !== original[7:0]) begin
            bit open = 1'b0;
            foreach (open_values[i]) begin
                open |= open_values[i] == value[7:0];
            end
            if (!open) begin
                fail($sformatf("START_BIN reads %h after writes made while beats were owed", value));
            end
            reg_write(START_BIN, original);
        end
        if (refused_due && status[WRITE_REFUSED] !== 1'b1) begin
            fail("write_refused not set by a START_BIN write made while beats were owed");
        end
        if (!refused_before) begin
            reg_write(STATUS, 32'h0000_0004);
        end
        wait_core(100);
    endtask

    // reset both domains, then the common set-up of every run
    task automatic power_on();
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        repeat (4) @(posedge clk_cfg);
        #1.37 rst_cfg_n = 1'b1;
        @(posedge clk_core);
        #0.29 rst_core_n = 1'b1;
        repeat (4) @(posedge clk_cfg);
        checks_on = 1'b1;
        ready_low_in_reset = 1'b1;
        reg_expect(IDENTITY, IDENTITY_VALUE, 32'hFFFF_FFFF, "IDENTITY");
        expect_status(7'b000_0001, "STATUS after reset");
        reg_expect(CONTROL, 32'd0, 32'h1, "CONTROL.run after reset");
    endtask

    task automatic setup(bit fullscale);
        load_settings(fullscale);
        load_coefficients();
    endtask

    task automatic core_reset_pulse(realtime offset, int cycles);
        @(posedge clk_core);
        #(offset) rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #(offset) rst_core_n = 1'b1;
    endtask

    // core reset in mid-run
    task automatic reset_core();
        core_reset_pulse(0.37, 10);
        wait_core(20);
        if (fault !== 1'b0) begin
            fail("fault still high after a core reset");
        end
        expect_status(7'b000_0001, "STATUS after a core reset");
        setup(1'b0);
    endtask

    // reset values
    task automatic check_reset_values(string when);
        logic [9:0] cleared [0:8] = '{CONTROL, RANGE_SCALE, DOPPLER_SCALE, CFAR_SCALE, START_BIN, FAULT_INJECT,
                                      SATURATION_COUNT, FRAMING_COUNT, REPLAY_COUNT};
        foreach (cleared[i]) begin
            reg_expect(cleared[i], 32'd0, 32'hFFFF_FFFF, $sformatf("register %h %s", cleared[i], when));
        end
        reg_expect(STATUS, 32'h0000_0001, 32'hFFFF_FFFF, {"STATUS ", when});
        reg_expect(IDENTITY, IDENTITY_VALUE, 32'hFFFF_FFFF, {"IDENTITY ", when});
    endtask

    task automatic final_checks(logic [6:0] status, logic [31:0] replays);
        expect_status(status, "STATUS at the end");
        reg_expect(REPLAY_COUNT, replays, 32'hFFFF, "REPLAY_COUNT at the end");
        reg_expect(FRAMING_COUNT, 32'd0, 32'hFFFF, "FRAMING_COUNT at the end");
    endtask

    task automatic report_dma();
        if (ready_cycles > 0) begin
            $display("sample stream: a beat was offered in %0d of the %0d cycles with sample_tready high and a pair to send",
                     offered_ready_cycles, ready_cycles);
        end
    endtask

    // runs

    task automatic paced_pair(int source, int pair, int passes, int fault_beat = -1);
        send_pair(source, pair, passes, fault_beat);
        wait_outputs();
    endtask

    task automatic inject(logic [31:0] value);
        reg_write(FAULT_INJECT, value);
        reg_expect(FAULT_INJECT, value, 32'h00FF_3F07, "FAULT_INJECT read back");
    endtask

    task automatic write_word(int word, logic [63:0] value);
        reg_write(COEFFICIENT + 10'(2 * word), value[31:0]);
        reg_write(COEFFICIENT + 10'(2 * word + 1), value[63:32]);
    endtask

    // The request is raised at a clk_cfg falling edge kept 50 ps clear of
    // clk_core edges, so the first clk_core edge after it samples it.
    task automatic plan_request_edge(realtime earliest, output realtime fall_time, output int core_edge);
        fall_time = CFG_FIRST_EDGE + 2.0 + 4.0 * $ceil((earliest - CFG_FIRST_EDGE - 2.0) / 4.0);
        forever begin
            int passed = int'($floor((fall_time - CORE_FIRST_EDGE) / period_ns)) + 1;
            realtime previous = CORE_FIRST_EDGE + (passed - 1) * period_ns;
            if (fall_time - previous > 0.05 && previous + period_ns - fall_time > 0.05) begin
                core_edge = passed + 1;
                return;
            end
            fall_time += 4.0;
        end
    endtask

    // FAULT_INJECT write landing cycles after the pair's first sample beat
    task automatic collision_trial(int pair, int landing, logic [31:0] armed, logic [31:0] written,
                                   output bit replayed);
        realtime fall_time;
        int core_edge;
        int ticket;
        int replays_before = optional_replays;
        inject(armed);
        plan_request_edge($realtime + (landing + 8) * period_ns, fall_time, core_edge);
        while (core_cycle < core_edge - landing - 1) begin
            @(posedge clk_core);
        end
        send_pair(DOPPLER, pair, CLEAN, -1, 1'b1);
        #(fall_time - 3.0 - $realtime);
        issue(1'b1, FAULT_INJECT, written, 0, ticket);
        complete(ticket);
        if (dma_first_cycle != core_edge - landing || cfg_request_core != core_edge) begin
            fail($sformatf("testbench: pair started at cycle %0d and write raised before cycle %0d, planned %0d and %0d",
                           dma_first_cycle, cfg_request_core, core_edge - landing, core_edge));
        end
        wait_outputs();
        reg_expect(FAULT_INJECT, written, 32'h00FF_3F07, "FAULT_INJECT written as once fires");
        replayed = optional_replays != replays_before;
        if (replayed) begin
            $display("FAULT_INJECT write %0d cycles after the first sample beat: armed beat corrupted first", landing);
        end else begin
            $display("FAULT_INJECT write %0d cycles after the first sample beat: armed beat not reached", landing);
        end
    endtask

    // Every write must win, whether or not the armed beat fired first. The
    // bisection finds the first landing cycle that lets it fire, and the last
    // pairs land there and just after it, where once clears itself.
    task automatic inject_collisions(int bin, int tag, output int replays);
        logic [31:0] armed = inject_value(INJECT_ONCE, 40, 64);
        logic [31:0] written = inject_value(INJECT_ONCE, 9, 200);
        int beats = spectrum_beats;
        int port_cycle;
        int early;
        int late;
        int landing;
        int after = 0;
        bit replayed;
        inject(armed);
        send_pair(DOPPLER, bin * PAIRS, REPLAY);
        wait_spectrum(beats + 65);
        port_cycle = core_cycle - dma_first_cycle;
        wait_outputs();
        replays = 1;
        early = port_cycle - 40;
        late = port_cycle + 8;
        for (int trial = 1; trial < PAIRS; trial++) begin
            if (trial == 1) begin
                landing = early;
            end else if (trial == 2) begin
                landing = late;
            end else if (late - early > 1) begin
                landing = (early + late) / 2;
            end else begin
                landing = late + after;
                after = (after + 1) % 4;
            end
            if (trial == PAIRS - 1) begin
                file_list(bin, tag);
                expect_list(bin, CLEAN);
            end
            collision_trial(bin * PAIRS + trial, landing, armed, written, replayed);
            if (replayed) begin
                replays++;
            end
            if (trial == 1 && replayed || trial == 2 && !replayed) begin
                fail($sformatf("the armed beat, which leaves the port %0d cycles after the first sample beat, was corrupted %s",
                               port_cycle, replayed ? "after a write 40 cycles before it" : "never"));
            end
            if (trial > 2 && late - early > 1) begin
                if (replayed) begin
                    late = landing;
                end else begin
                    early = landing;
                end
            end
        end
        $display("FAULT_INJECT writes: the first to land too late to stop the armed beat came %0d cycles after the first sample beat",
                 late);
        if (late - early != 1) begin
            fail("the FAULT_INJECT writes did not land on both sides of the cycle the armed beat is corrupted");
        end
        reg_write(FAULT_INJECT, 32'd0);
    endtask

    task automatic test_workload();
        int chirp_end [0:2];
        time_limit_ns = 70000.0;
        setup(1'b0);
        dma_paced = 1'b1;
        sink_single[0] = 1'b1;
        start(1'b0);
        for (int pair = 0; pair < RANGE_PAIRS; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end
        wait_outputs();
        if (spectrum_last_cycles.size() != RANGE_PAIRS) begin
            fail($sformatf("%0d pairs left the slice, not %0d", spectrum_last_cycles.size(), RANGE_PAIRS));
        end else begin
            for (int chirp = 0; chirp < 3; chirp++) begin
                chirp_end[chirp] = spectrum_last_cycles[PAIRS * chirp + PAIRS - 1];
            end
            $display("last spectrum beat of chirps 1 to 3 at cycles %0d, %0d, %0d", chirp_end[0], chirp_end[1],
                     chirp_end[2]);
            $display("FIGURE range_cycles %0d", chirp_end[2] - chirp_end[1]);
            if (chirp_end[2] - chirp_end[1] > 13500) begin
                fail($sformatf("a chirp took %0d cycles, more than 13,500", chirp_end[2] - chirp_end[1]));
            end
        end
        report_dma();
        $display("spectrum sink: ready dropped in %0d of %0d cycles", sink_drops[0], sink_cycles[0]);
        if (offered_ready_cycles * 100 < ready_cycles * 32) begin
            fail("the sample stream offered beats in less than 0.32 of the ready cycles");
        end
        stop();
        final_checks(7'b000_0001, 32'd0);
        reg_expect(SATURATION_COUNT, 32'd0, 32'hFFFF, "SATURATION_COUNT of the range vectors");
    endtask

    task automatic test_doppler();
        int start_bin = int'(settings[3]);
        time_limit_ns = 120000.0;
        setup(1'b0);
        check_computed_lists(int'(settings[2]));
        dma_rate = 500;
        start(1'b1);
        for (int bin = 0; bin < DOPPLER_BINS; bin++) begin
            send_bin(bin, start_bin + bin, CLEAN);
        end

        // a range bin cut short by a stop gives no list
        for (int pair = 0; pair < 4; pair++) begin
            send_pair(DOPPLER, pair, CLEAN);
        end
        stop();
        if (spectrum_last_cycles.size() >= 3 * PAIRS) begin
            $display("FIGURE doppler_cycles %0d",
                     spectrum_last_cycles[3 * PAIRS - 1] - spectrum_last_cycles[2 * PAIRS - 1]);
        end

        // setting run again restarts the pair count and the range tag
        start(1'b1);
        send_bin(2, start_bin, CLEAN);
        wait_outputs();
        stop();

        // stop inside the last pair of a bin
        start(1'b1);
        for (int pair = 0; pair < PAIRS - 1; pair++) begin
            send_pair(DOPPLER, pair, CLEAN);
        end
        wait_dma();
        dma_rate = 100;
        send_pair(DOPPLER, PAIRS - 1, CLEAN);
        file_list(0, start_bin);
        expect_list(0, CLEAN);
        stop(30);
        dma_rate = 500;
        final_checks(7'b000_0001, 32'd0);
        reg_expect(SATURATION_COUNT, 32'd0, 32'hFFFF, "SATURATION_COUNT of the Doppler vectors");

        // run set again while the pairs of a cut range bin are in the engines
        reg_write(CFAR_SCALE, 32'd15);
        reg_write(START_BIN, 32'd40);
        rerun_in_cut_bin(2, 0, 40, 15);
    endtask

    task automatic test_backpressure();
        int start_bin = int'(settings[3]);
        int first_bin = seed % 3;
        int second_bin = (seed + 1) % 3;
        int first_last;
        logic [31:0] choice = xorshift(32'h6D2B_79F5 ^ 32'(seed));
        time_limit_ns = 250000.0;
        setup(1'b0);
        check_computed_lists(int'(settings[2]));
        dma_vary = 1'b1;
        dma_long_gaps = 1'b1;
        sink_stalls[0] = 1'b1;
        sink_stalls[1] = 1'b1;
        sink_permille[0] = 300 + int'(choice[9:0] % 500);
        sink_permille[1] = 200 + int'(choice[25:16] % 600);
        $display("spectrum sink ready in %0d and detection sink in %0d of 1000 cycles, with long stalls",
                 sink_permille[0], sink_permille[1]);

        // one replay among the stalls
        inject(inject_value(INJECT_ONCE, 7 * seed, 40 * seed));
        start(1'b0);
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(RANGE, PAIRS * (seed % 3) + pair, pair == 0 ? REPLAY : CLEAN);
        end
        stop();

        // A threshold scale of 1 gives lists longer than the detection FIFO.
        reg_write(CFAR_SCALE, 32'd1);
        inject(inject_value(INJECT_ONCE | INJECT_DETECTION, 3 * seed, 20 + 2 * seed));
        start(1'b1);
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, first_bin * PAIRS + pair, CLEAN);
        end
        computed_list(first_bin, -1, -1, start_bin, 1);
        $display("range bin %0d gives %0d detections at CFAR_SCALE 1", first_bin, list_length - 1);
        expect_list(first_bin, REPLAY);
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, second_bin * PAIRS + pair, CLEAN);
        end
        computed_list(second_bin, -1, -1, start_bin + 1, 1);
        $display("range bin %0d gives %0d detections at CFAR_SCALE 1", second_bin, list_length - 1);
        expect_list(second_bin, CLEAN);
        stop();
        final_checks(7'b011_0001, 32'h0000_0101);

        // DMA always valid, short spectrum stalls in seed 2
        dma_vary = 1'b0;
        dma_long_gaps = 1'b0;
        dma_rate = 1000;
        sink_stalls = '{1'b0, 1'b0};
        sink_permille = '{1000, 1000};
        sink_short[0] = seed % 2 == 0;
        first_last = spectrum_last_cycles.size();
        start(1'b0);
        for (int pair = 0; pair < RANGE_PAIRS; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end
        wait_outputs();
        if (!sink_short[0] && spectrum_last_cycles.size() == first_last + RANGE_PAIRS) begin
            $display("FIGURE range_cycles %0d", spectrum_last_cycles[first_last + 3 * PAIRS - 1]
                                                - spectrum_last_cycles[first_last + 2 * PAIRS - 1]);
        end
        stop();
        start(1'b1);
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, first_bin * PAIRS + pair, CLEAN);
        end
        computed_list(first_bin, -1, -1, start_bin, 1);
        expect_list(first_bin, CLEAN);
        stop();
        final_checks(7'b011_0001, 32'h0000_0101);
    endtask

    task automatic test_inject_range();
        time_limit_ns = 150000.0;
        setup(1'b0);
        start(1'b0);
        paced_pair(RANGE, 0, CLEAN);

        // single mismatch on the first, a middle and the last beat
        inject(inject_value(INJECT_ONCE, 0, 0));
        paced_pair(RANGE, 1, REPLAY);
        reg_expect(FAULT_INJECT, inject_value(0, 0, 0), 32'h00FF_3F07, "FAULT_INJECT after one corrupted beat");
        inject(inject_value(INJECT_ONCE, 37, 128));
        paced_pair(RANGE, 2, REPLAY);
        reg_expect(FAULT_INJECT, inject_value(0, 37, 128), 32'h00FF_3F07, "FAULT_INJECT after one corrupted beat");
        inject(inject_value(INJECT_ONCE, 63, 255));
        paced_pair(RANGE, 3, REPLAY);
        reg_expect(FAULT_INJECT, inject_value(0, 63, 255), 32'h00FF_3F07, "FAULT_INJECT after one corrupted beat");
        paced_pair(RANGE, 4, CLEAN);
        expect_status(7'b001_0000, "STATUS after single mismatches");
        reg_write(STATUS, 32'h0000_0000);
        expect_status(7'b001_0000, "STATUS after writing 0");
        reg_write(STATUS, 32'h0000_0010);
        expect_status(7'b000_0000, "STATUS after clearing spectrum_mismatch");
        reg_expect(REPLAY_COUNT, 32'd3, 32'hFFFF, "REPLAY_COUNT after single mismatches");

        // single mismatches with the next pair loaded, which is abandoned and restarted
        inject(inject_value(INJECT_ONCE, 63, 255));
        for (int pair = 5; pair < 8; pair++) begin
            send_pair(RANGE, pair, pair == 5 ? REPLAY : CLEAN);
        end
        wait_outputs();
        inject(inject_value(INJECT_ONCE, 12, 0));
        send_pair(RANGE, 8, REPLAY);
        send_pair(RANGE, 9, CLEAN);
        wait_outputs();
        reg_expect(REPLAY_COUNT, 32'd5, 32'hFFFF, "REPLAY_COUNT after single mismatches");

        // streams of three pairs, DMA always valid
        stop();
        dma_rate = 1000;
        for (int stream = 0; stream < 6; stream++) begin
            int position = (stream % 3 == 0) ? 100 : (stream % 3 == 1) ? 0 : 255;
            int target = stream / 3;
            int beats = spectrum_beats;
            if (target == 0) begin
                inject(inject_value(INJECT_ONCE, 5 + stream, position));
            end
            start(1'b0);
            for (int pair = 0; pair < 3; pair++) begin
                send_pair(RANGE, PAIRS + 3 * stream + pair, pair == target ? REPLAY : CLEAN);
            end
            if (target == 1) begin
                wait_spectrum(beats + RANGE_POINTS);
                inject(inject_value(INJECT_ONCE, 5 + stream, position));
            end
            stop();
        end
        reg_expect(REPLAY_COUNT, 32'd11, 32'hFFFF, "REPLAY_COUNT after the streams");
        dma_rate = 500;
        start(1'b0);

        // the replays mismatch too, on two pairs in a row
        inject(inject_value(INJECT_EVERY, 17, 200));
        send_pair(RANGE, 10, REPLAY_FAULT, 200);
        send_pair(RANGE, 11, REPLAY_FAULT, 200);
        wait_outputs();
        reg_write(FAULT_INJECT, 32'd0);
        expect_status(7'b001_0010, "STATUS after a double mismatch");

        // processing goes on with fault held
        for (int pair = PAIRS; pair < PAIRS + 6; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end
        wait_outputs();
        stop();
        final_checks(7'b001_0011, 32'd13);
        reg_write(REPLAY_COUNT, 32'h0000_5A5A);
        reg_expect(REPLAY_COUNT, 32'd0, 32'hFFFF, "REPLAY_COUNT after a write");
    endtask

    task automatic test_inject_doppler();
        int start_bin = int'(settings[3]);
        int scale = int'(settings[2]);
        int beats;
        int sweep_replays;
        time_limit_ns = 200000.0;
        setup(1'b0);
        check_computed_lists(scale);

        // pair 3 faults, DMA always valid
        dma_rate = 1000;
        start(1'b1);
        beats = spectrum_beats;
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, pair, pair == 3 ? REPLAY_FAULT : CLEAN, 100);
        end
        computed_list(0, 3, 100, start_bin, scale);
        expect_list(0, CLEAN);
        for (int bin = 1; bin < 4; bin++) begin
            send_bin(bin % DOPPLER_BINS, start_bin + bin, CLEAN);
        end
        wait_spectrum(beats + 3 * DOPPLER_POINTS + 1);
        inject(inject_value(INJECT_EVERY, 44, 100));
        wait_spectrum(beats + 4 * DOPPLER_POINTS + 102);
        reg_write(FAULT_INJECT, 32'd0);
        wait_outputs();
        stop();
        final_checks(7'b001_0011, 32'd1);

        reset_core();
        dma_rate = 500;
        start(1'b1);
        for (int pair = 0; pair < PAIRS; pair++) begin
            case (pair)
                1: begin
                    inject(inject_value(INJECT_ONCE, 3, 0));
                    paced_pair(DOPPLER, pair, REPLAY);
                end
                4: begin
                    inject(inject_value(INJECT_ONCE, 40, 64));
                    paced_pair(DOPPLER, pair, REPLAY);
                end
                6: begin
                    inject(inject_value(INJECT_ONCE, 63, 127));
                    paced_pair(DOPPLER, pair, REPLAY);
                end
                8: begin
                    // past the end of a pair nothing is corrupted, so once stays set
                    inject(inject_value(INJECT_ONCE, 9, 200));
                    paced_pair(DOPPLER, pair, CLEAN);
                    reg_expect(FAULT_INJECT, inject_value(INJECT_ONCE, 9, 200), 32'h00FF_3F07,
                               "FAULT_INJECT after a pair with the beat index past its end");
                    reg_write(FAULT_INJECT, 32'd0);
                end
                10: begin
                    inject(inject_value(INJECT_EVERY, 22, 10));
                    paced_pair(DOPPLER, pair, REPLAY_FAULT, 10);
                    reg_write(FAULT_INJECT, 32'd0);
                end
                default: paced_pair(DOPPLER, pair, CLEAN);
            endcase
        end

        // beat 10 of pair 10 never compared clean, so it is never committed
        computed_list(0, 10, 10, start_bin, scale);
        expect_list(0, CLEAN);
        wait_outputs();

        // FAULT_INJECT collisions
        dma_rate = 1000;
        inject_collisions(2, start_bin + 1, sweep_replays);
        dma_rate = 500;

        // a single mismatch on the first pair of a streamed bin
        inject(inject_value(INJECT_ONCE, 31, 127));
        send_pair(DOPPLER, 2 * PAIRS, REPLAY);
        for (int pair = 1; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, 2 * PAIRS + pair, CLEAN);
        end
        file_list(2, start_bin + 2);
        expect_list(2, CLEAN);
        wait_outputs();

        // every pair of a bin faults on beat 5, so its Doppler bin is never committed
        inject(inject_value(INJECT_EVERY, 48, 5));
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, pair, REPLAY_FAULT, 5);
        end
        computed_list(0, -2, 5, start_bin + 3, scale);
        expect_list(0, CLEAN);
        wait_outputs();
        reg_write(FAULT_INJECT, 32'd0);
        stop();
        final_checks(7'b001_0011, 32'(17 + sweep_replays));

        // same bin first after a core reset
        reset_core();
        inject(inject_value(INJECT_EVERY, 48, 5));
        start(1'b1);
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, PAIRS + pair, REPLAY_FAULT, 5);
        end
        computed_list(1, -2, 5, start_bin, scale);
        expect_list(1, CLEAN);
        wait_outputs();
        reg_write(FAULT_INJECT, 32'd0);
        stop();
        final_checks(7'b001_0011, 32'd12);
    endtask

    task automatic test_inject_detection();
        int start_bin = int'(settings[3]);
        int markers;
        time_limit_ns = 500000.0;
        setup(1'b0);
        inject(inject_value(INJECT_ONCE | INJECT_DETECTION, 5, 0));
        start(1'b1);
        send_bin(0, start_bin, REPLAY);
        send_bin(1, start_bin + 1, REPLAY);
        send_bin(2, start_bin + 2, REPLAY_FAULT, 1);
        send_bin(0, start_bin + 3, CLEAN);

        // each change comes after a list and its rerun, long before the next list
        while (detection_markers < 2) begin
            @(posedge clk_core);
        end
        reg_expect(FAULT_INJECT, inject_value(INJECT_DETECTION, 5, 0), 32'h00FF_3F07,
                   "FAULT_INJECT after one corrupted detection beat");
        expect_status(7'b010_0000, "STATUS after a detection mismatch");
        reg_write(STATUS, 32'h0000_0020);
        expect_status(7'b000_0000, "STATUS after clearing detection_mismatch");
        inject(inject_value(INJECT_ONCE | INJECT_DETECTION, 40, 255));
        while (detection_markers < 4) begin
            @(posedge clk_core);
        end
        inject(inject_value(INJECT_EVERY | INJECT_DETECTION, 20, 1));
        while (detection_markers < 6) begin
            @(posedge clk_core);
        end
        reg_write(FAULT_INJECT, 32'd0);
        wait_outputs();
        stop();
        final_checks(7'b010_0011, 32'h0000_0300);

        // reruns of long lists, DMA always valid
        reset_core();
        reg_write(CFAR_SCALE, 32'd1);
        dma_rate = 1000;
        markers = detection_markers;
        inject(inject_value(INJECT_ONCE | INJECT_DETECTION, 5, 0));
        start(1'b1);
        for (int bin = 0; bin < 5; bin++) begin
            for (int pair = 0; pair < PAIRS; pair++) begin
                send_pair(DOPPLER, (bin % DOPPLER_BINS) * PAIRS + pair, CLEAN);
            end
            computed_list(bin % DOPPLER_BINS, -1, -1, start_bin + bin, 1);
            expect_list(bin % DOPPLER_BINS, bin < 2 ? REPLAY : (bin == 3 ? REPLAY_FAULT : CLEAN), 0);
        end
        wait_markers(markers + 2);
        sink_period[1] = 4;
        inject(inject_value(INJECT_ONCE | INJECT_DETECTION, 6, 0));
        wait_markers(markers + 4);
        sink_period[1] = 0;
        wait_markers(markers + 5);
        inject(inject_value(INJECT_EVERY | INJECT_DETECTION, 7, 0));
        wait_markers(markers + 7);
        reg_write(FAULT_INJECT, 32'd0);
        wait_outputs();
        stop();
        final_checks(7'b010_0011, 32'h0000_0300);

        // replay count saturation
        inject(inject_value(INJECT_EVERY, 50, 5));
        start(1'b1);
        for (int bin = 0; bin < 22; bin++) begin
            for (int pair = 0; pair < PAIRS; pair++) begin
                send_pair(DOPPLER, (bin % DOPPLER_BINS) * PAIRS + pair, REPLAY_FAULT, 5);
            end
            computed_list(bin % DOPPLER_BINS, -2, 5, start_bin + bin, 1);
            expect_list(bin % DOPPLER_BINS, CLEAN);
        end
        wait_outputs();
        reg_write(FAULT_INJECT, 32'd0);
        stop();
        final_checks(7'b011_0011, 32'h0000_03FF);
    endtask

    // The request is first sampled by the clk_core edge request_lag edges
    // after the edge that first samples rst_core_n high (before it when
    // negative), so both pass their synchronizers side by side.
    task automatic access_after_core_reset(int request_lag, logic write, logic [9:0] addr, logic [31:0] data);
        realtime fall_time;
        int request_edge;
        int release_edge;
        int ticket;
        @(posedge clk_core);
        #0.23 rst_core_n = 1'b0;
        wait_core(12);
        plan_request_edge($realtime + 20 * period_ns, fall_time, request_edge);
        fork
            begin
                while (core_cycle < request_edge - request_lag - 1) begin
                    @(posedge clk_core);
                end
                #0.31 rst_core_n = 1'b1;
                release_edge = core_cycle + 1;
            end
            begin
                #(fall_time - 3.0 - $realtime);
                issue(write, addr, data, 0, ticket);
            end
        join
        complete(ticket);
        if (release_edge != request_edge - request_lag || cfg_request_core != request_edge) begin
            fail($sformatf("testbench: reset released at edge %0d and request raised before edge %0d, planned %0d and %0d",
                           release_edge, cfg_request_core, request_edge - request_lag, request_edge));
        end
    endtask

    // The request is raised at the given clk_cfg falling edge after rst_cfg_n
    // rises. The third is the first edge after the synchronizer has let the
    // reset go.
    task automatic access_after_cfg_reset(int request_edge, logic write, logic [9:0] addr, logic [31:0] data);
        realtime release_time;
        realtime late;
        int ticket;
        @(posedge clk_cfg);
        #1.1 rst_cfg_n = 1'b0;
        repeat (5) @(posedge clk_cfg);
        #1.0 rst_cfg_n = 1'b1;
        release_time = $realtime;
        repeat (request_edge - 1) @(negedge clk_cfg);
        #0.5;
        issue(write, addr, data, 0, ticket);
        complete(ticket);
        late = cfg_request_time - release_time - (4.0 * request_edge - 3.0);
        if (late > 0.01 || late < -0.01) begin
            fail($sformatf("testbench: request raised %0.3f ns after rst_cfg_n rose, planned at falling edge %0d",
                           cfg_request_time - release_time, request_edge));
        end
    endtask

    // A core reset sampled low at the given edge after the last spectrum beat
    // of a range bin, as the detection pass starts, must leave nothing behind:
    // the next bin gives a clean list and no replay or rerun is counted.
    task automatic reset_in_detection_pass(int reset_edge, int start_bin);
        int pairs = spectrum_last_cycles.size() + PAIRS;
        int last_edge;
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, PAIRS + pair, CLEAN);
        end
        while (spectrum_last_cycles.size() < pairs) begin
            @(posedge clk_core);
        end
        last_edge = spectrum_last_cycles[pairs - 1];
        while (core_cycle < last_edge + reset_edge - 2) begin
            @(posedge clk_core);
        end
        reset_core();
        start(1'b1);
        send_bin(0, start_bin, CLEAN);
        wait_outputs();
        reg_expect(REPLAY_COUNT, 32'd0, 32'hFFFF,
                   $sformatf("REPLAY_COUNT after a core reset at edge %0d of a detection pass", reset_edge));
    endtask

    task automatic test_resets();
        int start_bin = int'(settings[3]);
        int ticket;
        int beats;
        realtime release_time;
        time_limit_ns = 700000.0;

        // an access in the first cycles after a core reset ends
        for (int lag = -2; lag <= 3; lag++) begin
            access_after_core_reset(lag, 1'b0, IDENTITY, '0);
            if (cfg_result !== IDENTITY_VALUE) begin
                fail($sformatf("IDENTITY reads %h with the request %0d edges after the core reset", cfg_result, lag));
            end
            access_after_core_reset(lag, 1'b0, STATUS, '0);
            if (cfg_result !== 32'h0000_0001) begin
                fail($sformatf("STATUS reads %h with the request %0d edges after the core reset", cfg_result, lag));
            end
            access_after_core_reset(lag, 1'b1, START_BIN, 32'h30 + 32'(lag + 2));
            reg_expect(START_BIN, 32'h30 + 32'(lag + 2), 32'hFFFF_FFFF,
                       $sformatf("START_BIN written %0d edges after the core reset", lag));
        end
        expect_status(7'b000_0001, "STATUS after the core resets");

        // an access in the first cycles after a cfg reset ends
        for (int request_edge = 1; request_edge <= 4; request_edge++) begin
            access_after_cfg_reset(request_edge, 1'b0, IDENTITY, '0);
            if (cfg_result !== IDENTITY_VALUE) begin
                fail($sformatf("IDENTITY reads %h with the request at edge %0d after the cfg reset",
                               cfg_result, request_edge));
            end
            access_after_cfg_reset(request_edge, 1'b1, START_BIN, 32'h40 + 32'(request_edge));
            reg_expect(START_BIN, 32'h40 + 32'(request_edge), 32'hFFFF_FFFF,
                       $sformatf("START_BIN written at edge %0d after the cfg reset", request_edge));
        end

        // core reset alone in the middle of a range bin, asserted between edges
        setup(1'b0);
        start(1'b1);
        send_bin(0, start_bin, CLEAN);
        while (spectrum_beats < 5 * DOPPLER_POINTS + 40) begin
            @(posedge clk_core);
        end
        @(posedge clk_core);
        #0.41 rst_core_n = 1'b0;
        wait_core(6);
        issue(1'b0, IDENTITY, '0, 0, ticket);
        wait_core(40);
        if (cfg_completed >= ticket) begin
            fail("a register access completed while clk_core was in reset");
        end
        @(posedge clk_core);
        #0.17 rst_core_n = 1'b1;
        release_time = $realtime;
        complete(ticket);
        if (cfg_result !== IDENTITY_VALUE || cfg_ack_time < release_time) begin
            fail($sformatf("the access started in the core reset gave %h at %0.3f ns", cfg_result, cfg_ack_time));
        end
        wait_core(200);
        check_reset_values("after a core reset in traffic");
        dma_reset();

        // restart at a range-bin boundary, with a fresh range tag
        setup(1'b0);
        start(1'b1);
        send_bin(2, start_bin, CLEAN);
        beats = spectrum_beats;
        while (spectrum_beats < beats + 300) begin
            @(posedge clk_core);
        end

        // cfg reset alone while the core streams, with a write that would stop it
        @(posedge clk_cfg);
        #0.9 rst_cfg_n = 1'b0;
        repeat (3) @(posedge clk_cfg);
        issue(1'b1, CONTROL, 32'd0, 6, ticket);
        complete(ticket);
        @(posedge clk_cfg);
        #1.3 rst_cfg_n = 1'b1;
        issue(1'b0, CONTROL, '0, 0, ticket);
        complete(ticket);
        if (cfg_result[1:0] !== 2'b11) begin
            fail($sformatf("CONTROL reads %h after the cfg reset, not run in Doppler mode", cfg_result));
        end
        for (int i = 0; i < 4; i++) begin
            reg_expect(RANGE_SCALE + 10'(i), settings[i][31:0], 32'hFFFF_FFFF, "setting after the cfg reset");
        end

        // an access already in clk_core when clk_cfg goes into reset completes there
        issue(1'b1, FAULT_INJECT, 32'h00AB_2D04, 0, ticket);
        while (cfg_state != CFG_WAIT_ACK) begin
            @(posedge clk_cfg);
        end
        #1.0 rst_cfg_n = 1'b0;
        repeat (6) @(posedge clk_cfg);
        #2.3 rst_cfg_n = 1'b1;
        complete(ticket);
        reg_expect(FAULT_INJECT, 32'h00AB_2D04, 32'h00FF_3F07, "FAULT_INJECT written across a cfg reset");
        reg_write(FAULT_INJECT, 32'd0);
        wait_outputs();
        stop();

        // core resets as the detection pass of a range bin starts
        dma_rate = 1000;
        start(1'b1);
        for (int reset_edge = 4; reset_edge <= 20; reset_edge++) begin
            reset_in_detection_pass(reset_edge, start_bin);
        end
        dma_rate = 500;
        stop();
        final_checks(7'b000_0001, 32'd0);
    endtask

    task automatic test_registers();
        logic [9:0] unmapped [0:6] = '{10'h007, 10'h00C, 10'h00F, 10'h010, 10'h0FF, 10'h100, 10'h1FF};
        logic [31:0] field [0:3] = '{32'hFF, 32'h7F, 32'hFF, 32'hFF};
        logic [31:0] count;
        time_limit_ns = 100000.0;
        check_reset_values("after power-on");

        // unmapped addresses and IDENTITY
        for (int i = 0; i < 7; i++) begin
            reg_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped address");
            reg_write(unmapped[i], 32'hFFFF_FFFF);
            reg_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped address after a write");
        end
        reg_write(IDENTITY, 32'd0);
        reg_expect(IDENTITY, IDENTITY_VALUE, 32'hFFFF_FFFF, "IDENTITY after a write");

        // settings while stopped
        for (int i = 0; i < 4; i++) begin
            reg_write(RANGE_SCALE + 10'(i), 32'hA5A5_A5A5 & field[i]);
            reg_expect(RANGE_SCALE + 10'(i), 32'hA5A5_A5A5, field[i], "setting written while stopped");
            reg_write(RANGE_SCALE + 10'(i), 32'h5A5A_5A5A & field[i]);
            reg_expect(RANGE_SCALE + 10'(i), 32'h5A5A_5A5A, field[i], "setting written while stopped");
        end
        inject(32'h00C3_2A07);
        inject(32'h003C_1500);
        reg_write(FAULT_INJECT, 32'd0);
        reg_write(CONTROL, 32'd2);
        reg_expect(CONTROL, 32'd2, 32'h3, "CONTROL.mode written while stopped");
        reg_write(CONTROL, 32'd0);
        reg_expect(CONTROL, 32'd0, 32'h3, "CONTROL.mode written while stopped");
        reg_write(STATUS, 32'hFFFF_FFFF);
        expect_status(7'b000_0001, "STATUS after writing ones");

        // table load and read-back
        setup(1'b0);
        for (int word = 0; word < 256; word++) begin
            reg_expect(COEFFICIENT + 10'(2 * word), coefficients[word][31:0], 32'hFFFF_FFFF, "table low half");
            reg_expect(COEFFICIENT + 10'(2 * word + 1), coefficients[word][63:32], 32'hFFFF_FFFF, "table high half");
        end

        // a low half waits for the next high half, whatever its word
        reg_write(COEFFICIENT + 10'd400, 32'h1234_5678);
        reg_expect(COEFFICIENT + 10'd400, coefficients[200][31:0], 32'hFFFF_FFFF, "low half before its high half");
        reg_write(COEFFICIENT + 10'd401, 32'h9ABC_DEF0);
        reg_expect(COEFFICIENT + 10'd400, 32'h1234_5678, 32'hFFFF_FFFF, "low half after its high half");
        reg_expect(COEFFICIENT + 10'd401, 32'h9ABC_DEF0, 32'hFFFF_FFFF, "high half");
        reg_write(COEFFICIENT + 10'd20, 32'h0BAD_F00D);
        reg_write(COEFFICIENT + 10'd23, coefficients[11][63:32]);
        reg_expect(COEFFICIENT + 10'd22, 32'h0BAD_F00D, 32'hFFFF_FFFF, "held low half written with word 11");
        reg_expect(COEFFICIENT + 10'd20, coefficients[10][31:0], 32'hFFFF_FFFF, "word 10 untouched");
        write_word(200, coefficients[200]);
        write_word(11, coefficients[11]);
        reg_write(COEFFICIENT + 10'd40, coefficients[20][31:0]);

        // writes while running
        start(1'b0);
        expect_status(7'b000_0000, "STATUS while running");
        for (int i = 0; i < 4; i++) begin
            reg_write(RANGE_SCALE + 10'(i), ~settings[i][31:0] & field[i]);
            reg_expect(RANGE_SCALE + 10'(i), settings[i][31:0], 32'hFFFF_FFFF, "setting written while running");
            expect_status(7'b000_0100, "STATUS after a refused setting");
            reg_write(STATUS, 32'hFFFF_FFFB);
            expect_status(7'b000_0100, "write_refused after writing 0 to it");
            reg_write(STATUS, 32'h0000_0004);
            expect_status(7'b000_0000, "write_refused after clearing it");
        end
        reg_write(COEFFICIENT + 10'd40, 32'hDEAD_BEEF);
        expect_status(7'b000_0100, "STATUS after a refused table write");
        reg_write(STATUS, 32'h0000_0004);
        reg_write(COEFFICIENT + 10'd3, 32'hDEAD_BEEF);
        expect_status(7'b000_0100, "STATUS after a refused table write");
        reg_write(STATUS, 32'h0000_0004);
        reg_expect(COEFFICIENT + 10'd41, 32'd0, 32'hFFFF_FFFF, "table read while running");
        reg_expect(COEFFICIENT + 10'd0, 32'd0, 32'hFFFF_FFFF, "table read while running");
        reg_write(CONTROL, 32'd2);
        reg_expect(CONTROL, 32'd1, 32'h3, "CONTROL after a refused mode change");
        expect_status(7'b000_0100, "STATUS after a refused mode change");
        reg_write(STATUS, 32'h0000_0004);
        reg_write(CONTROL, 32'd3);
        reg_expect(CONTROL, 32'd1, 32'h3, "CONTROL after a refused mode change");
        reg_write(STATUS, 32'h0000_0004);
        inject(32'h00AB_2D04);
        reg_write(FAULT_INJECT, 32'd0);
        reg_write(SATURATION_COUNT, 32'h0000_FFFF);
        reg_expect(SATURATION_COUNT, 32'd0, 32'hFFFF, "SATURATION_COUNT after a write");
        expect_status(7'b000_0000, "STATUS after the exempt writes");

        // clearing run is taken while busy, settings stay refused until stopped
        for (int pair = 0; pair < 3; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end
        wait_dma();
        reg_write(CONTROL, 32'd0);
        reg_expect(CONTROL, 32'd0, 32'h3, "CONTROL after clearing run");
        reg_write(RANGE_SCALE, 32'h11);
        expect_status(7'b000_0100, "STATUS after a setting written while draining");
        stop();
        reg_expect(RANGE_SCALE, settings[0][31:0], 32'hFFFF_FFFF, "RANGE_SCALE after the refused write");
        reg_write(STATUS, 32'h0000_0004);

        // the refused low half did not replace the held one
        reg_write(COEFFICIENT + 10'd41, coefficients[20][63:32]);
        reg_expect(COEFFICIENT + 10'd40, coefficients[20][31:0], 32'hFFFF_FFFF, "held low half after a refused write");
        reg_expect(COEFFICIENT + 10'd3, coefficients[1][63:32], 32'hFFFF_FFFF, "table word after a refused write");

        start(1'b0);
        send_pair(RANGE, 20, CLEAN);
        stop();
        final_checks(7'b000_0001, 32'd0);

        // stop inside a pair
        dma_rate = 100;
        start(1'b0);
        send_pair(RANGE, 21, CLEAN);
        stop(60);
        dma_rate = 500;
        final_checks(7'b000_0001, 32'd0);

        // reset values after a core reset
        start(1'b0);
        framing_error(RANGE, 0, 1, 0, 1);
        load_settings(1'b1);
        inject(inject_value(INJECT_ONCE, 12, 30));
        start(1'b0);
        send_pair(FULLSCALE, 0, REPLAY);
        stop();
        load_settings(1'b0);
        start(1'b1);
        reg_write(START_BIN, 32'd7);
        inject(32'h00C3_2A04);
        expect_status(7'b101_1100, "STATUS before the core reset");
        reg_read(SATURATION_COUNT, count);
        if (count[15:0] == 16'd0) begin
            fail("SATURATION_COUNT is 0 after a full-scale pair");
        end
        reg_expect(FRAMING_COUNT, 32'd1, 32'hFFFF, "FRAMING_COUNT before the core reset");
        reg_expect(REPLAY_COUNT, 32'd1, 32'hFFFF, "REPLAY_COUNT before the core reset");
        core_reset_pulse(0.61, 10);
        wait_core(20);
        check_reset_values("after a core reset");
    endtask

    task automatic wait_stopped();
        logic [31:0] status;
        int polls = 0;
        do begin
            reg_read(STATUS, status);
            polls++;
            if (polls > 4000) begin
                fail("the slice does not stop");
                finish_test();
            end
        end while (status[STOPPED] !== 1'b1);
        if (spectrum_expected.size() > 0 || detection_expected.size() > 0) begin
            fail($sformatf("stopped with %0d spectrum and %0d detection beats not sent",
                           spectrum_expected.size(), detection_expected.size()));
        end
    endtask

    // The DMA goes on with the next pair after a bad sample_tlast, as it would,
    // so the slice must refuse it. Beats it took before sample_tready fell are
    // dropped with the pair.
    task automatic framing_error(int source, int pair, int length, int last_beat, int count);
        int jobs;
        send_bad_pair(source, pair, length, last_beat);
        jobs = dma_jobs_done + dma_jobs.size() + (dma_busy ? 1 : 0);
        send_bad_pair(source, pair + 1, points(source), points(source) - 1);
        while (dma_jobs_done < jobs) begin
            @(posedge clk_core);
        end
        wait_core(50);
        dma_reset();
        reg_expect(CONTROL, 32'd0, 32'h1, "CONTROL.run after a framing error");
        wait_stopped();
        expect_status(7'b000_1001, "STATUS after a framing error");
        reg_expect(FRAMING_COUNT, 32'(count), 32'hFFFF, "FRAMING_COUNT");
    endtask

    // The DMA sends part of a pair and pauses, run is cleared and set again,
    // and the DMA starts over at a pair boundary. The cut beats must be gone
    // and the next pair written from word 0 of its slot.
    task automatic rerun_after_cut_pair(int source, int whole, int cut, int restart);
        bit doppler = source == DOPPLER;
        $display("run set again after %0d beats of a %s pair", cut, source_name(source));
        start(doppler);
        send_pair(source, whole, CLEAN);
        send_bad_pair(source, whole + 1, cut, 511);
        wait_dma();
        reg_write(CONTROL, {30'd0, doppler, 1'b0});
        wait_core(3000);
        expect_status(7'b000_0000, "STATUS while the cut pair waits for its remaining beats");
        start(doppler);
        if (doppler) begin
            send_bin(restart / PAIRS, int'(settings[3]), CLEAN);
        end else begin
            send_pair(source, restart, CLEAN);
            send_pair(source, restart + 1, CLEAN);
        end
        wait_outputs();
        reg_expect(CONTROL, 32'd1, 32'h1, "CONTROL.run after setting it again");
        stop();
        final_checks(7'b000_0001, 32'd0);
    endtask

    // Two loaded pairs hold both slots, so the first beats of the next pair
    // wait in the input buffer across the clear and the new run.
    task automatic rerun_with_buffered_beats(int first);
        $display("run set again with two beats in the input buffer");
        dma_rate = 1000;
        start(1'b0);
        send_pair(RANGE, first, CLEAN);
        send_pair(RANGE, first + 1, CLEAN);
        send_bad_pair(RANGE, first + 2, 2, 511);
        wait_dma();
        wait_core(40);
        reg_write(CONTROL, 32'd0);
        wait_core(40);
        start(1'b0);
        for (int pair = first + 3; pair < first + 6; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end

        // A false framing error would leave the DMA waiting for good.
        for (int cycle = 0; cycle < 8000 && (dma_busy || dma_jobs.size() > 0); cycle++) begin
            @(posedge clk_core);
        end
        reg_expect(CONTROL, 32'd1, 32'h1, "CONTROL.run after the restart");
        expect_status(7'b000_0000, "STATUS after the restart");
        reg_expect(FRAMING_COUNT, 32'd0, 32'hFFFF, "FRAMING_COUNT after the restart");
        if (dma_busy || dma_jobs.size() > 0) begin
            fail("the three pairs after the restart were not taken");
            finish_test();
        end
        wait_outputs();
        stop();
        dma_rate = 500;
        final_checks(7'b000_0001, 32'd0);
    endtask

    // Clears run while the DMA is inside its last queued pair and gives the
    // cycle in which that pair's last beat was taken.
    task automatic clear_run_inside(int receiving, output int last_cycle);
        while (dma_jobs.size() > 0 || !dma_busy || dma_beat < receiving) begin
            @(posedge clk_core);
        end
        ready_low_after_pair = 1'b1;
        reg_write(CONTROL, {30'd0, doppler_mode, 1'b0});
        if (!dma_busy) begin
            fail("testbench: the DMA ended its pair before run was cleared");
        end
        while (dma_busy) begin
            @(posedge clk_core);
        end
        last_cycle = core_cycle;
    endtask

    // Five pairs of a range bin, cut by the stop, are still in the engines
    // when run is set again. Their late commits must not reach the next bin.
    task automatic rerun_in_cut_bin(int cut_bin, int next_bin, int tag, int scale);
        int last_cycle;
        $display("run set again with pairs of a cut range bin in the engines");
        dma_rate = 1000;
        start(1'b1);
        for (int pair = 0; pair < 5; pair++) begin
            send_pair(DOPPLER, cut_bin * PAIRS + pair, CLEAN);
        end
        clear_run_inside(20, last_cycle);
        wait_core(last_cycle + 35 - core_cycle);
        start(1'b1);
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, next_bin * PAIRS + pair, CLEAN);
        end
        computed_list(next_bin, -1, -1, tag, scale);
        expect_list(next_bin, CLEAN);
        wait_outputs();
        stop();
        dma_rate = 500;
        final_checks(7'b000_0001, 32'd0);
    endtask

    // The last range bin before the stop is whole but its list has not left
    // when run is set again. It keeps its own sums and tag.
    task automatic rerun_before_list(int next_bin, int tag, int scale);
        int last_cycle;
        $display("run set again before the list of the last whole range bin");
        dma_rate = 1000;
        start(1'b1);
        for (int bin = 0; bin < DOPPLER_BINS; bin++) begin
            for (int pair = 0; pair < PAIRS; pair++) begin
                send_pair(DOPPLER, bin * PAIRS + pair, CLEAN);
            end
            computed_list(bin, -1, -1, tag + bin, scale);
            expect_list(bin, CLEAN);
        end
        clear_run_inside(20, last_cycle);
        wait_core(last_cycle + 30 - core_cycle);
        start(1'b1);
        for (int pair = 0; pair < PAIRS; pair++) begin
            send_pair(DOPPLER, next_bin * PAIRS + pair, CLEAN);
        end
        computed_list(next_bin, -1, -1, tag, scale);
        expect_list(next_bin, CLEAN);
        wait_outputs();
        stop();
        dma_rate = 500;
        final_checks(7'b000_0001, 32'd0);
    endtask

    // The rising clk_cfg edge that registers the request is kept 50 ps clear
    // of clk_core edges. run_rise is then high from the fourth clk_core edge
    // after it, and a beat taken at that edge or earlier belongs to the old run.
    localparam int RUN_WRITE_EDGES = 4;

    task automatic plan_run_write(realtime earliest, output realtime fall_time, output int landing);
        fall_time = CFG_FIRST_EDGE + 2.0 + 4.0 * $ceil((earliest - CFG_FIRST_EDGE - 2.0) / 4.0);
        forever begin
            realtime rise_time = fall_time + 2.0;
            int passed = int'($floor((rise_time - CORE_FIRST_EDGE) / period_ns)) + 1;
            realtime previous = CORE_FIRST_EDGE + (passed - 1) * period_ns;
            if (rise_time - previous > 0.05 && previous + period_ns - rise_time > 0.05) begin
                landing = passed + RUN_WRITE_EDGES;
                return;
            end
            fall_time += 4.0;
        end
    endtask

    // edges from the first beat of pair A to the last beat of pair B
    int pair_span = 0;

    // Pairs A and B go back to back into an idle slice with the DMA always
    // valid. run is cleared inside B and set again to land offset edges after
    // the planned edge of B's last beat, and pair C is offered from the
    // run_rise cycle on. A B cut by the landing is sent only up to it, without
    // sample_tlast, so that C's beat 0 is taken in the run_rise cycle as beat 0
    // of the new run.
    task automatic rerun_near_pair_end(int first, int offset);
        realtime fall_time;
        int landing;
        int begin_cycle;
        int end_cycle;
        int ticket;
        plan_run_write($realtime + (pair_span + 100) * period_ns, fall_time, landing);
        begin_cycle = landing - offset - pair_span;
        end_cycle = offset < 0 ? landing : landing - offset;
        while (core_cycle < begin_cycle - 1) begin
            @(posedge clk_core);
        end
        send_pair(RANGE, first, CLEAN);
        if (offset < 0) begin
            send_bad_pair(RANGE, first + 1, RANGE_POINTS + offset, 511);
        end else begin
            send_pair(RANGE, first + 1, CLEAN);
        end
        wait_core(2);
        if (dma_first_cycle != begin_cycle) begin
            fail($sformatf("testbench: pair A started at cycle %0d, planned %0d", dma_first_cycle, begin_cycle));
        end

        // clear run inside B
        while (dma_jobs.size() > 0 || !dma_busy || dma_beat == 0) begin
            @(posedge clk_core);
        end
        reg_write(CONTROL, 32'd0);

        // set it again
        #(fall_time - 3.0 - $realtime);
        issue(1'b1, CONTROL, 32'd1, 0, ticket);
        while (core_cycle < landing) begin
            @(posedge clk_core);
        end
        if (dma_busy) begin
            fail($sformatf("testbench: pair B still sending at cycle %0d, planned to end at %0d", core_cycle, end_cycle));
        end else if (dma_last_cycle != end_cycle) begin
            fail($sformatf("testbench: pair B ended at cycle %0d, planned %0d", dma_last_cycle, end_cycle));
        end
        send_pair(RANGE, first + 2, CLEAN);
        complete(ticket);
        if (cfg_request_time - fall_time > 0.01 || fall_time - cfg_request_time > 0.01) begin
            fail($sformatf("testbench: run raised at %0.3f ns, planned %0.3f ns", cfg_request_time, fall_time));
        end

        wait_outputs();
        if (offset < 0) begin
            $display("run set again %0d edges before the end of pair B, after %0d of its beats", -offset,
                     RANGE_POINTS + offset);
            if (dma_first_cycle != landing + 1) begin
                fail($sformatf("testbench: pair C started at cycle %0d, planned %0d", dma_first_cycle, landing + 1));
            end
        end else begin
            $display("run set again %0d edges after the end of pair B, pair C taken from %0d edges after the landing",
                     offset, dma_first_cycle - landing);
        end
        reg_expect(CONTROL, 32'd1, 32'h1, "CONTROL.run after setting it again");
        expect_status(7'b000_0000, "STATUS after setting run again");
        reg_expect(FRAMING_COUNT, 32'd0, 32'hFFFF, "FRAMING_COUNT after setting run again");
    endtask

    // The first pass sets run again well after B has ended and measures the
    // span that the others plan with.
    task automatic rerun_sweep();
        int begin_cycle;
        $display("run set again around the end of a pair");
        dma_rate = 1000;
        start(1'b0);
        send_pair(RANGE, 0, CLEAN);
        send_pair(RANGE, 1, CLEAN);
        while (dma_jobs.size() > 1 || !dma_busy || dma_beat == 0) begin
            @(posedge clk_core);
        end
        begin_cycle = dma_first_cycle;
        while (dma_jobs.size() > 0 || !dma_busy || dma_beat == 0) begin
            @(posedge clk_core);
        end
        reg_write(CONTROL, 32'd0);
        wait_dma();
        pair_span = dma_last_cycle - begin_cycle;
        start(1'b0);
        send_pair(RANGE, 2, CLEAN);
        wait_outputs();

        for (int offset = -3; offset <= 2; offset++) begin
            rerun_near_pair_end(3 * (offset + 4), offset);
        end
        stop();
        dma_rate = 500;
        final_checks(7'b000_0001, 32'd0);
    endtask

    task automatic test_framing();
        time_limit_ns = 150000.0;
        setup(1'b0);

        // sample_tlast on beat 100
        start(1'b0);
        send_pair(RANGE, 0, CLEAN);
        send_pair(RANGE, 1, CLEAN);
        framing_error(RANGE, 2, 101, 100, 1);

        // no sample_tlast on beat 255
        start(1'b0);
        for (int pair = PAIRS; pair < PAIRS + 3; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end
        framing_error(RANGE, PAIRS + 3, RANGE_POINTS, 511, 2);

        // sample_tlast on the first beat after the restart
        start(1'b0);
        framing_error(RANGE, 2 * PAIRS, 1, 0, 3);

        start(1'b0);
        for (int pair = 2 * PAIRS; pair < 2 * PAIRS + 4; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end
        stop();

        // a Doppler pair one beat short ends the range bin without a list
        start(1'b1);
        for (int pair = 0; pair < 5; pair++) begin
            send_pair(DOPPLER, pair, CLEAN);
        end
        framing_error(DOPPLER, 5, DOPPLER_POINTS - 1, DOPPLER_POINTS - 2, 4);

        // the restart begins a new range bin with the first tag
        start(1'b1);
        send_bin(2, int'(settings[3]), CLEAN);
        stop();
        expect_status(7'b000_1001, "STATUS at the end");
        reg_write(STATUS, 32'h0000_0008);
        reg_write(FRAMING_COUNT, 32'h0000_0077);
        reg_expect(FRAMING_COUNT, 32'd0, 32'hFFFF, "FRAMING_COUNT after a write");
        final_checks(7'b000_0001, 32'd0);

        // run set again while a pair is incomplete
        rerun_after_cut_pair(RANGE, 3, 100, 6);
        rerun_after_cut_pair(RANGE, 9, 99, 14);
        rerun_after_cut_pair(DOPPLER, 2 * PAIRS, 57, 0);
        rerun_with_buffered_beats(PAIRS);
        rerun_sweep();
    endtask

    task automatic test_fullscale();
        time_limit_ns = 200000.0;
        setup(1'b1);
        start(1'b0);
        for (int pair = 0; pair < FULLSCALE_PAIRS; pair++) begin
            send_pair(FULLSCALE, pair, CLEAN);
        end
        wait_outputs();
        stop();
        reg_expect(SATURATION_COUNT, fullscale_saturations[0][31:0], 32'hFFFF, "SATURATION_COUNT of the full-scale chirp");

        // count saturation
        start(1'b0);
        for (int chirp = 1; chirp < 9; chirp++) begin
            for (int pair = 0; pair < FULLSCALE_PAIRS; pair++) begin
                send_pair(FULLSCALE, pair, CLEAN);
            end
        end
        wait_outputs();
        stop();
        reg_expect(SATURATION_COUNT, 32'h0000_FFFF, 32'hFFFF, "SATURATION_COUNT after nine full-scale chirps");
        expect_status(7'b100_0001, "STATUS after saturation");
        reg_write(STATUS, 32'h0000_003F);
        expect_status(7'b100_0001, "saturation after writing 0 to it");
        reg_write(STATUS, 32'h0000_0040);
        expect_status(7'b000_0001, "saturation after clearing it");
        reg_write(SATURATION_COUNT, 32'h0000_0001);
        reg_expect(SATURATION_COUNT, 32'd0, 32'hFFFF, "SATURATION_COUNT after a write");
        final_checks(7'b000_0001, 32'd0);
    endtask

    task automatic test_mode_change();
        int start_bin = int'(settings[3]);
        time_limit_ns = 150000.0;
        setup(1'b0);

        // two chirps with the DMA always valid, then the stream ends
        dma_rate = 1000;
        start(1'b0);
        for (int pair = 0; pair < 2 * PAIRS; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end
        wait_outputs();
        stop();

        reg_write(CONTROL, 32'd2);
        reg_expect(CONTROL, 32'd2, 32'h3, "CONTROL after a mode change while stopped");
        start(1'b1);
        send_bin(0, start_bin, CLEAN);
        wait_outputs();
        stop();

        reg_write(CONTROL, 32'd0);
        reg_expect(CONTROL, 32'd0, 32'h3, "CONTROL after a mode change while stopped");

        // spectrum sink ready one cycle in four
        sink_period[0] = 4;
        start(1'b0);
        for (int pair = 2 * PAIRS; pair < 3 * PAIRS; pair++) begin
            send_pair(RANGE, pair, CLEAN);
        end
        wait_outputs();
        sink_period[0] = 0;
        stop();
        final_checks(7'b000_0001, 32'd0);

        // run set again before the last whole range bin's list has left
        check_computed_lists(int'(settings[2]));
        reg_write(CFAR_SCALE, 32'd15);
        reg_write(START_BIN, 32'd40);
        rerun_before_list(0, 40, 15);
    endtask

    // test selection
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        dma_random = 32'h9E37_79B9 ^ 32'(seed);
        sink_random[0] = 32'h85EB_CA6B ^ (32'(seed) << 3);
        sink_random[1] = 32'hC2B2_AE35 ^ (32'(seed) << 7);
        cfg_random = 32'h27D4_EB2F ^ 32'(seed);
        load_vectors();
        power_on();
        case (test_name)
            "workload": test_workload();
            "doppler": test_doppler();
            "backpressure": test_backpressure();
            "inject_range": test_inject_range();
            "inject_doppler": test_inject_doppler();
            "inject_detection": test_inject_detection();
            "resets": test_resets();
            "registers": test_registers();
            "framing": test_framing();
            "fullscale": test_fullscale();
            "mode_change": test_mode_change();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_test();
    end

    // watchdog
    initial begin
        forever begin
            #1000;
            if ($realtime > time_limit_ns) begin
                fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, time_limit_ns));
                finish_test();
            end
        end
    end

endmodule
