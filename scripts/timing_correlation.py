#!/usr/bin/env python3
"""Joins the three views of scripts/timing_correlation.tcl into one table.

For each end it gives sign-off's slack, the layout tool's slack on
sign-off's extraction and constraint file (timer), on its own extraction
(extraction) and in the layout's own session (session: both corners, the
layout's constraint additions, its estimates of the clock), and names the
cause of every difference over the threshold between the layout's session
and sign-off: the step that moves the slack most. Where the clock arrivals
of that step move by most of the difference, the cause is the clock
arrivals. Exits 1 when an end is missing from a view."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder with VIEW_CHECK.tsv files")
parser.add_argument("--check", choices=["setup", "hold"], required=True)
parser.add_argument("--threshold", type=float, default=5.0)
parser.add_argument("--rows", type=int, default=50)
args = parser.parse_args()

views = {}
for view in ("signoff", "extracted", "layout"):
    rows = {}
    path = f"{args.folder}/{view}_{args.check}.tsv"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"timing_correlation: FAIL {error}")
    for line in lines:
        name, reference, slack, capture, launch, start = (line.split("\t") + [""] * 6)[:6]
        rows[name] = dict(reference=float(reference), slack=slack, capture=capture, launch=launch, start=start)
    if not rows:
        sys.exit(f"timing_correlation: FAIL {path} is empty")
    views[view] = rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


names = sorted(views["signoff"], key=lambda name: views["signoff"][name]["reference"])[:args.rows]
missing = [name for name in names for view in views if name not in views[view] or number(views[view][name]["slack"]) is None]
print(f"{args.check} ends: sign-off, then the layout tool on sign-off's SPEF (timer), "
      f"its own extraction (extraction) and in the layout's session (session), ps")
print(f"{'end':58s} {'signoff':>8s} {'timer':>8s} {'extract':>8s} {'session':>8s} {'diff':>7s}  cause")
over = 0
worst = 0.0
for name in names:
    reference = views["signoff"][name]["reference"]
    values = [number(views[view].get(name, {}).get("slack", "")) for view in ("signoff", "extracted", "layout")]
    if None in values:
        print(f"{name[:58]:58s} {reference:8.1f}  not timed in every view")
        continue
    timer, extracted, session = values
    difference = session - reference
    worst = max(worst, abs(difference))
    cause = ""
    if abs(difference) > args.threshold:
        over += 1
        steps = {"timer": timer - reference, "extraction": extracted - timer, "session": session - extracted}
        cause = max(steps, key=lambda step: abs(steps[step]))
        before = {"timer": "signoff", "extraction": "signoff", "session": "extracted"}[cause]
        after = {"timer": "signoff", "extraction": "extracted", "session": "layout"}[cause]
        clock = None
        if cause != "timer":
            try:
                sign = 1.0 if args.check == "setup" else -1.0
                moved = (float(views[after][name]["capture"]) - float(views[after][name]["launch"])) - \
                        (float(views[before][name]["capture"]) - float(views[before][name]["launch"]))
                clock = sign * moved
            except ValueError:
                clock = None
        if clock is not None and abs(clock) >= 0.5 * abs(steps[cause]):
            cause = f"clock arrivals in the {cause} step ({clock:+.1f} of {steps[cause]:+.1f})"
        else:
            cause = f"{cause} ({steps[cause]:+.1f})"
    print(f"{name[:58]:58s} {reference:8.1f} {timer:8.1f} {extracted:8.1f} {session:8.1f} {difference:+7.1f}  {cause}")
print(f"{len(names)} ends, {over} differ by more than {args.threshold:g} ps, largest {worst:.1f} ps")
if missing:
    print(f"timing_correlation: FAIL {len(missing)} ends missing or untimed in a view")
    sys.exit(1)
