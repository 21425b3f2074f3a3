#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

from result import Result

ROOT = pathlib.Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--result")
    args = parser.parse_args()
    result = Result("ir_track_share", args.result)

    for path in (args.report, args.def_file, args.lef):
        if not pathlib.Path(path).is_file():
            result.fail(f"missing input {path}")

    # GRID TRACKS
    try:
        run = subprocess.run([sys.executable, ROOT / "flow/grid/track_share.py", args.def_file, "--lef", args.lef],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        result.fail(f"the track count ran past {args.timeout} s")
    if run.returncode != 0:
        result.fail(f"the track count stopped: {(run.stdout + run.stderr).strip()[-300:]}")
    shares = {}
    for line in run.stdout.splitlines()[1:]:
        match = re.fullmatch(r"(M\d+)\s+(\d+)\s+([\d.]+)%\s+([\d.]+)%", line.strip())
        if not match:
            result.fail(f"cannot read track line \"{line}\"")
        shares[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    if set(shares) != {"M6", "M7"}:
        result.fail(f"track shares for {' '.join(sorted(shares)) or 'no layer'}, expected M6 and M7")

    print("layer  width share  track share")
    for layer, (width, track) in sorted(shares.items()):
        print(f"{layer:5}  {width:10.1f}%  {track:10.1f}%")
    tracks = (f"grid tracks M6 {shares['M6'][1]:.1f}%, M7 {shares['M7'][1]:.1f}% "
              f"(by width {shares['M6'][0]:.1f}%, {shares['M7'][0]:.1f}%)")

    # STATIC IR DROP FROM SIGN-OFF
    try:
        report = json.loads(pathlib.Path(args.report).read_text())
    except json.JSONDecodeError as error:
        result.fail(f"cannot read {args.report}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        result.fail(f"{args.report} has no ir check; {tracks}")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    # A recorded figure comes as a table with its value
    figures = {name: figure.get("value") if isinstance(figure, dict) else figure for name, figure in figures.items()}
    if "ir_drop_pct" not in figures:
        items = "; ".join(item.get("text", "") for item in check.get("items", []))[:300]
        result.fail(f"sign-off's ir check ({check.get('status')}) gave no ir_drop_pct: {items}; {tracks}")

    # The drop is judged by sign-off alone, so it is quoted here as that check words it.
    drop = f"{float(figures['ir_drop_pct']):.4f}%"
    if "ir_drop_mv" in figures:
        drop += f" ({float(figures['ir_drop_mv']):.1f} mV)"
    print(f"static IR drop {drop}, ir check {check.get('status')}")
    for item in check.get("items", []):
        print(f"  {item.get('name')}: {item.get('text')}")
    result.report(f"IR drop {drop}, ir check {check.get('status')}; {tracks}")

if __name__ == "__main__":
    main()
