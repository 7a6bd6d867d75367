#!/usr/bin/env python3
import argparse
import os
import shlex
import signal
import subprocess
import sys
from pathlib import Path

MODES = {"func": "+bist_mode=0", "bist": "+bist_mode=1"}


# The simulator runs in a session of its own, so that a timeout ends every process it started.
def run_simulator(command, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def run_mode(mode, args, work):
    file_list = work / f"{mode}.f"
    sources = [*args.design, *args.models, args.bench]
    file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    settings = []
    if args.settings:
        settings = [line.strip() for line in Path(args.settings).read_text().splitlines() if line.strip()]
    command = shlex.split(args.simulator) + ["-f", str(file_list), MODES[mode], *settings]
    log_path = work / f"{mode}.log"
    try:
        exit_code = run_simulator(command, log_path, args.timeout)
    except subprocess.TimeoutExpired:
        return [f"{mode}: simulation ran past {args.timeout} s (log {log_path})"]
    except OSError as error:
        return [f"{mode}: simulator did not start: {error}"]

    lines = log_path.read_text().splitlines()
    summary = [line for line in lines if line.startswith("reset-x:")]
    problems = [f"{mode}: {line[len('FAILED '):]}" for line in lines if line.startswith("FAILED ")]
    if "RESET-X PASS" in lines and exit_code == 0 and summary and not problems:
        print(f"ok {args.label} {mode}: {summary[-1][len('reset-x: '):]}")
        return []
    if not problems:
        problems = [f"{mode}: simulator exited with {exit_code} (log {log_path}): "
                    + " | ".join(lines[-3:])]
    return problems


def main():
    parser = argparse.ArgumentParser(description="Four-state run after both resets: no control output unknown.")
    parser.add_argument("--design", nargs="+", required=True, help="RTL files in order, or a netlist")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--label", default="design")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--settings", help="file of bench settings (plusargs), one a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""))
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    missing = [path for path in [*args.design, *args.models, args.bench] if not Path(path).is_file()]
    if args.settings and not Path(args.settings).is_file():
        missing.append(args.settings)
    if missing:
        print(f"FAILED missing input {' '.join(missing)}")
        print("reset-x: FAILED")
        sys.exit(1)
    if not args.simulator:
        print("FAILED no simulator command (--simulator or SIMULATOR)")
        print("reset-x: FAILED")
        sys.exit(1)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    problems = []
    for mode in args.modes:
        problems += run_mode(mode, args, work)
    for problem in problems:
        print(f"FAILED {args.label} {problem}")
    if problems:
        print(f"reset-x: FAILED, {args.label}")
        sys.exit(1)
    print(f"reset-x: PASS, {args.label}, modes {' '.join(args.modes)}")


if __name__ == "__main__":
    main()
