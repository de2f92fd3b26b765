#!/usr/bin/env python3
"""Copies a flat Verilog netlist with the named output ports turned into inner wires."""

import re
import sys


def main():
    names = sys.argv[1:]
    text = sys.stdin.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output {name}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
