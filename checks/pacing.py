#!/usr/bin/env python3
# Paced rate of each speed grade

import json
import os
import re
import subprocess
import sys

LINE_GBPS = 400.0

# Allow 0.01% either side of the line. The balance lies between 0 and PACE_GAIN at the
# first start and at the start that ends the window, so the credit spent over T cycles is
# exact to 1/T of the rate, at most 0.005% with the 20,000 cycles required. The period of
# 1066.667 ps is rounded by a further 0.00003%.
TOLERANCE_PCT = 0.01
MIN_CYCLES = 20000

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(REPOSITORY, "model", "txbuf_ref.py")
RESULT = re.compile(r"^pacing: (paced at gain (\d+)|egress alone), period ([\d.]+) ps: (\d+) frames, "
                    r"(\d+) bytes with overhead in (\d+) cycles, ([\d.]+) Gb/s$")


def fail(message):
    print("pacing: FAIL, %s" % message)
    sys.exit(1)


def run_model(grade, lengths, frames):
    """Paced and unpaced results of one grade, as the model prints them."""
    command = [sys.executable, MODEL, "--pacing", str(grade["gain"]), "--period", str(grade["period_ps"]),
               "--lengths", ",".join(str(length) for length in lengths), "--frames", str(frames)]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("the model did not run: %s" % error)
    if done.returncode != 0:
        fail("the model stopped with status %d: %s" % (done.returncode, (done.stderr or done.stdout).strip()[-300:]))
    results = {}
    for line in done.stdout.splitlines():
        match = RESULT.match(line)
        if not match:
            fail("unparsed model line: %s" % line)
        key = "paced" if match.group(2) else "egress"
        results[key] = {"gain": match.group(2), "period": float(match.group(3)), "frames": int(match.group(4)),
                        "cycles": int(match.group(6)), "gbps": float(match.group(7))}
    if set(results) != {"paced", "egress"}:
        fail("the model printed %s, not the paced rate and the egress alone" % (sorted(results) or "nothing"))
    if results["paced"]["gain"] != str(grade["gain"]) or abs(results["paced"]["period"] - grade["period_ps"]) > 1e-3:
        fail("the model ran gain %s at %.3f ps, not the grade's" % (results["paced"]["gain"], results["paced"]["period"]))
    return results["paced"], results["egress"]


# Read the grades and the frame mix
if len(sys.argv) != 2:
    sys.exit("usage: pacing.py CASE.json")
if not os.path.isfile(MODEL):
    fail("no reference model at %s" % MODEL)
try:
    with open(sys.argv[1]) as handle:
        case = json.load(handle)
    lengths = [int(length) for length in case["lengths"]]
    frames = int(case["frames"])
    grades = case["grades"]
    for grade in grades:
        grade["gain"] = int(grade["gain"])
        grade["period_ps"] = float(grade["period_ps"])
        grade["clock"] = str(grade["clock"])
except (OSError, ValueError, KeyError, TypeError) as error:
    fail("cannot read %s: %s" % (sys.argv[1], error))
if not lengths or frames <= 0 or not grades:
    fail("%s gives no frames or no grade" % sys.argv[1])
print("pacing: %d frames of %s bytes in turn, line %.0f Gb/s within %.2f%%"
      % (frames, ", ".join(str(length) for length in lengths), LINE_GBPS, TOLERANCE_PCT))

# Run each grade and hold its paced rate to the line
misses = []
for grade in grades:
    name = "%s, PACE_GAIN %d" % (grade["clock"], grade["gain"])
    paced, egress = run_model(grade, lengths, frames)
    if paced["frames"] != frames or egress["frames"] != frames:
        fail("%s: the model sent %d frames, not %d" % (name, paced["frames"], frames))
    if paced["cycles"] < MIN_CYCLES:
        fail("%s: %d cycles are too few to judge, at least %d are needed" % (name, paced["cycles"], MIN_CYCLES))
    if egress["gbps"] <= LINE_GBPS:
        fail("%s: the egress alone runs at %.3f Gb/s, so this mix does not measure pacing" % (name, egress["gbps"]))
    error = 100.0 * (paced["gbps"] / LINE_GBPS - 1.0)
    verdict = "within" if abs(error) <= TOLERANCE_PCT else "OUTSIDE"
    print("pacing: %s at %.3f ps: %d frames in %d cycles, %.4f Gb/s (%+.4f%%, %s the tolerance), egress alone %.1f Gb/s"
          % (name, grade["period_ps"], frames, paced["cycles"], paced["gbps"], error, verdict, egress["gbps"]))
    if verdict != "within":
        misses.append("%s gives %.3f Gb/s" % (name, paced["gbps"]))

if misses:
    fail("%s, against %.0f Gb/s" % ("; ".join(misses), LINE_GBPS))
print("pacing: PASS, %d of %d grades at %.0f Gb/s within %.2f%%" % (len(grades), len(grades), LINE_GBPS, TOLERANCE_PCT))
