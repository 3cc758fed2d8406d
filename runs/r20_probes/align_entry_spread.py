# Probe: span of the flops behind each alignment-buffer entry (one clock gate each) on a placed database
# Usage: openroad -python -exit align_entry_spread.py DB; prints (entry, flops, x span, y span, x min, y min) in um
import sys, odb, re, collections
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
groups = collections.defaultdict(list)
for i in b.getInsts():
    m = re.match(r"u_align_buffer\.g_entry\\\[(\d+)\\\]\.", i.getName())
    if m and i.getMaster().getName().startswith("sg13g2_sdf"):
        x, y = i.getLocation(); groups[int(m.group(1))].append((x/1000, y/1000))
rows = []
for k, pts in groups.items():
    xs = [p[0] for p in pts]; ys = [p[1] for p in pts]
    rows.append((k, len(pts), round(max(xs)-min(xs)), round(max(ys)-min(ys)), round(min(xs)), round(min(ys))))
rows.sort(key=lambda r: -(r[2]+r[3]))
for r in rows[:12]: print(r)
print("entries", len(rows), "mean span", sum(r[2]+r[3] for r in rows)/len(rows))
