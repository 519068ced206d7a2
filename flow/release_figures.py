#!/usr/bin/env python3
"""Figures of one layout for the release table, from its build folder.

Reads the flow's clock report of the last stage (<stage>_clock.rpt), the
own final check's log, the sign-off command's report.json and the times of
the build folder's files, and prints one figure a line.  It judges nothing.
A missing file, section or figure stops it with an error: it prints no
figure that it could not read.

usage: release_figures.py BUILD_DIR SIGNOFF_DIR [STAGE]
"""
import glob
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"release_figures: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def clock_rows(path):
    """The flow's clock report: {(group, clock): {column: value}} and counts."""
    rows, counts, header = {}, {}, None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "group":
            header = words[2:]
        elif len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif header and len(words) == len(header) + 2:
            rows[(words[0], words[1])] = dict(zip(header, map(float, words[2:])))
        else:
            fail(f"{path}: unparsed line: {line}")
    for key in [("all", "clk"), ("all", "lite_clk")]:
        if key not in rows:
            fail(f"{path}: no row {' '.join(key)}")
    for key in ["clock_buffers", "hold_buffers"]:
        if key not in counts:
            fail(f"{path}: no count {key}")
    return rows, counts


# each stage: its key, then the files that it writes (the last one ends it)
STAGES = [
    ("synth", ["synth.v", "synth.log"]),
    ("floorplan", ["floorplan.odb", "floorplan.log"]),
    ("pdn", ["pdn.odb", "pdn.log"]),
    ("scan", ["scan.odb", "scan.log", "scan_chains.rpt"]),
    ("place", ["place.odb", "place.log", "place_*.rpt"]),
    ("cts", ["cts.odb", "cts.log", "cts_*.rpt"]),
    ("grt", ["grt.odb", "grt.log", "grt_*.rpt", "grt_reports.out"]),
    ("route", ["route.odb", "route.log", "route.spef", "route_*.rpt"]),
    ("eco_place", ["eco_place.odb", "eco_place.log", "eco_second.log", "eco_shift.log"]),
    ("eco", ["eco.odb", "eco.log", "eco.out", "eco_clock.rpt", "eco_timing.rpt", "eco_electrical.rpt"]),
    ("vt", ["vt.odb", "vt.log", "vt.out", "vt_shift.log", "vt_shift.out"]),
    ("final", ["final.gds", "final.odb", "final.log"]),
]


def stage_minutes(build):
    """Minutes from each stage's key to its last file, where the key is newer
    than the stage before it (a stage that did not run is left out)."""
    times = []
    for stage, patterns in STAGES:
        key = os.path.join(build, f"{stage}.key")
        files = [f for p in patterns for f in glob.glob(os.path.join(build, p))]
        if not os.path.isfile(key) or not files:
            fail(f"stage {stage}: key or outputs missing in {build}")
        start = os.path.getmtime(key)
        end = max(os.path.getmtime(f) for f in files)
        times.append((stage, (end - start) / 60.0))
    return times


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.strip().splitlines()[-1])
    build, signoff = sys.argv[1], sys.argv[2]
    stage = sys.argv[3] if len(sys.argv) == 4 else "vt"
    out = []

    rows, counts = clock_rows(os.path.join(build, f"{stage}_clock.rpt"))
    clk, lite = rows[("all", "clk")], rows[("all", "lite_clk")]
    out.append(("skew within clk at SS / FF (ps)", f"{clk['ss_skew']:.1f} / {clk['ff_skew']:.1f}"))
    out.append(("clk registers at SS, min / mean / max (ps)",
                f"{clk['ss_min']:.1f} / {clk['ss_mean']:.1f} / {clk['ss_max']:.1f}"))
    out.append(("lite_clk mean against clk mean at SS / FF (ps)",
                f"{lite['ss_mean'] - clk['ss_mean']:+.1f} / {lite['ff_mean'] - clk['ff_mean']:+.1f}"))
    out.append(("clock buffers", f"{counts['clock_buffers']:,}"))
    out.append(("hold buffers", f"{counts['hold_buffers']:,}"))

    match = re.search(r"SLVT share ([0-9.]+)% \((\d+) of (\d+) cells\)", read(os.path.join(build, "check_final.log")))
    if not match:
        fail("check_final.log: no SLVT share line")
    out.append(("SLVT share", f"{match.group(1)}% ({int(match.group(2)):,} of {int(match.group(3)):,} cells)"))

    report = json.loads(read(os.path.join(signoff, "report.json")))
    figures = {}
    for check in report["checks"].values():
        for name, figure in check.get("figures", {}).items():
            figures[name] = figure["value"]

    def figure(name):
        if name not in figures:
            fail(f"report.json: no figure {name}")
        return figures[name]

    out.append(("verdict", report["verdict"] if isinstance(report["verdict"], str) else json.dumps(report["verdict"])))
    out.append(("cell area (um2)", f"{figure('cell_area_um2'):,.1f}"))
    out.append(("power (mW)", f"{figure('power_mw'):.1f}"))
    out.append(("wire (um)", f"{figure('wire_length_um'):,.0f}"))
    for mode in ["func", "shift"]:
        for corner in ["SS", "TT", "FF"]:
            setup = figure(f"setup_slack_{mode}_{corner}_ns") * 1000
            hold = figure(f"hold_slack_{mode}_{corner}_ns") * 1000
            out.append((f"setup / hold, {mode} at {corner} (ps)", f"{setup:+.1f} / {hold:+.1f}"))
    out.append(("clock slew at TT (ps)", f"{figure('clock_slew_ps'):.1f}"))
    out.append(("port register skew (ps)", f"{figure('port_skew_ns') * 1000:.1f}"))
    out.append(("sign-off clock skew (ps)", f"{figure('clock_skew_ns') * 1000:.1f}"))
    out.append(("sign-off clock latency (ps)", f"{figure('clock_latency_ns') * 1000:.1f}"))

    for name, minutes in stage_minutes(build):
        out.append((f"stage {name} (minutes)", f"{minutes:.1f}"))
    marker = os.path.join(signoff, ".signoff")
    if not os.path.isfile(marker):
        fail(f"{marker} is missing")
    minutes = (os.path.getmtime(os.path.join(signoff, "report.json")) - os.path.getmtime(marker)) / 60.0
    out.append(("sign-off command (minutes)", f"{minutes:.1f}"))

    width = max(len(name) for name, _ in out)
    for name, value in out:
        print(f"{name:<{width}}  {value}")


if __name__ == "__main__":
    main()
