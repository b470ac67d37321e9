#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

WINDOW = (0.70, 1.00)
MOST_SINKS = 32
SIGNOFF_FIGURE = "setup_slack_func_slow_1p08V_125C_ns"
SIGNOFF_TOLERANCE_NS = 0.005


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lines(path, what=""):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {what}{path}: {error.strerror}")


def read_table(path):
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is cut short (no closing line)")
    header = {}
    stages = []
    sinks = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        try:
            if words[0] == "stage":
                name, count, timed, tied, arrival, slack, register, patterns = words[1:9]
                stages.append({"name": name, "count": int(count), "timed": int(timed), "tied": int(tied),
                               "arrival": float(arrival),
                               "slack": float(slack), "register": plain(register), "patterns": patterns})
            elif words[0] == "sinks":
                sinks[(plain(words[1]), words[2])] = int(words[3])
            elif words[0] in ("design", "layout", "parasitics", "period_ns", "worst_setup_slack_ns", "stages",
                              "registers"):
                header[words[0]] = words[1]
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            raise CannotRun(f"{path} line {number} is not understood: {line}")
    for key in ("design", "period_ns", "worst_setup_slack_ns", "stages", "registers"):
        if key not in header:
            raise CannotRun(f"{path} has no {key} line")
    return header, stages, sinks


def read_clone_log(path):
    lines = read_lines(path, "clone log ")
    if len(lines) < 2 or not lines[0].startswith("step\t") or not lines[-1].startswith("registers\t"):
        raise CannotRun(f"clone log {path} is incomplete")
    step = lines[0].split("\t")[1]
    clones = []
    placed = {}
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split("\t")
        try:
            if words[0] == "cloned":
                reason, register, before, after, loads, spread = words[1:7]
                pairs = words[7:]
                if len(pairs) < 4 or len(pairs) % 2:
                    raise ValueError("drivers")
                copies = [(plain(pairs[index]), int(pairs[index + 1])) for index in range(0, len(pairs), 2)]
                clones.append({"reason": reason, "register": plain(register), "before": float(before),
                               "after": None if after == "-" else float(after), "loads": int(loads),
                               "spread": float(spread), "copies": copies})
            elif words[0] in ("placed_wns", "placed_tns"):
                placed[words[0]] = (float(words[1]), float(words[2]))
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            raise CannotRun(f"clone log {path} line {number} is not understood: {line}")
    if int(lines[-1].split("\t")[1]) != len(clones):
        raise CannotRun(f"clone log {path} counts {lines[-1].split()[1]} registers but lists {len(clones)}")
    return step, clones, placed


def sha256(path, what):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CannotRun(f"cannot read {what} {path}: {error.strerror}")
    return digest.hexdigest()


def read_signoff(path, design, signed_def=""):
    """Sign-off's worst slow setup slack, and the DEF and GDS of the design that the run read."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read sign-off report {path}: {error}")
    value = report.get("figures", {}).get(SIGNOFF_FIGURE)
    if not isinstance(value, (int, float)):
        raise CannotRun(f"sign-off report {path} has no figure {SIGNOFF_FIGURE}")
    signed = {}
    for kind in ("def", "gds"):
        keys = [key for key in report.get("inputs", {})
                if key.endswith("." + kind) and os.path.basename(os.path.dirname(key)) == design]
        # an ECO's run also reads its start layout: the signed one is the layout the caller names, and
        # the signed GDS lies beside it
        if len(keys) > 1 and kind == "def" and signed_def:
            keys = [key for key in keys if os.path.abspath(key) == os.path.abspath(signed_def)]
        elif len(keys) > 1 and "def" in signed:
            keys = [key for key in keys if os.path.dirname(key) == os.path.dirname(signed["def"][0])]
        if len(keys) != 1:
            raise CannotRun(f"sign-off report {path} names {len(keys)} {kind.upper()} files of {design}")
        signed[kind] = (keys[0], report["inputs"][keys[0]])
    return float(value), signed


def main():
    parser = argparse.ArgumentParser(description="pipeline stage arrivals and register cloning from a routed layout")
    parser.add_argument("--table", required=True)
    parser.add_argument("--clone-log", action="append", default=[], required=True)
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--signed-def", default="", help="the layout sign-off signed, where its run read several")
    parser.add_argument("--report", required=True)
    parser.add_argument("--period", type=float, action="append", default=[],
                        help="another clock period (ns) whose window each stage must lie in, from the same arrivals")
    arguments = parser.parse_args()

    try:
        header, stages, sinks = read_table(arguments.table)
        logs = [read_clone_log(path) for path in arguments.clone_log]
        signoff, signed = read_signoff(arguments.signoff_report, header["design"], arguments.signed_def) if arguments.signoff_report \
            else (None, {})
        # what this report describes, for the hand-off to compare with the signed layout
        timed = [("layout", header.get("layout", ""), "layout"), ("parasitics", header.get("parasitics", ""), "SPEF")]
        if arguments.signoff_report:
            timed.append(("sign-off", arguments.signoff_report, "sign-off report"))
        files = [(label, sha256(path, what), path) for label, path, what in timed]
        files += [(f"signed {kind.upper()}", digest, key) for kind, (key, digest) in signed.items()]
    except CannotRun as error:
        print(f"stage_report: {error}")
        print("STAGE REPORT CANNOT RUN")
        return 2

    failed = []
    period = float(header["period_ns"])
    periods = [period] + [other for other in arguments.period if other <= 0 or abs(other - period) > 1e-6]
    if any(other <= 0 for other in periods):
        print("stage_report: a period must be positive")
        print("STAGE REPORT CANNOT RUN")
        return 2
    session = float(header["worst_setup_slack_ns"])
    out = [f"Stage report of {header['design']}", ""]
    out.append(f"Layout {header.get('layout', '?')}, parasitics {header.get('parasitics', '?')}, slow corner, "
               f"period {period:.4f} ns, window {WINDOW[0]:.0%} to {WINDOW[1]:.0%}"
               + (f" of each of {', '.join(f'{other:.4f}' for other in periods)} ns." if len(periods) > 1 else "."))
    if signoff is None:
        out.append(f"Worst setup slack {session:+.4f} ns, not compared with sign-off (no sign-off report given).")
    else:
        difference = session - signoff
        inside = abs(difference) <= SIGNOFF_TOLERANCE_NS
        out.append(f"Worst setup slack {session:+.4f} ns, sign-off {signoff:+.4f} ns ({SIGNOFF_FIGURE}), "
                   f"difference {difference * 1000:+.1f} ps, {'within' if inside else 'outside'} "
                   f"{SIGNOFF_TOLERANCE_NS * 1000:.0f} ps.")
        if not inside:
            failed.append(f"worst setup slack differs from sign-off by {difference * 1000:+.1f} ps")
    out.append("")
    out.append(f"{'Timed file':11} {'SHA-256':64}  Path")
    for label, digest, path in files:
        out.append(f"{label:11} {digest}  {path}")
    if not signed:
        out.append("No signed layout is named, so the hand-off takes no copy of this report.")
    out.append("")

    share_heads = " ".join(f"{'%' + format(other, '.4f'):>7}" for other in periods)
    out.append(f"{'Stage':6} {'Registers':>9} {'Timed':>6} {'Tied':>5} {'Arrival ns':>10} {share_heads} "
               f"{'Slack ns':>8}  {'In window':9}  Worst register")
    listed = header["stages"].split()
    found = [stage["name"] for stage in stages]
    if found != listed:
        failed.append(f"stages {listed} expected, {found} reported")
    for stage in stages:
        name = stage["name"]
        if stage["count"] == 0:
            out.append(f"{name:6} {0:9d} {'':>6} {'':>5} {'':>10} {'':>6} {'':>8}  {'':9}  no register matches "
                       f"{stage['patterns']}")
            failed.append(f"stage {name} matches no register")
            continue
        shares = [stage["arrival"] / other for other in periods]
        inside = all(WINDOW[0] <= share <= WINDOW[1] for share in shares)
        share_text = " ".join(f"{share:7.1%}" for share in shares)
        out.append(f"{name:6} {stage['count']:9d} {stage['timed']:6d} {stage['tied']:5d} {stage['arrival']:10.3f} "
                   f"{share_text} {stage['slack']:8.3f}  {'yes' if inside else 'no':9}  {stage['register']}")
        if stage["timed"] + stage["tied"] != stage["count"]:
            failed.append(f"stage {name}: {stage['count'] - stage['timed'] - stage['tied']} registers end no "
                          f"timed path")
        for share, other in zip(shares, periods):
            if not WINDOW[0] <= share <= WINDOW[1]:
                failed.append(f"stage {name} at {share:.1%} of {other:.4f} ns")
    out.append("")

    wide = sorted(((count, register, pin) for (register, pin), count in sinks.items() if count > MOST_SINKS),
                  reverse=True)
    out.append(f"Registers over {MOST_SINKS} sinks (counted through buffers and inverters), "
               f"of {header['registers']} registers")
    out.append("")
    if wide:
        out.append(f"{'Sinks':>5}  Register")
        for count, register, pin in wide:
            out.append(f"{count:5d}  {register}/{pin}")
        failed.append(f"{len(wide)} registers over {MOST_SINKS} sinks")
    else:
        out.append(f"none, the widest drives {max(sinks.values(), default=0)} sinks")
    out.append("")

    # Every driver named in a log must be in the layout, which also catches a log of another layout.
    by_register = {}
    for register, pin in sinks:
        by_register.setdefault(register, []).append(sinks[(register, pin)])
    out.append("Cloned registers: launch slack at cloning (ns), loads of each driver at cloning and its sinks "
               "in the layout")
    for step, clones, placed in logs:
        out.append("")
        if "placed_wns" in placed:
            wns = placed["placed_wns"]
            tns = placed.get("placed_tns", (0.0, 0.0))
            out.append(f"{step}: {len(clones)} registers, placed WNS {wns[0]:+.3f} to {wns[1]:+.3f} ns, "
                       f"TNS {tns[0]:.3f} to {tns[1]:.3f} ns")
        else:
            out.append(f"{step}: {len(clones)} registers")
        if not clones:
            continue
        out.append(f"{'Reason':6} {'Before':>7} {'After':>7} {'Loads':>5} {'Spread um':>9}  Drivers (loads/sinks)")
        for clone in clones:
            drivers = []
            for name, loads in clone["copies"]:
                counts = by_register.get(name)
                if counts is None:
                    failed.append(f"{name} of the {step} log is not in the layout")
                    drivers.append(f"{name} ({loads}/missing)")
                    continue
                if max(counts) > MOST_SINKS:
                    failed.append(f"{name} drives {max(counts)} sinks")
                drivers.append(f"{name} ({loads}/{max(counts)})")
            after = "-" if clone["after"] is None else f"{clone['after']:7.3f}"
            out.append(f"{clone['reason']:6} {clone['before']:7.3f} {after:>7} {clone['loads']:5d} "
                       f"{clone['spread']:9.1f}  {', '.join(drivers)}")
    out.append("")

    text = "\n".join(out) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if failed:
        print("STAGE REPORT FAIL: " + "; ".join(failed))
        return 1
    print("STAGE REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
