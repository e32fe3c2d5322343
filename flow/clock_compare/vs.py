# ============================================================================
# vs.py : per-sink arrival error against extraction
# ============================================================================
import sys, statistics
def load(p): return {r[0]:(r[1],r[2],float(r[3])) for r in (l.rstrip('\n').split('\t') for l in open(p))}
ref = load(sys.argv[1]); est = load(sys.argv[2])
for clk in ('clk','axi_clk'):
    for cls in ('register','macro'):
        d = sorted(est[k][2]-ref[k][2] for k in ref if k in est and ref[k][0]==clk and ref[k][1]==cls)
        if not d: continue
        n=len(d); print(f"{clk:8s} {cls:9s} est-ext mean {statistics.mean(d):6.1f} p5 {d[n//20]:6.1f} p95 {d[n*19//20]:6.1f} max {d[-1]:6.1f}")
