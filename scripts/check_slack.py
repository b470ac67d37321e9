#!/usr/bin/env python3
import argparse
import re
import sys

# A slack row of the pending list, one line:
#   placed_setup_pse_top  -0.206 ns on {u_a*/D u_b/Q*} reason in prose
# The key is <stage>_<check>_<level>, the figure the worst slack in ns that the row accepts, and the
# braces hold the endpoints that may stay below zero, as the timer names them (pin or port), with *
# and ? as wildcards. A routed row covers its check at both corners.
ROW = re.compile(r"^(placed|routed)_(setup|hold)_(\S+)\s+(-\d+\.\d+) ns on \{([^{}]+)\}\s+\S")
# how far a measured slack may fall below its row's figure
TOLERANCE_NS = 0.010
CORNERS = {"placed": ["slow"], "routed": ["slow", "fast"]}


class Unreadable(Exception):
    pass


def glob_pattern(text):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text) + r"\Z")


def pending_rows(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not re.match(r"(placed|routed)_", text):
                continue
            match = ROW.match(text)
            if not match:
                raise Unreadable(f"{path}:{number}: a slack row reads 'KEY  -N.NNN ns on {{ENDPOINT ...}} reason'")
            stage, check, level, figure, patterns = match.groups()
            key = f"{stage}_{check}_{level}"
            if key in rows:
                raise Unreadable(f"{path}:{number}: {key} stands twice")
            rows[key] = {"figure": float(figure), "patterns": patterns.split(), "line": number}
    return rows


def read_slack(path, stage, level):
    wns = {}
    counts = {}
    endpoints = {}
    fields = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            try:
                if ended:
                    raise ValueError
                if parts[0] in ("design", "stage") and len(parts) == 2:
                    fields[parts[0]] = parts[1]
                elif parts[0] == "wns" and len(parts) == 4:
                    wns[(parts[1], parts[2])] = float(parts[3])
                elif parts[0] == "count" and len(parts) == 4:
                    counts[(parts[1], parts[2])] = int(parts[3])
                elif parts[0] == "endpoint" and len(parts) == 5:
                    endpoints.setdefault((parts[1], parts[2]), []).append((float(parts[3]), parts[4]))
                elif parts == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not ended:
        raise Unreadable(f"{path} stops before its end line")
    if fields.get("design") != level or fields.get("stage") != stage:
        raise Unreadable(f"{path} holds {fields.get('stage')} timing of {fields.get('design')}, not {stage} timing of {level}")
    for check in ("setup", "hold"):
        for corner in CORNERS[stage]:
            pair = (check, corner)
            if pair not in wns or pair not in counts:
                raise Unreadable(f"{path} has no {check} figures at {corner}")
            listed = endpoints.get(pair, [])
            if len(listed) != counts[pair]:
                raise Unreadable(f"{path} counts {counts[pair]} {check} endpoints at {corner} and lists {len(listed)}")
            if listed and abs(min(listed)[0] - wns[pair]) > 0.0005:
                raise Unreadable(f"{path}: the worst {check} endpoint at {corner} is not the WNS")
            if not listed and wns[pair] < 0:
                raise Unreadable(f"{path}: {check} WNS at {corner} is negative and no endpoint is listed")
    return wns, endpoints


# the placed report's own figures, which the endpoint session must repeat
def placed_report(path):
    with open(path) as handle:
        report = handle.read()
    figures = {}
    for name, check in (("placed_wns_ns", "setup"), ("placed_hold_wns_ns", "hold")):
        found = re.findall(rf"^{name}\s+(-?\d+(?:\.\d+)?)\s*$", report, re.MULTILINE)
        if len(found) != 1:
            raise Unreadable(f"{path} has {len(found)} lines '{name} <number>', expected one")
        figures[check] = float(found[0])
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="fail on negative slack that no row of the pending list holds to its figure and endpoints")
    parser.add_argument("--stage", choices=sorted(CORNERS), default="placed")
    parser.add_argument("--level", required=True)
    parser.add_argument("--slack", required=True, help="the endpoint session's figures and endpoints")
    parser.add_argument("--report", help="the placed report, whose figures the session must repeat")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()
    stage = arguments.stage

    try:
        rows = pending_rows(arguments.pending)
        wns, endpoints = read_slack(arguments.slack, stage, arguments.level)
        if arguments.report:
            for check, figure in placed_report(arguments.report).items():
                if abs(figure - wns[(check, "slow")]) > 0.0015:
                    raise Unreadable(f"{arguments.report} gives placed {check} WNS {figure:+.3f} ns and "
                                     f"{arguments.slack} {wns[(check, 'slow')]:+.4f} ns")
        elif stage == "placed":
            raise Unreadable("placed slack is checked with the placed report (--report)")
    except OSError as error:
        print(f"check_slack: cannot read {error.filename}: {error.strerror}")
        return 2
    except Unreadable as error:
        print(f"check_slack: {error}")
        return 2

    failed = False
    for check in ("setup", "hold"):
        key = f"{stage}_{check}_{arguments.level}"
        worst = min(wns[(check, corner)] for corner in CORNERS[stage])
        at = ", ".join(f"{wns[(check, corner)]:+.4f} ns at {corner}" for corner in CORNERS[stage])
        label = f"{arguments.level} {stage} {check} slack {at}"
        row = rows.get(key)
        if worst >= 0:
            if row:
                print(f"check_slack: {label}, so {key} (line {row['line']}) must be removed")
                failed = True
            else:
                print(f"check_slack: {label}")
            continue
        if not row:
            print(f"check_slack: {label} is negative and {key} is not listed")
            failed = True
            continue
        patterns = [glob_pattern(pattern) for pattern in row["patterns"]]
        outside = sorted({(slack, name) for corner in CORNERS[stage] for slack, name in endpoints.get((check, corner), [])
                          if not any(pattern.match(name) for pattern in patterns)})
        count = sum(len(endpoints.get((check, corner), [])) for corner in CORNERS[stage])
        if worst < row["figure"] - TOLERANCE_NS:
            print(f"check_slack: {label}, worse than {row['figure']:+.3f} ns of {key}")
            failed = True
        if outside:
            print(f"check_slack: {label}, {len(outside)} of {count} endpoints below zero outside {key}'s endpoints:")
            for slack, name in outside[:10]:
                print(f"  {slack:+.4f}  {name}")
            failed = True
        if worst >= row["figure"] - TOLERANCE_NS and not outside:
            print(f"check_slack: {label}, {count} endpoint{'' if count == 1 else 's'} below zero, held by {key} at {row['figure']:+.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
