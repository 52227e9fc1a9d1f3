"""Prints a short excerpt of a sign-off report (report.json): verdict, failing items, slack by
mode and corner, power and IR drop, for runs/."""
import json
import sys

report = json.load(open(sys.argv[1]))
figures = report.get("figures", {})
print(f"{report['name']}: {report['verdict']}")
failing = []
for check, result in report["checks"].items():
    status = result.get("status")
    if status not in ("pass", "n/a", "not_applicable", "na"):
        items = [item for item in result.get("items", []) if item.get("status") != "pass"]
        failing.append((check, status, items))
for check, status, items in failing:
    print(f"  {status.upper()} {check}")
    for item in items[:6]:
        print(f"    {item['name']}: {item.get('text', '')[:160]}")
print("  slack (ns), by mode and corner:")
for key in sorted(figures):
    if key.startswith(("setup_slack_", "hold_slack_")) and key.count("_") > 3:
        print(f"    {key[:-3]}: {figures[key]:+.3f}")
for key in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns", "power_mw", "clock_power_mw", "macro_power_mw",
            "leakage_power_mw", "ir_drop_pct", "ir_drop_mv", "placed_cells", "cell_area_um2", "utilisation_pct",
            "wire_length_um", "vias"):
    if key in figures:
        value = figures[key]
        print(f"  {key}: {value:.4g}" if isinstance(value, float) else f"  {key}: {value}")
print("  checks of note:")
for check in ("goals", "lock", "mutants"):
    for item in report["checks"].get(check, {}).get("items", []):
        print(f"    {check} {item['name']}: {item.get('text', '').split('; see ')[0][:160]}")
if "record" in report["checks"]:
    print(f"    record: {report['checks']['record'].get('status')}")
