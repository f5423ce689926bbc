#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, ports, keep_drivers=False):
    """Takes output ports out of a flat netlist: the header, the declaration and the assigns that drive them.
    With keep_drivers, a port that cells drive stays as a wire of the same width."""
    names = "|".join(re.escape(port) for port in ports)
    header = re.compile(r"^(\s*)(%s)\s*,\s*$" % names)
    last_in_header = re.compile(r",\s*(%s)\s*\);" % names)
    declaration = re.compile(r"^\s*output\s+(\[\d+:\d+\]\s+)?(%s)\s*;\s*$" % names)
    assignment = re.compile(r"^\s*assign\s+(%s)(\[\d+\])?\s*=.*;\s*$" % names)
    kept = []
    removed = 0
    for line in text.splitlines(keepends=True):
        if keep_drivers and declaration.match(line):
            kept.append(re.sub(r"\boutput\b", "wire", line, count=1))
            removed += 1
            continue
        if header.match(line) or declaration.match(line) or assignment.match(line):
            removed += 1
            continue
        kept.append(line)
    result, count = last_in_header.subn(");", "".join(kept), count=1)
    return result, removed + count


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a flat netlist without some output ports.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    parser.add_argument("--keep-drivers", action="store_true", help="leave the port's cells driving a wire")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    result, removed = remove_ports(text, arguments.port, arguments.keep_drivers)
    remaining = [port for port in arguments.port
                 if re.search(r"[\s(,]%s[\s\[,;)]" % re.escape(port), result.split(";", 1)[0])]
    if removed == 0 or remaining:
        print("ports not removed: %s" % " ".join(remaining or arguments.port), file=sys.stderr)
        return 1
    for port in [] if arguments.keep_drivers else arguments.port:
        if re.search(r"\.\w+\(%s(\[\d+\])?\)" % re.escape(port), result) or re.search(r"\bassign\s+%s\b" % re.escape(port), result):
            print("%s is still connected in the copy" % port, file=sys.stderr)
            return 1
    with open(arguments.copy, "w") as copy:
        copy.write(result)
    print("removed %s: %d lines" % (" ".join(arguments.port), removed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
