#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def flops(text):
    found = []
    for match in FLOP.finditer(text):
        pins = {name: (net.strip(), match.start(2) + pin.start(2), match.start(2) + pin.end(2))
                for pin in PIN.finditer(match.group(2)) for name, net in [pin.groups()]}
        found.append((match.group(1), pins))
    return found


# An escaped name ends at a space, which the replacement must keep
def replace(text, pin, net):
    _, start, end = pin
    if net.startswith("\\"):
        net += " "
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one fault in one scan chain.")
    parser.add_argument("--fault", required=True, choices=["cut", "skip", "clock"],
                        help="cut: one flop's scan input tied low; skip: one flop left out of its chain; "
                             "clock: one flop of the ring clock's chain moved to the core clock")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    scan_flops = flops(text)
    if not scan_flops:
        sys.exit(f"no scan flop in {args.netlist}")
    middle = len(scan_flops) // 2

    if args.fault == "cut":
        name, pins = scan_flops[middle]
        text = replace(text, pins["SCD"], "1'b0")
        print(f"cut: scan input of {name} tied low")

    elif args.fault == "skip":
        readers = {}
        for name, pins in scan_flops:
            readers.setdefault(pins["SCD"][0], []).append((name, pins))
        for name, pins in scan_flops[middle:]:
            next_flops = readers.get(pins["Q"][0], [])
            if len(next_flops) == 1:
                next_name, next_pins = next_flops[0]
                text = replace(text, next_pins["SCD"], pins["SCD"][0])
                print(f"skip: {next_name} now shifts from the scan input of {name}")
                break
        else:
            sys.exit("no flop drives the scan input of exactly one other flop")

    else:
        ring_flops = [(name, pins) for name, pins in scan_flops if pins["CLK"][0] == "ring_clk"]
        if not ring_flops:
            sys.exit("no flop on ring_clk")
        name, pins = ring_flops[len(ring_flops) // 2]
        text = replace(text, pins["CLK"], "clk")
        print(f"clock: {name} moved from ring_clk to clk")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
