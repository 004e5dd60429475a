#!/usr/bin/env python3
"""Compare the hold slack of two runs of scripts/hold_by_class.tcl by class.

usage: hold_by_class.py ESTIMATE ROUTED [MARGIN_PS]

For each class and clock relation of the endpoints common to both files it
prints the count, the endpoints with a hold buffer in front in the routed
file, the median slack of each file, the routed minus estimated slack
(mean, 5th percentile, worst), and how many endpoints the routed design
leaves under 0 and under MARGIN_PS (15 by default). Exit code 2 on a missing or unparsed
file, or when fewer than 90% of the endpoints are common to both.
"""
import shlex
import statistics
import sys


def stop(message):
    print(f"FAIL hold_by_class: {message}")
    sys.exit(2)


def load(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        try:
            pin, slack, kind, relation, start, buffers = shlex.split(line.replace("\\", "\\\\"))
            rows[pin] = (float(slack), kind, relation, int(buffers))
        except ValueError:
            stop(f"{path} line {number} is not parsed: {line[:80]}")
    if not rows:
        stop(f"{path} has no endpoints")
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def main():
    if len(sys.argv) not in (3, 4):
        stop("usage: hold_by_class.py ESTIMATE ROUTED [MARGIN_PS]")
    estimate = load(sys.argv[1])
    routed = load(sys.argv[2])
    margin = float(sys.argv[3]) if len(sys.argv) == 4 else 15.0
    common = [pin for pin in estimate if pin in routed]
    if len(common) < 0.9 * max(len(estimate), len(routed)):
        stop(f"only {len(common)} endpoints are common to {len(estimate)} and {len(routed)}")
    groups = {}
    for pin in common:
        slack_e, kind, relation, _ = estimate[pin]
        slack_r, _, _, buffers = routed[pin]
        groups.setdefault((kind, relation), []).append((slack_e, slack_r, buffers))
    print(f"Hold slack at FF by class, {len(common)} common endpoints (ps); "
          f"d = routed - estimated")
    print(f"{'class':<8}{'relation':<9}{'n':>6}{'held':>6}{'est med':>9}{'rt med':>8}"
          f"{'d mean':>8}{'d p5':>7}{'d min':>7}{'rt<0':>6}{'rt<' + format(margin, 'g'):>7}")
    for (kind, relation), rows in sorted(groups.items()):
        deltas = [r - e for e, r, _ in rows]
        print(f"{kind:<8}{relation:<9}{len(rows):>6}{sum(1 for *_, b in rows if b):>6}"
              f"{statistics.median(e for e, _, _ in rows):>9.1f}"
              f"{statistics.median(r for _, r, _ in rows):>8.1f}"
              f"{statistics.mean(deltas):>8.1f}{percentile(deltas, 0.05):>7.1f}{min(deltas):>7.1f}"
              f"{sum(1 for _, r, _ in rows if r < 0):>6}{sum(1 for _, r, _ in rows if r < margin):>7}")


if __name__ == "__main__":
    main()
