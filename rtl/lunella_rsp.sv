module lunella_rsp (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,

    input  logic [63:0] sample_tdata,
    input  logic        sample_tvalid,
    input  logic        sample_tlast,
    output logic        sample_tready,

    output logic [63:0] spectrum_tdata,
    output logic [1:0]  spectrum_tuser,
    output logic        spectrum_tvalid,
    output logic        spectrum_tlast,
    input  logic        spectrum_tready,

    output logic [63:0] detection_tdata,
    output logic [1:0]  detection_tuser,
    output logic        detection_tvalid,
    output logic        detection_tlast,
    input  logic        detection_tready,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata,
    output logic        cfg_ack,

    output logic        fault,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // chains are stitched by the flow
    assign scan_out = 8'd0;

    // resets
    logic core_reset;
    logic cfg_reset;

    reset_sync u_core_reset (
        .clk        (clk_core),
        .reset_n_in (rst_core_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    reset_sync u_cfg_reset (
        .clk        (clk_cfg),
        .reset_n_in (rst_cfg_n),
        .test_mode  (test_mode),
        .reset_out  (cfg_reset)
    );

    // register port and registers
    logic        access_request;
    logic        access_write;
    logic [9:0]  access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic [31:0] access_read_data;

    register_port u_register_port (
        .clk_cfg           (clk_cfg),
        .cfg_reset         (cfg_reset),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata),
        .cfg_ack           (cfg_ack),
        .clk_core          (clk_core),
        .core_reset        (core_reset),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_read_data  (access_read_data)
    );

    logic        run;
    logic        mode;
    logic [7:0]  range_scale;
    logic [6:0]  doppler_scale;
    logic [7:0]  cfar_scale;
    logic [7:0]  start_bin;
    logic        inject_once;
    logic        inject_every;
    logic        inject_target;
    logic [5:0]  inject_bit;
    logic [7:0]  inject_beat;
    logic        run_rise;
    logic        coef_write;
    logic        coef_read;
    logic [7:0]  coef_address;
    logic [63:0] coef_write_data;
    logic [63:0] coef_read_data;
    logic        coef_read_valid;
    logic        stopped;
    logic        run_clear;
    logic        framing_error;
    logic        spectrum_mismatch;
    logic        saturation;
    logic        replay;
    logic        spectrum_inject_spent;
    logic        detection_inject_spent;
    logic        detection_mismatch;
    logic        rerun;

    control_registers u_control_registers (
        .clk                (clk_core),
        .core_reset         (core_reset),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_done        (access_done),
        .access_read_data   (access_read_data),
        .run                (run),
        .mode               (mode),
        .range_scale        (range_scale),
        .doppler_scale      (doppler_scale),
        .cfar_scale         (cfar_scale),
        .start_bin          (start_bin),
        .inject_once        (inject_once),
        .inject_every       (inject_every),
        .inject_target      (inject_target),
        .inject_bit         (inject_bit),
        .inject_beat        (inject_beat),
        .run_rise           (run_rise),
        .coef_write         (coef_write),
        .coef_read          (coef_read),
        .coef_address       (coef_address),
        .coef_write_data    (coef_write_data),
        .coef_read_data     (coef_read_data),
        .coef_read_valid    (coef_read_valid),
        .stopped            (stopped),
        .fault              (fault),
        .run_clear          (run_clear),
        .framing_error      (framing_error),
        .spectrum_mismatch  (spectrum_mismatch),
        .saturation         (saturation),
        .replay             (replay),
        .inject_spent       (spectrum_inject_spent | detection_inject_spent),
        .detection_mismatch (detection_mismatch),
        .rerun              (rerun)
    );

    // sample intake
    logic         advance;
    logic         word_valid;
    logic [127:0] word_data;
    logic         word_last;
    logic         word_abort;
    logic         word_accept;
    logic         skid_full;
    logic         tail_pending;
    logic         slot_open;
    logic         intake_busy;

    sample_input u_sample_input (
        .clk           (clk_core),
        .core_reset    (core_reset),
        .run           (run),
        .run_rise      (run_rise),
        .mode          (mode),
        .sample_tdata  (sample_tdata),
        .sample_tvalid (sample_tvalid),
        .sample_tlast  (sample_tlast),
        .sample_tready (sample_tready),
        .slot_open     (slot_open),
        .word_accept   (word_accept),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_abort    (word_abort),
        .skid_full     (skid_full),
        .tail_pending  (tail_pending),
        .framing_error (framing_error),
        .run_clear     (run_clear),
        .busy          (intake_busy)
    );

    // retained buffer
    logic         retained_enable;
    logic         retained_write;
    logic [7:0]   retained_address;
    logic [127:0] retained_write_data;
    logic [127:0] retained_read_data;
    logic         retained_read_valid;
    logic [7:0]   retained_read_address;
    logic [127:0] primary_retained_word;
    logic [127:0] checker_retained_word;
    logic         input_stall;
    logic [1:0]   slot_loaded;
    logic [3:0]   slot_pair_0;
    logic [3:0]   slot_pair_1;
    logic [7:0]   slot_tag_0;
    logic [7:0]   slot_tag_1;
    logic         release_valid;
    logic         release_slot;
    logic         slots_busy;

    sram_256x128 u_retained (
        .clk        (clk_core),
        .scan_en    (scan_en),
        .enable     (retained_enable),
        .write      (retained_write),
        .address    (retained_address),
        .write_data (retained_write_data),
        .read_data  (retained_read_data)
    );

    retained_buffer u_retained_buffer (
        .clk                 (clk_core),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
        .advance             (advance),
        .run_rise            (run_rise),
        .tail_pending        (tail_pending),
        .start_bin           (start_bin),
        .word_valid          (word_valid),
        .word_data           (word_data),
        .word_last           (word_last),
        .word_abort          (word_abort),
        .skid_full           (skid_full),
        .word_accept         (word_accept),
        .slot_open           (slot_open),
        .input_stall         (input_stall),
        .read_valid          (retained_read_valid),
        .read_address        (retained_read_address),
        .retained_word       (primary_retained_word),
        .slot_loaded         (slot_loaded),
        .slot_pair_0         (slot_pair_0),
        .slot_pair_1         (slot_pair_1),
        .slot_tag_0          (slot_tag_0),
        .slot_tag_1          (slot_tag_1),
        .release_valid       (release_valid),
        .release_slot        (release_slot),
        .busy                (slots_busy),
        .retained_enable     (retained_enable),
        .retained_write      (retained_write),
        .retained_address    (retained_address),
        .retained_write_data (retained_write_data),
        .retained_read_data  (retained_read_data)
    );

    // coefficient table
    logic        table_enable;
    logic        table_write;
    logic [7:0]  table_address;
    logic [63:0] table_write_data;
    logic [63:0] table_read_data;
    logic        coefficient_read_valid;
    logic [7:0]  coefficient_read_address;
    logic        coefficient_read_high;
    logic [47:0] primary_coefficient;
    logic [47:0] checker_coefficient;

    sram_256x64 u_coefficients (
        .clk        (clk_core),
        .scan_en    (scan_en),
        .enable     (table_enable),
        .write      (table_write),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data)
    );

    coefficient_table u_coefficient_table (
        .clk              (clk_core),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .advance          (advance),
        .read_valid       (coefficient_read_valid),
        .read_address     (coefficient_read_address),
        .read_high        (coefficient_read_high),
        .coefficient      (primary_coefficient),
        .coef_write       (coef_write),
        .coef_read        (coef_read),
        .coef_address     (coef_address),
        .coef_write_data  (coef_write_data),
        .coef_read_data   (coef_read_data),
        .coef_read_valid  (coef_read_valid),
        .table_enable     (table_enable),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_read_data  (table_read_data)
    );

    // engines
    logic        primary_command_valid;
    logic        primary_command_abandon;
    logic        primary_command_slot;
    logic        primary_command_replay;
    logic        primary_command_bin_first;
    logic        primary_last_permit;
    logic        checker_command_valid;
    logic        checker_command_abandon;
    logic        checker_command_slot;
    logic        checker_command_replay;
    logic        checker_command_bin_first;
    logic        checker_last_permit;
    logic        start_ready;
    logic        primary_conflict;
    logic        checker_conflict;
    logic        primary_beat_valid;
    logic [63:0] primary_beat_data;
    logic [7:0]  primary_beat_position;
    logic        primary_beat_last;
    logic        primary_beat_slot;
    logic        primary_beat_replay;
    logic        checker_beat_valid;
    logic [63:0] checker_beat_data;
    logic [7:0]  checker_beat_position;
    logic        primary_idle;
    logic        checker_idle;

    fft_engine #(
        .INVERT (1'b0)
    ) u_primary (
        .clk                      (clk_core),
        .core_reset               (core_reset),
        .scan_en                  (scan_en),
        .advance                  (advance),
        .mode                     (mode),
        .range_scale              (range_scale),
        .doppler_scale            (doppler_scale),
        .command_valid            (primary_command_valid),
        .command_abandon          (primary_command_abandon),
        .command_slot             (primary_command_slot),
        .command_replay           (primary_command_replay),
        .command_bin_first        (primary_command_bin_first),
        .last_permit              (primary_last_permit),
        .start_ready              (start_ready),
        .retained_read_valid      (retained_read_valid),
        .retained_read_address    (retained_read_address),
        .retained_word            (primary_retained_word),
        .coefficient_read_valid   (coefficient_read_valid),
        .coefficient_read_address (coefficient_read_address),
        .coefficient_read_high    (coefficient_read_high),
        .coefficient              (primary_coefficient),
        .conflict                 (primary_conflict),
        .beat_valid               (primary_beat_valid),
        .beat_data                (primary_beat_data),
        .beat_position            (primary_beat_position),
        .beat_last                (primary_beat_last),
        .beat_slot                (primary_beat_slot),
        .beat_replay              (primary_beat_replay),
        .saturation               (saturation),
        .idle                     (primary_idle)
    );

    // the checker's sequencer outputs for the shared macros are left open
    fft_engine #(
        .INVERT (1'b1)
    ) u_checker (
        .clk                      (clk_core),
        .core_reset               (core_reset),
        .scan_en                  (scan_en),
        .advance                  (advance),
        .mode                     (mode),
        .range_scale              (range_scale),
        .doppler_scale            (doppler_scale),
        .command_valid            (checker_command_valid),
        .command_abandon          (checker_command_abandon),
        .command_slot             (checker_command_slot),
        .command_replay           (checker_command_replay),
        .command_bin_first        (checker_command_bin_first),
        .last_permit              (checker_last_permit),
        .start_ready              (),
        .retained_read_valid      (),
        .retained_read_address    (),
        .retained_word            (checker_retained_word),
        .coefficient_read_valid   (),
        .coefficient_read_address (),
        .coefficient_read_high    (),
        .coefficient              (checker_coefficient),
        .conflict                 (checker_conflict),
        .beat_valid               (checker_beat_valid),
        .beat_data                (checker_beat_data),
        .beat_position            (checker_beat_position),
        .beat_last                (),
        .beat_slot                (),
        .beat_replay              (),
        .saturation               (),
        .idle                     (checker_idle)
    );

    // spectrum comparison and output
    logic        compare_valid;
    logic        compare_mismatch;
    logic        compare_last;
    logic        compare_slot;
    logic        compare_replay;
    logic [7:0]  compare_position;
    logic        compare_pair_bad;
    logic [63:0] compare_primary_data;
    logic [63:0] compare_checker_data;
    logic        spectrum_push;
    logic [63:0] spectrum_push_data;
    logic [1:0]  spectrum_push_user;
    logic        spectrum_push_last;
    logic        spectrum_almost_full;
    logic        spectrum_empty;

    spectrum_compare u_spectrum_compare (
        .clk                  (clk_core),
        .core_reset           (core_reset),
        .advance              (advance),
        .primary_valid        (primary_beat_valid),
        .primary_data         (primary_beat_data),
        .primary_position     (primary_beat_position),
        .primary_last         (primary_beat_last),
        .primary_slot         (primary_beat_slot),
        .primary_replay       (primary_beat_replay),
        .checker_valid        (checker_beat_valid),
        .checker_data         (checker_beat_data),
        .checker_position     (checker_beat_position),
        .inject_once          (inject_once),
        .inject_every         (inject_every),
        .inject_target        (inject_target),
        .inject_bit           (inject_bit),
        .inject_beat          (inject_beat),
        .inject_spent         (spectrum_inject_spent),
        .compare_valid        (compare_valid),
        .compare_mismatch     (compare_mismatch),
        .compare_last         (compare_last),
        .compare_slot         (compare_slot),
        .compare_replay       (compare_replay),
        .compare_position     (compare_position),
        .compare_pair_bad     (compare_pair_bad),
        .compare_primary_data (compare_primary_data),
        .compare_checker_data (compare_checker_data),
        .spectrum_push        (spectrum_push),
        .spectrum_push_data   (spectrum_push_data),
        .spectrum_push_user   (spectrum_push_user),
        .spectrum_push_last   (spectrum_push_last)
    );

    // Two beats can still arrive once the flag is set: the flag register
    // itself and the push register behind the compare, which the stall does
    // not hold. Every earlier stage stops in the cycle the flag is seen.
    localparam int SPECTRUM_HEADROOM = 2;

    spectrum_output #(
        .ALMOST_FULL_LEVEL (16 - SPECTRUM_HEADROOM)
    ) u_spectrum_output (
        .clk                  (clk_core),
        .core_reset           (core_reset),
        .scan_en              (scan_en),
        .spectrum_push        (spectrum_push),
        .spectrum_push_data   (spectrum_push_data),
        .spectrum_push_user   (spectrum_push_user),
        .spectrum_push_last   (spectrum_push_last),
        .spectrum_almost_full (spectrum_almost_full),
        .spectrum_empty       (spectrum_empty),
        .spectrum_tdata       (spectrum_tdata),
        .spectrum_tuser       (spectrum_tuser),
        .spectrum_tvalid      (spectrum_tvalid),
        .spectrum_tlast       (spectrum_tlast),
        .spectrum_tready      (spectrum_tready)
    );

    // lockstep control
    logic        primary_commit_valid;
    logic [63:0] primary_commit_data;
    logic [6:0]  primary_commit_bin;
    logic        primary_commit_first;
    logic        checker_commit_valid;
    logic [63:0] checker_commit_data;
    logic [6:0]  checker_commit_bin;
    logic        checker_commit_first;
    logic        primary_cfar_start;
    logic        checker_cfar_start;
    logic [7:0]  range_tag;
    logic        cfar_busy;
    logic        detection_fault;
    logic        detection_almost_full;
    logic        backend_idle;

    lockstep_control u_lockstep_control (
        .clk                       (clk_core),
        .core_reset                (core_reset),
        .scan_en                   (scan_en),
        .run                       (run),
        .mode                      (mode),
        .primary_conflict          (primary_conflict),
        .checker_conflict          (checker_conflict),
        .input_stall               (input_stall),
        .spectrum_almost_full      (spectrum_almost_full),
        .detection_almost_full     (detection_almost_full),
        .advance                   (advance),
        .start_ready               (start_ready),
        .slot_loaded               (slot_loaded),
        .slot_pair_0               (slot_pair_0),
        .slot_pair_1               (slot_pair_1),
        .slot_tag_0                (slot_tag_0),
        .slot_tag_1                (slot_tag_1),
        .release_valid             (release_valid),
        .release_slot              (release_slot),
        .primary_command_valid     (primary_command_valid),
        .primary_command_abandon   (primary_command_abandon),
        .primary_command_slot      (primary_command_slot),
        .primary_command_replay    (primary_command_replay),
        .primary_command_bin_first (primary_command_bin_first),
        .primary_last_permit       (primary_last_permit),
        .checker_command_valid     (checker_command_valid),
        .checker_command_abandon   (checker_command_abandon),
        .checker_command_slot      (checker_command_slot),
        .checker_command_replay    (checker_command_replay),
        .checker_command_bin_first (checker_command_bin_first),
        .checker_last_permit       (checker_last_permit),
        .primary_retained_word     (primary_retained_word),
        .primary_coefficient       (primary_coefficient),
        .checker_retained_word     (checker_retained_word),
        .checker_coefficient       (checker_coefficient),
        .compare_valid             (compare_valid),
        .compare_mismatch          (compare_mismatch),
        .compare_last              (compare_last),
        .compare_slot              (compare_slot),
        .compare_replay            (compare_replay),
        .compare_position          (compare_position),
        .compare_pair_bad          (compare_pair_bad),
        .compare_primary_data      (compare_primary_data),
        .compare_checker_data      (compare_checker_data),
        .primary_commit_valid      (primary_commit_valid),
        .primary_commit_data       (primary_commit_data),
        .primary_commit_bin        (primary_commit_bin),
        .primary_commit_first      (primary_commit_first),
        .checker_commit_valid      (checker_commit_valid),
        .checker_commit_data       (checker_commit_data),
        .checker_commit_bin        (checker_commit_bin),
        .checker_commit_first      (checker_commit_first),
        .primary_cfar_start        (primary_cfar_start),
        .checker_cfar_start        (checker_cfar_start),
        .range_tag                 (range_tag),
        .cfar_busy                 (cfar_busy),
        .detection_fault           (detection_fault),
        .engines_idle              (primary_idle & checker_idle),
        .intake_busy               (intake_busy),
        .slots_busy                (slots_busy),
        .backend_idle              (backend_idle),
        .spectrum_empty            (spectrum_empty),
        .stopped                   (stopped),
        .fault                     (fault),
        .spectrum_mismatch         (spectrum_mismatch),
        .replay                    (replay)
    );

    // Doppler sums
    logic        primary_sums_read_enable;
    logic [5:0]  primary_sums_read_address;
    logic [63:0] primary_sums_read_data;
    logic        primary_sums_write_enable;
    logic [5:0]  primary_sums_write_address;
    logic [63:0] primary_sums_write_mask;
    logic [63:0] primary_sums_write_data;
    logic        checker_sums_read_enable;
    logic [5:0]  checker_sums_read_address;
    logic [63:0] checker_sums_read_data;
    logic        checker_sums_write_enable;
    logic [5:0]  checker_sums_write_address;
    logic [63:0] checker_sums_write_mask;
    logic [63:0] checker_sums_write_data;
    logic        primary_cfar_read;
    logic [5:0]  primary_cfar_read_address;
    logic [63:0] primary_cfar_read_data;
    logic        checker_cfar_read;
    logic [5:0]  checker_cfar_read_address;
    logic [63:0] checker_cfar_read_data;
    logic        pass_finished;

    sram_64x64_2p u_primary_sums (
        .clk           (clk_core),
        .scan_en       (scan_en),
        .read_enable   (primary_sums_read_enable),
        .read_address  (primary_sums_read_address),
        .read_data     (primary_sums_read_data),
        .write_enable  (primary_sums_write_enable),
        .write_address (primary_sums_write_address),
        .write_mask    (primary_sums_write_mask),
        .write_data    (primary_sums_write_data)
    );

    sram_64x64_2p u_checker_sums (
        .clk           (clk_core),
        .scan_en       (scan_en),
        .read_enable   (checker_sums_read_enable),
        .read_address  (checker_sums_read_address),
        .read_data     (checker_sums_read_data),
        .write_enable  (checker_sums_write_enable),
        .write_address (checker_sums_write_address),
        .write_mask    (checker_sums_write_mask),
        .write_data    (checker_sums_write_data)
    );

    magnitude_integrator #(
        .INVERT (1'b0)
    ) u_primary_magnitude (
        .clk                (clk_core),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .advance            (advance),
        .commit_valid       (primary_commit_valid),
        .commit_data        (primary_commit_data),
        .commit_bin         (primary_commit_bin),
        .commit_first       (primary_commit_first),
        .cfar_read          (primary_cfar_read),
        .cfar_read_address  (primary_cfar_read_address),
        .cfar_read_data     (primary_cfar_read_data),
        .pass_finished      (pass_finished),
        .sums_read_enable   (primary_sums_read_enable),
        .sums_read_address  (primary_sums_read_address),
        .sums_read_data     (primary_sums_read_data),
        .sums_write_enable  (primary_sums_write_enable),
        .sums_write_address (primary_sums_write_address),
        .sums_write_mask    (primary_sums_write_mask),
        .sums_write_data    (primary_sums_write_data)
    );

    magnitude_integrator #(
        .INVERT (1'b1)
    ) u_checker_magnitude (
        .clk                (clk_core),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .advance            (advance),
        .commit_valid       (checker_commit_valid),
        .commit_data        (checker_commit_data),
        .commit_bin         (checker_commit_bin),
        .commit_first       (checker_commit_first),
        .cfar_read          (checker_cfar_read),
        .cfar_read_address  (checker_cfar_read_address),
        .cfar_read_data     (checker_cfar_read_data),
        .pass_finished      (pass_finished),
        .sums_read_enable   (checker_sums_read_enable),
        .sums_read_address  (checker_sums_read_address),
        .sums_read_data     (checker_sums_read_data),
        .sums_write_enable  (checker_sums_write_enable),
        .sums_write_address (checker_sums_write_address),
        .sums_write_mask    (checker_sums_write_mask),
        .sums_write_data    (checker_sums_write_data)
    );

    // detection pass
    logic        primary_rerun;
    logic        checker_rerun;
    logic        primary_detection_valid;
    logic [63:0] primary_detection_data;
    logic        primary_detection_last;
    logic        checker_detection_valid;
    logic [63:0] checker_detection_data;
    logic        checker_detection_last;

    cfar_detector u_primary_cfar (
        .clk               (clk_core),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .advance           (advance),
        .cfar_start        (primary_cfar_start),
        .rerun_start       (primary_rerun),
        .range_tag         (range_tag),
        .cfar_scale        (cfar_scale),
        .pass_range_tag    (),
        .cfar_read         (primary_cfar_read),
        .cfar_read_address (primary_cfar_read_address),
        .cfar_read_data    (primary_cfar_read_data),
        .beat_valid        (primary_detection_valid),
        .beat_data         (primary_detection_data),
        .beat_last         (primary_detection_last)
    );

    cfar_detector u_checker_cfar (
        .clk               (clk_core),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .advance           (advance),
        .cfar_start        (checker_cfar_start),
        .rerun_start       (checker_rerun),
        .range_tag         (range_tag),
        .cfar_scale        (cfar_scale),
        .pass_range_tag    (),
        .cfar_read         (checker_cfar_read),
        .cfar_read_address (checker_cfar_read_address),
        .cfar_read_data    (checker_cfar_read_data),
        .beat_valid        (checker_detection_valid),
        .beat_data         (checker_detection_data),
        .beat_last         (checker_detection_last)
    );

    logic        detection_push;
    logic [63:0] detection_push_data;
    logic [1:0]  detection_push_user;
    logic        detection_push_last;

    detection_compare u_detection_compare (
        .clk                    (clk_core),
        .core_reset             (core_reset),
        .scan_en                (scan_en),
        .advance                (advance),
        .primary_cfar_start     (primary_cfar_start),
        .primary_beat_valid     (primary_detection_valid),
        .primary_beat_data      (primary_detection_data),
        .primary_beat_last      (primary_detection_last),
        .checker_beat_valid     (checker_detection_valid),
        .checker_beat_data      (checker_detection_data),
        .checker_beat_last      (checker_detection_last),
        .inject_once            (inject_once),
        .inject_every           (inject_every),
        .inject_target          (inject_target),
        .inject_bit             (inject_bit),
        .inject_beat            (inject_beat),
        .primary_rerun          (primary_rerun),
        .checker_rerun          (checker_rerun),
        .pass_finished          (pass_finished),
        .cfar_busy              (cfar_busy),
        .detection_push         (detection_push),
        .detection_push_data    (detection_push_data),
        .detection_push_user    (detection_push_user),
        .detection_push_last    (detection_push_last),
        .detection_mismatch     (detection_mismatch),
        .rerun                  (rerun),
        .detection_fault        (detection_fault),
        .detection_inject_spent (detection_inject_spent)
    );

    detection_output u_detection_output (
        .clk                   (clk_core),
        .core_reset            (core_reset),
        .scan_en               (scan_en),
        .detection_push        (detection_push),
        .detection_push_data   (detection_push_data),
        .detection_push_user   (detection_push_user),
        .detection_push_last   (detection_push_last),
        .cfar_busy             (cfar_busy),
        .detection_almost_full (detection_almost_full),
        .backend_idle          (backend_idle),
        .detection_tdata       (detection_tdata),
        .detection_tuser       (detection_tuser),
        .detection_tvalid      (detection_tvalid),
        .detection_tlast       (detection_tlast),
        .detection_tready      (detection_tready)
    );

endmodule
