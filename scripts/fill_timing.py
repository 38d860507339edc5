import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("without_fill", help="report.json of the sign-off run on the routed block")
parser.add_argument("with_fill", help="report.json of the run on the copy with grounded fill")
parser.add_argument("--power-max", type=float, required=True)
parser.add_argument("--slew-max", type=float, required=True)
args = parser.parse_args()


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"fill_timing: cannot read {path}: {error}")
    if "figures" not in report or "checks" not in report:
        sys.exit(f"fill_timing: {path} has no figures or checks")
    return report


without_fill = load(args.without_fill)
with_fill = load(args.with_fill)
failures = []

# the checks that the fill run must hold, each passed
for name in ("parasitics", "slack", "clocks", "electrical", "power"):
    check = with_fill["checks"].get(name)
    if not isinstance(check, dict):
        failures.append(f"check {name} did not run with fill")
    elif check.get("status") != "pass":
        failures.append(f"check {name} with fill: {check.get('status')}")


def figure(report, name, label):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        failures.append(f"{label}: no figure {name}")
        return None
    return float(value)


# Grounded fill bounds each net's capacitance from above, which bounds setup, slew and power. It
# also delays the data of a hold path, so hold takes the worse of the two runs.
print(f"{'figure':42s} {'without fill':>13s} {'with fill':>10s} {'judged':>10s}")
for mode in ("func", "shift", "capture"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        for side in ("setup", "hold"):
            name = f"{side}_slack_{mode}_{corner}_ns"
            before = figure(without_fill, name, "without fill")
            after = figure(with_fill, name, "with fill")
            if before is None or after is None:
                continue
            judged = after if side == "setup" else min(before, after)
            print(f"{name:42s} {before:13.3f} {after:10.3f} {judged:10.3f}")
            if judged < 0:
                failures.append(f"{name} {judged:.3f} ns")
for name, limit in (("clock_slew_ps", args.slew_max), ("power_mw", args.power_max)):
    before = figure(without_fill, name, "without fill")
    after = figure(with_fill, name, "with fill")
    if before is None or after is None:
        continue
    print(f"{name:42s} {before:13.3f} {after:10.3f} {after:10.3f}")
    if after > limit:
        failures.append(f"{name} {after:.3f} over {limit}")
for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns"):
    before = figure(without_fill, name, "without fill")
    after = figure(with_fill, name, "with fill")
    if before is not None and after is not None:
        print(f"{name:42s} {before:13.3f} {after:10.3f}")

for line in failures:
    print(f"FAIL {line}")
print("FILL TIMING PASS" if not failures else "FILL TIMING FAIL")
sys.exit(1 if failures else 0)
