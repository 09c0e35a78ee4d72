#!/usr/bin/env python3
# Virus to workload power ratio

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def say(text):
    print(f"power-ratio: {text}", flush=True)


def stop(text):
    say(f"FAILED: {text}")
    sys.exit(1)


def run_signoff(config, variable, value, folder, threads):
    command = ["signoff", "run", config, "--only", "power", "-D", f"{variable}={value}",
               "-j", str(threads), "--out", str(folder)]
    say(f"{value}: {' '.join(command)}")
    result = subprocess.run(command)
    if result.returncode == 2:
        stop(f"sign-off could not read {config}; its [vars] must hold {variable}, "
             f"and its [power] workload must name the run by it")


def read_power(folder, value):
    """The power figure of one run, the run that gave it, and the files that it read."""
    path = folder / "report.json"
    if not path.is_file():
        stop(f"{value}: no {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if check is None:
        stop(f"{value}: {path} holds no power check")
    missed = [f"{item['name']}: {item['text']}" for item in check.get("items", []) if item.get("status") != "pass"]
    figure = check.get("figures", {}).get("power_mw")
    if missed or figure is None:
        stop(f"{value}: the power check gave no figure ({'; '.join(missed) or check.get('status')})")
    run = "unknown"
    for item in check["items"]:
        match = re.search(r"on the run (\S+),", item.get("text", ""))
        if item["name"] == "total" and match:
            run = match[1]
    return figure["value"], run, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser(description="Compare the power of the virus and the sustained workload on one netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--variable", default="power_run", help="the [vars] entry that chooses the bench run")
    parser.add_argument("--workload", default="workload", help="its value for the sustained workload")
    parser.add_argument("--virus", default="virus", help="its value for the power virus")
    parser.add_argument("--min-ratio", type=float, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="judge the reports of earlier runs")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    runs = {}
    for value in (arguments.workload, arguments.virus):
        folder = out / value
        if not arguments.reuse:
            if not Path(arguments.config).is_file():
                stop(f"no sign-off configuration {arguments.config}")
            run_signoff(arguments.config, arguments.variable, value, folder, arguments.threads)
        runs[value] = read_power(folder, value)
        say(f"{arguments.level} {value}: {runs[value][0]:.4g} mW on the bench run {runs[value][1]}")

    # check that both runs read the same netlist, layout and parasitics
    workload, virus = runs[arguments.workload], runs[arguments.virus]
    if workload[1] == virus[1]:
        stop(f"both figures come from the bench run {virus[1]}, so {arguments.variable} does not choose the workload")
    differ = sorted(name for name in workload[2].keys() | virus[2].keys() if workload[2].get(name) != virus[2].get(name))
    if differ:
        stop(f"the two runs read different files: {', '.join(differ[:5])}")
    if workload[0] <= 0:
        stop(f"the workload draws {workload[0]} mW")

    # judge the ratio
    ratio = virus[0] / workload[0]
    verdict = "passed" if ratio >= arguments.min_ratio else "FAILED"
    say(f"{arguments.level}: virus {virus[0]:.4g} mW over workload {workload[0]:.4g} mW is {ratio:.3f} "
        f"(at least {arguments.min_ratio:g}): {verdict}")
    return 0 if ratio >= arguments.min_ratio else 1


if __name__ == "__main__":
    sys.exit(main())
