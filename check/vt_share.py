import collections
import os
import sys

import odb

database, limit, report = sys.argv[1], float(sys.argv[2]), sys.argv[3]

if not os.path.isfile(database):
    sys.exit(f"FAIL vt_share: {database} does not exist")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# Taps, fill and decap (classes WELLTAP and SPACER) and end caps are
# physical only and left out of the count.
physical = collections.Counter()
flavours = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind == "BLOCK":
        continue
    if kind in ("CORE_WELLTAP", "CORE_SPACER") or kind.startswith("ENDCAP") or master.isFiller() or master.isEndCap():
        physical[master.getName()] += 1
        continue
    flavours[master.getName().rsplit("_", 1)[-1]] += 1

lines = [f"database: {database}", "", "| Vt | cells | share |", "|---|---|---|"]
total = sum(flavours.values())
for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    lines.append(f"| {name} | {flavours[flavour]} | {100 * flavours[flavour] / max(total, 1):.1f}% |")
unknown = sorted(set(flavours) - {"L", "R", "SL"})
lines.append(f"| all | {total} | |")
lines.append("")
lines.append("left out: " + (", ".join(f"{count} {name}" for name, count in sorted(physical.items())) or "nothing"))
share = flavours["SL"] / total if total else 0.0
if total == 0:
    lines.append("FAIL vt_share: the database holds no standard cells")
elif unknown:
    lines.append(f"FAIL vt_share: cells of no known Vt flavour ({', '.join(unknown)})")
elif share > limit:
    lines.append(f"FAIL vt_share: SLVT is {100 * share:.1f}% of {total} cells, above {100 * limit:.0f}%")
else:
    lines.append(f"PASS vt_share: SLVT is {100 * share:.1f}% of {total} cells, at most {100 * limit:.0f}%")
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if lines[-1].startswith("PASS") else 1)
