#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


UNCONNECTED = re.compile(r"^[ \t]*\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


def equiv_copy(text, top, names):
    module = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"equiv_copy: no module {top}")
    end = text.find("endmodule", module.end())
    if end < 0:
        sys.exit(f"equiv_copy: module {top} has no end")

    ports = [port.strip() for port in module.group(1).split(",")]
    missing = sorted(set(names) - set(ports))
    if missing:
        sys.exit(f"equiv_copy: {top} has no port {' '.join(missing)}")
    header = text[module.start():module.start(1)] + ", ".join(p for p in ports if p not in names) + ");"

    body = text[module.end():end]
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        if not declaration.search(body):
            sys.exit(f"equiv_copy: {name} is not declared an output of {top}")
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(rf"\1wire\2{name};", body)

    # Taps and fill have no pins in the netlist and no function in Liberty.
    body = UNCONNECTED.sub("", body)

    return text[:module.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist for the equivalence check: outputs named by --port become inner wires, "
        "and cells without connections go.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to turn into a wire")
    args = parser.parse_args()
    args.output.write_text(equiv_copy(args.netlist.read_text(), args.top, args.port))


if __name__ == "__main__":
    main()
