#!/usr/bin/env python3
import argparse
import json
import pathlib

from result import Result


def lines(path):
    """A run's printed lines, without the simulator's own closing report."""
    return [line.rstrip() for line in path.read_text(errors="replace").splitlines()
            if line.strip() and not line.startswith("- ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="bench folder of the sign-off run of revision 1")
    parser.add_argument("candidate", help="bench folder of the same bench on a later revision")
    parser.add_argument("--report", required=True, help="report.json of the candidate's sign-off run")
    parser.add_argument("--key", required=True, help="the revision's own result key")
    parser.add_argument("--result")
    args = parser.parse_args()
    result = Result(args.key, args.result)

    reference, candidate = pathlib.Path(args.reference), pathlib.Path(args.candidate)
    if not pathlib.Path(args.report).is_file():
        result.fail(f"missing input {args.report}")
    report = json.loads(pathlib.Path(args.report).read_text())
    bench = report.get("checks", {}).get("bench")
    if not bench:
        result.fail(f"no bench check in {args.report}")
    status = bench.get("status")

    runs = sorted(reference.glob("run.*.log"))
    if not runs:
        result.fail(f"no run logs in {reference}")
    differ = []
    for run in runs:
        other = candidate / run.name
        if not other.is_file():
            result.fail(f"{run.name} is missing in {candidate}")
        old, new = lines(run), lines(other)
        if old == new:
            print(f"same      {run.name}")
            continue
        first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        print(f"differs   {run.name} at line {first + 1}")
        print(f"    revision 1: {old[first] if first < len(old) else '(ends)'}")
        print(f"    candidate:  {new[first] if first < len(new) else '(ends)'}")
        differ.append(run.name[len("run."):-len(".log")])

    text = f"bench {status}; {len(runs) - len(differ)} of {len(runs)} runs print the same as on revision 1"
    if differ:
        result.fail(f"{text}; differ: {', '.join(differ)}")
    if status != "pass":
        result.fail(text)
    result.passed(text)


if __name__ == "__main__":
    main()
