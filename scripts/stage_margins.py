#!/usr/bin/env python3
# Stage margins against sign-off
import argparse
import hashlib
import json
import math
import pathlib
import re
import sys
import tomllib


def say(text):
    print(f"stage_margins: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{where} is not a finite number: {value!r}")
    return float(value)


# Read the window and each stage's margin for one level
# A margin is one number for every level, or a table of numbers by level.
def read_settings(path, level):
    try:
        settings = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    window = number(settings.get("window_ns"), f"{path}: window_ns")
    stages = settings.get("stage")
    if not isinstance(stages, list) or not stages:
        fail(f"{path} lists no [[stage]]")
    for stage in stages:
        for key in ("name", "report", "reason"):
            if not isinstance(stage.get(key), str) or not stage[key].strip():
                fail(f"{path}: a stage has no {key}")
        margin = stage.get("margin_ns")
        if isinstance(margin, dict):
            if level not in margin:
                fail(f"{path}: {stage['name']} has no margin for {level}")
            margin = margin[level]
        stage["margin_ns"] = number(margin, f"{path}: {stage['name']} margin_ns")
    return window, stages


# Read the worst setup slack from the first line of a stage report
def stage_slack(path):
    try:
        first = path.read_text().splitlines()[:1]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not first:
        fail(f"{path} is empty")
    match = re.fullmatch(r"worst slack max (-?\d+(?:\.\d+)?)", first[0].strip())
    if not match:
        fail(f"{path}: unparsed first line '{first[0]}'")
    return float(match.group(1))


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the setup slack of sign-off, from a report of this level's own layout
def signoff_slack(path, level, database):
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("top") != level:
        fail(f"{path} reports on {report.get('top')!r}, not {level}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "setup_slack_ns" not in figures:
        fail(f"{path} has no figure setup_slack_ns")
    inputs = report.get("inputs")
    layouts = [name for name in (inputs or {}) if name.endswith(f"{level}/final.odb")]
    if len(layouts) != 1:
        fail(f"{path} names no single {level}/final.odb among its inputs")
    if not database.is_file():
        fail(f"{database} not found")
    if sha256(database) != inputs[layouts[0]]:
        fail(f"{path} was run on another {level}/final.odb than {database}")
    return number(figures["setup_slack_ns"], f"{path}: setup_slack_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["regen_part", "regen_top"])
    parser.add_argument("report", type=pathlib.Path, help="sign-off report.json of the level")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--settings", type=pathlib.Path, default=pathlib.Path(__file__).with_suffix(".toml"))
    parser.add_argument("--layout", type=pathlib.Path, help="layout that sign-off read, by default final.odb of the level")
    arguments = parser.parse_args()
    folder = arguments.build / arguments.level
    layout = arguments.layout or folder / "final.odb"

    window, stages = read_settings(arguments.settings, arguments.level)
    say(f"{len(stages)} stages from {arguments.settings}, window {window:.3f} ns")
    signoff = signoff_slack(arguments.report, arguments.level, layout)
    say(f"{arguments.level} sign-off setup slack {signoff:+.3f} ns from {arguments.report}")

    # Tabulate each stage
    print(f"{'stage':<8} {'slack_ns':>9} {'margin_ns':>9} {'less_ns':>9} {'signoff':>9} {'gap_ns':>8}  verdict")
    failures = []
    for stage in stages:
        slack = stage_slack(folder / stage["report"])
        less = slack - stage["margin_ns"]
        gap = signoff - less
        if gap < 0:
            verdict = "FAIL, reads above sign-off"
        elif gap > window:
            verdict = f"FAIL, more than {window:.1f} ns below sign-off"
        else:
            verdict = "pass"
        if verdict != "pass":
            failures.append(f"{stage['name']}: {slack:+.3f} less {stage['margin_ns']:.3f} is {less:+.3f} ns, sign-off {signoff:+.3f} ns")
        print(f"{stage['name']:<8} {slack:>+9.3f} {stage['margin_ns']:>9.3f} {less:>+9.3f} {signoff:>+9.3f} {gap:>8.3f}  {verdict}")

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    say(f"{arguments.level}: every stage less its margin within {window:.1f} ns under sign-off")


if __name__ == "__main__":
    main()
