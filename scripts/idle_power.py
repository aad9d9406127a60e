import argparse
import json
import pathlib
import subprocess
import sys

LIMIT_PCT = 15.0

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--idle-window", default="idle")
parser.add_argument("--config", default="signoff/roe.toml")
args = parser.parse_args()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def cell_power(window):
    config = out / ("roe_%s_window.toml" % window)
    config.write_text(
        'include = "%s"\n[power]\nfrom_ns = "%s_start_ns"\nto_ns = "%s_end_ns"\n'
        % (args.config, window, window))
    folder = out / window
    run = subprocess.run(
        ["signoff", "run", str(config), "--only", "power", "--out", str(folder)],
        capture_output=True, text=True)
    (out / ("%s.log" % window)).write_text(run.stdout + run.stderr)
    report = folder / "report.json"
    if run.returncode != 0 or not report.exists():
        sys.exit("idle_power: FAIL the power run of the %s window did not pass (%s)"
                 % (window, out / ("%s.log" % window)))
    figures = json.loads(report.read_text()).get("figures", {})
    try:
        total = figures["power_mw"]
        macros = figures["macro_power_mw"]
        pads = figures["pad_power_mw"]
    except KeyError as missing:
        sys.exit("idle_power: FAIL no figure %s in %s" % (missing, report))
    return total - macros - pads


busy = cell_power("busy")
idle = cell_power(args.idle_window)
if busy <= 0:
    sys.exit("idle_power: FAIL no standard-cell power in the busy window")
ratio = 100.0 * idle / busy
verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
print("idle_power: %s idle %.3f mW, full load %.3f mW of standard cells, %.1f%% (at most %.0f%%)"
      % (verdict, idle, busy, ratio, LIMIT_PCT))
sys.exit(0 if verdict == "PASS" else 1)
