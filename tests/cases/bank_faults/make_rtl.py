#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The port register block's memory enables of the four slots: R2 (tap_valid), R1 and W1 (first_valid) and W2
# (second_valid), each with the condition that leaves its slot out.
SLOT_ENABLE = r"mem_enable <= (tap_valid|first_valid|second_valid) & ~[^;]*;"
# The next pair's first write selects the carried sum instead of the read data: the read select in the port
# registers, and the pending select's next value, which also opens the pending sum's clock gate.
CARRY_SELECT = r"(select_read <= )~carry;"
CARRY_PENDING = r"(end else if \(reading_second\) begin\s*\n\s*pending_load = )carry;"
CARRY_READ = r"mem_enable <= first_valid & ~carry;"

# Each fault is a few substitutions, each of which must match the stated number of times, so that a change of
# the bank that moves the faulted lines stops the case instead of testing a good copy.
# fault: (what it does, [(pattern, replacement, matches)], a line of the bench's log that must show it)
FAULTS = {
    "carry_lost": (
        "the sum carried over from the pair ahead is lost: the next pair's first write selects neither the "
        "read data nor the pending sum, so the word gets that tap only",
        [(CARRY_PENDING, r"\g<1>1'b0;", 1)],
        "readout of word [0-9]+ in cycle [0-9]+: acc_data",
    ),
    "no_skip": (
        "no slot is ever left out: every valid tap reads and writes its word, as in release 1.2, with the sums "
        "still forwarded, so that only the access counts tell",
        [(SLOT_ENABLE, r"mem_enable <= \1;", 4)],
        "frame [0-9]+ .*: [0-9]+ reads, [0-9]+ writes, [0-9]+ slots left out at the macro, expected",
    ),
    "w1_written": (
        "the first write of a pair is made where the second pixel shares its word (control mutant 94 of the sign-off "
        "draw): the sum is still right, one write too many",
        [(r"mem_enable <= first_valid & ~second_shared;", "mem_enable <= first_valid;", 1)],
        "frame [0-9]+ .*: [0-9]+ reads, [0-9]+ writes, [0-9]+ slots left out at the macro, expected",
    ),
    "r2_read": (
        "the second read of a pair is made where the second pixel shares the first one's word (control mutant 104 "
        "of the sign-off draw): the read data goes unused, one read too many",
        [(r"mem_enable <= tap_valid & ~\(tap_shared & first_valid\);", "mem_enable <= tap_valid;", 1)],
        "frame [0-9]+ .*: [0-9]+ reads, [0-9]+ writes, [0-9]+ slots left out at the macro, expected",
    ),
    "stale_read": (
        "the next pair reads the word whose sum was left unwritten and adds its tap to what it read there",
        [(CARRY_READ, "mem_enable <= first_valid;", 1), (CARRY_SELECT, r"\g<1>1'b1;", 1),
         (CARRY_PENDING, r"\g<1>1'b0;", 1)],
        "macro read word [0-9]+ before the sum left unwritten in it",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the accumulator bank with one fault, for the bank bench to fail on.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS),
                        help="; ".join(f"{name}: {text}" for name, (text, _, _) in sorted(FAULTS.items())))
    parser.add_argument("--rtl", help="the bank's source, rtl/mb_bank.sv")
    parser.add_argument("--out", help="the faulty copy to write")
    parser.add_argument("--pattern", action="store_true",
                        help="print only the pattern of the bench's log line that must show the fault")
    args = parser.parse_args()

    text, changes, pattern = FAULTS[args.fault]
    if args.pattern:
        print(pattern)
        return
    if not args.rtl or not args.out:
        parser.error("--rtl and --out are needed")
    source = Path(args.rtl).read_text()
    for expression, replacement, matches in changes:
        source, count = re.subn(expression, replacement, source)
        if count != matches:
            sys.exit(f"{args.fault}: '{expression}' matches {count} times in {args.rtl}, not {matches}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(source)
    print(f"{args.fault}: {text}; the bank bench must fail with a line matching '{pattern}'")


if __name__ == "__main__":
    main()
