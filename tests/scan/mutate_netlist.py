#!/usr/bin/env python3
# ============================================================================
# mutate_netlist.py : one deliberate fault in a copy of a netlist
# ============================================================================
"""Writes a copy of a netlist with one fault for the bad-input tests:
swap-scan exchanges the scan inputs of two scan flops, invert-scan puts an
inverter in front of one scan input, cut-reset ties off the reset of the
register that drives an output port."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_\w+|rfbe_\w+) (\\\S+ |\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\)")
OUTPUT_PINS = ("Q", "X", "Y", "pad")


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, dict(PIN.findall(match.group(3)))


def replace_pin(text, match, pin, net):
    body = re.sub(r"\.%s\((\\\S+ |[^()\s]+)\)" % pin, lambda _: f".{pin}({net})", match.group(0), count=1)
    return text[:match.start()] + body + text[match.end():]


# ---------------------------------------------------------------- faults
def swap_scan(text, skip):
    flops = [(match, pins) for match, pins in instances(text)
             if match.group(1).startswith("sg13g2_sdf") and not pins["SCD"].startswith("\\scan_in")]
    first, second = flops[skip], flops[skip + 1]
    if first[1]["SCD"] == second[1]["SCD"]:
        raise SystemExit("mutate_netlist: the two flops share a scan input")
    # Later instance first, so the earlier match offsets stay valid
    text = replace_pin(text, second[0], "SCD", first[1]["SCD"])
    text = replace_pin(text, first[0], "SCD", second[1]["SCD"])
    print(f"mutate_netlist: scan inputs of {first[0].group(2).strip()} and {second[0].group(2).strip()} swapped")
    return text


def invert_scan(text, skip):
    flops = [(match, pins) for match, pins in instances(text) if match.group(1).startswith("sg13g2_sdf")]
    match, pins = flops[skip]
    text = replace_pin(text, match, "SCD", "mutate_inverted")
    text = text.replace("\nendmodule", f"\n sg13g2_inv_1 mutate_inverter (.A({pins['SCD']}), .Y(mutate_inverted));\nendmodule", 1)
    print(f"mutate_netlist: scan input of {match.group(2).strip()} inverted")
    return text


def cut_reset(text, port):
    drivers = {}
    for match, pins in instances(text):
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin].strip()] = (match, pins)
    net = port
    # Back through the pad, buffers and inverters to the register
    for _ in range(16):
        if net not in drivers:
            raise SystemExit(f"mutate_netlist: no cell drives {net}")
        match, pins = drivers[net]
        if "RESET_B" in pins:
            text = replace_pin(text, match, "RESET_B", "1'b1")
            print(f"mutate_netlist: reset of {match.group(2).strip()} cut, it drives {port}")
            return text
        if match.group(1).startswith("sg13g2_IOPadOut"):
            net = pins["c2p"].strip()
            continue
        if not re.match(r"sg13g2_(buf|inv)_", match.group(1)):
            raise SystemExit(f"mutate_netlist: {port} is driven through {match.group(1)}, not a register")
        net = pins["A"].strip()
    raise SystemExit(f"mutate_netlist: no register found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap-scan", "invert-scan", "cut-reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip", type=int, default=100, help="scan flops passed over before the fault")
    parser.add_argument("--port", default="bist_running", help="output port for cut-reset")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.fault == "swap-scan":
        changed = swap_scan(text, args.skip)
    elif args.fault == "invert-scan":
        changed = invert_scan(text, args.skip)
    else:
        changed = cut_reset(text, args.port)
    if changed == text:
        raise SystemExit("mutate_netlist: nothing changed")
    with open(args.output, "w") as handle:
        handle.write(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
