# ============================================================================
# antenna_gap.py : what the kit's antenna deck counts beyond check_antennas
# ============================================================================
# Probe behind the antenna stage's ratio margin (run record 'closure',
# section 2). Run under OpenROAD's Python:
#
#   openroad -python -exit runs/probes/antenna_gap.py DB.odb VERBOSE.rpt [FLOOR]
#
# VERBOSE.rpt is the report of 'check_antennas -verbose' on DB.odb. For each
# net whose highest cumulative ratio lies above FLOOR (default 150) against
# a required ratio of 200 (no diffusion credited on that layer), the probe
# adds up the shapes that the deck counts and check_antennas leaves out: the
# Metal1 pin shapes of the net's gates (from the cell library's LEF) and the
# port's pin shapes. Over the net's summed gate area that is the rise of the
# ratio in the deck; over its smallest gate area, an upper bound. It prints
# the twelve largest rises, the one of local_data[1] and the largest.
# It stops on a report without a net or on a line it does not know.
import collections
import os
import re
import sys

import odb

if len(sys.argv) < 3:
    sys.exit("usage: antenna_gap.py DB.odb VERBOSE.rpt [FLOOR]")
floor = float(sys.argv[3]) if len(sys.argv) > 3 else 150.0
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

# Metal1 pin area and gate area of each cell pin
m1 = collections.defaultdict(float)
gate = {}
macro = pin = layer = None
for line in open(lef):
    t = line.split()
    if not t:
        continue
    if t[0] == "MACRO":
        macro = t[1]
    elif t[0] == "PIN":
        pin = t[1]
    elif t[0] == "LAYER":
        layer = t[1]
    elif t[0] == "RECT" and pin and layer == "Metal1":
        x0, y0, x1, y1 = map(float, t[1:5])
        m1[(macro, pin)] += (x1 - x0) * (y1 - y0)
    elif t[0] == "ANTENNAGATEAREA":
        gate[(macro, pin)] = float(t[1])
    elif t[0] == "END" and len(t) > 1 and t[1] == pin:
        pin = None

# Highest cumulative ratio of each net against a required ratio of 200
known = re.compile(r"^(Net:|Pin:|Layer:|Partial area ratio:|Cumulative area ratio:|Required ratio:)")
band = {}
net = None
value = None
nets = 0
for line in open(sys.argv[2]):
    s = line.strip()
    if not s:
        continue
    if s.startswith("Net:"):
        net = s[4:].strip()
        nets += 1
    elif s.startswith("Cumulative area ratio:"):
        value = float(s.split(":")[1])
    elif s.startswith("Required ratio:"):
        m = re.match(r"Required ratio:\s*([\d.]+)", s)
        if m and value is not None and abs(float(m.group(1)) - 200.0) < 1e-6 and value > floor:
            band[net] = max(band.get(net, 0.0), value)
        value = None
    elif not known.match(s):
        sys.exit("antenna_gap: cannot parse '%s'" % s)
if nets == 0:
    sys.exit("antenna_gap: no net in %s" % sys.argv[2])

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rows = []
for name, ratio in band.items():
    n = block.findNet(name)
    extra = 0.0
    gates = []
    for it in n.getITerms():
        key = (it.getInst().getMaster().getName(), it.getMTerm().getName())
        if key in gate:
            gates.append(gate[key])
            extra += m1.get(key, 0.0)
    for bt in n.getBTerms():
        for bp in bt.getBPins():
            for box in bp.getBoxes():
                extra += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    if gates:
        rows.append((extra / sum(gates), ratio, name, extra / min(gates), len(gates)))
if not rows:
    sys.exit("antenna_gap: no net above %.0f" % floor)
rows.sort(reverse=True)
for r in rows[:12] + [r for r in rows if r[2] == "local_data[1]"]:
    print("antenna_gap: rise %.2f  check_antennas %.2f  %s  (smallest-gate bound %.2f, %d gates)" % r)
print("antenna_gap: %d nets above %.0f without diffusion credit; largest rise %.2f (%s)" % (len(rows), floor, rows[0][0], rows[0][2]))
