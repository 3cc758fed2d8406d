# Probe: span of the registers behind each clock gate's output net (copies included) on a placed database
# Usage: openroad -python -exit gate_spread.py DB; the alignment buffer's mean uses the metric of
# runs/r20_probes/align_entry_spread.py (x span plus y span), which groups by entry name and so misses copies
import statistics
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
spans = []
for inst in block.getInsts():
    if "lgcp" not in inst.getMaster().getName():
        continue
    out = inst.findITerm("GCLK").getNet()
    if out is None:
        continue
    pts = [it.getInst().getLocation() for it in out.getITerms() if it.isInputSignal()]
    if not pts:
        continue
    xs = [p[0] / 1000 for p in pts]; ys = [p[1] / 1000 for p in pts]
    spans.append((max(xs) - min(xs) + max(ys) - min(ys), inst.getName(), len(pts), min(xs), max(xs), min(ys), max(ys)))
spans.sort(reverse=True)
print("gates", len(spans))
for s in spans[:15]:
    print("%.0f %s n=%d x %.0f-%.0f y %.0f-%.0f" % s)
al = [s[0] for s in spans if "align" in s[1]]
print("align: n=%d mean %.0f max %.0f" % (len(al), statistics.mean(al), max(al)))
