#!/usr/bin/env python3
"""Summary of the hand-off load test; exits with 1 on any failure."""

import argparse
import csv
import hashlib
import os
import sys

LEVELS = ("dm_tile", "dm_top")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
KEYS = ("instances", "unannotated_loaded_drivers", "sdc_warnings", "setup_ps", "hold_ps",
        "check_setup_lines", "endpoints", "unconstrained", "lef_supplies", "view_pins")

# Slack may differ by rounding alone between the project's constraints and the
# written ones (delays with four decimals, slacks with three)
TOLERANCE_PS = 0.01


def tcl_words(line):
    """Split a line that Tcl's list command wrote, with braced words."""
    words = []
    line = line.strip()
    while line:
        if line.startswith("{"):
            depth = 0
            for index, character in enumerate(line):
                depth += {"{": 1, "}": -1}.get(character, 0)
                if depth == 0:
                    break
            words.append(line[1:index])
            line = line[index + 1:].lstrip()
        else:
            word, _, line = line.partition(" ")
            words.append(word)
            line = line.lstrip()
    return words


def read_results(path):
    results = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            results[key] = value
    return results


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = tcl_words(line)
            if len(words) != 3:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            slacks[words[0]] = (words[1], words[2])
    return slacks


def differences(reference, written):
    """Endpoints whose setup or hold slack moved, and the largest move (ps)."""
    moved = set(reference) ^ set(written)
    largest = 0.0
    for pin in set(reference) & set(written):
        for before, after in zip(reference[pin], written[pin]):
            if (before == "inf") != (after == "inf"):
                moved.add(pin)
            elif before != "inf":
                change = abs(float(before) - float(after))
                largest = max(largest, change)
                if change > TOLERANCE_PS:
                    moved.add(pin)
    return sorted(moved), largest


def manifest_problems(handoff_dir):
    """Files of the manifest that are missing or differ from their checksum."""
    problems = []
    path = os.path.join(handoff_dir, "manifest.csv")
    if not os.path.isfile(path):
        return [f"no manifest ({path})"]
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not any(row["source"] != "kit" for row in rows):
        problems.append("the manifest lists no hand-off file")
    for row in rows:
        name = row["file"]
        if name.startswith("$FLOW_HOME/"):
            file = os.environ["FLOW_HOME"] + name[len("$FLOW_HOME"):]
        else:
            file = os.path.join(handoff_dir, name)
        if not os.path.isfile(file):
            problems.append(f"{name} is missing")
            continue
        digest = hashlib.sha256()
        with open(file, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if os.path.getsize(file) != int(row["bytes"]) or digest.hexdigest() != row["sha256"]:
            problems.append(f"{name} differs from its manifest entry")
    return problems


def judge(run_dir, level, mode, corner):
    """Row of the summary, and the reasons for a failure."""
    name = f"{level}.{mode}.{corner.lower()}"
    row = dict(level=level, mode=mode, corner=corner)
    problems = []
    result_path = os.path.join(run_dir, f"check.{name}.result")
    if not os.path.isfile(result_path):
        return row, [f"no result ({result_path})"]
    results = read_results(result_path)
    if "error" in results:
        problems.append(f"error: {results['error']}")
    else:
        problems += [f"no {key}" for key in KEYS if key not in results]
    row.update(results)

    for key, what in (("unconstrained", "unconstrained endpoints"),
                      ("check_setup_lines", "lines from check_setup"),
                      ("sdc_warnings", "SDC warnings"),
                      ("unannotated_loaded_drivers", "drivers without parasitics")):
        if results.get(key, "0") != "0":
            problems.append(f"{results[key]} {what}")

    # The written constraints against the project's, endpoint by endpoint
    reference_path = os.path.join(run_dir, f"{name}.endpoints")
    written_path = os.path.join(run_dir, f"check.{name}.endpoints")
    try:
        moved, largest = differences(read_slacks(reference_path), read_slacks(written_path))
    except (OSError, ValueError) as error:
        problems.append(f"slack comparison failed: {error}")
    else:
        row["moved"] = str(len(moved))
        row["largest_ps"] = f"{largest:.3f}"
        if moved:
            problems.append(f"{len(moved)} endpoints or port paths time differently from the project's "
                            f"constraints, first {moved[0]}")
    return row, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff_dir")
    arguments = parser.parse_args()
    run_dir = os.path.join(arguments.handoff_dir, "run")

    columns = ("level", "mode", "corner", "setup_ps", "hold_ps", "endpoints", "unconstrained",
               "moved", "largest_ps", "result")
    lines = [f"Load test of {arguments.handoff_dir}", "",
             " ".join(f"{column:>13}" for column in columns)]
    failures = [f"FAIL manifest: {problem}" for problem in manifest_problems(arguments.handoff_dir)]
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                row, problems = judge(run_dir, level, mode, corner)
                row["result"] = "FAIL" if problems else "PASS"
                lines.append(" ".join(f"{row.get(column, '-'):>13}" for column in columns))
                failures += [f"FAIL {level} {mode} {corner}: {problem}" for problem in problems]

    lines.append("")
    lines += failures
    lines.append(f"handoff load test: {'FAIL' if failures else 'PASS'}, "
                 f"{len(LEVELS) * len(MODES) * len(CORNERS)} sessions, {len(failures)} failures")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.handoff_dir, "load_test.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
