#!/usr/bin/env python3
"""Standard-cell power of the idle run against the workload run, from per-instance power tables."""

import csv
import sys
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13"


def cell_power(table):
    total = 0.0
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not row["cell"].startswith(MACRO_PREFIX):
                total += float(row["total_w"])
    return total


def main(idle_table, full_table, limit_percent, result):
    idle = cell_power(idle_table)
    full = cell_power(full_table)
    if full <= 0.0:
        line = "FAIL idle_power: no full-load power"
    else:
        ratio = 100.0 * idle / full
        verdict = "PASS" if ratio <= limit_percent else "FAIL"
        line = (f"{verdict} idle_power: {ratio:.2f}% of full load "
                f"(idle {idle * 1e3:.3f} mW, workload {full * 1e3:.3f} mW, limit {limit_percent:g}%)")
    print(line)
    Path(result).write_text(line + "\n")
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]))
