#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

RUNS = ("workload", "idle", "quarter")
TILES = 8


def write_config(path, level, config, run, tile_mw=None):
    lines = [
        "# written by flow/power_ratio.py",
        f'include = "signoff/{config}.toml"',
        f'name = "{level}-{run}"',
        "",
        "[power]",
        f'workload = "test={run}"',
    ]
    if tile_mw is not None:
        lines.append(f"macro_mw.jtok_tile = {tile_mw:.6g}")
    path.write_text("\n".join(lines) + "\n")


def power_figures(folder):
    """The power check's figures of one run, or the reason that there are none."""
    report = folder / "report.json"
    if not report.is_file():
        return None, f"no {report}"
    try:
        data = json.loads(report.read_text())
    except ValueError as error:
        return None, f"{report} does not parse: {error}"
    check = data.get("checks", {}).get("power")
    if not check:
        return None, f"{report} has no power check"
    if check.get("status") != "pass":
        failed = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        return None, f"power check {check.get('status')}: {'; '.join(failed)}"
    # a check's figures are tables with the number under value
    figures = {key: value.get("value") if isinstance(value, dict) else value for key, value in (check.get("figures") or {}).items()}
    missing = [key for key in ("power_mw", "macro_power_mw", "workload_ns") if not isinstance(figures.get(key), (int, float))]
    if missing:
        return None, f"{report} lacks {', '.join(missing)}"
    return figures, None


def cell_power(figures):
    # Power of every instance that is not a macro or pad: the tiles and
    # SRAMs at the top are macros, and a macro_mw setting adds to them.
    return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)


def signoff_run(config, folder, jobs, log):
    command = ["signoff", "run", str(config), "--only", "power", "-j", str(jobs), "--out", str(folder)]
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    log.write(f"exit {result.returncode}\n")
    log.flush()


def main():
    parser = argparse.ArgumentParser(description="idle and quarter-load standard-cell power as ratios to full load")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--idle-max", type=float, default=0.15)
    parser.add_argument("--quarter-max", type=float, default=0.40)
    parser.add_argument("--no-run", action="store_true", help="read the run folders that exist")
    parser.add_argument("--run-levels", nargs="+", default=["jtok_tile", "jtok"],
                        help="levels whose power runs are made; the others' run folders are read as they are")
    parser.add_argument("--top-config", default="jtok", help="the sign-off configuration of the top's final database")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    bars = {"idle": options.idle_max, "quarter": options.quarter_max}
    figures = {}
    problems = []

    # runs, the tile ahead of the top
    log = None if options.no_run else open(out / "runs.log", "w")
    for level in ("jtok_tile", "jtok"):
        for run in RUNS:
            name = f"{level}-{run}"
            folder = out / name
            tile = figures.get(("jtok_tile", run))
            if level == "jtok" and tile is None:
                problems.append(f"{name}: not run, the tile has no power for test={run}")
                continue
            if log and level in options.run_levels:
                config = out / f"{name}.toml"
                if level == "jtok":
                    write_config(config, level, options.top_config, run, tile["power_mw"])
                else:
                    write_config(config, level, level, run)
                signoff_run(config, folder, options.jobs, log)
            found, reason = power_figures(folder)
            if found is None:
                problems.append(f"{name}: {reason}")
                continue
            figures[(level, run)] = found
    if log:
        log.close()

    # table
    lines = [
        f"Power in mW of the runs under {out}. Cells means standard cells, that is all",
        "but macros and pads. The block's cells are the top's and eight tiles'.",
        "",
        f"{'run':<10}{'top':>10}{'top cells':>11}{'tile':>10}{'tile cells':>12}{'block cells':>13}{'ratio':>8}{'bar':>7}  result",
    ]
    block = {}
    for run in RUNS:
        top = figures.get(("jtok", run))
        tile = figures.get(("jtok_tile", run))
        if top is None or tile is None:
            lines.append(f"{run:<10}{'not run':>10}")
            continue
        block[run] = cell_power(top) + TILES * cell_power(tile)
        row = f"{run:<10}{top['power_mw']:>10.3f}{cell_power(top):>11.3f}{tile['power_mw']:>10.3f}{cell_power(tile):>12.3f}{block[run]:>13.3f}"
        if run in bars and block.get("workload", 0) > 0:
            ratio = block[run] / block["workload"]
            result = "PASS" if ratio <= bars[run] else "FAIL"
            if result == "FAIL":
                problems.append(f"{run}: ratio {ratio:.3f} is above {bars[run]:.2f}")
            row += f"{ratio:>8.3f}{bars[run]:>7.2f}  {result}"
        lines.append(row)
    if "workload" in block and block["workload"] <= 0:
        problems.append("workload: no standard-cell power at full load")
    for run in bars:
        if run not in block:
            problems.append(f"{run}: no ratio")

    # activity
    lines += ["", "Activity (bench run, simulated time, clock and leakage power)", ""]
    for level in ("jtok_tile", "jtok"):
        for run in RUNS:
            found = figures.get((level, run))
            if found is not None:
                lines.append(f"{level + '-' + run:<20}test={run}, {found['workload_ns']:.0f} ns, "
                             f"{found.get('clock_power_mw', float('nan')):.3f} mW clock, "
                             f"{found.get('leakage_power_mw', float('nan')):.3f} mW leakage")
    if not figures:
        lines.append("none")
    lines += ["", f"The top counts each of its {TILES} tiles at the tile's own power for the same run (macro_mw.jtok_tile).", ""]

    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("POWER RATIOS FAIL" if problems else "POWER RATIOS PASS")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
