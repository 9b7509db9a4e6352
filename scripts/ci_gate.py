#!/usr/bin/env python3
"""Hold a report of the project's own checks to signoff/pending.

checks REPORT PREFIX   lines 'PASS name: detail' or 'FAIL name: detail'
timing REPORT [PREFIX] lines 'STAGE MODE setup_slack_ns S setup_tns_ns T hold_slack_ns H'

Every failing item must have a row 'PREFIX.name' (timing: 'PREFIX.STAGE.MODE.setup'
or '.hold', PREFIX 'timing' unless given) in signoff/pending, or the gate fails. A report with no item, or a line
that cannot be read, fails too.
"""
import re
import sys

PENDING = "signoff/pending"


def pending_keys():
    keys = set()
    try:
        with open(PENDING) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def check_items(path, prefix):
    items = []
    summary_seen = False
    item_line = re.compile(r"^(PASS|FAIL) (\S+): (.*)$")
    summary_line = re.compile(r"^(PASS|FAIL) [^:]*$")
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith(("PASS", "FAIL")):
                continue
            match = item_line.match(line)
            if match:
                key = prefix + "." + match.group(2).replace(":", "/")
                items.append((key, match.group(1) == "PASS", match.group(3)))
            elif summary_line.match(line):
                summary_seen = True
            else:
                raise ValueError("unread line: " + line)
    if not summary_seen:
        raise ValueError("no summary line, the check did not finish")
    return items


def timing_items(path, prefix):
    items = []
    row = re.compile(r"^(\S+) (\S+) setup_slack_ns (\S+) setup_tns_ns (\S+) hold_slack_ns (\S+)$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = row.match(line)
            if not match:
                raise ValueError("unread line: " + line)
            stage, mode, setup, tns, hold = match.groups()
            base = "%s.%s.%s" % (prefix, stage, mode)
            items.append((base + ".setup", float(setup) >= 0.0, "WNS %s ns, TNS %s ns" % (setup, tns)))
            items.append((base + ".hold", float(hold) >= 0.0, "WNS %s ns" % hold))
    return items


def main(argv):
    if len(argv) < 3 or argv[1] not in ("checks", "timing"):
        print("usage: ci_gate.py checks REPORT PREFIX | timing REPORT [PREFIX]")
        return 2
    try:
        if argv[1] == "checks":
            items = check_items(argv[2], argv[3])
        else:
            items = timing_items(argv[2], argv[3] if len(argv) > 3 else "timing")
    except (OSError, ValueError, IndexError) as error:
        print("FAIL %s: %s" % (argv[2], error))
        return 1
    if not items:
        print("FAIL %s: no items" % argv[2])
        return 1

    listed = pending_keys()
    failures = 0
    for key, passed, detail in items:
        if passed:
            continue
        if key in listed:
            print("OPEN %s: %s (listed in %s)" % (key, detail, PENDING))
        else:
            print("FAIL %s: %s" % (key, detail))
            failures += 1
    print("%s %s: %d items, %d failing and not listed" % ("FAIL" if failures else "PASS", argv[2], len(items), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
