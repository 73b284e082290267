"""Register banks of the five stage units: loads, value changes and used cycles in the testbench's
power runs, with each bank's power in the sign-off power runs."""
import argparse
import hashlib
import os
import re
import sys

from power_groups import TOLERANCE_MW, InputError, Netlist, clock_network, counted, read_cells, read_power, read_report
from power_units import table, unit_of

LANES = (0, 1)
RUNS = ("peak", "bist", "workload")
TB_ROOT = "recon_tb.dut"
OPERATING = ("reset_n", "reset_sync_n")
# widest bank value that the monitor compares
WIDTH = 512
# sign-off's note on the power window in each run's report
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns")
FLOP_NAME = re.compile(r"^(?P<reg>[^$]+?)(?:\[(?P<bit>\d+)\])?\$")
RANGE = re.compile(r"^(?P<reg>.+)\[(?P<high>\d+):(?P<low>\d+)\]$")


class Problem(Exception):
    pass


class Member:
    """Registers loaded together at one clock: the unit's clock, or one gate's output."""

    def __init__(self, regs, gate=None, use=None):
        self.regs, self.gate, self.use = regs, gate, use


class Bank:
    def __init__(self, unit, label, members, kind, how, multiplier=None, track=None, was=None):
        self.unit, self.label, self.members = unit, label, members
        self.kind, self.how, self.multiplier, self.track = kind, how, multiplier, track
        # labels of the banks of the release before that hold these registers
        self.was = was or [label]

    @property
    def gated(self):
        return self.members[0].gate is not None


def split(text):
    return text.split()


def control(unit, label, regs, was=None):
    return Bank(unit, label, [Member(split(regs), use="1'b1")], "control", "control", was=was)


def data(unit, label, regs, use, how, multiplier=None, track=None):
    return Bank(unit, label, [Member(split(regs), use=use)], "data", how, multiplier, track)


def gated(unit, label, regs, gate, use, how, multiplier=None, track=None, was=None):
    return Bank(unit, label, [Member(split(regs), gate, use)], "gated", how, multiplier, track, was)


def slot_storage(label, regs, gate, words=None):
    members = []
    for slot in range(5):
        for word in range(words or 1):
            name = lambda text: text.format(slot=slot, word=word)
            members.append(Member([name(reg) for reg in split(regs)], name(gate), "$." + name(gate) + ".enable"))
    return Bank("u_solver", label, members, "gated", "slot storage, loaded only when needed")


# Banks of each unit, with the condition under which a load is used. "$." stands for the unit's path
# in the testbench, and a condition reads the values before the loading edge.

def step_in(signal, steps):
    return "(" + " || ".join(f"$.{signal} == {step}" for step in steps) + ")"


UPDATE_USE = "$.round_active && $.round_step != 9 && (fu($.round_step + 1, {u}) || bu($.round_step + 1, {u}))"
STAGE = "{m}.sum_row {m}.carry_row {m}.low_carry"

SOLVER = [
    control("u_solver", "ring+at_phase1..4", "ring at_phase1 at_phase2 at_phase3 at_phase4"),
    control("u_solver", "busy+start_pending", "busy start_pending"),
    control("u_solver", "*_active+*_step+*_fetched+ahead_*",
            "link_active link_step sum_active sum_step sum_fetched scale_active scale_step scale_fetched round_active "
            "round_step round_fetched ahead_active ahead_step ahead_fetched ahead_write ahead_target ahead_done"),
    control("u_solver", "entry_second+entry_slot", "entry_second entry_slot"),
    control("u_solver", "read_request+read_address", "read_request read_address"),
    control("u_solver", "request_valid", "request_valid"),
    data("u_solver", "issue_partial[0]", "issue_partial[0]", "$.round_active && " + step_in("round_step", (1, 2, 3)),
         "forward operand of update 0 at steps 2 to 4", "updates[0]"),
    data("u_solver", "issue_partial[1]", "issue_partial[1]", "$.round_active && " + step_in("round_step", (2, 3, 9)),
         "forward operand of update 1 at steps 3 and 4; a_1 of the result", "updates[1]"),
    data("u_solver", "issue_partial[2]", "issue_partial[2]", "$.round_active && " + step_in("round_step", (3, 9)),
         "forward operand of update 2 at step 4; a_2 of the result", "updates[2]"),
    data("u_solver", "issue_partial[3]", "issue_partial[3]", "$.round_active && $.round_step == 9",
         "a_3 of the result"),
    data("u_solver", "issue_partial[4]", "issue_partial[4]", "$.round_active && $.round_step == 9",
         "a_4 of the result"),
    data("u_solver", "issue_tag", "issue_tag", "$.round_active && $.round_step == 9", "tag of the result"),
    data("u_solver", "link_coefficient", "link_coefficient", "$.round_active && !" + step_in("round_step", (4, 9)),
         "coefficient of the link product at the next step", "u_link"),
    data("u_solver", "update_coefficient[11:0]+forward_issue", "update_coefficient[11:0] forward_issue",
         UPDATE_USE.format(u=0), "coefficient of update 0 at the next step; forward_issue picks all three "
         "operands and is needed whenever update 0 is, the widest of the three", "updates[0]"),
    data("u_solver", "update_coefficient[23:12]", "update_coefficient[23:12]", UPDATE_USE.format(u=1),
         "coefficient of update 1 at the next step", "updates[1]"),
    data("u_solver", "update_coefficient[35:24]", "update_coefficient[35:24]", UPDATE_USE.format(u=2),
         "coefficient of update 2 at the next step", "updates[2]"),
    data("u_solver", "step_partial", "step_partial", "$.link_active", "minuend of the difference"),
    data("u_solver", "difference", "difference", "$.sum_active", "operand of the scale product", "u_scale"),
    data("u_solver", "scale_diagonal", "scale_diagonal", "$.sum_active", "operand of the scale product", "u_scale"),
    data("u_solver", "u_link.sum_row+carry_row+low_carry", STAGE.format(m="u_link"),
         "$.ahead_active && link_used($.ahead_step)", "stage of the link product", "u_link"),
    data("u_solver", "u_link.product", "u_link.product", "$.link_active && link_used($.link_step)",
         "link product, taken in the difference", "u_link"),
] + [bank for u in range(3) for bank in (
    data("u_solver", f"updates[{u}].u_update.sum_row+carry_row+low_carry", STAGE.format(m=f"updates[{u}].u_update"),
         f"$.ahead_active && (fu($.ahead_step, {u}) || bu($.ahead_step, {u}))", f"stage of update {u}",
         f"updates[{u}]"),
    data("u_solver", f"updates[{u}].u_update.product", f"updates[{u}].u_update.product",
         f"$.link_active && (fu($.link_step, {u}) || bu($.link_step, {u}))",
         f"product of update {u}, forward into the difference, backward into partial {u}", f"updates[{u}]"),
)] + [
    data("u_solver", "u_scale.sum_row+carry_row+low_carry", STAGE.format(m="u_scale"), "$.scale_active",
         "stage of the scale product", "u_scale"),
    data("u_solver", "u_scale.product", "u_scale.product", "$.round_active",
         "solved value, written back and sent out", "u_scale"),
] + [
    data("u_solver", f"request_slot+row+diagonal+keep_row[{stage}]",
         f"request_slot[{stage}] request_row[{stage}] request_diagonal[{stage}:{stage}] "
         f"request_keep_row[{stage}:{stage}]", use, f"read request, stage {stage}")
    for stage, use in ((0, "$.grant"), (1, "$.request_valid[0]"), (2, "$.request_valid[1]"))
] + [
    slot_storage("slots[*].partials[*].value", "slots[{slot}].partials[{word}].value",
                 "slots[{slot}].partials[{word}].u_gate", 5),
    slot_storage("slots[*].diagonals[*].value", "slots[{slot}].diagonals[{word}].value",
                 "slots[{slot}].diagonals[{word}].u_gate", 5),
    slot_storage("slots[*].row", "slots[{slot}].row", "slots[{slot}].u_row_gate"),
    slot_storage("slots[*].tag+base", "slots[{slot}].tag slots[{slot}].base", "slots[{slot}].u_entry_gate"),
]

FIELDS = range(5)
NORMAL_VECTOR = [
    control("u_nv", "valid+first+last", "valid first last"),
    gated("u_nv", "sample+template_fields", "sample template_fields", "u_input_gate", "$.w_valid",
          "w_valid: the pair stage takes every sample"),
    gated("u_nv", "meta", "meta", "u_meta_gate", "$.w_valid && $.w_last",
          "w_valid and w_last: read by the solver with b_valid"),
    gated("u_nv", "fields[*].sum_pair+carry_pair", " ".join(f"fields[{f}].sum_pair fields[{f}].carry_pair" for f in FIELDS),
          "u_pair_gate", "$.valid[0]", "valid[0]: accumulated in the next cycle"),
    gated("u_nv", "fields[*].total_sum+total_carry",
          " ".join(f"fields[{f}].total_sum fields[{f}].total_carry" for f in FIELDS), "u_sum_gate", "$.valid[1]",
          "valid[1]: accumulated again or added out after the last sample"),
    gated("u_nv", "fields[*].total", " ".join(f"fields[{f}].total" for f in FIELDS), "u_total_gate", "$.last[2]",
          "last[2]: the b vector, read by the solver with b_valid"),
]

TRANSPARENCY = [
    control("u_xp", "xpt_rd_q+xpt_wait+xpt_data+slope_valid+stage_*_valid+record_valid_q",
            "xpt_rd_q xpt_wait xpt_data slope_valid stage_a_valid stage_b_valid record_valid_q"),
    data("u_xp", "xpt_addr_q", "xpt_addr_q", "$.frame_start", "frame_start: read with xpt_rd_q in the next cycle"),
    gated("u_xp", "slope_low+slope_high+factor_base", "slope_low slope_high factor_base", "u_slope_gate",
          "$.xpt_data", "xpt_data: summed into C with slope_valid"),
    gated("u_xp", "factor_q", "factor_q", "u_factor_gate", "$.slope_valid",
          "slope_valid: C, taken into the fit's metadata at its last sample"),
    gated("u_xp", "energy_*+pair_*+meta_q",
          "energy_low energy_high pair_low pair_low_second pair_high pair_high_second meta_q", "u_stage_a_gate",
          "$.fit_valid", "fit_valid: stage B with stage_a_valid, the record with stage_b_valid"),
    gated("u_xp", "energy_q+pile_amplitude_q+pile_position_q", "energy_q pile_amplitude_q pile_position_q",
          "u_stage_b_gate", "$.stage_a_valid", "stage_a_valid: formatted with stage_b_valid"),
    gated("u_xp", "record_q", "record_q", "u_record_gate", "$.stage_b_valid", "stage_b_valid: sent with rec_valid"),
]

# The frame flags hold their value between samples; a value is read from the frame's first sample
# up to the meta register's load at the frame's end, and the next first sample overwrites it unread.
FRAME_FLAGS = ("$.port_sample && $.port_first", "$.frame_end")
INPUT = [
    control("u_input", "ready_q+expect_sample+sample_count+header_gap+fits_alive",
            "ready_q expect_sample sample_count header_gap fits_alive"),
    control("u_input", "port_header+port_sample+frame_start_q+sample_valid_q",
            "port_header port_sample frame_start_q sample_valid_q"),
    gated("u_input", "discard_q", "discard_q", "u_discard_gate", "$.u_discard_gate.enable",
          "saturating status count"),
    data("u_input", "port_data+port_chan+port_sof+port_index", "port_data port_chan port_sof port_index",
         "$.take_header || $.take_sample", "a header or sample taken at the port (port_header, port_sample next)"),
    gated("u_input", "header_q+channel_q", "header_q channel_q", "u_header_gate", "$.port_header",
          "port_header: the frame's header until the next"),
    data("u_input", "first_gain+gain_switch+saturation+frame_error+highest_gain",
         "first_gain gain_switch saturation frame_error highest_gain",
         f"({FRAME_FLAGS[0]}) || ({{open}} && !{FRAME_FLAGS[1]})",
         "from a frame's first sample (port_sample, index 0) to its frame_end, when meta_q reads them",
         track=FRAME_FLAGS),
    data("u_input", "sample_*_q", "sample_index_q sample_code_q sample_gain_q sample_channel_q", "$.port_sample",
         "port_sample: sent with sample_valid"),
    gated("u_input", "meta_q", "meta_q", "u_meta_gate", "$.frame_end", "frame_end: the fit's metadata"),
]

PEDESTAL = [
    control("u_ped", "ped_*_q+rmw_open_q+rmw_closing+tmpl_rd_q",
            "ped_rd_q ped_wr_q ped_addr_q rmw_open_q rmw_closing tmpl_rd_q"),
    control("u_ped", "tag_*+header_*+stale_window",
            "tag_issue tag_wait tag_data header_stale_wait header_stale_data header_channel_wait header_channel_data "
            "stale_window"),
    control("u_ped", "diff_valid+mult_valid+weight_valid+out_valid", "diff_valid mult_valid weight_valid out_valid"),
    control("u_ped", "quiet_blocked+frame_done+rmw_step+rmw_have_sum+ahead_pending",
            "quiet_blocked frame_done rmw_step rmw_have_sum ahead_pending"),
    control("u_ped", "rc_*+update_prev",
            "rc_pending rc_loading update_prev rc_active rc_channel rc_slot rc_returned rc_sum_ready"),
    control("u_ped", "entry_flag+entry_read", "entry_flag entry_read"),
    gated("u_ped", "sum0+sum1+sum2", "sum0 sum1 sum2", "u_sum_gate", "$.header_data",
          "the header read's data: the frame's sums"),
    data("u_ped", "diff_q+diff_gain+diff_index+diff_channel", "diff_q diff_gain diff_index diff_channel",
         "$.sample_valid", "sample_valid: diff_valid next"),
    data("u_ped", "tmpl_addr_q", "tmpl_addr_q", "$.diff_valid", "diff_valid: read with tmpl_rd_q"),
    data("u_ped", "mult_index+part_low+part_high", "mult_index part_low part_high", "$.diff_valid",
         "diff_valid: mult_valid next"),
    data("u_ped", "weight_index+weight_q", "weight_index weight_q", "$.mult_valid", "mult_valid: weight_valid next"),
    data("u_ped", "out_first+out_last+out_value", "out_first out_last out_value", "$.weight_valid",
         "weight_valid: sent with w_valid"),
    gated("u_ped", "quiet_*+baseline_sum+ahead_gain+ahead_channel",
          "quiet_gain quiet_same quiet_below baseline_sum quiet_channel ahead_gain ahead_channel", "u_sample_gate",
          "$.sample_valid", "sample_valid: the quiet-frame state of every sample"),
    gated("u_ped", "fwd_*", "fwd_valid fwd_gain fwd_channel fwd_sum", "u_forward_gate", "$.frame_done",
          "frame_done: checked at each header read"),
    gated("u_ped", "pointer[*]+rmw_gain+rmw_channel+rmw_slot+rmw_baseline",
          " ".join(f"pointer[{k}]" for k in range(36)) + " rmw_gain rmw_channel rmw_slot rmw_baseline",
          "u_rmw_gate", "$.rmw_begin", "rmw_begin: the quiet frame's write"),
    gated("u_ped", "rmw_history+rmw_sum+ahead_history", "rmw_history rmw_sum ahead_history", "u_read_gate",
          "$.tag_data == 2 || $.tag_data == 3 || $.tag_data == 5", "read data of the history, sum and early reads"),
    gated("u_ped", "rc_acc0+rc_acc1+rc_acc2", "rc_acc0 rc_acc1 rc_acc2", "u_accumulate_gate",
          "$.rc_start || $.rc_data", "rc_start and rc_data: the recomputed sums"),
    gated("u_ped", "ped_wdata_q", "ped_wdata_q", "u_wdata_gate", "!$.header_take && $.other_wr != 0",
          "a write issued (ped_wr_q next); a header read defers it and the data is loaded again"),
    gated("u_ped", "entry_channel[*]+entry_write", " ".join(f"entry_channel[{k}]" for k in range(8)) + " entry_write",
          "u_entry_gate", "$.header_take", "header_take: read with record_format"),
]

# Release 1.4 clocks the solver's operand, stage and request banks, the input stage's port and
# sample registers and the pedestal tracker's pipeline through gates that open on the banks' use
# conditions. The frame flags load with each sample now, so their condition holds only at a sample.

def keep(banks, *labels):
    """Banks that a later release keeps as they were."""
    return [next(bank for bank in banks if bank.label == label) for label in labels]


def issue_bank(part, steps, how, multiplier=None):
    return gated("u_solver", f"issue_banks[{part}].value", f"issue_banks[{part}].value", f"issue_banks[{part}].u_gate",
                 "$.round_active && " + step_in("round_step", steps), how, multiplier, was=[f"issue_partial[{part}]"])


def coefficient_bank(field, regs, how):
    return gated("u_solver", f"coefficient_banks[{field}].value" + ("+forward_issue" if field == 0 else ""), regs,
                 f"coefficient_banks[{field}].u_gate", UPDATE_USE.format(u=field), how, f"updates[{field}]",
                 was=[f"update_coefficient[{12 * field + 11}:{12 * field}]" + ("+forward_issue" if field == 0 else "")])


def multiplier_banks(name, stage_use, product_use, what, product_how, gated_product=True):
    stage = gated("u_solver", f"{name}.sum_row+carry_row+low_carry", STAGE.format(m=name), f"{name}.u_stage_gate",
                  stage_use, f"stage of {what}", name.replace(".u_update", ""))
    if not gated_product:
        return [stage, data("u_solver", f"{name}.product", f"{name}.product", product_use, product_how,
                            name.replace(".u_update", ""))]
    return [stage, gated("u_solver", f"{name}.product", f"{name}.product", f"{name}.gated.u_product_gate",
                         product_use, product_how, name.replace(".u_update", ""))]


SOLVER_14 = [bank for bank in SOLVER if bank.kind == "control"] + [
    issue_bank(0, (1, 2, 3), "forward operand of update 0 at steps 2 to 4", "updates[0]"),
    issue_bank(1, (2, 3, 9), "forward operand of update 1 at steps 3 and 4; a_1 of the result", "updates[1]"),
    issue_bank(2, (3, 9), "forward operand of update 2 at step 4; a_2 of the result", "updates[2]"),
    gated("u_solver", "issue_last[3..4]+issue_tag", "issue_last[3] issue_last[4] issue_tag", "u_issue_done_gate",
          "$.round_active && $.round_step == 9", "a_3, a_4 and the tag of the result",
          was=["issue_partial[3]", "issue_partial[4]", "issue_tag"]),
    gated("u_solver", "link_coefficient", "link_coefficient", "u_link_coefficient_gate",
          "$.round_active && !" + step_in("round_step", (4, 9)), "coefficient of the link product at the next step",
          "u_link"),
    coefficient_bank(0, "coefficient_banks[0].value forward_issue", "coefficient of update 0 at the next step; "
                     "forward_issue picks all three operands and is needed whenever update 0 is, the widest of the "
                     "three"),
    coefficient_bank(1, "coefficient_banks[1].value", "coefficient of update 1 at the next step"),
    coefficient_bank(2, "coefficient_banks[2].value", "coefficient of update 2 at the next step"),
    gated("u_solver", "step_partial", "step_partial", "u_step_partial_gate", "$.link_active",
          "minuend of the difference"),
    gated("u_solver", "difference+scale_diagonal", "difference scale_diagonal", "u_scale_operand_gate",
          "$.sum_active", "operands of the scale product", "u_scale", was=["difference", "scale_diagonal"]),
] + multiplier_banks("u_link", "$.ahead_active && link_used($.ahead_step)", "$.link_active && link_used($.link_step)",
                     "the link product", "link product, taken in the difference") + [
    bank for u in range(3) for bank in multiplier_banks(
        f"updates[{u}].u_update", f"$.ahead_active && (fu($.ahead_step, {u}) || bu($.ahead_step, {u}))",
        f"$.link_active && (fu($.link_step, {u}) || bu($.link_step, {u}))", f"update {u}",
        f"product of update {u}, forward into the difference, backward into partial {u}")
] + multiplier_banks("u_scale", "$.scale_active", "$.round_active", "the scale product",
                     "solved value, written back and sent out; on the free clock, since it launches the record's "
                     "energy path", gated_product=False) + [
    gated("u_solver", f"request_stages[{stage}].*",
          " ".join(f"request_stages[{stage}].{reg}" for reg in ("slot_q", "row_q", "diagonal_q", "keep_row_q")),
          f"request_stages[{stage}].u_gate", use, f"read request, stage {stage}",
          was=[f"request_slot+row+diagonal+keep_row[{stage}]"])
    for stage, use in ((0, "$.grant"), (1, "$.request_valid[0]"), (2, "$.request_valid[1]"))
] + [bank for bank in SOLVER if bank.label.startswith("slots[")]

INPUT_14 = keep(INPUT, "ready_q+expect_sample+sample_count+header_gap+fits_alive",
                "port_header+port_sample+frame_start_q+sample_valid_q", "discard_q") + [
    gated("u_input", "port_data+port_chan+port_sof+port_index", "port_data port_chan port_sof port_index",
          "u_port_gate", "$.take_header || $.take_sample",
          "a header or sample taken at the port (port_header, port_sample next)"),
] + keep(INPUT, "header_q+channel_q") + [
    # loaded only with a sample, so the frame's open span counts at its samples alone
    gated("u_input", "first_gain+gain_switch+saturation+frame_error+highest_gain",
          "first_gain gain_switch saturation frame_error highest_gain", "u_sample_gate",
          f"$.port_sample && ($.port_first || ({{open}} && !{FRAME_FLAGS[1]}))",
          "each sample from a frame's first (index 0) to its frame_end, when meta_q reads them", track=FRAME_FLAGS),
    gated("u_input", "sample_*_q", "sample_index_q sample_code_q sample_gain_q sample_channel_q", "u_sample_gate",
          "$.port_sample", "port_sample: sent with sample_valid"),
] + keep(INPUT, "meta_q")

PEDESTAL_14 = keep(PEDESTAL, "ped_*_q+rmw_open_q+rmw_closing+tmpl_rd_q") + [
    control("u_ped", "tag_*+header_*+stale_window",
            "tag_issue tag_wait tag_data header_stale_wait header_stale_data stale_window"),
] + keep(PEDESTAL, "diff_valid+mult_valid+weight_valid+out_valid") + [
    control("u_ped", "frame_done+rmw_step+rmw_have_sum+ahead_pending", "frame_done rmw_step rmw_have_sum ahead_pending",
            was=["quiet_blocked+frame_done+rmw_step+rmw_have_sum+ahead_pending"]),
] + keep(PEDESTAL, "rc_*+update_prev", "entry_flag+entry_read", "sum0+sum1+sum2") + [
    gated("u_ped", "diff_q+diff_gain+diff_index+diff_channel", "diff_q diff_gain diff_index diff_channel",
          "u_diff_gate", "$.sample_valid", "sample_valid: diff_valid next"),
] + keep(PEDESTAL, "tmpl_addr_q") + [
    gated("u_ped", "mult_index+part_low+part_high", "mult_index part_low part_high", "u_mult_gate", "$.diff_valid",
          "diff_valid: mult_valid next"),
    gated("u_ped", "weight_index+weight_q", "weight_index weight_q", "u_weight_gate", "$.mult_valid",
          "mult_valid: weight_valid next"),
    gated("u_ped", "out_first+out_last+out_value", "out_first out_last out_value", "u_out_gate", "$.weight_valid",
          "weight_valid: sent with w_valid"),
] + keep(PEDESTAL, "quiet_*+baseline_sum+ahead_gain+ahead_channel") + [
    gated("u_ped", "quiet_blocked", "quiet_blocked", "u_blocked_gate", "$.sample_last",
          "sample_last: read with frame_done, in quiet_frame",
          was=["quiet_blocked+frame_done+rmw_step+rmw_have_sum+ahead_pending"]),
] + keep(PEDESTAL, "fwd_*", "pointer[*]+rmw_gain+rmw_channel+rmw_slot+rmw_baseline",
         "rmw_history+rmw_sum+ahead_history", "rc_acc0+rc_acc1+rc_acc2", "ped_wdata_q",
         "entry_channel[*]+entry_write") + [
    gated("u_ped", "header_channel_wait", "header_channel_wait", "u_header_wait_gate", "$.tag_issue == 1",
          "a header read issued (tag_issue TAG_HEADER): taken into header_channel_data with the tag",
          was=["tag_*+header_*+stale_window"]),
    gated("u_ped", "header_channel_data", "header_channel_data", "u_header_data_gate", "$.tag_wait == 1",
          "a header read waiting (tag_wait TAG_HEADER): read with its data, in fwd_hit",
          was=["tag_*+header_*+stale_window"]),
]

UNITS = ("u_input", "u_ped", "u_nv", "u_solver", "u_xp")
UNIT_FILES = {"u_input": ("input_stage.v",), "u_ped": ("pedestal_tracker.v",),
              "u_nv": ("normal_vector.v", "template_multiplier.v"), "u_solver": ("tri_solver.v", "solver_multiplier.v"),
              "u_xp": ("transparency.v",)}
# each unit's bank lists, by the release that brought them
LISTS = {"u_input": {"1.3": INPUT, "1.4": INPUT_14}, "u_ped": {"1.3": PEDESTAL, "1.4": PEDESTAL_14},
         "u_nv": {"1.3": NORMAL_VECTOR}, "u_solver": {"1.3": SOLVER, "1.4": SOLVER_14},
         "u_xp": {"1.3": TRANSPARENCY}}
# filled by choose(): the banks of the RTL at hand, and the release of each unit's list
BANKS = []
CHOSEN = {}
GATE_INSTANCE = re.compile(r"^\s*clock_gate\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def gate_names(text, path):
    """Instance names of the clock gates in one RTL file."""
    text = COMMENT.sub("", text)
    names = GATE_INSTANCE.findall(text)
    if len(names) != len(re.findall(r"\bclock_gate\b", text)):
        raise Problem(f"{path}: a clock_gate that is not an instance read here")
    return set(names)


def choose(rtl):
    """The bank list of each unit whose clock gates are those of the RTL in the folder rtl."""
    BANKS.clear()
    CHOSEN.clear()
    for unit in UNITS:
        found = set()
        for name in UNIT_FILES[unit]:
            path = os.path.join(rtl, name)
            try:
                with open(path) as stream:
                    found |= gate_names(stream.read(), path)
            except OSError as error:
                raise Problem(f"{path}: {error.strerror}")
        fits = [release for release, banks in LISTS[unit].items()
                if {member.gate.split(".")[-1] for bank in banks for member in bank.members if member.gate} == found]
        if len(fits) != 1:
            raise Problem(f"{unit}: no bank list has the clock gates of {rtl} ({', '.join(sorted(found)) or 'none'})")
        CHOSEN[unit] = fits[0]
    for unit in UNITS:
        BANKS.extend(LISTS[unit][CHOSEN[unit]])


def bank_list():
    """(lane, bank) in the order of the monitor's counters."""
    return [(lane, bank) for lane in LANES for bank in BANKS]


def digest():
    text = repr([(bank.unit, bank.label, [(m.regs, m.gate, m.use) for m in bank.members], bank.kind, bank.track)
                 for bank in BANKS])
    return hashlib.sha256(text.encode()).hexdigest()[:12]


# monitor

def path(lane, unit, name=None):
    base = f"{TB_ROOT}.u_lane{lane}.{unit}"
    return base if name is None else f"{base}.{name}"


def expression(lane, unit, text):
    return text.replace("$.", path(lane, unit) + ".")


def write_monitor(out):
    banks = bank_list()
    members = [(index, lane, bank, member) for index, (lane, bank) in enumerate(banks) for member in bank.members]
    clock = f"{TB_ROOT}.clk"
    lines = [
        f"// Generated by flow/bank_use.py: loads, changes and used loads of {len(banks)} register banks",
        "`timescale 1ns / 1ps",
        "module bank_monitor;",
        "",
        "  wire operating = " + " && ".join(f"{TB_ROOT}.{name} === 1'b1" for name in OPERATING) + ";",
        f"  localparam int WIDTH = {WIDTH};",
        "  real from_ns = -1.0;",
        "  real edge_ns;",
        "  real to_ns = -1.0;",
        "  bit corrupt;",
        "  int drop = -1;",
        "  bit primed;",
        "  longint cycles;",
        "  longint window_cycles;",
        f"  longint loads [2][{len(banks)}];",
        f"  longint changes [2][{len(banks)}];",
        f"  longint used [2][{len(banks)}];",
        f"  longint claimed [2][{len(banks)}];",
        f"  longint corrupted [{len(banks)}];",
        "",
        "  // the solver's step rules",
        "  function automatic bit fu(input int step, input int unit);",
        "    return step <= 4 && step >= unit + 2;",
        "  endfunction",
        "  function automatic bit bu(input int step, input int unit);",
        "    return step >= 6 && step <= 8 - unit;",
        "  endfunction",
        "  function automatic bit link_used(input int step);",
        "    return step != 0 && step != 5;",
        "  endfunction",
        "",
        "  initial begin",
        "    corrupt = $test$plusargs(\"bank_use_corrupt\");",
        "    if ($value$plusargs(\"bank_use_drop=%d\", drop)) corrupt = 1'b1;",
        "    if (!$value$plusargs(\"bank_from_ns=%f\", from_ns) || !$value$plusargs(\"bank_to_ns=%f\", to_ns))",
        "      $display(\"BANKUSE FAIL no window given\");",
    ]
    # the monitor compares WIDTH bits of each clocked group
    lines += [f"    if ($bits({value(lane, bank, member)}) > WIDTH) $display(\"BANKUSE FAIL bank {index} is wider "
              f"than {WIDTH} bits\");" for index, lane, bank, member in members]
    lines += ["  end", ""]
    for index, lane, bank, member in members:
        key = f"{index}_{bank.members.index(member)}"
        width = f"v_{key}"
        lines += [f"  logic [WIDTH - 1:0] {width};",
                  f"  bit use_{key};", f"  bit loaded_{key};"]
    for index, (lane, bank) in enumerate(banks):
        if bank.track:
            lines.append(f"  bit open_{index};")
    lines.append("")

    # counts at the lane clock, before the edge's loads
    lines += [f"  always @(posedge {clock}) begin",
              "    edge_ns = $realtime;",
              "    if (!operating)",
              "      primed = 1'b0;",
              "    else begin",
              "      cycles++;",
              "      if (edge_ns >= from_ns && edge_ns < to_ns) window_cycles++;"]
    for index, lane, bank, member in members:
        key = f"{index}_{bank.members.index(member)}"
        use = expression(lane, bank.unit, member.use)
        if bank.track:
            use = use.replace("{open}", f"open_{index}")
        lines += [f"      use_{key} = drop != {index} && ({use});",
                  f"      if (primed && {value(lane, bank, member)} !== v_{key}) count(changes, {index}, edge_ns);",
                  f"      v_{key} = {value(lane, bank, member)};",
                  f"      if (use_{key}) count(claimed, {index}, edge_ns);"]
        if not bank.gated:
            lines += [f"      loaded_{key} = 1'b1;", f"      count(loads, {index}, edge_ns);"]
        if bank.track:
            start, end = (expression(lane, bank.unit, text) for text in bank.track)
            lines += [f"      if ({start}) open_{index} = 1'b1;", f"      else if ({end}) open_{index} = 1'b0;"]
    lines += ["      primed = 1'b1;", "    end", "  end", ""]

    # loads of the gated banks at their gate's output
    for index, lane, bank, member in members:
        if bank.gated:
            key = f"{index}_{bank.members.index(member)}"
            lines.append(f"  always @(posedge {path(lane, bank.unit, member.gate)}.gated_clk) "
                         f"if (operating) begin loaded_{key} = 1'b1; count(loads, {index}, $realtime); end")
    lines.append("")

    # used loads, and with +bank_use_corrupt the value of every unused load inverted
    lines += [f"  always @(negedge {clock}) begin"]
    for index, lane, bank, member in members:
        key = f"{index}_{bank.members.index(member)}"
        lines.append(f"    if (loaded_{key} && use_{key}) count(used, {index}, edge_ns);")
    lines += ["    if (corrupt) begin"]
    for index, lane, bank, member in members:
        if bank.kind != "control":
            key = f"{index}_{bank.members.index(member)}"
            targets = [path(lane, bank.unit, reg) for reg in member.regs]
            lines.append(f"      if (loaded_{key} && !use_{key}) begin")
            lines += [f"        {target} = ~{target};" for target in targets]
            lines += [f"        corrupted[{index}]++;", "      end"]
    lines += ["    end"]
    for index, lane, bank, member in members:
        lines.append(f"    loaded_{index}_{bank.members.index(member)} = 1'b0;")
    lines += ["  end", ""]

    # at the edge that loaded, also from the falling edge after it
    lines += ["  function automatic void count(ref longint counter [2][%d], input int index, input real at);" % len(banks),
              "    counter[0][index]++;",
              "    if (at >= from_ns && at < to_ns) counter[1][index]++;",
              "  endfunction", ""]

    lines += ["  final begin"]
    for index, (lane, bank) in enumerate(banks):
        width = " + ".join(f"$bits({value(lane, bank, member)})" for member in bank.members)
        lines.append(f"    report({index}, \"u_lane{lane}.{bank.unit}\", \"{bank.label}\", {width});")
    lines += [f"    $display(\"BANKUSE end list {digest()} banks {len(banks)} cycles %0d window %0d from_ns %0.1f "
              f"to_ns %0.1f corrupt %0d\", cycles, window_cycles, from_ns, to_ns, corrupt);",
              "  end", ""]
    lines += ["  function automatic void report(input int index, input string unit, input string label,",
              "                                  input int bits);",
              "    $display(\"BANKUSE bank %0d %s %s bits %0d run %0d %0d %0d %0d window %0d %0d %0d %0d "
              "corrupted %0d\", "
              "index, unit, label, bits, loads[0][index], changes[0][index], used[0][index], claimed[0][index], "
              "loads[1][index], changes[1][index], used[1][index], claimed[1][index], corrupted[index]);",
              "  endfunction", "", "endmodule", ""]
    with open(out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"bank_use: monitor of {len(banks)} banks ({len(members)} clocked groups) in {out}")


def value(lane, bank, member):
    parts = [path(lane, bank.unit, reg) for reg in member.regs]
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


# windows

def window(report_path):
    """Power window of a sign-off run, in ns, from its report."""
    import json
    try:
        with open(report_path) as stream:
            notes = json.load(stream)["checks"]["power"]["notes"]
    except OSError as error:
        raise Problem(f"{report_path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Problem(f"{report_path}: power notes not read ({error})")
    found = [WINDOW_NOTE.search(note) for note in notes]
    found = [match for match in found if match]
    if len(found) != 1:
        raise Problem(f"{report_path}: {len(found)} notes give the power window, 1 expected")
    return float(found[0].group(1)), float(found[0].group(2))



# logs

BANK_LINE = re.compile(r"^BANKUSE bank (\d+) (\S+) (\S+) bits (\d+) run (\d+) (\d+) (\d+) (\d+) "
                       r"window (\d+) (\d+) (\d+) (\d+) corrupted (\d+)$")
END_LINE = re.compile(r"^BANKUSE end list (\w+) banks (\d+) cycles (\d+) window (\d+) from_ns (\S+) to_ns (\S+) "
                      r"corrupt ([01])$")
FAILED = re.compile(r"BENCH FAIL|%Error|Assertion failed|^Error|^BANKUSE FAIL", re.M)
FIGURE = re.compile(r"^FIGURE (\w+_ns) (\d+(?:\.\d+)?)$", re.M)


def read_log(path, problems, corrupt):
    """Counts of every bank in one testbench run."""
    if not os.path.exists(path):
        problems.append(f"{path}: No such file")
        return None
    with open(path, errors="replace") as stream:
        text = stream.read()
    banks = bank_list()
    counts, end = {}, None
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.startswith("BANKUSE") or line.startswith("BANKUSE FAIL"):
            continue
        match = BANK_LINE.match(line)
        if match:
            index = int(match.group(1))
            if index >= len(banks) or match.group(2) != f"u_lane{banks[index][0]}.{banks[index][1].unit}" \
                    or match.group(3) != banks[index][1].label:
                problems.append(f"{path}:{number}: bank {index} is not {match.group(2)} {match.group(3)} here")
            elif index in counts:
                problems.append(f"{path}:{number}: bank {index} counted twice")
            else:
                numbers = [int(value) for value in match.groups()[4:]]
                counts[index] = {"run": numbers[0:4], "window": numbers[4:8], "corrupted": numbers[8],
                                 "bits": int(match.group(4))}
            continue
        match = END_LINE.match(line)
        if match and end is None:
            end = match
            continue
        problems.append(f"{path}:{number}: line not read: {line[:80]}")
    if not re.search(r"^BENCH PASS$", text, re.M) or FAILED.search(text):
        problems.append(f"{path}: the testbench run did not pass")
    if end is None:
        problems.append(f"{path}: no end line (the run stopped early or the log is cut off)")
        return None
    if end.group(1) != digest() or int(end.group(2)) != len(banks):
        problems.append(f"{path}: monitor of another bank list ({end.group(1)}, {end.group(2)} banks)")
    if int(end.group(7)) != corrupt:
        problems.append(f"{path}: a run {'without' if corrupt else 'with'} corruption")
    missing = [index for index in range(len(banks)) if index not in counts]
    if missing:
        problems.append(f"{path}: {counted(len(missing), 'bank')} without counts, first "
                        f"u_lane{banks[missing[0]][0]}.{banks[missing[0]][1].unit}.{banks[missing[0]][1].label}")
        return None
    if not corrupt and int(end.group(4)) == 0:
        problems.append(f"{path}: no cycle in the window {end.group(5)} to {end.group(6)} ns")
    for index, (lane, bank) in enumerate(banks):
        name = f"u_lane{lane}.{bank.unit}.{bank.label}"
        for scope, slack in (("window", 0), ("run", len(bank.members))):
            loads, changes, used, claimed = counts[index][scope]
            if used > loads or changes > loads + len(bank.members) or claimed > used + slack:
                problems.append(f"{path}: {name} in the {scope}: {loads} loads, {changes} changes, {used} used, "
                                f"use condition in {claimed} cycles")
    return {"counts": counts, "cycles": int(end.group(3)), "window": int(end.group(4)),
            "from": float(end.group(5)), "to": float(end.group(6)), "text": text}


def figures(text):
    return {name: float(value) for name, value in FIGURE.findall(text)}


def own_window(table_path, log_path):
    """The power run's window, found by the testbench figures that bound it, in this testbench run."""
    start, end = window(report_of(table_path))
    activity = os.path.join(os.path.dirname(report_of(table_path)), "activity", "run.log")
    try:
        with open(activity, errors="replace") as stream:
            theirs = figures(stream.read())
    except OSError as error:
        raise Problem(f"{activity}: {error.strerror}")
    try:
        with open(log_path, errors="replace") as stream:
            ours = figures(stream.read())
    except OSError as error:
        raise Problem(f"{log_path}: {error.strerror}")
    names = []
    for bound in (start, end):
        found = [name for name, value in theirs.items() if abs(value - bound) < 0.5]
        if len(found) != 1:
            raise Problem(f"{activity}: {len(found)} figures at {bound:g} ns, 1 expected")
        if found[0] not in ours:
            raise Problem(f"{log_path}: no figure {found[0]}")
        names.append(found[0])
    return ours[names[0]], ours[names[1]], names


# power

def member_keys(lane, bank):
    unit = f"u_lane{lane}.{bank.unit}"
    for number, member in enumerate(bank.members):
        for reg in member.regs:
            match = RANGE.match(reg)
            if match:
                yield unit, number, match.group("reg"), int(match.group("low")), int(match.group("high"))
            else:
                yield unit, number, reg, None, None


def map_instances(netlist, cells, network, unloaded, problems, stand_in=False):
    """Bank of every register, clock gate and named cell of the stage units, and each unit's cells by group.
    With stand_in, the netlist is of other RTL: what does not match is listed in absent, not refused."""
    banks = bank_list()
    registers, gates, named, hits = {}, {}, {}, set()
    for index, (lane, bank) in enumerate(banks):
        for unit, number, reg, low, high in member_keys(lane, bank):
            registers.setdefault((unit, reg), []).append(((index, number), low, high))
            named.setdefault(index, set()).add((reg, low))
        for member in bank.members:
            if member.gate:
                gates.setdefault((f"u_lane{lane}.{bank.unit}", member.gate), []).append(index)
    absent, strays = [], {}
    miss = absent.append if stand_in else problems.append
    shared = {}
    units = {f"u_lane{lane}.{unit}" for lane in LANES for unit in UNITS}
    owner, group, unit_of_cell, bits, widths = {}, {}, {}, [0] * len(banks), {}
    for name, cell in netlist.cell.items():
        unit = unit_of(name)
        if unit not in units:
            continue
        unit_of_cell[name] = unit
        kind = cells[cell][0]
        group[name] = "clock" if name in network or name in unloaded else "registers" if kind == "register" else \
            "macros" if kind == "macro" else "logic"
        local = name[len(unit) + 1:]
        if kind == "gate":
            found = gates.get((unit, local[:-len(".u_cell")]), []) if local.endswith(".u_cell") else []
            if not found:
                miss(f"clock gate {name} is in no bank")
            elif len(found) > 1:
                shared[name] = found
            owner[name] = found[0] if len(found) == 1 else None
            continue
        match = FLOP_NAME.match(local)
        index = None
        if match:
            reg, bit = match.group("reg"), match.group("bit")
            for candidate, low, high in registers.get((unit, reg), []):
                if low is None or (bit is not None and low <= int(bit) <= high):
                    index, key = candidate, (reg, low)
            if index is None and bit is not None:
                index = next((candidate for candidate, low, _ in registers.get((unit, f"{reg}[{bit}]"), [])
                              if low is None), None)
                key = (f"{reg}[{bit}]", None)
            if index is not None and kind == "register":
                hits.add((index[0], key))
        if kind == "register":
            if index is None and stand_in:
                key = f"{unit}.{match.group('reg') if match else local}"
                strays[key] = strays.get(key, 0) + 1
            elif index is None:
                problems.append(f"register {name} is in no bank")
            else:
                bits[index[0]] += 1
                widths[index] = widths.get(index, 0) + 1
        owner[name] = None if index is None else index[0]
    for index, (lane, bank) in enumerate(banks):
        widest = max(widths.get((index, number), 0) for number in range(len(bank.members)))
        if not bits[index]:
            miss(f"bank u_lane{lane}.{bank.unit}.{bank.label} has no register in the netlist")
        elif widest > WIDTH:
            problems.append(f"bank u_lane{lane}.{bank.unit}.{bank.label} loads {widest} bits at one clock, more "
                            f"than the monitor compares ({WIDTH})")
    absent += [f"register {key} ({counted(count, 'flip-flop')}) is in no bank" for key, count in strays.items()]
    # a bank is found when each of its registers has a flip-flop
    complete = [all((index, key) in hits for key in named[index]) for index in range(len(banks))]
    if stand_in:
        for index, (lane, bank) in enumerate(banks):
            lacking = sorted(reg for reg, _ in named[index] if (index, (reg, _)) not in hits)
            if bits[index] and lacking:
                absent.append(f"bank u_lane{lane}.{bank.unit}.{bank.label} lacks {', '.join(lacking)} in the netlist")
    # a gate that loads several banks goes to them by their flip-flops
    split = {}
    for name, found in shared.items():
        total = sum(bits[index] for index in found)
        split[name] = {index: bits[index] / total if total else 1 / len(found) for index in found}
    return owner, group, unit_of_cell, bits, split, absent, complete


def leaf_shares(netlist, cells, network, owner):
    """Clock cells that drive register clock pins, each with the banks of its loads and their share of it."""
    shares = {}
    for name in network:
        if cells[netlist.cell[name]][0] == "gate":
            continue
        sinks = [(sink, pin) for net in netlist.outputs.get(name, ()) for sink, pin in netlist.sinks.get(net, ())]
        if not any(cells[netlist.cell[sink]][0] == "register" for sink, _ in sinks):
            continue
        portions = {}
        for sink, _ in sinks:
            index = owner.get(sink)
            if index is not None:
                portions[index] = portions.get(index, 0) + 1 / len(sinks)
        shares[name] = portions
    return shares


def bank_power(rows, owner, group, shares, split, count):
    """Clock, register and logic power of each bank in mW."""
    power = [{"clock": 0.0, "registers": 0.0, "logic": 0.0} for _ in range(count)]
    for name, index in owner.items():
        if index is not None:
            kind = group[name]
            power[index]["clock" if kind == "clock" else kind] += rows[name][3]
    for name, portions in list(shares.items()) + list(split.items()):
        for index, share in portions.items():
            power[index]["clock"] += share * rows[name][3]
    return power


# the record

def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "--"


def milliwatts(value):
    return f"{value:.3f}"


def stake(bank_power, loads, used):
    """Power of a bank that falls on unused loads: its clock, register and logic power by the unused share."""
    share = (loads - used) / loads if loads else 0.0
    return {key: value * share for key, value in bank_power.items()}, share


def report(options):
    problems = []
    tables, logs, corrupt_logs = {}, {}, {}
    for name, value in (item.partition("=")[::2] for item in options.power):
        tables[name] = value
    for name, value in (item.partition("=")[::2] for item in options.run):
        logs[name] = value
    for name, value in (item.partition("=")[::2] for item in options.corrupt):
        corrupt_logs[name] = value
    for kind, given in (("power table", tables), ("run", logs), ("corruption run", corrupt_logs)):
        for run in RUNS:
            if run not in given:
                problems.append(f"no {kind} for {run}")

    runs = {run: read_log(logs[run], problems, 0) for run in RUNS if run in logs}
    corrupted = {run: read_log(corrupt_logs[run], problems, 1) for run in RUNS if run in corrupt_logs}
    # register bits of each bank in the RTL, as the monitor saw them
    widths = {}
    for path, parsed in [(logs[run], runs[run]) for run in runs] + [(corrupt_logs[run], corrupted[run])
                                                                    for run in corrupted]:
        if parsed:
            widths[path] = [parsed["counts"][index]["bits"] for index in range(len(bank_list()))]
    rtl_bits = next(iter(widths.values()), None)
    for path, found in widths.items():
        if found != rtl_bits:
            problems.append(f"{path}: bank widths differ from those of {next(iter(widths))}")
    beside = read_record(options.beside.partition("=")[2], problems) if options.beside else None
    options.figures, options.signoff = {}, {}
    for run in RUNS:
        if runs.get(run) and run in tables:
            try:
                options.signoff[run] = window(report_of(tables[run]))
                start, end, names = own_window(tables[run], logs[run])
            except Problem as error:
                problems.append(str(error))
                continue
            if abs(start - runs[run]["from"]) > 0.5 or abs(end - runs[run]["to"]) > 0.5:
                problems.append(f"{logs[run]}: counted from {runs[run]['from']:g} to {runs[run]['to']:g} ns, and "
                                f"its figures {' and '.join(names)} are at {start:g} and {end:g} ns")
            options.figures[run] = names
    labels, figures_mw = {}, {}
    for run in RUNS:
        if run in tables:
            labels[run], figures_mw[run] = read_report(report_of(tables[run]), problems)
            if labels[run] and not labels[run].endswith(f"test={run}"):
                problems.append(f"{report_of(tables[run])}: a power run of {labels[run]}, not of test={run}")
            if not os.path.exists(tables[run]):
                problems.append(f"{tables[run]}: No such file")

    try:
        cells = read_cells(options.liberty)
        netlist = Netlist(options.netlist, cells)
        netlist.resolve()
        network, unloaded, _, _, _ = clock_network(netlist, cells)
        options.network = network | unloaded
    except InputError as error:
        problems.append(str(error))
        netlist = None
    rows, absent = {}, []
    if netlist:
        owner, group, unit_of_cell, bits, split, absent, complete = map_instances(
            netlist, cells, network, unloaded, problems, options.power_stand_in)
        # synthesis may drop constant or unread bits, never add one
        for index, (lane, bank) in enumerate(bank_list() if rtl_bits else []):
            if bits[index] > rtl_bits[index]:
                (absent if options.power_stand_in else problems).append(
                    f"bank u_lane{lane}.{bank.unit}.{bank.label} has {rtl_bits[index]} bits in the RTL and "
                    f"{bits[index]} flip-flops in the netlist")
        shares = leaf_shares(netlist, cells, network, owner)
        for run in RUNS:
            if run in tables and os.path.exists(tables[run]):
                rows[run] = read_power(tables[run], netlist, problems)
                total = sum(values[3] for values in rows[run].values())
                if figures_mw.get(run) and abs(total - figures_mw[run]["power"]) > TOLERANCE_MW:
                    problems.append(f"{tables[run]}: the instances sum to {total:.4f} mW, its report has "
                                    f"{figures_mw[run]['power']:.4f} mW")
    if problems:
        problems = list(dict.fromkeys(problems))
        for problem in problems:
            print(f"bank_use FAIL {problem}")
        print(f"bank_use FAIL {counted(len(problems), 'problem')}; no table written")
        return 1

    banks = bank_list()
    power = {run: bank_power(rows[run], owner, group, shares, split, len(banks)) for run in RUNS}
    found = [bool(count) and whole for count, whole in zip(bits, complete)] if options.power_stand_in else \
        [True] * len(banks)
    # a bank that the stand-in netlist lacks is counted with its bits in the RTL
    shown = [count if whole else rtl_bits[index] for index, (count, whole) in enumerate(zip(bits, found))]
    lines = record(options, banks, runs, corrupted, labels, power, rows, owner, group, unit_of_cell, shown,
                   shares, found, absent, bool(split), beside)
    temporary = options.out + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(temporary, options.out)
    for run in RUNS:
        print(f"bank_use ok   {run}: {runs[run]['window']} cycles in the window, "
              f"{sum(value[3] for value in rows[run].values()):.3f} mW in {labels[run]}")
    if options.power_stand_in:
        print(f"bank_use: power from a stand-in netlist, {counted(found.count(False), 'bank')} not found in it, "
              f"{counted(len(absent), 'mismatch', 'mismatches')} listed in the record")
    print(f"bank_use: {len(banks)} banks, record in {options.out}")
    return 0


MULTIPLIERS = ("u_link", "updates[0]", "updates[1]", "updates[2]", "u_scale")
UNIT_NAMES = {"u_input": "input stage", "u_ped": "pedestal tracker", "u_nv": "normal vector", "u_solver": "solver",
              "u_xp": "transparency"}


def condition(bank):
    text = bank.members[0].use
    if bank.kind == "control":
        return "every cycle"
    if bank.members[0].gate and text == f"$.{bank.members[0].gate}.enable":
        return "its gate's enable is high, so used = loads"
    if len(bank.members) > 1:
        return "each gate's enable is high, so used = loads"
    if bank.track:
        text = text.replace("{open}", "open")
    return text.replace("$.", "")


def record(options, banks, runs, corrupted, labels, power, rows, owner, group, unit_of_cell, bits, shares, found,
           absent, shared_gates, beside):
    lines = [f".. Generated by flow/bank_use.py (make bank_use) from the testbench's peak, BIST and workload runs and "
             f"the sign-off power runs of {options.source}. Not edited by hand.", "",
             "Register banks of the stage units", "=================================", ""]

    def mw(index, value):
        return milliwatts(value) if found[index] else "n/f"
    window = {run: runs[run]["counts"] for run in RUNS}
    unused = {}
    for run in RUNS:
        for index in range(len(banks)):
            loads, _, used, _ = window[run][index]["window"]
            unused[run, index] = stake(power[run][index], loads, used)

    # runs
    lines += [f"Each run is the testbench's test of that name in the simulator, with a monitor beside it. Counts "
              f"are taken over the cycles of the sign-off power run's window: the testbench figures that bound "
              f"that window in the sign-off's own run bound it here too. Power is each instance's power in the "
              f"sign-off power run, in mW, from the final netlist ``{options.netlist}``.", ""]
    releases = {}
    for unit in UNITS:
        releases.setdefault(CHOSEN[unit], []).append(unit)
    lines += ["Bank lists follow the registers and clock gates of the RTL: " + "; ".join(
        f"release {release}'s for {', '.join(units)}" for release, units in sorted(releases.items())) + ".", ""]
    if options.power_stand_in:
        lines += ["The power runs are a stand-in, of a netlist of other RTL. A bank whose registers that netlist "
                  "lacks, in whole or in part, shows n/f (not found) for its power and adds nothing to the sums; the "
                  "counts are this RTL's own. Open items list what did not match.", ""]
    header = ["Run", "Sign-off run", "Window figures", "Sign-off ns", "From ns", "To ns", "Cycles", "Run cycles",
              "Total mW"]
    table_rows = []
    for run in RUNS:
        table_rows.append([run, labels[run], "/".join(options.figures.get(run, ["--"])),
                           "{:.0f} to {:.0f}".format(*options.signoff[run]),
                           f"{runs[run]['from']:.0f}", f"{runs[run]['to']:.0f}", str(runs[run]["window"]),
                           str(runs[run]["cycles"]), milliwatts(sum(value[3] for value in rows[run].values()))])
    lines += table(header, table_rows)

    lines += ["Columns", "-------", "",
              "- Loads: clock edges that reach the bank: every cycle out of reset for a bank without a gate, the "
              "rising edges of its gate's output otherwise. A row of several gates (``[*]``) adds up their edges.",
              "- Changes: edges after which the bank's value differs.",
              "- Used: loads whose value a later cycle reads, by the bank's use condition (listed below), which "
              "follows the fit's slot, step and valid bits and never the bank's own enable.",
              "- Wasted: the share of loads that are not used.",
              "- Bits: the bank's flip-flops in the netlist; synthesis drops constant and unread bits of the RTL."
              + (" A bank not found has its bits in the RTL." if options.power_stand_in else ""),
              "- Clock: the bank's clock gates, and a share of each clock-tree cell that drives register clock "
              "pins, split evenly over the pins it drives. The tree above those cells is left out."
              + (" A gate that loads several banks is split over them by their flip-flops." if shared_gates else ""),
              "- Registers: the bank's flip-flops. Logic: cells named after the bank's registers (their tie "
              "cells); synthesis names the rest of the logic after nothing, so it stays with the unit.",
              "- At stake: clock, register and logic power times the wasted share of the same run.",
              "- Verdict: *control* for control registers, used in every cycle; *unused loads* where used < loads in "
              "a run; *no loads* where no run loads the bank; *used* otherwise.", ""]

    # per unit
    lines += ["Summary by unit", "---------------", "",
              "Used bit-loads is the share of bits times loads that is used, over all banks of the unit. Banked is "
              "the power of the unit's banks (clock, registers and logic as above). Logic outside is the share of "
              "the unit's logic power that no bank takes by name.", ""]
    header = ["Unit", "Flops"] + list(RUNS) * 4
    table_rows = []
    summary = {}
    for lane in LANES:
        for unit in UNITS:
            path_name = f"u_lane{lane}.{unit}"
            members = [index for index, (bank_lane, bank) in enumerate(banks) if bank_lane == lane and bank.unit == unit]
            row = [path_name, str(sum(bits[index] for index in members))]
            for run in RUNS:
                loads = sum(bits[index] * window[run][index]["window"][0] for index in members)
                used = sum(bits[index] * window[run][index]["window"][2] for index in members)
                row.append(percent(used, loads))
            for run in RUNS:
                row.append(milliwatts(sum(sum(power[run][index].values()) for index in members)))
            summary[path_name] = row[1:8]
            for run in RUNS:
                row.append(milliwatts(sum(sum(unused[run, index][0].values()) for index in members)))
            for run in RUNS:
                logic = sum(rows[run][name][3] for name, unit_name in unit_of_cell.items()
                            if unit_name == path_name and group[name] == "logic")
                banked = sum(rows[run][name][3] for name, unit_name in unit_of_cell.items()
                             if unit_name == path_name and group[name] == "logic" and owner.get(name) is not None)
                row.append(percent(logic - banked, logic))
            table_rows.append(row)
    lines += table(header, table_rows, [("", 2), ("Used bit-loads %", 3), ("Banked mW", 3), ("At stake mW", 3),
                                        ("Logic outside %", 3)])

    lines += solver_estimate(banks, power, unused, window, bits, rows, unit_of_cell)

    # banks
    for unit in UNITS:
        title = f"Banks of the {UNIT_NAMES[unit]} ({unit})"
        lines += [title, "-" * len(title), ""]
        members = [index for index, (_, bank) in enumerate(banks) if bank.unit == unit]
        header = ["Unit", "Bank", "Bits"] + [word for _ in RUNS for word in ("loads", "changes", "used", "wasted %")]
        table_rows = []
        for index in members:
            lane, bank = banks[index]
            row = [f"u_lane{lane}.{unit}", bank.label, str(bits[index])]
            for run in RUNS:
                loads, changes, used, _ = window[run][index]["window"]
                row += [str(loads), str(changes), str(used), percent(loads - used, loads)]
            table_rows.append(row)
        lines += table(header, table_rows, [("", 3)] + [(run, 4) for run in RUNS])
        header = ["Unit", "Bank"] + [word for _ in RUNS for word in ("clock", "registers", "logic")] + \
            list(RUNS) + ["Verdict"]
        table_rows = []
        for index in members:
            lane, bank = banks[index]
            row = [f"u_lane{lane}.{unit}", bank.label]
            for run in RUNS:
                row += [mw(index, power[run][index][key]) for key in ("clock", "registers", "logic")]
            row += [mw(index, sum(unused[run, index][0].values())) for run in RUNS]
            if bank.kind == "control":
                verdict = "control"
            elif not any(window[run][index]["window"][0] for run in RUNS):
                verdict = "no loads"
            elif any(window[run][index]["window"][2] < window[run][index]["window"][0] for run in RUNS):
                verdict = "unused loads"
            else:
                verdict = "used"
            table_rows.append(row + [verdict])
        lines += table(header, table_rows, [("", 2)] + [(f"{run} mW", 3) for run in RUNS] + [("At stake mW", 3), ("", 1)])

    if beside:
        lines += beside_section(options, banks, window, power, found, bits, summary, beside)

    # conditions
    lines += ["Use conditions", "--------------", "",
              "Each condition is taken at the edge that loads the bank, on the values before it. Where a gate loads "
              "the bank, the condition is also counted in the cycles without a load, and the report stops if it "
              "holds in one of them. Conditions of the solver use its step rules: fu(s, u) = s <= 4 and s >= u + 2 "
              "(forward update u used at step s), bu(s, u) = s >= 6 and s <= 8 - u (backward), link_used(s) = s "
              "not 0 and not 5.", ""]
    for unit in UNITS:
        control_banks = [bank.label for bank in BANKS if bank.unit == unit and bank.kind == "control"]
        lines.append(f"{UNIT_NAMES[unit].capitalize()} ({unit}); control, used in every cycle: "
                     + ", ".join(f"``{label}``" for label in control_banks) + ".")
        lines.append("")
        for bank in BANKS:
            if bank.unit == unit and bank.kind != "control":
                text = condition(bank)
                text = text if text.endswith("used = loads") else f"``{text}``"
                lines.append(f"- ``{bank.label}``: {bank.how}; used when {text}.")
        lines.append("")

    # corruption
    total = {run: sum(corrupted[run]["counts"][index]["corrupted"] for index in range(len(banks))) for run in RUNS}
    lines += ["Check of the conditions", "-----------------------", "",
              "Each run was repeated with the value of every unused load inverted in the falling half of the cycle "
              "after its edge, where the condition says no later cycle reads it. All three runs passed the testbench, "
              "over the whole run, with " + ", ".join(f"{total[run]:,} loads inverted in {run}" for run in RUNS) + ". A run with one bank's "
              "condition dropped (``make bank_use_bad``) fails the testbench.", ""]

    # what the record leaves open
    lines += ["Open items", "----------", ""]
    for run in RUNS:
        network = sum(rows[run][name][3] for name in options.network)
        leaves = sum(rows[run][name][3] for name in shares)
        given = sum(rows[run][name][3] * share for name, split in shares.items() for share in split.values())
        lines.append(f"- Clock tree in {run}: {milliwatts(network)} mW in all, {milliwatts(leaves)} mW in the "
                     f"{len(shares)} cells that drive register clock pins, {milliwatts(given)} mW of which go to the "
                     f"banks here.")
    logic = {run: [0.0, 0.0] for run in RUNS}
    for run in RUNS:
        for name, unit in unit_of_cell.items():
            if group[name] == "logic":
                logic[run][0] += rows[run][name][3]
                logic[run][1] += rows[run][name][3] if owner.get(name) is not None else 0.0
    lines.append("- Logic: synthesis names no logic cell after a register but the flip-flops' tie cells, so the logic "
                 "of the ten stage units stays outside the banks: " + ", ".join(
                     f"{milliwatts(logic[run][0] - logic[run][1])} mW in {run}" for run in RUNS) +
                 f". The tie cells that the banks take draw {1000 * logic['peak'][1]:.2f} uW in peak.")
    lines.append("- The counts come from the RTL in this simulator, the power from the sign-off's own run of the "
                 "same test on the final netlist; the two runs reach the window's figures at the times in the runs "
                 "table.")
    if options.power_stand_in:
        lines.append(f"- Stand-in power: {counted(found.count(False), 'bank')} not found in the netlist; "
                     f"{counted(len(absent), 'mismatch', 'mismatches')} between it and the bank list:")
        lines += [""] + [f"  - {note}" for note in absent]
    lines.append("")
    return lines


def solver_estimate(banks, power, unused, window, bits, rows, unit_of_cell):
    lines = ["Solver: what the unused loads cost", "----------------------------------", "",
             "Estimate: each solver bank's clock, register and logic power, times its wasted share in the same run, "
             "summed over the banks with unused loads; that is what holding the unused operands and gating the "
             "unused banks could save, if a held or gated bank drew nothing. It leaves out the multipliers' "
             "partial-product and adder logic, which synthesis names after no register and which held operands "
             "would also keep still, and the clock tree above its leaf cells. The unit's power is that of its own "
             "cells, without the clock tree, and the share is the estimate's part of it.", ""]
    header = ["Run", "Lane", "clock", "registers", "logic", "at stake", "unit mW", "share %"]
    table_rows = []
    for run in ("peak", "bist"):
        for lane in LANES + (None,):
            chosen = [index for index, (bank_lane, bank) in enumerate(banks)
                      if bank.unit == "u_solver" and bank.kind != "control" and (lane is None or bank_lane == lane)]
            parts = {key: sum(unused[run, index][0][key] for index in chosen) for key in ("clock", "registers", "logic")}
            units = {f"u_lane{lane}.u_solver"} if lane is not None else {f"u_lane{other}.u_solver" for other in LANES}
            solver = sum(rows[run][name][3] for name, unit in unit_of_cell.items() if unit in units)
            table_rows.append([run, "both" if lane is None else str(lane)] +
                              [milliwatts(parts[key]) for key in ("clock", "registers", "logic")] +
                              [milliwatts(sum(parts.values())), milliwatts(solver), percent(sum(parts.values()), solver)])
    lines += table(header, table_rows)

    lines += ["By multiplier, both lanes: its operand registers, stage registers and product, with the same "
              "estimate.", ""]
    header = ["Multiplier", "Banks", "Bits"] + [word for run in RUNS for word in (f"{run} mW", f"{run} stake")]
    table_rows = []
    for multiplier in MULTIPLIERS:
        chosen = [index for index, (_, bank) in enumerate(banks) if bank.multiplier == multiplier]
        labels = sorted({banks[index][1].label for index in chosen}, key=[bank.label for bank in BANKS].index)
        row = [multiplier, str(len(labels)), str(sum(bits[index] for index in chosen))]
        for run in RUNS:
            row += [milliwatts(sum(sum(power[run][index].values()) for index in chosen)),
                    milliwatts(sum(sum(unused[run, index][0].values()) for index in chosen))]
        table_rows.append(row)
    lines += table(header, table_rows)
    return lines

# an earlier record beside this one

COUNT_HEADER = ["Unit", "Bank", "Bits"] + ["loads", "changes", "used", "wasted %"] * len(RUNS)
POWER_HEADER = ["Unit", "Bank"] + ["clock", "registers", "logic"] * len(RUNS) + list(RUNS) + ["Verdict"]
SUMMARY_HEADER = ["Unit", "Flops"] + list(RUNS) * 4
BORDER = re.compile(r"^=+(?:  +=+)+$")
UNIT_SECTION = re.compile(r"^Banks of the .* \((u_\w+)\)$")


def rst_tables(lines, path, problems):
    """Tables of a record: (section, header, rows of cells), each row with its line number."""
    tables, section, number = [], None, 0
    while number < len(lines):
        line = lines[number]
        if number + 1 < len(lines) and line and re.match(r"^-+$", lines[number + 1]) and \
                len(lines[number + 1]) == len(line):
            section = line
        if not BORDER.match(line):
            number += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
        borders = [at for at in range(number + 1, len(lines)) if lines[at] == line][:2]
        if len(borders) < 2:
            problems.append(f"{path}:{number + 1}: table not closed")
            return tables
        cells = []
        for at in range(borders[0] - 1, borders[1]):
            if at == borders[0]:
                continue
            text = lines[at].ljust(spans[-1][1])
            gaps = [text[end:start] for (_, end), (start, _) in zip(spans, spans[1:])]
            if any(gap.strip() for gap in gaps):
                problems.append(f"{path}:{at + 1}: row not read: {lines[at][:60]}")
            cells.append((at + 1, [text[start:end].strip() if index < len(spans) - 1 else text[start:].strip()
                                   for index, (start, end) in enumerate(spans)]))
        tables.append((section, cells[0][1], cells[1:]))
        number = borders[1] + 1
    return tables


def read_record(path, problems):
    """Counts and power of each bank, and the unit summary, of an earlier record of this script."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None
    if not lines or not lines[0].startswith(".. Generated by flow/bank_use.py"):
        problems.append(f"{path}: not a record of flow/bank_use.py")
        return None
    if any("n/f" in line for line in lines):
        problems.append(f"{path}: a record with stand-in power")
    found = len(problems)
    banks, units, sections = {}, {}, {}

    def number(text, at, kind=int):
        try:
            return kind(text)
        except ValueError:
            problems.append(f"{path}:{at}: {text!r} is not a number")
            return kind(0)

    for section, header, rows in rst_tables(lines, path, problems):
        match = UNIT_SECTION.match(section or "")
        if section == "Summary by unit" and header == SUMMARY_HEADER:
            for at, cells in rows:
                units[cells[0]] = {"flops": number(cells[1], at), "used": cells[2:5],
                                   "banked": [number(cell, at, float) for cell in cells[5:8]]}
        elif match and header in (COUNT_HEADER, POWER_HEADER):
            kind = "counts" if header == COUNT_HEADER else "power"
            sections.setdefault(match.group(1), []).append(kind)
            for at, cells in rows:
                entry = banks.setdefault((cells[0], cells[1]), {})
                if kind in entry:
                    problems.append(f"{path}:{at}: bank {cells[0]} {cells[1]} twice")
                elif kind == "counts":
                    entry["bits"] = number(cells[2], at)
                    entry["counts"] = {run: (number(cells[3 + 4 * step], at), number(cells[5 + 4 * step], at))
                                       for step, run in enumerate(RUNS)}
                    entry["at"] = at
                else:
                    entry["power"] = {run: sum(number(cell, at, float) for cell in cells[2 + 3 * step:5 + 3 * step])
                                      for step, run in enumerate(RUNS)}
    for unit in UNITS:
        if sections.get(unit) != ["counts", "power"]:
            problems.append(f"{path}: the tables of {unit} not found as written by this script")
    if len(units) != len(LANES) * len(UNITS):
        problems.append(f"{path}: {len(units)} rows in the unit summary, {len(LANES) * len(UNITS)} expected")
    for key, entry in banks.items():
        if len(entry) != 4:
            problems.append(f"{path}: bank {key[0]} {key[1]} has counts or power only")
    return {"path": path, "banks": banks, "units": units} if len(problems) == found else None


def beside_section(options, banks, window, power, found, bits, summary, beside):
    name, _, _ = options.beside.partition("=")
    this = options.name
    title = f"Beside run {name}"
    lines = [title, "-" * len(title), "",
             f"Run {name}'s figures are read from its record, ``{beside['path']}``; run {this}'s are those above. "
             f"Each bank here takes the figures of the banks of run {name} that held its registers. Where those are "
             f"several, loads and used are their means weighted by bits, and the power is their sum; a bank of run "
             f"{name} that is split here gives its whole figures to each part. Used/loads are counted in each "
             f"run's window, power is clock, registers and logic.", ""]
    header = ["Unit", f"flops {name}", f"flops {this}"] + [f"{run} {run_name}" for run in RUNS
                                                          for run_name in (name, this)] * 2
    rows = []
    for path_name, row in summary.items():
        before = beside["units"].get(path_name)
        if before is None:
            continue
        cells = [path_name, str(before["flops"]), row[0]]
        for step in range(len(RUNS)):
            cells += [before["used"][step], row[1 + step]]
        for step in range(len(RUNS)):
            cells += [milliwatts(before["banked"][step]), row[4 + step]]
        rows.append(cells)
    lines += table(header, rows, [("", 3), ("Used bit-loads %", 2 * len(RUNS)), ("Banked mW", 2 * len(RUNS))])

    claims = {}
    for lane, bank in banks:
        for label in bank.was:
            claims.setdefault((lane, bank.unit, label), []).append(bank.label)
    for unit in UNITS:
        lines += [f"Banks of the {UNIT_NAMES[unit]} ({unit}), used/loads and mW:", ""]
        header = ["Unit", "Bank", f"bits {name}", f"bits {this}"] + [f"{run} {run_name}" for run in RUNS
                                                                      for run_name in (name, this)] * 2
        rows = []
        for index, (lane, bank) in enumerate(banks):
            if bank.unit != unit:
                continue
            path_name = f"u_lane{lane}.{unit}"
            before = [beside["banks"].get((path_name, label)) for label in bank.was]
            cells = [path_name, bank.label]
            if None in before:
                raise Problem(f"{beside['path']}: no bank {bank.was[before.index(None)]} in {path_name}, "
                              f"which {bank.label} was")
            weight = sum(entry["bits"] for entry in before) or 1
            cells += [str(sum(entry["bits"] for entry in before)), str(bits[index])]
            for run in RUNS:
                loads, used = (round(sum(entry["bits"] * entry["counts"][run][part] for entry in before) / weight)
                               for part in (0, 1))
                now = window[run][index]["window"]
                cells += [f"{used}/{loads}", f"{now[2]}/{now[0]}"]
            for run in RUNS:
                # as printed above, clock, registers and logic each to a microwatt
                cells += [milliwatts(sum(entry["power"][run] for entry in before)),
                          milliwatts(sum(round(value, 3) for value in power[run][index].values()))
                          if found[index] else "n/f"]
            rows.append(cells)
        lines += table(header, rows, [("", 4), ("Used/loads", 2 * len(RUNS)), ("mW", 2 * len(RUNS))])

    renamed = [(lane, bank) for lane, bank in banks if lane == LANES[0] and bank.was != [bank.label]]
    if renamed:
        lines += [f"Banks that run {name} held under other names, with its figures beside them:", ""]
        for lane, bank in renamed:
            names = [f"``{label}``" for label in bank.was]
            split = any(len(claims[(lane, bank.unit, label)]) > 1 for label in bank.was)
            lines.append(f"- ``{bank.unit}.{bank.label}``: " + ("part of " if split else "") +
                         (" and ".join([", ".join(names[:-1]), names[-1]]) if len(names) > 1 else names[0]) +
                         (", whose whole figures stand beside it" if split else "") + ".")
        lines.append("")
    left = sorted({label for (path_name, label) in beside["banks"]} -
                  {label for (lane, unit, label) in claims})
    if left:
        lines += [f"Banks of run {name} that no bank here takes: " + ", ".join(f"``{label}``" for label in left) +
                  ".", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor", help="write the activity monitor")
    monitor.add_argument("--out", required=True)
    limits = commands.add_parser("window", help="plusargs of a sign-off power run's window in a testbench run")
    limits.add_argument("table", help="RUN/power/instances.tsv, with RUN/report.json and RUN/activity/run.log")
    limits.add_argument("log", help="a testbench run of the same test")
    find = commands.add_parser("index", help="the monitor's number of a bank")
    find.add_argument("unit", help="such as u_lane0.u_solver")
    find.add_argument("label", nargs="+", help="the bank's name in the record; the first that the list has")
    judge = commands.add_parser("report", help="the record from the runs' counts and the power runs")
    judge.add_argument("--netlist", required=True, help="the final netlist that the power runs read")
    judge.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    judge.add_argument("--power", action="append", default=[], help="RUN=RUN/power/instances.tsv of a sign-off run")
    judge.add_argument("--run", action="append", default=[], help="RUN=LOG of the counting run")
    judge.add_argument("--corrupt", action="append", default=[], help="RUN=LOG of the run with unused loads inverted")
    judge.add_argument("--source", required=True, help="the layout that the power runs are of, for the record")
    judge.add_argument("--out", required=True, help="the record, RST")
    judge.add_argument("--power-stand-in", action="store_true",
                       help="the power runs are of other RTL: banks not in their netlist get no power")
    judge.add_argument("--beside", help="NAME=RECORD: an earlier record, whose figures go beside")
    judge.add_argument("--name", help="this run's name beside the earlier one")
    for command in (monitor, find, judge):
        command.add_argument("--rtl", default="rtl", help="the RTL folder, whose clock gates pick the bank lists")
    options = parser.parse_args()
    try:
        if options.command != "window":
            choose(options.rtl)
        if options.command == "report" and options.beside and not (options.name and "=" in options.beside):
            raise Problem("--beside takes NAME=RECORD, with --name for this run")
        if options.command == "monitor":
            write_monitor(options.out)
        elif options.command == "index":
            found = [index for label in options.label for index, (lane, bank) in enumerate(bank_list())
                     if f"u_lane{lane}.{bank.unit}" == options.unit and bank.label == label]
            if not found:
                raise Problem(f"no bank {' or '.join(options.label)} in {options.unit}")
            print(found[0])
        elif options.command == "window":
            start, end, names = own_window(options.table, options.log)
            print(f"+bank_from_ns={start:g} +bank_to_ns={end:g}")
        else:
            return report(options)
    except Problem as error:
        print(f"bank_use FAIL {error}")
        return 1
    return 0


def report_of(table_path):
    return os.path.normpath(os.path.join(table_path, os.pardir, os.pardir, "report.json"))


if __name__ == "__main__":
    sys.exit(main())
