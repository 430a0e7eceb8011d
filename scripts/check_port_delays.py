#!/usr/bin/env python3
# ============================================================================
# check_port_delays.py : port delays of a written SDC name a reference pin
# ============================================================================
"""Fail unless every set_input_delay and set_output_delay in an SDC names
its reference register with -reference_pin."""

import re
import sys

DELAY = re.compile(r"^\s*set_(input|output)_delay\b")


def commands(text):
    """SDC commands with their continuation lines joined."""
    return text.replace("\\\n", " ").splitlines()


def check(path):
    with open(path) as handle:
        lines = commands(handle.read())
    delays = [line for line in lines if DELAY.match(line)]
    missing = [line.strip() for line in delays if "-reference_pin" not in line.split()]
    if not delays:
        print(f"check_port_delays: FAIL {path} has no port delay")
        return 1
    for line in missing:
        print(f"check_port_delays: no -reference_pin: {line[:160]}")
    verdict = "FAIL" if missing else "PASS"
    print(f"check_port_delays: {verdict} {len(delays) - len(missing)} of {len(delays)} port delays name a reference pin")
    return 1 if missing else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_port_delays.py FILE.sdc")
    sys.exit(check(sys.argv[1]))
