"""Samples the resident memory of a process tree and of the sign-off runs in it.

Every few seconds it sums the resident set of the whole tree, and of each run's own tree, where a run
is a process whose arguments are the sign-off command's 'signoff run <config>' (a shell whose script
holds those words is not one), and reads the machine's memory in use (MemTotal less MemAvailable). It
ends when the watched process ends, and writes each run's peak, the peak of all runs together and of
the whole tree, with the time of each, to the report. The sums count a page that processes share once
for each process, so they are upper bounds.

    python3 scripts/peak_memory.py --pid PID --out build/signoff/memory.txt [--every 5]
"""

import argparse
import os
import time
from pathlib import Path


def processes():
    table = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            stat = (entry / "stat").read_text()
            command = (entry / "cmdline").read_bytes().decode(errors="replace").split("\0")
            rss_pages = int((entry / "statm").read_text().split()[1])
        except (OSError, ValueError, IndexError):
            continue  # the process ended while it was read
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
        table[int(entry.name)] = (parent, command, rss_pages * os.sysconf("SC_PAGE_SIZE"))
    return table


def run_name(arguments):
    """The configuration's name where the arguments are the sign-off command's own, 'signoff run <config>'.
    A shell whose script merely holds those words has them in one argument, and is not a run."""
    for index, argument in enumerate(arguments[:-2]):
        if Path(argument).name == "signoff" and arguments[index + 1] == "run":
            return Path(arguments[index + 2]).stem
    return None


def descendants(table, root):
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def in_use():
    fields = dict(line.split(":", 1) for line in Path("/proc/meminfo").read_text().splitlines())
    return (int(fields["MemTotal"].split()[0]) - int(fields["MemAvailable"].split()[0])) * 1024


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pid", type=int, required=True, help="the process whose tree holds the runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=5.0, help="seconds between samples")
    args = parser.parse_args()
    start = time.time()
    peaks, total_peak, tree_peak, machine_peak, samples = {}, (0, 0.0), (0, 0.0), (0, 0.0), 0
    trace = open(args.out + ".trace", "w")
    while Path(f"/proc/{args.pid}").exists():
        table = processes()
        minute = (time.time() - start) / 60
        runs, tree = {}, descendants(table, args.pid)
        whole = sum(table[pid][2] for pid in tree if pid in table)
        if whole > tree_peak[0]:
            tree_peak = (whole, minute)
        for pid in tree:
            if pid in table and (name := run_name(table[pid][1])) and name not in runs:
                runs[name] = sum(table[child][2] for child in descendants(table, pid) if child in table)
        for name, size in runs.items():
            if size > peaks.get(name, (0, 0.0))[0]:
                peaks[name] = (size, minute)
        total = sum(runs.values())
        if total > total_peak[0]:
            total_peak = (total, minute)
        machine = in_use()
        if machine > machine_peak[0]:
            machine_peak = (machine, minute)
        samples += 1
        trace.write(f"{minute:.2f} " + " ".join(f"{name}={size / 2**30:.2f}" for name, size in sorted(runs.items()))
                    + f" tree={whole / 2**30:.2f} machine={machine / 2**30:.2f}\n")
        trace.flush()
        time.sleep(args.every)
    trace.close()
    if not samples:
        raise SystemExit(f"process {args.pid} was not running, so nothing was sampled")
    total_memory = int(Path("/proc/meminfo").read_text().split()[1]) * 1024
    lines = [f"samples: {samples}, every {args.every:g} s, over {(time.time() - start) / 60:.1f} min",
             f"machine memory: {total_memory / 2**30:.1f} GiB"]
    lines += [f"peak of {name}: {size / 2**30:.1f} GiB at minute {minute:.0f}" for name, (size, minute) in sorted(peaks.items())]
    lines.append(f"peak of the runs together: {total_peak[0] / 2**30:.1f} GiB at minute {total_peak[1]:.0f}")
    lines.append(f"peak of the whole process tree: {tree_peak[0] / 2**30:.1f} GiB at minute {tree_peak[1]:.0f}")
    lines.append(f"peak in use on the machine: {machine_peak[0] / 2**30:.1f} GiB at minute {machine_peak[1]:.0f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
