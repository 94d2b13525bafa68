#!/usr/bin/env python3
"""Setup slack of the flow's extraction against sign-off's, endpoint by endpoint."""
import argparse
import statistics
import sys


def read_flow(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"correlation: {path}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                slacks.setdefault(fields[5], float(fields[4]) * 1000.0)
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("flow", help="endpoint and slack in ps, from the finishing stage")
parser.add_argument("signoff", help="sign-off's timing facts of the slow corner (sta.tsv)")
arguments = parser.parse_args()

flow = read_flow(arguments.flow)
signoff = read_signoff(arguments.signoff)
if not flow or not signoff:
    sys.exit("correlation: an input holds no setup slack")
missing = [name for name in flow if name not in signoff]
if missing:
    sys.exit(f"correlation: {len(missing)} endpoints have no sign-off slack, the first {missing[0]}")

# Print the gap by band of the flow's slack
print(f"{'flow slack, ps':<16}{'endpoints':>10}{'least gap':>11}{'mean gap':>10}{'largest gap':>13}")
for low, high in [(-50, 10), (10, 30), (30, 60), (60, 100)]:
    gaps = [signoff[name] - slack for name, slack in flow.items() if low <= slack < high]
    if gaps:
        print(f"{low:>4} to {high:<8}{len(gaps):>10}{min(gaps):>11.1f}{statistics.mean(gaps):>10.1f}{max(gaps):>13.1f}")

# Print the worst endpoints
print()
print(f"{'endpoint':<52}{'flow':>8}{'sign-off':>10}")
for name, slack in sorted(flow.items(), key=lambda item: item[1])[:8]:
    print(f"{name:<52}{slack:>8.1f}{signoff[name]:>10.1f}")
