"""Power of each level over the steady window of each workload, from the
sign-off command's own power check, and which window is the heavier."""
import argparse
import json
import pathlib
import re
import subprocess
import sys

RUNS = ("workload", "bist")
CONFIGURATIONS = {}


def configuration(level, run, out, partition_mw):
    source = CONFIGURATIONS.get(level, f"signoff/{level}.toml")
    text = pathlib.Path(source).read_text()
    # a speed grade's runs carry their period after the test's name
    pattern = re.compile(r'^workload = "test=[a-z_]+((?:,[a-z_]+=[0-9.]+)*)"$', re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"FAIL {source}: no single [power] workload line to replace")
    text = pattern.sub(lambda match: f'workload = "test={run}{match.group(1)}"', text)
    if partition_mw is not None:
        text = text.replace("[power]\n", f"[power]\nmacro_mw.lane_partition = {partition_mw}\n", 1)
    path = out / f"{level}_{run}.toml"
    path.write_text(text)
    return path


def measure(level, run, out, partition_mw=None, again=True):
    folder = out / f"{level}_{run}"
    log = out / f"{level}_{run}.log"
    if again:
        config = configuration(level, run, out, partition_mw)
        with open(log, "w") as stream:
            subprocess.run(["signoff", "run", str(config), "--only", "power", "--out", str(folder)],
                           stdout=stream, stderr=subprocess.STDOUT)
    report = folder / "report.json"
    if not report.exists():
        sys.exit(f"FAIL {level} {run}: the power run wrote no report (see {log})")
    data = json.loads(report.read_text())
    power = data.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        sys.exit(f"FAIL {level} {run}: the power check did not pass (see {log})")
    figures = data.get("figures", {})
    for name in ("power_mw", "workload_ns", "macro_power_mw"):
        if name not in figures:
            sys.exit(f"FAIL {level} {run}: no figure {name} in {report}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/power_window")
    parser.add_argument("--chosen", default="workload", help="the run that the sign-off configurations name")
    parser.add_argument("--reports", action="store_true", help="read the reports of an earlier run of this script")
    parser.add_argument("--configuration", action="append", default=[], metavar="LEVEL=FILE",
                        help="the sign-off configuration of a level, signoff/LEVEL.toml if not given")
    arguments = parser.parse_args()
    for pair in arguments.configuration:
        level, _, path = pair.partition("=")
        CONFIGURATIONS[level] = path
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    results = {}
    for run in RUNS:
        partition = measure("lane_partition", run, out, again=not arguments.reports)
        top = measure("meltwater", run, out, partition_mw=partition["power_mw"], again=not arguments.reports)
        results[run] = (partition, top)

    print(f"{'window':10} {'level':16} {'power mW':>9} {'macros mW':>10} {'window ns':>10}")
    for run in RUNS:
        for level, figures in zip(("lane_partition", "meltwater"), results[run]):
            print(f"{run:10} {level:16} {figures['power_mw']:9.2f} {figures['macro_power_mw']:10.2f} "
                  f"{figures['workload_ns']:10.0f}")

    heavier = max(RUNS, key=lambda run: results[run][1]["power_mw"])
    partition_heavier = max(RUNS, key=lambda run: results[run][0]["power_mw"])
    print(f"heavier at the top: {heavier}; in a partition: {partition_heavier}")
    failed = heavier != arguments.chosen or partition_heavier != arguments.chosen
    print(f"{'FAIL' if failed else 'PASS'} sign-off's power window is test={arguments.chosen}, "
          f"the heavier is test={heavier} at the top and test={partition_heavier} in a partition")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
