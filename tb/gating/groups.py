#!/usr/bin/env python3
"""Register groups of the lane of release 1.0: registers, load condition and value, as names inside demod_lane."""

KIND = "[20:17]"

# name, registers, load condition, value; a condition marked "every cycle" has no hold in release 1.0 and the
# condition given is the one under which its value is used
GROUPS = [
    ("ingest carrier", 16, "u_ingest.start", "u_ingest.carrier", "hold"),
    ("ingest accumulator", 16, "u_ingest.start | u_ingest.transfer", "u_ingest.accumulator", "hold"),
    ("ingest chirp_current", 32, "u_ingest.chirp_current_load | (u_ingest.transfer & (u_ingest.count[1:0] == 2'd3))",
     "u_ingest.chirp_current", "hold"),
    ("ingest chirp_next", 32, "u_ingest.chirp_next_load", "u_ingest.chirp_next", "hold"),
    ("ingest raw", 58, "u_ingest.transfer", "{u_ingest.raw, u_ingest.raw_slot, u_ingest.raw_index}", "hold"),
    ("ingest scaled", 42, "u_ingest.raw_valid", "{u_ingest.scaled, u_ingest.scaled_slot, u_ingest.scaled_index}",
     "every cycle"),
] + [
    (f"fit gathered[{i}]", 32,
     f"((r3_tag[0]{KIND} == 4'd4) & (r3_tag[0][2:0] == 3'd{i})) | ((r3_tag[1]{KIND} == 4'd4) & (r3_tag[1][2:0] == 3'd{i}))",
     f"u_fit.gathered[{i}]", "hold") for i in range(5)
] + [
    (f"fit kernel[{w}]", 32 if w < 10 else 16, f"u_fit.kernel_load & (u_fit.kernel_word == 4'd{w})",
     f"{{u_fit.kernel_even[{w}], u_fit.kernel_odd[{w}]}}" if w < 10 else f"u_fit.kernel_even[{w}]", "hold")
    for w in range(11)
] + [
    (f"fit sum[{s}]", 143, f"u_fit.g_side[{s}].r2_kind == 4'd5",
     f"{{u_fit.sum_real[{s}], u_fit.carry_real[{s}], u_fit.sum_imag[{s}], u_fit.carry_imag[{s}], u_fit.sum_group[{s}]}}",
     "hold") for s in range(2)
] + [
    (f"fit resolved[{s}]", 41, f"u_fit.sum_final[{s}]",
     f"{{u_fit.resolved_real[{s}], u_fit.resolved_imag[{s}], u_fit.resolved_carry_real[{s}], "
     f"u_fit.resolved_carry_imag[{s}], u_fit.resolved_group[{s}]}}", "hold") for s in range(2)
] + [
    (f"fit correlation[{k}]", 32, f"u_fit.resolved_final[{k // 2}] & (u_fit.resolved_group[{k // 2}][0] == 1'b{k % 2})",
     f"u_fit.correlation[{k}]", "hold") for k in range(4)
] + [
    (f"fit scaled[{s}]", 32, f"r3_tag[{s}]{KIND} == 4'd6", f"u_fit.scaled[{s}]", "hold") for s in range(2)
] + [
    ("fit pair", 71, "u_fit.match0", "{u_fit.pair_match, u_fit.pair_candidate, u_fit.pair_amplitude}", "every cycle"),
    ("fit best", 71, "u_fit.pair_valid & (u_fit.pair_first | (u_fit.pair_match > u_fit.best_match))",
     "{u_fit.best_match, u_fit.best_candidate, u_fit.best_amplitude}", "hold"),
    ("scan pairs", 84, "u_scan.scan", "{u_scan.low_pair, u_scan.high_pair}", "every cycle"),
    ("scan winner", 42, "u_scan.valid1", "u_scan.winner", "every cycle"),
    ("scan best", 42, "u_scan.valid2 & (u_scan.first2 | (u_scan.winner > u_scan.best))", "u_scan.best", "hold"),
    ("report applied", 32, "u_report.start", "{u_report.applied_offset, u_report.applied_phase}", "hold"),
    ("report next", 32, "u_report.fit_done & (u_report.pass == 3'd0)", "{u_report.next_offset, u_report.next_phase}",
     "hold"),
    ("report head", 45, "u_report.report_start | u_report.taken", "u_report.head", "hold"),
    ("report entry", 360, "u_report.fit_done | u_report.advance",
     "{" + ", ".join(f"u_report.entry[{i}]" for i in range(8)) + "}", "hold"),
    ("report threshold", 32, "1'b1", "u_report.threshold_held", "every cycle"),
    ("sequencer subtraction", 15, "(u_sequencer.in_pass & (u_sequencer.step == 12'd309)) | u_sequencer.sub_run",
     "{u_sequencer.sub_index, u_sequencer.sub_bin}", "hold"),
    ("sequencer shape", 15, "u_sequencer.shape", "{u_sequencer.shape_bin, u_sequencer.shape_index}", "every cycle"),
    ("lane table read", 32, "table_port_read", "table_read_data", "hold"),
] + [
    (f"lane bank write[{w}]", 40,
     f"g_write[{w}].transform | g_write[{w}].ingest0 | g_write[{w}].ingest1 | g_write[{w}].subtract",
     f"{{write_address[{w}], write_data[{w}]}}", "every cycle") for w in range(4)
] + [
    (f"bank capture[{b}]", 32, f"u_sequencer.read_enable[{b}]", f"u_bank{b}.capture", "every cycle")
    for b in range(4)
] + [
    (f"butterfly{u} operands", 162, f"{p}.tag0 != 21'd0", f"{{{p}.operand0, {p}.addend0, {p}.post0}}", "every cycle")
    for u, p in ((0, "u_butterfly0"), (1, "g_second.u_butterfly1"))
] + [
    (f"butterfly{u} products", 168, f"{p}.tag1 != 21'd0",
     f"{{{p}.real_sum1, {p}.real_carry1, {p}.imag_sum1, {p}.imag_carry1, {p}.addend1, {p}.post1}}", "every cycle")
    for u, p in ((0, "u_butterfly0"), (1, "g_second.u_butterfly1"))
] + [
    (f"butterfly{u} final add", 66, f"{p}.tag2 != 21'd0", f"{{{p}.real2, {p}.imag2}}", "every cycle")
    for u, p in ((0, "u_butterfly0"), (1, "g_second.u_butterfly1"))
] + [
    (f"butterfly{u} rounding", 64, f"{p}.tag3 != 21'd0", f"{{{p}.first3, {p}.second3}}", "every cycle")
    for u, p in ((0, "u_butterfly0"), (1, "g_second.u_butterfly1"))
] + [
    (f"operands{u} step loop", 96, "1'b1", f"{{{p}.step1, {p}.step2, {p}.step3}}", "every cycle")
    for u, p in ((0, "u_operands0"), (1, "g_second.u_operands1"))
]


def bind_text():
    """The bind statement that counts every group in every lane (generated by tb/gating/groups.py)."""
    widths = ", ".join(f"16'd{group[1]}" for group in reversed(GROUPS))
    loads = ",\n      ".join(f"({group[2]})" for group in reversed(GROUPS))
    values = ",\n      ".join(group[3] for group in reversed(GROUPS))
    return (f"// Generated by tb/gating/groups.py from its group list.\n"
            f"bind demod_lane gating_activity #(\n"
            f"  .GROUPS ({len(GROUPS)}),\n"
            f"  .BITS   ({sum(group[1] for group in GROUPS)}),\n"
            f"  .WIDTHS ({{{widths}}})\n"
            f") u_gating_activity (\n"
            f"  .clk   (clk),\n"
            f"  .rst_n (rst_n),\n"
            f"  .load  ({{\n      {loads}}}),\n"
            f"  .value ({{\n      {values}}})\n"
            f");\n")


if __name__ == "__main__":
    import sys
    with open(sys.argv[1], "w") as handle:
        handle.write(bind_text())
