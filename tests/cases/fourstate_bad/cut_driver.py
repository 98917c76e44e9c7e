#!/usr/bin/env python3
"""Copy a flat netlist with the driver of one output port cut off and the port tied to X.

Usage: cut_driver.py NETLIST PORT OUTPUT
"""
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    netlist, port, output = sys.argv[1:]
    text = open(netlist).read()

    # the one cell output that drives the port net
    loose = port + "_cut"
    driver = re.compile(r"\.(%s)\(%s\)" % ("|".join(OUTPUT_PINS), re.escape(port)))
    drivers = driver.findall(text)
    if len(drivers) != 1:
        sys.exit("cut_driver: %d cell outputs drive %s in %s, expected exactly one" % (len(drivers), port, netlist))
    text = driver.sub(lambda match: ".%s(%s)" % (match.group(1), loose), text)

    # The cell keeps a net of its own, and the port is left to an unknown.
    declaration = re.compile(r"^( output %s;)$" % re.escape(port), re.MULTILINE)
    if len(declaration.findall(text)) != 1:
        sys.exit("cut_driver: no single output declaration of %s in %s" % (port, netlist))
    text = declaration.sub(r"\1\n wire %s;" % loose, text)
    end = text.rindex("endmodule")
    text = text[:end] + " assign %s = 1'bx;\n" % port + text[end:]

    with open(output, "w") as stream:
        stream.write(text)
    print("cut_driver: %s driven by X in %s" % (port, output))


if __name__ == "__main__":
    main()
