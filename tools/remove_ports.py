#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires.

The equivalence checker refuses a candidate with ports that the reference
lacks, and the scan outputs exist in the RTL only as constants.
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py TOP IN.v OUT.v PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("remove_ports.py: module %s not found in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("remove_ports.py: %s not in the ports of %s" % (", ".join(missing), top))
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    end = text.find("endmodule", body_start)
    body = text[body_start:end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit("remove_ports.py: no single output declaration of %s" % port)

    text = text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
