#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# strip_ports.py  Netlist copy with named output ports made wires
# ---------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("strip_ports: no module header in %s" % source)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit("strip_ports: %s is no port of %s" % (port, source))
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit("strip_ports: %s is not declared as an output" % port)
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    with open(copy, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
