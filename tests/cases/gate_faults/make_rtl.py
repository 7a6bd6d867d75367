#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


# Enable of one gate instance
def gate_enable(instance, enable, faulty_enable):
    pattern = r"(mb_clock_gate " + instance + r" \(\s*\.clk\s*\(\w+\),\s*\.enable\s*\()" + re.escape(enable) + r"\)"
    return pattern, r"\g<1>" + faulty_enable + ")"


BIST_BUSY = (r"(assign bist_busy = )bist_mode \| "
             r"(\(\|bist_q\) \| check_read \| check_data \| compare_read \| compare_data;)")

BIST_TERMS = ["bist_mode", "(|bist_q)", "check_read", "check_data", "compare_read", "compare_data"]


# BIST activity without one of its terms
def bist_busy_without(term):
    pattern = r"assign bist_busy = " + r" \| ".join(re.escape(name) for name in BIST_TERMS) + ";"
    return pattern, "assign bist_busy = " + " | ".join(name for name in BIST_TERMS if name != term) + ";"


# Each fault is a few substitutions in one file of the RTL, each of which must match the stated number of times,
# so that a change of the RTL that moves the faulted lines stops the case instead of testing a good copy.
# fault: (what it does, file, [(pattern, replacement, matches)], the failing assertion as the simulator names it)
FAULTS = {
    "first_at_second": (
        "the first pixel's gate of every bank opens at the second pixel of a pair",
        "mb_bank.sv",
        [(*gate_enable("u_cg_first", "enable & pixel_valid & ~pixel_slot", "enable & pixel_valid & pixel_slot"), 1)],
        r"g_bank\[[0-8]\]\.u_bank\.first_group_loaded",
    ),
    "second_without_valid": (
        "the second pixel's gate of every bank opens on the pixel slot alone, also in cycles without a pixel",
        "mb_bank.sv",
        [(*gate_enable("u_cg_second", "enable & pixel_valid & pixel_slot", "enable & pixel_slot"), 1)],
        r"g_bank\[[0-8]\]\.u_bank\.second_group_loaded",
    ),
    "pending_forward_only": (
        "the pending sum's gate of every bank opens only on the forward in the first write, so a sum carried "
        "over to the next pair is never loaded",
        "mb_bank.sv",
        [(*gate_enable("u_cg_pending", "enable & pending_load", "enable & writing_first & forward"), 1)],
        r"g_bank\[[0-8]\]\.u_bank\.pending_loaded",
    ),
    "read_at_request": (
        "the read register's gate of every single-port wrapper opens at the read request on the port instead of "
        "at read_issued, one edge early",
        "mb_sram_1p1024x64.sv",
        [(*gate_enable("u_cg_read", "enable & read_issued", "enable & men & ren & ~wen"), 1)],
        r"\.u_(mem|fbmem)\.read_register_holds",
    ),
    "bist_without_mode": (
        "the BIST activity of every single-port wrapper leaves out bist_mode, so the BIST gate never opens",
        "mb_sram_1p1024x64.sv",
        [(BIST_BUSY, r"\1\2", 1)],
        r"\.u_(mem|fbmem)\.bist_gate_rest",
    ),
    "bist_without_q": (
        "the BIST activity of every single-port wrapper leaves out the request register, so a request registered "
        "just before bist_mode falls stays in it",
        "mb_sram_1p1024x64.sv",
        [(*bist_busy_without("(|bist_q)"), 1)],
        r"memory_tb\.u_mem\.bist_gate_rest",
    ),
    "bist_without_check_read": (
        "the BIST activity of every single-port wrapper leaves out check_read, so a read flag on its way to the "
        "compare stays set when bist_mode falls",
        "mb_sram_1p1024x64.sv",
        [(*bist_busy_without("check_read"), 1)],
        r"memory_tb\.u_mem\.bist_gate_rest",
    ),
    "bist_without_check_data": (
        "the BIST activity of every single-port wrapper leaves out check_data, so a background bit on its way to "
        "the compare stays set when bist_mode falls",
        "mb_sram_1p1024x64.sv",
        [(*bist_busy_without("check_data"), 1)],
        r"memory_tb\.u_mem\.bist_gate_rest",
    ),
    "bist_without_compare_read": (
        "the BIST activity of every single-port wrapper leaves out compare_read, so a compare due after bist_mode "
        "falls is never made and its flag stays set",
        "mb_sram_1p1024x64.sv",
        [(*bist_busy_without("compare_read"), 1)],
        r"memory_tb\.u_mem\.bist_gate_rest",
    ),
    "bist_without_compare_data": (
        "the BIST activity of every single-port wrapper leaves out compare_data, so the background bit of the "
        "last stage stays set when bist_mode falls",
        "mb_sram_1p1024x64.sv",
        [(*bist_busy_without("compare_data"), 1)],
        r"memory_tb\.u_mem\.bist_gate_rest",
    ),
    "weight_on_valid2": (
        "the lanes' weight gate opens on valid2 instead of valid1, together with the tap gate",
        "mb_scatter.sv",
        [(*gate_enable("u_cg_lane_weight", "enable & valid1", "enable & valid2"), 1)],
        r"g_lane_check\[[0-8]\]\.lane_loaded",
    ),
    "tap_late": (
        "the crossbar's tap gate opens on the banks' registered pixel valid, one edge late",
        "mb_xbar.sv",
        [(*gate_enable("u_cg_tap", "enable & pixel_valid", "enable & spine_a_pixel_valid"), 1)],
        r"g_tap_check\[[0-8]\]\.tap_loaded",
    ),
    "spine_flag_kept": (
        "the gate of the crossbar's copy for banks 5 to 8 opens only at a pixel, so the copy's valid flag stays "
        "set after it",
        "mb_xbar.sv",
        [(*gate_enable("u_cg_spine_b", "enable & (pixel_valid | spine_b_pixel_valid)", "enable & pixel_valid"), 1)],
        r"u_xbar\.spine_copies_loaded",
    ),
}


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of the RTL folder with one wrong clock gate enable, for the RTL's gate "
                    "assertions to fail on under the block's bench.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS),
                        help="; ".join(f"{name}: {text}" for name, (text, _, _, _) in sorted(FAULTS.items())))
    parser.add_argument("--rtl", help="the RTL folder to copy")
    parser.add_argument("--out", help="the folder to write the copy to, replaced if it exists")
    parser.add_argument("--pattern", action="store_true",
                        help="print only the pattern of the simulator's log line that must show the fault")
    args = parser.parse_args()

    text, faulty_file, changes, pattern = FAULTS[args.fault]
    if args.pattern:
        print(pattern)
        return
    if not args.rtl or not args.out:
        parser.error("--rtl and --out are needed")

    source = (Path(args.rtl) / faulty_file).read_text()
    for expression, replacement, matches in changes:
        source, count = re.subn(expression, replacement, source)
        if count != matches:
            sys.exit(f"{args.fault}: '{expression}' matches {count} times in {faulty_file}, not {matches}")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.rtl, out)
    (out / faulty_file).write_text(source)
    print(f"{args.fault}: {text}; the bench must fail with a line matching '{pattern}'")


if __name__ == "__main__":
    main()
