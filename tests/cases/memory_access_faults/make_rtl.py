#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# fault: (file, line as written, faulty line, bench run that must fail, text of its error)
FAULTS = {
    "readout_extra_read": (
        "mb_readout.sv",
        "assign bank_select[i] = (row_phase == 2'(i / 3)) & (column_phase == 2'(i % 3));",
        "assign bank_select[i] = ((i == 0) | (row_phase == 2'(i / 3))) & (column_phase == 2'(i % 3));",
        "+test=workload +case=tremor4",
        "readout access tremor4: bank 0 read at address 0",
    ),
    "bist_port_b": (
        "mb_sram_1p1024x64.sv",
        "assign bist_active = bist_q[BIST_REQ] & ~bist_q[BIST_PORT_B];",
        "assign bist_active = bist_q[BIST_REQ];",
        "+test=bist",
        "BIST accesses of memory 0 port A: 6400 reads and 6400 writes",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one fault that only the memory models can see.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS),
                        help="readout_extra_read: bank 0 is read and cleared again in row phases 1 and 2 of the "
                             "readout; bist_port_b: the single-port memories also take the BIST requests for port B")
    parser.add_argument("--rtl", required=True, help="folder of the design's RTL")
    parser.add_argument("--out", required=True, help="folder for the copy")
    args = parser.parse_args()

    name, line, faulty, run, error = FAULTS[args.fault]
    source = Path(args.rtl)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    text = (out / name).read_text()
    if text.count(line) != 1:
        sys.exit(f"{name} does not hold exactly one line '{line}'")
    (out / name).write_text(text.replace(line, faulty))

    print(f"{args.fault}: {name} changed; the bench run '{run}' must fail with '{error}'")


if __name__ == "__main__":
    main()
