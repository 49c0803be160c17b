"""Endpoint slacks of the flow's routed timing beside the sign-off's, one table per check."""

import argparse
import pathlib
import sys

CHECKS = [
    ("setup", "func", "SS", "max"),
    ("hold", "func", "FF", "min"),
    ("hold", "shift", "FF", "min"),
]


class Missing(Exception):
    pass


def read_signoff(path, side):
    if not path.is_file():
        raise Missing(f"no sign-off report {path}")
    slacks = {}
    ended = False
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            if len(fields) < 7:
                raise Missing(f"{path}:{number}: unparsed slack line")
            pin = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[pin] = min(slack, slacks.get(pin, slack))
        elif fields[0] == "worst" and fields[1] == side:
            worst = float(fields[2]) * 1000.0
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Missing(f"{path} ends early")
    if worst is None or not slacks:
        raise Missing(f"{path} holds no {side} slack")
    return slacks


def read_flow(path, side):
    if not path.is_file():
        raise Missing(f"no flow table {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Missing(f"{path}:{number}: unparsed line")
        if fields[0] == side:
            slacks[fields[2]] = float(fields[3])
    if not slacks:
        raise Missing(f"{path} holds no {side} slack")
    return slacks


def compare(level, check, mode, corner, side, flow_dir, signoff, count, out):
    reference = read_signoff(signoff / "timing" / mode / corner / "sta.tsv", side)
    flow = read_flow(flow_dir / f"{level}_{mode}_{corner}.tsv", side)
    ends = sorted(reference, key=lambda pin: (reference[pin], pin))[:count]
    absent = [pin for pin in ends if pin not in flow]
    if absent:
        raise Missing(f"{level} {check} {mode} {corner}: {len(absent)} of the sign-off's worst {count} endpoints "
                      f"have no flow slack, the first {absent[0]}")
    differences = [flow[pin] - reference[pin] for pin in ends]
    width = max(len(pin) for pin in ends)
    lines = [f"{'rank':>4}  {'sign-off':>9}  {'flow':>9}  {'flow - sign-off':>15}  endpoint"]
    for rank, pin in enumerate(ends, 1):
        lines.append(f"{rank:>4}  {reference[pin]:9.2f}  {flow[pin]:9.2f}  {flow[pin] - reference[pin]:15.2f}  {pin}")
    flow_worst = min(flow.values())
    summary = (f"{level:<9} {check:<5} {mode:<5} {corner}  sign-off worst {reference[ends[0]]:7.2f}  "
               f"flow worst {flow_worst:7.2f}  flow at that endpoint {flow[ends[0]]:7.2f}  "
               f"over {count}: {min(differences):+6.2f} to {max(differences):+6.2f}, "
               f"mean {sum(differences) / len(differences):+6.2f} ps")
    (out / f"{level}_{check}_{mode}_{corner}.txt").write_text(summary + "\n\n" + "\n".join(lines) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=2, metavar=("LEVEL", "SIGNOFF_RUN"), required=True)
    parser.add_argument("--flow", type=pathlib.Path, required=True, help="folder of the flow's endpoint tables")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--count", type=int, default=50)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    summaries = []
    try:
        for level, signoff in arguments.level:
            for check in CHECKS:
                summaries.append(compare(level, *check, arguments.flow, pathlib.Path(signoff), arguments.count,
                                         arguments.out))
    except (Missing, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    (arguments.out / "summary.txt").write_text("\n".join(summaries) + "\n")
    print("\n".join(summaries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
