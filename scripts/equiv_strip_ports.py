#!/usr/bin/env python3
import argparse
import re
import sys


# The ports become wires of the module, so that their drivers stay connected and go unread.
def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top} ({', '.join(kept)});"

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            raise ValueError(f"{port} is not declared as an output of {top}")

    return text[:header.start()] + new_header + body + text[end:]


def connection(text, master, instance, pin):
    start = re.search(r"\b" + re.escape(master) + r"\s+" + re.escape(instance) + r"\s*\(", text)
    if not start:
        raise ValueError(f"no instance {instance} of {master}")
    opening = text.find("." + pin + "(", start.end())
    end = text.find(");", start.end())
    if opening < 0 or opening > end:
        raise ValueError(f"{instance} has no pin {pin}")
    depth = 0
    for index in range(opening + len(pin) + 1, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return opening + len(pin) + 2, index
    raise ValueError(f"{instance}.{pin} is not closed")


# A pin of a box that the chains reach only in the layout takes the reference's connection
# back, since the chains are not part of the comparison.
def copy_box_pins(text, golden, box_pins):
    for box_pin in box_pins:
        master, pin = box_pin.split(".")
        instances = re.findall(r"^\s*" + re.escape(master) + r"\s+(\S+)\s*\(", golden, re.M)
        if not instances:
            raise ValueError(f"the reference has no instance of {master}")
        for instance in instances:
            begin, end = connection(golden, master, instance, pin)
            wanted = golden[begin:end]
            begin, end = connection(text, master, instance, pin)
            text = text[:begin] + wanted + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--golden")
    parser.add_argument("--box-pin", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        text = strip_ports(text, args.top, args.port)
        if args.box_pin:
            with open(args.golden) as source:
                text = copy_box_pins(text, source.read(), args.box_pin)
    except (OSError, ValueError) as error:
        print(f"error: {args.netlist}: {error}")
        return 1
    with open(args.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
