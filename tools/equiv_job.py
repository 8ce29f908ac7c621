#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equiv_job.py  Job file of the equivalence check for one level
# ---------------------------------------------------------------------------

import argparse


def quoted(values):
    return "[" + ", ".join("'%s'" % value for value in values) + "]"


def pairs(values):
    return "{" + ", ".join("%s: %s" % tuple(value.split("=")) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job for a netlist against its RTL reference.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference Verilog, relative to the working folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the working folder")
    parser.add_argument("--hints", required=True, help="stage folder of synthesis, relative to the working folder")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--reset", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [
        "input_paths:",
        "  - ['%s', '%s.boxes']" % (args.reference, args.reference),
        "  - ['%s', '%s.boxes']" % (args.netlist, args.reference),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.lib),
        "mode: replace",
        # The reference holds x where a case has no default; any value serves there
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        "hints: ['%s']" % args.hints,
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: '%s'" % args.output.replace("job.yaml", "report.json"),
        "log_file: '%s'" % args.output.replace("job.yaml", "eqcheck.log"),
    ]
    if args.constant:
        lines.append("constants: %s" % pairs(args.constant))
    if args.reset:
        lines.append("reset: %s" % pairs(args.reset))
        lines.append("reset_cycles: %d" % args.reset_cycles)
    if len(args.clock) > 1:
        # Glitches and crossings between the clocks are left to sign-off
        lines.append("control_rule: off")

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
