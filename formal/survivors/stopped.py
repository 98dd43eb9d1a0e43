def primary(name):
    return "{u_primary." + name + "}"


LOCKSTEP = [
    "wire [1:0] loaded = {{u_retained_buffer.slot_state[1]} == 2'd2, {u_retained_buffer.slot_state[0]} == 2'd2};",
    "wire head = {u_lockstep_control.head};",
    "wire [1:0] started = {u_lockstep_control.started};",
    "wire pcv = {u_lockstep_control.primary_command_valid};",
    "wire pca = {u_lockstep_control.primary_command_abandon};",
    "wire pcs = {u_lockstep_control.primary_command_slot};",
    "wire rr = {u_lockstep_control.replay_request};",
    "wire [2:0] last_stage = {u_primary.last_stage};",
    "wire [5:0] last_group = {u_primary.last_group};",
    "wire [6:0] final_butterfly = {last_group, 1'b1};",
]

# Advancing cycles since the primary last issued a last-stage read, and since
# it last issued any other read. Both stop at 127.
AGES = [
    "reg [6:0] age = 7'd127;",
    "always @(posedge clk_core) if ({core_reset}) age <= 7'd127; else if ({advance}) begin"
    " if ({u_primary.next_valid} && {u_primary.next_stage} == last_stage) age <= 7'd0;"
    " else if (age != 7'd127) age <= age + 7'd1; end",
    "reg [6:0] nonlast_age = 7'd127;",
    "always @(posedge clk_core) if ({core_reset}) nonlast_age <= 7'd127; else if ({advance}) begin"
    " if ({u_primary.next_valid} && {u_primary.next_stage} != last_stage) nonlast_age <= 7'd0;"
    " else if (nonlast_age != 7'd127) nonlast_age <= nonlast_age + 7'd1; end",
]

# Both parts define these registers the same way. idle_1 is the primary's
# idle flag two advancing cycles back, which is where the checker stands.
HISTORY = [
    "reg idle_0 = 1'b1, idle_1 = 1'b1;",
    "always @(posedge clk_core) if ({core_reset}) begin idle_0 <= 1'b1; idle_1 <= 1'b1; end"
    " else if ({advance}) begin idle_0 <= {primary_idle}; idle_1 <= idle_0; end",
    "reg mode_prev = 1'b0, quiet_prev = 1'b0, reset_prev = 1'b0;",
    "always @(posedge clk_core) begin mode_prev <= {mode}; reset_prev <= {core_reset};"
    " quiet_prev <= !{u_lockstep_control.primary_command_valid} && {primary_idle} && idle_0 && idle_1"
    " && !{u_lockstep_control.command_lag_valid} && !{u_lockstep_control.checker_command_valid}; end",
]
MODE_HELD = "{mode} == mode_prev || quiet_prev || reset_prev"

STOPPED_OTHERS = ("{u_lockstep_control.slots_busy} || {u_lockstep_control.replay_request}"
                  " || {u_lockstep_control.primary_command_valid} || {u_lockstep_control.run}"
                  " || {u_lockstep_control.intake_busy}")

# cut for both parts: the core reset, the detection back end, the output flags
# and the permit
BACK_END = ["core_reset", "spectrum_almost_full", "detection_almost_full", "cfar_busy", "detection_fault",
            "backend_idle", "spectrum_empty", "u_lockstep_control.permit"]


def positions():
    # name, valid, slot, last stage, final item, age bound
    table = []
    for stage, bound in (("issue", 0), ("macro", 1), ("capture", 2)):
        final = "{} == last_stage && {} == last_group && {}".format(
            primary(stage + "_stage"), primary(stage + "_group"), primary(stage + "_second"))
        table.append((stage, primary(stage + "_valid"), primary(stage + "_slot"),
                      primary(stage + "_stage") + " == last_stage", final, bound))
    table.append(("pending", primary("pending_valid"), primary("pending_slot"),
                  primary("pending_stage") + " == last_stage",
                  "{} == last_stage && {} == last_group".format(primary("pending_stage"), primary("pending_group")), 3))
    for i in range(4):
        table.append(("tag{}".format(i), "{}[{}]".format(primary("tag_valid"), i), "{}[{}]".format(primary("tag_slot"), i),
                      "{}[{}]".format(primary("tag_last"), i),
                      "{0}[{1}] && {{u_primary.tag_butterfly[{1}]}} == final_butterfly".format(primary("tag_last"), i),
                      4 + i))
    table += [
        ("result", primary("result_valid"), primary("result_slot"), primary("result_last"),
         primary("result_last") + " && " + primary("result_butterfly") + " == final_butterfly", 8),
        ("queue1", primary("queue_count") + "[1]", primary("queue_slot") + "[1]", "1'b1",
         "{u_primary.queue_butterfly[1]} == final_butterfly", 10),
        ("queue0", primary("queue_count") + " != 2'd0", primary("queue_slot") + "[0]", "1'b1",
         "{u_primary.queue_butterfly[0]} == final_butterfly", 12),
        ("beat", primary("beat_valid"), primary("beat_slot"), "1'b1", primary("beat_last"), 13),
        ("delay0", "{u_spectrum_compare.delay_valid[0]}", "{u_spectrum_compare.delay_slot[0]}", "1'b1",
         "{u_spectrum_compare.delay_last[0]}", 14),
        ("delay1", "{u_spectrum_compare.delay_valid[1]}", "{u_spectrum_compare.delay_slot[1]}", "1'b1",
         "{u_spectrum_compare.delay_last[1]}", 15),
        ("present", "{u_spectrum_compare.primary_present}", "{u_spectrum_compare.compare_slot}", "1'b1",
         "{u_spectrum_compare.pair_last}", 16),
    ]
    return table


def primary_part():
    lemmas = {}
    table = positions()
    pair_active, pair_slot, pair_stage = primary("pair_active"), primary("pair_slot"), primary("pair_stage")
    load_active, load_slot = primary("load_active"), primary("load_slot")
    pair_count = "{{{}, {}}}".format(primary("pair_group"), primary("pair_second"))
    load_count = "{{{}, {}}}".format(primary("load_group"), primary("load_second"))
    release_valid, release_slot = "{u_lockstep_control.release_valid}", "{u_lockstep_control.release_slot}"
    tail_any = " || ".join("({} && {})".format(valid, tail) for _, valid, _, tail, _, _ in table)
    final_any = " || ".join("({} && {})".format(valid, final) for _, valid, _, _, final, _ in table)
    ghost = LOCKSTEP + AGES + HISTORY + ["wire tail_any = {};".format(tail_any), "wire final_any = {};".format(final_any)]

    # every slot that a command, context or item names is loaded
    lemmas["slot_command"] = "!pcv || loaded[pcs]"
    lemmas["slot_replay"] = "!rr || loaded[head]"
    lemmas["slot_started_0"] = "!started[0] || loaded[0]"
    lemmas["slot_started_1"] = "!started[1] || loaded[1]"
    lemmas["slot_load"] = "!{} || loaded[{}]".format(load_active, load_slot)
    lemmas["slot_pair"] = "!{} || loaded[{}]".format(pair_active, pair_slot)
    lemmas["slot_release"] = "!{} || loaded[{}]".format(release_valid, release_slot)
    lemmas["intake_open"] = "!{u_retained_buffer.word_valid} || !loaded[{u_retained_buffer.load_slot}]"
    for name, valid, slot, _, _, _ in table:
        lemmas["slot_" + name] = "!({}) || loaded[{}]".format(valid, slot)

    # pair order and commands
    lemmas["started_order"] = "!started[!head] || started[head]"
    lemmas["started_command"] = "!pcv || pca || started[pcs]"
    lemmas["replay_command"] = "!(pcv && pca) || (pcs == head && started[head])"
    lemmas["replay_clears"] = "!(pcv && pca) || !started[!head]"
    lemmas["head_command"] = "!(pcv && !pca && pcs == head) || !started[!head]"
    lemmas["command_ready"] = "!(pcv && !pca) || {}".format(primary("start_ready"))
    lemmas["command_fresh"] = "!pcv || !(({} && {} == pcs) || ({} && {} == pcs))".format(
        pair_active, pair_slot, load_active, load_slot)
    lemmas["started_pair"] = "!{} || started[{}] || (pcv && pca)".format(pair_active, pair_slot)
    lemmas["started_load"] = "!{} || started[{}] || (pcv && pca)".format(load_active, load_slot)
    lemmas["next_started"] = ("!started[!head] || (pcv && pcs == !head) || (pcv && pca) || ({} && {} == !head)"
                              " || ({} && {} == !head)".format(load_active, load_slot, pair_active, pair_slot))
    lemmas["head_alive"] = ("!started[head] || (pcv && pcs == head) || ({} && {} == head) || ({} && {} == head)"
                            " || tail_any || rr".format(load_active, load_slot, pair_active, pair_slot))
    lemmas["replay_started"] = "!rr || started[head]"
    lemmas["replay_no_tail"] = "!rr || !tail_any"
    lemmas["replay_no_pair"] = "!rr || !({} && {} == head)".format(pair_active, pair_slot)
    lemmas["replay_no_load"] = "!rr || !(({} && {} == head) || (pcv && pcs == head))".format(load_active, load_slot)

    # release of a slot after its pair is done
    lemmas["release_head"] = "!{} || {} != head".format(release_valid, release_slot)
    lemmas["release_replay"] = "!{} || !rr".format(release_valid)
    lemmas["release_started"] = "!{} || !started[{}]".format(release_valid, release_slot)
    lemmas["release_ready"] = "!({} && started[head]) || pcv || {} || ({} && {} != last_stage)".format(
        release_valid, load_active, pair_active, pair_stage)
    references = ["({} && {} == {})".format(pair_active, pair_slot, release_slot),
                  "({} && {} == {})".format(load_active, load_slot, release_slot),
                  "(pcv && pcs == {})".format(release_slot)]
    references += ["({} && {} == {})".format(valid, slot, release_slot) for _, valid, slot, _, _, _ in table]
    lemmas["release_clean"] = "!{} || !({})".format(release_valid, " || ".join(references))

    # last-stage items belong to the head pair, and its final item comes last
    head_items = {}
    for name, valid, slot, tail, _, bound in table:
        lemmas["head_" + name] = "!({} && {}) || {} == head".format(valid, tail, slot)
        lemmas["age_" + name] = "!({} && {}) || age <= 7'd{}".format(valid, tail, bound)
        head_items[name] = "({} && {} == head)".format(valid, slot)
    contexts = ["({} && {} == head)".format(pair_active, pair_slot), "({} && {} == head)".format(load_active, load_slot),
                "(pcv && pcs == head)"]
    names = [entry[0] for entry in table]
    for index, (name, valid, slot, _, final, _) in enumerate(table):
        upstream = contexts + [head_items[other] for other in names[:index]]
        lemmas["final_" + name] = "!({} && {} && {} == head) || !({})".format(valid, final, slot, " || ".join(upstream))
    lemmas["tail_started"] = "!tail_any || started[head]"
    lemmas["tail_has_final"] = "!tail_any || final_any || ({} && {} == last_stage)".format(pair_active, pair_stage)
    lemmas["tail_middle"] = "!({0} && (({1} != 3'd1 && {1} != last_stage) || {2})) || !tail_any".format(
        pair_active, pair_stage, primary("pair_wait"))
    lemmas["last_stage_head"] = "!({} && {} == last_stage) || {} == head".format(pair_active, pair_stage, pair_slot)

    # The next pair cannot leave its first stage while the head pair's last
    # items are on their way to the compare, which takes at most 16 cycles.
    lemmas["next_stage_one"] = "!({} && {} != head) || ({} == 3'd1 && {} <= age)".format(
        pair_active, pair_slot, pair_stage, pair_count)
    lemmas["next_needs_tail"] = "!({} && {} != head) || tail_any || rr || (pcv && pca)".format(pair_active, pair_slot)
    half = primary("queue_half")
    lemmas["age_queue1"] = "!({}[1]) || age <= ({} ? 7'd10 : 7'd9)".format(primary("queue_count"), half)
    lemmas["age_queue0"] = "!({} != 2'd0) || age <= ({} ? 7'd12 : 7'd11)".format(primary("queue_count"), half)
    lemmas["age_replay"] = "!rr || age <= 7'd18"
    lemmas["age_replay_busy"] = "!(rr && pcv) || age <= 7'd17"
    lemmas["age_replay_command"] = "!(pcv && pca) || age <= 7'd19"

    # reads other than the last stage keep a context busy
    nonlast = [(stage, "({} && {} != last_stage)".format(primary(stage + "_valid"), primary(stage + "_stage")), bound)
               for stage, bound in (("issue", 0), ("macro", 1), ("capture", 2), ("pending", 3))]
    nonlast += [("tag{}".format(i), "({0}[{1}] && !{2}[{1}])".format(primary("tag_valid"), i, primary("tag_last")), 4 + i)
                for i in range(4)]
    nonlast.append(("result", "({} && !{})".format(primary("result_valid"), primary("result_last")), 8))
    for name, term, bound in nonlast:
        lemmas["nonlast_age_" + name] = "!{} || nonlast_age <= 7'd{}".format(term, bound)
    lemmas["nonlast_context"] = "nonlast_age > 7'd12 || {} || {}".format(pair_active, load_active)
    lemmas["nonlast_last_stage"] = "!({} && {} == last_stage && !{}) || nonlast_age >= {}".format(
        pair_active, pair_stage, load_active, pair_count)

    # sequencer
    lemmas["load_with_pair"] = ("!({0} && {1}) || ({2} == last_stage && !{3} && {4} != {5}"
                                " && ({6} < {7} || ({6} == {7} && {8} == 2'd0)))").format(
        load_active, pair_active, pair_stage, primary("pair_wait"), load_slot, pair_slot, load_count, pair_count,
        primary("phase"))
    lemmas["pair_wait"] = "!{} || ({} && {} == last_stage)".format(primary("pair_wait"), pair_active, pair_stage)
    lemmas["pair_wait_start"] = "!{} || ({} == 6'd0 && !{})".format(
        primary("pair_wait"), primary("pair_group"), primary("pair_second"))
    lemmas["stage_pair"] = "!{0} || ({1} != 3'd0 && {1} <= last_stage)".format(pair_active, pair_stage)
    lemmas["group_pair"] = "!{} || {} <= last_group".format(pair_active, primary("pair_group"))
    lemmas["group_load"] = "!{} || {} <= last_group".format(load_active, primary("load_group"))
    interleave, phase = primary("interleave"), primary("phase")
    lemmas["phase_pair"] = "!{} || {} == ({} == 2'd1)".format(interleave, primary("pair_second"), phase)
    lemmas["phase_load"] = "!({} && {} && {} != 2'd3) || !{}".format(interleave, load_active, phase, primary("load_second"))
    lemmas["phase_idle"] = "{0} || {1} == 2'd0 || ({1} == 2'd2 && !({2} && {3} == last_stage))".format(
        interleave, phase, pair_active, pair_stage)

    # read stages
    for stage in ("issue", "macro", "capture", "pending"):
        lemmas["stage_" + stage] = "!{} || {} <= last_stage".format(primary(stage + "_valid"), primary(stage + "_stage"))
        lemmas["group_" + stage] = "!{} || {} <= last_group".format(primary(stage + "_valid"), primary(stage + "_group"))
    lemmas["second_next"] = "!({} && {} && {} && {})".format(
        primary("issue_valid"), primary("issue_second"), primary("next_valid"), primary("next_second"))
    lemmas["second_issue"] = "!({} && {} && {} && {})".format(
        primary("issue_valid"), primary("issue_second"), primary("macro_valid"), primary("macro_second"))
    lemmas["second_macro"] = "!({} && {} && {} && {})".format(
        primary("macro_valid"), primary("macro_second"), primary("capture_valid"), primary("capture_second"))
    lemmas["second_capture"] = "!({} && {} && {})".format(
        primary("pending_valid"), primary("capture_valid"), primary("capture_second"))

    def read_tail(stage):
        return "({} && {} == last_stage)".format(primary(stage + "_valid"), primary(stage + "_stage"))

    issue_tail, macro_tail, capture_tail = read_tail("issue"), read_tail("macro"), read_tail("capture")
    issue_group, pair_group = primary("issue_group"), primary("pair_group")
    lemmas["read_first_issue"] = "!({} && !{}) || ({} && {} == 2'd1)".format(
        issue_tail, primary("issue_second"), interleave, phase)
    lemmas["read_second_issue"] = "!({} && {}) || !{} || {} == 2'd2".format(
        issue_tail, primary("issue_second"), interleave, phase)
    lemmas["read_first_macro"] = "!({} && !{}) || ({} && {} && {} == {})".format(
        macro_tail, primary("macro_second"), issue_tail, primary("issue_second"), issue_group, primary("macro_group"))
    lemmas["read_second_macro"] = "!({} && {}) || (!{} && (!{} || {} == 2'd3))".format(
        macro_tail, primary("macro_second"), issue_tail, interleave, phase)
    lemmas["read_first_capture"] = "!({} && !{}) || ({} && {} && {} == {})".format(
        capture_tail, primary("capture_second"), macro_tail, primary("macro_second"), primary("macro_group"),
        primary("capture_group"))
    lemmas["read_second_capture"] = "!({} && {}) || (!{} && !{} && (!{} || {} == 2'd0))".format(
        capture_tail, primary("capture_second"), macro_tail, issue_tail, interleave, phase)
    issue_final = "({} == last_group && {})".format(issue_group, primary("issue_second"))
    lemmas["issue_progress"] = "!{} || ({} && {} == last_stage && {} == {{{}, {}}} + 7'd1) || {}".format(
        issue_tail, pair_active, pair_stage, pair_count, issue_group, primary("issue_second"), issue_final)
    lemmas["wait_no_reads"] = "!{} || !({} || {} || {})".format(primary("pair_wait"), issue_tail, macro_tail, capture_tail)
    lemmas["phase_one_issue"] = "!({} && {} == 2'd1) || ({} && !{} && {} == {})".format(
        interleave, phase, issue_tail, primary("issue_second"), issue_group, pair_group)
    lemmas["phase_two_issue"] = "!({} && {} == 2'd2) || ({} && {} && {} + 6'd1 == {})".format(
        interleave, phase, issue_tail, primary("issue_second"), issue_group, pair_group)
    lemmas["phase_three_macro"] = "!({} && {} == 2'd3) || (!{} && {} && {} && {} + 6'd1 == {})".format(
        interleave, phase, issue_tail, macro_tail, primary("macro_second"), primary("macro_group"), pair_group)
    lemmas["phase_zero_capture"] = ("!({} && {} == 2'd0 && {} != 6'd0) || (!{} && !{} && {} && {} && {} + 6'd1 == {})"
                                    .format(interleave, phase, pair_group, issue_tail, macro_tail, capture_tail,
                                            primary("capture_second"), primary("capture_group"), pair_group))
    lemmas["phase_zero_start"] = "!({} && {} == 2'd0 && {} == 6'd0) || !({} || {} || {})".format(
        interleave, phase, pair_group, issue_tail, macro_tail, capture_tail)

    # Last-stage butterflies 2k and 2k + 1 travel as neighbours, two pairs
    # never closer than four cycles, which keeps the serializer at two words.
    def tag_tail(i):
        return "({0}[{1}] && {2}[{1}])".format(primary("tag_valid"), i, primary("tag_last"))

    def tag_butterfly(i):
        return "{{u_primary.tag_butterfly[{}]}}".format(i)

    result_tail = "({} && {})".format(primary("result_valid"), primary("result_last"))
    result_butterfly = primary("result_butterfly")
    pending_tail = "({} && {} == last_stage)".format(primary("pending_valid"), primary("pending_stage"))
    capture_second_tail = "({} && {})".format(capture_tail, primary("capture_second"))
    macro_second_tail = "({} && {})".format(macro_tail, primary("macro_second"))
    for i in range(4):
        lemmas["tag_write_{}".format(i)] = "!{0}[{1}] || {2}[{1}] != {3}[{1}]".format(
            primary("tag_valid"), i, primary("tag_write"), primary("tag_last"))
        lemmas["butterfly_tag{}".format(i)] = "!{}[{}] || {} <= final_butterfly".format(
            primary("tag_valid"), i, tag_butterfly(i))
    lemmas["result_write"] = "!{} || {} != {}".format(primary("result_valid"), primary("result_write"), primary("result_last"))
    lemmas["butterfly_result"] = "!{} || {} <= final_butterfly".format(primary("result_valid"), result_butterfly)
    chain = [(result_tail, result_butterfly)] + [(tag_tail(i), tag_butterfly(i)) for i in (3, 2, 1, 0)]
    for index in range(len(chain) - 1):
        tail, butterfly = chain[index]
        behind, behind_butterfly = chain[index + 1]
        lemmas["pair_even_{}".format(index)] = "!({} && !{}[0]) || ({} && {} == {} + 7'd1)".format(
            tail, butterfly, behind, behind_butterfly, butterfly)
    for index in range(1, len(chain)):
        tail, butterfly = chain[index]
        ahead, ahead_butterfly = chain[index - 1]
        lemmas["pair_odd_{}".format(index)] = "!({} && {}[0]) || ({} && {} + 7'd1 == {})".format(
            tail, butterfly, ahead, ahead_butterfly, butterfly)
    for index in range(len(chain) - 2):
        tail, butterfly = chain[index]
        lemmas["gap_odd_{}".format(index)] = "!({} && {}[0]) || !({} || {})".format(
            tail, butterfly, chain[index + 1][0], chain[index + 2][0])
    lemmas["pair_even_tag0"] = "!({} && !{}[0]) || ({} && {{{}, 1'b1}} == {} + 7'd1)".format(
        tag_tail(0), tag_butterfly(0), pending_tail, primary("pending_group"), tag_butterfly(0))
    lemmas["pair_odd_pending"] = "!{} || ({} && {} == {{{}, 1'b0}})".format(
        pending_tail, tag_tail(0), tag_butterfly(0), primary("pending_group"))
    lemmas["gap_odd_tag1"] = "!({} && {}[0]) || !({} || {})".format(tag_tail(1), tag_butterfly(1), tag_tail(0), pending_tail)
    lemmas["gap_odd_tag0"] = "!({} && {}[0]) || !({} || {})".format(
        tag_tail(0), tag_butterfly(0), pending_tail, capture_second_tail)
    lemmas["gap_odd_tag1_capture"] = "!({} && {}[0]) || !{}".format(tag_tail(1), tag_butterfly(1), capture_second_tail)
    lemmas["gap_odd_tag0_macro"] = "!({} && {}[0]) || !{}".format(tag_tail(0), tag_butterfly(0), macro_second_tail)
    lemmas["even_tag0_reads"] = "!({} && !{}[0]) || (!{} && !{} && (!{} || {} == 2'd1))".format(
        tag_tail(0), tag_butterfly(0), capture_tail, macro_tail, interleave, phase)
    lemmas["odd_tag0_reads"] = "!({} && {}[0]) || (!{} && (!{} || !{}) && (!{} || {} == 2'd2))".format(
        tag_tail(0), tag_butterfly(0), capture_tail, macro_tail, primary("macro_second"), interleave, phase)
    lemmas["issue_first_tag0"] = ("!({0} && !{1}) || ({2} == 6'd0 ? !({3} || {4})"
                                  " : ({3} && {5} == {{{2} - 6'd1, 1'b0}} && {4} && {6} == {2} - 6'd1))").format(
        issue_tail, primary("issue_second"), issue_group, tag_tail(0), pending_tail, tag_butterfly(0),
        primary("pending_group"))
    lemmas["issue_second_tag0"] = ("!({0} && {1}) || ({2} == 6'd0 ? !({3} || {4})"
                                   " : ({3} && {5} == {{{2} - 6'd1, 1'b1}} && !{4}))").format(
        issue_tail, primary("issue_second"), issue_group, tag_tail(0), pending_tail, tag_butterfly(0))

    # serializer
    count = primary("queue_count")
    first, second = "{u_primary.queue_butterfly[0]}", "{u_primary.queue_butterfly[1]}"
    lemmas["queue_count"] = count + " != 2'd3"
    lemmas["butterfly_queue0"] = "!({} != 2'd0) || {} <= final_butterfly".format(count, first)
    lemmas["butterfly_queue1"] = "!({}[1]) || {} <= final_butterfly".format(count, second)
    lemmas["queue_empty_half"] = "{} != 2'd0 || !{}".format(count, half)
    lemmas["queue_even"] = "!({} && !{}[0]) || ({} == 2'd0 || ({} == 2'd1 && {} && {}[0]))".format(
        result_tail, result_butterfly, count, count, half, first)
    lemmas["queue_odd"] = "!({} && {}[0]) || ({} == 2'd1 && !{} && {} + 7'd1 == {})".format(
        result_tail, result_butterfly, count, half, first, result_butterfly)
    lemmas["queue_two"] = "{} != 2'd2 || ({} && !{}[0] && {} == {} + 7'd1 && !{} && !{})".format(
        count, half, first, second, first, result_tail, tag_tail(3))
    lemmas["queue_one_low"] = "!({} == 2'd1 && !{} && !{}) || {}[0]".format(count, half, result_tail, first)

    # idle history and the stopped state
    command_lag, checker_command = "{u_lockstep_control.command_lag_valid}", "{u_lockstep_control.checker_command_valid}"
    delay0, delay1 = "{u_spectrum_compare.delay_valid[0]}", "{u_spectrum_compare.delay_valid[1]}"
    lemmas["lag_load"] = "!{} || ({} && {} <= 7'd1)".format(command_lag, load_active, load_count)
    lemmas["checker_lag_load"] = "!{} || ({} && {} <= 7'd2)".format(checker_command, load_active, load_count)
    lemmas["idle_0_slot"] = "idle_0 || loaded != 2'd0"
    lemmas["idle_1_slot"] = "idle_1 || loaded != 2'd0"
    lemmas["idle_0_trace"] = "idle_0 || !{primary_idle} || " + delay0
    lemmas["idle_1_trace"] = "idle_1 || !{primary_idle} || !idle_0 || " + delay0 + " || " + delay1
    lemmas["stopped_quiet"] = ("!{{u_lockstep_control.stopped}} || ({{primary_idle}} && !pcv && !rr && loaded == 2'd0"
                               " && !{} && !{} && !{{u_spectrum_compare.primary_present}})").format(delay0, delay1)
    lemmas["stopped_idle_history"] = "!{{u_lockstep_control.stopped}} || (idle_0 && idle_1 && !{} && !{})".format(
        command_lag, checker_command)
    lemmas["mode_quiet"] = MODE_HELD

    return {
        "cuts": BACK_END + ["checker_conflict", "checker_beat_valid", "checker_idle"],
        "ghost": ghost,
        "assume": [],
        "lemmas": lemmas,
        "goal": "({}) || ({{primary_idle}} && idle_0 && idle_1)".format(STOPPED_OTHERS),
    }


# checker registers: reset value of those compared in every cycle, and the
# valid bit that qualifies the others
EXACT = {"pair_active": (1, "1'b0"), "load_active": (1, "1'b0"), "pair_wait": (1, "1'b0"), "phase": (2, "2'd0"),
         "previous_bank": (1, "1'b1"), "issue_valid": (1, "1'b0"), "macro_valid": (1, "1'b0"),
         "capture_valid": (1, "1'b0"), "pending_valid": (1, "1'b0"), "tag_valid": (4, "4'd0"),
         "queue_count": (2, "2'd0"), "queue_half": (1, "1'b0"), "beat_valid": (1, "1'b0"), "result_valid": (1, "1'b0")}
QUALIFIED = {
    "pair_active": {"pair_bank": 1, "pair_bin_first": 1, "pair_group": 6, "pair_second": 1, "pair_stage": 3},
    "load_active": {"load_bank": 1, "load_bin_first": 1, "load_group": 6, "load_second": 1},
    "issue_valid": {"issue_bank": 1, "issue_first_bank": 1, "issue_retained": 1, "issue_second": 1, "issue_stage": 3},
    "macro_valid": {"macro_first_bank": 1, "macro_second": 1, "macro_stage": 3},
    "capture_valid": {"capture_first_bank": 1, "capture_second": 1, "capture_stage": 3},
    "pending_valid": {"pending_first_bank": 1, "pending_stage": 3},
    "result_valid": {"result_bank": 1, "result_last": 1, "result_write": 1},
}
TAGS = {"tag_bank": 4, "tag_last": 4, "tag_write": 4}


def checker_part():
    # The checker holds the primary's registers of two advancing cycles back
    # (lag_1). A checker write-back that conflicts empties its stage only at
    # the end of the stall cycle, so its result_valid may lead lag_1 there.
    widths = {name: width for name, (width, _) in EXACT.items()}
    for registers in QUALIFIED.values():
        widths.update(registers)
    widths.update(TAGS)

    ghost = ["reg [{0}:0] lag_0_{1}, lag_1_{1};".format(width - 1, name) for name, width in widths.items()]
    resets = " ".join("lag_0_{0} <= {1}; lag_1_{0} <= {1};".format(name, value) for name, (_, value) in EXACT.items())
    shifts = " ".join("lag_0_{0} <= {{u_primary.{0}}}; lag_1_{0} <= lag_0_{0};".format(name) for name in widths)
    ghost.append("always @(posedge clk_core) if ({core_reset}) begin " + resets
                 + " end else if ({advance}) begin " + shifts + " end")
    ghost.append("wire lag_1_idle = !lag_1_pair_active && !lag_1_load_active && !lag_1_issue_valid && !lag_1_macro_valid"
                 " && !lag_1_capture_valid && !lag_1_pending_valid && lag_1_tag_valid == 4'd0 && !lag_1_result_valid"
                 " && lag_1_queue_count == 2'd0 && !lag_1_beat_valid;")
    ghost += HISTORY

    lemmas = {}
    for name in EXACT:
        if name != "result_valid":
            lemmas["exact_" + name] = "{{u_checker.{0}}} == lag_1_{0}".format(name)
    lemmas["result_kept"] = "!lag_1_result_valid || {u_checker.result_valid}"
    lemmas["result_clearing"] = ("!{u_checker.result_valid} || lag_1_result_valid || ({u_checker.issue_valid}"
                                 " && !{u_checker.issue_retained} && {u_checker.result_write}"
                                 " && {u_checker.issue_bank} == {u_checker.result_bank})")
    for valid, registers in QUALIFIED.items():
        for name in registers:
            lemmas["held_" + name] = "!{{u_checker.{0}}} || {{u_checker.{1}}} == lag_1_{1}".format(valid, name)
    for name in TAGS:
        for i in range(4):
            lemmas["held_{}_{}".format(name, i)] = "!{{u_checker.tag_valid}}[{0}] || {{u_checker.{1}}}[{0}] == lag_1_{1}[{0}]".format(i, name)
    lemmas["idle_ghost"] = "idle_1 == lag_1_idle"

    return {
        "cuts": BACK_END + ["u_lockstep_control.primary_command_valid", "u_lockstep_control.primary_command_abandon",
                            "u_lockstep_control.primary_command_slot", "u_lockstep_control.primary_command_replay",
                            "u_lockstep_control.primary_command_bin_first", "mode", "input_stall"],
        "ghost": ghost,
        "assume": [MODE_HELD],
        "lemmas": lemmas,
        "goal": "!idle_1 || {checker_idle}",
    }
