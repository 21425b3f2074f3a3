#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the scripts' result lines")
    parser.add_argument("--keys", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--signoff-log", help="log of the whole sign-off run, whose last line is its verdict")
    args = parser.parse_args()

    pending = pending_keys(pathlib.Path(args.pending))
    failed = 0
    reported = 0
    if args.signoff_log:
        log = pathlib.Path(args.signoff_log)
        lines = log.read_text().splitlines() if log.is_file() else []
        verdicts = [line.strip() for line in lines if re.match(r"SIGNOFF [A-Z]+ ", line)]
        verdict = verdicts[-1] if verdicts else f"no sign-off verdict in {log}"
        print(verdict)
        failed += not re.match(r"SIGNOFF (PASS|OPEN)\b", verdict)
    print("OWN SIGN-OFF SCRIPTS")
    for key in args.keys:
        path = pathlib.Path(args.results) / f"{key}.txt"
        line = path.read_text().strip() if path.is_file() else ""
        match = re.fullmatch(rf"{re.escape(key)} (PASS|FAIL|REPORT) (.*)", line)
        status, figure = match.groups() if match else ("FAIL", f"no result in {path}")
        if status == "FAIL" and key in pending:
            status = "OPEN"
        failed += status == "FAIL"
        reported += status == "REPORT"
        print(f"{status:6} {key:16} {figure}")
    for key in sorted(set(pending) - set(args.keys)):
        print(f"note: signoff/pending lists {key}, which no script here reports")
    print(f"{len(args.keys) + bool(args.signoff_log) - failed - reported} passed or open, {reported} reported, "
          f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
