#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

from result import Result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--result", required=True)
    parser.add_argument("--figure", nargs="+", required=True, help="patterns of the output lines that give the figure")
    parser.add_argument("--pass", dest="pass_line", help="pattern of a line that must appear for a pass")
    parser.add_argument("--timeout", type=int, default=1800)
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    result = Result(args.key, args.result)
    if not command:
        result.fail("no command given")

    log = pathlib.Path(args.result).with_suffix(".log")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        result.fail(f"{command[0]} ran past {args.timeout} s")
    except OSError as error:
        result.fail(f"{command[0]} did not start: {error}")
    output = run.stdout + run.stderr
    log.write_text(output)
    print(output.rstrip())

    lines = [line.strip() for line in output.splitlines()
             if any(re.search(pattern, line) for pattern in args.figure)]
    if not lines:
        result.fail(f"exit {run.returncode} and no line matching {' or '.join(args.figure)}; see {log}")
    figure = "; ".join(lines)
    if run.returncode != 0:
        result.fail(f"exit {run.returncode}: {figure}")
    if args.pass_line and not any(re.search(args.pass_line, line) for line in output.splitlines()):
        result.fail(f"no line matching {args.pass_line}: {figure}")
    result.passed(figure)


if __name__ == "__main__":
    main()
