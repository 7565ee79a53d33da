#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, SHA-256 and origin."""

import argparse
import csv
import datetime
import hashlib
import os
import sys

LEVELS = ("dm_tile", "dm_top")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
COLUMNS = ("file", "bytes", "sha256", "level", "view", "corner", "mode", "source",
           "stage_log", "stage_time", "stage_hash", "made_by", "commit")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def stage(level, log_name, hash_name):
    """Log, log time and input hash of a flow stage of build/LEVEL."""
    log = f"build/{level}/logs/{log_name}.log"
    stamp = f"build/{level}/{hash_name}.hash"
    for path in (log, stamp):
        if not os.path.isfile(path):
            raise SystemExit(f"manifest: missing {path}")
    with open(stamp) as handle:
        return log, modified(log), handle.read().strip()


def hand_off_rows(handoff_dir, commit):
    rows = []

    def add(name, level, view, corner, mode, source, stage_name, made_by):
        path = os.path.join(handoff_dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise SystemExit(f"manifest: missing or empty {path}")
        # The tile's views log each corner apart, and the LEF comes from the SS session
        log_name = stage_name
        if stage_name == "6_views":
            log_name = f"6_views_{(corner or 'SS').lower()}"
        log, time, digest = stage(level, log_name, stage_name)
        rows.append(dict(file=name, bytes=os.path.getsize(path), sha256=sha256(path),
                         level=level, view=view, corner=corner, mode=mode, source=source,
                         stage_log=log, stage_time=time, stage_hash=digest,
                         made_by=made_by, commit=commit))

    for level in LEVELS:
        build = f"build/{level}"
        add(f"{level}.gds", level, "gds", "", "", f"{build}/6_final.gds", "6_final", "copy")
        add(f"{level}.v", level, "netlist", "", "", f"{build}/6_final.v", "6_final", "copy")
        if level == "dm_tile":
            add(f"{level}.lef", level, "lef", "", "", f"{build}/{level}.lef", "6_views", "copy")
        else:
            add(f"{level}.lef", level, "lef", "", "", f"{build}/6_final.odb", "6_final",
                "scripts/handoff_views.tcl")
        for corner in CORNERS:
            suffix = corner.lower()
            if level == "dm_tile":
                add(f"{level}_{suffix}.lib", level, "liberty", corner, "",
                    f"{build}/{level}_{suffix}.lib", "6_views", "copy")
            else:
                add(f"{level}_{suffix}.lib", level, "liberty", corner, "", f"{build}/6_final.odb",
                    "6_final", "scripts/handoff_views.tcl")
            add(f"{level}.{suffix}.spef", level, "spef", corner, "", f"{build}/6_final.odb",
                "6_final", "scripts/handoff_extract.tcl")
            for mode in MODES:
                add(f"{level}.{mode}.{suffix}.sdc", level, "sdc", corner, mode,
                    f"constraints/{level}.{mode}.sdc {build}/6_final.odb", "6_final",
                    "scripts/handoff_sdc.tcl")
    return rows


def kit_rows(handoff_dir, commit):
    """Kit files that the sessions loaded (run/LEVEL.CORNER.kit), by path only."""
    flow_home = os.environ["FLOW_HOME"].rstrip("/")
    found = {}
    for level in LEVELS:
        for corner in CORNERS:
            listing = os.path.join(handoff_dir, "run", f"{level}.{corner.lower()}.kit")
            if not os.path.isfile(listing):
                raise SystemExit(f"manifest: missing {listing}")
            with open(listing) as handle:
                for line in handle:
                    view, path = line.split()
                    if not path.startswith(flow_home + "/"):
                        raise SystemExit(f"manifest: {path} lies outside $FLOW_HOME")
                    entry = found.setdefault(path, dict(view=view, levels=[], corners=set()))
                    if level not in entry["levels"]:
                        entry["levels"].append(level)
                    entry["corners"].add(corner)

    rows = []
    for path, entry in found.items():
        if not os.path.isfile(path):
            raise SystemExit(f"manifest: missing kit file {path}")
        corner = ""
        if entry["view"] == "cell_liberty":
            if len(entry["corners"]) != 1:
                raise SystemExit(f"manifest: {path} serves corners {sorted(entry['corners'])}")
            corner = entry["corners"].pop()
        rows.append(dict(file="$FLOW_HOME" + path[len(flow_home):], bytes=os.path.getsize(path),
                         sha256=sha256(path), level=" ".join(entry["levels"]), view=entry["view"],
                         corner=corner, mode="", source="kit", stage_log="", stage_time="",
                         stage_hash="", made_by="", commit=commit))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff_dir")
    parser.add_argument("commit")
    arguments = parser.parse_args()

    rows = hand_off_rows(arguments.handoff_dir, arguments.commit)
    rows += kit_rows(arguments.handoff_dir, arguments.commit)
    for row in rows:
        for value in row.values():
            if any(character in str(value) for character in ',"\n'):
                raise SystemExit(f"manifest: a field holds a comma or quote: {value}")

    path = os.path.join(arguments.handoff_dir, "manifest.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files in {path}")


if __name__ == "__main__":
    sys.exit(main())
