"""Hold slack of each endpoint by a stage's timer against the reference, and the margin it asks."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"{path}:{number}: unread line: {line.rstrip()}")
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="slacks by the stage's timer")
    parser.add_argument("--reference", required=True, help="slacks by the reference timer")
    parser.add_argument("--label", required=True)
    parser.add_argument("--window", type=float, default=0.3,
                        help="endpoints whose reference slack is under this, in ns")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--target", type=float, default=0.10)
    arguments = parser.parse_args()

    stage = read_slacks(arguments.stage)
    reference = read_slacks(arguments.reference)
    differences = []
    for key, slack in reference.items():
        if not key[0].endswith(arguments.corner) or slack >= arguments.window or key not in stage:
            continue
        differences.append((stage[key] - slack, key, stage[key], slack))
    if not differences:
        print(f"hold-difference {arguments.label}: FAIL, no endpoint in both files within the window")
        return 1
    values = [entry[0] for entry in differences]
    worst = max(differences)
    print(f"hold-difference {arguments.label}: {len(values)} endpoints at {arguments.corner} under "
          f"{arguments.window} ns, stage minus reference: max {worst[0]:+.3f}, 99% {percentile(values, 0.99):+.3f}, "
          f"95% {percentile(values, 0.95):+.3f}, median {percentile(values, 0.5):+.3f}, min {min(values):+.3f} ns")
    for difference, key, stage_slack, reference_slack in sorted(differences, reverse=True)[:10]:
        print(f"  {difference:+.3f}  {key[0]:<11} {key[1]}  stage {stage_slack:.3f}  reference {reference_slack:.3f}")
    print(f"hold-difference {arguments.label}: margin {arguments.target:.2f} + {max(worst[0], 0.0):.3f} = "
          f"{arguments.target + max(worst[0], 0.0):.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
