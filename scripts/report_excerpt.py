#!/usr/bin/env python3
"""Sign-off report excerpt"""

import argparse
import re
import sys

LABELS = {
    "rsv_slice": ("base", "base"),
    "rsv_slice_eco": ("ECO database", "ECO"),
    "rsv_slice8": ("eight-engine database A0 at 937.5 MHz", "eight-engine derivative"),
    "rsv_slice8_g1094": ("speed grade", "speed grade"),
    "rsv_slice8_a1": ("metal stepping A1", "metal stepping A1"),
    "rsv_slice8_b0": ("full-layer stepping B0", "full-layer stepping B0"),
}
SIGNOFF_LINE = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF|figures:)\s")
# A group's verdict line: a word in capitals, then the group's name
GROUP_LINE = re.compile(r"^[A-Z/]+\s{2,}[a-z_]+\s")
OWN_LINE = re.compile(
    r"^(clock_check: (func|shift) (SS|TT|FF) clk_\w+:|clock_check: (PASS|FAIL|MISS)|vt_share: (PASS|FAIL)|"
    r"hold_buffers: (PASS|FAIL)|scan_shift: (PASS|FAIL)|capture: (PASS|FAIL)|xprop: (PASS|FAIL)|"
    r"check_floorplan: (PASS|FAIL)|spare_check: (PASS|FAIL|nearest|spare cells by|spare area)|eco_count: |"
    r"own checks:)")


def fail(message):
    print(f"report_excerpt: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Write a short excerpt of one level's sign-off and project checks.")
    parser.add_argument("name", choices=sorted(LABELS))
    parser.add_argument("signoff_log", help="the level's sign-off log, build/signoff_NAME.log")
    parser.add_argument("make_log", help="the output of make signoff, which holds the project checks")
    parser.add_argument("commit")
    parser.add_argument("--flags", default="--release -j 8", help="the SIGNOFF_FLAGS of the run")
    parser.add_argument("--target", default="make signoff", help="the make command that ran it")
    options = parser.parse_args()
    label, heading = LABELS[options.name]

    # Keep the verdict of every check with its notes and failures
    lines = [f'Excerpt of the whole sign-off run of the {label} ({options.target} SIGNOFF_FLAGS="{options.flags}", '
             f'commit {options.commit}), written by scripts/report_excerpt.py', '']
    verdict = False
    for line in read(options.signoff_log):
        if SIGNOFF_LINE.match(line) or line.startswith("        note:") or line.startswith("        fail"):
            lines.append(line)
            verdict = verdict or line.startswith("SIGNOFF ")
        elif GROUP_LINE.match(line):
            fail(f"{options.signoff_log} holds a group verdict that the excerpt does not know: {line}")
    if not verdict:
        fail(f"{options.signoff_log} holds no verdict")

    # Take the project checks from this level's part of the make output
    make_lines = read(options.make_log)
    starts = [index for index, line in enumerate(make_lines) if line.startswith(f"signoff: {heading}, log in ")]
    if len(starts) != 1:
        fail(f"{options.make_log} holds {len(starts)} parts for the {heading}, not one")
    own = []
    for line in make_lines[starts[0] + 1:]:
        if line.startswith("signoff: ") and ", log in " in line:
            break
        if OWN_LINE.match(line):
            line = re.sub(r", earliest [0-9.]+ \([^)]*\)", " ", line)
            line = re.sub(r" \(u_slice[^)]*\)", "", line)
            own.append(re.sub(r"  +", " ", line).replace(" ,", ","))
    if not any(line.startswith("own checks:") for line in own):
        fail(f"the {heading}'s part of {options.make_log} holds no result of the project checks")
    lines += ["", "Project checks on the same database", ""] + own
    print("\n".join(lines))


if __name__ == "__main__":
    main()
