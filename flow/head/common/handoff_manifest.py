#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import struct
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def library_time(path):
    """The write time in a GDS file's library header."""
    with open(path, "rb") as gds:
        while True:
            header = gds.read(4)
            if len(header) < 4:
                sys.exit(f"{path}: no library header")
            length, kind = struct.unpack(">HB", header[:3])
            body = gds.read(length - 4)
            if kind == 0x01:
                year, month, day, hour, minute, second = struct.unpack(">6h", body[:12])
                return f"{year:04d}-{month:02d}-{day:02d} {hour:02d}:{minute:02d}:{second:02d}"


def contents(level, directory):
    """Every file of a level's hand-off: name, what it is, what made it."""
    merged = ", with the tiles' and SRAMs' layouts merged" if level == "pse_top" else ""
    written = library_time(os.path.join(directory, f"{level}.gds"))
    fixed = written == "2000-01-01 00:00:00"
    items = [
        (f"{level}.gds", f"layout{merged}, library written at {written}",
         "the flow's GDS step" + (", then flow/common/gds_time.py" if fixed else ", times as written")),
        (f"{level}.lef", "abstract: pins, obstructions and each pin's antenna areas",
         "flow/common/abstract.tcl on the routed database, areas checked by flow/common/lef_antenna.py"),
        (f"{level}.v", "netlist without fill, taps and antenna diodes, for timing and simulation",
         "flow/common/handoff_netlist.tcl on the routed database"),
        (f"{level}.physical.v", "netlist of every placed cell, fill, taps and diodes included",
         "flow/common/handoff_netlist.tcl on the routed database"),
        (f"{level}.stage.rpt", "pipeline stages and register fan-out on the signed layout",
         f"make stage-report-{level.removeprefix('pse_')} on sign-off's layout and slow extraction"),
    ]
    for corner, name in CORNERS.items():
        items.append((f"{level}_{corner}.lib", f"timing model at {name}, clock tree propagated",
                      f"flow/common/abstract.tcl on sign-off's extraction at {name}, one session for it alone"))
    for corner, name in CORNERS.items():
        items.append((f"{level}_{corner}.spef", f"extracted wires at {name}, as sign-off timed them",
                      f"sign-off run, parasitics/{name}.spef"))
    for mode in MODES:
        for corner, name in CORNERS.items():
            items.append((f"{level}.{mode}.{corner}.sdc",
                          f"{mode} mode constraints at {name}, port delays against a register clock pin",
                          f"flow/common/handoff_sdc.tcl: constraints/{level}.{mode}.sdc on the routed layout"))
    return items


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


TIMED = re.compile(r"^(layout|parasitics|sign-off|signed DEF|signed GDS) +([0-9a-f]{64})  (.+)$")


def check_stage_report(level, directory, signoff_report, signed):
    """The stage report must describe the signed layout, timed on the sign-off run's slow extraction."""
    name = f"{level}.stage.rpt"
    with open(os.path.join(directory, name)) as handle:
        timed = {}
        for line in handle:
            match = TIMED.match(line.rstrip("\n"))
            if match:
                timed[match.group(1)] = (match.group(2), match.group(3))
    again = f"make stage-report-{level.removeprefix('pse_')} again"
    missing = [label for label in ("layout", "parasitics", "sign-off", "signed DEF", "signed GDS") if label not in timed]
    if missing:
        sys.exit(f"{name} records no {', '.join(missing)}, so it cannot be matched with the signed layout; {again}")
    for path in signed:
        kind = os.path.splitext(path)[1].lstrip(".").upper()
        if f"signed {kind}" not in timed:
            sys.exit(f"{name} records no signed {kind}")
        recorded, where = timed[f"signed {kind}"]
        if recorded != sha256(path):
            sys.exit(f"{name} is stale: it describes the {kind} {recorded[:16]}... ({where}), and the hand-off is of "
                     f"{path}, {sha256(path)[:16]}...; {again}")
    expected = {"sign-off": signoff_report, "parasitics": os.path.join(directory, f"{level}_slow.spef")}
    for label, path in expected.items():
        recorded, where = timed[label]
        if recorded != sha256(path):
            sys.exit(f"{name} is stale: its {label} file {where} is not {path}; {again}")
    recorded, where = timed["layout"]
    if not os.path.isfile(where) or sha256(where) != recorded:
        sys.exit(f"{name} is stale: the layout that it timed, {where}, has changed since; {again}")
    print(f"{name}: timed the signed layout's DEF {timed['signed DEF'][0][:16]}... and GDS "
          f"{timed['signed GDS'][0][:16]}..., on {where}")


def main():
    parser = argparse.ArgumentParser(description="check a level's hand-off folder whole and write its manifest")
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signed", action="append", default=[],
                        help="a layout file that the sign-off run must have read, byte for byte")
    args = parser.parse_args()

    # a manifest stays only beside a folder that passed every check below
    manifest = os.path.join(args.dir, "MANIFEST.tsv")
    if os.path.exists(manifest):
        os.remove(manifest)

    gds = os.path.join(args.dir, f"{args.level}.gds")
    if not os.path.isfile(gds):
        sys.exit(f"{args.dir}: hand-off incomplete, no {args.level}.gds")
    items = contents(args.level, args.dir)
    missing = [name for name, _, _ in items if not os.path.isfile(os.path.join(args.dir, name))
               or os.path.getsize(os.path.join(args.dir, name)) == 0]
    if missing:
        sys.exit(f"{args.dir}: hand-off incomplete, missing or empty: {' '.join(missing)}")
    listed = {name for name, _, _ in items} | {"MANIFEST.tsv"}
    stray = sorted(set(os.listdir(args.dir)) - listed)
    if stray:
        sys.exit(f"{args.dir}: files that no manifest entry describes: {' '.join(stray)}")

    # The extracted wires and the figures come from the sign-off run, so it must have read this layout.
    with open(args.signoff_report) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    for path in args.signed:
        # an ECO's run also reads its start layout, so the input is matched by its whole path
        keys = [key for key in inputs if os.path.abspath(key) == os.path.abspath(path)]
        if len(keys) != 1:
            sys.exit(f"{args.signoff_report}: names no input {path}")
        if inputs[keys[0]] != sha256(path):
            sys.exit(f"{path} is not the {keys[0]} that sign-off read ({args.signoff_report}); run sign-off again")
    check_stage_report(args.level, args.dir, args.signoff_report, args.signed)

    rows = []
    for name, what, made in items:
        path = os.path.join(args.dir, name)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{what}\t{made}\n")
    with open(manifest, "w") as handle:
        handle.write("file\tbytes\tsha256\tcontents\tmade by\n")
        handle.writelines(rows)
    print(f"{args.dir}/MANIFEST.tsv: {len(rows)} files; sign-off verdict {report.get('verdict', '?')}")


if __name__ == "__main__":
    main()
