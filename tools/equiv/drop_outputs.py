#!/usr/bin/env python3
# ==============================================================================
# drop_outputs.py : turn output ports of a netlist into wires
# ==============================================================================

import re
import sys


def drop_outputs(text, top, ports):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_outputs: no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]

    end = text.find("endmodule", match.start())
    body = text[match.start():end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port}")
    return text[:match.start()] + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py IN OUT TOP PORT..")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
