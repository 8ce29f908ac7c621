#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc_port_delay.py  Hand-off SDC with one port delay longer
# ---------------------------------------------------------------------------

import argparse
import re
import sys


# [text as written, command on one line]
def commands(text):
    found = []
    written = ""
    for line in text.splitlines():
        written += line + "\n"
        if not line.endswith("\\"):
            found.append([written, re.sub(r"\s+", " ", written.replace("\\\n", " ")).strip()])
            written = ""
    return found


def main():
    parser = argparse.ArgumentParser(description="Copy a hand-off SDC with the max delay of one port made longer")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--port", required=True)
    parser.add_argument("--longer", type=float, required=True, help="ps added to the port's max delay")
    args = parser.parse_args()

    with open(args.sdc) as handle:
        found = commands(handle.read())

    # The port leaves its group and gets a command of its own, with the same
    # clock and reference register
    pattern = re.compile(r"^(set_(?:input|output)_delay) (\S+) (.* -max .*)\[get_ports \{([^}]*)\}\]$")
    changed = 0
    for entry in found:
        match = pattern.match(entry[1])
        if not match or args.port not in match.group(4).split():
            continue
        command, delay, options, ports = match.groups()
        others = [port for port in ports.split() if port != args.port]
        entry[0] = f"{command} {float(delay) + args.longer:.3f} {options}[get_ports {{{args.port}}}]\n"
        if others:
            entry[0] += f"{command} {delay} {options}[get_ports {{{' '.join(others)}}}]\n"
        changed += 1
    if changed != 1:
        print(f"{args.sdc} has {changed} max delays whose port list names {args.port}, expected one", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("".join(written for written, command in found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
