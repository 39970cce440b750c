#!/usr/bin/env python3
"""Difference expected of a bad input"""
import json
import re
import sys


def point_register(point):
    name = point.split(":")[0]
    return name[1:] if name.startswith("\\") else name


def main():
    report_file, expected_file, label = sys.argv[1:4]
    try:
        with open(report_file) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL, no report of the checker ({error})")
        return 1
    with open(expected_file) as file:
        patterns = [re.compile(line.strip()) for line in file if line.strip() and not line.startswith("#")]
    if not patterns:
        print(f"{label}: FAIL, {expected_file} expects no register")
        return 1

    # Collect the points that the checker found different
    exit_code = report.get("exit_code")
    reasons = [reason.get("code") for reason in report.get("reasons", [])]
    diagnosis = report.get("diagnosis") or {}
    points = [failing.get("candidate", "") for failing in diagnosis.get("failing", [])]
    for difference in (report.get("comparison") or {}).get("differences", []):
        if isinstance(difference, str):
            points.append(difference)
        elif isinstance(difference, dict):
            points.append(difference.get("candidate") or difference.get("point") or difference.get("name") or "")
    points = sorted({point for point in points if point})
    print(f"{label}: checker exit {exit_code}, reasons {reasons or 'none'}, {diagnosis.get('failing_found', len(points))} points differ,"
          f" {len(points)} of them named, {diagnosis.get('undecided', 0)} left undecided")

    # A difference with the registers paired counts, and so does one that the
    # checker found but could not pin on paired registers, because the broken gate
    # has no partner by name in the other netlist
    if exit_code == 1:
        pass
    elif exit_code == 2 and reasons == ["unmatched-registers"] and diagnosis.get("failing_found", 0) > 0:
        print(f"{label}: no partner by name for the gates before these points, so the checker ends with no answer")
    else:
        print(f"{label}: FAIL, the checker ended without a difference")
        return 1
    if not points:
        print(f"{label}: FAIL, the report names no point that differs")
        return 1

    # Every point must lie behind the fault
    stray = [point for point in points if not any(pattern.fullmatch(point_register(point)) for pattern in patterns)]
    for point in points[:8]:
        print(f"  {point}")
    if stray:
        print(f"{label}: FAIL, {len(stray)} points lie outside the fault, such as {stray[0]}")
        return 1
    print(f"{label}: PASS, the {len(points)} points named all lie behind the fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
