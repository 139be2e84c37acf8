#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# module_mutant.py -- one RTL module with a survivor's change applied
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Each edit is (line, text on that line, replacement). The text must be found
# on exactly that line, so that a change to the RTL stops the proof rather
# than moving the mutant.
MUTANTS = {
    # done without the ROWS phase
    "asd_top.100": ("asd_interp_ctrl_readout", [
        (251, "assign done = phase == ROWS && ", "assign done = 1'b1 && "),
    ]),
    # records beats marked last
    "asd_top.100.control": ("asd_interp_ctrl_readout", [
        (221, "last_next = 1'b0;", "last_next = 1'b1;"),
    ]),

    # The condition is stuck for convert_rows alone, the other registers of
    # the block keep it. The load is taken out of the branch and made
    # unconditional ahead of it.
    "asd_top.97": ("asd_factor_expand", [
        (273, "    if (!rst_n || convert_start) begin",
              "    convert_rows <= 7'd1 + 7'd30 * 7'(zero_multiplicity);\n"
              "    if (!rst_n || convert_start) begin"),
        (283, "      convert_rows        <= 7'd1 + 7'd30 * 7'(zero_multiplicity);", ""),
    ]),
    # one row fewer per conversion
    "asd_top.97.control": ("asd_factor_expand", [
        (283, "convert_rows        <= 7'd1 + 7'd30", "convert_rows        <= 7'd0 + 7'd30"),
    ]),

    # one row fewer for each step of the zero root's multiplicity
    "asd_top.97.short.control": ("asd_factor_expand", [
        (283, "convert_rows        <= 7'd1 + 7'd30", "convert_rows        <= 7'd1 + 7'd29"),
    ]),

    # reads start one group low
    "asd_top.97.group": ("asd_factor_expand", [
        (276, "convert_group       <= top_degree[7:2];", "convert_group       <= top_degree[7:2] - 6'd1;"),
    ]),

    # ring gate shut during reset
    "asd_top.90": ("asd_reencode", [
        (284, ".reset     (!rst_n),", ".reset     (1'b0),"),
    ]),
    # ring gate open on every cycle
    "asd_top.90.control": ("asd_reencode", [
        (283, ".enable    (ring_shift),", ".enable    (1'b1),"),
    ]),
    # Ring gate shut during reset, and pass 0 takes its first word from the
    # ring, a slot that it has not rewritten since the reset.
    "asd_top.90.first": ("asd_reencode", [
        (284, ".reset     (!rst_n),", ".reset     (1'b0),"),
        (297, "(ring_pass == 2'd0) ? initial_value", "(ring_pass == 2'd0 &&\n"
              "                           !(rst_n && factor_shift && ring_count == 7'd0)) ? initial_value"),
    ]),
    # Ring gate shut during reset, and slot 58 written only in reset. Slot 58
    # still loads in reset, because the optimizer folds a slot that never
    # loads, and every slot below it, into constants.
    "asd_top.90.slot": ("asd_reencode", [
        (284, ".reset     (!rst_n),", ".reset     (1'b0),"),
        (292, "ring[i] <= ring[i+1];", "ring[i] <= (i == 58 && rst_n) ? ring[i] : ring[i+1];"),
    ]),

    # discrepancy neither reset nor cleared
    "asd_top.24": ("asd_bank_discrepancy", [
        (104, "if (!rst_n || clear) begin", "if (1'b0) begin"),
    ]),
    # discrepancy cleared without the reset
    "asd_top.24.control": ("asd_bank_discrepancy", [
        (104, "if (!rst_n || clear) begin", "if (clear) begin"),
    ]),

    # second backtrack frame placed 16 rows up when bit 4 of the first
    # frame's row count is clear
    "asd_factor.0": ("asd_factor_expand", [
        (669, "frame_base[frame_top] + 8'(frame_rows[frame_top]);",
              "frame_base[frame_top] + 8'(frame_rows[frame_top] | 7'd16);"),
    ]),
    # restore one row above the saved frame
    "asd_factor.0.control": ("asd_factor_expand", [
        (880, "copy_base           <= frame_base[frame_top];",
              "copy_base           <= frame_base[frame_top] + 8'd1;"),
    ]),
    # Stack read data replaced by unrelated data on every cycle in which
    # neither a conversion nor a restore takes it. Equal to the design when
    # nothing else reads the stack.
    "asd_factor.0.unread": ("asd_factor_expand", [
        (55, ");", ");\n\n  logic [63:0] stack_seen;"),
        (326, "stack_read_data[39:0]", "stack_seen[39:0]"),
        (327, "stack_read_data[39:0]", "stack_seen[39:0]"),
        (328, "stack_read_data[39:0]", "stack_seen[39:0]"),
        (333, "stack_read_data[39:0]", "stack_seen[39:0]"),
        (958, "assign restore_write   = (state == S_RESTORE) && copy_valid_delay[1];",
              "assign restore_write   = (state == S_RESTORE) && copy_valid_delay[1];\n"
              "  assign stack_seen      = (convert_tag_valid[1] || restore_write) ? stack_read_data : work1_read_data;"),
        (987, "stack_read_data[39:0]", "stack_seen[39:0]"),
    ]),
    # the same with conversion reads also replaced
    "asd_factor.0.unread.control": ("asd_factor_expand", [
        (55, ");", ");\n\n  logic [63:0] stack_seen;"),
        (326, "stack_read_data[39:0]", "stack_seen[39:0]"),
        (327, "stack_read_data[39:0]", "stack_seen[39:0]"),
        (328, "stack_read_data[39:0]", "stack_seen[39:0]"),
        (333, "stack_read_data[39:0]", "stack_seen[39:0]"),
        (958, "assign restore_write   = (state == S_RESTORE) && copy_valid_delay[1];",
              "assign restore_write   = (state == S_RESTORE) && copy_valid_delay[1];\n"
              "  assign stack_seen      = restore_write ? stack_read_data : work1_read_data;"),
        (987, "stack_read_data[39:0]", "stack_seen[39:0]"),
    ]),
    # coefficient store written one row up
    "asd_factor.0.pack": ("asd_factor_expand", [
        (967, "stack_address    = pack_group;", "stack_address    = pack_group + 8'd1;"),
    ]),

    # first row of a pass added to the old sum
    "asd_top.24.restart.control": ("asd_bank_discrepancy", [
        (107, "(accumulate_first ? 10'd0 : discrepancy)", "discrepancy"),
    ]),

    # The condition is inverted for row_step alone, the component weights
    # keep it. The load is taken out of the branch.
    "asd_bank.109": ("asd_bank_discrepancy", [
        (66, "    if (pass_setup) begin",
             "    if (!pass_setup) row_step <= row_step_next;\n    if (pass_setup) begin"),
        (67, "      row_step <= row_step_next;", ""),
    ]),
    # row step of the previous point
    "asd_bank.109.control": ("asd_bank_discrepancy", [
        (61, ".b(point_x)", ".b(point_z)"),
    ]),

    # read rows accumulated
    "asd_bank.9": ("asd_bank_ctrl", [
        (247, "assign accumulate_active = tag_valid[9] && tag_pass[9];",
              "assign accumulate_active = tag_valid[9] && 1'b1;"),
    ]),
    # first row of a component restarts the sum
    "asd_bank.9.control": ("asd_bank_ctrl", [
        (248, "tag_component[9] == 2'd0 && tag_row[9] == 3'd0", "tag_row[9] == 3'd0"),
    ]),

    # Readers of the discrepancy: each copy reads it only in the named
    # cycles, so the proof shows that no other cycle reaches the ports.
    "asd_top.24.pivot": ("asd_interp_ctrl", [
        (292, ".xo_discrepancy        (xo_discrepancy),",
              ".xo_discrepancy        (decide ? xo_discrepancy : 40'd0),"),
    ]),
    # discrepancies never read
    "asd_top.24.pivot.control": ("asd_interp_ctrl", [
        (292, ".xo_discrepancy        (xo_discrepancy),", ".xo_discrepancy        (40'd0),"),
    ]),
    "asd_top.24.bank": ("asd_bank_ctrl", [
        (142, "own_discrepancy", "(rst_n && op_decide ? own_discrepancy : 10'd0)"),
        (144, "own_discrepancy", "(rst_n && op_decide ? own_discrepancy : 10'd0)"),
    ]),
    # own discrepancy never read
    "asd_top.24.bank.control": ("asd_bank_ctrl", [
        (142, "own_discrepancy", "10'd0"),
        (144, "own_discrepancy", "10'd0"),
    ]),

    # decision after every pass, also the first
    "asd_top.24.guarantee.control": ("asd_interp_ctrl", [
        (227, "pass_decide_real <= pass_pending;", "pass_decide_real <= 1'b1;"),
    ]),

    # decision after every pass, also the first
    "asd_bank.9.guarantee.control": ("asd_interp_ctrl", [
        (227, "pass_decide_real <= pass_pending;", "pass_decide_real <= 1'b1;"),
    ]),

    # passes two cycles closer
    "asd_bank.109.guarantee.control": ("asd_interp_ctrl", [
        (225, "pass_end         <= plan_rows + 6'd6;", "pass_end         <= plan_rows + 6'd4;"),
    ]),

    # xo_valid not read by the controller
    "asd_bank.9.valid": ("asd_interp_ctrl", [
        (291, ".xo_valid              (xo_valid),", ".xo_valid              (4'h0),"),
    ]),
    # degrees never read
    "asd_bank.9.valid.control": ("asd_interp_ctrl", [
        (293, ".xo_degree             (xo_degree),", ".xo_degree             (48'd0),"),
    ]),

    # Both are changes of one instance in the bank, so they are rendered on
    # asd_bank. Macro 2 reads on every cycle.
    "asd_bank.18": ("asd_bank", [
        (181, ".read_enable   (read_enable),", ".read_enable   (1'b1),"),
    ]),
    # macro 2 never read
    "asd_bank.18.control": ("asd_bank", [
        (181, ".read_enable   (read_enable),", ".read_enable   (1'b0),"),
    ]),
    # coefficient gate open on every cycle
    "asd_bank.90": ("asd_bank", [
        (224, ".reset (!rst_n),", ".reset (1'b1),"),
    ]),
    # xo_coef loaded a stage late
    "asd_bank.90.control": ("asd_bank", [
        (224, ".enable (coef_load),", ".enable (own_load),"),
    ]),

    # Rows taken one cycle early. The records phase is skipped, so that the
    # first row comes soon enough after the reset for the checker to reach it.
    "asd_bank.coef.guarantee.control": ("asd_interp_ctrl_readout", [
        (40, "localparam int LATENCY = 7;", "localparam int LATENCY = 6;"),
        (97, "phase         <= RECORDS;", "phase         <= ROWS;"),
    ]),

    # The pivot row from the spine is read only at an INIT, PASS or update
    # beat, so zeros elsewhere, also during a reset, leave the ports unchanged.
    "asd_bank.coef.receive": ("asd_bank", [
        (110, "  end", "  end\n\n  logic [WIDTH-1:0] in_coef_read;\n"
                     "  assign in_coef_read = init_beat || pass_beat || update_active ? in_coef : '0;"),
        (258, "in_coef[WIDTH-1 -: 10]", "in_coef_read[WIDTH-1 -: 10]"),
        (262, "{in_coef[WIDTH-11:0]", "{in_coef_read[WIDTH-11:0]"),
        (268, "(in_coef[10*l +: 10])", "(in_coef_read[10*l +: 10])"),
        (285, "(init_pivot ? in_coef :", "(init_pivot ? in_coef_read :"),
        (294, "lane_weight <= in_coef;", "lane_weight <= in_coef_read;"),
    ]),

    # lane weights not read at a PASS beat
    "asd_bank.coef.receive.control": ("asd_bank", [
        (110, "  end", "  end\n\n  logic [WIDTH-1:0] in_coef_read;\n"
                     "  assign in_coef_read = init_beat || update_active ? in_coef : '0;"),
        (258, "in_coef[WIDTH-1 -: 10]", "in_coef_read[WIDTH-1 -: 10]"),
        (262, "{in_coef[WIDTH-11:0]", "{in_coef_read[WIDTH-11:0]"),
        (268, "(in_coef[10*l +: 10])", "(in_coef_read[10*l +: 10])"),
        (285, "(init_pivot ? in_coef :", "(init_pivot ? in_coef_read :"),
        (294, "lane_weight <= in_coef;", "lane_weight <= in_coef_read;"),
    ]),

    # A bank row reaches the output register only when it is taken, so a
    # stale row loaded during a reset is never seen with poly_valid.
    "asd_bank.coef.readout": ("asd_interp_ctrl_readout", [
        (213, "poly_next = row_data;", "poly_next = row_take ? row_data : '0;"),
    ]),
    # bank rows replaced by zeros
    "asd_bank.coef.readout.control": ("asd_interp_ctrl_readout", [
        (213, "poly_next = row_data;", "poly_next = '0;"),
    ]),
}


def fail(message):
    print("FAIL  module mutant: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--suffix", required=True, help="added to the module's name")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    module, edits = MUTANTS[arguments.name]
    source = os.path.join(arguments.rtl, module + ".sv")
    with open(source) as handle:
        lines = handle.read().split("\n")

    # rename
    header = re.compile(r"^module\s+%s\b" % re.escape(module))
    found = [index for index, line in enumerate(lines) if header.match(line)]
    if len(found) != 1:
        fail("%d module headers for %s in %s" % (len(found), module, source))
    lines[found[0]] = header.sub("module %s%s" % (module, arguments.suffix), lines[found[0]])

    # change
    for number, text, replacement in edits:
        line = lines[number - 1]
        if line.count(text) != 1:
            fail("%s:%d does not hold '%s' once" % (source, number, text.strip()))
        lines[number - 1] = line.replace(text, replacement)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print("mutant   %s: %s%s, %d lines changed" % (arguments.name, module, arguments.suffix, len(edits)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
