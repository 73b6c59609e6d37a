#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : copy a netlist without some outputs of its top
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist, turning outputs of the top into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(options.top), text, flags=re.S)
    if not header:
        sys.exit(f"strip_ports: no non-ANSI header of module {options.top} in {options.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in options.port:
        if port not in ports:
            sys.exit(f"strip_ports: {port} is no port of {options.top}")
        ports.remove(port)
        body, count = re.subn(r"(^|\n)(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1\2wire\3%s;" % port, body)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {port}")

    new_header = "module %s(%s);" % (options.top, ", ".join(ports))
    with open(options.copy, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
