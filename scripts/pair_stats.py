#!/usr/bin/env python3
"""Paired figures of the same pins on two stages' dumps from hold_slacks.tcl or data_slews.tcl."""
import argparse
import statistics


def load(path):
    table = {}
    for line in open(path):
        fields = line.split()
        table[fields[0]] = (float(fields[1]), fields[2] if len(fields) > 2 else "")
    return table


def quantile(values, share):
    return values[int(share * (len(values) - 1))]


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["hold", "slew"])
parser.add_argument("reference", help="dump of the earlier stage")
parser.add_argument("later", nargs="+", help="label=dump of a later stage")
parser.add_argument("--below", type=float, default=25.0, help="hold: reference slack under this, ps")
parser.add_argument("--above", type=float, nargs="+", default=[40.0, 60.0, 80.0], help="slew: reference slew from this, ps")
args = parser.parse_args()

reference = load(args.reference)
for item in args.later:
    label, path = item.split("=", 1)
    later = load(path)
    if args.kind == "hold":
        diffs = sorted(later[pin][0] - slack for pin, (slack, _) in reference.items()
                       if slack < args.below and pin in later)
        if not diffs:
            raise SystemExit(f"pair_stats: no pin of {path} pairs with {args.reference}")
        print(f"{label:12s} hold, {len(diffs)} pins under {args.below:g} ps: later minus earlier, "
              f"median {statistics.median(diffs):+.1f}, 5% {quantile(diffs, 0.05):+.1f}, "
              f"1% {quantile(diffs, 0.01):+.1f}, least {diffs[0]:+.1f} ps")
    else:
        for floor in args.above:
            ratios = sorted(later[pin][0] / slew for pin, (slew, net) in reference.items()
                            if slew >= floor and pin in later and later[pin][1] == net)
            if not ratios:
                raise SystemExit(f"pair_stats: no pin of {path} pairs with {args.reference}")
            print(f"{label:12s} slew from {floor:g} ps, {len(ratios)} pins: later over earlier, "
                  f"median {statistics.median(ratios):.3f}, 99% {quantile(ratios, 0.99):.3f}, "
                  f"99.9% {quantile(ratios, 0.999):.3f}, most {ratios[-1]:.3f}")
