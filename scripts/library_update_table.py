#!/usr/bin/env python3
"""Table of worst slack per level, mode and corner with sign-off's Liberty and with the update."""
import argparse
import json
import pathlib
import re
import sys

LEVELS = ["lane_partition", "meltwater", "flat"]
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
RESULT = re.compile(r"^(?:RESULT|PASS|FAIL) (\S+): setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns")


def read_result(path):
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        match = RESULT.match(line)
        if match:
            return float(match.group(2)), float(match.group(3))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--signoff-revision", required=True)
    parser.add_argument("--update-revision", required=True)
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of sign-off")
    args = parser.parse_args()
    if not args.signoff_revision or not args.update_revision:
        sys.exit("FAIL a Liberty revision could not be read")

    signoff = {}
    for entry in args.report:
        level, path = entry.split("=", 1)
        try:
            signoff[level] = json.loads(pathlib.Path(path).read_text())["figures"]
        except (OSError, KeyError, ValueError) as error:
            print(f"note: no sign-off figures for {level}: {error}")

    missing = 0
    print(f"worst slack (ns), own timing with revision {args.signoff_revision} (sign-off's) and "
          f"{args.update_revision} (update), beside sign-off's figures")
    print(f"{'level':15} {'mode':6} {'corner':6} {'check':6} {'sign-off':>9} "
          f"{args.signoff_revision:>9} {args.update_revision:>9} {'change':>8}")
    for level in LEVELS:
        for mode in MODES:
            for corner, corner_name in CORNERS.items():
                results = {}
                for revision in ["signoff", "update"]:
                    if level == "flat":
                        path = args.runs / f"flat_{revision}" / f"{mode}_{corner}.log"
                    else:
                        path = args.runs / f"{level}_{revision}_{mode}_{corner}.log"
                    results[revision] = read_result(path)
                    if results[revision] is None:
                        print(f"FAIL no result in {path}")
                        missing += 1
                if None in results.values():
                    continue
                for index, check in enumerate(["setup", "hold"]):
                    figure = signoff.get(level, {}).get(f"{check}_slack_{mode}_{corner_name}_ns")
                    figure_text = f"{figure['value'] if isinstance(figure, dict) else figure:9.3f}" \
                        if figure is not None else f"{'-':>9}"
                    before = results["signoff"][index]
                    after = results["update"][index]
                    print(f"{level:15} {mode:6} {corner:6} {check:6} {figure_text} "
                          f"{before:9.3f} {after:9.3f} {after - before:+8.3f}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
