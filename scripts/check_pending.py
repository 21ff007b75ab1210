#!/usr/bin/env python3
"""Scope of the open capacitance items in a sign-off report"""

import argparse
import json
import re
import sys

# Sign-off keys its capacitance items by mode and corner, so the pending row of the tdo pad
# covers any pin over its limit. Accept an open item only when tdo's pad is its one pin over.
PENDING_PIN = "u_pad_tdo/pad"
ITEM_TEXT = re.compile(r"^(\d+) pins over; worst (\S+) ")


def fail(message):
    print(f"check_pending: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    report_path = parser.parse_args().report

    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")

    electrical = report.get("checks", {}).get("electrical")
    if electrical is None:
        fail(f"{report_path} holds no electrical check")
    items = [item for item in electrical.get("items", []) if item.get("name", "").startswith("capacitance/")]
    if not items:
        fail(f"{report_path} holds no capacitance item")

    # judge every capacitance item that did not pass
    misses = 0
    for item in items:
        if item.get("status") == "pass":
            print(f"check_pending: {item['name']} passed")
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if item.get("status") != "fail" or not match:
            fail(f"{item['name']} cannot be read: {item.get('status')} {item.get('text')!r}")
        count, worst = int(match.group(1)), match.group(2)
        if count != 1 or worst != PENDING_PIN:
            print(f"check_pending: {item['name']} has {count} pins over, worst {worst}; only {PENDING_PIN} is pending")
            misses += 1
        else:
            print(f"check_pending: {item['name']} open on {PENDING_PIN} alone")

    if misses:
        fail(f"{misses} capacitance items hold a pin that the pending list does not cover")
    print(f"check_pending: PASS {len(items)} capacitance items, none over its limit but {PENDING_PIN}")


if __name__ == "__main__":
    main()
