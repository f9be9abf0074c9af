import json
import sys

# The block's share of the chip's 2% static drop, the other 1% being the chip grid's
LIMIT_PCT = 1.0

path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/hsp/report.json"
try:
    with open(path) as report_file:
        report = json.load(report_file)
except (OSError, ValueError) as error:
    print(f"FAIL ir_share: cannot read {path}: {error}")
    sys.exit(1)

figures = dict(report.get("checks", {}).get("ir", {}).get("figures", {}))
figures.update(report.get("figures", {}))
if "ir_drop_pct" not in figures:
    print(f"FAIL ir_share: {path} has no ir_drop_pct, so the drop analysis did not run")
    sys.exit(1)

drop = float(figures["ir_drop_pct"])
text = f"{drop:.3f}% static drop from the strap ends, at most {LIMIT_PCT:.1f}%"
if drop > LIMIT_PCT:
    print(f"FAIL ir_share: {text}")
    sys.exit(1)
print(f"PASS ir_share: {text}")
