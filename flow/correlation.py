"""Error of the global route's estimate against extracted parasitics.

Reads the dumps of flow/correlation.tcl for the estimate and the routed
layout at SS and FF and prints, for hold, the distribution of the routed
slack minus the estimated slack over the endpoints that the estimate put
between 0 and 12 ps (the band that hold repair works in), and the endpoints
whose routed slack is negative; for slew, the pins over 250 ps and over
320 ps on each side, and each side's ten worst pins with their slew on the
other side.

usage: correlation.py ESTIMATE_PREFIX ROUTED_PREFIX
"""
import sys


def load_hold(path):
    slack = {}
    with open(path) as stream:
        for line in stream:
            mode, endpoint, value = line.rstrip("\n").split("\t")
            slack[(mode, endpoint)] = float(value)
    return slack


def slew_pins(path):
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"correlation: {path} line {number} is not a pin and a slew: {line!r}")
            pins[fields[0]] = float(fields[1])
    if not pins:
        sys.exit(f"correlation: {path} holds no pin")
    return pins


def percentile(values, fraction):
    index = max(0, int(fraction * len(values)) - 1)
    return values[index]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, routed = sys.argv[1:]
    for corner in ("SS", "FF"):
        before = load_hold(f"{estimate}_{corner}.hold.tsv")
        after = load_hold(f"{routed}_{corner}.hold.tsv")
        band = [key for key in before if key in after and 0.0 <= before[key] <= 12.0]
        errors = sorted(after[key] - before[key] for key in band)
        failing = sorted((after[key], before.get(key, float("nan")), key) for key in after if after[key] < 0.0)
        if errors:
            print(f"hold {corner}: {len(errors)} endpoints within 0 to 12 ps at the estimate; routed minus estimated: "
                  f"worst {errors[0]:.2f}, 99.9th percentile {percentile(errors, 0.001):.2f}, "
                  f"99th {percentile(errors, 0.01):.2f}, 95th {percentile(errors, 0.05):.2f}, median {percentile(errors, 0.5):.2f} ps")
        else:
            print(f"hold {corner}: no endpoint within 0 to 12 ps at the estimate")
        print(f"hold {corner}: {len(failing)} endpoints negative on the routed layout")
        for value, estimated, (mode, endpoint) in failing[:10]:
            print(f"  {value:7.2f} ps routed, {estimated:7.2f} ps estimated  {mode} {endpoint}")
        slew_before = slew_pins(f"{estimate}_{corner}.slew.tsv")
        slew_after = slew_pins(f"{routed}_{corner}.slew.tsv")
        for limit in (250, 320):
            print(f"slew {corner}: pins over {limit} ps estimated {sum(v > limit for v in slew_before.values())}, "
                  f"routed {sum(v > limit for v in slew_after.values())}")
        for side, own, other, other_name in (("estimated", slew_before, slew_after, "routed"),
                                             ("routed", slew_after, slew_before, "estimated")):
            worst = sorted(own, key=lambda pin: -own[pin])[:10]
            print(f"slew {corner}: the ten worst {side} pins of {len(own)}, with the {other_name} slew")
            for pin in worst:
                there = f"{other[pin]:7.1f}" if pin in other else "    absent"
                print(f"  {own[pin]:7.1f} ps {side}, {there} ps {other_name}  {pin}")

main()
