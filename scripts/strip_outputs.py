#!/usr/bin/env python3
"""Remove output ports from a gate netlist"""

import argparse
import re
import sys


def strip(source, top, port):
    """Drop the port from the top module's header and keep its net as a wire."""
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\);", source, re.S)
    if not header:
        sys.exit(f"strip_outputs.py: no module {top}")
    names = [name.strip() for name in header.group(2).split(",")]
    if port not in names:
        sys.exit(f"strip_outputs.py: {port} is not a port of {top}")
    end = source.find("endmodule", header.end())

    # Turn the output declaration into a wire
    declaration = re.compile(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
    body, count = declaration.subn(lambda found: f"wire{found.group(2) or ''} {port};", source[header.end():end], count=1)
    if not count:
        sys.exit(f"strip_outputs.py: no output declaration of {port}")

    # Rebuild the header without the port
    kept = ", ".join(name for name in names if name != port)
    return source[:header.start(2)] + kept + source[header.end(2):header.end()] + body + source[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, kept as a wire")
    options = parser.parse_args()

    with open(options.netlist) as text:
        source = text.read()
    for port in options.port:
        source = strip(source, options.top, port)
    with open(options.output, "w") as out:
        out.write(source)
    print(f"strip_outputs.py: removed {', '.join(options.port)} from {options.top}")


if __name__ == "__main__":
    main()
