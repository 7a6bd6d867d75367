import os
import shlex
import signal
import subprocess
import sys
from pathlib import Path


def give_up(title, problem):
    print('FAILED %s' % problem)
    print('%s: FAILED' % title)
    sys.exit(1)


def run(command, log_path, cwd, timeout):
    """The simulator in a session of its own, so that a timeout ends every process it started."""
    with open(log_path, 'w') as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def read_figures(log_path):
    figures = {}
    for line in Path(log_path).read_text(errors='replace').splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == 'FIGURE':
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                pass
    return figures


def run_bench(fail, args, sources, log_option, log_name):
    """The work folder, the bench log, the probe log and the simulator's exit status of a run whose probe writes
    log_name through the plusarg log_option. fail reports a problem and exits."""
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail('missing input %s' % ' '.join(missing))
    if not args.simulator:
        fail('no simulator command (--simulator or SIMULATOR)')

    # FILE LIST AND COMMAND
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / 'files.f'
    file_list.write_text(''.join('%s\n' % Path(source).resolve() for source in sources))
    probe_log = work / log_name
    if probe_log.exists():
        probe_log.unlink()
    command = [*shlex.split(args.simulator), '-f', str(file_list), *shlex.split(args.run),
               '+%s=%s' % (log_option, probe_log)]
    (work / 'command.txt').write_text('cd %s && %s\n' % (shlex.quote(str(Path(args.cwd).resolve())),
                                                         ' '.join(shlex.quote(word) for word in command)))

    # RUN
    log_path = work / 'sim.log'
    try:
        status = run(command, log_path, args.cwd, args.timeout)
    except subprocess.TimeoutExpired:
        fail('simulation ran past %d s (log %s)' % (args.timeout, log_path))
    except OSError as error:
        fail('simulator did not start: %s' % error)
    return work, log_path, probe_log, status


def read_window(fail, bench_run, log_path, status, probe_log):
    """Start and end of the window in ns, from a bench log that must pass, beside a probe log that must exist."""
    text = log_path.read_text(errors='replace')
    if status != 0 or 'BENCH PASS' not in text.splitlines():
        tail = ' | '.join(text.splitlines()[-3:])
        fail('the bench run %s did not pass (exit %d, log %s): %s' % (bench_run, status, log_path, tail))
    figures = read_figures(log_path)
    if 'window_start_ns' not in figures or 'window_end_ns' not in figures:
        fail('the run prints no FIGURE window_start_ns and window_end_ns (log %s)' % log_path)
    start, end = figures['window_start_ns'], figures['window_end_ns']
    if not end > start:
        fail('the window %.1f to %.1f ns is empty' % (start, end))
    if not probe_log.is_file():
        fail('the monitor wrote no %s' % probe_log)
    return start, end
