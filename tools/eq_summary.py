import json
import sys

report = json.load(open(sys.argv[1]))
resources = report.get("resources") or {}
print(f"verdict: {report['verdict']} (exit {report['exit_code']}) in {resources.get('wall_s', 0):.0f} s, "
      f"peak {resources.get('peak_rss_mb', 0)} MB")
if report.get("claim"):
    print(f"claim: {report['claim']}")
print(f"hints: {report.get('hints')}")

for design in report.get("designs", []):
    points = design["compare_points"]
    variables = design["free_variables"]
    print(f"{design['role']}: {points['collected']} compare points ({points['top_outputs']} outputs, "
          f"{points['sequential_inputs']} register pins, {points['other']} macro and other pins), "
          f"one-sided {points['one_sided']}, open {points['open']}; {variables['sequential_outputs']} stores, "
          f"one-sided inputs {variables['one_sided']}")

counted = report.get("counted") or {}
if counted:
    print(f"compared: {counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} macro pins; "
          f"stores {counted.get('stores')}")
for reason in report.get("reasons", []):
    print(f"reason: {reason['code']}: {reason['detail']}")
    for item in reason.get("objects", [])[:10]:
        print(f"  {item}")
for difference in report.get("comparison", {}).get("differences", [])[:10]:
    print(f"difference: golden {difference.get('golden')}, candidate {difference.get('candidate')}, "
          f"{difference.get('frames')} frames, witness of {len(difference.get('witness') or {})} inputs")
