# ============================================================================
# summary.py : insertion and skew by clock and class
# ============================================================================
import sys, statistics
rows=list({r[0]:r for r in (l.rstrip('\n').split('\t') for l in open(sys.argv[1]))}.values())
groups={}
for r in rows:
    groups.setdefault((r[1],r[2]),[]).append((float(r[3]),r[0]))
for clk in ('clk','axi_clk'):
    allv=[]
    for cls in ('register','macro'):
        v=groups.get((clk,cls))
        if not v: continue
        allv+=v
        a=[x[0] for x in v]
        print(f"{clk:8s} {cls:9s} n={len(a):5d} min {min(a):6.1f} mean {statistics.mean(a):6.1f} max {max(a):6.1f}  earliest {min(v)[1]}  latest {max(v)[1]}")
    a=[x[0] for x in allv]
    print(f"{clk:8s} all       n={len(a):5d} min {min(a):6.1f} max {max(a):6.1f} skew {max(a)-min(a):6.1f}")
