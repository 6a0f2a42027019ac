#!/usr/bin/env python3
# ============================================================================
# signoff_summary.py  Closing verdict lines of make signoff
# ============================================================================

import argparse
import json
import os
import re
import sys

VERDICT = re.compile(r"^[A-Z][A-Z ]* FAIL(?: \([^)]*\))?: (.*)$")
FAULT_COUNT = re.compile(r"^\d+ (faults?|failing)$")


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def log_lines(path):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return []
    return [line for line in lines if not line.startswith(("make:", "make["))]


# A listed check is open only where each failure verdict it gave is a count
# of faults. One that stopped for a missing input, a crash or a time-out
# judged nothing, so it fails even though its key is listed.
def counted_faults(lines):
    verdicts = [VERDICT.match(line) for line in lines]
    verdicts = [match.group(1) for match in verdicts if match]
    return bool(verdicts) and all(FAULT_COUNT.match(text) for text in verdicts)


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def judge_level(level, folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        return False, f"FAIL  no verdict, {path}: {error.strerror}"
    except ValueError as error:
        return False, f"FAIL  no verdict, {path}: {error}"
    if not isinstance(report, dict) or report.get("name") != level:
        name = report.get("name") if isinstance(report, dict) else None
        return False, f"FAIL  {path} is the report of {name!r}, not of {level}"
    verdict = report.get("verdict")
    if verdict == "PASS":
        return True, f"PASS  SIGNOFF PASS in {path}"
    return False, f"FAIL  SIGNOFF {verdict} in {path}"


# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# A check without an exit status did not run, and that is a failure even
# where its miss is listed.
def judge_check(check, key, results, pending, listing):
    log = os.path.join(results, f"{check}.log")
    try:
        with open(os.path.join(results, f"{check}.status")) as handle:
            status = int(handle.read())
    except (OSError, ValueError):
        return "FAIL", f"did not run, no exit status in {results}"
    lines = log_lines(log)
    text = lines[-1] if lines else "no output"
    if status == 0 and key in pending:
        return "PASS", f"{text}; {key} in {listing} now covers nothing and can go"
    if status == 0:
        return "PASS", text
    if key in pending and counted_faults(lines):
        return "OPEN", f"{text}; listed in {listing} as {key}"
    if key in pending:
        return "FAIL", f"{text}, exit {status}; listed as {key}, but it stopped before counting faults"
    return "FAIL", f"{text}, exit {status}, see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--results", required=True, help="logs and exit status of the own checks")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=FOLDER")
    parser.add_argument("--check", action="append", default=[], metavar="TARGET:KEY")
    arguments = parser.parse_args()
    if not arguments.level or not arguments.check:
        parser.error("at least one --level and one --check are needed")
    levels = [entry.split("=", 1) for entry in arguments.level]
    checks = [entry.split(":", 1) for entry in arguments.check]
    if any(len(entry) != 2 or not all(entry) for entry in levels + checks):
        parser.error("--level takes LEVEL=FOLDER and --check takes TARGET:KEY")
    try:
        pending = pending_keys(arguments.pending)
    except OSError as error:
        print(f"own checks         FAIL  {arguments.pending}: {error.strerror}")
        return 1

    verdicts = {"PASS": [], "OPEN": [], "FAIL": []}
    spare = []
    print("")
    for check, key in checks:
        verdict, text = judge_check(check, key, arguments.results, pending, arguments.pending)
        verdicts[verdict].append(f"{check} ({key})")
        if verdict == "PASS" and key in pending:
            spare.append(key)
        print(f"{check:<18} {verdict}  {text}")

    print("")
    failed = False
    for level, folder in levels:
        passed, text = judge_level(level, folder)
        failed |= not passed
        print(f"{level:<18} {text}")

    own = "FAIL" if verdicts["FAIL"] else "OPEN" if verdicts["OPEN"] else "PASS"
    counts = [f"{len(verdicts['PASS'])} passed"]
    for verdict, word in (("OPEN", "open"), ("FAIL", "failed")):
        if verdicts[verdict]:
            counts.append(f"{len(verdicts[verdict])} {word}: {', '.join(verdicts[verdict])}")
    if spare:
        counts.append(f"{', '.join(spare)} can go from {arguments.pending}")
    print(f"{'own checks':<18} {own}  {'; '.join(counts)}")
    return 1 if failed or own == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
