#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Lines of the projection's window count and of the ingest's first-pixel mark
ROW_FROM_MARK = r"assign win_row = win_first \? 6'd0 : next_row;"
COUNT_CLOCK = r"always_ff @\(posedge clk\) begin(\s*)if \(win_valid\) begin(\s*)(?=next_col <= win_col)"
COUNT_RESET = (r"always_ff @(posedge clk or negedge rst_n) begin\1if (!rst_n) begin"
               r"\2next_row <= 6'd0;\2next_col <= 6'd0;\1end else if (win_valid) begin\2")
NEXT_COLUMN = r"next_col <= win_col \+ 6'd1;"
NEXT_ROW = r"next_row <= \(win_col == 6'd63\) \? win_row \+ 6'd1 : win_row;"
FIRST_MARK = r"(win_first <= skid_pop & frame_pixel & \(row == 7'\(WIN_ROW0\)\) & \(column == 8'\(WIN_COL0)\)\);"
PROJECT_END = r"(win_end <= win_valid & \(win_row == 6'd63\) & \(win_col == )6'd63\);"
INGEST_END = r"(win_end <= win_valid & \(win_row == 6'\(WIN_SIZE - 1\)\) & \(win_col == 6'\(WIN_SIZE - )1\)\);"

# Each fault is a few substitutions in one unit, each of which must match the stated number of times, so that a
# change of the unit that moves the faulted lines stops the case instead of testing a good copy.
# fault: (what it does, unit, [(pattern, replacement, matches)], a line of the bench's log that must show it)
FAULTS = {
    "row_ignores_mark": (
        "the row count ignores the first-pixel mark and starts from the core reset instead, so that a window "
        "starts at row 0 after a full window but at the row where a cut one stopped",
        "mb_project",
        [(ROW_FROM_MARK, "assign win_row = next_row;", 1), (COUNT_CLOCK, COUNT_RESET, 1)],
        r"project position \([1-9][0-9]*, 0\), expected \(0, 0\)",
    ),
    "column_wraps_early": (
        "the column count wraps after column 62 and the row advances there",
        "mb_project",
        [(NEXT_COLUMN, "next_col <= (win_col == 6'd62) ? 6'd0 : win_col + 6'd1;", 1),
         (NEXT_ROW, "next_row <= (win_col == 6'd62) ? win_row + 6'd1 : win_row;", 1)],
        r"project position \(1, 0\), expected \(0, 63\)",
    ),
    "row_stays": (
        "the row count never advances at the end of a window row",
        "mb_project",
        [(NEXT_ROW, "next_row <= win_row;", 1)],
        r"project position \(0, 0\), expected \(1, 0\)",
    ),
    "mark_one_late": (
        "the ingest marks window pixel (0, 1) as the first instead of (0, 0)",
        "mb_ingest",
        [(FIRST_MARK, r"\g<1> + 1));", 1)],
        r"win_first 0 on window pixel \(0, 0\)",
    ),
    "project_end_early": (
        "the projection's own window end follows pixel (63, 62) instead of (63, 63)",
        "mb_project",
        [(PROJECT_END, r"\g<1>6'd62);", 1)],
        r"project window_end 1, expected 0",
    ),
    "ingest_end_early": (
        "the ingest's win_end follows pixel (63, 62) instead of (63, 63)",
        "mb_ingest",
        [(INGEST_END, r"\g<1>2));", 1)],
        r"ingest win_end 1, expected 0",
    ),
}


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of the ingest or the projection with one fault of the window position, for the "
                    "window bench to fail on.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS),
                        help="; ".join(f"{name}: {text}" for name, (text, _, _, _) in sorted(FAULTS.items())))
    parser.add_argument("--rtl", help="the folder of the RTL, whose mb_ingest.sv and mb_project.sv are read")
    parser.add_argument("--out", help="the folder to write both units to, one of them faulty")
    parser.add_argument("--pattern", action="store_true",
                        help="print only the pattern of the bench's log line that must show the fault")
    args = parser.parse_args()

    text, faulty_unit, changes, pattern = FAULTS[args.fault]
    if args.pattern:
        print(pattern)
        return
    if not args.rtl or not args.out:
        parser.error("--rtl and --out are needed")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for unit in ("mb_ingest", "mb_project"):
        source = (Path(args.rtl) / f"{unit}.sv").read_text()
        if unit == faulty_unit:
            for expression, replacement, matches in changes:
                source, count = re.subn(expression, replacement, source)
                if count != matches:
                    sys.exit(f"{args.fault}: '{expression}' matches {count} times in {unit}.sv, not {matches}")
        (out / f"{unit}.sv").write_text(source)
    print(f"{args.fault}: {text}; the window bench must fail with a line matching '{pattern}'")


if __name__ == "__main__":
    main()
