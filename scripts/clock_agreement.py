#!/usr/bin/env python3
# Clock figures on two extractions

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^clock_tree: (\S+) (\S+): (\w+), (\d+) register clock pins, insertion ([\d.]+) to ([\d.]+) ns, "
                  r"skew ([\d.]+) ns")


def read_figures(folder):
    figures = {}
    # Skip the self-tests' logs, whose figures come from deliberately broken trees
    logs = sorted(log for log in pathlib.Path(folder).glob("*.log") if not log.name.startswith("selftest"))
    if not logs:
        sys.exit(f"clock_agreement: FAIL no clock-tree logs in {folder}")
    for log in logs:
        for line in log.read_text().splitlines():
            match = LINE.match(line)
            if match:
                mode, corner, clock, _, low, high, skew = match.groups()
                figures[(mode, corner, clock)] = (float(low), float(high), float(skew))
    if not figures:
        sys.exit(f"clock_agreement: FAIL no insertion or skew line in the logs of {folder}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="clock-tree logs on the flow's extraction")
    parser.add_argument("signoff", help="clock-tree logs on sign-off's extraction")
    parser.add_argument("--insertion-pct", type=float, default=3.0)
    parser.add_argument("--skew-ns", type=float, default=0.030)
    args = parser.parse_args()

    # Read both sets of figures
    flow = read_figures(args.flow)
    signoff = read_figures(args.signoff)
    print(f"clock_agreement: {len(flow)} figures on the flow's extraction, {len(signoff)} on sign-off's")

    # Compare the latest insertion and the skew of each clock, mode and corner
    misses = 0
    for key in sorted(set(flow) | set(signoff)):
        if key not in flow or key not in signoff:
            print(f"clock_agreement: FAIL {' '.join(key)} is on one extraction only")
            misses += 1
            continue
        _, flow_high, flow_skew = flow[key]
        _, signoff_high, signoff_skew = signoff[key]
        insertion_pct = 100.0 * abs(flow_high - signoff_high) / signoff_high
        skew_ns = abs(flow_skew - signoff_skew)
        verdict = "ok"
        if insertion_pct > args.insertion_pct or skew_ns > args.skew_ns:
            verdict = "FAIL"
            misses += 1
        print(f"clock_agreement: {key[0]} {key[1]} {key[2]}: insertion {flow_high:.3f} / {signoff_high:.3f} ns "
              f"({insertion_pct:.1f} %), skew {flow_skew:.3f} / {signoff_skew:.3f} ns ({1000 * skew_ns:.0f} ps) {verdict}")
    if misses:
        print(f"clock_agreement: FAIL {misses} figures differ by more than {args.insertion_pct} % or "
              f"{1000 * args.skew_ns:.0f} ps")
        return 1
    print("clock_agreement: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
