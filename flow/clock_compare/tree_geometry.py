# ============================================================================
# tree_geometry.py : clock nets with depth and routed layers
# ============================================================================
import os, re, odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
clock_cell = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")

def lengths(net):
    wire = net.getWire()
    result = {}
    if wire is None:
        return result
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    last = None
    layer = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = None
            layer = dec.getLayer().getName()
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = dec.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = dec.getPoint()[:2] if op == odb.dbWireDecoder.POINT else dec.getPoint_ext()[:2]
            layer = dec.getLayer().getName()
            if last is not None and last[2] == layer:
                result[layer] = result.get(layer, 0) + (abs(point[0]-last[0]) + abs(point[1]-last[1])) / dbu
            last = (point[0], point[1], layer)
    return result

out = open(os.environ["OUT"], "w")
root = block.findBTerm("clk").getNet()
pending = [(root, 0, "-")]
seen = set()
while pending:
    net, depth, parent = pending.pop(0)
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    driver = "port"; master = "-"; x = y = 0.0
    for it in net.getITerms():
        if it.isOutputSignal():
            driver = it.getInst().getName(); master = it.getInst().getMaster().getName()
            x, y = [v / dbu for v in it.getInst().getLocation()]
    loads = 0; buffers = 0
    xs = []; ys = []
    for it in net.getITerms():
        if not it.isInputSignal():
            continue
        inst = it.getInst()
        ok, px, py = it.getAvgXY()
        if ok:
            xs.append(px / dbu); ys.append(py / dbu)
        loads += 1
        if clock_cell.match(inst.getMaster().getName()) and it.getMTerm().getName() not in ("ENA", "SE"):
            buffers += 1
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append((output.getNet(), depth + 1, net.getName()))
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0
    layer_lengths = lengths(net)
    total = sum(layer_lengths.values())
    text = " ".join(f"{k}:{v:.1f}" for k, v in sorted(layer_lengths.items()))
    out.write(f"{net.getName()}\t{driver}\t{master}\t{x:.1f}\t{y:.1f}\t{depth}\t{parent}\t{loads}\t{buffers}\t{hpwl:.1f}\t{total:.1f}\t{text}\n")
out.close()
