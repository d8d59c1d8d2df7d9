# ============================================================================
# handoff_manifest.py : manifest of the hand-off folder
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ("rop_slice", "kewanee_rop")

# File name patterns by folder, each giving the corner or mode of the file.
KINDS = [
    (r"(?P<level>\w+)\.gds", "-"),
    (r"(?P<level>\w+)\.lef", "-"),
    (r"(?P<level>\w+)_(?P<corner>slow|fast)\.lib", "{corner}"),
    (r"(?P<level>\w+)\.v", "-"),
    (r"(?P<level>\w+)_(?P<corner>slow|fast)\.spef", "{corner}"),
    (r"(?P<level>\w+)\.(?P<mode>func|shift)\.sdc", "{mode}"),
    (r"(?P<level>\w+)\.pins", "-"),
    (r"port_budgets_(?P<corner>slow|fast)\.txt", "func {corner}"),
    (r"port_budgets_tightest\.txt", "func"),
    (r"flat_timing_(?P<mode>func|shift)_(?P<corner>slow|fast)\.rpt", "{mode} {corner}"),
    (r"flat_timing_summary\.txt", "-"),
]

REQUIRED = [f"{level}/{level}{suffix}" for level in LEVELS
            for suffix in (".gds", ".lef", "_slow.lib", "_fast.lib", ".v", "_slow.spef", "_fast.spef",
                           ".func.sdc", ".shift.sdc", ".pins")]
REQUIRED += ["rop_slice/port_budgets_slow.txt", "rop_slice/port_budgets_fast.txt", "rop_slice/port_budgets_tightest.txt",
             "kewanee_rop/flat_timing_summary.txt"]


def classify(level, name):
    for pattern, column in KINDS:
        match = re.fullmatch(pattern, name)
        if match and match.groupdict().get("level", level) == level:
            return column.format(**match.groupdict())
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                                capture_output=True, text=True, check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--source", action="append", default=[], help="database the views come from")
    arguments = parser.parse_args()

    rows = []
    unknown = []
    for level in LEVELS:
        folder = os.path.join(arguments.dir, level)
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            column = classify(level, name)
            if column is None:
                unknown.append(f"{level}/{name}")
                continue
            path = os.path.join(folder, name)
            rows.append((f"{level}/{name}", level, column, os.path.getsize(path), sha256(path)))

    listed = {row[0] for row in rows}
    missing = [name for name in REQUIRED if name not in listed]
    if unknown or missing:
        for name in unknown:
            print(f"fail unknown file {name}")
        for name in missing:
            print(f"fail missing file {name}")
        print("handoff_manifest FAIL")
        return 1

    lines = [
        "# Kewanee-ROP hand-off manifest, written by scripts/handoff_manifest.py.",
        f"# Checkout {commit()}.",
    ]
    lines += [f"# Built from {os.path.realpath(source)}." for source in arguments.source]
    lines.append("")
    lines.append(f"{'file':<40} {'level':<12} {'corner/mode':<12} {'bytes':>11}  sha256")
    for name, level, column, size, digest in rows:
        lines.append(f"{name:<40} {level:<12} {column:<12} {size:>11}  {digest}")

    with open(os.path.join(arguments.dir, "manifest.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_manifest PASS ({len(rows)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
