#!/usr/bin/env python3
"""Holds a stage's database to the flow's rules, apart from what signoff/pending lists.

usage: check_stage.py LOG [ROUTER_DRC_REPORT]
LOG is the output of scripts/check_stage.tcl.  A rule that fails passes only if
signoff/pending has a row whose key is the rule's key (flow_setup_slack and so on).
"""
import re
import sys

RULES = {
    "flow_sdc": "a constraint matches nothing",
    "flow_unconstrained": "check_setup finds an unconstrained or unclocked point",
    "flow_setup_slack": "negative setup slack at SS",
    "flow_hold_slack": "negative hold slack at FF",
    "flow_macros": "an illegal macro",
    "flow_supply": "an unconnected supply pin",
    "flow_unrouted": "an unrouted signal net",
    "flow_router_drc": "a router DRC violation",
}


def pending_keys():
    keys = set()
    try:
        with open("signoff/pending") as pending:
            for line in pending:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def section(lines, name):
    begin = "BEGIN " + name
    end = "END " + name
    if begin not in lines or end not in lines:
        raise SystemExit(f"FAIL the log has no {name} section")
    return lines[lines.index(begin) + 1:lines.index(end)]


def main():
    lines = [line.rstrip("\n") for line in open(sys.argv[1])]
    checks = {}
    for line in lines:
        match = re.fullmatch(r"CHECK (\w+) (-?[\d.]+|INF|-INF)", line)
        if match:
            checks[match.group(1)] = float(match.group(2).replace("INF", "inf"))
    for needed in ("setup_slack_ps", "illegal_macros", "unconnected_supply"):
        if needed not in checks:
            raise SystemExit(f"FAIL the log has no figure {needed}")

    faults = {}
    sdc = [line for line in section(lines, "sdc") if "WARNING" in line or "ERROR" in line]
    if sdc:
        faults["flow_sdc"] = sdc
    setup = [line for line in section(lines, "check_setup") if line.strip()]
    if setup:
        faults["flow_unconstrained"] = setup
    if checks["setup_slack_ps"] < 0:
        faults["flow_setup_slack"] = [f"worst setup slack {checks['setup_slack_ps']} ps"]
    if checks.get("hold_slack_ps", 0) < 0:
        faults["flow_hold_slack"] = [f"worst hold slack {checks['hold_slack_ps']} ps"]
    if checks["illegal_macros"] > 0:
        faults["flow_macros"] = [line for line in lines if line.startswith("ILLEGAL")]
    if checks["unconnected_supply"] > 0:
        faults["flow_supply"] = [line for line in lines if line.startswith("UNCONNECTED")]
    if checks.get("unrouted_nets", 0) > 0:
        faults["flow_unrouted"] = [line for line in lines if line.startswith("UNROUTED")]
    if len(sys.argv) > 2:
        text = open(sys.argv[2]).read()
        count = len(re.findall(r"^\s*violation type", text, re.M | re.I))
        if count:
            faults["flow_router_drc"] = [f"{count} router violations"]

    listed = pending_keys()
    failed = 0
    for key, text in RULES.items():
        if key not in faults:
            print(f"PASS {key}")
        elif key in listed:
            print(f"LISTED {key}: {text}; {faults[key][0]}")
        else:
            failed += 1
            print(f"FAIL {key}: {text}")
            for line in faults[key][:10]:
                print("  " + line)
    print(f"{len(RULES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
