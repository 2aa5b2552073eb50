#!/usr/bin/env python3
# ==============================================================================
# drop_port.py    Turn an output port of a netlist into a wire
# ==============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_port.py PORT NETLIST OUTPUT")
        return 2
    port, source, target = sys.argv[1:]
    text = open(source).read()

    # Module header: the port list up to the first ");", after leading comments
    start = re.search(r"^module\s", text, re.MULTILINE)
    header_end = text.find(");", start.start()) if start else -1
    if header_end < 0:
        print(f"drop_port: {source} has no module header")
        return 1
    header, body = text[:header_end], text[header_end:]
    names = re.compile(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|$)")
    header, count = names.subn(lambda match: match.group(1), header)
    header = re.sub(r"\(\s*,", "(", re.sub(r",\s*,", ",", header))
    header = re.sub(r",\s*$", "", header)

    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.MULTILINE)
    body, declared = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body, count=1)
    if count != 1 or declared != 1:
        print(f"drop_port: {port} found {count} times in the port list and {declared} times as an output")
        return 1
    open(target, "w").write(header + body)
    print(f"drop_port: {port} is a wire in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
