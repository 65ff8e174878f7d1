import sys
import tomllib

configuration, report = sys.argv[1:3]
with open(configuration, "rb") as stream:
    frozen = tomllib.load(stream).get("frozen", {})
listed = set(frozen.get("except", []))

# Removed and moved cells change the placement, and an added register
# changes the clock tree's sinks. Added gates change neither.
reported = set()
with open(report) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) < 3:
            continue
        kind, name, cell = fields[:3]
        register = cell.startswith(("SDF", "DFF"))
        if kind in ("removed", "moved") or (kind == "added" and register):
            reported.add(name)

missing = sorted(reported - listed)
extra = sorted(listed - reported)
for name in missing:
    print(f"not excepted in {configuration}: {name}")
for name in extra:
    print(f"excepted but not changed by the ECO: {name}")
if missing or extra:
    print(f"ECO EXCEPT FAIL: {len(missing)} missing, {len(extra)} extra")
    sys.exit(1)
print(f"ECO EXCEPT PASS: {len(listed)} cells")
