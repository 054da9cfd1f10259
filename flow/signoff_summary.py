#!/usr/bin/env python3
"""Short summary of a signoff report: the verdict, each failing check with its failing items, key figures."""
import json
import sys

report = json.load(open(sys.argv[1]))
checks = report["checks"]
failed = {name: check for name, check in checks.items() if check["status"] in ("fail", "error")}
print(f"sign-off {report['verdict']}: {len(checks)} checks run, {len(failed)} failed")
for name, check in failed.items():
    items = [item for item in check.get("items", []) if item["status"] in ("fail", "error")]
    print(f"  {name}: {len(items)} failing items")
    for item in items[:4]:
        print(f"    {item['name']}: {item['text'][:160]}")

figures = report.get("figures", {})
wanted = ["setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "router_violations", "cell_area_um2",
          "utilisation_pct", "power_mw", "ir_drop_pct"]
shown = [f"{key} {figures[key]:.4g}" for key in wanted if isinstance(figures.get(key), (int, float))]
if shown:
    print("  figures: " + ", ".join(shown))
