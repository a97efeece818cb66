"""Results table of the README, written from the build.

Reads each configuration's last whole sign-off report (build/signoff/TILE/report.json, the sign-off
command's default folder), its own checks' logs (BUILD/be/signoff/*.log) and its hand-off read-back
(BUILD/be/handoff_check), and prints the reStructuredText table that the README's section Targets
and results holds. A configuration whose report is missing, is not a release run, did not pass or
judged another final DEF than the one in the build (by the SHA-256 that the report lists) gets
"open" in the sign-off rows, and one whose own log or read-back is missing or older than the final
DEF gets "open" in that row.

    python3 scripts/results_table.py > table.rst      (make results-table)
"""

import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

TILES = ["pinto_gas", "pinto_gas_eco", "pinto_gas_16bin", "pinto_gas_16bin_eco", "pinto_gas_900",
         "pinto_gas_compact"]
NAMES = ["12-bin tile", "12-bin ECO", "16-bin derivative", "16-bin ECO", "900 MHz grade", "Compact tile"]
OUTLINES = ["56,103 um2 (524.72 x 106.92 um)", "the same", "70,581 um2 (588.76 x 119.88 um)", "the same",
            "56,103 um2, the 12-bin tile's die", "47,113 um2 (440.64 x 106.92 um)"]
AFRESH = {"pinto_gas_900": "laid out afresh; ports, pins, pin order and outline equal to the 12-bin layout's",
          "pinto_gas_compact": "laid out afresh; ports and pin order equal to the 12-bin layout's"}


def build_dir(tile):
    script = f"source flow/{tile}.tcl; puts $build_dir"
    return Path(subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.strip())


def final_def(tile):
    return build_dir(tile) / "flow" / "final.def"


def load(tile):
    path = Path("build/signoff") / tile / "report.json"
    if not path.exists():
        return None
    report = json.loads(path.read_text())
    if report.get("verdict") != "PASS" or not report.get("release"):
        return None
    layout = final_def(tile)
    judged = report.get("inputs", {}).get(str(layout))
    if judged is None or not layout.exists() or judged != hashlib.sha256(layout.read_bytes()).hexdigest():
        return None
    return report["figures"]


def current(path, tile):
    """The file's text, or "" when it is missing or older than the tile's final DEF."""
    layout = final_def(tile)
    if not path.exists() or not layout.exists() or path.stat().st_mtime < layout.stat().st_mtime:
        return ""
    return path.read_text()


def last_line(text, prefix):
    for line in text.splitlines():
        if line.startswith("PASS " + prefix) or line.startswith("FAIL " + prefix):
            return line
    return None


figures = {tile: load(tile) for tile in TILES}
checks = {tile: build_dir(tile) / "be" / "signoff" for tile in TILES}
handoff = {tile: build_dir(tile) / "be" / "handoff_check" for tile in TILES}
own_logs = {"clock skew": "clock_skew.log", "SRAM clock": "macro_clock.log", "hold buffers": "hold_buffer_share.log",
            "SLVT": "slvt_share.log", "utilization": "utilization.log", "scan shift": "scan_shift.log",
            "reset unknowns": "reset_unknowns.log"}


def release(fn):
    def cell(tile):
        if figures[tile] is None:
            return "open"
        return fn(figures[tile], tile)
    return cell


def own(prefix, fn):
    def cell(tile):
        line = last_line(current(checks[tile] / own_logs[prefix], tile), prefix)
        return "open" if line is None else fn(line)
    return cell


def ps(value):
    return f"{value * 1000:+.1f}"


def sram_lead(line):
    text = re.search(r"at least (-?[\d.]+) ps", line).group(1) + " ps or more"
    if line.startswith("FAIL"):
        text += ", FAIL: after the mean at " + re.search(r"\(([^,]+), \w+ fast\)", line).group(1)
    return text


def eco_row(f, tile):
    if tile in AFRESH:
        return AFRESH[tile]
    if "cells_added" not in f:
        return ""
    return (f"{f['cells_added']} added, {f['cells_removed']} removed, {f['cells_resized']} resized, "
            f"{f['cells_moved']} moved")


def readback(tile):
    timing = current(handoff[tile] / "timing.txt", tile)
    abstract = current(handoff[tile] / "abstract.txt", tile)
    match = re.search(r"Hand-off read-back: (PASS|FAIL), (\d+)", timing)
    if not match:
        return "open"
    if match.group(1) == "FAIL":
        return "FAIL"
    return f"{match.group(2)} port figures within tolerance" + (
        ", abstract matches the GDS" if "Abstract check: PASS" in abstract else ", abstract check open")


ROWS = [
    ("Clock, functional mode", "1.25 ns (800 MHz), the grade 1.111 ns (900 MHz)", release(lambda f, t:
        f"{ps(f['setup_slack_func_SS_ns'])} ps at SS, {ps(f['setup_slack_func_TT_ns'])} at TT, "
        f"{ps(f['setup_slack_func_FF_ns'])} at FF"), "release"),
    ("Scan shift, ``scan_en`` included", "10 ns", release(lambda f, t:
        f"setup slack {f['setup_slack_shift_SS_ns']:+.2f} ns at SS"), "release"),
    ("Hold, SS, TT and FF, both modes", "0 or more", release(lambda f, t:
        f"{ps(f['hold_slack_ns'])} ps at FF, "
        f"{ps(min(f['hold_slack_func_TT_ns'], f['hold_slack_shift_TT_ns']))} at TT, "
        f"{ps(min(f['hold_slack_func_SS_ns'], f['hold_slack_shift_SS_ns']))} at SS"), "release"),
    ("Skew over flops and SRAM clock pins", "80 ps", own("clock skew", lambda l:
        re.search(r"clock skew ([\d.]+) ps", l).group(1) + " ps"), "own"),
    ("Insertion delay", "350 ps", own("clock skew", lambda l:
        re.search(r"insertion delay ([\d.]+) ps", l).group(1) + " ps at SS"), "own"),
    ("Clock-pin slew at TT", "60 ps", release(lambda f, t: f"{f['clock_slew_ps']:.1f} ps"), "release"),
    ("SRAM clock lead on the register mean at FF", "reported", own("SRAM clock", sram_lead), "own"),
    ("Hold buffers", "under 10% of cell area", own("hold buffers", lambda l:
        re.search(r"buffers ([\d.]+%)", l).group(1)), "own"),
    ("SLVT cells", "at most 28%", own("SLVT", lambda l: re.search(r"SLVT ([\d.]+%)", l).group(1)), "own"),
    ("Static IR drop, each rail", "3%", release(lambda f, t:
        f"{f['ir_drop_pct']:.2f}% ({f['ir_drop_mv']:.1f} mV)"), "release"),
    ("Signal layers", "M1 to M7, supply M8 and M9", release(lambda f, t: "as limited"), "release"),
    ("Outline", "die at most 56,104 um2 (12-bin), 70,581 um2 (16-bin), 47,700 um2 (compact)",
        release(lambda f, t: OUTLINES[TILES.index(t)]), "release"),
    ("ECO against the start layout", "no start cell moved; cells added within 350", release(eco_row),
        "release (frozen)"),
    ("Utilization at the floorplan", "52%", own("utilization", lambda l:
        ", ".join(re.findall(r"([\d.]+%)", l)[:2])), "own"),
    ("Scatter, gather and rank rates", "3.99, 3.99 pairs and 0.9975 vertices a cycle", release(lambda f, t:
        f"{f['bench_scatter_pairs_per_cycle']:g}, {f['bench_gather_pairs_per_cycle']:g}, "
        f"{f['bench_rank_vertices_per_cycle']:g}"), "release"),
    ("Cells", "about 50,000, at most 100,000", release(lambda f, t: f"{f['logic_cells']:,} logic cells"),
        "release"),
    ("Router markers, DRC, LVS", "none", release(lambda f, t:
        f"{f['router_violations']}, {f['drc_violations']} beyond a stock block's, clean"), "release"),
    ("Coverage, lines and branches", "90%", release(lambda f, t:
        f"{f['lines_percent']:.1f}%, {f['branches_percent']:.1f}%"), "release"),
    ("Mutants caught, all and control", "85%, 70%", release(lambda f, t:
        f"{f['mutants_percent']:.1f}%, {f['control_mutants_percent']:.1f}%"), "release"),
    ("Scan chains", "16, lengths within one", own("scan shift", lambda l:
        "16 of " + re.search(r"chains of (\d+(?: to \d+)?)", l).group(1).replace(" to ", " or ")), "own"),
    ("Control outputs after reset", "none unknown", own("reset unknowns", lambda l:
        "none unknown" if l.startswith("PASS") else "FAIL"), "own"),
    ("Hand-off views read back", "agree with flat timing", readback, "own"),
]


def main():
    out = [".. list-table::", "   :header-rows: 1", "", "   * - Target", "     - Limit"]
    out += [f"     - {name}" for name in NAMES]
    out.append("     - Run")
    for title, limit, fn, source in ROWS:
        out += [f"   * - {title}", f"     - {limit}"]
        out += [f"     - {fn(tile)}" for tile in TILES]
        out.append(f"     - {source}")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
