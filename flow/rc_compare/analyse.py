# ============================================================================
# analyse.py : estimate against extraction by net class
# ============================================================================
import collections, os, pickle, sys
import numpy as np

import os
W = os.environ.get('RC_DIR', 'build/rc_compare')

def read_nets(tag):
    import os
    spef = {}
    path = f'{W}/{tag}_spef.pkl'
    if os.path.exists(path):
        spef = pickle.load(open(path, 'rb'))
    nets = {}
    for line in open(f'{W}/{tag}_nets.tsv'):
        name, cs, cf, r = line.rstrip('\n').split('\t')
        name = name.replace('\\', '')
        nets[name] = (float(cs), float(cf), spef[name]['res'] if name in spef else float('nan'))
    return nets

def read_pins(tag):
    pins = collections.defaultdict(list)
    for line in open(f'{W}/{tag}_pins.tsv'):
        f = line.rstrip('\n').split('\t')
        def num(x):
            try:
                return float(x)
            except ValueError:
                return float('nan')
        pins[f[0].replace('\\', '')].append((f[1].replace('\\', ''), f[2], *[num(x) for x in f[3:9]]))
    return pins

def read_slack(tag):
    out = {}
    for line in open(f'{W}/{tag}_slack.tsv'):
        f = line.rstrip('\n').split('\t')
        def num(x):
            try:
                return float(x)
            except ValueError:
                return float('nan')
        out[f[0].replace('\\', '')] = (num(f[1]), num(f[2]))
    return out

def classes():
    conn = {}
    for line in open(f'{W}/odb_conn.tsv'):
        name, kind, hpwl, terms = line.rstrip('\n').split('\t')
        conn[name.replace('\\', '')] = (kind, float(hpwl), terms.split())
    sample = {}
    for line in open(f'{W}/sample.tsv'):
        cls, name = line.rstrip('\n').replace('\\', '').split('\t')
        if cls == 'clock':
            terms = conn.get(name, ('', 0, []))[2]
            if any(t.endswith(':clk') for t in terms):
                cls = 'clock macro'
            elif any(t.endswith(':CLK') and 'clkbuf' not in t and 'clock_proxy' not in t and 'u_icg' not in t for t in terms):
                cls = 'clock leaf axi_clk' if 'axi' in name else 'clock leaf clk'
            else:
                cls = 'clock trunk'
        sample[name] = cls
    return conn, sample

def wire_loads(pins):
    """Per load: wire delay max (slow), min (fast), slew max/min, relative to the driver."""
    out = {}
    for net, rows in pins.items():
        drivers = [r for r in rows if r[1] == 'output']
        if len(drivers) != 1:
            continue
        d = drivers[0]
        for r in rows:
            if r[1] != 'input':
                continue
            dmax = max(r[2] - d[2], r[3] - d[3])
            dmin = min(r[4] - d[4], r[5] - d[5])
            out[(net, r[0])] = (dmax, dmin, r[6], r[7], d[6])
    return out

def pct(a, q):
    a = np.asarray(a)
    a = a[np.isfinite(a)]
    return np.percentile(a, q) if len(a) else float('nan')

def compare(est_tag, ext_tag='ext', out=sys.stdout):
    conn, sample = classes()
    est, ext = read_nets(est_tag), read_nets(ext_tag)
    lest, lext = wire_loads(read_pins(est_tag)), wire_loads(read_pins(ext_tag))
    by = collections.defaultdict(list)
    for name, cls in sample.items():
        if name in est and name in ext:
            by[cls].append(name)
    print(f'== {est_tag} against {ext_tag}', file=out)
    print(f'{"class":20s} {"nets":>5s} {"Cest":>7s} {"Cext":>7s} {"C e/x":>6s} {"Rest":>7s} {"Rext":>7s} {"R e/x":>6s} '
          f'{"loads":>6s} {"dly est":>7s} {"dly ext":>7s} {"d e-x p5":>8s} {"p50":>6s} {"p95":>6s} {"slew e/x":>8s}', file=out)
    rows = {}
    for cls in sorted(by):
        names = by[cls]
        ce = np.array([est[n][0] for n in names]); cx = np.array([ext[n][0] for n in names])
        re_ = np.array([est[n][2] for n in names]); rx = np.array([ext[n][2] for n in names])
        keys = [k for k in lest if k[0] in set(names) and k in lext]
        de = np.array([lest[k][0] for k in keys]); dx = np.array([lext[k][0] for k in keys])
        se = np.array([lest[k][2] for k in keys]); sx = np.array([lext[k][2] for k in keys])
        ok = np.isfinite(de) & np.isfinite(dx)
        row = dict(nets=len(names), cest=ce.mean(), cext=cx.mean(), cratio=ce.sum() / cx.sum(),
                   rest=re_.mean(), rext=rx.mean(), rratio=re_.sum() / max(rx.sum(), 1e-9),
                   loads=int(ok.sum()), dest=de[ok].mean() if ok.any() else np.nan, dext=dx[ok].mean() if ok.any() else np.nan,
                   dp5=pct(de[ok] - dx[ok], 5), dp50=pct(de[ok] - dx[ok], 50), dp95=pct(de[ok] - dx[ok], 95),
                   sratio=np.nanmean(se) / np.nanmean(sx))
        rows[cls] = row
        print(f'{cls:20s} {row["nets"]:5d} {row["cest"]:7.2f} {row["cext"]:7.2f} {row["cratio"]:6.2f} {row["rest"]:7.0f} {row["rext"]:7.0f} '
              f'{row["rratio"]:6.2f} {row["loads"]:6d} {row["dest"]:7.1f} {row["dext"]:7.1f} {row["dp5"]:8.1f} {row["dp50"]:6.1f} {row["dp95"]:6.1f} {row["sratio"]:8.2f}', file=out)
    # all nets
    common = [n for n in est if n in ext and ext[n][0] > 0]
    ce = np.array([est[n][0] for n in common]); cx = np.array([ext[n][0] for n in common])
    re_ = np.array([est[n][2] for n in common]); rx = np.array([ext[n][2] for n in common])
    print(f'all nets {len(common)}: C est/ext {ce.sum() / cx.sum():.3f}, R est/ext {re_.sum() / max(rx.sum(), 1e-9):.3f}', file=out)
    # slack
    se, sx = read_slack(est_tag), read_slack(ext_tag)
    keys = [k for k in se if k in sx and np.isfinite(se[k][0]) and np.isfinite(sx[k][0])]
    setup_e = np.array([se[k][0] for k in keys]); setup_x = np.array([sx[k][0] for k in keys])
    keys_h = [k for k in se if k in sx and np.isfinite(se[k][1]) and np.isfinite(sx[k][1])]
    hold_e = np.array([se[k][1] for k in keys_h]); hold_x = np.array([sx[k][1] for k in keys_h])
    def band(e, x, limit):
        m = e < limit
        diff = e[m] - x[m]
        return m.sum(), pct(diff, 50), pct(diff, 99), pct(diff, 99.9), diff.max() if m.any() else np.nan, pct(diff, 1)
    print(f'setup endpoints {len(keys)}: worst est {setup_e.min():.1f} ext {setup_x.min():.1f}', file=out)
    for limit in (1e9, 100):
        n, p50, p99, p999, mx, p1 = band(setup_e, setup_x, limit)
        print(f'  est setup < {limit:g}: {n} endpoints, est-ext p1 {p1:.1f} p50 {p50:.1f} p99 {p99:.1f} p99.9 {p999:.1f} max {mx:.1f}', file=out)
    print(f'hold endpoints {len(keys_h)}: worst est {hold_e.min():.1f} ext {hold_x.min():.1f}', file=out)
    for limit in (1e9, 60):
        n, p50, p99, p999, mx, p1 = band(hold_e, hold_x, limit)
        print(f'  est hold < {limit:g}: {n} endpoints, est-ext p1 {p1:.1f} p50 {p50:.1f} p99 {p99:.1f} p99.9 {p999:.1f} max {mx:.1f}', file=out)
    return rows

if __name__ == '__main__':
    for tag in sys.argv[1:]:
        compare(tag)
