"""Clock arrival and offset of each scheduled pin in two skew schedule views; fails on any difference."""
import csv
import sys

TOLERANCE_PS = 0.1
FIELDS = ("planned_offset_ps", "latency_ss_ps", "offset_ss_ps", "latency_ff_ps", "offset_ff_ps")


def pins(path):
    with open(path) as text:
        return {row["pin"]: row for row in csv.DictReader(text)}


before, after = pins(sys.argv[1]), pins(sys.argv[2])
failures = 0
if set(before) != set(after):
    print(f"compare_schedule: FAIL the views schedule different pins: {sorted(set(before) ^ set(after))}")
    failures += 1
for pin in sorted(set(before) & set(after)):
    moved = {field: float(after[pin][field]) - float(before[pin][field]) for field in FIELDS}
    verdict = "same" if all(abs(value) <= TOLERANCE_PS for value in moved.values()) else "MOVED"
    failures += verdict != "same"
    print(f"compare_schedule: {pin} offset at SS {before[pin]['offset_ss_ps']} -> {after[pin]['offset_ss_ps']} ps, "
          f"at FF {before[pin]['offset_ff_ps']} -> {after[pin]['offset_ff_ps']} ps, {verdict}")
print(f"compare_schedule: {'PASS' if not failures else 'FAIL'} {len(after)} scheduled pins, "
      f"{failures} differ by more than {TOLERANCE_PS} ps")
sys.exit(1 if failures else 0)
