import json
import sys

report_path, target = sys.argv[1], float(sys.argv[2])
with open(report_path) as f:
    report = json.load(f)

fmax = report.get("fmax")
if not fmax:
    sys.exit(f"{report_path}: no fmax section")

ok = True
for clock, entry in sorted(fmax.items()):
    achieved = entry["achieved"]
    verdict = "met" if achieved >= target else "MISSED"
    ok &= achieved >= target
    print(f"{clock}: {achieved:.1f} MHz against {target:.0f} MHz, {verdict}")

util = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
    if cell in util:
        print(f"{cell}: {util[cell]['used']}")

sys.exit(0 if ok else 1)
