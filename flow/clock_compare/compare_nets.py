# ============================================================================
# compare_nets.py : run F clock nets, estimate against extraction
# ============================================================================
import sys, statistics
sys.path.insert(0, __import__('os').path.dirname(__file__))
from spef_nets import read
nets = {}
for line in open(sys.argv[1]):
    p = line.rstrip('\n').split('\t')
    nets[p[0]] = dict(driver=p[1], master=p[2], depth=int(p[5]), loads=int(p[7]), buffers=int(p[8]), hpwl=float(p[9]), routed=float(p[10]), layers=p[11] if len(p) > 11 else '')
wanted = set(nets)
ext = read(sys.argv[2], wanted)
est = read(sys.argv[3], wanted)
classes = {}
for name, n in nets.items():
    if name not in ext or name not in est or n['routed'] < 1: continue
    if name.startswith('u_') and name.endswith('_clk'): cls = 'sram'
    elif n['buffers'] == n['loads']: cls = 'trunk'
    else: cls = 'leaf'
    steiner = est[name][1] / 19.3005
    classes.setdefault(cls, []).append((name, n['routed'], steiner, ext[name][0], ext[name][1], est[name][0]))
for cls, rows in classes.items():
    routed = sum(r[1] for r in rows); steiner = sum(r[2] for r in rows)
    c = sum(r[3] for r in rows); res = sum(r[4] for r in rows)
    print(f"{cls:6s} nets {len(rows):4d} routed {routed:8.0f} um steiner {steiner:8.0f} um  detour {routed/steiner:.2f}  "
          f"ext C/routed {c/routed:.4f} fF/um  R/routed {res/routed:.2f} ohm/um  C/steiner {c/steiner:.4f} R/steiner {res/steiner:.2f}")
print("class  estC    extC   ratio   estR      extR     ratio")
for cls, rows in classes.items():
    ec = sum(r[5] for r in rows); xc = sum(r[3] for r in rows)
    er = sum(r[2] for r in rows) * 19.3005; xr = sum(r[4] for r in rows)
    print(f"{cls:6s} {ec:7.0f} {xc:7.0f} {ec/xc:5.2f} {er:9.0f} {xr:9.0f} {er/xr:5.2f}")
