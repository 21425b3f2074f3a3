#!/usr/bin/env python3
import argparse
import csv
import pathlib
import tomllib

from result import Result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--power-config", required=True, help="the [power] table given to sign-off")
    parser.add_argument("--floor", nargs="+", required=True, metavar="MACRO=MW",
                        help="least power the IR check must count for each instance of a macro")
    parser.add_argument("--result")
    args = parser.parse_args()
    result = Result("macro_power", args.result)

    floors = {}
    for entry in args.floor:
        macro, _, value = entry.partition("=")
        try:
            floors[macro] = float(value)
        except ValueError:
            result.fail(f"--floor takes MACRO=MW, not {entry}")
    for path in (args.instances, args.power_config):
        if not pathlib.Path(path).is_file():
            result.fail(f"missing input {path}")
    try:
        added = tomllib.loads(pathlib.Path(args.power_config).read_text()).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        result.fail(f"cannot read {args.power_config}: {error}")

    # LIBERTY POWER OF EACH MACRO INSTANCE
    instances = {macro: [] for macro in floors}
    with open(args.instances, newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            result.fail(f"{args.instances} has no instance, cell and total_w columns")
        for row in rows:
            if row["cell"] in floors:
                try:
                    instances[row["cell"]].append((row["instance"], float(row["total_w"]) * 1e3))
                except (TypeError, ValueError):
                    result.fail(f"cannot read the power of {row['instance']} in {args.instances}")

    # COUNTED POWER AGAINST THE FLOOR
    print("macro instance                                  Liberty   added  counted  floor (mW)")
    short = []
    figures = []
    for macro, floor in floors.items():
        if not instances[macro]:
            result.fail(f"no instance of {macro} in {args.instances}")
        extra = float(added.get(macro, 0.0))
        for name, power in sorted(instances[macro]):
            counted = power + extra
            print(f"{name:46} {power:8.3f} {extra:7.3f} {counted:8.3f} {floor:6.2f}")
            if counted < floor:
                short.append(f"{name} {counted:.3f} mW")
        least = min(power for _, power in instances[macro])
        figures.append(f"{macro} {least:.3f} to {max(power for _, power in instances[macro]):.3f} mW "
                       f"+ {extra:g} = at least {least + extra:.3f} (floor {floor:g})")
    if short:
        result.fail("counted below the floor: " + ", ".join(short) + "; " + "; ".join(figures))
    result.passed("; ".join(figures))


if __name__ == "__main__":
    main()
