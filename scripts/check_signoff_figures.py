#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import sys

from check_floorplan import Check

# Hold at FF in both modes must keep the flow's margin (HOLD_SLACK_MARGIN in flow/config.mk). The
# sign-off holds it at 0 only, and its release bar lets hold_slack_ns move by about 19 ps.
HOLD_MARGIN_PS = 15.0
HOLD_FIGURES = {"func": "hold_slack_func_FF_ns", "shift": "hold_slack_shift_FF_ns"}

# Coverage and mutants at the levels of run 013 (27 of 30 mutants and 19 of 20 control mutants),
# above the sign-off's bars of 90% and 85% / 70%. Both sides are compared at two decimals, as run
# 013 gave them.
BENCH_LEVELS = (
    ("lines_percent", "line coverage", 97.08),
    ("branches_percent", "branch coverage", 96.06),
    ("mutants_percent", "mutants caught", 90.0),
    ("control_mutants_percent", "control mutants caught", 95.0),
)


def read_report(check, path):
    try:
        with open(path) as report:
            content = json.load(report)
        if isinstance(content, dict):
            return content
        check.expect(False, f"sign-off report {path} read (not a JSON object)")
    except FileNotFoundError:
        check.expect(False, f"sign-off report {path} read (no such file)")
    except (OSError, ValueError) as error:
        check.expect(False, f"sign-off report {path} read ({error})")
    return None


def figure(report, name):
    """The figure as a number, or the reason why there is none."""
    value = report.get("figures", {}).get(name)
    if value is None:
        return None, f"no {name} in the report"
    if isinstance(value, bool) or not isinstance(value, (int, float)) or math.isnan(value):
        return None, f"{name} is {value!r}, not a number"
    return float(value), None


def same_content(report, def_file):
    """The DEF's sha256 against the one that the report lists for it."""
    wanted = os.path.realpath(def_file)
    listed = [digest for path, digest in report.get("inputs", {}).items() if os.path.realpath(path) == wanted]
    if not listed:
        return False, "not among the report's inputs"
    if not os.path.exists(def_file):
        return False, "no such file"
    digest = hashlib.sha256()
    with open(def_file, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != listed[0]:
        return False, "sha256 differs"
    return True, "sha256 " + listed[0][:12]


def hold(check, report, def_file):
    verdict = report.get("verdict")
    check.figure("release bars", "applied" if report.get("release") else "not applied")
    check.expect(verdict == "PASS", "sign-off verdict SIGNOFF PASS" + ("" if verdict == "PASS" else f" ({'SIGNOFF ' + verdict if verdict else 'no verdict'})"))
    if def_file:
        made, reason = same_content(report, def_file)
        check.expect(made, f"report made from {def_file} as it is ({reason})")
    for mode, name in HOLD_FIGURES.items():
        value, reason = figure(report, name)
        if value is None:
            check.expect(False, f"{mode} hold at FF at least {HOLD_MARGIN_PS:.0f} ps ({reason})")
            continue
        slack = 1000 * value
        check.expect(round(slack, 3) >= HOLD_MARGIN_PS, f"{mode} hold at FF at least {HOLD_MARGIN_PS:.0f} ps ({slack:+.2f} ps)")


def bench(check, report, def_file):
    check.figure("verdict", f"SIGNOFF {report.get('verdict')}, not run: {len(report.get('not_run', []))} checks")
    for name, text, level in BENCH_LEVELS:
        value, reason = figure(report, name)
        if value is None:
            check.expect(False, f"{text} at least {level:.2f}% ({reason})")
            continue
        check.expect(round(value, 2) >= level, f"{text} at least {level:.2f}% ({value:.2f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", choices=("hold", "bench"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", help="the layout that the report must have been made from")
    arguments = parser.parse_args()
    check = Check()
    print(f"Sign-off figures of {arguments.report}")
    report = read_report(check, arguments.report)
    if report is not None:
        {"hold": hold, "bench": bench}[arguments.levels](check, report, arguments.def_file)
    print(f"{check.misses} misses")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
