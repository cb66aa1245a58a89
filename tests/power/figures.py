import json
import sys
from pathlib import Path

BOUNDS = {"bench_loop_cycles": 10, "bench_cycles_per_feature": 420}

path = Path(sys.argv[1])
failures = []
try:
    figures = json.loads(path.read_text())["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    figures = {}
    failures.append(f"{path} gives no figures ({error.__class__.__name__}: {error})")
for name, bound in BOUNDS.items():
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        failures.append(f"{name} is absent from {path}")
        continue
    print(f"{name} {value:g}, at most {bound}")
    if value > bound:
        failures.append(f"{name} is {value:g}, over {bound}")
for message in failures:
    print(f"FAIL {message}")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
